Run 51: the mended RTL's block to sign-off
==========================================

Run 51 is ``make signoff SIGNOFF_FLAGS="--record -j 8"`` in a fresh clone of commit
f326edb with an empty build folder and an empty home folder, started at 07:19 UTC. It is the
first run of the mended RTL (commit 663a11b) that reached the end of the flow. It was not
one uninterrupted run of one commit:

- 09:20 to 09:35: paused (SIGSTOP and SIGCONT of its process group) in the route stage's
  check step, while run 52's crash was examined, and the clone moved to commit 2024429.
- 10:40: its engineering-change stage stopped with an error in the first diode round: the
  trunk pass's session found 191 unconstrained endpoints, the pins that commit 2024429 had
  taken off before it (runs/52_eco_trunk_pass_crash.rst). The clone moved to commit
  1677597 and the same ``make signoff`` went on in the same folder at 10:42. The content
  stamps started it again at the engineering-change stage.

Commits f326edb, 2024429 and 1677597 differ in no input of the stages up to the route stage,
and the engineering-change stage and everything after it ran on commit 1677597's inputs, so
every stage of the block ran on that commit's inputs. Its synthesis, placement, clock tree,
global route and detailed route databases are identical, byte for byte, to run 50's
(md5 of 4_cts.odb, 5_1_grt.odb and 5_route.odb), which ran the same inputs.

========================================  ===============  ===================================
stage                                     time (UTC)       result
========================================  ===============  ===================================
synthesis                                 07:19 to 07:21   50,537 cells in the flow's report
floorplan to placement                    07:21 to 07:37   utilization 46.38% at the start of
                                                           placement, 47.50% after it
clock tree                                07:37 to 07:47   no congestion in its routes
global route and repairs                  07:47 to 08:08   overflow 0; setup +0.623 ns, hold
                                                           +0.100 ns at ss on global-route
                                                           parasitics
trunk passes                              08:08 to 08:39   shared pass, 11 cleaning passes, 4
                                                           diodes on 4 trunk nets; 1 trunk net
                                                           left with shapes beyond pin access
                                                           (``51_reports/trunk_passes.txt``)
detailed route, trunk wires fixed         08:39 to 09:36   7 violations, 46 nets over the
                                                           antenna ratio (15 minutes of it
                                                           paused)
engineering-change stage                  10:42 to 12:01   7 markers to 0, 46 antenna nets to 0
                                                           (``51_reports/eco.txt``)
finish, hand-off views, own checks        12:01 to 12:40   see below
sign-off                                  12:40 to 13:28   SIGNOFF FAIL, 28 passed, failed:
                                                           electrical
========================================  ===============  ===================================

Engineering-change stage: the first round took the 7 markers to 0 with every trunk wire
routed; its cleaning passes took 6 trunk nets with shapes beyond pin access to 4, and their
partner pass was refused with 2 router markers. The clock round added no delay buffer (skew
at ss 0.517 ns on extracted wires) and was refused; the electrical round split 6 nets by a
repeater and took 18 pins over 90% of their slew limit at ss to 10. The first diode round
left two trunk nets (clock_trunk_clk, core_tap_48_clk) without wires; their trunk pass took
321 pins off the 63 nets it left out, routed with 0 markers and put them back; the round
left 3 nets over the antenna ratio, the second 0. The last cleaning and partner passes were
refused (2 router markers each).

Project checks: clock report (``51_reports/clock_report.txt``) core_clk at ss 3.274 ns
insertion and 0.510 ns skew, tt 1.876 and 0.280 ns, ff 1.288 and 0.202 ns, 8,814 sinks;
power sources, floorplan check (9,667 checks) and its fault, hand-off views and their check
(210 port and 4 clock figures agree at each corner), hand-off fault, four-state reset, scan shift and the rules report's fault passed; the
rules report failed on its trunk class (below).

Rules report (``51_reports/rules_trunk_nets.txt``): trunk class 29 met1 or met2 shapes
beyond pin access on 5 of 830 trunk nets (run 45: 88 on 31), of which 25 on clock_trunk_clk,
the net that the first diode round's trunk pass routed again; the other four are the
clock_delay nets (one shape each) whose cleaning passes were refused for router markers. No
shape on a reserved track (43,307 met4 shapes); padding intact (14,264 cells). The class
stays open.

Sign-off (``51_reports/signoff.txt``)::

    SIGNOFF FAIL oregano_dfr (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record

setup +0.932 ns, hold +0.042 ns (ff), 120.4 mW, static IR drop 0.83% (15.0 mV), DRC and LVS
clean (drc 57 min), gatesim 24 items, mutants 90% and 85% (control). ``electrical`` failed,
17 of 19 items: at ss, in both modes, the net from the ring node's hold-register clock gate
(``u_ring_node.u_hold_gate.u_icg``, sdlclkp_4, at x = 2,136 um) to six clock buffers
(control_leaf_1295 to 1300, as far west as x = 1,680 um) and three diodes has a slew of
0.915 ns at its loads against the limit of 0.75 ns; at tt and ff it passes. The
engineering-change stage's electrical round counted 18 pins over 90% of the limit before it
and 10 after; which pins those 10 were was not read, and this net has 10 pins over the limit
at sign-off. The block of run 51 is therefore not signed off, and its sign-off record
(runs/signoff.csv in the run's clone) was not committed.
