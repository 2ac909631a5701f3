# One pass of the trunk nets' routing (flow/lib/trunk_route.tcl) in a session of its own, from TRUNK_IN to
# TRUNK_OUT; TRUNK_LABEL names its marker report. TRUNK_MODE shared routes the trunk nets without wires
# with all trunk pins' windows open; TRUNK_MODE clean routes one group of the trunk nets with shapes beyond
# pin access again (names not in TRUNK_TRIED, to which the group is added) and writes its figures to
# TRUNK_RESULT. The detailed router keeps its view of the design from one run to the next in a session,
# and that view kept the nets that a pass had made special, so that the next run stopped at their guides
# (DRT-0218): every pass, and the routes that follow, run in a new session.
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
} else {
  error "trunk session: TRUNK_MODE is $mode, not shared or clean"
}
if {$keep} {
  trunk_route::retype_all $trunk_route::hold
  write_db $::env(TRUNK_OUT)
  puts "saved $::env(TRUNK_OUT)"
}
