Run 45: release 1.4
===================

Run 45 is one ``make signoff SIGNOFF_FLAGS="--record -j 8"`` in a fresh clone of commit
9ac7bdb with an empty build folder and an empty home folder, nothing stopped or continued
(07:29 to 12:29, beside the trials of runs 46 and 47 on 3 to 4 threads). It is the first
full run of two changes: the clock round's delay buffers after the early leaves (commit
168eea2) and diodes on the trunk nets over the antenna ratio right after the route stage's
trunk passes (commit 256bb6d). The clone then moved to the commit that adds the sign-off
record (runs/signoff.csv), which changes no stage's inputs, and ``signoff run
signoff/oregano_dfr.toml --release -j 8 --out build/signoff/release`` ran on the same build.

Sign-off (``45_reports/signoff.txt``)::

    SIGNOFF PASS oregano_dfr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

setup +0.857 ns, hold +0.051 ns, 118.3 mW, static IR drop 0.84%, drc 61 min. Every project
check passed but the rules report: power sources, floorplan check and its fault, clock
report (``45_reports/clock_report.txt``: core_clk at ss 3.426 ns insertion, 0.547 ns skew;
tt 1.936 and 0.301 ns; ff 1.319 and 0.212 ns), rules fault, hand-off fault and check (210
port and 4 clock figures agree at ss, tt and ff), four-state reset, scan shift, model
check.

Route stage (``45_reports/trunk_passes.txt``): the trunk passes left no trunk shape beyond
pin access ahead of the detailed route; the diode session put 4 diodes on 3 trunk nets and
their second pass 2 shapes to 0. The clock trunk's cleaning pass was again kept with three
markers (run 43's short between clock_trunk_clk and clock_branch_38_clk). The detailed route
with the trunk wires fixed left 10 markers (``45_reports/route_markers.rpt``); global route
overflow 0.

Engineering-change stage (``45_reports/eco.txt``): the first round took the 10 markers to 0
with every trunk wire routed; clock round skew at ss 0.668 to 0.548 ns; electrical round 20
pins to 0; diode rounds 59 antenna nets to 6 and 4, the gate round to 0; no marker left.

Rules report (``45_reports/rules_trunk_nets.txt``): trunk class 88 met1 or met2 shapes
beyond pin access on 31 of 925 trunk nets (run 43: 205; run 37, release 1.3: 3,354); no
shape on a reserved track; padding intact. The shapes sit on the nets that the first round
moved (clock_branch_38_clk 12, clock_trunk_clk 7), on the clock round's rewired nets
(clock_trim_net*, laid by the detailed router from the guides), and on core_tap_33_clk (8),
the one trunk net that the route stage's diode left over the ratio and a diode round took
up. Commit 922997a, after this run, routes those nets in trunk passes on the routed block
(runs 46 and 47); it is in no full run yet.

Release run, on the commit of tag 1.4 (the record commit, no stage input changed)::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS oregano_dfr: 30 passed; not applicable: frozen, rebuilt, levels, faults
