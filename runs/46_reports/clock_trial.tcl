# Trial driver (not part of the flow): the clock round of the engineering-change stage alone, on
# eco/trunks.odb and eco/clock.spef, with the procedures of flow/oregano_dfr/eco.tcl.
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
file delete $eco/reroute_pins.txt
set result [open $reports/5_2_eco_trial.txt w]
round clock clock $eco/trunks.odb
close $result
puts [exec cat $reports/5_2_eco_trial.txt]
