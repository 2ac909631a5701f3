set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set trunk_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc dbu {value} {
  global dbu
  return [expr {int(round($value * $dbu))}]
}

# fixed cells by row, which new buffers must not overlap
set fixed_spans [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED COVER} && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend fixed_spans [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

# A trunk buffer goes on the row nearest to its point, on the free sites closest to centring it there, and
# stays fixed from then on: the tree builder would otherwise move a tap's driver to the middle of its sinks.
proc place_near {inst x y} {
  global block fixed_spans
  set width [[$inst getMaster] getWidth]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] > [dbu $x] || [$box xMax] < [dbu $x]} continue
    lappend rows [list $row [expr {abs(([$box yMin] + [$box yMax]) / 2 - [dbu $y])}]]
  }
  set rows [lrange [lsort -integer -index 1 $rows] 0 8]
  if {![llength $rows]} {
    error "no row under [$inst getName] at $x $y"
  }
  for {set step 0} {$step < 200} {incr step} {
    foreach item $rows {
      set row [lindex $item 0]
      set site [[$row getSite] getWidth]
      set row_box [$row getBBox]
      set bottom [$row_box yMin]
      set spans [expr {[dict exists $fixed_spans $bottom] ? [dict get $fixed_spans $bottom] : {}}]
      set start [expr {[$row_box xMin] + (([dbu $x] - $width / 2 - [$row_box xMin]) / $site) * $site}]
      foreach left [list [expr {$start - $step * $site}] [expr {$start + $step * $site}]] {
        if {$left < [$row_box xMin] || $left + $width > [$row_box xMax]} continue
        set free 1
        foreach span $spans {
          if {$left < [lindex $span 1] && [lindex $span 0] < $left + $width} {
            set free 0
            break
          }
        }
        if {$free} {
          $inst setOrient [$row getOrient]
          $inst setLocation $left $bottom
          $inst setPlacementStatus FIRM
          dict lappend fixed_spans $bottom [list $left [expr {$left + $width}]]
          return
        }
      }
    }
  }
  error "no free sites for [$inst getName] near $x $y"
}

proc add_trunk_buffer {name x y input} {
  global block trunk_master trunk_buffers
  set inst [odb::dbInst_create $block $trunk_master $name]
  place_near $inst $x $y
  set output [odb::dbNet_create $block ${name}_clk]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  lappend trunk_buffers $inst
  return $output
}

# bank columns and rows of the table array
set bank_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match u_table_mgr.* [$inst getName]]} {
    lappend bank_boxes [$inst getBBox]
  }
}
set columns [lsort -unique -real [lmap box $bank_boxes {um [$box xMin]}]]
set rows [lsort -unique -real [lmap box $bank_boxes {um [$box yMin]}]]
set bank_width [um [[lindex $bank_boxes 0] getDX]]
set bank_height [um [[lindex $bank_boxes 0] getDY]]
if {[llength $columns] != 2 || [llength $rows] != 4} {
  error "expected the table banks in two columns and four rows"
}
set column_channel [expr {([lindex $columns 0] + $bank_width + [lindex $columns 1]) / 2}]

# the lookup channels, between rows 0 and 1 and between rows 2 and 3, carry the branches
set lookup_channels {}
foreach lower {0 2} {
  lappend lookup_channels [expr {([lindex $rows $lower] + $bank_height + [lindex $rows [expr {$lower + 1}]]) / 2}]
}

# core clock: from the pin in the middle of the south edge straight north to the centre of the core
set centre_x [um [expr {([$core xMin] + [$core xMax]) / 2}]]
set centre_y [um [expr {([$core yMin] + [$core yMax]) / 2}]]
set clock_net [[$block findBTerm core_clk] getNet]
set sinks [lmap iterm [$clock_net getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]
set trunk_buffers {}
set trunk [add_trunk_buffer clock_trunk $centre_x [expr {[um [$core yMin]] + 5.0}] $clock_net]

# H-tree: branch buffers at the centre, each driving one wire west to the column channel's line, or the
# same length east, and then north or south into a lookup channel, where its taps sit. At the slow corner a
# clkbuf_16 stage costs about 0.45 ns whatever its load, so the wires are not buffered again on the way.
# A branch drives at most ten taps, so that the quadrants with the most registers get more branches
# rather than slower ones.
set buffer_width [um [$trunk_master getWidth]]
set reach [expr {$centre_x - $column_channel}]
set taps_per_branch 10
set nodes {}
foreach side {west east} sign {-1 1} {
  set x [expr {$centre_x + $sign * $reach}]
  foreach level {south north} y $lookup_channels offset {-1 1} {
    lappend nodes [list ${side}_$level $x $y $sign $offset]
  }
}
set branches [dict create]

proc branch_net {name} {
  global nodes branches trunk centre_x centre_y buffer_width taps_per_branch
  if {[dict exists $branches $name]} {
    lassign [dict get $branches $name] net count index
    if {$count < $taps_per_branch} {
      dict set branches $name [list $net [expr {$count + 1}] $index]
      return $net
    }
  } else {
    set index 0
  }
  foreach node $nodes {
    if {[lindex $node 0] eq $name} {
      lassign $node name x y sign offset
    }
  }
  incr index
  set net [add_trunk_buffer clock_${name}_branch_$index [expr {$centre_x + $sign * $buffer_width * ($index - 0.5)}] \
    [expr {$centre_y + $offset * 3.0}] $trunk]
  dict set branches $name [list $net 1 $index]
  return $net
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc nearest_node {x y} {
  global nodes
  set best ""
  foreach node $nodes {
    lassign $node name node_x node_y
    set distance [expr {abs($x - $node_x) + abs($y - $node_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $node
      set best_distance $distance
    }
  }
  return $best
}

# A gate with more than 12 registers gets a tap of its own at the node nearest its registers, since hung on
# another tap's tree it would come a level below that tap's registers. It drives up to 24 registers
# itself, like a leaf buffer. Above that the tree builder grows its registers' tree, and the gate then
# hangs on the branch itself, with no tap buffer: the gate takes the tap's place, which keeps its
# registers as many stages from the pin as those of a register tap.
set gated_nets {}
set gate_tap_nets {}
foreach iterm $sinks {
  set gate [$iterm getInst]
  set gated [$gate findITerm GCLK]
  if {$gated eq "NULL" || [$gated getNet] eq "NULL"} continue
  set registers [lmap pin [[$gated getNet] getITerms] {if {[$pin isInputSignal]} {set pin} else continue}]
  if {[llength $registers] <= 12} continue
  set xs [lmap pin $registers {lindex [pin_centre $pin] 0}]
  set ys [lmap pin $registers {lindex [pin_centre $pin] 1}]
  lassign [nearest_node [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]] name x y
  $iterm disconnect
  if {[llength $registers] > 24} {
    $iterm connect [branch_net $name]
    lappend gated_nets [$gated getNet]
  } else {
    set tap_net [add_trunk_buffer clock_${name}_gate_[expr {[llength $gate_tap_nets] + 1}] $x $y [branch_net $name]]
    $iterm connect $tap_net
    lappend gate_tap_nets $tap_net
  }
}
set sinks [lmap iterm $sinks {if {[$iterm getNet] eq $clock_net} {set iterm} else continue}]

# each sink to the quadrant of its nearest node
set quadrants [dict create]
foreach iterm $sinks {
  lassign [pin_centre $iterm] x y
  $iterm disconnect
  dict lappend quadrants [lindex [nearest_node $x $y] 0] [list $iterm $x $y]
}

# alternate median cuts across the longer side, into parts of equal count
proc split_sinks {items parts} {
  if {$parts <= 1} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set items [lsort -real -index $axis $items]
  set lower [expr {$parts / 2}]
  set cut [expr {int(round(double([llength $items]) * $lower / $parts))}]
  return [concat [split_sinks [lrange $items 0 [expr {$cut - 1}]] $lower] [split_sinks [lrange $items $cut end] [expr {$parts - $lower}]]]
}

# Each quadrant's registers are cut into compact groups of about 60. A group gets a tap: a buffer at the
# node that drives one wire to the middle of the group, where the tree builder puts the root of a small
# tree. The sram clock pins stay off the taps while the tree builder runs, because it would give them a
# tree of their own beside the registers' and delay the registers to match. They are hung on the built
# trees of their quadrant afterwards (hung_sinks), aiming at the arrival of the group nearest to them.
set tap_size 60
set tap_nets {}
set hung_sinks {}
foreach node $nodes {
  lassign $node name x y
  set registers {}
  set others {}
  set small_gates {}
  foreach item [dict get $quadrants $name] {
    set inst [[lindex $item 0] getInst]
    if {[[$inst getMaster] isBlock]} {
      lappend others $item
    } elseif {[$inst findITerm GCLK] ne "NULL"} {
      lappend small_gates $item
    } else {
      lappend registers $item
    }
  }

  # The small gates (the control registers have over a hundred, each in front of a few registers) are cut
  # into compact groups of up to ten, and each group gets a gate tap that drives its gates directly. Hung
  # on the register trees they crowded onto the few early nets and came 0.6 ns late.
  foreach group [split_sinks $small_gates [expr {([llength $small_gates] + 9) / 10}]] {
    if {![llength $group]} continue
    set tap_net [add_trunk_buffer clock_${name}_gate_[expr {[llength $gate_tap_nets] + 1}] $x $y [branch_net $name]]
    lappend gate_tap_nets $tap_net
    foreach item $group {
      [lindex $item 0] connect $tap_net
    }
  }
  set groups [split_sinks $registers [expr {max(1, int(round(double([llength $registers]) / $tap_size)))}]]
  set centres {}
  set index 0
  foreach group $groups {
    set tap_net [add_trunk_buffer clock_${name}_[incr index] $x $y [branch_net $name]]
    lappend tap_nets $tap_net
    foreach item $group {
      [lindex $item 0] connect $tap_net
    }
    set count [llength $group]
    lappend centres [list $tap_net [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / $count}] \
      [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / $count}]]
  }
  foreach item $others {
    lassign $item iterm pin_x pin_y
    set best ""
    foreach centre $centres {
      lassign $centre tap_net tap_x tap_y
      set distance [expr {abs($pin_x - $tap_x) + abs($pin_y - $tap_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $tap_net
        set best_distance $distance
      }
    }
    lappend hung_sinks [list $iterm $best [lmap centre $centres {lindex $centre 0}]]
  }
}

# the tree builder also completes the control clock, a small tree around the ring node
set control_net [[$block findBTerm ctl_clk] getNet]
set clock_roots [lmap net [concat $tap_nets $gated_nets [list $control_net]] {$net getName}]
puts "clock plan: [llength $trunk_buffers] trunk buffers, [llength $tap_nets] taps, [llength $gate_tap_nets] gates with a tap, [llength $hung_sinks] gate and sram pins to hang"
