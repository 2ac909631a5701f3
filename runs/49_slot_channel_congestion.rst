Run 49: congestion in the slot channel
======================================

Run 49 looked for the cause of run 48's stop, by hand on copies of run 48's placement and on
a placement of the frozen RTL (commit 7066bca, ``make place`` in a fresh clone; its outline
is the same). Each copy ran cts.tcl up to its first global route of the built tree (50
congestion iterations, congestion allowed) with a congestion report
(``49_reports/congestion_slot_channel.txt``).

=======================================  ======================  ======================
figure                                   run 48's placement      RTL of 7066bca
=======================================  ======================  ======================
overflow after the tree's global route   78 (met2 14, met3 26,   0
                                         met4 38)
cells in the channel between the slot    1,560, 14,874 um2       1,276, 12,991 um2
memories (448 x 89 um)
cell density in the channel's rows       0.44                    0.39
=======================================  ======================  ======================

Every overflow marker lies in the channel between the two slot memories or on the lower
memory's top edge: 15 vertical markers in the routing cells from 897.0 to 903.9 um, which
the memory's top edge (900.85 um) cuts, where the cells of the channel reach down to nets
below the memory, and 3 horizontal ones in the channel itself. The rest of the block
routes; the same global route of run 48's placement before the tree left 7 markers, all on
that edge. The larger byte FIFOs add about 28,500 um2 of cells (floorplan reports: 463,806
against 435,279 um2), and with them the placer put 284 more cells into this channel.

A placement of the same netlist with a partial blockage of 25% over the channel failed the
detailed placement check (DPL-0033 on the taps in it). A soft blockage over the channel,
like those over the channels of the table array, took it from 1,560 cells to 42 after
global placement; run 50 is that change.
