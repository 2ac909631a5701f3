source flow/lib/common.tcl
set eco $out/eco
file mkdir $eco

# Rounds of changes on the routed block, each a session of flow/lib/eco_round.tcl: first a round without
# change that clears the markers that the route stage's fixed trunk wires left, and trunk cleaning
# passes for the trunk nets that it moves onto met1 or met2, then the clock round on extracted wires,
# then the electrical round, then diodes, then a buffer ahead of each gate that the diodes left over
# the antenna ratio, and last trunk cleaning passes again. A round whose change leaves trunk nets
# without wires routes them in a trunk pass before its detailed route. The diodes that the global route stage
# places leave nets over the ratio once routed (run 26: 127, mostly long met3 and met4 runs into SRAM
# inputs and repair buffers), and a second detailed route in the routing session stops at pins without
# an access point (DRT-1231).
proc count_markers {report} {
  set file [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
  return $count
}

proc read_count {file name} {
  set in [open $file]
  set text [read $in]
  close $in
  if {![regexp -line "^$name (\\d+)$" $text -> count]} {
    error "no $name in $file"
  }
  return $count
}

proc session {args} {
  foreach {name value} $args {
    set ::env($name) $value
  }
  exec openroad -no_init -exit flow/lib/eco_round.tcl >@ stdout 2>@ stderr
}

# Sessions of one route until the router finishes: a session that stops at pins without an access point
# leaves them in the reroute list and the block in pending.odb, and the next one routes from there. A
# session whose change leaves trunk nets without wires saves the block in trunk_pending.odb and ends
# (flow/lib/eco_round.tcl gives why); a trunk pass (flow/lib/eco_trunk_pass.tcl) routes
# those nets with met1 and met2 closed outside the trunk pins' windows and every other wire held, and
# the round goes on from its result. The detailed route holds the trunk wires fixed and does not see a
# fault between two of them (run 43), so where the pass leaves router markers, the nets named in them
# are routed in the session that follows (its release), whatever the round's step.
proc sessions {name mode input edit trunks release} {
  global eco reports result
  file delete $eco/$name.odb $eco/pending.odb $eco/trunk_pending.odb
  set passes 0
  for {set attempt 1} {![file exists $eco/$name.odb]} {incr attempt} {
    if {$attempt > 4} {
      error "$name: the router stopped at pins without access point in four attempts"
    }
    session ECO_MODE $mode ECO_IN $input ECO_OUT $eco/$name.odb ECO_PENDING $eco/pending.odb ECO_EDIT $edit \
      ECO_TRUNKS $trunks ECO_RELEASE $release ECO_REROUTE $eco/reroute_pins.txt ECO_REPORT $reports/5_2_eco_$name \
      ECO_SPEF $eco/$name.spef ECO_TRUNK_PASS $eco/trunk_pending.odb
    set edit 0
    if {[file exists $eco/trunk_pending.odb]} {
      incr passes
      if {$passes > 2} {
        error "$name: trunk nets left without wires after two trunk passes"
      }
      set label 5_2_eco_${name}_trunk$passes
      foreach {var value} [list TRUNK_MODE shared TRUNK_IN $eco/trunk_pending.odb TRUNK_OUT $eco/${name}_trunk.odb \
          TRUNK_LABEL $label TRUNK_THREADS [expr {[info exists ::env(ECO_THREADS)] ? $::env(ECO_THREADS) : 14}]] {
        set ::env($var) $value
      }
      exec openroad -no_init -exit flow/lib/eco_trunk_pass.tcl >@ stdout 2>@ stderr
      file delete $eco/trunk_pending.odb
      set count [count_markers $reports/${label}_drc.rpt]
      set file [open $reports/${label}_drc.rpt]
      set named [regexp {net:\S+} [read $file]]
      close $file
      puts $result "$name: a trunk pass for the trunk nets that the change left without wires, $count router markers"
      if {$count > 0 && $named} {
        set release $reports/${label}_drc.rpt
      }
      set input $eco/${name}_trunk.odb
      incr attempt -1
      continue
    }
    set input $eco/pending.odb
  }
}

# A round routes with the trunk nets' wires fixed (flow/lib/trunk_route.tcl gives why). Where that leaves
# router markers, a fixed trunk wire may block a signal pin's access, and the round routes again, each
# time in a session of its own, until no marker is left: first with the wires of the nets named in the
# markers routed and the rest fixed, then with all of them routed (steps, from step first; release is
# the marker report that the first step's release reads). The round's figures are those of its last
# route; each earlier route's marker report is kept as _step<n>_drc.rpt.
proc round {name mode input {first 0} {release ""}} {
  global eco reports result
  set steps {{FIXED all} {FIXED release} {ROUTED all}}
  set edit 1
  for {set step $first} {$step < [llength $steps]} {incr step} {
    lassign [lindex $steps $step] trunks which
    sessions $name $mode $input $edit $trunks [expr {$which eq "release" ? $release : ""}]
    set edit 0
    set count [count_markers $reports/5_2_eco_${name}_drc.rpt]
    puts $result "$name, trunk wires $trunks ([expr {$which eq "release" ? "those in the markers routed" : "all"}]): $count router markers"
    if {$count == 0 || $step == [llength $steps] - 1} break
    set release $reports/5_2_eco_${name}_step${step}_drc.rpt
    file rename -force $reports/5_2_eco_${name}_drc.rpt $release
    file rename -force $eco/$name.odb $eco/${name}_step${step}.odb
    set input $eco/${name}_step${step}.odb
  }
}

# Trunk cleaning passes on the routed block (flow/lib/trunk_passes.tcl, mode clean): each routes a group of
# the trunk nets with met1 or met2 shapes beyond pin access again, with only the group's pin windows open
# on met1 and met2 and every other wire held, and is kept only if the group's shapes go down and the
# pass leaves no more router markers than drc, the marker report of input, holds. A pass that leaves a
# marker is refused, so no fault between two trunk wires can stay unseen (run 43). The result's antenna
# count comes from a session of its own. Returns the database, or "" if the passes stopped.
proc trunk_cleaning {name input drc} {
  global eco reports result
  set output $eco/$name.odb
  file delete $output
  set ::env(TRUNK_THREADS) [expr {[info exists ::env(ECO_THREADS)] ? $::env(ECO_THREADS) : 14}]
  if {[catch {exec tclsh flow/lib/trunk_passes.tcl clean $input $output 5_2_eco_$name $drc >@ stdout 2>@ stderr} message]} {
    puts $result "$name: trunk cleaning passes stopped: $message"
    return ""
  }
  set file [open $reports/5_2_eco_${name}_trunk_passes.txt]
  puts -nonewline $result [read $file]
  close $file
  return $output
}

# Trunk passes of flow/lib/eco_trunks.tcl for the trunk nets that the cleaning passes left with shapes
# beyond pin access: first those nets together, then, where a pass is refused with markers against other
# trunk nets' fixed wires, those nets routed again with them, at most three passes. limit is the router
# markers that a pass may leave. Returns the database kept last.
proc partner_passes {name input limit} {
  global eco reports result
  set nets {}
  for {set pass 1} {$pass <= 3} {incr pass} {
    set label 5_2_eco_${name}_joint$pass
    set file $eco/joint_result.txt
    file delete $file
    foreach {var value} [list ECO_IN $input ECO_OUT $eco/${name}_joint$pass.odb ECO_TRUNK_NETS $nets \
        ECO_TRUNK_LIMIT $limit ECO_TRUNK_RESULT $file ECO_TRUNK_LABEL $label] {
      set ::env($var) $value
    }
    exec openroad -no_init -exit flow/lib/eco_trunks.tcl >@ stdout 2>@ stderr
    set in [open $file]
    set lines [split [string trim [read $in]] \n]
    close $in
    if {![regexp {^before (\d+) left (\d+) markers (\d+) (kept|refused)$} [lindex $lines 0] -> before left markers verdict]} {
      error "$name: cannot read the result of trunk pass $label: [lindex $lines 0]"
    }
    set group {}
    set partners {}
    foreach line [lrange $lines 1 end] {
      if {[regexp {^group (\S+)$} $line -> net]} {
        lappend group $net
      } elseif {[regexp {^partner (\S+)$} $line -> net]} {
        lappend partners $net
      } else {
        error "$name: cannot read the result of trunk pass $label: $line"
      }
    }
    if {![llength $group]} {
      puts $result "$name: no trunk net with shapes beyond pin access left"
      break
    }
    puts $result "$name: trunk pass $label for [join $group {, }]: shapes beyond pin access $before to $left,\
      $markers router markers besides the obstructions, partners: [expr {[llength $partners] ? [join $partners {, }] : "none"}], $verdict"
    if {$verdict eq "kept"} {
      set input $eco/${name}_joint$pass.odb
      if {$left == 0} break
      set nets {}
      continue
    }
    if {![llength $partners]} break
    set nets [join [concat $group $partners] \n]
  }
  return $input
}

set markers [count_markers $reports/5_route_drc.rpt]
set file [open $reports/5_route_antennas.rpt]
set antennas [regexp -all {\nNet: [^\n]*\n(?:(?!\nNet: ).)*VIOLATED} "\n[read $file]"]
close $file
set current $out/5_route.odb
set result [open $reports/5_2_eco.txt w]
puts $result "routed block: $markers router markers, $antennas nets over the antenna ratio"

file delete $eco/reroute_pins.txt

# The route stage's detailed route holds the trunk wires fixed, which leaves markers where one blocks a
# signal pin's access (runs 41 and 43: 9, each a delay-chain net against a signal net), and it does not
# see faults between two fixed wires: the trunk passes left a met3 short between clock_trunk_clk and
# clock_branch_38_clk, which the router did not report and sign-off's routing check found (run 43).
# The first round therefore makes no change and routes the block once with every trunk wire routed, so
# that the router sees and repairs both (run 41: 0 markers, 25 trunk shapes beyond pin access, 18 of them
# on those two nets; with only the nets in the markers routed, run 42's trial left 7, and run 43 the
# short). It is kept unless it leaves more markers.
round trunks trunks $current 2
set trunk_markers [count_markers $reports/5_2_eco_trunks_drc.rpt]
set kept [expr {$trunk_markers <= $markers}]
puts $result "trunk round: $markers to $trunk_markers router markers, [expr {$kept ? "kept" : "refused"}]"
set current_drc $reports/5_route_drc.rpt
if {$kept} {
  set current $eco/trunks.odb
  set current_drc $reports/5_2_eco_trunks_drc.rpt
  set markers $trunk_markers
  set antennas [read_count $reports/5_2_eco_trunks_counts.txt antenna_nets]
}

# The trunk nets that this route moved onto met1 or met2 (run 43's continuation: 25 shapes beyond pin
# access after it, 18 of them on clock_branch_38_clk and clock_trunk_clk) are routed again by trunk
# cleaning passes, kept if they add no net over the antenna ratio.
proc cleaning_round {name} {
  global current current_drc antennas result reports
  set cleaned [trunk_cleaning $name $current $current_drc]
  if {$cleaned eq ""} {
    puts $result "$name round: refused"
    return
  }
  set cleaned [partner_passes $name $cleaned [count_markers $current_drc]]
  session ECO_MODE antennas ECO_IN $cleaned ECO_REPORT $reports/5_2_eco_$name
  set cleaned_antennas [read_count $reports/5_2_eco_${name}_counts.txt antenna_nets]
  set kept [expr {$cleaned_antennas <= $antennas}]
  puts $result "$name round: $antennas to $cleaned_antennas nets over the antenna ratio, [expr {$kept ? "kept" : "refused"}]"
  if {$kept} {
    set current $cleaned
    set antennas $cleaned_antennas
  }
}
cleaning_round faults

# The clock round is kept only if it lowers the latest arrival or the skew at ss, raises neither, and
# adds no router markers. Its extraction runs in a session of its own (flow/lib/eco_round.tcl gives the
# reason).
session ECO_MODE extract ECO_IN $current ECO_SPEF $eco/clock.spef
round clock clock $current
set clock_markers [count_markers $reports/5_2_eco_clock_drc.rpt]
set clock_skew [read_count $reports/5_2_eco_clock_counts.txt clock_skew_ps]
set clock_latest [read_count $reports/5_2_eco_clock_counts.txt clock_latest_ps]
set file [open $reports/5_2_eco_clock_trims.txt]
set found [regexp {latest ([0-9.]+) ns, skew ([0-9.]+) ns} [read $file] -> latest_before skew_before]
close $file
if {!$found} {
  error "no latest arrival and skew before the clock round in $reports/5_2_eco_clock_trims.txt"
}
set latest_before [expr {round(1000 * $latest_before)}]
set skew_before [expr {round(1000 * $skew_before)}]
set kept [expr {$clock_skew <= $skew_before && $clock_latest <= $latest_before && \
  ($clock_skew < $skew_before || $clock_latest < $latest_before) && $clock_markers <= $markers}]
puts $result [format "clock round: latest at ss %.3f to %.3f ns, skew %.3f to %.3f ns, %d router markers, %s" \
  [expr {$latest_before / 1000.0}] [expr {$clock_latest / 1000.0}] [expr {$skew_before / 1000.0}] \
  [expr {$clock_skew / 1000.0}] $clock_markers [expr {$kept ? "kept" : "refused"}]]
if {$kept} {
  set current $eco/clock.odb
  set current_drc $reports/5_2_eco_clock_drc.rpt
  set markers $clock_markers
  set antennas [read_count $reports/5_2_eco_clock_counts.txt antenna_nets]
}

# The electrical round (a repeater on each signal net over the limit, a clock buffer after each clock gate
# whose net is over it) is kept only if it lowers the number of pins over 90% of their slew limit at ss
# without adding router markers. It comes before the diode rounds, which take up any antenna net that its
# repeaters' new wires leave: in the trial of run 33, after them, it took the slew misses from 7 to 0
# and added one antenna net, and its guard refused it.
session ECO_MODE extract_max ECO_IN $current ECO_SPEF $eco/electrical.spef
round electrical electrical $current
set file [open $reports/5_2_eco_electrical_repairs.txt]
set found [regexp {before: (\d+) pins} [read $file] -> slew_before]
close $file
if {!$found} {
  error "no slew count before the electrical round in $reports/5_2_eco_electrical_repairs.txt"
}
set electrical_markers [count_markers $reports/5_2_eco_electrical_drc.rpt]
set electrical_antennas [read_count $reports/5_2_eco_electrical_counts.txt antenna_nets]
set slew_after [read_count $reports/5_2_eco_electrical_counts.txt slew_violations]
set kept [expr {$slew_after < $slew_before && $electrical_markers <= $markers}]
puts $result "electrical round: $slew_before to $slew_after pins over 90% of their slew limit at ss, $electrical_markers router markers,\
  $electrical_antennas nets over the antenna ratio, [expr {$kept ? "kept" : "refused"}]"
if {$kept} {
  set current $eco/electrical.odb
  set current_drc $reports/5_2_eco_electrical_drc.rpt
  set markers $electrical_markers
  set antennas $electrical_antennas
}

# A diode round is kept only if it lowers the antenna count without adding router markers. Three
# rounds: in run 31 the first two took the count from 65 to 6 and 1.
for {set round 1} {$round <= 3 && $antennas > 0} {incr round} {
  round round$round diodes $current
  set round_markers [count_markers $reports/5_2_eco_round${round}_drc.rpt]
  set round_antennas [read_count $reports/5_2_eco_round${round}_counts.txt antenna_nets]
  set kept [expr {$round_antennas < $antennas && $round_markers <= $markers}]
  puts $result "round $round: $round_markers router markers, $round_antennas nets over the antenna ratio, [expr {$kept ? "kept" : "refused"}]"
  if {!$kept} {
    break
  }
  set current $eco/round$round.odb
  set current_drc $reports/5_2_eco_round${round}_drc.rpt
  set antennas $round_antennas
}

# The gate round is kept only if it lowers the antenna count without adding router markers.
if {$antennas > 0} {
  round gates gates $current
  set gate_markers [count_markers $reports/5_2_eco_gates_drc.rpt]
  set gate_antennas [read_count $reports/5_2_eco_gates_counts.txt antenna_nets]
  set kept [expr {$gate_antennas < $antennas && $gate_markers <= $markers}]
  puts $result "gate round: $gate_markers router markers, $gate_antennas nets over the antenna ratio, [expr {$kept ? "kept" : "refused"}]"
  if {$kept} {
    set current $eco/gates.odb
    set current_drc $reports/5_2_eco_gates_drc.rpt
    set antennas $gate_antennas
  }
}
# Last, the trunk shapes that the rounds' routes left are routed again the same way.
cleaning_round final
close $result
puts [exec cat $reports/5_2_eco.txt]

file copy -force $current $out/5_2_eco.odb
puts "saved $out/5_2_eco.odb"
