# Trial driver (not part of the flow): the trunk cleaning round of flow/oregano_dfr/eco.tcl alone, on
# eco/clock.odb (the clock round's result) with its marker report.
source flow/lib/common.tcl
set eco $out/eco
set file [open flow/oregano_dfr/eco.tcl]
set text [read $file]
close $file
set command ""
foreach line [split $text \n] {
  append command $line \n
  if {[info complete $command]} {
    if {[regexp {^\s*proc } $command]} { eval $command }
    set command ""
  }
}
set result [open $reports/5_2_eco_clean_trial.txt w]
set current $eco/clock.odb
set current_drc $reports/5_2_eco_clock_drc.rpt
set antennas [read_count $reports/5_2_eco_clock_counts.txt antenna_nets]
cleaning_round faults
puts $result "current: $current"
close $result
puts [exec cat $reports/5_2_eco_clean_trial.txt]
