Release 1.3
===========

Run 37 is the run of release 1.3: one ``make signoff SIGNOFF_FLAGS="--record -j 8"`` in a
fresh clone of commit 0e96c0f, with an empty build folder and an empty home folder, from
04:59:30 to 06:26:18 UTC (1 h 27 min). Nothing was stopped or continued. Sign-off ended
with::

   SIGNOFF PASS oregano_dfr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The make target itself exits with an error, since the project's own rules report fails on
its trunk class (section Project's own checks). The release run (section With
``--release``) passes too.

Against run 36 the commit changes only the electrical round of the engineering-change
stage, which now repairs to 90% of the SDC's slew limit. Every stage before it rebuilt the
same block: the detailed route's violation counts by iteration match run 36's one for one.

Flow
----

=====================================  ====================  ====================
figure                                 run 32                run 37
=====================================  ====================  ====================
global route overflow, first / final   0 / 0                 0 / 0
detailed route, violations             507                   0
router antenna check, nets             65                    68
clock round: latest, skew at ss        3.470 / 0.704 ns to   3.366 / 0.678 ns to
                                       3.421 / 0.589 ns      3.366 / 0.561 ns
electrical round                       7 to 0 (at 0.75 ns)   21 to 0 (at 0.675 ns)
diode rounds, antenna nets             6, 1, 1 (refused)     8, 5, 5 (refused)
gate round, antenna nets               --                    0
router markers after the stage         505                   0
=====================================  ====================  ====================

The detailed route ran 41,538, 21,664, 19,954, 2,186, 62, 16, 16 and 0 violations by
iteration. The gate round put a buf_8 ahead of each of the five gates that the diode
rounds left over the ratio.

Project's own checks
--------------------

- clock report: pass at every corner. ``core_clk`` insertion and skew are 3.366 / 0.561 ns
  at ss, 1.908 / 0.302 ns at tt and 1.307 / 0.214 ns at ff. The SRAM clock pins arrive from
  2.839 to 3.130 ns at ss, within the registers' range.
- rules report: fail on its trunk class, 3,354 met1 or met2 shapes on 925 clock nets
  above the leaves (run 32: 3,500 on 947). It finds 42,011 met4 shapes, none on an open
  reserved track, and the padding intact.
- floorplan check (9,116 checks, none failed) and its fault, rules fault, power feed
  points, hand-off views, hand-off check (210 port and 4 clock figures agree at ss, tt and
  ff), hand-off faults, four-state reset, scan shift through all eight chains and the model
  checks: pass.

``make signoff`` exits with an error for the rules report alone.

Sign-off (``--record``)
-----------------------

::

   SIGNOFF PASS oregano_dfr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

- routing: 6 of 6 items, no rule marker; antenna: no net over the ratio; drc: 236 KLayout
  rules, no fault (density not checked); lvs: 11 of 11 items.
- electrical: every slew, capacitance and fanout item passes at every corner in both
  modes; the worst slew at ss is 0.508 ns at ``u_slot_buffer.u_slot_mem8.u_macro/addr1[4]``.
- slack: setup +0.864 ns at ss (``ilv_req_ready`` to
  ``u_deinterleaver.queue_committed[3]``), hold +0.077 ns at ff, removal +0.050 ns at ff
  in shift (``ctl_rst_n`` to ``u_ring_node.u_core_reset_sync.meta``).
- power 118.1 mW from the workload's activity; static IR drop 0.63% on VPWR and 0.83% on
  VGND.
- clocks: slew at the registers 98.8 ps at tt; port skew 0.187 ns (``core_clk``, ss).
- size: 45,969 cells, buffers and ties aside (47,349 synthesized).
- mutants 28 of 30 and 17 of 20; coverage 99.3% of lines and 98.8% of branches.

With ``--release``
------------------

::

   SIGNOFF PASS oregano_dfr: 30 passed; not applicable: frozen, rebuilt, levels, faults

The run went from 06:30:08 to 06:53:00 UTC (23 min) on commit cbf8943, which adds the
sign-off record, the run records, the pending row's figure and documents to commit 0e96c0f
and changes no stage's inputs. The record check passed on all 19 figures: the block's
figures agree with runs/signoff.csv, which the ``--record`` run wrote. Every other check
passes on the same figures as above.

Excerpts: runs/37_reports/ (sign-off summaries, worst paths, clock report, rules report,
routes), and runs/layout.png.
