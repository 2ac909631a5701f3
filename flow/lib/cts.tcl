source flow/lib/common.tcl

# views at both corners for repair; the srams have only a typical view
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef $kit_dir/$master.lef
}
define_corners slow fast
foreach corner {slow fast} {
  read_liberty -corner $corner $liberty($corner)
  foreach master $sram_masters {
    read_liberty -corner $corner $kit_dir/$master.lib
  }
}
read_db $out/3_place.odb

source flow/lib/rules.tcl
read_constraints func
set_dont_use $dont_use
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# the tree by script
source flow/$design/clock.tcl
detailed_placement

# timing from here on follows the built tree, and the port budgets with it
set ::clock_tree_built 1
read_constraints func
estimate_parasitics -placement

# slow-corner latency in ns of each clock pin, midway between early and late as the constraints measure it
set clock_pins [dict create]
foreach pin [concat [get_pins -hierarchical -filter "is_clock" *] [get_pins -hierarchical {*/X */GCLK}]] {
  dict set clock_pins [sta::sta_to_db_pin $pin] $pin
}
proc latency {iterm} {
  global clock_pins
  sta::find_timing_cmd 0
  set times [::clock_arrival::at_vertex [lindex [[dict get $clock_pins $iterm] vertices] 0] rise]
  return [expr {1e9 * [dict get $times core_clk slow]}]
}
proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}
proc sinks_below {net} {
  set found {}
  set open [list $net]
  while {[llength $open]} {
    set open [lassign $open net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set output [[$iterm getInst] findITerm X]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend open [$output getNet]
      } else {
        lappend found $iterm
      }
    }
  }
  return $found
}

# A tap or gate whose registers arrive early, nearer the centre, is slowed to the arrival of the far
# ones: first a weaker tap buffer, then up to three clkbuf_2 ahead of its input, beside it, where each
# drives only the next input and keeps a sharp edge. The aim is the 95th percentile of the taps' mean
# arrivals, so that a few late taps do not set it.
set aim_share 0.95
set tap_means {}
foreach tap $core_tap_nets {
  lappend tap_means [list $tap [mean [lmap iterm [sinks_below $tap] {latency $iterm}]]]
}
set tap_means [lsort -real -index 1 $tap_means]
set aim [lindex $tap_means [expr {int($aim_share * [llength $tap_means])}] 1]
set delays 0
set resized 0
foreach item $tap_means {
  lassign $item tap arrival
  if {$aim - $arrival < 0.05} continue
  set root [lindex [lmap pin [$tap getITerms] {if {[$pin isOutputSignal]} {set pin} else continue}] 0]
  set buffer [$root getInst]
  set is_gate [expr {[$buffer findITerm GCLK] ne "NULL"}]
  set before [latency $root]
  if {!$is_gate} {
    set best [$buffer getMaster]
    set best_error [expr {$aim - $arrival}]
    foreach size {8 4} {
      $buffer swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_$size]
      set error [expr {abs($aim - $arrival - ([latency $root] - $before))}]
      if {$error < $best_error} {
        set best [$buffer getMaster]
        set best_error $error
      }
    }
    if {$best ne [$buffer getMaster]} {
      $buffer swapMaster $best
    }
    if {[$best getName] ne "sky130_fd_sc_hd__clkbuf_16"} {
      incr resized
    }
  }
  set input [$buffer findITerm [expr {$is_gate ? "CLK" : "A"}]]
  for {set count 1} {$count <= 3 && $aim - $arrival - ([latency $root] - $before) > 0.12} {incr count} {
    set feed [$input getNet]
    set name [$buffer getName]_delay_$count
    set delay [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_2] $name]
    set delayed [odb::dbNet_create [ord::get_db_block] ${name}_clk]
    $delayed setSigType CLOCK
    $delay setLocation {*}[$buffer getLocation]
    $delay setPlacementStatus PLACED
    $input disconnect
    $input connect $delayed
    [$delay findITerm A] connect $feed
    [$delay findITerm X] connect $delayed
    set input [$delay findITerm A]
    incr delays
  }
}
puts "clock balance: aim [format %.3f $aim] ns at ss, $resized taps resized, $delays delay buffers"
detailed_placement
estimate_parasitics -placement
report_stage 4_cts_tree

# setup and hold at the slow and fast corners together
repair_design
repair_timing -setup -hold -setup_margin 0.05 -hold_margin 0.05 -repair_tns 100
detailed_placement
check_placement -verbose
global_connect
check_supplies

estimate_parasitics -placement
report_stage 4_cts
save_stage 4_cts
