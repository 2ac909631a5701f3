source flow/lib/common.tcl
source flow/lib/scan.tcl

read_views
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the check's own fault: one bank moved a micron east, off its phase against the reserved tracks
if {[info exists ::env(CHECK_FAULT)] && $::env(CHECK_FAULT) eq "macro_phase"} {
  set moved [$block findInst {u_table_mgr.g_bank\[0\].u_bank.u_macro}]
  if {$moved eq "NULL"} {
    error "no bank 0 to move"
  }
  $moved setPlacementStatus PLACED
  lassign [$moved getLocation] x y
  $moved setLocation [expr {$x + $dbu}] $y
  $moved setPlacementStatus FIRM
  puts "fault: [$moved getName] moved 1 um east"
}
set core [$block getCoreArea]
set die [$block getDieArea]
set failures {}
set checked 0

proc expect {condition message} {
  global failures checked
  incr checked
  if {![uplevel 1 [list expr $condition]]} {
    lappend failures $message
    if {[llength $failures] <= 40} {
      puts "FAIL $message"
    }
  }
}

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# utilization at the start of placement: 46% of the core, cells, taps and macros together, as the
# floorplan stage measured it; a timed global placement already holds the placer's repair buffers
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $used / ([um [$core dx]] * [um [$core dy]])}]
set floorplan_report [file join [file dirname $::env(CHECK_DB)] reports floorplan.txt]
if {![file exists $floorplan_report]} {
  error "no floorplan report $floorplan_report"
}
set report [open $floorplan_report]
set text [read $report]
close $report
if {![regexp -line {^utilization_pct ([0-9.]+)$} $text -> start_utilization]} {
  error "no utilization_pct in $floorplan_report"
}
expect {abs($start_utilization - 46.0) <= 0.5} [format "utilization %.2f%% is not 46%% at the start of placement" $start_utilization]
expect {$utilization >= 45.5} [format "utilization %.2f%% is below the starting 46%%" $utilization]
expect {abs([um [$core dx]] / [um [$core dy]] - 1.6) <= 0.01} "core is not 1.6 wide to 1 high"
puts [format "utilization %.2f%% at the start of placement, %.2f%% here, core %.1f x %.1f um" $start_utilization $utilization [um [$core dx]] [um [$core dy]]]

# keep-outs: no cell on a macro, every reserved met4 track blocked outside the macros, no power strap on one
set met4 [[ord::get_db_tech] findLayer met4]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set legal [expr {![string match *gplace* $::env(CHECK_DB)]}]
foreach inst [$block getInsts] {
  if {!$legal || [[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set other [$macro getBBox]
    if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
      expect 0 "[$inst getName] lies on [$macro getName]"
    }
  }
}
set tracks [[$block findTrackGrid $met4] getGridX]
set pitch [expr {4 * ([lindex $tracks 1] - [lindex $tracks 0])}]
expect {abs([um [lindex $tracks 0]] - 0.46) < 0.001 && abs([um $pitch] - 3.68) < 0.001} "reserved met4 tracks are not at 0.46 + 3.68 n um"
set blocked [dict create]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne $met4} continue
  dict incr blocked [expr {([$box xMin] + [$box xMax]) / 2}] [$box getDY]
}
set open_tracks 0
for {set x [lindex $tracks 0]} {$x < [$die xMax]} {incr x $pitch} {
  set length [$die dy]
  foreach macro $macros {
    set box [$macro getBBox]
    if {[$box xMin] <= $x && $x <= [$box xMax]} {
      set length [expr {$length - ([$box yMax] - [$box yMin])}]
    }
  }
  if {![dict exists $blocked $x] || [dict get $blocked $x] < $length} {
    incr open_tracks
  }
}
expect {$open_tracks == 0} "$open_tracks reserved met4 tracks are not blocked outside the macros"
set half [expr {[$met4 getWidth] / 2 + [$met4 getSpacing]}]
set straps_on_tracks 0
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $met4} continue
      set first [expr {int(ceil(double([$box xMin] - $half - [lindex $tracks 0]) / $pitch))}]
      if {[lindex $tracks 0] + $first * $pitch < [$box xMax] + $half} {
        incr straps_on_tracks
      }
    }
  }
}
expect {$straps_on_tracks == 0} "$straps_on_tracks met4 supply shapes sit on or beside a reserved track"

# pin sides
set sides {tone_* W lkp_* W ilv_* N ptm_* E ring_* S core_clk S core_rst_n S ctl_clk S ctl_rst_n S scan_* S test_mode S}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set side ""
  foreach {pattern edge} $sides {
    if {[string match $pattern $name]} {
      set side $edge
      break
    }
  }
  set box [$bterm getBBox]
  set found [expr {[$box xMin] <= [$die xMin] ? "W" : [$box xMax] >= [$die xMax] ? "E" : [$box yMin] <= [$die yMin] ? "S" : [$box yMax] >= [$die yMax] ? "N" : "inside"}]
  expect {$side ne "" && $found eq $side} "port $name is on edge $found, the plan puts it on $side"
}

# macros: eight banks in four columns and two rows, line L in column L, port 1 to the west with its
# met3 pins toward the band between the rows, the slot memories in one column in the east half
set banks [dict create]
set slots {}
foreach inst $macros {
  expect {[$inst getOrient] in {R90 R270 MXR90 MYR90}} "[$inst getName] has orientation [$inst getOrient], not one of the R90 family"
  if {[regexp {^u_table_mgr\.(.*)$} [$inst getName] -> path]} {
    set numbers [regexp -all -inline {[0-9]+} [regsub {sky130_sram\S*} $path ""]]
    set bank [expr {[llength $numbers] == 2 ? 2 * [lindex $numbers 0] + [lindex $numbers 1] : [lindex $numbers 0]}]
    dict set banks $bank $inst
  } else {
    lappend slots $inst
  }
}
expect {[lsort -integer [dict keys $banks]] eq {0 1 2 3 4 5 6 7}} "table banks are not 0 to 7"
expect {[llength $slots] == 2} "there are not two slot memories"

# signal pins of a placed macro by port, layer and the edge they lie on
proc pin_sides {inst} {
  set box [$inst getBBox]
  set sides [dict create]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set port [expr {[regexp {^[a-z]+1(\[|$)} [$mterm getName]] ? 1 : 0}]
    set layer [[[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer] getName]
    set pin [$iterm getBBox]
    set edge [expr {[$pin xMin] <= [$box xMin] ? "W" : [$pin xMax] >= [$box xMax] ? "E" : [$pin yMin] <= [$box yMin] ? "S" : [$pin yMax] >= [$box yMax] ? "N" : "inside"}]
    dict incr sides "$port $layer $edge"
  }
  return $sides
}
proc side_count {sides key} {
  return [expr {[dict exists $sides $key] ? [dict get $sides $key] : 0}]
}

dict for {bank inst} $banks {
  set column [expr {$bank / 2}]
  set row [expr {$bank % 2}]
  set box [$inst getBBox]
  set partner [dict get $banks [expr {$bank ^ 1}]]
  expect {[$box xMin] == [[$partner getBBox] xMin]} "bank $bank is not in one column with its line's other bank"
  if {$row} {
    expect {[$box yMin] > [[$partner getBBox] yMax]} "bank $bank is not north of bank [expr {$bank ^ 1}]"
  }
  if {$column > 0} {
    expect {[$box xMin] > [[[dict get $banks [expr {$bank - 2}]] getBBox] xMax]} "bank $bank is not east of line [expr {$column - 1}]"
  }
  set sides [pin_sides $inst]
  set band_side [expr {$row ? "S" : "N"}]
  set far_side [expr {$row ? "N" : "S"}]
  expect {[side_count $sides "1 met4 W"] > [side_count $sides "1 met4 E"]} "bank $bank has its lookup data pins to the east"
  expect {[side_count $sides "1 met3 $band_side"] > [side_count $sides "1 met3 $far_side"]} "bank $bank has its lookup address pins away from the band"
}
if {[llength $slots] == 2} {
  lassign $slots first second
  set a [$first getBBox]
  set b [$second getBBox]
  expect {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax]} "slot memories are not in one column"
  foreach box [list $a $b] {
    set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
    expect {$centre > [$core xMin] + 0.5 * [$core dx] && $centre < [$core xMax]} "slot memory outside the east half"
  }
}

# Pin edges against the reserved tracks: every met4 pin lies on a vertical edge, the edge keeps a stub of
# one met4 pitch with its via3 pad, the met4 spacing and the track's half width from the nearest
# reserved track outside it, and every met4 pin centre lies on a met3 track. The supply rings lie under a ground and a power strap.
set met3_grid [[$block findTrackGrid [[ord::get_db_tech] findLayer met3]] getGridY]
set met3_origin [lindex $met3_grid 0]
set met3_pitch [expr {[lindex $met3_grid 1] - $met3_origin}]
foreach box [[[ord::get_db_tech] findVia M3M4_PR] getBoxes] {
  if {[$box getTechLayer] eq $met4} {
    set via_pad [$box xMax]
  }
}
set exit_room [expr {([lindex $tracks 1] - [lindex $tracks 0]) + $via_pad + [$met4 getWidth] / 2 + [$met4 getSpacing]}]
source flow/lib/sram_edges.tcl
lassign [deep_track_window $sram_masters $met4] deep_low deep_high
set via_high [via_track_depth $sram_masters]
set track_pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
# met5 tracks on the met3 grid, so that met4 has a wrong-way track on every pin's centre line
set met5_grid [$block findTrackGrid [[ord::get_db_tech] findLayer met5]]
expect {$met5_grid ne "NULL" && [lindex [$met5_grid getGridY] 0] % $met3_pitch == $met3_origin % $met3_pitch && \
  [lindex [$met5_grid getGridY] 1] - [lindex [$met5_grid getGridY] 0] == $met3_pitch} "met5's tracks are not on the met3 grid"
foreach inst $macros {
  set box [$inst getBBox]
  set west [expr {([$box xMin] - [lindex $tracks 0]) % $pitch}]
  set east [expr {($pitch - ([$box xMax] - [lindex $tracks 0]) % $pitch) % $pitch}]
  set off_track 0
  set edges {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {[[[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer] getName] ne "met4"} continue
    set pin [$iterm getBBox]
    set edge [expr {[$pin xMin] <= [$box xMin] ? "W" : [$pin xMax] >= [$box xMax] ? "E" : "other"}]
    dict incr edges $edge
    if {(([$pin yMin] + [$pin yMax]) / 2 - $met3_origin) % $met3_pitch} {
      incr off_track
    }
  }
  expect {![dict exists $edges other]} "[$inst getName] has met4 pins off its vertical edges"
  if {[dict exists $edges W]} {
    expect {$west >= $exit_room} [format "%s: west pin edge %.3f um from a reserved track, needs %.3f" [$inst getName] [um $west] [um $exit_room]]
  }
  if {[dict exists $edges E]} {
    expect {$east >= $exit_room} [format "%s: east pin edge %.3f um from a reserved track, needs %.3f" [$inst getName] [um $east] [um $exit_room]]
  }
  expect {$off_track == 0} "[$inst getName] has $off_track met4 pins off the met3 tracks"
  # the in-pin met4 track of the edge with fewer pins lies no deeper than a via3 may stand in the pin, and
  # that of the other edge there too or deeper than the unobstructed strip allows a wire
  set major [expr {[dict exists $edges E] && (![dict exists $edges W] || [dict get $edges E] >= [dict get $edges W]) ? "E" : "W"}]
  foreach side {W E} {
    if {![dict exists $edges $side]} continue
    set depth [in_pin_track_depth [expr {$side eq "E" ? [$box xMax] : [$box xMin]}] $side [lindex $tracks 0] $track_pitch]
    set in_via [expr {$depth >= 0 && $depth <= $via_high}]
    set in_deep [expr {$depth > $deep_low && $depth <= $deep_high}]
    if {$side eq $major} {
      expect {$in_via || $in_deep} [format "%s: in-pin met4 track %.3f um inside the %s pin edge, outside 0 to %.3f and %.3f to %.3f um" \
        [$inst getName] [um $depth] $side [um $via_high] [um $deep_low] [um $deep_high]]
    } else {
      expect {$in_via} [format "%s: in-pin met4 track %.3f um inside the %s pin edge, outside 0 to %.3f um" \
        [$inst getName] [um $depth] $side [um $via_high]]
    }
  }
  foreach net_name $power_nets {
    set joined 0
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach via [$swire getWires] {
        if {[$via isVia] && [$via xMin] >= [$box xMin] && [$via xMax] <= [$box xMax] && [$via yMin] >= [$box yMin] && [$via yMax] <= [$box yMax]} {
          set joined 1
          break
        }
      }
      if {$joined} break
    }
    expect {$joined} "[$inst getName] has no via to $net_name inside its footprint"
  }
}

# scan: eight chains from scan_in to scan_out, 0 to 6 on core_clk and 7 on ctl_clk, every flop in one
set scan_masters [lmap {plain scan} $scan_map {set scan}]
set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(.*)_[0-9]+$} $master -> base] && $base in [dict keys $scan_map]} {
    expect 0 "[$inst getName] is a flop without scan"
  }
  if {[regexp {^(.*)_[0-9]+$} $master -> base] && $base in $scan_masters} {
    lappend flops $inst
  }
}
# scan pins reached from a net through the repair's buffers, and the net a buffered port really starts from
proc is_buffer {inst} {
  return [regexp {__(clk)?buf_[0-9]+$} [[$inst getMaster] getName]]
}

proc scan_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found $inst
      } elseif {[is_buffer $inst]} {
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }
  return $found
}

proc driving_net {net} {
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [is_buffer [$iterm getInst]]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
}

set visited [dict create]
for {set chain 0} {$chain < 8} {incr chain} {
  set net [[find_port "scan_in\[$chain\]"] getNet]
  set length 0
  set last ""
  while {$net ne "NULL"} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      expect {[llength $loads] == 0} "chain $chain forks after [expr {$last eq "" ? "scan_in" : [$last getName]}]"
      break
    }
    set next [lindex $loads 0]
    if {[dict exists $visited [$next getName]]} break
    dict set visited [$next getName] $chain
    set clock [clock_source [$next findITerm CLK]]
    expect {$clock eq [lindex $scan_chain_clock $chain] && $clock eq [expr {$chain < 7 ? "core_clk" : "ctl_clk"}]} "chain $chain holds [$next getName] on $clock"
    incr length
    set last $next
    set net [[$next findITerm Q] getNet]
  }
  set out_net [driving_net [[find_port "scan_out\[$chain\]"] getNet]]
  expect {$last ne "" && $out_net eq [[$last findITerm Q] getNet]} "chain $chain does not end on scan_out\[$chain\]"
  expect {$last eq "" || ![is_first_stage $last]} "chain $chain ends on the synchronizer stage [expr {$last eq "" ? "" : [$last getName]}]"
  puts "chain $chain: $length flops"
}
expect {[dict size $visited] == [llength $flops]} "[expr {[llength $flops] - [dict size $visited]}] of [llength $flops] scan flops are in no chain"

# routing layers: signals on met1 to met4, clock trunks on met3 and met4, met5 for power only
expect {$signal_layers eq "met1-met4"} "signal layers are $signal_layers"
expect {$clock_trunk_layers eq "met3-met4"} "clock trunk layers are $clock_trunk_layers"
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      expect {[[$box getTechLayer] getName] in {met2 met3}} "port [$bterm getName] has a pin on [[$box getTechLayer] getName]"
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  foreach shape [[$net getWire] getShapes] {
    if {![$shape isVia] && [[$shape getTechLayer] getName] eq "met5"} {
      expect 0 "signal net [$net getName] is routed on met5"
      break
    }
  }
}

# sign-off's feed points: on a met5 strap of their net, at the west or east end of the die
set config [open signoff/$design.toml]
set text [read $config]
close $config
foreach net_name $power_nets {
  set points {}
  if {[regexp -line "^sources\\.$net_name = \\\[(.*)\\\]\$" $text -> list]} {
    set points [regexp -all -inline {\[\s*"met5",\s*([0-9.]+),\s*([0-9.]+)\s*\]} $list]
  }
  expect {[llength $points] > 0} "signoff/$design.toml gives $net_name no met5 feed points"
  set shapes {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "met5"} {
        lappend shapes $box
      }
    }
  }
  foreach {all x y} $points {
    set x_dbu [expr {round($x * $dbu)}]
    set y_dbu [expr {round($y * $dbu)}]
    set on_strap 0
    foreach box $shapes {
      if {[$box xMin] <= $x_dbu && $x_dbu <= [$box xMax] && [$box yMin] <= $y_dbu && $y_dbu <= [$box yMax]} {
        set on_strap 1
      }
    }
    set at_edge [expr {$x_dbu - [$die xMin] <= 2 * $dbu || [$die xMax] - $x_dbu <= 2 * $dbu}]
    expect {$on_strap && $at_edge} "feed point $x $y of $net_name is not on the end of a met5 strap"
  }
}

puts "check-floorplan: $checked checks, [llength $failures] failed"
if {[llength $failures]} {
  exit 1
}
