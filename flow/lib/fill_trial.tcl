# Trial of the platform's full metal fill rules on a copy of a database: counts the fill shapes by layer
# and the met4 fill within a minimum wire and its spacing (0.45 um) of a reserved track's centre. It
# writes nothing back; the flow's own fill leaves met4 and met5 out (flow/lib/kit.tcl).
source flow/lib/common.tcl
read_views
read_db $::env(FILL_DB)
set block [ord::get_db_block]
set met4 [[ord::get_db_tech] findLayer met4]
source flow/lib/rules.tcl
if {![llength $reserved_tracks]} {
  error "no reserved-track blockage in $::env(FILL_DB)"
}
set centres {}
foreach box $reserved_tracks {
  dict set centres [expr {([$box xMin] + [$box xMax]) / 2}] 1
}
set centres [lsort -integer [dict keys $centres]]
set origin [lindex $centres 0]
set pitch [expr {[lindex $centres 1] - $origin}]
density_fill -rules $::env(FLOW_HOME)/platforms/sky130hd/fill.json
set count [dict create]
set near 0
foreach fill [$block getFills] {
  set layer [[$fill getTechLayer] getName]
  dict incr count $layer
  if {$layer ne "met4"} continue
  set box [$fill getRect]
  set k [expr {int(floor(double([$box xMin] - $origin) / $pitch))}]
  foreach x [list [expr {$origin + $k * $pitch}] [expr {$origin + ($k + 1) * $pitch}]] {
    if {[$box xMax] + 450 > $x && [$box xMin] - 450 < $x} {
      incr near
      break
    }
  }
}
if {![dict size $count]} {
  error "density_fill placed no fill"
}
set report [open $reports/fill_trial.txt w]
puts $report "fill trial on $::env(FILL_DB): [llength $centres] reserved tracks, pitch [expr {$pitch / 1000.0}] um"
dict for {layer number} $count {
  puts $report "$layer: $number fill shapes"
}
puts $report "met4 fill within 0.45 um of a reserved track's centre: $near of [dict get $count met4]"
close $report
puts [exec cat $reports/fill_trial.txt]
