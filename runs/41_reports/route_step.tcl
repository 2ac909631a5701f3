# The trial script of run 41, run by hand as recorded in runs/41_trunks_fixed_through_route.rst (not part of the flow).
# Trial (run 41): the detailed route with the trunk nets' wires of their passes fixed, then a second
# detailed route with them routed again, to clear the markers at signal pins.
source flow/lib/common.tcl
source flow/lib/trunk_nets.tcl
source flow/lib/trunk_route.tcl
read_views
read_db $::env(T_IN)
source flow/lib/rules.tcl
set ::clock_tree_built 1
read_constraints func
set_thread_count $::env(T_THREADS)
foreach item [lindex [trunk_nets::find] 1] {
  trunk_route::retype [lindex $item 0] $::env(T_TYPE)
}
if {[info exists ::env(T_RELEASE)]} {
  set block [ord::get_db_block]
  foreach pin [split $::env(T_RELEASE) " "] {
    regexp {^(.*)/([^/]+)$} $pin -> inst_name term_name
    set net [[[$block findInst $inst_name] findITerm $term_name] getNet]
    odb::dbWire_destroy [$net getWire]
    puts "trial: wires of [$net getName] destroyed"
  }
}
detailed_route -output_drc $::env(T_DRC) -droute_end_iter 8 -drc_report_iter_step 4 -verbose 1
foreach item [lindex [trunk_nets::find] 1] {
  trunk_route::retype [lindex $item 0] ROUTED
}
write_db $::env(T_OUT)
