# Shapes of nets as the routing database holds them, each {layer {x0 y0 x1 y1}} with the layer object,
# for the project's rules report, the trunk nets' passes and the hand-off's abstract.

namespace eval net_shapes {
  namespace export corners wire_shapes special_shapes
}

proc net_shapes::corners {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Each layer's box of a via placed at x y, as {layer {x0 y0 x1 y1}}.
proc net_shapes::via_shapes {via x y} {
  set shapes {}
  foreach box [$via getBoxes] {
    lappend shapes [list [$box getTechLayer] [list [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
      [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]]
  }
  return $shapes
}

# Every shape of a routed net as {layer {x0 y0 x1 y1}}: wire segments, and each layer of every via.
proc net_shapes::wire_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $shapes
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {![$shape isVia]} {
        lappend shapes [list [$shape getTechLayer] [corners $shape]]
        continue
      }
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lappend shapes {*}[via_shapes $via {*}[$shape getViaXY]]
    }
  }
  return $shapes
}

# Every shape of a special net's wires as {layer {x0 y0 x1 y1}}: boxes, and each layer of every via.
proc net_shapes::special_shapes {net} {
  set shapes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        lappend shapes [list [$box getTechLayer] [corners $box]]
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      lappend shapes {*}[via_shapes $via {*}[$box getViaXY]]
    }
  }
  return $shapes
}
