# Clock nets above the last buffer level (trunk nets) on met3 and met4 only, as the manufacturability
# rules ask. The global router's clock layers hold for the guides, but the detailed router has no
# layer range of its own for a net: it followed the met1 and met2 guides of the pins' routing cells
# for up to a routing cell (run 37: 3,354 met1 and met2 shapes on 925 trunk nets beyond pin access,
# one of them 30 um of met2), and a rule with wide met1 and met2 spacing kept through the detailed
# route did not stop it (run 33: 3,519).
#
# So the trunk nets are routed in passes of their own (flow/lib/trunk_passes.tcl runs them): met1 and
# met2 are closed by routing obstructions everywhere except windows round trunk pins (the pin's box
# grown by reach_um), the other nets are left out of the pass (unrouted ones made special for it, so
# that the router passes them by; routed ones held as fixed wires), and the obstructions and the other
# nets' state are restored after it.
# - The shared pass routes all trunk nets at once, ahead of the detailed route, with every trunk pin's
#   window open. On run 38's global route it left 353 to 381 shapes beyond pin access, where windows of
#   different trunk nets join (pins closer than wall_um + 2 clear_um) and where a net jogs on met2
#   inside another trunk net's window.
# - A cleaning pass routes again a group of the trunk nets that still have such shapes, with only the
#   group's own windows open; no window of a net in the group meets a guide or a window of another, so
#   that no net can use another's window. It runs after the shared pass. On the routed block (after
#   the detailed route, run 39) it stopped at a flop's RESET_B pin without an access point (DRT-1231),
#   with the other nets held fixed and with that pin's net unrouted alike, and with the other nets
#   left routed the router read 1.6 million violations against the obstructions; so the flow runs it
#   only ahead of the detailed route. (Run 41 met the same stop in a plain second detailed route of that
#   block: it is that pin's, not the passes'.)
# The trunk nets keep routed (not fixed) wires between the passes (hold; TRUNK_HOLD). The detailed route
# that follows them holds their wires fixed (retype_all), and so does each engineering-change round: with
# routed trunk wires, the detailed route ripped them up and routed them again from the guides (run 40:
# 286 shapes beyond pin access after it, 493 after the rounds). Fixed, they block a signal pin's access
# in a few places (run 41: 9 markers, each a delay-chain net against a signal net); a second detailed
# route, in a session of its own with the trunk wires routed again, clears those and moves only the
# trunk nets near them (run 41: 0 markers, 25 shapes beyond pin access). TRUNK_SHARED_REACH,
# TRUNK_REACH and TRUNK_CLEAR set the windows.
#
# The trunk nets and their shapes beyond pin access are the rules report's (flow/lib/trunk_nets.tcl);
# reach_um stays under its 1.5 um of pin access by the router's spacing to the obstruction's edge.

namespace eval trunk_route {
  # The shared pass opens 1.0 um round each pin: on run 38's global route it left 353 shapes beyond pin
  # access and 2 router markers, against 381 and 6 with 1.4 um. A cleaning pass, with only its group's
  # windows open, gives each pin 1.4 um.
  variable shared_reach_um 1.0
  variable reach_um 1.4
  variable wall_um 0.1
  variable clear_um 0.3
  if {[info exists ::env(TRUNK_SHARED_REACH)]} { set shared_reach_um $::env(TRUNK_SHARED_REACH) }
  if {[info exists ::env(TRUNK_REACH)]} { set reach_um $::env(TRUNK_REACH) }
  if {[info exists ::env(TRUNK_CLEAR)]} { set clear_um $::env(TRUNK_CLEAR) }
  variable hold ROUTED
  if {[info exists ::env(TRUNK_HOLD)]} { set hold $::env(TRUNK_HOLD) }
}

# Writes the wires of every trunk net that has wires again with wire type type, those of the nets named
# in released as routed; returns the number written as type. The detailed route of the route stage and
# each engineering-change round run with the trunk wires fixed, so that the router cannot move them
# onto met1 or met2 (run 41's trial: 0 trunk shapes beyond pin access after a full detailed route with
# them fixed, 286 in run 40 with them routed).
proc trunk_route::retype_all {type {released {}}} {
  set count 0
  foreach item [lindex [trunk_nets::find] 1] {
    set net [lindex $item 0]
    if {[$net getWire] eq "NULL"} continue
    if {[$net getName] in $released} {
      retype $net ROUTED
    } else {
      retype $net $type
      incr count
    }
  }
  return $count
}

# Writes the wire of net again with every path of wire type type (ROUTED or FIXED); the shapes,
# vias, patches, junctions and rules are copied as they are.
proc trunk_route::retype {net type} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return
  }
  # The decoder gives a patch rectangle only by reference, which the Tcl interface cannot pass, so
  # the rectangles are read from the wire's data: an opcode 14 (in its low five bits) followed by
  # three operands, the offsets from the path's last point.
  set rects {}
  set length [$wire length]
  for {set i 0} {$i < $length} {incr i} {
    if {([$wire getOpcode $i] & 31) == 14} {
      lappend rects [list [$wire getData $i] [$wire getData [expr {$i + 1}]] \
        [$wire getData [expr {$i + 2}]] [$wire getData [expr {$i + 3}]]]
      incr i 3
    }
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set items {}
  set rect_index 0
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    switch -- $op \
      $odb::dbWireDecoder_PATH {
        lappend items [list path [$decoder getLayer]]
      } $odb::dbWireDecoder_JUNCTION {
        lappend items [list junction [$decoder getLayer] [$decoder getJunctionValue]]
      } $odb::dbWireDecoder_SHORT {
        lappend items [list short [$decoder getLayer] [$decoder getJunctionValue]]
      } $odb::dbWireDecoder_VWIRE {
        lappend items [list vwire [$decoder getLayer] [$decoder getJunctionValue]]
      } $odb::dbWireDecoder_POINT {
        lappend items [list point [$decoder getJunctionId] {*}[$decoder getPoint]]
      } $odb::dbWireDecoder_POINT_EXT {
        lappend items [list point_ext [$decoder getJunctionId] {*}[$decoder getPoint_ext]]
      } $odb::dbWireDecoder_VIA {
        lappend items [list via [$decoder getJunctionId] [$decoder getVia]]
      } $odb::dbWireDecoder_TECH_VIA {
        lappend items [list tech_via [$decoder getJunctionId] [$decoder getTechVia]]
      } $odb::dbWireDecoder_RECT {
        if {$rect_index >= [llength $rects]} {
          error "trunk route: wire of [$net getName] has more patches than its data shows"
        }
        lappend items [list rect {*}[lindex $rects $rect_index]]
        incr rect_index
      } $odb::dbWireDecoder_ITERM {
        lappend items [list iterm [$decoder getITerm]]
      } $odb::dbWireDecoder_BTERM {
        lappend items [list bterm [$decoder getBTerm]]
      } $odb::dbWireDecoder_RULE {
        lappend items [list rule [$decoder getRule]]
      } default {
        error "trunk route: wire of [$net getName] has opcode $op, which is not copied"
      }
  }
  if {$rect_index != [llength $rects]} {
    error "trunk route: wire of [$net getName] has [llength $rects] patches in its data, $rect_index decoded"
  }
  odb::dbWire_destroy $wire
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set ids [dict create]
  set count [llength $items]
  for {set i 0} {$i < $count} {incr i} {
    set item [lindex $items $i]
    set kind [lindex $item 0]
    if {$kind in {path junction short vwire}} {
      set rule ""
      set next [lindex $items [expr {$i + 1}]]
      if {[lindex $next 0] eq "rule"} {
        set rule [lindex $next 1]
        incr i
      }
      set layer [lindex $item 1]
      switch $kind {
        path {
          if {$rule eq ""} { $encoder newPath $layer $type } else { $encoder newPath $layer $type $rule }
        }
        junction {
          set jct [dict get $ids [lindex $item 2]]
          if {$rule eq ""} { $encoder newPath $jct $type } else { $encoder newPath $jct $type $rule }
        }
        short {
          set jct [dict get $ids [lindex $item 2]]
          if {$rule eq ""} { $encoder newPathShort $jct $layer $type } else { $encoder newPathShort $jct $layer $type $rule }
        }
        vwire {
          set jct [dict get $ids [lindex $item 2]]
          if {$rule eq ""} { $encoder newPathVirtualWire $jct $layer $type } else { $encoder newPathVirtualWire $jct $layer $type $rule }
        }
      }
      continue
    }
    switch $kind {
      point {
        lassign $item - old x y
        dict set ids $old [$encoder addPoint $x $y]
      }
      point_ext {
        lassign $item - old x y ext
        dict set ids $old [$encoder addPoint $x $y $ext]
      }
      via {
        dict set ids [lindex $item 1] [$encoder addVia [lindex $item 2]]
      }
      tech_via {
        dict set ids [lindex $item 1] [$encoder addTechVia [lindex $item 2]]
      }
      rect {
        lassign $item - x0 y0 x1 y1
        $encoder addRect $x0 $y0 $x1 $y1
      }
      iterm {
        $encoder addITerm [lindex $item 1]
      }
      bterm {
        $encoder addBTerm [lindex $item 1]
      }
      rule {
        error "trunk route: wire of [$net getName] has a rule outside a path"
      }
    }
  }
  $encoder end
}

# Pin windows that do not touch: items are {window pin}, each {x0 y0 x1 y1}. Where two windows
# overlap, both are cut back from the middle of the gap between their pins, along the axis where that
# gap is wider, to leave wall between them. Without the cut, the windows of neighbouring pins
# (a balance chain's delay cells, a hub's buffers) joined into corridors, and the first trial of the
# pass (on run 37's global route) routed 879 met1 and met2 shapes along them, up to 9.8 um long.
proc trunk_route::separate {items wall clear} {
  set count [llength $items]
  set bucket_size 20000
  set buckets [dict create]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $items $i] window pin_box
    set win($i) $window
    set pin($i) $pin_box
    lassign $window x0 y0 x1 y1
    for {set bx [expr {$x0 / $bucket_size}]} {$bx <= $x1 / $bucket_size} {incr bx} {
      for {set by [expr {$y0 / $bucket_size}]} {$by <= $y1 / $bucket_size} {incr by} {
        dict lappend buckets "$bx,$by" $i
      }
    }
  }
  set pairs [dict create]
  dict for {key members} $buckets {
    set n [llength $members]
    for {set a 0} {$a < $n} {incr a} {
      for {set b [expr {$a + 1}]} {$b < $n} {incr b} {
        dict set pairs "[lindex $members $a] [lindex $members $b]" 1
      }
    }
  }
  set cut 0
  set joined 0
  foreach pair [lsort -dictionary [dict keys $pairs]] {
    lassign $pair i j
    lassign $win($i) ix0 iy0 ix1 iy1
    lassign $win($j) jx0 jy0 jx1 jy1
    if {$ix1 <= $jx0 || $jx1 <= $ix0 || $iy1 <= $jy0 || $jy1 <= $iy0} continue
    lassign $pin($i) pix0 piy0 pix1 piy1
    lassign $pin($j) pjx0 pjy0 pjx1 pjy1
    set gx [expr {max($pjx0 - $pix1, $pix0 - $pjx1)}]
    set gy [expr {max($pjy0 - $piy1, $piy0 - $pjy1)}]
    if {max($gx, $gy) < $wall + 2 * $clear} {
      incr joined
      continue
    }
    if {$gx >= $gy} {
      if {$pix1 <= $pjx0} {
        set mid [expr {($pix1 + $pjx0) / 2}]
        set ix1 [expr {min($ix1, $mid - $wall / 2)}]
        set jx0 [expr {max($jx0, $mid + $wall / 2)}]
      } else {
        set mid [expr {($pjx1 + $pix0) / 2}]
        set jx1 [expr {min($jx1, $mid - $wall / 2)}]
        set ix0 [expr {max($ix0, $mid + $wall / 2)}]
      }
    } else {
      if {$piy1 <= $pjy0} {
        set mid [expr {($piy1 + $pjy0) / 2}]
        set iy1 [expr {min($iy1, $mid - $wall / 2)}]
        set jy0 [expr {max($jy0, $mid + $wall / 2)}]
      } else {
        set mid [expr {($pjy1 + $piy0) / 2}]
        set jy1 [expr {min($jy1, $mid - $wall / 2)}]
        set iy0 [expr {max($iy0, $mid + $wall / 2)}]
      }
    }
    set win($i) [list $ix0 $iy0 $ix1 $iy1]
    set win($j) [list $jx0 $jy0 $jx1 $jy1]
    incr cut
  }
  puts "trunk route: $cut overlapping pin windows cut apart, $joined pairs of pins too close to cut"
  set windows {}
  for {set i 0} {$i < $count} {incr i} {
    lappend windows $win($i)
  }
  return $windows
}

# Boxes that cover area less the union of windows, each box {x0 y0 x1 y1}: horizontal bands between
# the windows' y edges, each cut at the windows that span it, and equal neighbouring bands merged.
proc trunk_route::cover {area windows} {
  lassign $area ax0 ay0 ax1 ay1
  set starts [dict create]
  set ends [dict create]
  set edges [list $ay0 $ay1]
  set index 0
  foreach window $windows {
    lassign $window x0 y0 x1 y1
    set y0 [expr {max($y0, $ay0)}]
    set y1 [expr {min($y1, $ay1)}]
    if {$y1 <= $y0 || $x1 <= $ax0 || $x0 >= $ax1} continue
    dict lappend starts $y0 $index
    dict lappend ends $y1 $index
    set box($index) [list [expr {max($x0, $ax0)}] [expr {min($x1, $ax1)}]]
    lappend edges $y0 $y1
    incr index
  }
  set edges [lsort -integer -unique $edges]
  set active [dict create]
  set open {}
  set open_y $ay0
  set boxes {}
  for {set k 0} {$k < [llength $edges] - 1} {incr k} {
    set y [lindex $edges $k]
    set next_y [lindex $edges [expr {$k + 1}]]
    if {[dict exists $ends $y]} {
      foreach i [dict get $ends $y] { dict unset active $i }
    }
    if {[dict exists $starts $y]} {
      foreach i [dict get $starts $y] { dict set active $i 1 }
    }
    set spans [lsort -integer -index 0 [lmap i [dict keys $active] {set box($i)}]]
    set gaps {}
    set x $ax0
    foreach span $spans {
      lassign $span s0 s1
      if {$s0 > $x} {
        lappend gaps [list $x $s0]
      }
      set x [expr {max($x, $s1)}]
    }
    if {$x < $ax1} {
      lappend gaps [list $x $ax1]
    }
    if {$gaps ne $open} {
      foreach gap $open {
        lappend boxes [list [lindex $gap 0] $open_y [lindex $gap 1] $y]
      }
      set open $gaps
      set open_y $y
    }
  }
  foreach gap $open {
    lappend boxes [list [lindex $gap 0] $open_y [lindex $gap 1] $ay1]
  }
  return $boxes
}


# Pin windows of trunk nets, each {window pin_box}, for every pin of each {net pin_boxes} given: the pin's
# box grown by reach (dbu).
proc trunk_route::items {trunks reach} {
  set items {}
  foreach item $trunks {
    foreach pin [lindex $item 1] {
      lassign $pin x0 y0 x1 y1
      lappend items [list [list [expr {$x0 - $reach}] [expr {$y0 - $reach}] [expr {$x1 + $reach}] \
        [expr {$y1 + $reach}]] $pin]
    }
  }
  return $items
}

# Routes route_nets (nets without wires) in a pass of their own, met1 and met2 closed by obstructions
# outside windows: every other unrouted net is made special for the pass with its guides kept aside, so
# that the router passes it by, and every routed net is held as a fixed wire, so that the router does not
# rip it up where met1 and met2 are closed. Everything is restored after the pass. label names the
# router's marker report. Returns the number of router markers left.
proc trunk_route::pass {label route_nets windows} {
  global reports
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set die [$block getDieArea]
  set boxes [cover [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] $windows]
  set obstructions {}
  foreach name {met1 met2} {
    set layer [$tech findLayer $name]
    foreach b $boxes {
      lappend obstructions [odb::dbObstruction_create $block $layer {*}$b]
    }
  }
  puts "trunk route: met1 and met2 closed outside [llength $windows] pin windows by [llength $obstructions] obstructions"
  set routing [dict create]
  foreach net $route_nets {
    dict set routing $net 1
  }
  # The router reads the guides of special nets too (DRT-0218 on them), so the guides of the nets
  # left out are taken off for the pass and put back after it.
  set specials {}
  set held {}
  set guides {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $routing $net]} continue
    if {[$net getWire] eq "NULL"} {
      foreach guide [$net getGuides] {
        set b [$guide getBox]
        lappend guides [list $net [$guide getLayer] [$guide getViaLayer] \
          [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]] [$guide isCongested] [$guide isJumper] \
          [$guide isConnectedToTerm]]
      }
      $net clearGuides
      $net setSpecial
      lappend specials $net
    } else {
      retype $net FIXED
      lappend held $net
    }
  }
  puts "trunk route: [llength $route_nets] nets routed, [llength $specials] unrouted nets left out\
    ([llength $guides] guides kept aside), [llength $held] routed nets held"
  set failed [catch {
    detailed_route -output_drc $reports/${label}_drc.rpt -droute_end_iter 8 -verbose 1
  } message]
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  foreach net $specials {
    $net clearSpecial
  }
  foreach item $guides {
    lassign $item net layer via_layer box congested jumper connected
    set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect {*}$box] $congested]
    $guide setIsJumper $jumper
    $guide setIsConnectedToTerm $connected
  }
  foreach net $held {
    retype $net ROUTED
  }
  if {$failed} {
    error "trunk route: detailed route of $label failed: $message"
  }
  foreach net $route_nets {
    if {[$net getWire] eq "NULL"} {
      error "trunk route: [$net getName] has no wire after its pass"
    }
  }
  set file [open $reports/${label}_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
  puts "trunk route: $markers router markers left by the pass"
  return $markers
}

# The shared pass, ahead of the detailed route: the trunk nets that have no wire routed together, with
# the windows of all trunk pins open (cut apart where they overlap). Returns the number of nets routed
# and the router markers left.
proc trunk_route::shared {label} {
  variable shared_reach_um
  variable wall_um
  variable clear_um
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [trunk_nets::find] - trunks
  set unrouted {}
  foreach item $trunks {
    if {[[lindex $item 0] getWire] eq "NULL"} {
      lappend unrouted [lindex $item 0]
    }
  }
  puts "trunk route: [llength $trunks] trunk nets, [llength $unrouted] without wires"
  if {![llength $unrouted]} {
    return {0 0}
  }
  set windows [separate [items $trunks [expr {round($shared_reach_um * $dbu)}]] \
    [expr {round($wall_um * $dbu)}] [expr {round($clear_um * $dbu)}]]
  return [list [llength $unrouted] [pass $label $unrouted $windows]]
}

# Trunk nets that may share a cleaning pass: no window of one (grown by the clearance) meets a guide or a
# window of another, so that no net of the group can reach another's window. items are {net windows
# guide_boxes}; returns the indices of the group, greedily in the order given.
proc trunk_route::group {items clear} {
  set bucket_size 20000
  set buckets [dict create]
  set count [llength $items]
  for {set i 0} {$i < $count} {incr i} {
    foreach window [lindex $items $i 1] {
      lassign $window x0 y0 x1 y1
      set grown [list [expr {$x0 - $clear}] [expr {$y0 - $clear}] [expr {$x1 + $clear}] [expr {$y1 + $clear}]]
      lappend grown_windows($i) $grown
      lassign $grown x0 y0 x1 y1
      for {set bx [expr {$x0 / $bucket_size}]} {$bx <= $x1 / $bucket_size} {incr bx} {
        for {set by [expr {$y0 / $bucket_size}]} {$by <= $y1 / $bucket_size} {incr by} {
          dict lappend buckets "$bx,$by" [list $i $grown]
        }
      }
    }
  }
  for {set i 0} {$i < $count} {incr i} {
    set conflicts($i) [dict create]
  }
  for {set i 0} {$i < $count} {incr i} {
    foreach box [concat [lindex $items $i 1] [lindex $items $i 2]] {
      lassign $box x0 y0 x1 y1
      for {set bx [expr {$x0 / $bucket_size}]} {$bx <= $x1 / $bucket_size} {incr bx} {
        for {set by [expr {$y0 / $bucket_size}]} {$by <= $y1 / $bucket_size} {incr by} {
          if {![dict exists $buckets "$bx,$by"]} continue
          foreach entry [dict get $buckets "$bx,$by"] {
            lassign $entry j window
            if {$j == $i} continue
            lassign $window wx0 wy0 wx1 wy1
            if {$x1 <= $wx0 || $wx1 <= $x0 || $y1 <= $wy0 || $wy1 <= $y0} continue
            dict set conflicts($i) $j 1
            dict set conflicts($j) $i 1
          }
        }
      }
    }
  }
  set members {}
  for {set i 0} {$i < $count} {incr i} {
    set free 1
    foreach j $members {
      if {[dict exists $conflicts($i) $j]} {
        set free 0
        break
      }
    }
    if {$free} {
      lappend members $i
    }
  }
  return $members
}

# A cleaning pass: of the trunk nets with met1 or met2 shapes beyond pin access (the rules report's test)
# and not named in the file tried, one group routed again with only its own pins' windows open (cut apart
# between its own pins too), every other net held. The group's names are added to tried. Returns
# {nets_with_faults group_size markers faults_before faults_left}, counting the group's shapes beyond pin
# access before and after the pass.
proc trunk_route::clean {label tried} {
  variable reach_um
  variable wall_um
  variable clear_um
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set done [dict create]
  if {[file exists $tried]} {
    set file [open $tried]
    foreach name [split [read $file] \n] {
      if {$name ne ""} {
        dict set done $name 1
      }
    }
    close $file
  }
  lassign [trunk_nets::find] - trunks
  set faulty {}
  set candidates {}
  foreach item $trunks {
    lassign $item net pin_boxes
    if {[$net getWire] eq "NULL"} {
      error "trunk route: [$net getName] has no wire before its cleaning pass"
    }
    if {![llength [trunk_nets::faults $net $pin_boxes]]} continue
    lappend faulty $item
    if {![dict exists $done [$net getName]]} {
      lappend candidates $item
    }
  }
  puts "trunk route: [llength $faulty] trunk nets with shapes beyond pin access, [llength $candidates] not tried"
  if {![llength $candidates]} {
    return [list [llength $faulty] 0 0 0 0]
  }
  set reach [expr {round($reach_um * $dbu)}]
  set wall [expr {round($wall_um * $dbu)}]
  set clear [expr {round($clear_um * $dbu)}]
  set items {}
  foreach item $candidates {
    lassign $item net pin_boxes
    set guides {}
    foreach guide [$net getGuides] {
      set b [$guide getBox]
      lappend guides [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
    }
    if {![llength $guides]} {
      error "trunk route: [$net getName] has no routing guides for its cleaning pass"
    }
    lappend items [list $net [lmap pair [items [list $item] $reach] {lindex $pair 0}] $guides]
  }
  set members [group $items $clear]
  set group {}
  set group_nets {}
  set file [open $tried a]
  foreach i $members {
    lappend group [lindex $candidates $i]
    set net [lindex $candidates $i 0]
    lappend group_nets $net
    puts $file [$net getName]
  }
  close $file
  set before 0
  foreach item $group {
    incr before [llength [trunk_nets::faults {*}$item]]
  }
  puts "trunk route: group of [llength $group] nets with $before shapes beyond pin access:\
    [lmap net [lrange $group_nets 0 9] {$net getName}]"
  foreach net $group_nets {
    odb::dbWire_destroy [$net getWire]
  }
  set windows [separate [items $group $reach] $wall $clear]
  set markers [pass $label $group_nets $windows]
  set left 0
  foreach item $group {
    incr left [llength [trunk_nets::faults {*}$item]]
  }
  puts "trunk route: the group's shapes beyond pin access after the pass: $left"
  return [list [llength $faulty] [llength $group] $markers $before $left]
}

# Diodes on the trunk nets over the antenna ratio on their wires: one sky130_fd_sc_hd__diode_2 beside each
# gate pin over the ratio (check_antennas on each trunk net; its reports go to <label>_<net>.rpt), the
# diodes legalized with every other cell locked and a site of padding each side, and the wires of those
# nets taken off. Returns {diodes nets}.
proc trunk_route::diodes {label} {
  global reports
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
  if {$master eq "NULL"} {
    error "trunk route: no master sky130_fd_sc_hd__diode_2"
  }
  set added {}
  set nets {}
  foreach item [lindex [trunk_nets::find] 1] {
    set net [lindex $item 0]
    if {[$net getWire] eq "NULL"} continue
    set report $reports/${label}_[$net getName].rpt
    utl::teeStringBegin
    check_antennas -net [$net getName] -report_file $report
    set text [utl::teeStringEnd]
    if {![regexp {Found (\d+) net violations} $text -> count]} {
      error "trunk route: no net count in the antenna check of [$net getName]"
    }
    if {$count == 0} {
      file delete $report
      continue
    }
    set file [open $report]
    set lines [split [read $file] \n]
    close $file
    set pin ""
    set pins {}
    foreach line $lines {
      if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} continue
      if {[string match *VIOLATED* $line]} {
        if {$pin eq ""} {
          error "trunk route: a violation in $report names no pin: $line"
        }
        if {$pin ni $pins} {
          lappend pins $pin
        }
      }
    }
    if {![llength $pins]} {
      error "trunk route: [$net getName] is over the antenna ratio, but $report names no pin"
    }
    foreach pin $pins {
      if {![regexp {^(.*)/([^/]+)$} $pin -> inst_name term_name]} {
        error "trunk route: cannot read pin $pin in $report"
      }
      set gate [$block findInst $inst_name]
      if {$gate eq "NULL"} {
        error "trunk route: no instance $inst_name"
      }
      lassign [$gate getOrigin] x y
      set diode [odb::dbInst_create $block $master trunk_diode_[llength $added]]
      $diode setOrient [$gate getOrient]
      $diode setLocation $x $y
      $diode setPlacementStatus PLACED
      [$diode findITerm DIODE] connect $net
      lappend added [$diode getName]
      puts "trunk route: diode [$diode getName] beside $pin on [$net getName]"
    }
    lappend nets $net
  }
  if {![llength $added]} {
    return {0 0}
  }
  global_connect
  set statuses [dict create]
  foreach inst [$block getInsts] {
    dict set statuses [$inst getName] [$inst getPlacementStatus]
    if {![$inst isFixed] && [$inst getName] ni $added} {
      $inst setPlacementStatus LOCKED
    }
  }
  set_placement_padding -masters sky130_fd_sc_hd__diode_2 -left 1 -right 1
  detailed_placement
  set_placement_padding -masters sky130_fd_sc_hd__diode_2 -left 0 -right 0
  foreach inst [$block getInsts] {
    if {[dict exists $statuses [$inst getName]]} {
      $inst setPlacementStatus [dict get $statuses [$inst getName]]
    }
  }
  check_placement -verbose
  foreach net $nets {
    odb::dbWire_destroy [$net getWire]
  }
  return [list [llength $added] [llength $nets]]
}
