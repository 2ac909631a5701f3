# Trial driver (not part of the flow): the partner passes of flow/oregano_dfr/eco.tcl alone, on
# eco/faults.odb (the cleaning round's result on the clock round's block).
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
set result [open $reports/5_2_eco_partner_trial.txt w]
set kept [partner_passes faults $eco/faults.odb 0]
puts $result "kept: $kept"
close $result
puts [exec cat $reports/5_2_eco_partner_trial.txt]
