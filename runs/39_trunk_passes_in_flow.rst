Run 39: trunk passes ahead of the detailed route (trial build)
==============================================================

Run 39 is ``make grt`` in an empty build folder from commit 5f3140d's scripts with the
route stage's script as commit bfe04b8 has it (the global route steps unchanged; 62 min,
overflow 0), then the route stage of commit bfe04b8 by ``make route``, in the working
folder of this session. It is the fifth attempt at the rules report's trunk class. The
cleaning passes after the detailed route were then tried by hand on its routed block. No
engineering-change stage, finish or sign-off was run on this build; run 40 is the full run.

The passes
----------

``flow/lib/trunk_passes.tcl`` runs each pass as a session of
``flow/lib/trunk_session.tcl``:

- the shared pass of run 38 (met1 and met2 closed outside windows of 1.0 um round every
  trunk pin, all 903 trunk nets routed together, the other nets left out);
- then cleaning passes: of the trunk nets that still have met1 or met2 shapes beyond
  1.5 um of a pin (the rules report's test, now in ``flow/lib/trunk_nets.tcl`` and shared
  with the report), a group is routed again with only its own pins' windows open
  (1.4 um). No window of a net in the group meets a guide or a window of another, so no
  net can use another's window, which was run 38's diagnosis. A group is kept only if its
  shapes beyond pin access fall.

In this trial a group was also refused when the router left more markers than before,
which refused the clock trunk's group (36 shapes to 0, with 4 markers, two of them against
the pass's own obstructions). Commit bfe04b8 no longer counts markers ahead of the
detailed route, which repairs them; run 40 runs that version.

Results
-------

``39_reports/pre_route_trunk_passes.txt`` has the passes' own lines::

   shared pass: 2 router markers
   cleaning pass 1: 116 trunk nets with shapes beyond pin access; a group of 53 routed again, 0 router markers, its shapes beyond pin access 145 to 0, kept
   ...
   cleaning pass 14: 2 trunk nets with shapes beyond pin access; a group of 1 routed again, 4 router markers, its shapes beyond pin access 36 to 0, refused
   cleaning: 2 trunk nets with shapes beyond pin access, none left untried

Sessions took about two minutes each; the passes ahead of the detailed route about 35 min.

================================================  ==================  =====================
database                                          trunk nets beyond   met1 and met2 shapes
                                                  pin access          beyond pin access
================================================  ==================  =====================
run 37, release 1.3 (final)                       925                 3,354
run 38 v2, shared pass alone                      --                  353
run 39, after the passes, before detailed route   2                   37
run 39, after the detailed route                  60                  286
================================================  ==================  =====================

The detailed route (eight iterations, 14 threads, 27 min 20 s) went 36,039, 18,969,
14,723, 1,988, 145, 2, 1, 1 and 0 violations (``39_reports/detailed_route_iterations.txt``):
the trunk wires did not keep it from closing. But it keeps the trunk nets' wires only where
they break no rule, and where it rips one up it routes it again from the guides, with
met1 and met2 in the pins' routing cells: 58 nets gained shapes beyond pin access
(``39_reports/rules_after_detailed_route_excerpt.txt``, e.g. ``clock_delay_23_clk`` with
10.3 um of met1 at y = 1,069.4 um, by the clock hubs).

Cleaning passes on the routed block (trials, not in the flow)
-------------------------------------------------------------

The cleaning pass was run on the routed block (60 nets; the first group 37 nets with 159
shapes), in five ways, each stopped by the router:

- other nets held as fixed wires: DRT-1231, ``bank_l1[104]$_DFFE_PN0P_/RESET_B`` without
  an access point, 30% into the first iteration;
- the same with a window opened at that pin: the same stop;
- the same with that pin's net (``net23958``, 34 pins, a reset net) unrouted and left out:
  the same stop;
- other nets left routed: the same stop;
- other nets left routed and that pin's net left out: the router read the routed nets'
  met1 and met2 against the obstructions, 1,646,971 violations at 90% of the first
  iteration, and was stopped.

The logs of the first three were overwritten by the later ones; their lines were read
during the session and are given here from that reading. The last two are in
``39_reports/routed_block_cleaning_trials.txt``.

Diagnosis
---------

Ahead of the detailed route the windows work: 901 of 903 trunk nets end within pin
access, and each group of nets that was routed again came out clean. The misses come from
the detailed route of the whole block, which may move trunk wires, and a pass after it
cannot close met1 and met2 for the trunk nets alone: the router takes the obstructions as
shapes for every net. The stop at the RESET_B pin was read here as caused by the pass;
run 41 shows the same stop in a plain second detailed route of this block, with no
obstruction, so it comes from that pin on the routed block (run 41's record).
What is left is therefore the router's freedom over the trunk wires during the full route.

Outcome
-------

The passes ahead of the detailed route join the flow (commits bfe04b8 and ef845e3), the
cleaning passes after it do not. The trunk class stays open in the pending list, with
five attempts; run 40 gives the full run's figure.
