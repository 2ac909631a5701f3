# One round of the engineering-change stage on the routed block, in a session of its own: with ECO_MODE
# diodes, diodes on the nets over the antenna ratio; with ECO_MODE gates, a buffer ahead of each gate
# that is still over the ratio; with ECO_MODE clock, delay buffers after the
# clock leaves whose registers arrive early on extracted wires; with ECO_MODE electrical, a repeater on each
# signal net and a clock buffer after each clock gate over the slew limit; with ECO_MODE trunks, no change. Then an
# incremental detailed route, with the trunk nets' wires fixed (ECO_TRUNKS FIXED) or routed (ROUTED).
# Where the change leaves trunk nets without wires, the session saves the block for their trunk pass
# instead (ECO_TRUNK_PASS, below). ECO_MODE extract, extract_max and antennas only measure.
source flow/lib/common.tcl
source flow/lib/trunk_nets.tcl
source flow/lib/trunk_route.tcl

read_views
read_db $::env(ECO_IN)
set block [ord::get_db_block]
source flow/lib/rules.tcl
set ::clock_tree_built 1
read_constraints func
set_dont_use $dont_use
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
# ECO_THREADS pins the thread count of a trial beside another run (default 14).
set_thread_count [expr {[info exists ::env(ECO_THREADS)] ? $::env(ECO_THREADS) : 14}]

# The trunk nets with the names of their pins, a dict: the round's change is read against it.
proc trunk_pin_sets {} {
  set sets [dict create]
  foreach item [lindex [trunk_nets::find] 1] {
    set net [lindex $item 0]
    dict set sets [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
  }
  return $sets
}
if {$::env(ECO_MODE) ni {extract extract_max antennas} && $::env(ECO_EDIT)} {
  set trunk_pins_before [trunk_pin_sets]
}

proc antenna_nets {report} {
  utl::teeStringBegin
  check_antennas -report_file $report
  set text [utl::teeStringEnd]
  if {![regexp {Found (\d+) net violations} $text -> count]} {
    error "no net count in the antenna check's output"
  }
  return $count
}

# New cells are legalized with every other cell locked, so that only they move. They get a site of
# padding each side for that legalization only: it keeps the locked neighbours' padding, which the
# legalizer does not see (21 padded cells touched a diode without it).
proc lock_cells {} {
  global block
  set statuses [dict create]
  foreach inst [$block getInsts] {
    dict set statuses [$inst getName] [$inst getPlacementStatus]
    if {![$inst isFixed]} {
      $inst setPlacementStatus LOCKED
    }
  }
  return $statuses
}
# Cells named in free move as well, with their old status restored afterwards; masters that the rules
# pad keep their padding.
proc legalize_new {statuses masters {free {}}} {
  global block padded_masters
  foreach inst [$block getInsts] {
    if {![dict exists $statuses [$inst getName]] || [$inst getName] in $free} {
      $inst setPlacementStatus PLACED
    }
  }
  set_placement_padding -masters $masters -left 1 -right 1
  detailed_placement
  set unpadded [lmap master $masters {if {$master in $padded_masters} continue; set master}]
  if {[llength $unpadded]} {
    set_placement_padding -masters $unpadded -left 0 -right 0
  }
  foreach inst [$block getInsts] {
    if {[dict exists $statuses [$inst getName]]} {
      $inst setPlacementStatus [dict get $statuses [$inst getName]]
    }
  }
  check_placement -verbose
}

# Extraction as the project's clock report does it. The extractor writes the wires of the database
# again in an order of its own, which the detailed router then misreads (DRT-1010, a met1 wire taken
# as diagonal, in the first trial of the clock round): it runs only where no detailed route follows
# and no database is saved after it.
# The clock round extracts with the platform's rules, as the clock report does; the electrical round
# with the kit's maximum rules, which the hand-off views use at ss (flow/lib/handoff_corners.tcl).
proc extract {spef {rules ""}} {
  if {$rules eq ""} {
    set rules $::env(FLOW_HOME)/platforms/sky130hd/rcx_patterns.rules
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  write_spef $spef
}
set max_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre

# Latency at ss of every core_clk sink on the extracted wires of spef, as the project's clock report
# measures it: a dict of the driving cell's name to the list of its sinks' latencies in ns.
proc clock_leaves {spef} {
  global block
  read_spef $spef
  set sinks [dict get [::clock_arrival::latencies {}] core_clk]
  foreach pin [get_pins -hierarchical -filter "is_register_clock" *] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
      if {[dict exists $times core_clk]} {
        dict set sinks $pin [dict get $times core_clk]
      }
    }
  }
  set leaves [dict create]
  dict for {pin corners} $sinks {
    set net [[sta::sta_to_db_pin $pin] getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [[$iterm getInst] getName]
      }
    }
    if {$driver eq ""} {
      error "clock net [$net getName] has no driving cell"
    }
    dict lappend leaves $driver [expr {1e9 * [lindex [dict values $corners] 0]}]
  }
  return $leaves
}
# Pins over their slew limit at ss on the extracted wires of spef.
proc slew_violations {spef} {
  read_spef $spef
  return [sta::max_slew_violation_count]
}
proc clock_skew {leaves} {
  set times [concat {*}[dict values $leaves]]
  return [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
}

# The electrical round repairs to 90% of the SDC's slew limit, since the diode rounds after it load the
# nets again: in run 36 the round took 3 pins to 0, and after the diodes sign-off found 9 diode pins of
# nets it had left alone at 0.7507 ns against 0.75 at ss. The round's counts before and after use the
# same tighter limit.
if {$::env(ECO_MODE) eq "electrical"} {
  set file [open $sdc(func)]
  set found [regexp -line {^set_max_transition\s+([0-9.]+)\s+\[current_design\]} [read $file] -> sdc_slew]
  close $file
  if {!$found} {
    error "no design slew limit in $sdc(func)"
  }
  set_max_transition [expr {0.9 * $sdc_slew}] [current_design]
  puts "eco: slew limit [expr {0.9 * $sdc_slew}] ns for this round"
}

if {$::env(ECO_MODE) in {extract extract_max}} {
  extract $::env(ECO_SPEF) [expr {$::env(ECO_MODE) eq "extract_max" ? $max_rules : ""}]
  exit
}

# ECO_MODE antennas: the antenna count of the block alone, for a change made outside these rounds (the
# trunk cleaning passes of flow/oregano_dfr/eco.tcl).
if {$::env(ECO_MODE) eq "antennas"} {
  set counts [open $::env(ECO_REPORT)_counts.txt w]
  puts $counts "antenna_nets [antenna_nets $::env(ECO_REPORT).rpt]"
  close $counts
  exit
}

if {$::env(ECO_MODE) eq "gates" && $::env(ECO_EDIT)} {
  puts "eco: [antenna_nets $::env(ECO_REPORT)_before.rpt] nets over the antenna ratio"
}

if {$::env(ECO_MODE) eq "diodes" && $::env(ECO_EDIT)} {
  set before [antenna_nets $::env(ECO_REPORT)_before.rpt]
  puts "eco: $before nets over the antenna ratio"
  set statuses [lock_cells]
  # one iteration a round: with three, the rounds put 33 diodes on bank 6's addr0[5], which diodes
  # cannot clear, and its slew at ss rose to 0.93 ns (run 28's trial)
  repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 10
  legalize_new $statuses sky130_fd_sc_hd__diode_2
}

# Gate pins over the antenna ratio in a report of check_antennas: a list of {net pin}, pin as the report
# names it (instance/terminal).
proc violating_gates {report} {
  set file [open $report]
  set lines [split [read $file] \n]
  close $file
  set found {}
  set net ""
  set pin ""
  foreach line $lines {
    if {[regexp {^Net: (\S+)} $line -> net]} {
      set pin ""
    } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
    } elseif {[string match *VIOLATED* $line]} {
      if {$net eq "" || $pin eq ""} {
        error "a violation in $report names no net or pin: $line"
      }
      if {[list $net $pin] ni $found} {
        lappend found [list $net $pin]
      }
    }
  }
  return $found
}

# Gate round, after the diode rounds: a diode that the router joins to its net above the layer that is
# over the ratio does not help that layer. In run 32 and in the trial of run 33 one flop's data input
# kept 417.93 against 400 on met1 with three diodes beside it. Each gate still over the ratio gets a
# buf_8 beside it, whose input has five times the gate area of a flop's data input (0.7425 against
# 0.144 um2), so that the long wire now ends at that input; both nets are routed again.
if {$::env(ECO_MODE) eq "gates" && $::env(ECO_EDIT)} {
  set gates [violating_gates $::env(ECO_REPORT)_before.rpt]
  if {![llength $gates]} {
    error "no gate over the antenna ratio in $::env(ECO_REPORT)_before.rpt"
  }
  set statuses [lock_cells]
  set dbu [$block getDbUnitsPerMicron]
  global_route -start_incremental
  set touched {}
  foreach item $gates {
    lassign $item net_name pin_name
    set pin [get_pins $pin_name]
    if {![llength $pin]} {
      error "no pin $pin_name"
    }
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    set inst [$iterm getInst]
    lassign [$inst getOrigin] x y
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -load_pins $pin \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name antenna_gate -net_name antenna_gate_net
    lappend touched $net [$iterm getNet]
    puts "eco: buf_8 ahead of $pin_name on $net_name"
  }
  legalize_new $statuses sky130_fd_sc_hd__buf_8
  foreach net [lsort -unique $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
}

# Latency at ss in ns of a pin of the clock network, on the parasitics read.
proc pin_latency {name} {
  set times [::clock_arrival::at_vertex [lindex [[get_pins $name] vertices] 0] rise]
  if {![dict exists $times core_clk]} {
    error "$name has no core_clk latency"
  }
  return [expr {1e9 * [lindex [dict values [dict get $times core_clk]] 0]}]
}

# Names of the leaves in the subtree that a cell's output drives.
proc leaves_below {inst leaves} {
  set found {}
  set open [list $inst]
  while {[llength $open]} {
    set open [lassign $open cell]
    if {[dict exists $leaves [$cell getName]]} {
      lappend found [$cell getName]
      continue
    }
    set output [$cell findITerm X]
    if {$output eq "NULL"} {
      set output [$cell findITerm GCLK]
    }
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend open [$iterm getInst]
      }
    }
  }
  return $found
}

# The clock balance of the clock tree stage measures the tree on global-route parasitics, which misjudge
# single areas by up to half a nanosecond either way. In run 30 the east area under clock_hub_23 arrived
# at 2.81 ns on extracted wires while the latest registers, behind the control registers' clock gates,
# arrived at 3.465 ns: 0.655 ns of skew against the limit of 0.6. In run 31 the balance's delay chains
# overshot instead: the latest registers, behind four clkbuf_2 at hub 8's input and two at a tap's,
# arrived at 3.636 ns against the insertion limit of 3.5. The round works on extracted wires in two
# moves, each estimated with the stage delays measured on them:
# - late: a clkbuf_2 of the balance's chains (clock_delay_*) whose subtree holds a register later than
#   the insertion aim is taken out, deepest first, if the subtree's earliest register then stays within
#   the skew aim of the insertion aim;
# - early: a leaf (clock buffer or clock gate) whose earliest register then lies more than the skew aim
#   before the latest sink gets a delay buffer after it, unless its latest register would pass the
#   latest sink. The buffer is of the leaf's own master (clkbuf_8 for a clock gate) and drives the
#   leaf's registers; the leaf then drives only the buffer. With a clkbuf_2 ahead of the leaf's input
#   (about 0.2 ns at ss, run 30's clock_delay_159: 0.206 ns) the leaf's input net, a trunk net, lost its
#   wire and was routed again from the guides over met1 and met2 (run 42's trial: 25 to 102 trunk shapes
#   beyond pin access in the round, skew 0.676 to 0.565 ns at ss); with the buffer after the leaf, 25 to
#   76, skew to 0.547 ns. The gain is still estimated at trim_gain.
# The nets whose pins changed lose their wires and are routed again.
set insertion_aim 3.45
set trim_aim 0.55
set trim_gain 0.2
if {$::env(ECO_MODE) eq "clock" && $::env(ECO_EDIT)} {
  set leaves [clock_leaves $::env(ECO_SPEF)]
  set times [concat {*}[dict values $leaves]]
  set log [open $::env(ECO_REPORT)_trims.txt w]
  puts $log [format "before: %d sinks under %d leaves, latest %.3f ns, skew %.3f ns at ss" \
    [llength $times] [dict size $leaves] [tcl::mathfunc::max {*}$times] [clock_skew $leaves]]
  global_route -start_incremental
  set statuses [lock_cells]
  set rewired {}

  # late move, deepest chain cells first: those with the fewest leaves below them
  # stage delays measured before any edit
  set chain {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match clock_delay_* $name]} {
      set below [leaves_below $inst $leaves]
      if {[llength $below]} {
        lappend chain [list $inst [llength $below] $below [expr {[pin_latency $name/X] - [pin_latency $name/A]}]]
      }
    }
  }
  set removed 0
  foreach item [lsort -integer -index 1 $chain] {
    lassign $item inst count below gain
    set below_times [concat {*}[lmap leaf $below {dict get $leaves $leaf}]]
    set last [tcl::mathfunc::max {*}$below_times]
    set first [tcl::mathfunc::min {*}$below_times]
    if {$last <= $insertion_aim} continue
    set name [$inst getName]
    if {$first - $gain < $insertion_aim - $trim_aim} {
      puts $log [format "kept: %s, %d leaves, registers %.3f to %.3f ns, stage %.3f ns" $name $count $first $last $gain]
      continue
    }
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] ne $inst} {
        $iterm disconnect
        $iterm connect $input
      }
    }
    odb::dbInst_destroy $inst
    set rewired [lsearch -all -inline -exact -not $rewired $output]
    odb::dbNet_destroy $output
    lappend rewired $input
    incr removed
    foreach leaf $below {
      dict set leaves $leaf [lmap time [dict get $leaves $leaf] {expr {$time - $gain}}]
    }
    puts $log [format "removed: %s, %d leaves, registers %.3f to %.3f ns, stage %.3f ns" $name $count $first $last $gain]
  }

  # early move, against the latest sink after the late move
  set latest [tcl::mathfunc::max {*}[concat {*}[dict values $leaves]]]
  set added 0
  set trim_masters {}
  dict for {name leaf_times} $leaves {
    set earliest [tcl::mathfunc::min {*}$leaf_times]
    set last [tcl::mathfunc::max {*}$leaf_times]
    if {$latest - $earliest <= $trim_aim} continue
    set inst [$block findInst $name]
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL" || $last + $trim_gain > $latest} {
      puts $log [format "left: %s, registers %.3f to %.3f ns" $name $earliest $last]
      continue
    }
    set output NULL
    foreach term {X GCLK Y} {
      if {$output eq "NULL"} { set output [$inst findITerm $term] }
    }
    if {$output eq "NULL"} {
      error "clock leaf $name ([[$inst getMaster] getName]) has no output pin X, GCLK or Y"
    }
    set master [[$inst getMaster] getName]
    if {![string match *clkbuf* $master]} {
      set master sky130_fd_sc_hd__clkbuf_8
    }
    lappend trim_masters $master
    lappend rewired [$output getNet]
    lassign [$inst getOrigin] x y
    insert_buffer -buffer_cell $master -net [[$output getNet] getName] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name clock_trim -net_name clock_trim_net
    # the leaf's output net now holds the leaf and the new buffer, whose output net drives the registers
    set out_net [$output getNet]
    lappend rewired $out_net
    foreach iterm [$out_net getITerms] {
      if {[$iterm getInst] ne $inst} {
        set trim_out [[[$iterm getInst] findITerm X] getNet]
        if {$trim_out eq "NULL"} {
          error "the output of delay buffer [[$iterm getInst] getName] is not connected"
        }
        $trim_out setSigType CLOCK
        lappend rewired $trim_out
        puts $log "trim [[$iterm getInst] getName] $master after $name, nets [$out_net getName] and [$trim_out getName]"
      }
    }
    incr added
    puts $log [format "added: %s, registers %.3f to %.3f ns" $name $earliest $last]
  }
  puts $log [format "estimate after: latest %.3f ns; %d chain buffers removed, %d added" $latest $removed $added]
  close $log
  legalize_new $statuses [lsort -unique [concat sky130_fd_sc_hd__clkbuf_2 $trim_masters]]
  foreach net [lsort -unique $rewired] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  puts "eco: $removed chain buffers removed, $added delay buffers added"
}

# Nets with a load over its slew limit at ss on the parasitics read: a dict of each net to its worst pin
# and that pin's slew, {pin slew}.
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set worst [dict create]
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)} $line -> pin limit slew slack]} continue
    set net [[sta::sta_to_db_pin [get_pins $pin]] getNet]
    if {$net eq "NULL"} continue
    if {![dict exists $worst $net] || $slew > [lindex [dict get $worst $net] 1]} {
      dict set worst $net [list $pin $slew]
    }
  }
  return $worst
}

# The signal nets among them, clock nets aside: a list of {net pin slew}, one entry a net, with its worst pin.
proc slew_nets {} {
  set found {}
  dict for {net item} [slew_violators] {
    if {[$net getSigType] ne "CLOCK"} {
      lappend found [list $net {*}$item]
    }
  }
  return $found
}

# The clock nets among them that a clock gate drives, a list. The kit's strongest clock gate is
# sdlclkp_4, so such a net cannot be mended by resizing; the other clock nets are left to the clock
# tree stage.
proc clock_gate_slew_nets {} {
  set found {}
  foreach net [dict keys [slew_violators]] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match *dlclkp* [[[$iterm getInst] getMaster] getName]]} {
        lappend found $net
      }
    }
  }
  return $found
}

# The point halfway along a net's routed wire between its driver and one load pin, in database units:
# the wire's paths make a tree of points, walked from the point nearest the driver to the point nearest
# the load.
proc wire_midpoint {net driver load} {
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set links [dict create]
  set previous {}
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      set previous {}
    }
    if {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {[llength $previous] && $previous ne $point} {
        dict lappend links $previous $point
        dict lappend links $point $previous
      }
      set previous $point
    }
  }
  set start [nearest_point [dict keys $links] $driver]
  if {$start eq {}} {
    error "[$net getName] has no wire points"
  }
  set along [dict create $start 0]
  set parent [dict create]
  set open [list $start]
  while {[llength $open]} {
    set open [lassign $open point]
    foreach next [dict get $links $point] {
      if {[dict exists $along $next]} continue
      dict set along $next [expr {[dict get $along $point] + abs([lindex $next 0] - [lindex $point 0]) + abs([lindex $next 1] - [lindex $point 1])}]
      dict set parent $next $point
      lappend open $next
    }
  }
  # the wire may reach the load through a pin's own shapes, which hold no wire point: the finish is the
  # point nearest the load among those that the walk reached
  set finish [nearest_point [dict keys $along] $load]
  set half [expr {[dict get $along $finish] / 2.0}]
  set point $finish
  while {[dict exists $parent $point]} {
    set back [dict get $parent $point]
    if {[dict get $along $back] <= $half} {
      set share [expr {($half - [dict get $along $back]) / max(1, [dict get $along $point] - [dict get $along $back])}]
      return [list [expr {round([lindex $back 0] + $share * ([lindex $point 0] - [lindex $back 0]))}] \
        [expr {round([lindex $back 1] + $share * ([lindex $point 1] - [lindex $back 1]))}]]
    }
    set point $back
  }
  return $start
}

proc nearest_point {points target} {
  set best {}
  set best_distance 0
  foreach point $points {
    set distance [expr {abs([lindex $point 0] - [lindex $target 0]) + abs([lindex $point 1] - [lindex $target 1])}]
    if {$best eq {} || $distance < $best_distance} {
      set best $point
      set best_distance $distance
    }
  }
  return $best
}

proc box_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Electrical round, before the diode rounds: slew repaired on extracted wires. The global route stage
# repairs with a margin of 30% on its own estimate, and repair_design on the routed block ignores read
# parasitics (EST-0027, it falls back to wire load models). In run 31, two mux selects and three SRAM
# input buffers' inputs came out at 0.757 to 0.820 ns of slew at ss in sign-off (limit 0.75), on
# buf_12 nets of 0.7 to 1.3 mm that go round the SRAMs; a buf_16 in place of the mux selects' driver took
# them only to 0.78 ns. Each such signal net gets a buf_12 at the halfway point of its routed wire, which
# then drives all its loads; only the new cells move, and the split net is routed again.
if {$::env(ECO_MODE) eq "electrical" && $::env(ECO_EDIT)} {
  set log [open $::env(ECO_REPORT)_repairs.txt w]
  puts $log "before: [slew_violations $::env(ECO_SPEF)] pins over their slew limit at ss"
  set nets [slew_nets]
  global_route -start_incremental
  set statuses [lock_cells]
  set split {}
  foreach item $nets {
    lassign $item net pin slew
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [box_centre [$iterm getBBox]]
      }
    }
    if {$driver eq {}} {
      error "[$net getName] has no driving cell"
    }
    lassign [wire_midpoint $net $driver [box_centre [[sta::sta_to_db_pin [get_pins $pin]] getBBox]]] x y
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_12 -net [$net getName] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name slew_repeater -net_name slew_repeater_net
    lappend split $net
    puts $log [format "repeater: %s, worst %s at %.3f ns, at (%.1f %.1f)" [$net getName] $pin $slew \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  # A clock gate's output net over the limit gets a clkbuf_16 beside the gate, which then drives all its
  # loads. In run 51 the ring node's hold-register gate (sdlclkp_4) drove six clock buffers and three
  # diodes over 0.2 pF of wire, 450 um west of it: 0.915 ns of slew at ss in sign-off against 0.75.
  set masters {}
  set gated 0
  if {[llength $nets]} {
    lappend masters sky130_fd_sc_hd__buf_12
  }
  foreach net [clock_gate_slew_nets] {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set output $iterm
      }
    }
    set gate [$output getInst]
    lassign [$gate getOrigin] x y
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -net [$net getName] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name slew_clock_buffer -net_name slew_clock_net
    # the gate's output net now holds the gate and the new buffer, whose output net drives the loads
    set gate_net [$output getNet]
    foreach iterm [$gate_net getITerms] {
      if {[$iterm getInst] ne $gate} {
        set buffer_out [[[$iterm getInst] findITerm X] getNet]
        $buffer_out setSigType CLOCK
        lappend split $buffer_out
        puts $log "clock buffer: [[$iterm getInst] getName] (clkbuf_16) after [$gate getName], nets [$gate_net getName] and [$buffer_out getName]"
      }
    }
    lappend split $gate_net
    lappend masters sky130_fd_sc_hd__clkbuf_16
    incr gated
  }
  close $log
  if {[llength $masters]} {
    legalize_new $statuses [lsort -unique $masters]
  }
  foreach net $split {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  puts "eco: [llength $nets] signal nets split by a repeater, $gated clock gates' nets by a clock buffer"
}

# Nets whose pins the router found without an access point in an earlier attempt lose their wires and
# are routed again from their guides. On the routed block the router stops at such a pin even on a net
# that no diode touched (DRT-1231, the dout1[27] pins of two table banks in run 28's trial).
set reroute {}
if {[file exists $::env(ECO_REROUTE)]} {
  set file [open $::env(ECO_REROUTE)]
  set reroute [regexp -all -inline {\S+} [read $file]]
  close $file
}
foreach pin $reroute {
  regexp {^(.*)/([^/]+)$} $pin -> inst_name term_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "no instance $inst_name for pin $pin"
  }
  set net [[$inst findITerm $term_name] getNet]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    puts "eco: wires of [$net getName] destroyed"
  }
}

# A trunk net that the round's change leaves without a wire (the clock round's rewired nets), or whose
# pins it changes (a diode, a buffer ahead of a gate), is routed by a trunk pass before the detailed
# route, as in the route stage (flow/lib/trunk_route.tcl): the detailed router laid such nets from their
# guides over the met1 and met2 of the pins' routing cells (run 43: 205 trunk shapes beyond pin access
# on the final block, the clock round's rewired nets and the diode rounds' trunk nets carrying 180 of
# them). The pass needs a session of its own (flow/lib/trunk_session.tcl gives why): the wires of the
# changed trunk nets are taken off, the block is saved to ECO_TRUNK_PASS and the session ends;
# flow/oregano_dfr/eco.tcl runs the pass and then this round again on its result, without the change.
if {$::env(ECO_EDIT) && [info exists trunk_pins_before]} {
  foreach item [lindex [trunk_nets::find] 1] {
    set net [lindex $item 0]
    if {[$net getWire] eq "NULL"} continue
    set name [$net getName]
    if {[dict exists $trunk_pins_before $name] && \
        [dict get $trunk_pins_before $name] eq [lsort [lmap iterm [$net getITerms] {$iterm getName}]]} continue
    odb::dbWire_destroy [$net getWire]
    puts "eco: wire of trunk net $name taken off, its pins changed"
  }
}
set bare {}
foreach item [lindex [trunk_nets::find] 1] {
  if {[[lindex $item 0] getWire] eq "NULL"} {
    lappend bare [[lindex $item 0] getName]
  }
}
if {[llength $bare] && [info exists ::env(ECO_TRUNK_PASS)] && $::env(ECO_TRUNK_PASS) ne ""} {
  write_db $::env(ECO_TRUNK_PASS)
  puts "eco: [llength $bare] trunk nets without wires saved for a trunk pass in $::env(ECO_TRUNK_PASS): $bare"
  exit
}

# The trunk nets' wires are fixed while the router works when ECO_TRUNKS is FIXED, so that it cannot
# rip them up and route them again over met1 and met2 (flow/lib/trunk_route.tcl gives the runs), except
# those of the nets named in the marker report ECO_RELEASE (if not empty), which the router may move off
# a signal pin's access; they are saved as routed wires either way. A net whose wires were destroyed
# above is routed as any other.
if {$::env(ECO_TRUNKS) ni {FIXED ROUTED}} {
  error "ECO_TRUNKS is $::env(ECO_TRUNKS), not FIXED or ROUTED"
}
set released {}
if {$::env(ECO_RELEASE) ne ""} {
  set file [open $::env(ECO_RELEASE)]
  set text [read $file]
  close $file
  set released [lsort -unique [regexp -all -inline -line {net:\S+} $text]]
  set released [lmap name $released {string range $name 4 end}]
  if {![llength $released]} {
    error "no net named in $::env(ECO_RELEASE)"
  }
}
puts "eco: [trunk_route::retype_all $::env(ECO_TRUNKS) $released] trunk nets' wires $::env(ECO_TRUNKS) for the detailed route,\
  those of any of [llength $released] nets named in the markers of $::env(ECO_RELEASE) routed"
utl::teeStringBegin
set failed [catch {detailed_route -output_drc $::env(ECO_REPORT)_drc.rpt -droute_end_iter 8 -drc_report_iter_step 4 -verbose 1} message]
set text [utl::teeStringEnd]
trunk_route::retype_all ROUTED
if {$failed} {
  set pins [lsort -unique [regexp -all -inline {(?:\S+)(?= does not have access point)} $text]]
  if {![llength $pins]} {
    error "detailed route failed: $message"
  }
  set file [open $::env(ECO_REROUTE) a]
  puts $file [join $pins \n]
  close $file
  write_db $::env(ECO_PENDING)
  puts "eco: router stopped at pins without access point: $pins"
  exit
}

set after [antenna_nets $::env(ECO_REPORT).rpt]
if {![design_is_routed]} {
  error "the design has unrouted nets"
}
write_db $::env(ECO_OUT)
puts "saved $::env(ECO_OUT)"
set counts [open $::env(ECO_REPORT)_counts.txt w]
puts $counts "antenna_nets $after"
if {$::env(ECO_MODE) eq "electrical"} {
  extract $::env(ECO_REPORT).spef $max_rules
  puts $counts "slew_violations [slew_violations $::env(ECO_REPORT).spef]"
}
if {$::env(ECO_MODE) eq "clock"} {
  extract $::env(ECO_REPORT).spef
  set leaves [clock_leaves $::env(ECO_REPORT).spef]
  puts $counts [format "clock_skew_ps %d" [expr {round(1000 * [clock_skew $leaves])}]]
  puts $counts [format "clock_latest_ps %d" [expr {round(1000 * [tcl::mathfunc::max {*}[concat {*}[dict values $leaves]]])}]]
}
close $counts
