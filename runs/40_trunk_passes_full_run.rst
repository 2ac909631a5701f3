Run 40: full run with the trunk passes in the flow
==================================================

Run 40 is ``make signoff SIGNOFF_FLAGS="--record -j 8"`` in a fresh clone with an empty
build folder and an empty home folder. It was not one uninterrupted run:

- 19:47 UTC: started on commit bfe04b8, from synthesis to the global route (same inputs as
  run 39's global route; overflow 0, the final congestion report in ``make_part1.log``
  identical to run 39's).
- 20:54: its route stage stopped, because a command of this session that stopped run 39's
  trial passes also ended run 40's trunk session (a mistake, not a fault of the flow).
- The clone then moved to commit ef845e3, which takes the cleaning passes on the routed
  block out of the route stage (run 39) and leaves the stages before it with the same
  inputs. A first start on the intermediate commit f5ef9ae had rewritten the global route
  stage's content stamp (its script differed there); the stamp was written again from
  ef845e3's inputs and given its earlier time, so that the global route was not built a
  second time. The global route log was overwritten by that start, which was stopped within
  two minutes; ``5_1_grt.odb`` and ``5_1_grt_diodes.odb`` are those of 20:39 and 20:43.
- 21:09: ``make signoff`` continued from the route stage on commit ef845e3 and ran the
  route stage, the engineering-change stage, finish, the hand-off views, the project's own
  checks and sign-off.

So the figures below are of commit ef845e3's scripts; they are not one ``make signoff``
from a clean checkout in the sense of the release procedure.

Flow
----

=========================================  ====================  ====================
figure                                     run 37                run 40
=========================================  ====================  ====================
global route overflow, first / final       0 / 0                 0 / 0
trunk shapes beyond pin access, before     --                    0 (shared pass and
the detailed route                                               14 cleaning passes)
detailed route, violations                 0                     0
trunk shapes beyond pin access after it    --                    286
router antenna check, nets                 68                    60
clock round: latest, skew at ss            3.366 / 0.678 ns to   3.405 / 0.668 ns to
                                           3.366 / 0.561 ns      3.405 / 0.558 ns
electrical round                           21 to 0               21 to 0
diode rounds, antenna nets                 8, 5, 5 (refused)     9, 4, 4 (refused)
gate round, antenna nets                   0                     0
router markers after the stage             0                     0
=========================================  ====================  ====================

The passes ahead of the detailed route are in ``40_reports/pre_route_trunk_passes.txt``:
the shared pass, then 14 cleaning passes whose groups went 53, 22, 16, 5, 4, 3, 4, 2, 2, 1,
1, 1, 1 and 1 nets, the last the clock trunk (36 shapes to 0, 3 router markers, which the
detailed route repaired). The detailed route ran 36,038, 18,868, 14,555, 2,145, 116, 3, 1,
1 and 0 violations (32 min 27 s on 14 threads).

Project's own checks
--------------------

- clock report: pass at every corner; ``core_clk`` insertion and skew 3.404 / 0.556 ns at
  ss, 1.926 / 0.297 ns at tt, 1.312 / 0.209 ns at ff; SRAM clock pins 2.914 to 3.142 ns at
  ss.
- rules report: fail on its trunk class, 493 met1 or met2 shapes beyond pin access on the
  final database (927 trunk nets; run 37: 3,354), after 286 on the detailed route: the
  engineering-change rounds route the nets they touch again without the windows. 42,851
  met4 shapes, none on an open reserved track; padding intact.
- rules fault: fail. The faulty copy's report did not name the injected trunk wire,
  because the report listed only the first 50 trunk shapes and the real ones came first.
  The report now lists every shape (``flow/lib/rules_report.tcl``); the rules fault was
  then run again on run 40's final database (section below).
- floorplan check (9,116 checks, none failed; utilization 45.98% at the start of
  placement) and its fault, power feed points, hand-off views, hand-off check (210 port and
  4 clock figures agree at ss, tt and ff), hand-off faults, four-state reset, scan shift
  and the model checks: pass.

Sign-off (``--record``)
-----------------------

::

   SIGNOFF PASS oregano_dfr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

(run ended 00:05 UTC). Every check passed: routing 6 of 6, antenna, drc 3 of 3 (density
not checked), lvs 11 of 11, electrical 19 of 19, slack 48 of 48 (setup +0.829 ns at ss,
hold +0.050 ns at ff in shift mode and +0.083 ns at ff in func), clocks 16 of 16, power (118.12 mW), ir, grid, mutants,
coverage and the rest. Its record is ``40_reports/signoff.csv``; ``runs/signoff.csv``
stays release 1.3's (run 37), since run 40 is no release. ``make signoff`` exited with an
error for the rules report and the rules fault.

Rules fault again
-----------------

With the report listing every trunk shape, ``make rules-fault`` on run 40's final database
(``RULES_DB`` pointing at it) ended with "RULES FAULT PASS: the rules report fails on the
faulty database": the report names the reserved-track wire and the trunk's met2 wire.
