# One trunk pass of the engineering-change stage on the routed block, in a session of its own
# (flow/lib/trunk_session.tcl gives why): a group of trunk nets loses its wires and is routed again
# with only the group's pin windows open on met1 and met2 (flow/lib/trunk_route.tcl, the cleaning
# passes' reach), every other wire held fixed. The group is ECO_TRUNK_NETS, or, if that is empty, every
# trunk net with met1 or met2 shapes beyond pin access. The pass is kept only if the group's shapes
# beyond pin access go down and it leaves no more router markers than ECO_TRUNK_LIMIT, not counting
# those against the pass's own obstructions, which are gone after it (run 46: clock_trunk_clk's met2
# jog 1.67 um long within 1.5 um of a pin of its own but outside its 1.4 um window). The trunk nets
# named in the markers that count, other than the group's, are its partners: a fixed wire of such a net
# stands where the group needs its pin access (run 46: clock_trunk_clk alone against
# clock_branch_38_clk's met3 at clock_delay_10/A, refused; both together, kept), and
# flow/oregano_dfr/eco.tcl routes the group again with them.
# ECO_TRUNK_NETS holds one name a line. ECO_TRUNK_RESULT gets a line "before B left L markers M
# kept|refused", then a line "group <name>" for each net of the group and "partner <name>" for each
# partner.
source flow/lib/common.tcl
source flow/lib/trunk_nets.tcl
source flow/lib/trunk_route.tcl

read_views
read_db $::env(ECO_IN)
source flow/lib/rules.tcl
set ::clock_tree_built 1
read_constraints func
set_thread_count [expr {[info exists ::env(ECO_THREADS)] ? $::env(ECO_THREADS) : 14}]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set label $::env(ECO_TRUNK_LABEL)

set trunks [lindex [trunk_nets::find] 1]
set trunk_names [dict create]
foreach item $trunks {
  dict set trunk_names [[lindex $item 0] getName] 1
}
set names [lsearch -all -inline -not -exact [split $::env(ECO_TRUNK_NETS) \n] ""]
set group {}
foreach item $trunks {
  lassign $item net pin_boxes
  if {[llength $names] ? [$net getName] in $names : [llength [trunk_nets::faults $net $pin_boxes]] > 0} {
    lappend group $item
  }
}
if {[llength $names] && [llength $group] != [llength $names]} {
  error "eco trunks: of [llength $names] nets named, [llength $group] are trunk nets"
}
set group_names [lmap item $group {[lindex $item 0] getName}]
set file [open $::env(ECO_TRUNK_RESULT) w]
if {![llength $group]} {
  puts $file "before 0 left 0 markers 0 refused"
  close $file
  puts "eco trunks: no trunk net with shapes beyond pin access"
  exit
}
set before 0
foreach item $group {
  incr before [llength [trunk_nets::faults {*}$item]]
  if {[[lindex $item 0] getWire] ne "NULL"} {
    odb::dbWire_destroy [[lindex $item 0] getWire]
  }
}
puts "eco trunks: group of [llength $group] with $before shapes beyond pin access: $group_names"
set windows [trunk_route::separate [trunk_route::items $group [expr {round($trunk_route::reach_um * $dbu)}]] \
  [expr {round($trunk_route::wall_um * $dbu)}] [expr {round($trunk_route::clear_um * $dbu)}]]
trunk_route::pass $label [lmap item $group {lindex $item 0}] $windows
set left 0
foreach item $group {
  incr left [llength [trunk_nets::faults {*}$item]]
}

# The markers that count, and the partners named in them.
set report [open $reports/${label}_drc.rpt]
set text [read $report]
close $report
set markers 0
set partners {}
set entries [regexp -all -inline -line {^\s*srcs:.*$} $text]
if {[llength $entries] != [regexp -all -line {^\s*violation type:} $text]} {
  error "eco trunks: [llength $entries] source lines for the markers of ${label}_drc.rpt"
}
foreach entry $entries {
  if {[string match *obstruction:* $entry]} continue
  incr markers
  foreach token [regexp -all -inline {net:\S+} $entry] {
    set name [string range $token 4 end]
    if {[dict exists $trunk_names $name] && $name ni $group_names && $name ni $partners} {
      lappend partners $name
    }
  }
}
set keep [expr {$left < $before && $markers <= $::env(ECO_TRUNK_LIMIT)}]
puts $file "before $before left $left markers $markers [expr {$keep ? "kept" : "refused"}]"
foreach name $group_names {
  puts $file "group $name"
}
foreach name $partners {
  puts $file "partner $name"
}
close $file
puts "eco trunks: $before to $left shapes beyond pin access, $markers router markers besides the obstructions',\
  partners {$partners}, [expr {$keep ? "kept" : "refused"}]"
if {$keep} {
  trunk_route::retype_all ROUTED
  write_db $::env(ECO_OUT)
  puts "saved $::env(ECO_OUT)"
}
