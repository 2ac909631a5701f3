First routed block and its sign-off run
========================================

The netlist of the frozen RTL (47,359 cells from synthesis) was taken through
the whole flow with the floorplan of runs 11 and 12 and the macros' top edges
0.3 um above a routing cell boundary, with the scripts of commit f97b711:
``make finish`` and ``make handoff`` in one build folder, four threads and
eight for detailed routing. The whole ``signoff run`` followed (``--record``,
``-j 10``), with the project's own checks beside it.

Global route
------------

The global route ended with no overflow, the first time for this block::

  Layer   Resource  Demand   Usage   Max H / Max V / Total Overflow
  met1    909023    231604   25.43%  0 / 0 / 0
  met2    943754    179277   19.00%  0 / 0 / 0
  met3    805985    126230   15.66%  0 / 0 / 0
  met4    358492     33505    9.35%  0 / 0 / 0

After its repair, timing on global route parasitics was WNS -0.216 ns (one
path: bank 4's port 0 read into the table manager's read register, a
half-cycle path from the SRAM's falling-edge output) and hold +0.029 ns. The
lookup return kept +5.71 to +7.14 ns of slack from every bank. Antenna repair
put in 249 diodes, whose legalization broke the padding of three neighbours
(DPL-0033 in a first attempt); the stage now legalizes again inside an
incremental global route.

Detailed route
--------------

The router's violations fell from 42,137 after the first iteration to 3,364
after the fourth and then stayed near 500 (598, 552, 546, 506, 501, 472),
five minutes an iteration. A first attempt with 64 iterations was stopped at
the tenth, and the stage now ends there. Of the last report's 472, all were on
met3 and met4 at the SRAM pins (``dout0``, ``dout1``, ``din0``), spacing and
shorts against the macros' own obstructions. The macros' y origins, moved off
the placement rows to put the top edges just above a routing cell boundary,
lie 0.32 to 0.48 um off the 0.68 um met3 track grid, where the rows had kept
them on it; that is the likely cause, and the next floorplan keeps both
grids. After the diode pass (351 diodes, 14 nets still over) a second routing
pass of three iterations left 965 violations, 749 of them at the SRAM pins::

  Viol/Layer        met1   met2   met3   met4
  Metal Spacing        2      2    150    588
  Short                7      3     25    181

Clock tree
----------

The project's clock report on the routed block, with extracted wires::

  core_clk ss_100C_1v60  insertion 3.722 ns  skew 1.148 ns  FAIL (3.5, 0.6)
  core_clk tt_025C_1v80  insertion 2.272 ns  skew 0.757 ns  FAIL (skew)
  core_clk ff_n40C_1v95  insertion 1.658 ns  skew 0.604 ns  FAIL (skew)
  ctl_clk  ss_100C_1v60  insertion 1.885 ns  skew 0.406 ns

At ss 6,188 of the 8,264 sinks lie between 2.5 and 2.9 ns and 17 at 3.5 to
3.7 ns, the latest u_slot_buffer.older[3]. On the database after the tree
(estimate from placement) the 31 latest sinks sat under two register taps of
the west half whose groups spread along the table array.
Sign-off's clocks check also finds a clock slew of 739 ps at tt on the same
late sinks (1,217 of 8,393 clock pins over 150 ps).

Sign-off
--------

``signoff run signoff/oregano_dfr.toml --record -j 10`` on the routed block
took 71 minutes, most of it in KLayout's DRC deck, and ended
``SIGNOFF FAIL oregano_dfr (not signed off): 19 passed; failed: gatesim,
routing, antenna, power, ir, drc, lvs, slack, clocks, electrical``. Its
figures are in runs/signoff.csv.

.. list-table::
   :header-rows: 1
   :widths: 16 10 74

   * - Check
     - Result
     - Figure
   * - lock, design, size, structure, bench, equiv, coverage, crossings, placement,
       grid, macros, parasitics, corners, mutants, exceptions, constrained, sdc, rtl
     - pass
     - coverage 99.3% lines and 98.8% branches; mutants 28 of 30 and 16 of 20; equiv
       compared with scan_en at 0
   * - slack
     - fail
     - setup -0.427 ns at ss in func, 16 of 17,502 endpoints, 2.567 ns in all; removal
       -0.743 ns in shift at ss (core_rst_n into the core reset synchronizer); hold met
   * - electrical
     - fail
     - 1,495 pins over the slew limit at ss, worst an SRAM address pin (1.406 ns against
       the SRAM view's 0.04 ns); 30 SRAM dout0 pins over 27.56 fF
   * - clocks
     - fail
     - clock slew 739 ps at tt against 150 ps, 1,217 of 8,393 clock pins
   * - antenna
     - fail
     - 14 nets, worst ratio 505.66 against 400
   * - routing
     - fail
     - 6 shorts and 467 rule violations, mostly met3 and met4 at the SRAM pins
   * - lvs
     - fail
     - 5 shorts, the router's
   * - drc
     - fail
     - 35 faults outside the SRAMs (27 m4.2 and 4 m4.1 at the SRAM pins, and the
       router's shorts); density not checked
   * - gatesim, power, ir
     - error
     - the synthesized and final netlists lack the RTL's bus ports (tone_line,
       tone_index, scan_in, scan_out and 14 more), which the synthesis script splits into
       bits, so the bench cannot be bound to them and no activity, power or drop follows

Own checks
----------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - power feed points
     - pass
   * - floorplan check
     - 8,974 checks, 1 failed: utilization 47.09% on the timed global placement,
       which already holds the buffers of the placer's timing repair; the floorplan's
       own figure is 46.01%, and the untimed placement of CI gives 46.0%
   * - clock report
     - fail, figures above
   * - rules report
     - fail: 3,496 met1 or met2 shapes beyond pin access on 356 trunk nets (the
       tree builder's inner nets, which the router took down to met1 and met2), 457
       met4 shapes on reserved tracks, 8 cells without their padding (diodes of the
       last antenna pass)
   * - rules report fault
     - pass: the report names the wire put on a reserved track in a copy
   * - four-state reset
     - pass
   * - scan shift, all eight chains, on the routed netlist
     - pass
   * - model self-checks
     - pass
   * - hand-off views
     - written: GDS, abstract LEF, netlist, SDC, SPEF, pin order, Liberty at three
       corners

Not run
-------

No ECO was made on the routed block, and ``make signoff`` was not run from a
clean checkout in this run; the stages were run by ``make finish`` and
``make handoff`` with two restarts of the route stages in the same build
folder (the changes to the stage scripts are in the commits named above).
