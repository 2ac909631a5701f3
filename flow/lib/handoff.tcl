source flow/lib/common.tcl

read_stage [expr {[info exists ::env(HANDOFF_STAGE)] ? $::env(HANDOFF_STAGE) : "6_final"}]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set handoff $out/handoff
file mkdir $handoff

proc um {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

proc rect {box} {
  return "RECT [um [lindex $box 0]] [um [lindex $box 1]] [um [lindex $box 2]] [um [lindex $box 3]] ;"
}

# netlist, constraints and parasitics
write_verilog $handoff/$design.v
set ::clock_tree_built 1
read_constraints func
write_sdc $handoff/${design}_func.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/sky130hd/rcx_patterns.rules
write_spef $handoff/$design.spef
if {![file exists $handoff/$design.spef] || [file size $handoff/$design.spef] == 0} {
  error "no parasitics were written"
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

# Abstract. Signal pins as placed, the supplies as their met5 straps, and obstructions over the whole
# block on li1 to met3 but for a margin at the edges where the pins are. On met4 only the reserved
# tracks outside the macro footprints stay open to the chip, each as wide as a wire and its spacing on
# both sides. On met5 the gaps between the straps are closed, since met5 carries power only.
set lef [open $handoff/$design.lef w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $lef "MACRO $design\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  FOREIGN $design 0 0 ;"
puts $lef "  SIZE [um [$die dx]] BY [um [$die dy]] ;"
set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [string map {\\ {}} [$bterm getName]]
  set use [expr {$name in $clock_ports ? "CLOCK" : "SIGNAL"}]
  puts $lef "  PIN $name\n    DIRECTION [$bterm getIoType] ;\n    USE $use ;\n    PORT"
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $lef "      LAYER [[$box getTechLayer] getName] ;\n        [rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]"
    }
  }
  puts $lef "    END\n  END $name"
}
set straps {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  puts $lef "  PIN [$net getName]\n    DIRECTION INOUT ;\n    USE [$net getSigType] ;\n    PORT"
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "met5"} continue
      puts $lef "      LAYER met5 ;\n        [rect [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]]"
      lappend straps [list [$wire yMin] [$wire yMax]]
    }
  }
  puts $lef "    END\n  END [$net getName]"
}
puts $lef "  OBS"
# the edge pins (met2 and met3, at most 2 um deep) are reached from outside the block
set inset [expr {int(2.5 * $dbu)}]
set inner [list [expr {[$die xMin] + $inset}] [expr {[$die yMin] + $inset}] [expr {[$die xMax] - $inset}] [expr {[$die yMax] - $inset}]]
foreach layer {li1 met1 met2 met3} {
  puts $lef "    LAYER $layer ;\n      [rect $inner]"
}
set met4 [$tech findLayer met4]
set spacing [$met4 getSpacing]
set footprints {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend footprints [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
puts $lef "    LAYER met4 ;"
foreach box $footprints {
  puts $lef "      [rect $box]"
}
set half [expr {[$met4 getWidth] / 2 + $spacing}]
set tracks [lsort -integer -unique [lmap item [$block getObstructions] {
  set box [$item getBBox]
  if {[$box getTechLayer] ne $met4} continue
  expr {([$box xMin] + [$box xMax]) / 2}
}]]
set x [$die xMin]
foreach track $tracks {
  if {$track - $half > $x} {
    puts $lef "      [rect [list $x [$die yMin] [expr {$track - $half}] [$die yMax]]]"
  }
  set x [expr {$track + $half}]
}
if {$x < [$die xMax]} {
  puts $lef "      [rect [list $x [$die yMin] [$die xMax] [$die yMax]]]"
}
set open_tracks [llength $tracks]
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
puts "handoff: [llength $pins] pin shapes, $open_tracks reserved met4 tracks open to the chip"
