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
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]

# reserved met4 tracks, every fourth one from the die's west edge
set met4_tracks [[$block findTrackGrid [$tech findLayer met4]] getGridX]
set reserved_origin [expr {double([lindex $met4_tracks 0]) / $dbu}]
set reserved_pitch [expr {4.0 * ([lindex $met4_tracks 1] - [lindex $met4_tracks 0]) / $dbu}]
set reserved_half [expr {double([[$tech findLayer met4] getWidth]) / $dbu / 2}]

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

# signal pins of a master by edge and port, from its abstract
proc macro_pins {master} {
  set width [$master getWidth]
  set height [$master getHeight]
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set name [$mterm getName]
    set port [expr {[regexp {^[a-z]+1(\[|$)} $name] ? 1 : 0}]
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box xMin] <= 0} {
          set edge W
        } elseif {[$box xMax] >= $width} {
          set edge E
        } elseif {[$box yMin] <= 0} {
          set edge S
        } elseif {[$box yMax] >= $height} {
          set edge N
        } else {
          continue
        }
        lappend pins [list $name $port $edge [$box getTechLayer] [$box xMin] [$box xMax]]
      }
    }
  }
  return $pins
}

proc count_pins {pins port edge} {
  set count 0
  foreach pin $pins {
    if {($port eq "*" || [lindex $pin 1] == $port) && [lindex $pin 2] eq $edge} {
      incr count
    }
  }
  return $count
}

proc orientation {flip_x flip_y} {
  return [dict get {00 R0 10 MY 01 MX 11 R180} $flip_x$flip_y]
}

proc placed_edge {edge flip_x flip_y} {
  if {$flip_x} {
    set edge [string map {W E E W} $edge]
  }
  if {$flip_y} {
    set edge [string map {N S S N} $edge]
  }
  return $edge
}

# x origin phase, modulo the reserved pitch, that puts the fewest met4 pins on or against reserved tracks;
# counted in database units, and taken from the middle of the best run of phases so that rounding cannot tip it
proc best_phase {master pins flip_x} {
  global dbu grid reserved_origin reserved_pitch reserved_half
  set width [$master getWidth]
  set origin [expr {int(round($reserved_origin * $dbu))}]
  set pitch [expr {int(round($reserved_pitch * $dbu))}]
  set half [expr {int(round($reserved_half * $dbu))}]
  set step [expr {int(round($grid * $dbu))}]
  set spans {}
  foreach pin $pins {
    if {[[lindex $pin 3] getName] ne "met4"} continue
    lassign [lrange $pin 4 5] low high
    if {$flip_x} {
      lassign [list [expr {$width - $high}] [expr {$width - $low}]] low high
    }
    lappend spans [list $low $high]
  }
  set counts {}
  for {set phase 0} {$phase < $pitch} {incr phase $step} {
    set count 0
    foreach span $spans {
      lassign $span low high
      set k [expr {int(ceil(double($low + $phase - $half - $origin) / $pitch))}]
      if {$origin + $k * $pitch < $high + $phase + $half} {
        incr count
      }
    }
    lappend counts $count
  }
  set best [tcl::mathfunc::min {*}$counts]
  set phases [llength $counts]
  set run_start -1
  set best_run {0 0}
  for {set position 0} {$position < 2 * $phases} {incr position} {
    if {[lindex $counts [expr {$position % $phases}]] != $best} {
      set run_start -1
      continue
    }
    if {$run_start < 0} {
      set run_start $position
    }
    if {$position - $run_start + 1 > [lindex $best_run 1] && $position - $run_start < $phases} {
      set best_run [list $run_start [expr {$position - $run_start + 1}]]
    }
  }
  lassign $best_run run_start run_length
  set middle [expr {(($run_start + $run_length / 2) % $phases) * $step}]
  return [list [expr {double($middle) / $dbu}] $best]
}

# first x at or east of a target with the given phase
proc phased_x {target phase} {
  global reserved_pitch grid
  set x [expr {floor($target / $reserved_pitch) * $reserved_pitch + $phase}]
  if {$x < $target} {
    set x [expr {$x + $reserved_pitch}]
  }
  return [expr {round($x / $grid) * $grid}]
}

proc snap_row {y} {
  global core_y row_height
  return [expr {$core_y + round(($y - $core_y) / $row_height) * $row_height}]
}

# y phase, modulo the met3 pitch, that puts the centres of a master's met3 pins on the met3 tracks,
# as the router's pin access expects; the same for every met3 pin of the sram masters
proc met3_phase {master flip_y} {
  global block tech dbu
  set tracks [[$block findTrackGrid [$tech findLayer met3]] getGridY]
  set origin [lindex $tracks 0]
  set pitch [expr {[lindex $tracks 1] - $origin}]
  set height [$master getHeight]
  set phases {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "met3"} continue
        set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$flip_y} {
          set centre [expr {$height - $centre}]
        }
        lappend phases [expr {($origin - $centre) % $pitch}]
      }
    }
  }
  set phases [lsort -unique -integer $phases]
  if {[llength $phases] != 1} {
    error "met3 pins of [$master getName] need different phases: $phases"
  }
  return [list [expr {double([lindex $phases 0]) / $dbu}] [expr {double($pitch) / $dbu}]]
}

# A macro's pins lie along its edges, 1.06 um deep, and the global router blocks the tracks of a routing
# cell that a macro edge cuts. Each macro goes to the place nearest its planned one, within two routing
# cells, where its met3 pins lie on the met3 tracks and its top edge lies 0.05 to 0.45 um above a cell
# boundary (near macro_top_phase), off the placement rows if need be; the rows under a macro are cut in
# any case. On the placed block the first global route pass left 177 markers at the top edges with the
# edges 0.05 to 0.4 um above a boundary, 509 at 0.8 um and 880 at 5.5 um. Run 13 kept only the cell
# phase, which left the met3 pins 0.17 to 0.33 um off their tracks and the router's vias below the
# bottom edges 0.14 um from them: most of its detailed-route violations lay there.
proc gcell_row {target master flip_y} {
  global gcell_size grid macro_top_phase dbu
  set height [expr {double([$master getHeight]) / $dbu}]
  lassign [met3_phase $master $flip_y] phase pitch
  set best {}
  set first [expr {int(floor(($target - 2 * $gcell_size - $phase) / $pitch))}]
  set last [expr {int(ceil(($target + 2 * $gcell_size - $phase) / $pitch))}]
  for {set k $first} {$k <= $last} {incr k} {
    set y [expr {round(($k * $pitch + $phase) / $grid) * $grid}]
    set top [expr {fmod($y + $height, $gcell_size)}]
    if {$top < 0.05 || $top > 0.45} continue
    set cost [expr {abs($y - $target) + 10 * abs($top - $macro_top_phase)}]
    if {$best eq {} || $cost < [lindex $best 1]} {
      set best [list $y $cost]
    }
  }
  if {$best eq {}} {
    error "no place for [$master getName] near $target on the met3 tracks and the routing cell phase"
  }
  return [lindex $best 0]
}

proc place_at {inst x y orient} {
  global dbu
  $inst setOrient $orient
  $inst setLocation [expr {int(round($x * $dbu))}] [expr {int(round($y * $dbu))}]
  $inst setPlacementStatus FIRM
}

# table banks: lookup pins to the west, and each row's port 1 edge shared with its neighbour row
set bank_master [[dict get $banks 0] getMaster]
set bank_pins [macro_pins $bank_master]
set bank_w [expr {double([$bank_master getWidth]) / $dbu}]
set bank_h [expr {double([$bank_master getHeight]) / $dbu}]
set bank_flip_x [expr {[count_pins $bank_pins 1 E] > [count_pins $bank_pins 1 W]}]
set port1_on_top [expr {[count_pins $bank_pins 1 N] > [count_pins $bank_pins 1 S]}]
# Every row has port 0 to the south, so that each channel carries the port 0 buses of one row on their
# way east to the table manager and the demapper. With rows facing in pairs the middle channel carried
# those of two rows together and overflowed at the first global route.
for {set line 0} {$line < 4} {incr line} {
  set row_flip_y($line) [expr {!$port1_on_top}]
}

# channel heights shared out by the pins that face each channel, both columns together
set edge_pins {}
for {set channel 0} {$channel <= 4} {incr channel} {
  set pins 0
  if {$channel > 0} {
    incr pins [count_pins $bank_pins * [placed_edge N $bank_flip_x $row_flip_y([expr {$channel - 1}])]]
  }
  if {$channel < 4} {
    incr pins [count_pins $bank_pins * [placed_edge S $bank_flip_x $row_flip_y($channel)]]
  }
  lappend edge_pins [expr {2 * $pins}]
}
set free_height [expr {$core_h - 4 * $bank_h}]
set fixed {}
while 1 {
  set shared 0
  set open_height $free_height
  foreach pins $edge_pins channel {0 1 2 3 4} {
    if {$channel in $fixed} {
      set open_height [expr {$open_height - $channel_floor}]
    } else {
      incr shared $pins
    }
  }
  set heights {}
  set raised 0
  foreach pins $edge_pins channel {0 1 2 3 4} {
    if {$channel in $fixed} {
      lappend heights $channel_floor
    } else {
      set height [expr {$open_height * $pins / double($shared)}]
      if {$height < $channel_floor} {
        lappend fixed $channel
        set raised 1
      }
      lappend heights $height
    }
  }
  if {!$raised} break
}
if {$free_height < 5 * $channel_floor} {
  error "the core is too low for four bank rows and five channels"
}

set column_x(0) [expr {$core_x + $west_strip}]
set column_x(1) [expr {$column_x(0) + $bank_w + $column_channel}]
lassign [best_phase $bank_master $bank_pins $bank_flip_x] bank_phase bank_hits
set planned $core_y
set floorplan_report {}
for {set line 0} {$line < 4} {incr line} {
  set planned [expr {$planned + [lindex $heights $line]}]
  set row_y($line) [gcell_row $planned $bank_master $row_flip_y($line)]
  set planned [expr {$planned + $bank_h}]
}
set x $column_x(0)
for {set side 0} {$side < 2} {incr side} {
  set x [phased_x $x $bank_phase]
  for {set line 0} {$line < 4} {incr line} {
    set inst [dict get $banks [expr {2 * $line + $side}]]
    set orient [orientation $bank_flip_x $row_flip_y($line)]
    place_at $inst $x $row_y($line) $orient
    lappend floorplan_report [format "bank %d %s at %.3f %.3f %s" [expr {2 * $line + $side}] [$inst getName] $x $row_y($line) $orient]
  }
  set x [expr {$x + $bank_w + $column_channel}]
}
set table_east [expr {$x - $column_channel}]
lappend floorplan_report [format "bank met4 pins on reserved tracks: %d each at phase %.3f" $bank_hits $bank_phase]
lappend floorplan_report "channel pins south to north: $edge_pins"
lappend floorplan_report "channel heights: [lmap height $heights {format %.1f $height}]"
for {set line 0} {$line < 4} {incr line} {
  lappend floorplan_report [format "row %d routing cell phase: bottom %.2f top %.2f of %.2f" $line \
    [expr {fmod($row_y($line), $gcell_size)}] [expr {fmod($row_y($line) + $bank_h, $gcell_size)}] $gcell_size]
}

# slot memories in one column in the middle of the east half, port 0 of both facing the channel between them
set upper [dict get $slot_memories sky130_sram_2kbyte_1rw1r_32x512_8]
set lower [dict get $slot_memories sky130_sram_1kbyte_1rw1r_8x1024_8]
set column_centre [expr {$core_x + 0.75 * $core_w}]
set stack_height [expr {([[$upper getMaster] getHeight] + [[$lower getMaster] getHeight]) / double($dbu) + $column_channel}]
set y [expr {$core_y + ($core_h - $stack_height) / 2}]
foreach inst [list $lower $upper] faces_north {1 0} {
  set master [$inst getMaster]
  set pins [macro_pins $master]
  set port0_on_top [expr {[count_pins $pins 0 N] > [count_pins $pins 0 S]}]
  set flip_y [expr {$faces_north != $port0_on_top}]
  set y [gcell_row $y $master $flip_y]
  lassign [best_phase $master $pins 0] phase hits
  set x [phased_x [expr {$column_centre - [$master getWidth] / 2.0 / $dbu}] $phase]
  place_at $inst $x $y [orientation 0 $flip_y]
  lappend floorplan_report [format "slot memory %s at %.3f %.3f %s, %d met4 pins on reserved tracks" [$inst getName] $x $y [orientation 0 $flip_y] $hits]
  set y [expr {$y + [$master getHeight] / double($dbu) + $column_channel}]
}

# pins by edge: lookup mid-west between the two lookup channels, the core clock at the middle of the south edge
proc span {edge low high} {
  global die_w die_h
  set length [expr {$edge in {left right} ? $die_h : $die_w}]
  return [format "%s:%.2f-%.2f" $edge [expr {$low * $length}] [expr {$high * $length}]]
}

set clock_x [expr {0.23 + 0.46 * round(($die_w / 2 - 0.23) / 0.46)}]
place_pin -pin_name core_clk -layer $pin_layer(vertical) -location [list $clock_x 0] -pin_size {0.28 2.0} -force_to_die_boundary

set_io_pin_constraint -pin_names {lkp_*} -region [span left 0.50 0.62]
set_io_pin_constraint -pin_names {tone_*} -region [span left 0.32 0.46]
set_io_pin_constraint -pin_names {ilv_*} -region [span top 0.55 0.75]
set_io_pin_constraint -pin_names {ptm_*} -region [span right 0.44 0.56]
set_io_pin_constraint -pin_names {ring_* ctl_clk ctl_rst_n scan_in[7] scan_out[7]} -region [span bottom 0.40 0.47]
set_io_pin_constraint -pin_names {core_rst_n scan_en test_mode} -region [span bottom 0.47 0.53]
for {set chain 0} {$chain < 7} {incr chain} {
  set_io_pin_constraint -pin_names [list "scan_in\[$chain\]" "scan_out\[$chain\]"] \
    -region [span bottom [expr {($chain + 0.25) / 7.0}] [expr {($chain + 0.75) / 7.0}]]
}
place_pins -hor_layers $pin_layer(horizontal) -ver_layers $pin_layer(vertical) -corner_avoidance 20 -min_distance 2

set report [open $reports/floorplan_macros.txt w]
puts $report [join $floorplan_report \n]
close $report
puts [join $floorplan_report \n]

# The channels inside the table array are kept for the banks' buses. Soft blockages keep the global
# placer out of them, and the logic of the banks gathers at the array's east edge and in the west strip,
# while buffers from timing repair may still go in.
for {set line 0} {$line < 3} {incr line} {
  create_blockage -soft -region [list $column_x(0) [expr {$row_y($line) + $bank_h}] $table_east $row_y([expr {$line + 1}])]
}
create_blockage -soft -region [list [expr {$column_x(0) + $bank_w}] $row_y(0) $column_x(1) [expr {$row_y(3) + $bank_h}]]
