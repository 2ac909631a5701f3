source flow/lib/common.tcl

read_views
read_db $::env(ECO_IN)
set block [ord::get_db_block]
source flow/lib/rules.tcl
set ::clock_tree_built 1
read_constraints func
set_dont_use $dont_use
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set_thread_count 14

proc antenna_nets {report} {
  utl::teeStringBegin
  check_antennas -report_file $report
  set text [utl::teeStringEnd]
  if {![regexp {Found (\d+) net violations} $text -> count]} {
    error "no net count in the antenna check's output"
  }
  return $count
}

# Diodes on the nets over the ratio, legalized with every other cell locked, so that only the diodes
# move. The diodes get a site of padding each side for that legalization only: it keeps the locked
# neighbours' padding, which the legalizer does not see (21 padded cells touched a diode without it).
if {$::env(ECO_DIODES)} {
  set before [antenna_nets $::env(ECO_REPORT)_before.rpt]
  puts "eco: $before nets over the antenna ratio"
  set statuses [dict create]
  foreach inst [$block getInsts] {
    dict set statuses [$inst getName] [$inst getPlacementStatus]
    if {![$inst isFixed]} {
      $inst setPlacementStatus LOCKED
    }
  }
  # one iteration a round: with three, the rounds put 33 diodes on bank 6's addr0[5], which diodes
  # cannot clear, and its slew at ss rose to 0.93 ns (run 28's trial)
  repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 10
  foreach inst [$block getInsts] {
    if {![dict exists $statuses [$inst getName]]} {
      $inst setPlacementStatus PLACED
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
}

# Nets whose pins the router found without an access point in an earlier attempt lose their wires and
# are routed again from their guides. On the routed block the router stops at such a pin even on a net
# that no diode touched (DRT-1231, the dout1[27] pins of two table banks in run 28's trial).
set reroute {}
if {[file exists $::env(ECO_REROUTE)]} {
  set file [open $::env(ECO_REROUTE)]
  set reroute [regexp -all -inline {\S+} [read $file]]
  close $file
}
foreach pin $reroute {
  regexp {^(.*)/([^/]+)$} $pin -> inst_name term_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "no instance $inst_name for pin $pin"
  }
  set net [[$inst findITerm $term_name] getNet]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    puts "eco: wires of [$net getName] destroyed"
  }
}

utl::teeStringBegin
set failed [catch {detailed_route -output_drc $::env(ECO_REPORT)_drc.rpt -droute_end_iter 8 -drc_report_iter_step 4 -verbose 1} message]
set text [utl::teeStringEnd]
if {$failed} {
  set pins [lsort -unique [regexp -all -inline {(?:\S+)(?= does not have access point)} $text]]
  if {![llength $pins]} {
    error "detailed route failed: $message"
  }
  set file [open $::env(ECO_REROUTE) a]
  puts $file [join $pins \n]
  close $file
  write_db $::env(ECO_PENDING)
  puts "eco: router stopped at pins without access point: $pins"
  exit
}

set after [antenna_nets $::env(ECO_REPORT).rpt]
if {![design_is_routed]} {
  error "the design has unrouted nets"
}
set counts [open $::env(ECO_REPORT)_counts.txt w]
puts $counts "antenna_nets $after"
close $counts
write_db $::env(ECO_OUT)
puts "saved $::env(ECO_OUT)"
