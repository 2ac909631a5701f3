# The trunk nets' routing pass (flow/lib/trunk_route.tcl, a trial) in a session of its own, from TRUNK_IN to
# TRUNK_OUT; TRUNK_LABEL names its marker report. The detailed router keeps its view of the design
# from one run to the next in a session, and that view kept the nets that the pass had made special,
# so that the next run stopped at their guides (DRT-0218): the routes that follow the pass run in a
# new session.
source flow/lib/common.tcl
source flow/lib/trunk_route.tcl

read_views
read_db $::env(TRUNK_IN)
source flow/lib/rules.tcl
set ::clock_tree_built 1
read_constraints func
# TRUNK_THREADS pins the thread count of a trial run beside another (default 14).
set_thread_count [expr {[info exists ::env(TRUNK_THREADS)] ? $::env(TRUNK_THREADS) : 14}]
set routed [trunk_route::route $::env(TRUNK_LABEL)]
puts "trunk session: $routed trunk nets routed"
write_db $::env(TRUNK_OUT)
puts "saved $::env(TRUNK_OUT)"
