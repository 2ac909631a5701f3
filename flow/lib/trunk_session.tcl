# One pass of the trunk nets' routing (flow/lib/trunk_route.tcl) in a session of its own, from TRUNK_IN
# to TRUNK_OUT; TRUNK_LABEL names its marker report. TRUNK_MODE shared routes the trunk nets without
# wires with all trunk pins' windows open; TRUNK_MODE clean routes one group of the trunk nets with
# shapes beyond pin access again (names not in TRUNK_TRIED, to which the group is added) and writes its
# figures to TRUNK_RESULT; TRUNK_MODE diodes puts diodes on the trunk nets over the antenna ratio and
# takes their wires off, and writes its counts to TRUNK_RESULT. The detailed router keeps its view of
# the design from one run to the next in a session, and that view kept the nets that a pass had made
# special, so that the next run stopped at their guides (DRT-0218): every pass, and the routes that
# follow, run in a new session.
source flow/lib/common.tcl
source flow/lib/trunk_nets.tcl
source flow/lib/trunk_route.tcl

read_views
read_db $::env(TRUNK_IN)
source flow/lib/rules.tcl
set ::clock_tree_built 1
read_constraints func
# TRUNK_THREADS pins the thread count of a run beside another (default 14).
set_thread_count [expr {[info exists ::env(TRUNK_THREADS)] ? $::env(TRUNK_THREADS) : 14}]
set mode $::env(TRUNK_MODE)
if {$mode eq "shared"} {
  lassign [trunk_route::shared $::env(TRUNK_LABEL)] routed markers
  puts "trunk session: $routed trunk nets routed, $markers router markers"
  set keep 1
} elseif {$mode eq "clean"} {
  lassign [trunk_route::clean $::env(TRUNK_LABEL) $::env(TRUNK_TRIED)] faulty size markers before left
  # A group is kept only if its nets have fewer shapes beyond pin access than before and the router left
  # no more markers than the input had (TRUNK_MARKERS, or none for no limit); otherwise the input stands.
  set limit $::env(TRUNK_MARKERS)
  set keep [expr {$size > 0 && $left < $before && ($limit eq "none" || $markers <= $limit)}]
  set file [open $::env(TRUNK_RESULT) w]
  puts $file "faulty $faulty group $size markers $markers before $before left $left [expr {$keep ? "kept" : "refused"}]"
  close $file
  puts "trunk session: $faulty nets with shapes beyond pin access, group of $size, $markers router markers,\
    $before to $left shapes beyond pin access left in the group, [expr {$keep ? "kept" : "refused"}]"
} elseif {$mode eq "diodes"} {
  # Trunk nets over the antenna ratio on the passes' wires: the passes' long met3 runs into clock buffer
  # inputs (run 43, ahead of the detailed route: clock_hub_25_clk at 836.23 against 400 on met3 side
  # area at clock_delay_91/A, and two more nets). In the engineering-change stage's diode rounds those
  # nets lost their wires and the router laid them again over met1 and met2 (run 43: 121 of the 205
  # trunk shapes beyond pin access on the final block). Here each gate pin over the ratio gets a diode
  # beside it, legalized with every other cell locked, and the net's wire is taken off, so that the
  # passes that follow route it again with the diode as one of its pins.
  set_dont_use $dont_use
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  lassign [trunk_route::diodes $::env(TRUNK_LABEL)] diodes nets
  set file [open $::env(TRUNK_RESULT) w]
  puts $file "diodes $diodes nets $nets"
  close $file
  puts "trunk session: $diodes diodes on $nets trunk nets over the antenna ratio"
  set keep 1
} else {
  error "trunk session: TRUNK_MODE is $mode, not shared, clean or diodes"
}
if {$keep} {
  trunk_route::retype_all $trunk_route::hold
  write_db $::env(TRUNK_OUT)
  puts "saved $::env(TRUNK_OUT)"
}
