Run 46: trunk passes on the routed block in the engineering-change stage (trials)
=================================================================================

Run 46 is trials on run 43's engineering-change stage: its first round's database
(``eco/trunks.odb``, commit fc181a1's route with every trunk wire routed once, 25 trunk shapes
beyond pin access) and that round's extraction. Each trial ran the procedures of
``flow/oregano_dfr/eco.tcl`` by hand (the drivers are in ``46_reports``) in a copy of the flow
in a folder of its own, on 4 threads (3 for the joint trial) beside run 45; none of them is a
flow run, and no later stage or sign-off ran on them. The trunk shapes are the rules report's
(``flow/lib/rules_report.tcl`` on each database; ``46_reports/trunk_shapes.txt``).

Cause
-----

In run 43 the final block had 205 trunk shapes beyond pin access, and run 42's trials showed
where they come from: nets that a round routes from nothing. The detailed router lays them
from their guides over the met1 and met2 of the pins' routing cells, as it did every trunk net
before the trunk passes (run 37: 3,354). The clock round rewires 25 leaves (its delay buffers)
and the diode rounds change trunk nets' pins; the first round, which routes every trunk wire
so that faults between two fixed trunk wires are seen (run 43's short), moves a few trunk nets
onto met1 and met2 (25 shapes, 16 of them on clock_branch_38_clk).

Until now the passes ran only ahead of the detailed route: in run 39 a cleaning pass on the
routed block stopped at a pin without an access point, which run 41 showed to be that pin's
on that block, not the passes'.

Trial 1: the clock round with a trunk pass
------------------------------------------

The clock round of commit 9ac7bdb, and the same round with the change of this run: the trunk
nets that the round leaves without wires are saved, routed in a trunk pass of their own
(``flow/lib/trunk_session.tcl``, mode shared: met1 and met2 closed outside every trunk pin's
window, every other wire held fixed, the other unrouted nets left out), and the round's
detailed route follows with the trunk wires fixed.

==================================  ===============  ====================
clock round                         commit 9ac7bdb   with the trunk pass
==================================  ===============  ====================
trunk nets routed in the pass       --               25, 0 router markers
router markers after the round      0                0
skew at ss, extracted               0.547 ns         0.547 ns
latest register at ss               3.417 ns         3.417 ns
trunk shapes beyond pin access      76               25
of them on the 25 rewired nets      51               0
==================================  ===============  ====================

The pass on the routed block (60,420 routed nets held fixed) found an access point for every
pin and took 6 min 43 s of routing on 4 threads.

Trial 2: cleaning passes on the routed block
--------------------------------------------

``flow/lib/trunk_passes.tcl`` in mode clean on trial 1's result, a group kept only if its
shapes fall and it leaves no more markers than the input had (0)
(``46_reports/cleaning_passes.txt``)::

    cleaning pass clean1: 9 trunk nets with shapes beyond pin access; a group of 8 routed again, 0 router markers, its shapes beyond pin access 23 to 0, kept
    cleaning pass clean2: 1 trunk nets with shapes beyond pin access; a group of 1 routed again, 3 router markers, its shapes beyond pin access 2 to 0, refused

The second pass's markers (``46_reports/partner_pass1_markers.rpt``, the same three in
trial 3's first pass): one met2 short of clock_trunk_clk against the pass's own obstruction,
a 1.67 um met2 jog within 1.5 um of one of its pins but outside that pin's 1.4 um window,
which is gone after the pass; and two met3 spacing faults against clock_branch_38_clk's fixed
wire at clock_trunk_clk's pin clock_delay_10/A. The route stage's cleaning pass of that net
met the same two (run 43's ``trunk_clean14_markers.rpt``, as a short).

Trial 3: partner passes
-----------------------

``flow/lib/eco_trunks.tcl`` (new): the trunk nets left with shapes beyond pin access routed
again together, markers against the pass's obstructions not counted; where a pass is refused
for markers against other trunk nets, those nets (partners) join the group and it routes
again (``46_reports/partner_passes.txt``)::

    faults: trunk pass 5_2_eco_faults_joint1 for clock_trunk_clk: shapes beyond pin access 2 to 0, 2 router markers besides the obstructions, partners: clock_branch_38_clk, refused
    faults: trunk pass 5_2_eco_faults_joint2 for clock_branch_38_clk, clock_trunk_clk: shapes beyond pin access 2 to 0, 0 router markers besides the obstructions, partners: none, kept

The rules report on the result: 928 trunk nets, 0 met1 or met2 shapes beyond pin access,
0 shapes on a reserved track, padding kept (``PASS trunk layers, reserved tracks and
padding``). A one-off script before it (``46_reports/joint_trial.tcl``) gave the same for
the two nets.

Change
------

Commit after this record: every round whose change leaves trunk nets without wires, or
changes a trunk net's pins, routes them in a trunk pass before its detailed route; after the
first round and after the gate round, cleaning passes and partner passes route the trunk nets
with shapes beyond pin access again, kept only if they add no net over the antenna ratio.
The diode and gate rounds' path (a trunk net whose pins changed) was not among these trials;
run 47 runs the whole stage on run 43's route.
