source flow/lib/common.tcl
set database $::env(RULES_DB)
set stage [file rootname [file tail $database]]

read_views
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_sdc $sdc(func)

proc um {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

proc box_text {layer box} {
  lassign $box x0 y0 x1 y1
  return "[$layer getName] ([um $x0] [um $y0]) ([um $x1] [um $y1])"
}

source flow/lib/trunk_nets.tcl
namespace import net_shapes::corners net_shapes::wire_shapes net_shapes::special_shapes

set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
}
if {!$routed} {
  error "$database has no routed net"
}
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [corners [$inst getBBox]]
  }
}
set report [open $reports/rules_$stage.txt w]
puts $report "manufacturability rules on $stage, $routed routed nets"
set failed {}

# The trunk-net test (flow/lib/trunk_nets.tcl): met1 and met2 shapes of clock nets above the leaves
# beyond 1.5 um of a pin of the net.
lassign [trunk_nets::find] clock_count trunks
set trunk_nets [llength $trunks]
set trunk_faults {}
foreach item $trunks {
  lassign $item net pin_boxes
  if {[$net getWire] eq "NULL"} {
    lappend trunk_faults "[$net getName] has no wire"
    continue
  }
  foreach fault [trunk_nets::faults $net $pin_boxes] {
    lappend trunk_faults "[$net getName] [box_text {*}$fault]"
  }
}
if {!$trunk_nets} {
  error "no trunk net found among $clock_count clock nets"
}
puts $report "trunk nets on met3 and met4: $trunk_nets nets, [llength $trunk_faults] met1 or met2 shapes beyond pin access"
# Every shape is listed, so that the rules fault finds its own trunk wire among the real ones (run 40:
# with the first 50 of 493 listed, it was not among them).
foreach fault $trunk_faults {
  puts $report "  $fault"
}
if {[llength $trunk_faults]} {
  lappend failed trunk
}

# Every fourth met4 track from the die's west edge is the chip's where no macro footprint covers it. A
# block shape on met4 must keep the layer's minimum spacing from a minimum-width wire centred on such a
# track, along the stretches of the track that are open to the chip. A pin's exit that crosses a track
# only within the y span of the macro whose footprint covers that track is not on the chip's track.
set met4 [$tech findLayer met4]
set grid [$block findTrackGrid $met4]
if {$grid eq "NULL"} {
  error "no met4 track grid"
}
set tracks [$grid getGridX]
set track_origin [lindex $tracks 0]
set reserved_pitch [expr {4 * ([lindex $tracks 1] - $track_origin)}]
set half_width [expr {[$met4 getWidth] / 2}]
set band [expr {$half_width + [$met4 getSpacing]}]
set die [$block getDieArea]
puts $report [format "reserved met4 tracks: x = %s + %s n um, kept clear by %s um each side where no macro covers them" \
  [um [expr {$track_origin - [$die xMin]}]] [um $reserved_pitch] [um $band]]
set met4_shapes 0
set track_faults {}
foreach net [$block getNets] {
  set shapes [expr {[$net isSpecial] ? [special_shapes $net] : [wire_shapes $net]}]
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list [$box getTechLayer] [corners $box]]
      }
    }
  }
  foreach item $shapes {
    lassign $item layer box
    if {$layer ne $met4} continue
    incr met4_shapes
    lassign $box x0 y0 x1 y1
    set first [expr {int(ceil(double($x0 - $band - $track_origin) / $reserved_pitch))}]
    for {set k $first} {$track_origin + $k * $reserved_pitch - $band < $x1} {incr k} {
      set x [expr {$track_origin + $k * $reserved_pitch}]
      if {$x + $band <= $x0} continue
      set closed {}
      foreach macro $macro_boxes {
        lassign $macro mx0 my0 mx1 my1
        if {$mx0 < $x + $half_width && $x - $half_width < $mx1} {
          lappend closed [list $my0 $my1]
        }
      }
      set open_length [expr {$y1 - $y0}]
      foreach span $closed {
        lassign $span low high
        set open_length [expr {$open_length - max(0, min($y1, $high) - max($y0, $low))}]
      }
      if {$open_length > 0} {
        lappend track_faults "[$net getName] [box_text $layer $box] on the track at x = [um $x]"
      }
    }
  }
}
if {!$met4_shapes} {
  error "no met4 shape found"
}
puts $report "reserved tracks: $met4_shapes met4 shapes, [llength $track_faults] on a reserved track"
foreach fault [lrange $track_faults 0 49] {
  puts $report "  $fault"
}
if {[llength $track_faults]} {
  lappend failed tracks
}

# A cell with five or more signal pins needs one free site on each side in its row. The site counts as free
# when no cell covers it, when it lies beyond the end of the row, or when the cell covering it has no signal
# pin (tap, fill, decap), since nothing with a pin can then abut.
proc signal_pins {master} {
  set count 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr count
    }
  }
  return $count
}
set pins_of [dict create]
set rows [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} continue
  if {![dict exists $pins_of $master]} {
    dict set pins_of $master [signal_pins $master]
  }
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [dict get $pins_of $master] $inst]
}
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set padded 0
set padding_faults {}
dict for {y cells} $rows {
  set cells [lsort -integer -index 0 $cells]
  set count [llength $cells]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $cells $i] left right pins inst
    if {$pins < 5} continue
    incr padded
    if {$i > 0} {
      lassign [lindex $cells [expr {$i - 1}]] other_left other_right other_pins other
      if {$other_right > $left - $site && $other_pins} {
        lappend padding_faults "[$inst getName] has [$other getName] within a site to the west"
      }
    }
    if {$i < $count - 1} {
      lassign [lindex $cells [expr {$i + 1}]] other_left other_right other_pins other
      if {$other_left < $right + $site && $other_pins} {
        lappend padding_faults "[$inst getName] has [$other getName] within a site to the east"
      }
    }
  }
}
if {!$padded} {
  error "no cell with five or more signal pins found"
}
puts $report "padding: $padded cells with five or more signal pins, [llength $padding_faults] without a free site on each side"
foreach fault [lrange $padding_faults 0 49] {
  puts $report "  $fault"
}
if {[llength $padding_faults]} {
  lappend failed padding
}

puts $report [expr {[llength $failed] ? "FAIL [join $failed {, }]" : "PASS trunk layers, reserved tracks and padding"}]
close $report
puts [exec cat $reports/rules_$stage.txt]
if {[llength $failed]} {
  error "manufacturability rules broken: [join $failed {, }]"
}
