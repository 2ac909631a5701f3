source flow/lib/common.tcl
source flow/lib/scan.tcl

read_views
read_verilog $out/1_synth.v
link_design $design

# scan flops go in before the core is sized, so that their area counts
puts "scan: [scan_swap] flops replaced by scan flops"

# core area from cells and macros
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# taps fill a fixed share of the rows outside the macros, so the core is solved with them in
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite $site] ne "NULL"} {
    set site_master [$lib findSite $site]
  }
}
set site_width [expr {double([$site_master getWidth]) / $dbu}]
set row_height [expr {double([$site_master getHeight]) / $dbu}]
set tap_width [expr {double([[[ord::get_db] findMaster $tap_cell] getWidth]) / $dbu}]
set tap_share [expr {$tap_width / (2.0 * $tap_distance)}]
set core_area [expr {($cell_area + $macro_area * (1.0 - $tap_share)) / ($utilization - $tap_share)}]
set core_height [expr {round(sqrt($core_area / $aspect_ratio) / $row_height) * $row_height}]
set core_width [expr {round($core_area / $core_height / $site_width) * $site_width}]

# a frozen outline stays, and the utilization moves with the netlist instead
if {[info exists core_outline]} {
  lassign $core_outline core_width core_height
}
set margin_x [expr {ceil($die_margin / $site_width) * $site_width}]
set margin_y [expr {ceil($die_margin / $row_height) * $row_height}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um" $cell_area $macro_area $core_width $core_height]

initialize_floorplan -site $site \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $::env(FLOW_HOME)/platforms/sky130hd/make_tracks.tcl

# macros, pins and blockages of the block
source flow/$design/floorplan.tcl
check_macros

# No row within one routing cell of a macro: the router gives the cells that a macro edge cuts no
# track across the edge, and cells placed there asked for them (run 19: 41 markers along the south
# row's band edge).
tapcell -distance $tap_distance -tapcell_master $tap_cell -halo_width_x $macro_halo -halo_width_y $macro_halo

source flow/lib/rules.tcl
source flow/lib/pdn.tcl
check_supplies -floorplanning

read_constraints func unstitched

# utilization as the plan defines it: cells, taps and macros over the core
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set report [open $reports/floorplan.txt w]
puts $report [format "core_width_um %.2f" $core_width]
puts $report [format "core_height_um %.2f" $core_height]
puts $report [format "die_width_um %.2f" [expr {$core_width + 2 * $margin_x}]]
puts $report [format "die_height_um %.2f" [expr {$core_height + 2 * $margin_y}]]
puts $report [format "cell_area_um2 %.0f" $cell_area]
puts $report [format "macro_area_um2 %.0f" $macro_area]
puts $report [format "utilization_pct %.2f" [expr {100.0 * $used / ($core_width * $core_height)}]]
close $report
puts [exec cat $reports/floorplan.txt]

save_stage 2_floorplan
