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

# The balance measures the tree on global-route parasitics. On placement estimates, which see neither the
# macros that a branch must go round nor the layers it takes, run 24's extracted arrivals differed from the
# balance's by -0.27 ns (an area whose branches run on met3 in the west) to +0.22 ns (an area in the east
# whose repeater's net went round the slot memories, 1.68 mm of wire for 0.6 mm of distance), and the
# skew at ss came out at 0.865 ns. Each round of edits is routed again in full before the next
# measurement, since an incremental route gives the clock nets it touches the signal layers (a
# repeater's net on met2 for 956 um in the first trial of this balance).
source flow/lib/groute.tcl
global_route_settings
global_route -congestion_iterations 50 -allow_congestion
estimate_parasitics -global_routing

# slow-corner latency in ns of each clock pin, midway between early and late as the constraints measure it
set clock_pins [dict create]
foreach pin [concat [get_pins -hierarchical -filter "is_clock" *] [get_pins -hierarchical {*/X */GCLK}]] {
  dict set clock_pins [sta::sta_to_db_pin $pin] $pin
}
proc latency {iterm} {
  global clock_pins
  if {![dict exists $clock_pins $iterm]} {
    dict set clock_pins $iterm [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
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
      if {$output eq "NULL"} {
        set output [[$iterm getInst] findITerm GCLK]
      }
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend open [$output getNet]
      } else {
        lappend found $iterm
      }
    }
  }
  return $found
}

# Every edit drops the estimated wire of the net it touches until the next full estimate, so that the
# arrival at a stage's input is not to be trusted during the balance. The gain is therefore taken from the
# delay between the input and the output of the stage alone.
proc stage {input root} {
  return [expr {[latency $root] - [latency $input]}]
}

# clkbuf_2 ahead of a buffer or gate input, beside it, until the stage is about gap slower; each drives
# only the next input and keeps a sharp edge
set delays 0
proc hold_back {input root gap limit} {
  global delays
  set buffer [$input getInst]
  set base [stage $input $root]
  set head $input
  for {set count 1} {$count <= $limit && $gap - ([stage $head $root] - $base) > 0.12} {incr count} {
    set feed [$head getNet]
    set name clock_delay_[incr delays]
    set delay [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_2] $name]
    set delayed [odb::dbNet_create [ord::get_db_block] ${name}_clk]
    $delayed setSigType CLOCK
    $delay setLocation {*}[$buffer getLocation]
    $delay setPlacementStatus PLACED
    $head disconnect
    $head connect $delayed
    [$delay findITerm A] connect $feed
    [$delay findITerm X] connect $delayed
    set head [$delay findITerm A]
  }
  return [expr {[stage $head $root] - $base}]
}

global_route -start_incremental -allow_congestion
# A hub whose area lies near the centre is held back at its input to the mean arrival of the latest
# area, which takes out most of the 0.8 ns between the near and the far areas with a few cells.
set hub_means {}
foreach hub $core_hub_nets {
  lappend hub_means [list $hub [mean [lmap iterm [sinks_below $hub] {latency $iterm}]]]
}
set hub_aim [tcl::mathfunc::max {*}[lmap item $hub_means {lindex $item 1}]]
foreach item $hub_means {
  lassign $item hub arrival
  set root [lindex [lmap pin [$hub getITerms] {if {[$pin isOutputSignal]} {set pin} else continue}] 0]
  set gain [hold_back [[$root getInst] findITerm A] $root [expr {$hub_aim - $arrival}] 6]
  puts [format "clock balance: %s at %.3f ns, %.3f ns later" [$hub getName] $arrival $gain]
}
set hub_delays $delays
global_route -end_incremental
global_route -congestion_iterations 50 -allow_congestion
estimate_parasitics -global_routing
global_route -start_incremental -allow_congestion

# A tap or gate whose registers still arrive early is slowed to the arrival of the late ones: first a
# weaker tap buffer, then up to three clkbuf_2. The aim is the 95th percentile of the taps' mean
# arrivals, so that a few late taps do not set it.
set aim_share 0.95
set tap_means {}
foreach tap $core_tap_nets {
  lappend tap_means [list $tap [mean [lmap iterm [sinks_below $tap] {latency $iterm}]]]
}
set tap_means [lsort -real -index 1 $tap_means]
set aim [lindex $tap_means [expr {int($aim_share * [llength $tap_means])}] 1]
set resized 0
foreach item $tap_means {
  lassign $item tap arrival
  if {$aim - $arrival < 0.05} continue
  set root [lindex [lmap pin [$tap getITerms] {if {[$pin isOutputSignal]} {set pin} else continue}] 0]
  set buffer [$root getInst]
  set is_gate [expr {[$buffer findITerm GCLK] ne "NULL"}]
  set input [$buffer findITerm [expr {$is_gate ? "CLK" : "A"}]]
  set before [stage $input $root]
  if {!$is_gate} {
    set best [$buffer getMaster]
    set best_error [expr {$aim - $arrival}]
    # No tap goes below a clkbuf_8: a weaker tap's delay follows a load that the global route misjudges,
    # and run 26's latest registers sat behind clkbuf_4 taps with 0.45 to 0.55 ns stages at ss.
    foreach size {8} {
      $buffer swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_$size]
      set error [expr {abs($aim - $arrival - ([stage $input $root] - $before))}]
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
  hold_back $input $root [expr {$aim - $arrival - ([stage $input $root] - $before)}] 3
}
puts "clock balance: hubs to [format %.3f $hub_aim] ns with $hub_delays delay buffers, taps to [format %.3f $aim] ns at ss, $resized taps resized, [expr {$delays - $hub_delays}] delay buffers"
detailed_placement
global_route -end_incremental
global_route -congestion_iterations 50 -allow_congestion
estimate_parasitics -global_routing
report_stage 4_cts_tree_routed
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
