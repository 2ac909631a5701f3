Run 54: release 1.5, the mended block with the clock buffer after the hold-register gate
========================================================================================

Run 54 is one ``make signoff SIGNOFF_FLAGS="--record -j 8"`` in a fresh clone with an empty
build folder and an empty home folder, started at 15:21 UTC on 12-24 and not stopped or
continued. The clone was made at commit 385eda8 and moved to commit 638b3f6 at 15:45, while
the clock tree stage ran. Commit 638b3f6 changes two files of the engineering-change stage
only (flow/lib/eco_round.tcl and flow/oregano_dfr/eco.tcl), which no earlier stage reads, and
the Makefile is the same in both, so every stage ran on the inputs of commit 638b3f6. The
synthesis, floorplan, placement, clock tree, global route and route databases are identical,
byte for byte, to run 51's (md5 of 1_synth.v, 2_floorplan.odb, 3_place.odb, 4_cts.odb,
5_1_grt.odb and 5_route.odb).

========================================  ===============  ===================================
stage                                     time (UTC)       result
========================================  ===============  ===================================
synthesis                                 15:21 to 15:23   50,537 cells in the flow's report
floorplan to placement                    15:23 to 15:43   utilization 46.38% at the start of
                                                           placement
clock tree                                15:43 to 15:56   as run 51
global route and repairs                  15:56 to 16:20   overflow 0; setup +0.623 ns, hold
                                                           +0.100 ns at ss on global-route
                                                           parasitics
trunk passes                              16:20 to 16:53   as run 51 (``54_reports/trunk_passes.txt``)
detailed route, trunk wires fixed         16:53 to 17:31   7 violations, 46 nets over the
                                                           antenna ratio
engineering-change stage                  17:31 to 19:05   7 markers to 0, 46 antenna nets to 0
                                                           (``54_reports/eco.txt``)
finish, hand-off views, own checks        19:05 to 19:36   see below
sign-off                                  19:36 to 20:51   SIGNOFF PASS, 29 passed
========================================  ===============  ===================================

Engineering-change stage: the rounds up to the clock round went as in run 51 (first round 7
markers to 0, cleaning passes 6 trunk nets with shapes beyond pin access to 4, clock round
refused at 0.517 ns of skew). The electrical round split the same 6 signal nets by a
repeater and put a clkbuf_16 after the ring node's hold-register gate
(``u_ring_node.u_hold_gate.u_icg``), whose net run 51's sign-off had failed; its trunk pass
left 0 router markers, and the pins over 90% of the slew limit at ss went from 18 to 0 (run
51: 10). Three diode rounds took the antenna nets from 46 to 2, 1 and 0 with 0 markers, as in
run 53's trial. The last cleaning and partner passes were refused (2 router markers each).

Project checks: clock report (``54_reports/clock_report.txt``) core_clk at ss 3.278 ns
insertion and 0.510 ns skew, tt 1.878 and 0.280 ns, ff 1.289 and 0.200 ns, 8,814 sinks. The
clock buffer brought ctl_clk's latest register (hs_wdata[0], behind the gate) from 2.297 to
1.914 ns at ss, and its spread from 1.121 to 0.739 ns. Power sources, floorplan check and
its fault, hand-off views and their check (210 port and 4 clock figures agree at ss, tt and
ff), hand-off fault, four-state reset, scan shift and the rules report's fault passed. The
rules report failed on its trunk class (``54_reports/rules_trunk_nets.txt``): 29 met1 or met2
shapes beyond pin access on 5 of 831 trunk nets, the same 5 nets as in run 51 (25 on
clock_trunk_clk, one on each of four clock_delay nets); no shape on a reserved track (43,377
met4 shapes), padding intact.

Sign-off (``54_reports/signoff.txt``)::

    SIGNOFF PASS oregano_dfr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

setup +0.931 ns (ss, ``ilv_req_ready`` to ``u_deinterleaver.queue_committed[3]``), hold
+0.042 ns (ff, ``lkp_line[1]`` to ``u_lookup.bank_k[2]``), removal +0.068 ns (shift, ff),
120.4 mW on the workload, static IR drop 0.83% (15.0 mV, VGND), DRC and LVS clean (drc 73
min), gatesim 24 items, mutants 90% and 85% (control), 48,971 cells as sign-off counts them.
The electrical check passes at every corner in both modes; the worst slew at ss is 0.390 ns
at an SRAM address pin, and the hold-register gate's net is no longer among the worst. The
clock check's ctl_clk port skew at ss went from 0.565 ns (run 51) to 0.445 ns. `make
signoff` then exits with an error, because the rules report failed on its trunk class.

The clone then moved to the commit of tag 1.5, which adds only the sign-off record that
``--record`` wrote (runs/signoff.csv) and changes no stage's inputs, and ``signoff run
signoff/oregano_dfr.toml --release -j 12 --out build/signoff/release`` ran on the same
build from 20:53 to 22:08::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS oregano_dfr: 30 passed; not applicable: frozen, rebuilt, levels, faults
