Run 41: trunk wires fixed through the detailed route (trial)
============================================================

Run 41 is a trial on run 40's database after the trunk passes (``5_1_grt_trunks.odb``,
no trunk shape beyond pin access), run by hand with ``41_reports/route_step.tcl`` in a
session of its own each time. It is not in the flow and no later stage or sign-off ran on
it.

1. The trunk nets' wires written again as fixed, then the detailed route as the flow runs
   it (eight iterations; here on 4 threads beside run 40, 1 h 22 min). It ended with 9
   violations, each a trunk net (``clock_delay_185_clk`` and eight other delay-chain nets)
   against a signal net (``41_reports/first_route_markers.rpt``). The rules report on
   that database: 0 trunk shapes beyond pin access.
2. The trunk wires written again as routed, and a second detailed route (6 threads). Its
   first attempt stopped at ``bank_l1[104]$_DFFE_PN0P_/RESET_B`` without an access point
   (DRT-1231), the pin at which run 39's cleaning passes had stopped, here with no
   obstruction in the block; the second attempt, with that pin's net (``net23958``)
   unrouted first, as the engineering-change stage does, ran 16, 16, 14 and 0 violations
   in 3 min 16 s. The rules report: 25 trunk shapes beyond pin access on 9 nets
   (``clock_branch_38_clk`` 16, ``clock_trunk_clk`` 2, seven delay-chain nets 1 each).

==========================================================  =============================
database                                                    trunk shapes beyond pin access
==========================================================  =============================
run 40, detailed route with the trunk wires routed          286
run 41, detailed route with the trunk wires fixed           0 (9 router markers)
run 41, then a second detailed route with them routed       25 (0 router markers)
==========================================================  =============================

Diagnosis
---------

With fixed trunk wires the detailed route cannot move them, so none gains met1 or met2;
the few places where a trunk wire blocks a signal's access (9 here, 29 in the earlier
trial of run 37's block) need the second route, which then moves only the trunk nets near
those markers. The stop at the RESET_B pin comes with a second detailed route on this
routed block, obstructions or not, so run 39's reading of its cleaning passes (a stop
caused by the obstructions and fixed wires) is corrected here: the pin stops any
incremental detailed route of this block, and unrouting its net, as the
engineering-change stage does, lets the route finish.

Next step that this supports (not run): in the route stage, the detailed route with the
trunk wires fixed, then a second one with them routed and the nets of pins without an
access point unrouted; and in the engineering-change rounds, the trunk wires fixed while
each round routes, since those rounds took run 40's count from 286 to 493. The class stays
open with five attempts in the pending list; this trial is the sixth and is not yet a flow.
