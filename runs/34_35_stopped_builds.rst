Runs 34 and 35: builds stopped before the detailed route
========================================================

Both were ``make signoff SIGNOFF_FLAGS="--record -j 8"`` in a fresh clone with an empty
build folder and an empty home folder. Neither reached the detailed route, and neither gives
a sign-off figure.

Run 34
------

Commit 779eb80 (met5 tracks on the met3 grid, new SRAM edge depths). Started at 02:32:45
UTC and stopped in the clock tree stage at 02:54. The trial of the engineering-change stage
on run 33's routed block had shown that the stage as built would leave one antenna net and
refuse its electrical round (runs/33_sram_edges.rst), so the build could not have passed.

Run 35
------

Commit 2c4ce8d, which adds the reordered engineering-change stage with its gate round
(commit 12faa6b) and takes the routing, DRC and antenna rows out of the pending list. A start
at commit 12faa6b (02:54 to 03:02 UTC, stopped during placement) was dropped for the
pending list, and the clone was emptied again. Run 35 started at 03:02:23 UTC. Its clock tree
stage ran for 35 minutes, against 8 in run 31, and its log had a warning that run 32's did
not::

    [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

A global route of its placed block alone (the clock balance's settings, 4 threads) left an
overflow of 7 on met2, where the same route of run 32's placed block left none::

    met2            942194        219556           23.30%             0 /  1 /  7
    violation type: Vertical congestion
      srcs: net:net24235
      comment: capacity:0 usage:1 overflow:1
      bbox = (2525.4000, 897.0000) - (2532.3000, 903.9000) on Layer -

All seven lie in the row of routing cells that the 1024x8's top edge (y = 900.85 um) cuts,
between x = 2,380 and 2,719 um. The floorplan of commit 779eb80 had moved the 1024x8 from
x = 2,299.97 um (run 32) to 2,306.77 um, for the routing-cell phase of its edge with more
pins. The global route stage stops on any overflow, so the build was stopped at 03:45.

Commit a133909 asks the routing-cell phase only of an edge that is left sideways; the
1024x8, whose edges are left by via3s inside the pins, then stands at its planned place
(x = 2,317.81 um). Run 36 builds that commit.
