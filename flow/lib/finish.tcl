source flow/lib/common.tcl

read_stage 5_2_eco
set block [ord::get_db_block]

filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
check_placement -verbose
global_connect
check_supplies
report_design_area
save_stage 6_final

# The reserved-track blockages only steer the router. The DEF, and the GDS streamed from it, go without them.
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
write_def $out/6_final.def

# GDS from the DEF and the cells' and srams' own layouts; the LEF paths in the technology file count from the DEF's folder
set lyt $out/6_final.lyt
set lefs [concat [list $tech_lef $cell_lef] [lmap master $sram_masters {file join $kit_dir $master.lef}]]
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py --template $::env(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt \
  --output $lyt --reference-dir $out --lef-files {*}$lefs >@ stdout 2>@ stderr
set layouts [concat [glob $::env(FLOW_HOME)/platforms/sky130hd/gds/*.gds] [lmap master $sram_masters {file join $sram_dir gds $master.gds}]]
exec klayout -zz -rd design_name=$design -rd in_def=$out/6_final.def -rd in_files=[join $layouts] \
  -rd seal_file= -rd out_file=$out/6_final.gds -rd tech_file=$lyt -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
puts "saved $out/6_final.gds"
