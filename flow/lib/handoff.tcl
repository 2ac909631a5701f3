source flow/lib/common.tcl
source flow/lib/handoff_corners.tcl
source flow/lib/net_shapes.tcl
namespace import net_shapes::corners
file mkdir $handoff

read_stage [expr {[info exists ::env(HANDOFF_STAGE)] ? $::env(HANDOFF_STAGE) : "6_final"}]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# The rule gives boxes when it finds the blockages in the database and obstructions when it makes them.
proc track_boxes {items} {
  set boxes {}
  foreach item $items {
    if {[string match *dbObstruction $item]} {
      set item [$item getBBox]
    }
    lappend boxes [list [$item xMin] [$item yMin] [$item xMax] [$item yMax]]
  }
  return [lsort $boxes]
}

# The blockages on the reserved tracks are made again from the rule and must equal those the flow routed with.
source flow/lib/rules.tcl
set flow_tracks [track_boxes $reserved_tracks]
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
unset reserved_tracks
source flow/lib/rules.tcl
set rule_tracks [track_boxes $reserved_tracks]
if {![llength $rule_tracks]} {
  error "the reserved-track rule made no blockage"
}
if {$rule_tracks ne $flow_tracks} {
  error "the rule gives [llength $rule_tracks] reserved-track blockages, the database holds [llength $flow_tracks] others"
}

proc um {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

proc rect {box} {
  return "RECT [um [lindex $box 0]] [um [lindex $box 1]] [um [lindex $box 2]] [um [lindex $box 3]] ;"
}

# netlists, with and without fill, taps and decaps
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match *__decap_* [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $handoff/$design.v
write_verilog -include_pwr_gnd $handoff/${design}_physical.v

# parasitics, one extraction a corner
dict for {corner settings} $handoff_corners {
  define_process_corner -ext_model_index 0 $corner
  extract_parasitics -ext_model_file [rc_rules $corner]
  write_spef $handoff/${design}_$corner.spef
  if {![file exists $handoff/${design}_$corner.spef] || [file size $handoff/${design}_$corner.spef] == 0} {
    error "no parasitics were written for $corner"
  }
}

# pin order: every port with its edge, layer and centre
set die [$block getDieArea]
set pin_file [open $handoff/${design}_pins.txt w]
puts $pin_file "# port edge layer x_um y_um"
set pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[$box xMin] <= [$die xMin]} {
        set edge west
        set position [expr {-$y}]
      } elseif {[$box xMax] >= [$die xMax]} {
        set edge east
        set position [expr {-$y}]
      } elseif {[$box yMin] <= [$die yMin]} {
        set edge south
        set position $x
      } elseif {[$box yMax] >= [$die yMax]} {
        set edge north
        set position $x
      } else {
        continue
      }
      lappend pins [list $edge $position [string map {\\ {}} [$bterm getName]] [[$box getTechLayer] getName] [um $x] [um $y]]
    }
  }
}
foreach edge {north east south west} {
  foreach pin [lsort -integer -index 1 [lsearch -all -inline -index 0 $pins $edge]] {
    lassign $pin edge position name layer x y
    puts $pin_file "$name $edge $layer $x $y"
  }
}
close $pin_file

# Block shapes on met1 to met3 within the edge margin, which stays open for the chip to reach the pins. A
# shape of a port's own net goes into that port, any other into the obstructions.
set margin [expr {int(2.5 * $dbu)}]
set inner [list [expr {[$die xMin] + $margin}] [expr {[$die yMin] + $margin}] [expr {[$die xMax] - $margin}] [expr {[$die yMax] - $margin}]]
set open_layers {met1 met2 met3}

proc in_margin {box} {
  global inner
  lassign $box x0 y0 x1 y1
  lassign $inner ix0 iy0 ix1 iy1
  return [expr {$x0 < $ix0 || $y0 < $iy0 || $x1 > $ix1 || $y1 > $iy1}]
}

# the part of a shape that lies in the margin, for a wire that runs from the edge into the block
proc margin_part {box} {
  global inner
  lassign $box x0 y0 x1 y1
  lassign $inner ix0 iy0 ix1 iy1
  if {$x0 < $ix0} {
    return [list $x0 $y0 [expr {min($x1, $ix0)}] $y1]
  } elseif {$x1 > $ix1} {
    return [list [expr {max($x0, $ix1)}] $y0 $x1 $y1]
  } elseif {$y0 < $iy0} {
    return [list $x0 $y0 $x1 [expr {min($y1, $iy0)}]]
  }
  return [list $x0 [expr {max($y0, $iy1)}] $x1 $y1]
}

# Every shape of a net, special wires first, as {layer_name {x0 y0 x1 y1}}.
proc net_shapes {net} {
  set shapes {}
  foreach item [concat [net_shapes::special_shapes $net] [net_shapes::wire_shapes $net]] {
    lassign $item layer box
    lappend shapes [list [$layer getName] $box]
  }
  return $shapes
}

# Block shapes on met4 within a wire and its spacing of a reserved track outside the macros, which the rules
# report lists as faults. The abstract closes them, since the chip must not route over them.
set met4 [$tech findLayer met4]
set band [expr {[$met4 getWidth] / 2 + [$met4 getSpacing]}]
set track_x [[$block findTrackGrid $met4] getGridX]
set reserved_pitch [expr {4 * ([lindex $track_x 1] - [lindex $track_x 0])}]
set track_origin [expr {[lindex $track_x 0] % $reserved_pitch}]
set footprints {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend footprints [corners [$inst getBBox]]
  }
}

# As in the rules report, a shape counts against a track only where it runs beside a stretch of the track that
# is open to the chip: the y spans of the macros whose footprints cover the track are not.
proc track_intrusions {box} {
  global band track_origin reserved_pitch footprints met4
  lassign $box x0 y0 x1 y1
  set half_width [expr {[$met4 getWidth] / 2}]
  set found {}
  set k [expr {int(ceil(double($x0 - $band - $track_origin) / $reserved_pitch))}]
  for {set x [expr {$track_origin + $k * $reserved_pitch}]} {$x - $band < $x1} {incr x $reserved_pitch} {
    if {$x + $band <= $x0} continue
    set open_length [expr {$y1 - $y0}]
    foreach macro $footprints {
      lassign $macro mx0 my0 mx1 my1
      if {$mx0 < $x + $half_width && $x - $half_width < $mx1} {
        set open_length [expr {$open_length - max(0, min($y1, $my1) - max($y0, $my0))}]
      }
    }
    if {$open_length > 0} {
      lappend found $x
    }
  }
  return $found
}

set port_extra [dict create]
set margin_obstructions {}
set intrusions {}
foreach net [$block getNets] {
  set ports [lmap bterm [$net getBTerms] {string map {\\ {}} [$bterm getName]}]
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne "met4"} continue
        foreach x [track_intrusions [corners $box]] {
          lappend intrusions [list $x [corners $box] [$net getName]]
        }
      }
    }
  }
  foreach item [net_shapes $net] {
    lassign $item layer box
    if {$layer eq "met4"} {
      foreach x [track_intrusions $box] {
        lappend intrusions [list $x $box [$net getName]]
      }
      continue
    }
    if {$layer ni $open_layers || ![in_margin $box]} continue
    set item [list $layer [margin_part $box]]
    if {[llength $ports] == 1} {
      dict lappend port_extra [lindex $ports 0] $item
    } else {
      lappend margin_obstructions $item
    }
  }
}
foreach inst [$block getInsts] {
  if {[in_margin [corners [$inst getBBox]]]} {
    error "instance [$inst getName] lies in the edge margin"
  }
}

# Gate and diffusion area behind each pin for the chip's antenna check, summed from the cells' and SRAMs' LEF
set antenna [dict create]
foreach path [concat [list $cell_lef] [lmap master $sram_masters {file join $kit_dir $master.lef}]] {
  set in [open $path]
  set macro ""
  set pin ""
  foreach line [split [read $in] \n] {
    if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} {
      set pin ""
    } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
    } elseif {$pin ne "" && [regexp {^\s*(ANTENNAGATEAREA|ANTENNADIFFAREA)\s+([0-9.]+)} $line -> kind area]} {
      dict set antenna $macro $pin $kind [expr {[dict exists $antenna $macro $pin $kind] ? [dict get $antenna $macro $pin $kind] : 0.0} + $area]
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
      set pin ""
    }
  }
  close $in
}

proc pin_antenna {bterm kind} {
  global antenna
  set total 0.0
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return $total
  }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    set key [list [$master getName] [[$iterm getMTerm] getName] $kind]
    if {[dict exists $antenna {*}$key]} {
      set total [expr {$total + [dict get $antenna {*}$key]}]
    }
  }
  return $total
}

# Abstract. Signal pins as placed, the supplies as their met5 straps, met1 to met3 obstructed inside the
# edge margin. On met4 only the reserved tracks outside the macro footprints stay open, where the rule put
# the blockages. On met5 the gaps between the straps are closed, since met5 carries power only.
set lef [open $handoff/$design.lef w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $lef "MACRO $design\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  FOREIGN $design 0 0 ;"
puts $lef "  SIZE [um [$die dx]] BY [um [$die dy]] ;"
set ::clock_tree_built 1
read_constraints func
set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [string map {\\ {}} [$bterm getName]]
  set use [expr {$name in $clock_ports ? "CLOCK" : "SIGNAL"}]
  puts $lef "  PIN $name\n    DIRECTION [$bterm getIoType] ;\n    USE $use ;"
  foreach kind {ANTENNAGATEAREA ANTENNADIFFAREA} {
    set area [pin_antenna $bterm $kind]
    if {$area > 0} {
      puts $lef "    $kind [format %.4f $area] ;"
    }
  }
  puts $lef "    PORT"
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $lef "      LAYER [[$box getTechLayer] getName] ;\n        [rect [corners $box]]"
    }
  }
  if {[dict exists $port_extra $name]} {
    foreach item [lsort -unique [dict get $port_extra $name]] {
      lassign $item layer box
      puts $lef "      LAYER $layer ;\n        [rect $box]"
    }
  }
  puts $lef "    END\n  END $name"
  incr signal_pins
}
set straps {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  puts $lef "  PIN [$net getName]\n    DIRECTION INOUT ;\n    USE [$net getSigType] ;\n    PORT"
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "met5"} continue
      puts $lef "      LAYER met5 ;\n        [rect [corners $wire]]"
      lappend straps [list [$wire yMin] [$wire yMax]]
    }
  }
  puts $lef "    END\n  END [$net getName]"
}
puts $lef "  OBS"
puts $lef "    LAYER li1 ;\n      [rect [corners $die]]"
foreach layer $open_layers {
  puts $lef "    LAYER $layer ;\n      [rect $inner]"
  foreach item [lsort -unique [lsearch -all -inline -index 0 $margin_obstructions $layer]] {
    puts $lef "      [rect [lindex $item 1]]"
  }
}
# met4 is closed but for a band of a wire and its spacing each side of a reserved track, along the blockages,
# and over the macros and the block's own shapes that lie in such a band
set spans [dict create]
foreach box $rule_tracks {
  lassign $box x0 y0 x1 y1
  dict lappend spans [expr {($x0 + $x1) / 2}] [list $y0 $y1]
}
set tracks [lsort -integer [dict keys $spans]]
puts $lef "    LAYER met4 ;"
set x [$die xMin]
foreach track $tracks {
  if {$track - $band > $x} {
    puts $lef "      [rect [list $x [$die yMin] [expr {$track - $band}] [$die yMax]]]"
  }
  set y [$die yMin]
  foreach span [lsort -integer -index 0 [dict get $spans $track]] {
    lassign $span low high
    if {$low > $y} {
      puts $lef "      [rect [list [expr {$track - $band}] $y [expr {$track + $band}] $low]]"
    }
    set y [expr {max($y, $high)}]
  }
  if {$y < [$die yMax]} {
    puts $lef "      [rect [list [expr {$track - $band}] $y [expr {$track + $band}] [$die yMax]]]"
  }
  set x [expr {$track + $band}]
}
if {$x < [$die xMax]} {
  puts $lef "      [rect [list $x [$die yMin] [$die xMax] [$die yMax]]]"
}
foreach box $footprints {
  puts $lef "      [rect $box]"
}
foreach box [lsort -unique [lmap item $intrusions {lindex $item 1}]] {
  puts $lef "      [rect $box]"
}
puts $lef "    LAYER met5 ;"
set y [$die yMin]
foreach strap [lsort -integer -index 0 $straps] {
  lassign $strap low high
  if {$low > $y} {
    puts $lef "      [rect [list [$die xMin] $y [$die xMax] $low]]"
  }
  set y [expr {max($y, $high)}]
}
if {$y < [$die yMax]} {
  puts $lef "      [rect [list [$die xMin] $y [$die xMax] [$die yMax]]]"
}
puts $lef "  END\nEND $design\n\nEND LIBRARY"
close $lef

# The reserved tracks as the met4 blockages the block was routed with, for the chip's track plan.
set def [open $handoff/${design}_reserved_tracks.def w]
puts $def "VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"\[\]\" ;\nDESIGN $design ;\nUNITS DISTANCE MICRONS $dbu ;\n"
puts $def "DIEAREA ( [$die xMin] [$die yMin] ) ( [$die xMax] [$die yMax] ) ;\n"
puts $def "TRACKS X [lindex $track_x 0] DO [llength $track_x] STEP [expr {[lindex $track_x 1] - [lindex $track_x 0]}] LAYER met4 ;\n"
puts $def "BLOCKAGES [llength $rule_tracks] ;"
foreach box $rule_tracks {
  lassign $box x0 y0 x1 y1
  puts $def "  - LAYER met4 RECT ( $x0 $y0 ) ( $x1 $y1 ) ;"
}
puts $def "END BLOCKAGES\n\nEND DESIGN"
close $def

# the shapes closed on the reserved tracks, for the view check
set intrusion_file [open $reports/handoff_intrusions.txt w]
foreach item $intrusions {
  lassign $item x box net
  puts $intrusion_file "$x $box $net"
}
close $intrusion_file

# cell count by master, for the check that the GDS comes from this database
set counts [dict create]
foreach inst [$block getInsts] {
  dict incr counts [[$inst getMaster] getName]
}
set count_file [open $reports/handoff_cells.txt w]
foreach master [lsort [dict keys $counts]] {
  puts $count_file "$master [dict get $counts $master]"
}
close $count_file

puts "handoff: $signal_pins signal pins, [llength $pins] pin shapes, [llength $tracks] reserved met4 tracks open to the chip"
puts "handoff: [llength $rule_tracks] reserved-track blockages, [llength $intrusions] block shapes on them closed,\
  [dict size $port_extra] ports with wires in the edge margin, [llength $margin_obstructions] other shapes there"
