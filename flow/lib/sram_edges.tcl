# Depths inside the SRAMs' met4 pin edges, by query from the macros' views, in database units.
#
# The SRAMs leave met3 and met4 free of obstruction only in a strip along each met4 pin edge (0.62 um in
# the kit's views), and their met4 pins reach deeper than the strip (1.06 um). A met4 track inside a pin
# is where the router puts the pin's access point. Where that track lies less deep than the strip minus
# a wire's half width, the router ran met4 along the edge inside the strip and dropped via3s there,
# against the obstruction beyond it (run 20: 1,257 violations, the track 0.3 um in). Where the track lies
# deeper, a wire along the edge on it would lie in the obstruction, and the router leaves the pin
# sideways (run 22: about 150 violations at those edges against about 880).

# {strip pin}: the least depth of the met4 obstruction and of a met4 signal pin, over the given masters,
# in each master's own frame, where the met4 pins lie on the bottom and top edges
proc sram_edge_depths {masters} {
  set strip {}
  set pin {}
  foreach name $masters {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
      error "no view of $name is loaded"
    }
    set height [$master getHeight]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} continue
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[[$box getTechLayer] getName] ne "met4"} continue
          if {[$box yMin] == 0} {
            lappend pin [$box yMax]
          } elseif {[$box yMax] == $height} {
            lappend pin [expr {$height - [$box yMin]}]
          }
        }
      }
    }
    foreach box [$master getObstructions] {
      if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "met4"} continue
      foreach depth [list [$box yMin] [expr {$height - [$box yMax]}]] {
        if {$depth > 0} {
          lappend strip $depth
        }
      }
    }
  }
  if {![llength $strip] || ![llength $pin]} {
    error "no met4 obstruction or met4 pin on the bottom or top edge of $masters"
  }
  return [list [tcl::mathfunc::min {*}$strip] [tcl::mathfunc::min {*}$pin]]
}

# Depth of the first met4 track inside a vertical edge at x, all in database units: side W for a west
# edge (inside is east), E for an east edge.
proc in_pin_track_depth {x side track_origin track_pitch} {
  if {$side eq "W"} {
    return [expr {($track_origin - $x) % $track_pitch}]
  }
  return [expr {($x - $track_origin) % $track_pitch}]
}

# The window of depths for the in-pin track at an edge with the larger number of met4 pins: deeper than
# the strip less a met4 half width, and within the pin less a half width. Returns {low high}.
proc deep_track_window {masters met4} {
  lassign [sram_edge_depths $masters] strip pin
  set half [expr {[$met4 getWidth] / 2}]
  return [list [expr {$strip - $half}] [expr {$pin - $half}]]
}

# The deepest that a via3 may stand inside a met4 pin edge, in database units: the least depth of the
# macros' met3 obstruction along those edges, less the met3 spacing and the half extent across the edge
# of the default via3's met3 pad, which is not turned with the macro (0.62 - 0.3 - 0.19 = 0.13 um in the
# kit's views). A pin whose met4 track lies within it can be left through a via3 inside the pin and on
# along the pin's met3 track.
proc via_track_depth {masters} {
  set tech [ord::get_db_tech]
  set met3 [$tech findLayer met3]
  set strip {}
  foreach name $masters {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
      error "no view of $name is loaded"
    }
    set height [$master getHeight]
    foreach box [$master getObstructions] {
      if {[$box getTechLayer] ne $met3} continue
      foreach depth [list [$box yMin] [expr {$height - [$box yMax]}]] {
        if {$depth > 0} {
          lappend strip $depth
        }
      }
    }
  }
  if {![llength $strip]} {
    error "no met3 obstruction in $masters"
  }
  set pad {}
  foreach box [[$tech findVia M3M4_PR] getBoxes] {
    if {[$box getTechLayer] eq $met3} {
      set pad [$box xMax]
    }
  }
  if {$pad eq ""} {
    error "no met3 pad in M3M4_PR"
  }
  return [expr {[tcl::mathfunc::min {*}$strip] - [$met3 getSpacing] - $pad}]
}
