source flow/lib/common.tcl
set eco $out/eco
file mkdir $eco

# Diodes on the routed block, in rounds, each a session of flow/lib/eco_antenna.tcl. The diodes that the
# global route stage places leave nets over the ratio once routed (run 26: 127, mostly long met3 and met4
# runs into SRAM inputs and repair buffers), and a second detailed route in the routing session stops
# at pins without an access point (DRT-1231).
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
  exec openroad -no_init -exit flow/lib/eco_antenna.tcl >@ stdout 2>@ stderr
}

set markers [count_markers $reports/5_route_drc.rpt]
set file [open $reports/5_route_antennas.rpt]
set antennas [regexp -all {\nNet: [^\n]*\n(?:(?!\nNet: ).)*VIOLATED} "\n[read $file]"]
close $file
set current $out/5_route.odb
set result [open $reports/5_2_eco.txt w]
puts $result "routed block: $markers router markers, $antennas nets over the antenna ratio"

# A round is kept only if it lowers the antenna count without adding router markers.
set reroute $eco/reroute_pins.txt
file delete $reroute
for {set round 1} {$round <= 2 && $antennas > 0} {incr round} {
  set input $current
  set diodes 1
  file delete $eco/round$round.odb $eco/pending.odb
  for {set attempt 1} {![file exists $eco/round$round.odb]} {incr attempt} {
    if {$attempt > 4} {
      error "round $round: the router stopped at pins without access point in four attempts"
    }
    session ECO_IN $input ECO_OUT $eco/round$round.odb ECO_PENDING $eco/pending.odb ECO_DIODES $diodes \
      ECO_REROUTE $reroute ECO_REPORT $reports/5_2_eco_round$round
    set input $eco/pending.odb
    set diodes 0
  }
  set round_markers [count_markers $reports/5_2_eco_round${round}_drc.rpt]
  set round_antennas [read_count $reports/5_2_eco_round${round}_counts.txt antenna_nets]
  set kept [expr {$round_antennas < $antennas && $round_markers <= $markers}]
  puts $result "round $round: $round_markers router markers, $round_antennas nets over the antenna ratio, [expr {$kept ? "kept" : "refused"}]"
  if {!$kept} {
    break
  }
  set current $eco/round$round.odb
  set antennas $round_antennas
}
close $result
puts [exec cat $reports/5_2_eco.txt]

file copy -force $current $out/5_2_eco.odb
puts "saved $out/5_2_eco.odb"
