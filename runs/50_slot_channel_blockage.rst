Run 50: soft blockage over the slot channel
===========================================

Run 50 is the flow of commit 9e9d7d5 (the soft blockage over the channel between the slot
memories, and the clock tree stage's incremental routes with congestion allowed) on the
synthesized netlist of run 48, whose RTL and synthesis scripts are the same. It ran in a
clone of commit 6374f83 with those two files changed as in commit 9e9d7d5 and was moved to
that commit, with identical content, after its global route stage. From there
``make signoff SIGNOFF_FLAGS="--record -j 8"`` went on in the same folder until it was
stopped in the engineering-change stage. No sign-off, project check or hand-off view was
made of this block.

========================================  ===============  ===================================
stage                                     time (UTC)       result
========================================  ===============  ===================================
floorplan to placement                    04:24 to 04:44   42 cells in the channel after global
                                                           placement, 124 after the repairs
                                                           (run 48: 1,560)
clock tree                                04:44 to 04:58   no congestion in its routes; hubs to
                                                           3.241 ns (run 48: 3.797 ns)
global route and repairs                  04:58 to 05:21   overflow 0; setup +0.623 ns, hold
                                                           +0.100 ns at ss on global-route
                                                           parasitics
trunk passes                              05:29 to 06:10   shared pass, 11 cleaning passes, 4
                                                           diodes on trunk nets; 1 trunk net
                                                           left with shapes beyond pin access
detailed route, trunk wires fixed         06:10 to 06:35   7 violations after 8 iterations
                                                           (run 45: 10); 46 nets over the
                                                           antenna ratio (run 45: 58)
engineering-change stage                  06:36 to 06:44   stopped by hand, to free the cores
                                                           for CI before the session's end
========================================  ===============  ===================================

Figures from the stage logs and reports (``50_reports/global_and_detailed_route.txt``). The worst setup
paths at the global route are the budgets from ``ilv_req_ready`` into the deinterleaver's
queue counters (+0.62 ns) and the demapper's issue credit (+0.83 ns, from the input
buffer's count to ``in_flight``), which the larger byte FIFOs widened.

In run 45 the engineering-change stage took 10 violations and 58 antenna nets to 0.
Whether it does the same here is not known until a full run reaches it.
