Run 42: engineering-change rounds with the trunk wires fixed (trials)
=====================================================================

Run 42 is three trials on run 41's first database, the detailed route of run 40's trunk
passes with the trunk wires fixed (9 router markers, 0 trunk shapes beyond pin access).
Each ran in a copy of the flow in a folder of its own, on 8 threads (4 for the second) beside
other work; none of them is a flow run, and no later stage or sign-off ran on them. The trunk
shapes are the rules report's (met1 or met2 shapes on clock nets above the leaves beyond
1.5 um of a pin of the net), counted with ``flow/lib/rules_report.tcl`` on each database.

Trial A: the engineering-change stage of commit 9e28d77
--------------------------------------------------------

The stage as commit 9e28d77 has it: a first round without change that routes the block
with every trunk wire routed, then every later round routed with the trunk wires fixed, and
routed once more with them routed only where that leaves markers (none did). The stage's
summary (``42_reports/eco_trial_rounds.txt``)::

    routed block: 9 router markers, 61 nets over the antenna ratio
    trunk round: 9 to 0 router markers, kept
    clock round: latest at ss 3.417 to 3.417 ns, skew 0.676 to 0.565 ns, 0 router markers, kept
    electrical round: 21 to 0 pins over 90% of their slew limit at ss, 0 router markers, 62 nets over the antenna ratio, kept
    round 1: 0 router markers, 8 nets over the antenna ratio, kept
    round 2: 0 router markers, 4 nets over the antenna ratio, kept
    round 3: 0 router markers, 4 nets over the antenna ratio, refused
    gate round: 0 router markers, 0 nets over the antenna ratio, kept

Every round routed clean with the trunk wires fixed; the stage took 52 minutes.

======================================  ==============================
database                                trunk shapes beyond pin access
======================================  ==============================
input (route with trunk wires fixed)    0
after the trunk round                   25 (on 9 nets, as in run 41)
after the clock round                   102
after the electrical round              102
after diode round 1                     223
after diode round 2 and the gate round  223
======================================  ==============================

Diagnosis: fixed wires hold; the shapes come from nets that a round routes again from
nothing. The clock round put 25 clkbuf_2 ahead of the inputs of early leaves and destroyed
the wires of the nets whose loads changed (core_tap_1136_clk 14 shapes afterwards,
core_tap_1146_clk 11, ...) and of the new nets (clock_trim_net32683 7, ...); the detailed
router routes them from their guides with the met1 and met2 of the pins' routing cells, as
it did every trunk net before the passes. Diode round 1 put diodes on three trunk nets over
the antenna ratio (``clock_hub_25_clk``, ``clock_hub_22_clk``, ``core_tap_33_clk``), whose
wires the router then laid again: clock_hub_25_clk alone has 100 shapes afterwards. Its
antenna fault is the met3 side-area ratio of the passes' long met3 run into the first
clkbuf_2 of a balance chain (``clock_delay_141/A``: 836.23 against 400, the antenna check
of that round's input).

Trial B: the trunk round of commit fc181a1
------------------------------------------

The first round as commit fc181a1 has it, in one session of ``flow/lib/eco_round.tcl``
(ECO_MODE trunks, 4 threads): the trunk wires fixed except those of the nine trunk nets
named in the route's markers. The route ran 14, 14, 12 and 0 violations (5 min 54 s) and
left 0 markers and 7 trunk shapes beyond pin access, one on each of seven of the nine
released delay-chain nets, each a met1 wire of 5.1 to 5.7 um between the chain's cells
(clock_delay_185_clk: (1808.88, 1061.92) to (1814.01, 1062.06)). With every trunk wire
routed (run 41, and trial A) the same route left 25, 18 of them on two nets outside the
markers (clock_branch_38_clk 16, clock_trunk_clk 2).

Trial C: delay buffers after the leaves (not in the flow)
---------------------------------------------------------

The clock round of trial A, on the same input (trial A's trunk round and its extraction),
with each delay buffer placed after the early leaf instead of ahead of it: the buffer, of the
leaf's own master (clkbuf_8 or clkbuf_16 here), drives the leaf's registers, and the leaf
drives only the buffer, so that the leaf's input net, a trunk net, keeps its wire
(``42_reports/output_side_trims.diff``). Same 25 leaves.

=====================================  ==========  ==========
clock round                            trial A     trial C
=====================================  ==========  ==========
skew at ss (extracted), before 0.676   0.565 ns    0.547 ns
latest register at ss                  3.417 ns    3.417 ns
router markers                         0           0
trunk shapes beyond pin access         102         76
=====================================  ==========  ==========

The 25 new nets from each leaf to its buffer are trunk nets routed from nothing, with 4 to 7
shapes each (clock_trim_net32661 7); the parent nets keep their wires.

What this supports (not run in a full build): delay buffers after the leaves, and the trunk
nets' antenna ratio repaired before the detailed route, on the passes' own wires (diodes
placed after the passes and those nets routed again in a cleaning pass), so that no
engineering-change round has to lay a trunk net again. Both are the
next step for the trunk class; run 43 is the full run of commit fc181a1 without them.
