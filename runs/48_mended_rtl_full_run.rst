Run 48: first full run of the mended RTL, stopped at the clock tree stage
=========================================================================

Run 48 is ``make signoff SIGNOFF_FLAGS="--record -j 8"`` in a fresh clone of commit 663a11b
with an empty build folder and an empty home folder, started at 01:54 UTC. At 02:05, while
global placement ran, the clone moved to commit 6374f83, which adds the bench runs and
document changes and changes no stage's inputs. It is the first run of the RTL after the
three mends of commit 663a11b (line-up in mid-symbol, short core reset against a ring
access, byte FIFOs of 16 entries) and of the outline held at the one fixed at RTL freeze.

Stages (``48_reports/stopped_at_clock_tree.txt``)
-------------------------------------------------

==============================  ===============  ==============================================
stage                           time (UTC)       result
==============================  ===============  ==============================================
synthesis                       01:54 to 01:56   50,537 cells (47,349 as sign-off counted them in
                                                 run 45)
floorplan                       01:56            core 3,373.18 x 2,108.00 um, utilization
                                                 46.38% (run 45: 45.98%)
global placement, placement     01:56 to 02:14   setup +1.246 ns, hold +0.300 ns
clock tree                      02:14 to 03:51   stopped, GRT-0232
==============================  ===============  ==============================================

The clock tree stage's first global route of the built tree (50 congestion iterations, with
congestion allowed) ended with ``[WARNING GRT-0115] Global routing finished with
congestion``. The hub balance then ran, and the incremental route that follows it
(``global_route -end_incremental``, cts.tcl line 128) spent 80 minutes in FastRoute's maze
routing before it stopped::

    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.
    Error: cts.tcl, 128 GRT-0232

The hub balance had aimed every hub at 3.797 ns, the arrival of clock_hub_20_clk, against
2.5 to 3.4 ns for the rest. Run 49 found the cause: the placer put more cells into the
channel between the slot memories. Nothing after the clock tree ran: no route, no sign-off.
