source flow/lib/common.tcl
set corner $::env(CORNER)
set handoff $out/handoff

# One corner a session: with several loaded, a model written for the fast corner takes slow delays.
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef $kit_dir/$master.lef
}
read_liberty $liberty($corner)
foreach master $sram_masters {
  read_liberty $kit_dir/$master.lib
}
read_db $out/6_final.odb
set ::clock_tree_built 1
read_constraints func
read_spef $handoff/$design.spef

# The ports' assumed drivers would otherwise count into every arc of the model.
set_input_transition 0 [all_inputs]
write_timing_model -library_name ${design}_$corner -cell_name $design $handoff/${design}_$corner.lib
puts "saved $handoff/${design}_$corner.lib"
