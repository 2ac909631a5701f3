Floorplan channels: row orientation, soft blockages and density
===============================================================

Run 09 left the first global route pass with 38,485 of overflow, most of it in
the middle channel of the table array and at its mouth. A map of the
congestion markers (overflow summed over 70 um squares, macros masked) showed
the middle channel at x = 500 to 1,600 um over its whole height, and lighter
overflow in the central channel between the columns.

The floorplan was changed in steps on scratch copies, each judged by the first
pass of the global route (``make congestion``, adjustments 0.45, 0.35, 0.2 and
0.1). These placements were untimed and made from the netlist before the
descrambler and the line-down logic, so the figures compare the steps with
each other and not with run 09's timed placement.

.. list-table::
   :header-rows: 1
   :widths: 52 12 12 12 12

   * - Floorplan
     - Total
     - met1
     - met2
     - in channels
   * - run 09: rows in pairs (N, FS), density 0.60, timed placement
     - 38,485
     - 12,990
     - 16,283
     - 9,114
   * - all rows FN, bank edges against the 6.9 um routing cells
     - 51,109
     - 14,759
     - 24,318
     - 11,414
   * - and soft blockages over the three channels between rows
     - 29,132
     - 7,588
     - 16,567
     - 9,835
   * - and placement density 0.45
     - 22,528
     - 4,889
     - 14,564
     - 7,043
   * - and the central channel widened to 130 um
     - 30,999
     - --
     - --
     - 10,940
   * - central channel at 85 um and under a soft blockage too
     - 14,423
     - 2,371
     - 9,928
     - 5,429

Turning all rows to FN alone made things worse, because the placer still
filled every channel with the banks' logic. The channels only cleared once
the logic was kept out of them. Widening the central channel drew more logic
into it. The overflow left after the last step lies along the array's east
edge, where the banks' logic now gathers, and in the decoder's area east of
the slot memories. About 7,000 of it is still the first pass's wires across
the macros, which the rip-up moves into the channels.

A global route with 40 rip-up iterations of the third step's placement, before
the clock tree (so with the 6,033-pin clock net unbuilt), had reached iteration
35 after 25 minutes and was stopped by its time limit.

The last step is the committed floorplan: every bank FN, soft blockages over
the row channels and the central channel, bank edges about 1.2 um inside the
routing cells, density 0.45.
