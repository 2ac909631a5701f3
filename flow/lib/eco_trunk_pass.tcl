# The trunk pass of an engineering-change round (flow/oregano_dfr/eco.tcl), in a session of its own,
# from TRUNK_IN to TRUNK_OUT; TRUNK_LABEL names its marker report. It routes the trunk nets that the
# round's change left without wires, as the shared pass of flow/lib/trunk_session.tcl does, which
# leaves every other net without a wire out of its route, made special for it. On the routed block,
# with pins on those nets, the detailed router stopped with a segmentation fault in
# dbITerm::setAccessPoint as it wrote the access points back after the pass (run 52: the first
# diode round, with 63 nets that had lost their wires; taking off only the pins of the new diodes,
# the only ones there without an access point, did not help, and taking off every pin of the 63 nets
# did). So every pin of those nets is taken off after the constraints are read, and connected again
# before the block is saved.
source flow/lib/common.tcl
source flow/lib/trunk_nets.tcl
source flow/lib/trunk_route.tcl

read_views
read_db $::env(TRUNK_IN)
source flow/lib/rules.tcl
set ::clock_tree_built 1
read_constraints func
set_thread_count [expr {[info exists ::env(TRUNK_THREADS)] ? $::env(TRUNK_THREADS) : 14}]
set block [ord::get_db_block]

set bare {}
foreach item [lindex [trunk_nets::find] 1] {
  if {[[lindex $item 0] getWire] eq "NULL"} {
    lappend bare [[lindex $item 0] getName]
  }
}
set detached {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL" || [$net getName] in $bare} continue
  foreach iterm [$net getITerms] {
    lappend detached [list $iterm $net]
    $iterm disconnect
  }
}
puts "eco trunk pass: [llength $detached] pins taken off the nets without wires that the pass leaves out"

lassign [trunk_route::shared $::env(TRUNK_LABEL)] routed markers
puts "eco trunk pass: $routed trunk nets routed, $markers router markers"

foreach item $detached {
  lassign $item iterm net
  $iterm connect $net
}
foreach item $detached {
  lassign $item iterm net
  if {[$iterm getNet] ne $net} {
    error "eco trunk pass: [$iterm getName] is not on [$net getName] again"
  }
}
puts "eco trunk pass: [llength $detached] pins connected again"
trunk_route::retype_all $trunk_route::hold
write_db $::env(TRUNK_OUT)
puts "saved $::env(TRUNK_OUT)"
