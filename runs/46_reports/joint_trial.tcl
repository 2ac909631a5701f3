# Trial (not part of the flow): clock_trunk_clk and clock_branch_38_clk routed again together in one
# trunk pass with both nets' pin windows open (cleaning reach), on eco/faults.odb.
source flow/lib/common.tcl
source flow/lib/trunk_nets.tcl
source flow/lib/trunk_route.tcl
read_views
read_db build/oregano_dfr/eco/faults.odb
source flow/lib/rules.tcl
set ::clock_tree_built 1
read_constraints func
set_thread_count 3
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set names {clock_trunk_clk clock_branch_38_clk}
set group {}
foreach item [lindex [trunk_nets::find] 1] {
  if {[[lindex $item 0] getName] in $names} { lappend group $item }
}
set before 0
foreach item $group { incr before [llength [trunk_nets::faults {*}$item]] }
foreach item $group { odb::dbWire_destroy [[lindex $item 0] getWire] }
set windows [trunk_route::separate [trunk_route::items $group [expr {round(1.4 * $dbu)}]] [expr {round(0.1 * $dbu)}] [expr {round(0.3 * $dbu)}]]
set markers [trunk_route::pass joint_trial [lmap item $group {lindex $item 0}] $windows]
set left 0
foreach item $group { incr left [llength [trunk_nets::faults {*}$item]] }
puts "joint trial: $before to $left shapes beyond pin access, $markers router markers"
trunk_route::retype_all ROUTED
write_db build/oregano_dfr/eco/joint.odb
