Release 1.1
===========

Run 29 is the release run of release 1.1: a fresh clone of commit f11e414 with an empty
build folder, with

::

   make signoff SIGNOFF_FLAGS="--record -j 8"
   signoff run signoff/oregano_dfr.toml --release -j 8 --out build/signoff/release

started at 17:50:49 UTC. ``make signoff`` ran every stage from synthesis to GDS, the
hand-off views, the project's own checks and the whole sign-off run, and ended at
20:08:57 UTC (2 h 18 min; the flow to GDS 1 h 21 min, during part of which the detailed
route of run 30 shared the machine before it was held). ``signoff run
signoff/oregano_dfr.toml --release`` then ran on the same build and ended at 20:45:18
UTC (36 min), 2 h 54 min after the start.

Against release 1.0 (run 26, commit 3de8b4a) the commit carries the repairs after the
final diodes in a session of their own, a hold margin of 0.1 ns in the global route
stage's repairs, the engineering-change stage's diodes on the routed block, and metal fill
on met1 to met3 (runs 27 and 28). The floorplan, placement and clock tree are those of
runs 24 and 26, made again by the same scripts; the global route stage gave the same
figures as run 28's check of commit f11e414 on the same clock tree database.

Flow
----

=====================================  ====================  ====================
figure                                 run 26                run 29
=====================================  ====================  ====================
global route stage, setup / hold       +0.466 / +0.043 ns    +0.530 / +0.101 ns
global route overflow, first / final   0 / 0                 0 / 0
detailed route, violations             506                   510
router antenna check, nets             127                   130
engineering-change rounds, markers     --                    508, 507
engineering-change rounds, antennas    --                    31, 22
metal fill, met1 / met2 / met3         none                  19,799 / 376,891 / 512,584
=====================================  ====================  ====================

The first engineering-change round stopped once at the dout1[27] pins of table banks 0 and
2 (DRT-1231), whose nets then lost their wires and were routed in the next attempt; the
second round destroyed them again before its route and did not stop.

Project's own checks
--------------------

- power feed points, floorplan check (9,105 checks), floorplan fault, rules fault, hand-off
  fault, four-state reset, scan shift through all eight chains and the model checks: pass.
- hand-off check: every view passes, and the models agree with the block in 210 port and 4
  clock figures at ss and at ff. At tt the model's earliest ``core_clk`` arrival is 1.618 ns
  against the block's 1.625 ns, 7 ps beyond the bound of 5 ps (at ff, 5 ps, within it);
  the cause was not looked into.
- clock report: fail. ``core_clk`` at ss insertion 3.543 ns (limit 3.5) and skew 0.636 ns
  (limit 0.6); tt 2.042 / 0.370 ns; ff 1.407 / 0.260 ns (run 26: 3.564 / 0.678 ns at ss).
- rules report: fail on its trunk class, 3,556 met1 or met2 shapes on 868 clock nets above
  the leaves, short pieces at the clock buffers' pins. No block shape lies on an open
  reserved track, and the padding is intact.

Sign-off
--------

::

   SIGNOFF FAIL oregano_dfr (not signed off): 24 passed; failed: slack; open: routing,
   antenna, drc, electrical

- slack: every item passes, setup +0.847 ns at ss and hold +0.042 ns at ff in shift, but the
  check fails on the pending row for slack, which nothing fails under any more; the row
  goes with this record (run 26: hold -0.023 ns, setup +0.441 ns).
- electrical: slew over 0.75 ns at 10 SRAM input pins at ss in both modes, worst bank 5
  ``din0[4]`` at 0.848 ns and bank 1 ``addr0[3]`` at 0.845 ns; none at tt or ff, and no
  capacitance miss (run 26: 34 pins at ss, worst 2.032 ns).
- antenna: 22 nets over the ratio, 21 of them SRAM inputs reached by long met4 runs (run
  26: 127).
- routing: 451 rule markers, every one at an SRAM pin edge (run 26: 458).
- drc: 23 faults, 20 of m4.1 at the 1024x8's west edge and 3 of m4.2 at the east edges of
  two banks and of the 1024x8; ``gds/wires`` passes with the metal fill; density was not
  checked.
- lvs: pass.
- power 117.1 mW from the workload's activity; static IR drop 0.63% on VPWR and 0.83% on
  VGND; clocks (port skew at ss 0.272 ns, clock slew at tt 103.5 ps), corners, parasitics,
  placement, grid, macros, gate-level simulation, mutants, equivalence, crossings, coverage
  and bench: pass.

With ``--release``:

::

   SIGNOFF FAIL oregano_dfr (not signed off): 25 passed; failed: routing, antenna, drc,
   slack, electrical

The pending rows do not count there, and the figures agree with the record that the
first sign-off run wrote (runs/signoff.csv, committed from this run). Slack fails there on
the same stale pending row as above; every timing item passes.

Excerpts: runs/29_reports/ (sign-off summary and fail lines, worst paths, clock report,
rules report, routes, SRAM input pins), and runs/layout.png.
