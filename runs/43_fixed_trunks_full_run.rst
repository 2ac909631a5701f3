Run 43: trunk wires fixed through the route, full run
=====================================================

Run 43 is ``make signoff SIGNOFF_FLAGS="--record -j 8"`` in a fresh clone of commit fc181a1
with an empty build folder and an empty home folder, started at 01:04:53 UTC. (A start of
the same command on commit 9e28d77 at 00:33 was stopped at its clock tree stage, before any
result, to take commit fc181a1; nothing of it was used.)

Commit fc181a1 holds the trunk nets' wires fixed through the route stage's detailed route
and through each engineering-change round, and its first round routes the route's markers
with only the trunk nets named in them routed (run 42's trial B).

Stages
------

====================================  ===============  =========================================
stage                                 time (UTC)       result
====================================  ===============  =========================================
synthesis to clock tree               01:05 to 01:41
global route and repairs              01:41 to 02:05   overflow 0
trunk passes                          02:05 to 02:34   shared pass, then 14 cleaning passes, none
                                                       left beyond pin access
detailed route, trunk wires fixed     02:34 to 03:06   117, 24, 22, 22, 9 violations; 903 trunk
                                                       nets fixed
engineering-change stage              03:07 to 03:51   0 router markers, 0 antenna nets
finish, hand-off, project's checks    03:51 to 04:15
sign-off                              from 04:15       stopped at 04:51 after routing failed
====================================  ===============  =========================================

The 9 markers of the detailed route are run 41's, net for net (``clock_delay_201_clk``
against ``net31914`` and eight more delay-chain nets against signal nets): the build repeats
exactly at 14 threads. The stage's summary (``43_reports/eco.txt``) is run 42's trial A
round for round (clock round: skew at ss 0.676 to 0.565 ns; electrical 21 to 0 pins; diode
rounds to 8 and 4, the third refused; gate round to 0), except for the first round, which
routed with only the nine marker nets' trunk wires routed: 9 to 0 markers.

Project's checks: clock report pass (ss 3.416 ns insertion, 0.564 ns skew; tt 1.931 and
0.301; ff 1.315 and 0.213); floorplan fault, rules fault, hand-off views and their faults,
four-state reset and scan shift pass; rules report FAIL on its trunk class, 205 met1 or met2
shapes beyond pin access on 24 trunk nets (run 40: 493; run 37: 3,354), its reserved-track
and padding classes clean (``43_reports/rules_trunk_nets.txt``: the count per net).

Sign-off (``43_reports/signoff_partial.txt``): 25 checks passed (lock, design, size, bench,
structure, equiv, coverage, crossings, gatesim, grid, power, placement, antenna,
parasitics, electrical, slack, corners, macros, exceptions, constrained, clocks, sdc, ir,
mutants, rtl); routing FAILED::

    FAIL  routing      4 of 6 items passed, 1468 s
            fail rules/Short/met3: 1 in .../routing/violations.txt: clock_branch_38_clk and clock_trunk_clk at 1694.410 1048.142 um
            fail shorts: 1 shorts: clock_branch_38_clk to clock_trunk_clk on met3 at 1694.410 1048.135 um

drc and lvs had not finished when the run was stopped at 04:51, to be continued with the fix
below (the short would fail lvs as well).

Diagnosis
---------

The short is the trunk passes'. Cleaning pass 14 routed the clock trunk's group again and
left 3 router markers (``43_reports/trunk_clean14_markers.rpt``: two met3 shorts between
``clock_branch_38_clk`` and ``clock_trunk_clk`` at (1694.26, 1048.07) and one met2 short of
the trunk with the pass's own obstruction). The passes ahead of the detailed route keep such
a group, since the detailed route of the whole block follows and repairs markers. With the
trunk wires fixed it does not: the router checks no fault between two fixed wires, so its
report showed only the 9 markers against signal nets, and the first engineering-change
round released only the nets named there. Run 41, whose second route released every trunk
wire, moved exactly these two nets (18 of its 25 shapes) and so repaired the short
unseen; run 42's trial B did not, and was not given to sign-off.

Fix (commit ec4ab83): the first engineering-change round routes the block once with every
trunk wire routed, whatever the route stage's markers, so that the router sees faults
between trunk nets too (run 41's route of the same database: 0 markers, 25 trunk shapes).
A finer fix, not made: route-mode passes that refuse a group whose markers are shorts
between trunk nets.

Trunk nets over the antenna ratio
---------------------------------

Of the 205 trunk shapes, 121 lie on the three trunk nets that diode round 1 gave diodes
(``clock_hub_25_clk`` 100, ``clock_hub_22_clk`` 17, ``core_tap_33_clk`` 4), whose wires the
round's router then laid again from the guides. ``check_antennas -net`` on run 43's
database after the trunk passes (``5_1_grt_trunks.odb``, before the detailed route) finds
the same three nets over the ratio already, each on met3 side area against 400:
``clock_delay_91/A`` on clock_hub_25_clk at 836.23, ``clock_repeater_22/A`` on
clock_hub_22_clk at 439.59, ``core_leaf_12/A`` on core_tap_33_clk at 596.11. The faults are
the passes' long met3 runs, so they can be repaired ahead of the detailed route, on the
passes' own wires, and the nets routed again in a trunk pass; that is not in the flow.

Continuation
------------

The clone moved to commit 4f49716 (eco.tcl changed; no input of an earlier stage changed)
and ``make signoff`` ran again in the same build from 04:51, so that only the
engineering-change stage and the stages after it ran again. This makes run 43 a stopped and
continued run, not a clean one, and it is no release.

The engineering-change stage of the continuation (``43_reports/eco_continued.txt``) ran 04:51
to about 05:40: the first round, with every trunk wire routed, took the 9 markers to 0; the
later rounds are the first run's, round for round (clock round: skew 0.676 to 0.565 ns at
ss; electrical 21 to 0 pins; diode rounds to 8 and 4, the third refused; gate round to 0).

After it, the project's checks of the continued build: clock report pass with the first
run's figures (ss 3.416 ns insertion, 0.564 ns skew); rules report FAIL on its trunk class,
223 shapes beyond pin access (the first run: 205; the 18 more lie on the two nets of the
short, clock_branch_38_clk and clock_trunk_clk, which the trunk round routed again, as in
run 41). Its sign-off began at about 06:15.

The continued build's sign-off ended at 07:14 with "SIGNOFF PASS oregano_dfr: 29 passed; not
applicable: frozen, rebuilt, levels, faults, record" (``43_reports/signoff_continued.txt``;
figures in ``43_reports/signoff_continued.csv``): routing 6 of 6, lvs 11 of 11, drc 3 of 3;
setup slack +0.826 ns, hold +0.050 ns; 118.13 mW. ``make signoff`` exited with an error for
the rules report's trunk class (223). Being stopped and continued, this build is no release.
