source flow/lib/common.tcl

read_stage 5_2_eco
set block [ord::get_db_block]

filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
check_placement -verbose
global_connect
check_supplies

# metal fill on met1 to met3, by the run-time copy of the platform's rules (see flow/lib/kit.tcl)
density_fill -rules $kit_dir/fill.json
set fills [dict create]
foreach fill [$block getFills] {
  dict incr fills [[$fill getTechLayer] getName]
}
if {[lsort [dict keys $fills]] ne {met1 met2 met3}} {
  error "metal fill on layers [lsort [dict keys $fills]], not met1 to met3"
}
puts "fill: $fills"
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

# The DEF reader puts fill on layers of its own numbering unless the map names them: fill goes on the
# metal's mask layer in datatype 28, the GDS layers of the fill rules.
set fill_layers [exec python3 -c {
import json, sys
rules = json.load(open(sys.argv[1]))["layers"]
print(" ".join(f"{name} {rule['layer']}" for name, rule in rules.items()))
} $kit_dir/fill.json]
set in [open $lyt]
set text [read $in]
close $in
set entries [join [lmap {name layer} $fill_layers {format "'%s.FILL : %d/28'" $name $layer}] ";"]
if {[regsub "layer_map\\('areaid" $text "layer_map($entries;'areaid" text] != 1} {
  error "no DEF layer map found in $lyt"
}
set outfile [open $lyt w]
puts -nonewline $outfile $text
close $outfile
set layouts [concat [glob $::env(FLOW_HOME)/platforms/sky130hd/gds/*.gds] [lmap master $sram_masters {file join $sram_dir gds $master.gds}]]
exec klayout -zz -rd design_name=$design -rd in_def=$out/6_final.def -rd in_files=[join $layouts] \
  -rd seal_file= -rd out_file=$out/6_final.gds -rd tech_file=$lyt -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
puts "saved $out/6_final.gds"

# every fill shape of the database in the GDS, on its layer
set counted [exec klayout -b -rd gds=$out/6_final.gds -rd layers=$fill_layers -r flow/lib/gds_fill.py]
foreach {name layer} $fill_layers {
  if {![regexp "$layer/28 (\\d+)" $counted -> count] || $count != [dict get $fills $name]} {
    error "GDS layer $layer/28 holds [expr {[info exists count] ? $count : "no"}] fill shapes, the database [dict get $fills $name] on $name"
  }
  unset -nocomplain count
}
puts "fill in the GDS: $counted"
