Runs
====

Each run that decided something has a record beside this table. Timing is at
ss_100C_1v60 with 5% derates (10% on the SRAMs, whose view is typical only, so
every figure that involves them is an estimate) and ideal clocks until the
clock tree is built. WNS and TNS are setup figures of the functional mode.

===  ===============================  ==============================  ========  ========  =========  ========  ====  ===============
run  netlist                          stage reached                   WNS (ns)  TNS (ns)  hold (ns)  overflow  DRC   core area (um2)
===  ===============================  ==============================  ========  ========  =========  ========  ====  ===============
01   early, three units placeholders  floorplan, supply check failed  --        --        --         --        --    6,761,343
02   early, three units placeholders  global placement, repair timed  --        --        --         --        --    6,761,343
03   46,888 cells                     global placement, stopped       --        --        --         --        --    --
03   46,709 cells, no timing in gpl   placement                       -1.348    -14.727   +0.358     --        --    7,091,804
04   46,709 cells                     placement                       +1.210    0.000     +0.296     --        --    7,091,804
06   45,843 cells, no timing in gpl   placement                       +0.127    0.000     +0.380     --        --    7,073,937
07   45,843 cells                     placement                       +0.497    0.000     +0.304     --        --    7,073,937
09   45,843 cells                     global route, first pass only   --        --        --         38,485    --    7,073,937
10   45,843 cells (scratch copies)    clock tree trials               --        --        --         --        --    7,073,937
11   45,843 cells, no timing in gpl   global route, first pass only   --        --        --         14,423    --    7,073,937
12   47,359 cells                     global route, 50 iterations     +0.054    0.000     +0.032     577       --    7,110,663
12   47,359 cells, top edges 0.8 um   global route, 50 iterations     +0.062    0.000     +0.039     764       --    7,110,663
13   47,359 cells, top edges 0.3 um   routed, GDS, sign-off run       -0.427    -2.567    met        0         965   7,110,663
14   47,359 cells, pins on track      routed, stopped in diode pass   -0.242    -0.581    +0.032     0         486   7,110,663
15   47,359 cells, tree to leaves     routed, GDS, sign-off run       -0.534    -2.563    met        0         513   7,110,663
16   47,359 cells, clean checkout     routed, GDS, sign-off run       -0.534    -2.563    met        0         513   7,110,663
17   47,359 cells, hubs per area      routed, GDS, sign-off run       -0.410    -1.268    -0.007     0         525   7,110,663
18   47,359 cells, SRAMs rotated      global route, stopped           +1.208    0.000     +0.050     66        --    7,110,663
19   47,359 cells, review fixes       global route, stopped           +1.057    0.000     +0.051     469       --    7,110,663
20   47,359 cells, rows off macros    routed, GDS, sign-off in part   +1.006    0.000     +0.014     0         1257  7,110,663
21   47,359 cells, edge strips        detailed route, stopped         --        --        --         0         5288  7,110,663
22   47,359 cells, macros 0.25 um E   detailed route, trial           --        --        --         49        539   7,110,663
23   SRAM nets of run 20 only         detailed route, trials          --        --        --         --        547   7,110,663
24   47,359 cells, clean checkout     routed, GDS, sign-off run       +0.696    0.000     +0.036     0         507   7,110,663
25   47,359 cells, clock balance      detailed route, trial           +0.466    0.000     +0.032     0         518   7,110,663
26   47,359 cells, release 1.0        routed, GDS, sign-off run       +0.441    0.000     -0.023     0         506   7,110,663
27   47,359 cells, repairs (trial)    global route, stopped           --        --        --         --        --    7,110,663
28   47,359 cells, repairs, diodes    routed, GDS, sign-off run       +0.741    0.000     -0.012     0         504   7,110,663
29   47,359 cells, release 1.1        routed, GDS, sign-off run       +0.847    0.000     +0.042     0         507   7,110,663
30   47,359 cells, taps clkbuf_8      routed, GDS, clock report       --        --        --         0         508   7,110,663
31   47,359 cells, SRAM input bufs    routed, GDS, sign-off run       +0.788    0.000     +0.058     0         505   7,110,663
32   47,359 cells, release 1.2        routed, GDS, sign-off run       +0.830    0.000     +0.034     0         505   7,110,663
33   run 32's global route, trials    detailed route, trials          --        --        --         0         0     7,110,663
34   47,359 cells, clean checkout     clock tree, stopped             --        --        --         --        --    7,110,663
35   47,359 cells, clean checkout     clock tree, stopped             --        --        --         7         --    7,110,663
36   47,359 cells, clean checkout     routed, GDS, sign-off run       +0.864    0.000     +0.077     0         0     7,110,663
37   47,359 cells, release 1.3        routed, GDS, sign-off run       +0.864    0.000     +0.077     0         0     7,110,663
38   47,359 cells, trunk pass trials  global route, trunk nets only   --        --        --         0         2     7,110,663
39   47,359 cells, trunk passes       detailed route, trials          --        --        --         0         0     7,110,663
40   47,359 cells, trunk passes       routed, GDS, sign-off run       +0.829    0.000     +0.050     0         0     7,110,663
41   run 40's trunk passes, trial     detailed route, trunks fixed    --        --        --         --        0     7,110,663
42   run 41's fixed route, trials     engineering-change rounds       --        --        --         --        0     7,110,663
43   47,359 cells, trunks fixed       routed, GDS, sign-off failed    --        --        --         0         1     7,110,663
44   run 43's trunk passes, trial     trunk passes, diodes            --        --        --         --        0     7,110,663
45   47,359 cells, release 1.4        routed, GDS, sign-off run       +0.857    0.000     +0.051     0         0     7,110,663
46   run 43's first round, trials     engineering-change rounds       --        --        --         --        0     7,110,663
47   run 43's route, trial            engineering-change stage        --        --        --         --        0     7,110,663
48   50,537 cells, mended RTL         clock tree, stopped (GRT-0232)  +1.246    0.000     +0.300     78        --    7,110,663
49   run 48's placement, trials       clock tree, global route        --        --        --         78 / 0    --    7,110,663
50   50,537 cells, slot channel kept  detailed route, stopped in ECO   +0.623    0.000     +0.100     0         7     7,110,663
51   50,537 cells, mended RTL         routed, GDS, sign-off failed    +0.932    0.000     +0.042     0         0     7,110,663
52   run 50's route, ECO 8 threads    engineering-change, crashed     --        --        --         --        0     7,110,663
53   run 51's block, clock buffer     engineering-change trial        --        --        --         --        0     7,110,663
54   50,537 cells, release 1.5        routed, GDS, sign-off run       +0.931    0.000     +0.042     0         0     7,110,663
===  ===============================  ==============================  ========  ========  =========  ========  ====  ===============

Run 05 records how the floorplan check was seen to fail, and run 08 the scan shift
and four-state reset checks. Run 09 is the first global route; it was stopped in rip-up, and
the overflow is the first pass's. Run 10 records the clock tree trials. Run 11 records the
floorplan steps that cleared the channels of the table array, judged by the first pass on
untimed placements of the earlier netlist. Run 12 records the clock tree stages and the two
global routes that kept overflow at the macros' top edges, with WNS and hold after the
clock tree's repair. Run 13 is the first routed block and its sign-off run; its WNS, TNS and
hold are sign-off's (ss, func), and its DRC count is the router's last. Run 14 is a
``make signoff`` from a clean checkout that stopped in the diode pass after detailed
routing; its timing is the global route's. Run 15 took run 14's placement through the
scripted clock tree to GDS and the whole sign-off run; its WNS, TNS and hold are
sign-off's. Run 16 is one ``make signoff`` from a clean checkout to the end of the
sign-off run, with the same figures as run 15. Run 17 took run 16's placement through a
new clock tree to the whole sign-off run; its WNS, TNS and hold are sign-off's. Run 25 took run 24's placement through a
clock balance on global-route parasitics and a final full global route to the detailed
route; its WNS and hold are the global route stage's. Run 26 is the release run of release 1.0,
one ``make signoff`` from a clean checkout of commit 3de8b4a; its WNS, TNS and hold are
sign-off's. Run 27 tried repairs after the final diodes and stopped in the global route
stage. Run 28 took run 27's clock tree database through the repairs after the final diodes,
the diodes on the routed block and the metal fill to the whole sign-off run; its WNS, TNS
and hold are sign-off's, and its DRC count is the router's after the engineering-change
stage. Run 29 is the release run of release 1.1, one ``make signoff`` from a clean checkout
of commit f11e414; its WNS, TNS and hold are sign-off's and its DRC count is the router's
after the engineering-change stage. Run 30 built the clock tree of run 29's placement again
with no tap weaker than a clkbuf_8 and took it to GDS and the clock report, without
sign-off. Run 31 is a ``make signoff`` in a fresh clone that ran to the detailed route at
commit 81f8639 and went on from there at commit c430ff2, whose changes lie in the later
stages only; its WNS, TNS and hold are sign-off's and its DRC count is the router's after
the engineering-change stage. Run 32 is the run of release 1.2, a ``make signoff`` in a
fresh clone that ran to the detailed route at commit 84b23e9 and went on from there at
commit c5e897a, whose change lies in the engineering-change stage only; its WNS, TNS and
hold are sign-off's and its DRC count is the router's after the engineering-change stage.
Run 33 routed run 32's global route again with the SRAMs moved and met5's tracks changed, as
trials of the SRAM pin edges; its DRC count is trial e3's. Run 34 (commit 779eb80) was
stopped in the clock tree stage when a trial showed that its engineering-change stage could
not pass. Run 35 (commit 2c4ce8d) was stopped in the clock tree stage; its overflow is that
of a global route of its placed block in a session of its own. Run 36 is a ``make signoff``
from a clean checkout of commit a133909, nothing stopped or continued; its WNS, TNS and hold
are sign-off's and its DRC count is the router's after the engineering-change stage.
Run 37 is the run of release 1.3, a ``make signoff`` from a clean checkout of commit
0e96c0f, nothing stopped or continued; its WNS, TNS and hold are sign-off's and its DRC
count is the router's after the engineering-change stage.
Runs 18 to
20 are the rotated floorplan: run 18 and run 19 stopped on the overflow of their first
global route, and their WNS and hold are the clock tree stage's. Run 20 was routed to GDS
and went through every layout and timing check of sign-off but drc and lvs; its WNS and
hold are sign-off's. Run 21 routed run 20's global route again with blockages over the
SRAMs' edge strips and was stopped in its sixth iteration; its DRC count is the fifth's.
Run 22 moved run 20's SRAMs by a quarter micron and routed the first global route without
repairs, as a trial of the pin edges only. Run 23 routed the SRAM nets of run 20's global
route alone, with the SRAMs at several phases and with a changed abstract; its DRC count is
that of the floorplan rule of commit d25194c after five iterations. Run 24 is a ``make
signoff`` from a clean checkout of commit 690eec3, whose sign-off run was started again in
a run of its own; its WNS, TNS and hold are sign-off's.

Run 38 rebuilt commit 1dae45b to the global route and routed the clock nets above the
leaves alone, in trials of a pass of their own; its DRC count is the router's markers after
that pass in its trial v2, with no other net routed.

Run 39 rebuilt the global route of commit bfe04b8 and ran its route stage, the trunk nets'
passes ahead of the detailed route and the detailed route; its DRC count is the detailed
router's after its last iteration. Cleaning passes on its routed block were trials.

Run 40 is a ``make signoff`` in a fresh clone, stopped in its route stage and continued on
a later commit with the same inputs before it (its record gives how); its WNS and hold are
sign-off's. Run 41 routed run 40's trunk-pass database by hand with the trunk wires fixed
and then again with them routed; its DRC count is the second route's.

Run 42 tried the engineering-change rounds with the trunk wires fixed on run 41's first
database, by hand in copies of the flow; its DRC count is the router's after the last
round.

Run 43 is a ``make signoff`` in a fresh clone of commit fc181a1 whose sign-off failed on
one met3 short between two trunk nets (its DRC count); it was stopped in sign-off and
continued on a later commit from the engineering-change stage (its record gives how).

Run 44 put diodes on the trunk nets over the antenna ratio on run 43's trunk-pass database and
routed them again in trunk passes, by hand; its DRC count is the passes' router markers.

Run 45 is the run of release 1.4, a ``make signoff`` from a clean checkout of commit
9ac7bdb, nothing stopped or continued; its WNS, TNS and hold are sign-off's and its DRC
count is the router's after the engineering-change stage.

Run 46 tried trunk passes on the routed block in the engineering-change stage, on run 43's
first-round database, by hand in copies of the flow; its DRC count is the router's after the
clock round and the markers left by the kept passes.

Run 47 ran the engineering-change stage with trunk passes on run 43's route, by hand in a
copy of the flow; its DRC count is the router's after the last round.

Run 48 is the first full run of the mended RTL (commit 663a11b, then 6374f83); it stopped in
the clock tree stage, and its WNS, TNS and hold are the placement's, its overflow that of
the clock tree stage's global route as run 49 measured it. Run 49 compared that global route
on run 48's placement (78) and on a placement of the frozen RTL (0). Run 50 took run 48's
synthesis through the flow of commit 9e9d7d5 to the detailed route; its WNS, TNS and hold
are the global route stage's after its repairs, and its DRC count is the detailed route's.
Run 52 went on from run 50's route stage, with the engineering-change stage on eight
threads, beside run 51; its DRC count is the engineering-change stage's first round's, and
it crashed in the first diode round's trunk pass, which commit 1677597 mends.
Run 51 is the mended RTL's block from an empty build folder to sign-off, paused once and
continued once across commits that change only the engineering-change stage; its sign-off
failed on the slew of one clock-gate net at ss; its WNS, TNS and hold are sign-off's.
Run 53 tried the electrical round's clock buffer after a clock gate (commit 638b3f6) on run
51's block, from the electrical round through the third diode round; its DRC count is the
last of those rounds'.
Run 54 is release 1.5, the mended RTL's block from an empty build folder to sign-off, with
the electrical round's clock buffer; its WNS, TNS and hold are sign-off's.
