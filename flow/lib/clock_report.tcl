source flow/lib/common.tcl
set database $::env(CLOCK_DB)
set stage [file rootname [file tail $database]]
set insertion_limit 3.5
set skew_limit 0.6

read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef $kit_dir/$master.lef
}
set corners {ss_100C_1v60 slow tt_025C_1v80 typical ff_n40C_1v95 fast}
define_corners {*}[dict keys $corners]
dict for {corner view} $corners {
  read_liberty -corner $corner $liberty($view)
  foreach master $sram_masters {
    read_liberty -corner $corner $kit_dir/$master.lib
  }
}
read_db $database
set block [ord::get_db_block]

set ::clock_tree_built 1
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
read_sdc $sdc(func)

# extracted wires once routed, placement estimates before
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/sky130hd/rcx_patterns.rules
  write_spef $reports/${stage}_clock.spef
  read_spef $reports/${stage}_clock.spef
} else {
  estimate_parasitics -placement
}

# Each sink's latency is taken midway between its early and late arrival, as the sign-off procedure that the
# constraints source measures it, so the 5% derates do not count as skew. Sram clock pins are sinks too.
set sinks [::clock_arrival::latencies {}]
set sram_pins {}
foreach pin [get_pins -hierarchical -filter "is_register_clock" *] {
  if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
    lappend sram_pins $pin
    dict for {clock times} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
      dict set sinks $clock $pin $times
    }
  }
}

set report [open $reports/clock_$stage.txt w]
puts $report "clock latency and skew at every sink of $stage ([expr {$routed ? {extracted} : {placement estimate}}])"
set failures {}
foreach clock {core_clk ctl_clk} {
  if {![dict exists $sinks $clock]} {
    error "no sink of $clock has a propagated latency"
  }
  dict for {corner view} $corners {
    set times {}
    set sram_times {}
    dict for {pin latencies} [dict get $sinks $clock] {
      if {![dict exists $latencies $corner]} {
        error "[get_full_name $pin] has no latency at $corner"
      }
      set time [expr {1e9 * [dict get $latencies $corner]}]
      lappend times [list $time [get_full_name $pin]]
      if {$pin in $sram_pins} {
        lappend sram_times $time
      }
    }
    set times [lsort -real -index 0 $times]
    lassign [lindex $times 0] earliest earliest_pin
    lassign [lindex $times end] latest latest_pin
    set skew [expr {$latest - $earliest}]
    set line [format "%-8s %-13s sinks %5d  insertion %.3f ns  skew %.3f ns  earliest %.3f %s  latest %.3f %s" \
      $clock $corner [llength $times] $latest $skew $earliest $earliest_pin $latest $latest_pin]
    if {[llength $sram_times]} {
      append line [format "  srams %.3f to %.3f" [tcl::mathfunc::min {*}$sram_times] [tcl::mathfunc::max {*}$sram_times]]
    }
    puts $report $line

    # sinks by latency, 0.1 ns a bin
    set bins [dict create]
    foreach item $times {
      dict incr bins [expr {int(floor(10.0 * [lindex $item 0]))}]
    }
    puts $report [join [lmap bin [lsort -integer [dict keys $bins]] {format "  %.1f: %d" [expr {$bin / 10.0}] [dict get $bins $bin]}] ""]
    if {$clock eq "core_clk" && ($latest > $insertion_limit || $skew > $skew_limit)} {
      lappend failures [format "%s at %s: insertion %.3f ns (limit %.1f), skew %.3f ns (limit %.1f)" \
        $clock $corner $latest $insertion_limit $skew $skew_limit]
    }
  }
}
foreach failure $failures {
  puts $report "FAIL $failure"
}
if {![llength $failures]} {
  puts $report "PASS core_clk within $insertion_limit ns insertion and $skew_limit ns skew at every corner"
}
close $report
puts [exec cat $reports/clock_$stage.txt]
if {[llength $failures]} {
  error "clock targets missed at [llength $failures] corners"
}
