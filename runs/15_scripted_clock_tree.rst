Clock tree built by script to the leaves
========================================

Run 15 took run 14's placement (same scripts up to placement) into a new clone and ran
``make signoff`` there from the clock tree on, with the scripts of commit e6c7f5b and
``SIGNOFF_FLAGS="--record -j 12"``. Its global route was made by commit e93d0c4, whose
global route part is the same as e6c7f5b's; the stage's stamp was renewed by hand after
the detailed route settings changed, so that the global route was not run again.
Detailed routing ran on 14 threads.

Clock tree
----------

The tree is now built by script down to the leaves (specification, section Clock tree),
and the tree builder adds nothing. Register groups are cut where the register fields
have gaps, every clock gate gets leaves of its own, and the trunk's wire ends on nine
hub buffers at the centre, which drive 71 branches. The tree has 140 taps and 1,207 leaf
and tap buffers, and the balance step put in 683 clkbuf_2 delays and made 76 taps
smaller. On run 13's placement the same script gave a clock slew of at most 129 ps at tt
at every register and SRAM clock pin (1,827 pins over 130 ps before).

The project's clock report at the tree stage (placement estimate)::

  core_clk ss_100C_1v60  insertion 3.253 ns  skew 0.799 ns  FAIL (skew)
  core_clk tt_025C_1v80  insertion 1.878 ns  skew 0.471 ns
  core_clk ff_n40C_1v95  insertion 1.294 ns  skew 0.329 ns
  ctl_clk  ss_100C_1v60  insertion 1.853 ns  skew 0.375 ns

Run 13's tree (the tree builder's leaves below scripted taps) gave 3.721 ns and 1.025 ns
at ss at the same stage. The latest sinks at ss are the SRAM
clock pins of bank 2 and registers in the strips along the west and east edges, 1.2 to
2.1 mm from the centre, whose branch wires are long. A branch buffer at the centre
drives taps at x 3,090 to 3,190 um over 0.55 pF of wire, and after the diodes of the
global route stage its taps see 1.15 ns of slew at ss (core_tap_1180/A, the one
electrical miss of the stage). Branch buffers placed toward the far strips are the next
step.

Global route
------------

A first global route with the old order of repairs (timing repair ahead of the antenna
diodes) ended with setup -0.928 ns and hold -0.167 ns: 3,484 diodes, 489 of them on clock
nets, and their legalization undid the timing repair's +0.054 ns. The stage now repairs
timing last. Run 15's global route:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 14
     - Run 15
   * - after the clock tree, WNS / TNS / hold (ns)
     - +0.029 / 0.000 / +0.037
     - +0.053 / 0.000 / +0.050
   * - global route overflow
     - 0
     - 0
   * - before repair, WNS / hold (ns)
     - -0.694 / +0.018
     - -0.467 / -0.030
   * - after repair, WNS / TNS / hold (ns)
     - -0.242 / -0.581 / +0.032
     - +0.039 / 0.000 / +0.052
   * - diodes, nets still over after five passes
     - 3,252, 10
     - 3,579, 9

Detailed route
--------------

On 14 threads the router's violations went 42,923, 21,534, 21,002, 997, 702, 565, 539 and
513 over its eight iterations, in about 50 minutes. Of the 513, 502 touch an SRAM or its
obstruction (297 met4 spacing, 149 met3 spacing, 62 met4 shorts), as in runs 13 and 14;
the 216 violations of run 14 around the centre of the core are gone (11 outside the
SRAMs). The stage saved its database and then put in 233 diodes on the 98 nets still
over the antenna limit, and the second routing pass stopped with DRT-1231 on SRAM
``dout1`` pins of banks 4 and 5 and of the 32-bit slot memory, as in run 14 but without
the second legalization. The stage now ends after the router (commit f14b353). For this
run, 5_route.odb was written from the saved database by the stage's last commands
(``check_antennas``, the routed-nets check and ``save_stage``), the stamps of the two
routing stages were renewed by hand, and ``make finish`` ran the empty
engineering-change stage, fill and GDS.

Own checks
----------

Run after ``make handoff``, side by side with the sign-off run:

.. list-table::
   :header-rows: 1
   :widths: 24 14 62

   * - Check
     - Result
     - Figures
   * - power feed points
     - pass
     - the configuration's 78 points equal the floorplan's
   * - floorplan check
     - pass
     - 8,975 checks; 46.01% at the start of placement, 47.09% on the timed placement
   * - clock report
     - fail
     - core_clk ss 3.341 ns insertion, 0.974 ns skew; tt skew 0.623 ns; ff 0.459 ns
   * - rules report
     - fail
     - 4,724 met1 or met2 shapes on 1,134 clock nets above the leaves, 424 met4 shapes on
       reserved tracks, padding intact
   * - rules report fault
     - pass
     - the report fails on a wire put on a reserved track
   * - four-state reset
     - pass
     -
   * - scan shift
     - pass
     - eight chains on the routed netlist
   * - model checks
     - pass
     -

Sign-off
--------

``signoff run signoff/oregano_dfr.toml --out build/signoff/oregano_dfr --record -j 11``
on the routed block. Gate-level simulation, power and IR drop ran for the first time,
with the bus ports whole, and passed. Each had a pending row from run 13 that now names
nothing, which the run counts as a failure of the check; those rows are removed. Static IR drop is 0.52% on each rail with the feed points at the
met5 strap ends on the west and east edges, at 0.12 W.

.. list-table::
   :header-rows: 1
   :widths: 16 10 74

   * - Check
     - Result
     - Figures
   * - lock, design, size, bench, structure, equiv, coverage, rtl, mutants
     - pass
     - bench 13 of 13 items; mutants 28 of 30 and 16 of 20 in control logic
   * - gatesim, power, ir
     - pass
     - each counted failed for its stale pending row (now removed); IR drop 0.52% per rail
   * - placement, crossings, grid, parasitics, macros, exceptions, constrained, sdc, corners
     - pass
     -
   * - antenna
     - open
     - 98 nets, worst ratio 725.86 against 400 on met1
   * - electrical
     - open
     - 173 pins over 0.75 ns at ss (31 tap inputs, 134 diodes, 8 signal buffers), 38 at tt,
       worst core_tap_1180/A 1.261 ns; capacitance met
   * - clocks
     - open
     - clock slew met; port skew 0.621 ns at ss against 0.5, 12 of 156 port registers
   * - slack
     - open
     - setup -0.534 ns at ss (18 endpoints, one demapper path); removal -0.015 ns in shift
       at ff (ring_out_valid); hold met
   * - routing
     - open
     - 4 shorts, 450 rule violations at the SRAM pins
   * - lvs
     - open
     - 4 shorts, the router's
   * - drc
     - open
     - 6 m4.2 spacing faults (35 faults in run 13)

The run took about an hour, most of it in KLayout's DRC deck, and ended ``SIGNOFF FAIL
oregano_dfr (not signed off): 19 passed; failed: gatesim, power, ir; open: routing,
antenna, drc, lvs, slack, clocks, electrical``. The recorded figures are in
runs/signoff.csv (setup slack -0.534 ns, hold and removal slack -0.015 ns, power
119.6 mW), and runs/15_reports/ holds excerpts: the sign-off summary, the worst setup
path at ss, the global route's congestion, the clock report and the rules report. They
were cut from the run's logs and reports by grep and awk (the check lines of the sign-off
log, the first path of timing/func/ss_100C_1v60/setup.rpt, the global route log's final
congestion table, and the summary lines of the two own reports).

Next
----

The SRAM pin access, the diode pass after routing and the empty engineering-change stage
hold the layout misses; branch buffers toward the far strips would take the clock skew,
port skew and the clock slew misses; the demapper's three crossings of the block hold
the setup miss.
