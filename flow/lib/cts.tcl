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

# trunk and H-tree by script, leaves by the tree builder, which takes the net names as one plain string
source flow/$design/clock.tcl
clock_tree_synthesis -clk_nets [join $clock_roots] \
  -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -sink_clustering_enable \
  -apply_ndr none

detailed_placement

# the built tree of each tap: its nets with their drivers, and the registers it reaches; the tree
# builder's dummy loads are neither
proc is_sink {iterm} {
  return [expr {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[[$iterm getInst] getMaster] isBlock]}]
}
proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set tree_nets [dict create]
set tree_sinks [dict create]
foreach tap $tap_nets {
  set open [list $tap]
  while {[llength $open]} {
    set open [lassign $open net]
    set driver [lindex [lmap iterm [$net getITerms] {if {[$iterm isOutputSignal]} {set iterm} else continue}] 0]
    dict lappend tree_nets $tap [list $net $driver {*}[centre [[$driver getInst] getBBox]]]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set output [[$iterm getInst] findITerm X]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend open [$output getNet]
      } elseif {[is_sink $iterm]} {
        dict lappend tree_sinks $tap $iterm
      }
    }
  }
}

# hung sinks go first on the nearest net of their tap's tree
proc nearest_tree_net {iterm candidates} {
  lassign [centre [$iterm getBBox]] x y
  set best ""
  foreach candidate $candidates {
    lassign $candidate net driver driver_x driver_y
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  return $best
}
foreach item $hung_sinks {
  lassign $item iterm tap
  $iterm connect [lindex [nearest_tree_net $iterm [lrange [dict get $tree_nets $tap] 1 end]] 0]
}

# timing from here on follows the built tree, and the port budgets with it
set ::clock_tree_built 1
read_constraints func
estimate_parasitics -placement

set dbu [[ord::get_db_block] getDbUnitsPerMicron]

# slow-corner latency in ns of each clock pin, midway between early and late as the constraints measure it
set clock_pins [dict create]
foreach pin [concat [get_pins -hierarchical -filter "is_clock" *] [get_pins -hierarchical {*/X */GCLK}]] {
  dict set clock_pins [sta::sta_to_db_pin $pin] $pin
}
proc latency {iterm} {
  global clock_pins
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [[dict get $clock_pins $iterm] vertices] 0] rise]
  return [expr {1e9 * [dict get $times core_clk slow]}]
}
proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# registers below a gate, through the tree built for it
proc gated_registers {gate} {
  set found {}
  set open [list [[$gate findITerm GCLK] getNet]]
  while {[llength $open]} {
    set open [lassign $open net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set output [[$iterm getInst] findITerm X]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend open [$output getNet]
      } elseif {[is_sink $iterm]} {
        lappend found $iterm
      }
    }
  }
  return $found
}

# A tap whose registers arrive early (a short wire, a shallow tree) gets a weaker buffer. The aim is the
# upper quartile of the taps' mean arrivals, so that the few latest taps do not set it. Nothing weaker
# than clkbuf_8 is used: a clkbuf_2 on a gate's long wire took 1.7 ns at ss and slowed the gate behind it.
# A tap still early after that, and a large gate that hangs on a branch in a tap's place, get up to three
# clkbuf_2 ahead of their input, beside them, where each drives only the next input and keeps a sharp edge.
set tap_means {}
foreach tap [concat $tap_nets $gate_tap_nets $gated_nets] {
  set sinks {}
  set open [list $tap]
  while {[llength $open]} {
    set open [lassign $open net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      foreach output {X GCLK} {
        set pin [$inst findITerm $output]
        if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
          lappend open [$pin getNet]
        }
      }
      if {[is_sink $iterm] && [$inst findITerm GCLK] eq "NULL"} {
        lappend sinks $iterm
      }
    }
  }
  lappend tap_means [list $tap [mean [lmap iterm $sinks {latency $iterm}]]]
}
set tap_means [lsort -real -index 1 $tap_means]
set aim [lindex $tap_means [expr {(3 * [llength $tap_means]) / 4}] 1]
set delays 0
foreach item $tap_means {
  lassign $item tap arrival
  if {$aim - $arrival < 0.1} continue
  set buffer [[lindex [lmap pin [$tap getITerms] {if {[$pin isOutputSignal]} {set pin} else continue}] 0] getInst]
  set is_gate [expr {[$buffer findITerm GCLK] ne "NULL"}]
  if {!$is_gate && ![string match sky130_fd_sc_hd__clkbuf_* [[$buffer getMaster] getName]]} continue
  foreach pin [$tap getITerms] {
    if {[$pin isInputSignal]} {
      set root [[$pin getInst] findITerm [expr {[[$pin getInst] findITerm GCLK] ne "NULL" ? "GCLK" : "X"}]]
    }
  }
  set before [latency $root]
  if {!$is_gate} {
    set best [$buffer getMaster]
    set best_error [expr {$aim - $arrival}]
    foreach size {8} {
      $buffer swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_$size]
      set error [expr {abs($aim - $arrival - ([latency $root] - $before))}]
      if {$error < $best_error} {
        set best [$buffer getMaster]
        set best_error $error
      }
    }
    $buffer swapMaster $best
  }
  set input [$buffer findITerm [expr {$is_gate ? "CLK" : "A"}]]
  for {set count 1} {$count <= 3 && $aim - $arrival - ([latency $root] - $before) > 0.15} {incr count} {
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
puts "clock balance: aim [format %.3f $aim] ns at ss, $delays delay buffers ahead of early taps and gates"
estimate_parasitics -placement

# The taps are balanced first, so that the hung sinks below aim at the arrivals that the taps keep.
# Each hung sink moves to the net of a tree in its quadrant (the taps' own long wires aside) whose arrival,
# plus the delay below the sink (the gate and its registers, nothing for an sram), best meets the mean of
# the nearest tap's registers. A longer branch costs 0.5 ns per mm and each sink already hung on a net 0.02 ns, so that the
# choice stays near the pin and no one net of the tree is loaded down.
set targets [dict create]
foreach tap $tap_nets {
  dict set targets $tap [mean [lmap iterm [dict get $tree_sinks $tap] {latency $iterm}]]
}
set moves {}
set crowding [dict create]
foreach item $hung_sinks {
  lassign $item iterm tap quadrant
  set net [$iterm getNet]
  set start [latency [lindex [lmap pin [$net getITerms] {if {[$pin isOutputSignal]} {set pin} else continue}] 0]]
  set gate [$iterm getInst]
  if {[$gate findITerm GCLK] ne "NULL"} {
    set below [expr {[mean [lmap register [gated_registers $gate] {latency $register}]] - $start}]
  } else {
    set below [expr {[latency $iterm] - $start}]
  }
  lassign [centre [$iterm getBBox]] x y
  set best ""
  foreach candidate [concat {*}[lmap other $quadrant {lrange [dict get $tree_nets $other] 1 end}]] {
    lassign $candidate candidate_net driver
    set distance Inf
    foreach pin [$candidate_net getITerms] {
      lassign [centre [$pin getBBox]] pin_x pin_y
      set distance [expr {min($distance, abs($x - $pin_x) + abs($y - $pin_y))}]
    }
    set hung [expr {[dict exists $crowding $candidate_net] ? [dict get $crowding $candidate_net] : 0}]
    set cost [expr {abs([latency $driver] + $below - [dict get $targets $tap]) + 0.5e-3 * $distance / $dbu + 0.02 * $hung}]
    if {$best eq "" || $cost < $best_cost} {
      set best $candidate_net
      set best_cost $cost
    }
  }
  dict incr crowding $best
  lappend moves [list $iterm $best]
}
foreach move $moves {
  lassign $move iterm net
  $iterm disconnect
  $iterm connect $net
}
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
