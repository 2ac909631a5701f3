Run 36: clean build of commit a133909
=====================================

Run 36 is one ``make signoff SIGNOFF_FLAGS="--record -j 8"`` in a fresh clone of commit
a133909, with an empty build folder and an empty home folder, from 03:46:27 to 05:12:31 UTC
(1 h 26 min). It is the first full build with met5's tracks on the met3 grid, the new SRAM
edge depths, the reordered engineering-change stage and its gate round. Nothing was
stopped or continued.

Flow
----

- Floorplan: every bank and the 512x32 slot memory with in-pin tracks 0.065 um (west) and
  0.635 um (east) deep; the 1024x8 at x = 2,317.81 um with both tracks 0.13 um deep.
- Global route: overflow 0 in the first and the final route.
- Detailed route: 41,538, 21,664, 19,954, 2,186, 62, 16, 16 and 0 violations by iteration,
  10 min 49 s on 14 threads (run 32: 507 left).
- Engineering-change stage (``reports/5_2_eco.txt``)::

    routed block: 0 router markers, 68 nets over the antenna ratio
    clock round: latest at ss 3.366 to 3.366 ns, skew 0.678 to 0.561 ns, 0 router markers, kept
    electrical round: 3 to 0 pins over their slew limit at ss, 0 router markers, 68 nets over the antenna ratio, kept
    round 1: 0 router markers, 8 nets over the antenna ratio, kept
    round 2: 0 router markers, 5 nets over the antenna ratio, kept
    round 3: 0 router markers, 4 nets over the antenna ratio, kept
    gate round: 0 router markers, 0 nets over the antenna ratio, kept

Project's own checks
--------------------

- clock report: pass. ``core_clk`` 3.366 / 0.561 ns at ss, 1.908 / 0.301 ns at tt and
  1.307 / 0.214 ns at ff.
- rules report: fail on its trunk class only, 3,353 met1 or met2 shapes on 925 clock nets
  above the leaves; 42,020 met4 shapes, none on a reserved track; padding intact.
- floorplan check and its fault, rules fault, power feed points, hand-off views, hand-off
  check (210 port and 4 clock figures at each corner), hand-off faults, four-state reset
  and scan shift: pass.

Sign-off
--------

::

   SIGNOFF FAIL oregano_dfr (not signed off): 28 passed; failed: electrical; not applicable:
   frozen, rebuilt, levels, faults, record

- electrical: ``slew/func/ss_100C_1v60`` and ``slew/shift/ss_100C_1v60`` fail with 9 pins
  over, the worst ``ANTENNA_680/DIODE`` and ``ANTENNA_2069/DIODE`` at 0.7507 ns against
  0.75. The electrical round had left no pin over the limit on its own extraction; the diode
  rounds after it loaded those nets. Capacitance and fanout pass at every corner.
- routing (6 of 6), antenna (1 of 1), drc (3 of 3, 236 KLayout rules; density not checked)
  and lvs (11 of 11): pass. These were the open classes of run 32.
- slack: setup +0.864 ns at ss (``ilv_req_ready`` to
  ``u_deinterleaver.queue_committed[3]``), hold +0.077 ns at ff, removal +0.050 ns at ff in
  shift.
- power 118.1 mW; static IR drop 0.63% on VPWR and 0.83% on VGND.
- clocks: clock slew at the registers 98.8 ps at tt; port skew 0.187 ns (``core_clk``, ss).
- size: 45,969 cells, buffers and ties aside.

Fix
---

Commit 0e96c0f has the electrical round repair to 90% of the SDC's slew limit. A session of
that round alone on run 36's final engineering-change block (after its diode and gate
rounds) took the pins over 0.675 ns from 17 to 0 with six repeaters (among them the net of
``ANTENNA_680``), with no router marker and no antenna net. Run 37 builds that commit.
