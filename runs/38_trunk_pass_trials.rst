Run 38: trunk nets routed in a pass of their own (trials)
=========================================================

Run 38 is ``make grt`` from commit 1dae45b's scripts with an empty build folder (63 min 37 s
to the repaired global route; congestion in ``38_reports/global_route_congestion.txt``,
overflow 0), followed by trials of a routing pass for the clock nets above the leaves (the
trunk nets) on that global route: ``flow/lib/trunk_route.tcl`` in the session
``flow/lib/trunk_session.tcl``, which ``make trunk-trial`` runs. The pass is the fourth
attempt at the rules report's trunk class; it did not reach a clean class and is not part
of the flow. No detailed route of the whole block, engineering-change stage or sign-off was
run on it, so the block of release 1.3 (run 37) stands as it was.

The pass
--------

- The trunk nets (903, the rules report's test) are routed first, alone. met1 and met2 are
  closed by routing obstructions everywhere except a window round each trunk pin (the pin's
  box grown by the reach); every other net is made special for the pass with its guides kept
  aside, so that the router passes it by, and is restored after it.
- The detailed router keeps the wires of a net that are fixed (it does not rip them up), and
  the fixed flag comes from the wire's encoding, so the trunk nets' wires are written again
  as fixed after the pass (decoded and encoded again, patches included; the round trip was
  seen exact on all 60,445 nets of run 37's block in the earlier trials).
- Where two windows overlap, both are cut back from the middle of the gap between their
  pins, leaving a wall 0.1 um wide, when the gap is at least the wall plus twice the
  clearance; closer pins keep joined windows.

Results
-------

The rules report was run on the database that the pass wrote (only the trunk nets routed).

=====================================  ==========  =============  ==============  =======================
trial                                  reach (um)  walls          router markers  trunk shapes beyond
                                                                  after the pass  pin access (report)
=====================================  ==========  =============  ==============  =======================
earlier trial, run 37's global route   1.4         none           0               879
earlier trial, run 37's global route   1.4         every overlap  1,544           64
v1, run 38's global route              1.4         clear 0.3 um   6               381
v2, run 38's global route              1.0         clear 0.3 um   2               353
=====================================  ==========  =============  ==============  =======================

The two earlier trials ran in the session before this one on run 37's global route; their
logs were on a machine that was replaced and are not kept here, so only their figures are
given. The full detailed route after the first of them, with the trunk nets fixed, left 29
router markers (run 37: 0), several of them trunk wires against signal pins' access
(``clock_hub_21_clk``, ``clock_branch_64``, ``clock_delay_27``); the 1,544 markers of
the second were almost all trunk wires against the walls on met1 (walls within spacing of
the pins' access), with 53 not against an obstruction. Trials v1 and v2 are in
``38_reports`` (the pass's lines and the head of the rules report).

Diagnosis
---------

Read off v2's faults and the pins round them:

- Joined windows: 987 pairs of trunk pins lie closer than 0.7 um, where no wall fits. The
  balance cells stand in rows (``clock_delay_13``, ``clock_delay_2``, ``clock_delay_4``
  at y = 1,050 um), so their windows join into corridors. ``clock_delay_13_clk`` runs
  2.4 um of met1 from its driver's pin (x = 1,684.4 um) along ``clock_delay_2``'s joined
  windows to a via stack at x = 1,686.5 um.
- Windows of other nets: a net can go down to met2 in any open window.
  ``core_gate_9_clk`` has 2.2 um of met2 at x = 1,968.5 um over the ``GCLK`` pin of
  ``u_ctl_regs.g_overhead[0].g_octet[9]``'s clock gate, a window of another trunk net,
  with no pin of its own within 4 um.

Both causes come from one set of windows shared by all trunk nets. The next approach that
the evidence supports: after the shared pass, the nets with shapes beyond pin access
(tens, not hundreds) routed again in groups whose only open windows are their own pins'
(walls between a net's own pins too), the other trunk nets held fixed; then the full
detailed route with the trunk nets routed but not fixed, so that the router can move a
trunk wire off a signal pin's access (the 29 markers above). Not yet tried.

Outcome
-------

The class stays open in the pending list, now with four attempts. The trial pass and its
target stay in the repository for the next attempt; ``make signoff`` does not run them.
