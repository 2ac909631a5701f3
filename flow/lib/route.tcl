source flow/lib/common.tcl
set step $::env(ROUTE_STEP)

read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef $kit_dir/$master.lef
}
define_corners slow fast
foreach corner {slow fast} {
  read_liberty -corner $corner $liberty($corner)
  foreach master $sram_masters {
    read_liberty -corner $corner $kit_dir/$master.lib
  }
}
read_db $out/[dict get {global 4_cts repair 5_1_grt_diodes detailed 5_1_grt_trunks check 5_route_trunks} $step].odb

source flow/lib/rules.tcl
set ::clock_tree_built 1
read_constraints func
set_dont_use $dont_use
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Slew, capacitance and timing repairs on global route parasitics. Each repair runs outside the
# incremental router, which would otherwise reroute every net the repair touches as it goes; only the
# legalization runs inside it. Sign-off's extraction at ss gave up to twice the flow's slew on long nets
# (run 13: 1.4 ns at an SRAM address pin 1.3 mm from its buf_12, with 55 antenna diodes on the net), so
# slew and capacitance keep a margin. Hold keeps 0.1 ns: with 0.05 ns, the scan input of
# u_lookup.bank_entry[44] from u_demapper.s4_bits[10] missed by 0.012 ns at ff in sign-off (run 28's
# trial; run 26: 0.023 ns). Shift mode has hold and removal checks of its own at the scan and reset
# ports, which the func repair never sees (run 17: removal -0.014 ns at ff from ctl_rst_n to
# ring_out_valid).
proc repairs {label} {
  global reports
  estimate_parasitics -global_routing
  repair_design -slew_margin 30 -cap_margin 25
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/${label}_congestion_design.rpt
  estimate_parasitics -global_routing
  repair_timing -setup -hold -setup_margin 0.05 -hold_margin 0.1 -repair_tns 100
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/${label}_congestion_timing.rpt
  read_constraints shift
  estimate_parasitics -global_routing
  repair_timing -hold -hold_margin 0.1
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/${label}_congestion_shift.rpt
  read_constraints func
}

if {$step eq "global"} {

  source flow/lib/groute.tcl
  global_route_settings
  # The route is kept even with overflow left, so that its markers can be read, but the stage then fails
  # and detailed routing does not start, unless ALLOW_GRT_OVERFLOW is 1 (a trial, recorded as such).
  proc full_route {label} {
    global reports
    sta::redirect_string_begin
    global_route -congestion_iterations 50 -allow_congestion \
      -congestion_report_file $reports/${label}_congestion.rpt -verbose
    set text [sta::redirect_string_end]
    puts $text
    if {![regexp -line {^Total\s+\d+\s+\d+\s+\S+\s+\d+ /\s+\d+ /\s+(\d+)} $text -> overflow]} {
      error "no overflow total in the global route's report"
    }
    set report [open $reports/${label}_overflow.txt w]
    puts $report "global route overflow $overflow"
    close $report
    if {$overflow > 0 && $::env(ALLOW_GRT_OVERFLOW) ne "1"} {
      save_stage ${label}_overflow
      error "global route left $overflow of overflow"
    }
  }
  # The clock layers that the rules set hold for most clock nets above the leaves, but not for every
  # one: in run 31 the global router took the trunk from the clock pin to the hubs over 1,189 um of
  # met2, whose resistance gave the trunk's 28 loads 0.885 ns of slew at ss in sign-off (limit 0.75),
  # while a route with the trunk's met1 and met2 made costly put it on met4 (1,152 um) and met3 with no
  # overflow. The nets of the tree's upper levels, from the trunk to the branches, therefore carry a rule
  # with a wide spacing on met1 and met2 through the global route stage, which makes those layers cost
  # five to seven tracks to them, so that the router leaves them to pin access. The rule is taken off
  # before the routes are saved: the detailed router follows the guides with the default rule.
  create_ndr -name trunk_layers -spacing {met1:2.0 met2:2.0}
  set upper_clock_nets {}
  foreach net [$block getNets] {
    if {[regexp {^clock_(trunk|hub_[0-9]+|repeater_[0-9]+|branch_[0-9]+)_clk$} [$net getName]]} {
      lappend upper_clock_nets $net
      assign_ndr -ndr trunk_layers -net [$net getName]
    }
  }
  if {![llength $upper_clock_nets]} {
    error "no net of the clock tree's upper levels found"
  }
  puts "route: [llength $upper_clock_nets] upper clock nets carry the rule trunk_layers in the global route"

  full_route 5_1_grt

  # Timing on global route parasitics; the slew repair keeps the margin that the repairs below give
  # their reasons for. Repeaters every 500 um cost a placement 1 ns of setup on the demapper's paths,
  # which cross the block three times.
  estimate_parasitics -global_routing
  report_stage 5_1_grt_before_repair
  repair_design -slew_margin 30 -cap_margin 25
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/5_1_grt_congestion_design.rpt

  # The diodes are legalized without the padding of their neighbours, so the placement is legalized
  # again around them. Diodes load their nets, and their legalization moves cells, so the electrical
  # and timing repairs come after them. With the timing repair ahead of them, the pass put in 3,484
  # diodes (489 on clock nets) and took setup from +0.054 to -0.928 ns and hold to -0.167 ns.
  repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/5_1_grt_congestion_antennas.rpt
  repairs 5_1_grt_repair
  check_placement -verbose

  # The incremental routes after each repair route the nets they touch without the clock layers: in run 24
  # the trunk's guides held 1,197 um of met2, the detailed route followed them, and the slew at the hubs'
  # inputs reached 1.01 ns. A full route of the repaired block gives every clock net above the leaves its
  # layers again (run 25: the trunk on met4, 1,045 um of its 1,437).
  full_route 5_1_grt_final

  # The diodes go in again on the final route, whose guides the detailed route follows: with the diodes
  # placed only on the incremental routes ahead of it, run 25 left 339 nets over the antenna ratio after
  # the detailed route (run 24: 146).
  repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/5_1_grt_congestion_final_antennas.rpt
  check_placement -verbose
  check_antennas -report_file $reports/5_1_grt_diodes_antennas.rpt
  global_connect
  check_supplies
  estimate_parasitics -global_routing
  report_stage 5_1_grt_diodes
  foreach net $upper_clock_nets {
    $net setNonDefaultRule NULL
  }
  save_stage 5_1_grt_diodes

} elseif {$step eq "repair"} {

  # The diodes load their nets and their legalization moves cells, so the slew and timing repairs run
  # again after them (run 26, without them: a buffer's 2.2 mm net with diodes at 2.03 ns of slew at ss
  # and a hold miss of 0.023 ns at ff). They run in a session of their own, on the routes that the saved
  # guides give back: in the session that placed the diodes, the first repair stopped with EST-0104
  # (inconsistent parasitics state) in all three versions that run 27 tried.
  source flow/lib/groute.tcl
  global_route_settings
  repairs 5_1_grt_last
  check_placement -verbose
  check_antennas -report_file $reports/5_1_grt_antennas.rpt
  global_connect
  check_supplies

  estimate_parasitics -global_routing
  report_stage 5_1_grt
  save_stage 5_1_grt

} elseif {$step eq "detailed"} {

  # The trunk nets come routed on met3 and met4 from their own passes (flow/lib/trunk_passes.tcl, on
  # 5_1_grt), and their wires are fixed through this route (flow/lib/trunk_route.tcl gives why). The few
  # markers where a fixed trunk wire blocks a signal pin's access are the engineering-change stage's
  # first round, which routes them with the trunk wires routed again (flow/oregano_dfr/eco.tcl).
  # The violations that remain at the SRAM pins fall little after the sixth iteration (runs 13 and 14:
  # 598 and 749 after the sixth, 472 after the tenth), at five minutes an iteration on eight threads.
  source flow/lib/trunk_nets.tcl
  source flow/lib/trunk_route.tcl
  puts "route: [trunk_route::retype_all FIXED] trunk nets' wires fixed through the detailed route"
  set_thread_count 14
  detailed_route -output_drc $reports/5_route_drc.rpt \
    -droute_end_iter 8 -drc_report_iter_step 4 -verbose 1
  puts "route: [trunk_route::retype_all ROUTED] trunk nets' wires routed again"
  save_stage 5_route_detailed

} elseif {$step eq "check"} {

  # On 5_route_trunks, the detailed route as it stands (the Makefile gives why no cleaning pass runs there).
  # No diode pass after detailed routing: in runs 14 and 15 its second routing pass stopped with SRAM
  # output pins left without an access point (DRT-1231), with and without legalizing the diodes'
  # neighbours again. The nets still over the limit stand in the antenna report.
  check_antennas -report_file $reports/5_route_antennas.rpt
  if {![design_is_routed]} {
    error "the design has unrouted nets"
  }
  save_stage 5_route

} else {
  error "ROUTE_STEP is $step, not global, repair, detailed or check"
}
