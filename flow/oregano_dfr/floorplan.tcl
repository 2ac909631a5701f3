set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set core_w [expr {double([$core dx]) / $dbu}]
set core_h [expr {double([$core dy]) / $dbu}]
set die_w [expr {double([$die dx]) / $dbu}]
set die_h [expr {double([$die dy]) / $dbu}]
set grid [expr {double([$tech getManufacturingGrid]) / $dbu}]

# reserved met4 tracks, every fourth one from the die's west edge
set met4 [$tech findLayer met4]
set met4_tracks [[$block findTrackGrid $met4] getGridX]
set reserved_origin [expr {double([lindex $met4_tracks 0]) / $dbu}]
set met4_pitch [expr {double([lindex $met4_tracks 1] - [lindex $met4_tracks 0]) / $dbu}]
set reserved_pitch [expr {4 * $met4_pitch}]

# The router leaves a met4 pin on a vertical macro edge by a wrong-way stub one met4 pitch long ending
# in a via3, whose met4 pad must keep the met4 spacing from the reserved track's wire.
foreach box [[$tech findVia M3M4_PR] getBoxes] {
  if {[$box getTechLayer] eq $met4} {
    set via_pad [expr {[$box xMax] / double($dbu)}]
  }
}
set exit_room [expr {$met4_pitch + $via_pad + ([$met4 getWidth] / 2.0 + [$met4 getSpacing]) / $dbu}]

# The in-pin met4 track of the edge with fewer pins lies no deeper than a via3 may stand in the pin
# (via_track_depth), and that of the other edge either there too or deeper than the macros' unobstructed
# strip allows a wire along the edge (deep_track_window), both in flow/lib/sram_edges.tcl.
source flow/lib/sram_edges.tcl
set deep_window [deep_track_window $sram_masters $met4]
set via_window [list 0 [via_track_depth $sram_masters]]
set track_origin [lindex $met4_tracks 0]
set track_pitch [expr {[lindex $met4_tracks 1] - [lindex $met4_tracks 0]}]

# The detailed router runs met4 the wrong way (east and west) only on the tracks of the layer above, and
# the platform's met5 tracks lie 3.4 um apart, so a met4 pin whose centre misses them was left along the
# in-pin track, up or down the edge to the nearest met5 track, and met the macro's obstruction there (run
# 32: 377 of 507 markers, at the 512x32s' 35-pin edges). Every met4 pin centre lies on a met3 track (the
# y phase below), so met5 gets tracks on the met3 grid: each pin then has a wrong-way track on its centre
# line. No signal routes on met5 (signal_layers), whose straps the power grid places by its own offsets.
set met5 [$tech findLayer met5]
odb::dbTrackGrid_destroy [$block findTrackGrid $met5]
set met3_grid [[$block findTrackGrid [$tech findLayer met3]] getGridY]
make_tracks met5 -x_offset 1.70 -x_pitch 3.40 \
  -y_offset [expr {double([lindex $met3_grid 0]) / $dbu}] -y_pitch [expr {double([lindex $met3_grid 1] - [lindex $met3_grid 0]) / $dbu}]

set met3_tracks [[$block findTrackGrid [$tech findLayer met3]] getGridY]
set met3_origin [expr {double([lindex $met3_tracks 0]) / $dbu}]
set met3_pitch [expr {double([lindex $met3_tracks 1] - [lindex $met3_tracks 0]) / $dbu}]

# macros by master and hierarchy: a bank's index comes from its name, one number or line and side
set banks [dict create]
set slot_memories [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[regexp {^u_table_mgr\.(.*)$} $name -> path] && $master eq "sky130_sram_2kbyte_1rw1r_32x512_8"} {
    set numbers [regexp -all -inline {[0-9]+} [regsub {sky130_sram\S*} $path ""]]
    if {[llength $numbers] == 1} {
      set bank [lindex $numbers 0]
    } elseif {[llength $numbers] == 2} {
      set bank [expr {2 * [lindex $numbers 0] + [lindex $numbers 1]}]
    } else {
      error "cannot tell the bank of $name"
    }
    dict set banks $bank $inst
  } elseif {[string match u_slot_buffer.* $name]} {
    dict set slot_memories $master $inst
  } else {
    error "macro $name ($master) has no place in the floorplan"
  }
}
if {[lsort -integer [dict keys $banks]] ne {0 1 2 3 4 5 6 7}} {
  error "expected table banks 0 to 7, found [lsort [dict keys $banks]]"
}
if {[lsort [dict keys $slot_memories]] ne [lsort $sram_masters]} {
  error "expected one slot memory of each kind, found [dict keys $slot_memories]"
}

# Signal pins of a macro as they lie in an orientation, read back from the tool at the origin: port,
# layer, edge and centre relative to the macro's lower left corner.
proc oriented_pins {inst orient} {
  global dbu
  $inst setOrient $orient
  $inst setLocation 0 0
  set box [$inst getBBox]
  set pins {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set name [$mterm getName]
    set port [expr {[regexp {^[a-z]+1(\[|$)} $name] ? 1 : 0}]
    set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
    set pin [$iterm getBBox]
    if {[$pin xMin] <= [$box xMin]} {
      set edge W
    } elseif {[$pin xMax] >= [$box xMax]} {
      set edge E
    } elseif {[$pin yMin] <= [$box yMin]} {
      set edge S
    } elseif {[$pin yMax] >= [$box yMax]} {
      set edge N
    } else {
      continue
    }
    lappend pins [list $name $port [$layer getName] $edge \
      [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}] [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $dbu}]]
  }
  return $pins
}

proc count_pins {pins port layer edge} {
  set count 0
  foreach pin $pins {
    lassign $pin name pin_port pin_layer pin_edge
    if {($port eq "*" || $pin_port == $port) && $pin_layer eq $layer && $pin_edge eq $edge} {
      incr count
    }
  }
  return $count
}

# The SRAMs are placed in the R90 family only, so that their met4 pins lie along the two vertical edges.
# The orientation is the one that puts port 1's met4 pins and port 1's met3 pins on the given sides.
proc orient_macro {inst met4_side met3_side} {
  foreach orient {R90 R270 MXR90 MYR90} {
    set pins [oriented_pins $inst $orient]
    set opposite [string map {W E E W N S S N} $met4_side]
    set across [string map {W E E W N S S N} $met3_side]
    if {[count_pins $pins 1 met4 $met4_side] > [count_pins $pins 1 met4 $opposite] &&
        [count_pins $pins 1 met3 $met3_side] > [count_pins $pins 1 met3 $across]} {
      return [list $orient $pins]
    }
  }
  error "no R90-family orientation of [$inst getName] puts port 1 on $met4_side and $met3_side"
}

# Outward room from each vertical edge to the nearest reserved track, in um, counted in database
# units; a track on the edge itself leaves no room.
proc edge_room {x width} {
  global reserved_origin reserved_pitch dbu
  set origin [expr {round($reserved_origin * $dbu)}]
  set pitch [expr {round($reserved_pitch * $dbu)}]
  set west [expr {(round($x * $dbu) - $origin) % $pitch}]
  set east [expr {($pitch - (round(($x + $width) * $dbu) - $origin) % $pitch) % $pitch}]
  return [list [expr {double($west) / $dbu}] [expr {double($east) / $dbu}]]
}

# The x origin near a target where both met4 pin edges keep the exit room to the nearest reserved track
# outside them and the in-pin met4 track of each edge lies in its window: that of the edge with fewer pins
# in the via window, that of the other in the via window or the deep window, as far from the windows' ends
# as the widths allow. Run 32 kept the 512x32's 72-pin edge's track 0.55 um deep and its 35-pin edge's
# 0.15 um deep, 0.02 um deeper than a via3 may stand; the trial on run 32's routes with the 512x32s'
# tracks 0.065 and 0.635 um deep, the 1024x8's 0.13 um deep on both edges and met5's tracks on the met3
# grid left no router marker (runs/33_sram_edges.rst). A track runs just inside each edge, where the macro's
# footprint closes it, and the reserved-track blockages leave the macro's y span free wherever a track's
# wire touches the footprint (flow/lib/rules.tcl). Among equal places, an edge with more pins that is
# left sideways (its track in the deep window) should lie 0.05 to 0.45 um past a routing-cell boundary, so
# that the cell outside it is hardly cut (run 12: 177 global-route markers at that phase against 509 at
# 0.8 um and 880 at 5.5 um). An edge left by via3s inside its pins asks no phase: the first build of
# commit 779eb80 moved the 1024x8 6.8 um east of its place for the phase, and its first global route
# overflowed by 7 on met2 at that macro's top edge (run 35), where run 32's had none. A column only moves
# east, so that no channel ends narrower than derived.
proc window_margin {depth window} {
  lassign $window low high
  if {$depth < $low || $depth > $high} {
    return -1
  }
  return [expr {min($depth - $low, $high - $depth)}]
}
proc column_x {target width pins {direction both}} {
  global grid exit_room gcell_size reserved_pitch deep_window via_window track_origin track_pitch dbu
  set west_pins [expr {[count_pins $pins * met4 W]}]
  set east_pins [expr {[count_pins $pins * met4 E]}]
  set major [expr {$east_pins >= $west_pins ? "E" : "W"}]
  set minor [expr {$major eq "E" ? "W" : "E"}]
  set best {}
  set span [expr {round(15 * $reserved_pitch / $grid)}]
  set first [expr {$direction eq "east" ? 0 : -$span}]
  for {set step $first} {$step <= $span} {incr step} {
    set x [expr {$target + $step * $grid}]
    lassign [edge_room $x $width] west east
    if {min($west, $east) < $exit_room - 1e-6} continue
    foreach side {W E} {
      set depth($side) [in_pin_track_depth [expr {round(($side eq "E" ? $x + $width : $x) * $dbu)}] $side $track_origin $track_pitch]
    }
    set minor_margin [window_margin $depth($minor) $via_window]
    set major_margin [expr {max([window_margin $depth($major) $via_window], [window_margin $depth($major) $deep_window])}]
    if {$minor_margin < 0 || $major_margin < 0} continue
    set margin [expr {min($minor_margin, $major_margin)}]
    if {$major eq "E"} {
      set phase [expr {fmod($x + $width, $gcell_size)}]
    } else {
      set phase [expr {$gcell_size - fmod($x, $gcell_size)}]
    }
    set off_phase [expr {($phase < 0.05 || $phase > 0.45) && [window_margin $depth($major) $deep_window] >= 0}]
    set cost [expr {-1000.0 * $margin / $dbu + 20 * $off_phase + abs($x - $target)}]
    if {$best eq {} || $cost < [lindex $best 1] - 1e-9} {
      set best [list $x $cost $west $east $phase [expr {double($depth(W)) / $dbu}] [expr {double($depth(E)) / $dbu}]]
    }
  }
  if {$best eq {}} {
    error "no x origin near $target gives both pin edges the exit room and their in-pin tracks' windows"
  }
  return $best
}

# y origin phase, modulo the met3 pitch, that puts every met4 pin centre on a met3 track
proc met3_phase {pins} {
  global met3_origin met3_pitch
  set phases {}
  foreach pin $pins {
    if {[lindex $pin 2] ne "met4"} continue
    set phase [expr {fmod($met3_origin - [lindex $pin 5], $met3_pitch)}]
    if {$phase < 0} {
      set phase [expr {$phase + $met3_pitch}]
    }
    lappend phases [format %.3f [expr {fmod($phase + 1e-6, $met3_pitch)}]]
  }
  set phases [lsort -unique -real $phases]
  if {[llength $phases] != 1} {
    error "met4 pins need different y phases: $phases"
  }
  return [lindex $phases 0]
}

proc place_at {inst x y orient} {
  global dbu
  $inst setOrient $orient
  $inst setLocation [expr {int(round($x * $dbu))}] [expr {int(round($y * $dbu))}]
  $inst setPlacementStatus FIRM
}

# Every macro's y origin lies on one phase of the met5 strap pitch, so that the power grid can land
# one ground and one power strap on the supply rings of each macro (section Power grid), and on the
# phase that puts its met4 pins on the met3 tracks. The strap pitch is a whole number of met3 pitches.
set strap_pitch [dict get $met5_strap pitch]
if {abs($strap_pitch / $met3_pitch - round($strap_pitch / $met3_pitch)) > 1e-6} {
  error "the met5 strap pitch $strap_pitch is not a multiple of the met3 pitch $met3_pitch"
}
set y_base ""
proc macro_y {target {side nearest}} {
  global y_base strap_pitch grid
  set steps [expr {($target - $y_base) / $strap_pitch}]
  set steps [dict get [list nearest [expr {round($steps)}] above [expr {ceil($steps - 1e-9)}] below [expr {floor($steps + 1e-9)}]] $side]
  set y [expr {$y_base + $steps * $strap_pitch}]
  return [expr {round($y / $grid) * $grid}]
}

# A horizontal pin edge blocks the routing cell that it cuts, and its pins are reached through that
# cell, so the part of the cell outside the macro should be large. Every macro has met3 pins on both
# horizontal edges. With the edges 0.15 to 0.65 um short of a cell boundary the first global route
# overflowed at the pin edges of bank 4 and both slot memories.
proc free_in_cell {y side} {
  global gcell_size
  set into [expr {fmod($y, $gcell_size)}]
  return [expr {$side eq "top" ? $gcell_size - $into : $into}]
}

# table banks: four columns and two rows, port 1 (lookup) to the west and its met3 pins toward the
# band between the rows, where the lookup and the demapper sit by their pins
lassign [orient_macro [dict get $banks 0] W N] row_orient(0) row_pins(0)
lassign [orient_macro [dict get $banks 1] W S] row_orient(1) row_pins(1)
set bank_w [expr {double([[[dict get $banks 0] getBBox] getDX]) / $dbu}]
set bank_h [expr {double([[[dict get $banks 0] getBBox] getDY]) / $dbu}]

# Channel widths from the pins that enter each channel in one row, all of which leave it toward the
# band: the met4 pins of the two edges that face it and port 0's met3 pins on the row's outer edge,
# which lie near its east corner. They share the channel's vertical tracks (met2, and met4 less the
# reserved quarter and the supply straps) at a use of channel_use.
set strap_share [expr {([dict get $met4_strap width] * 2) / ([dict get $met4_strap every] * $reserved_pitch)}]
set vertical_tracks_per_um [expr {1.0 / 0.46 + 0.75 * (1.0 - $strap_share) / $met4_pitch}]
proc channel_width {pins} {
  global vertical_tracks_per_um channel_use channel_floor grid
  set width [expr {max($channel_floor, $pins / $vertical_tracks_per_um / $channel_use)}]
  return [expr {ceil($width / $grid) * $grid}]
}
set pins_west [count_pins $row_pins(0) * met4 W]
set pins_east [expr {[count_pins $row_pins(0) * met4 E] + [count_pins $row_pins(0) 0 met3 S]}]
set channels [list [channel_width $pins_west]]
for {set column 1} {$column < 4} {incr column} {
  lappend channels [channel_width [expr {$pins_west + $pins_east}]]
}
lappend channels [channel_width $pins_east]

set floorplan_report {}
set x [expr {$core_x + [lindex $channels 0]}]
# The macros' common y phase: on the met3 tracks, and among those the one that leaves the most of
# every routing cell cut by a pin edge free, then the widest band.
set y_phase [met3_phase $row_pins(0)]
set upper [dict get $slot_memories sky130_sram_2kbyte_1rw1r_32x512_8]
set lower [dict get $slot_memories sky130_sram_1kbyte_1rw1r_8x1024_8]
lassign [orient_macro $upper W S] upper_orient upper_pins
lassign [orient_macro $lower W N] lower_orient lower_pins
foreach pins [list $row_pins(1) $upper_pins $lower_pins] {
  if {abs([met3_phase $pins] - $y_phase) > 1e-6} {
    error "macros need different met3 phases: [met3_phase $pins] and $y_phase"
  }
}
set upper_h [expr {[[$upper getBBox] getDY] / double($dbu)}]
set lower_h [expr {[[$lower getBBox] getDY] / double($dbu)}]
set best {}
for {set step 0} {$step < round($strap_pitch / $met3_pitch)} {incr step} {
  set y_base [expr {$y_phase + $step * $met3_pitch}]
  set bottom [macro_y [expr {$core_y + $row_margin}] above]
  set top [macro_y [expr {$core_y + $core_h - $row_margin - $bank_h}] below]
  set low_slot [macro_y [expr {$core_y + ($core_h - $upper_h - $lower_h - $slot_channel) / 2}]]
  set high_slot [macro_y [expr {$low_slot + $lower_h + $slot_channel}] above]
  set free [tcl::mathfunc::min \
    [free_in_cell $bottom bottom] [free_in_cell [expr {$bottom + $bank_h}] top] \
    [free_in_cell $top bottom] [free_in_cell [expr {$top + $bank_h}] top] \
    [free_in_cell $low_slot bottom] [free_in_cell [expr {$low_slot + $lower_h}] top] \
    [free_in_cell $high_slot bottom] [free_in_cell [expr {$high_slot + $upper_h}] top]]
  set band [expr {$top - $bottom - $bank_h}]
  if {!$free_cell_phase} {
    set best [list $y_base $free $band]
    break
  }
  if {$best eq {} || $free > [lindex $best 1] + 1e-6 || (abs($free - [lindex $best 1]) < 1e-6 && $band > [lindex $best 2])} {
    set best [list $y_base $free $band]
  }
}
lassign $best y_base least_free
set rows_y [list [macro_y [expr {$core_y + $row_margin}] above] [macro_y [expr {$core_y + $core_h - $row_margin - $bank_h}] below]]
for {set column 0} {$column < 4} {incr column} {
  lassign [column_x $x $bank_w $row_pins(0) east] column_x($column) cost west east phase west_depth east_depth
  for {set row 0} {$row < 2} {incr row} {
    set bank [expr {2 * $column + $row}]
    set inst [dict get $banks $bank]
    place_at $inst $column_x($column) [lindex $rows_y $row] $row_orient($row)
    lappend floorplan_report [format "bank %d %s at %.3f %.3f %s" $bank [$inst getName] $column_x($column) [lindex $rows_y $row] $row_orient($row)]
  }
  lappend floorplan_report [format "column %d: pin edges %.3f um (west) and %.3f um (east) from the nearest reserved track outside, east edge %.2f um into its routing cell, in-pin met4 tracks %.3f um (west) and %.3f um (east) deep" \
    $column $west $east $phase $west_depth $east_depth]
  set x [expr {$column_x($column) + $bank_w + [lindex $channels [expr {$column + 1}]]}]
}
set table_east [expr {$column_x(3) + $bank_w}]
set band_low [expr {[lindex $rows_y 0] + $bank_h}]
set band_high [lindex $rows_y 1]
set placed_channels [list [expr {$column_x(0) - $core_x}]]
for {set column 1} {$column < 4} {incr column} {
  lappend placed_channels [expr {$column_x($column) - $column_x([expr {$column - 1}]) - $bank_w}]
}
lappend floorplan_report "channel pins west to east: $pins_west [expr {$pins_west + $pins_east}] $pins_east"
lappend floorplan_report "channel widths west to east, derived: [lmap width $channels {format %.2f $width}]"
lappend floorplan_report "channel widths west to east, placed: [lmap width $placed_channels {format %.2f $width}]"
lappend floorplan_report [format "band between the bank rows: %.2f to %.2f um" $band_low $band_high]

# Slot memories in one column in the east part, the 1024x8 below the 512x32, port 1 of both to the
# east, where the decoder reads them, with its met3 pins toward the channel between them. Port 0 faces
# west, toward the deinterleaver's writes and the output pass.
set upper_size [list [expr {[[$upper getBBox] getDX] / double($dbu)}] [expr {[[$upper getBBox] getDY] / double($dbu)}]]
set lower_size [list [expr {[[$lower getBBox] getDX] / double($dbu)}] [expr {[[$lower getBBox] getDY] / double($dbu)}]]
set stack_height [expr {[lindex $upper_size 1] + [lindex $lower_size 1] + $slot_channel}]
set y [macro_y [expr {$core_y + ($core_h - $stack_height) / 2}]]
set column_centre [expr {$core_x + $slot_column_centre * $core_w}]
foreach inst [list $lower $upper] orient [list $lower_orient $upper_orient] pins [list $lower_pins $upper_pins] \
    size [list $lower_size $upper_size] {
  lassign $size width height
  set y [macro_y $y above]
  lassign [column_x [expr {$column_centre - $width / 2}] $width $pins] x cost west east phase west_depth east_depth
  place_at $inst $x $y $orient
  lappend floorplan_report [format "slot memory %s at %.3f %.3f %s: pin edges %.3f um (west) and %.3f um (east) from the nearest reserved track outside, in-pin met4 tracks %.3f um (west) and %.3f um (east) deep" \
    [$inst getName] $x $y $orient $west $east $west_depth $east_depth]
  set y [expr {$y + $height + $slot_channel}]
}
# The channel between the slot memories carries their port 1 pins and the decoder's wires to both.
# Run 48's placement filled it to 44% of its rows, and the global route overflowed at the lower
# memory's top edge, so the placer is held back there.
set lower_box [$lower getBBox]
set upper_box [$upper getBBox]
set slot_west [expr {min([$lower_box xMin], [$upper_box xMin]) / double($dbu)}]
set slot_east [expr {max([$lower_box xMax], [$upper_box xMax]) / double($dbu)}]
set slot_low_top [expr {[$lower_box yMax] / double($dbu)}]
set slot_channel_height [expr {[$upper_box yMin] / double($dbu) - $slot_low_top}]
create_blockage -soft -region [list $slot_west [expr {$slot_low_top}] $slot_east [expr {$slot_low_top + $slot_channel_height}]]

lappend floorplan_report [format "macro y origins on %.3f um modulo %.2f um, at least %.2f um of each routing cell at a horizontal pin edge free" \
  [expr {fmod($y_base, $strap_pitch)}] $strap_pitch $least_free]

# Pins by edge. The core clock enters at the middle of the table channel nearest the die's centre, so
# that its trunk runs up a channel to the band; tone and lookup pins face the band's west end.
proc span {edge low high} {
  global die_w die_h
  set length [expr {$edge in {left right} ? $die_h : $die_w}]
  return [format "%s:%.2f-%.2f" $edge [expr {$low * $length}] [expr {$high * $length}]]
}
set clock_x ""
set x [expr {$core_x}]
for {set column 0} {$column < 4} {incr column} {
  set centre [expr {($x + $column_x($column)) / 2}]
  if {$column > 0 && ($clock_x eq "" || abs($centre - $die_w / 2) < abs($clock_x - $die_w / 2))} {
    set clock_x $centre
  }
  set x [expr {$column_x($column) + $bank_w}]
}
set clock_x [expr {0.23 + 0.46 * round(($clock_x - 0.23) / 0.46)}]
place_pin -pin_name core_clk -layer $pin_layer(vertical) -location [list $clock_x 0] -pin_size {0.28 2.0} -force_to_die_boundary
lappend floorplan_report [format "core_clk pin at x %.2f um" $clock_x]

set band [expr {$band_high - $band_low}]
set_io_pin_constraint -pin_names {tone_*} -region [format "left:%.2f-%.2f" [expr {$band_low + 0.15 * $band}] [expr {$band_low + 0.45 * $band}]]
set_io_pin_constraint -pin_names {lkp_*} -region [format "left:%.2f-%.2f" [expr {$band_low + 0.55 * $band}] [expr {$band_low + 0.85 * $band}]]
set_io_pin_constraint -pin_names {ilv_*} -region [format "top:%.2f-%.2f" [expr {$table_east + 100}] [expr {$table_east + 700}]]
set_io_pin_constraint -pin_names {ptm_*} -region [span right 0.44 0.56]
set_io_pin_constraint -pin_names {core_rst_n scan_en test_mode} -region [format "bottom:%.2f-%.2f" [expr {$table_east + 60}] [expr {$table_east + 200}]]
set_io_pin_constraint -pin_names {ring_* ctl_clk ctl_rst_n scan_in[7] scan_out[7]} -region [format "bottom:%.2f-%.2f" [expr {$table_east + 240}] [expr {$table_east + 540}]]
for {set chain 0} {$chain < 7} {incr chain} {
  set_io_pin_constraint -pin_names [list "scan_in\[$chain\]" "scan_out\[$chain\]"] \
    -region [span bottom [expr {($chain + 0.25) / 7.0}] [expr {($chain + 0.75) / 7.0}]]
}
place_pins -hor_layers $pin_layer(horizontal) -ver_layers $pin_layer(vertical) -corner_avoidance 20 -min_distance 2

set report [open $reports/floorplan_macros.txt w]
puts $report [join $floorplan_report \n]
close $report
puts [join $floorplan_report \n]

# The channels of the table array and the strips outside the bank rows are kept for the banks' wires.
# Soft blockages keep the global placer out of them, while buffers from timing repair may still go in.
for {set row 0} {$row < 2} {incr row} {
  set low [lindex $rows_y $row]
  set high [expr {$low + $bank_h}]
  set x $core_x
  for {set column 0} {$column < 4} {incr column} {
    create_blockage -soft -region [list $x $low $column_x($column) $high]
    set x [expr {$column_x($column) + $bank_w}]
  }
  create_blockage -soft -region [list $table_east $low [expr {$table_east + [lindex $channels end]}] $high]
}
create_blockage -soft -region [list $core_x $core_y $table_east [lindex $rows_y 0]]
create_blockage -soft -region [list $core_x [expr {[lindex $rows_y 1] + $bank_h}] $table_east [expr {$core_y + $core_h}]]
