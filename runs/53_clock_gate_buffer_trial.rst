Run 53: a clock buffer after the ring node's hold-register gate, a trial on run 51's block
==========================================================================================

Run 51's sign-off failed on one net at ss: the output of ``u_ring_node.u_hold_gate.u_icg``
(sky130_fd_sc_hd__sdlclkp_4, the kit's strongest clock gate, at x = 2,136 um) to six clock
buffers (control_leaf_1295 to 1300, as far west as x = 1,680 um) and three diodes, 0.18 pF
of wire, with 0.915 ns of slew at the loads against 0.75 ns. The engineering-change stage's
electrical round left it alone, since it splits only signal nets; of the 10 pins that it
counted over 90% of the limit after it, all 10 were on that net (a session on run 51's
eco/electrical.odb with the kit's maximum extraction rules).

Commit 638b3f6 gives the electrical round a second repair: each clock net over the limit
that a clock gate drives gets a clkbuf_16 beside the gate, which then drives all the net's
loads; the gate's net and the new net go to the round's trunk pass. Run 53 tried it on run
51's block, from that run's database before the electrical round (eco/faults.odb) and its
extraction (eco/electrical.spef), in a scratch folder, with ECO_THREADS=10 for the
electrical round and 8 for the diode rounds, on 12-24 from 15:24 to 16:22 UTC, beside run
54. The trial script ran the rounds of flow/oregano_dfr/eco.tcl from the electrical round
through the third diode round; the gate round had nothing to do, and the last cleaning
round was not run (the script lacked its procedure). The electrical round ran the code before
a change of form in the same commit (one procedure reads the slew violators for both
repairs); a session of the committed code on the same input made the same edits, cell and net
names included, up to the point where it saves the block for the trunk pass. The diode rounds
ran the committed code.

=====================  ===================================================================
round                  result
=====================  ===================================================================
electrical             6 signal nets split by a repeater, as in run 51, and one clkbuf_16
                       after the hold-register gate (``53_reports/electrical_repairs.txt``);
                       its trunk pass 0 router markers, the round 0 markers; pins over 90%
                       of the slew limit at ss 18 to 0 (run 51: 18 to 10); 46 nets over
                       the antenna ratio, as before
diode rounds 1 to 3    46 to 2, 1 and 0 nets over the antenna ratio (run 51: 3 and 0 in two
                       rounds), 0 router markers each; the first round's trunk pass for
                       clock_trunk_clk and core_tap_48_clk 0 markers
=====================  ===================================================================

On the third diode round's database, extracted with the kit's maximum rules at ss, no pin is
over 0.75 ns or 0.675 ns, and the far clock buffer's input has 0.34 ns. The buffer makes the
gated registers earlier, not later: with the platform's extraction rules, the first clock
buffer's output moved from 2.160 to 1.797 ns at ss and from 0.802 to 0.693 ns at ff, since the
gate now drives one input beside it. Hold on the 48 gated registers' inputs improved (worst
at ff 0.081 to 0.201 ns), and the worst hold from them is 0.201 ns at ff against 0.203 before
(``53_reports/clock_gate_net.txt``). These are OpenROAD sessions on the trial's databases,
not sign-off; sign-off was not run on the trial.
