source flow/lib/common.tcl

# A copy of the routed database with two faults for the rules report to find: one block wire on a reserved
# met4 track, away from the macros, and a met2 wire on the clock trunk 20 um from its driver's pin,
# beyond pin access.
read_views
read_db $::env(RULES_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set met4 [$tech findLayer met4]
set tracks [[$block findTrackGrid $met4] getGridX]
set pitch [expr {4 * ([lindex $tracks 1] - [lindex $tracks 0])}]
set die [$block getDieArea]
set x [expr {[lindex $tracks 0] + int(0.9 * [$die xMax] / $pitch) * $pitch}]
set y [expr {[$die yMin] + int(0.05 * [$die dy])}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getBBox] xMin] <= $x && $x <= [[$inst getBBox] xMax]} {
    error "the fault's track at [expr {double($x) / [$block getDbUnitsPerMicron]}] um crosses a macro"
  }
}

set net [odb::dbNet_create $block rules_fault]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath $met4 ROUTED
$encoder addPoint $x $y
$encoder addPoint $x [expr {$y + 20 * [$block getDbUnitsPerMicron]}]
$encoder end
set trunk [$block findNet clock_trunk_clk]
if {$trunk eq "NULL" || [$trunk getWire] eq "NULL"} {
  error "no routed net clock_trunk_clk for the trunk fault"
}
set pin [[lindex [$trunk getITerms] 0] getBBox]
set dbu [$block getDbUnitsPerMicron]
set fx [expr {[$pin xMin] + 20 * $dbu}]
set fy [expr {[$pin yMin] + 20 * $dbu}]
set encoder [odb::dbWireEncoder]
$encoder append [$trunk getWire]
$encoder newPath [$tech findLayer met2] ROUTED
$encoder addPoint $fx $fy
$encoder addPoint $fx [expr {$fy + 10 * $dbu}]
$encoder end
puts "fault: met2 wire of clock_trunk_clk at ([expr {double($fx) / $dbu}], [expr {double($fy) / $dbu}]) um"

write_db $::env(FAULT_DB)
puts "fault: met4 wire at x = [expr {double($x) / [$block getDbUnitsPerMicron]}] um on a reserved track in $::env(FAULT_DB)"
