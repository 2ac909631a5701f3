# The trunk nets' routing passes (flow/lib/trunk_route.tcl), each a session of flow/lib/trunk_session.tcl,
# from database in to database out; label names the reports. Mode route: the shared pass for the trunk
# nets without wires, then cleaning passes, then diodes on the trunk nets over the antenna ratio and a
# shared pass and cleaning passes for those nets (the flow's use, ahead of the detailed route); mode clean:
# cleaning passes only (on the routed block of run 39 they stopped at a pin without an access point,
# flow/lib/trunk_route.tcl gives the reason, and the flow does not use them there). Cleaning passes run until no
# trunk net with met1 or met2 shapes beyond pin access is left untried, at most TRUNK_PASSES of them
# (default 16); a group left with no fewer such shapes, or (below) with more router markers, is refused
# and keeps its wires. The passes' figures go to reports/<label>_trunk_passes.txt.
# In mode clean a group may leave no more router markers than the input had, those in input_drc (the
# detailed router's report on in). In mode route the markers do not count, since the routes that follow
# repair them: on run 39's global route, the clock trunk's group cleared 36 shapes beyond pin access and
# was refused for 4 markers, two of them against the pass's own obstructions. The detailed route holds
# the trunk wires fixed and does not see a fault between two of them, so the repair of such a marker
# comes with the engineering-change stage's first round, which routes every trunk wire (run 43: a met3
# short between two trunk nets, kept by the clock trunk's cleaning pass, reached sign-off).
# Usage: tclsh flow/lib/trunk_passes.tcl route in out label
#        tclsh flow/lib/trunk_passes.tcl clean in out label input_drc
lassign $argv mode in out label input_drc
if {!(($mode eq "route" && [llength $argv] == 4) || ($mode eq "clean" && [llength $argv] == 5))} {
  error "usage: trunk_passes.tcl route in out label | clean in out label input_drc"
}
if {$mode ni {route clean}} {
  error "trunk passes: mode $mode is not route or clean"
}
set build $::env(BUILD_DIR)
set work $build/trunk_$label
file delete -force $work
file mkdir $work
set limit [expr {[info exists ::env(TRUNK_PASSES)] ? $::env(TRUNK_PASSES) : 16}]
set summary [open $build/reports/${label}_trunk_passes.txt w]

proc count_markers {report} {
  set file [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
  return $count
}

proc session {args} {
  foreach {name value} $args {
    set ::env($name) $value
  }
  exec openroad -no_init -exit flow/lib/trunk_session.tcl >@ stdout 2>@ stderr
}

# Cleaning passes from database current until no trunk net with shapes beyond pin access is left
# untried, at most limit of them; series names the passes' files and reports. Returns the database kept.
proc cleaning {current markers series} {
  global work label build limit summary
  set tried $work/tried$series.txt
  close [open $tried w]
  for {set pass 1} {1} {incr pass} {
    set result $work/result.txt
    file delete $result
    if {$pass > $limit} {
      puts $summary "stopped after [expr {$pass - 1}] cleaning passes with nets untried"
      break
    }
    set name clean$series$pass
    session TRUNK_MODE clean TRUNK_IN $current TRUNK_OUT $work/$name.odb TRUNK_LABEL ${label}_trunk_$name \
      TRUNK_TRIED $tried TRUNK_RESULT $result TRUNK_MARKERS $markers
    set file [open $result]
    set line [string trim [read $file]]
    close $file
    if {![regexp {^faulty (\d+) group (\d+) markers (\d+) before (\d+) left (\d+) (kept|refused)$} $line -> \
        faulty size pass_markers before left verdict]} {
      error "trunk passes: cannot read the result of cleaning pass $name: $line"
    }
    if {$size == 0} {
      puts $summary "cleaning: $faulty trunk nets with shapes beyond pin access, none left untried"
      break
    }
    puts $summary "cleaning pass $name: $faulty trunk nets with shapes beyond pin access; a group of $size routed again,\
      $pass_markers router markers, its shapes beyond pin access $before to $left, $verdict"
    if {$verdict eq "kept"} {
      set current $work/$name.odb
      if {$markers ne "none"} {
        set markers $pass_markers
      }
    }
  }
  return $current
}

set current $in
if {$mode eq "route"} {
  session TRUNK_MODE shared TRUNK_IN $current TRUNK_OUT $work/shared.odb TRUNK_LABEL ${label}_trunk_shared
  puts $summary "shared pass: [count_markers $build/reports/${label}_trunk_shared_drc.rpt] router markers"
  set current [cleaning $work/shared.odb none ""]
  # The trunk nets over the antenna ratio on the passes' wires get diodes and are routed again by a shared
  # pass and cleaning passes of their own (flow/lib/trunk_session.tcl gives why).
  set result $work/result.txt
  file delete $result
  session TRUNK_MODE diodes TRUNK_IN $current TRUNK_OUT $work/diodes.odb TRUNK_LABEL ${label}_trunk_diodes \
    TRUNK_RESULT $result
  set file [open $result]
  set line [string trim [read $file]]
  close $file
  if {![regexp {^diodes (\d+) nets (\d+)$} $line -> diodes nets]} {
    error "trunk passes: cannot read the result of the diode session: $line"
  }
  puts $summary "diodes: $diodes on $nets trunk nets over the antenna ratio, their wires taken off"
  if {$diodes > 0} {
    session TRUNK_MODE shared TRUNK_IN $work/diodes.odb TRUNK_OUT $work/shared_diodes.odb \
      TRUNK_LABEL ${label}_trunk_shared_diodes
    puts $summary "shared pass after the diodes: [count_markers $build/reports/${label}_trunk_shared_diodes_drc.rpt] router markers"
    set current [cleaning $work/shared_diodes.odb none _diodes]
  }
} else {
  set markers [count_markers $input_drc]
  puts $summary "input: $markers router markers ($input_drc)"
  set current [cleaning $current $markers ""]
}
close $summary
file copy -force $current $out
puts [exec cat $build/reports/${label}_trunk_passes.txt]
puts "saved $out"
