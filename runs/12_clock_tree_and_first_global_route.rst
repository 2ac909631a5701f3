Clock tree stages and the first global route with rip-up
========================================================

The clock tree of run 10 missed its limits at ss (3.89 ns insertion, 0.74 ns
skew). A path report of its latest register showed seven clkbuf_16 stages
between the pin and the register, each taking 0.44 to 0.56 ns at ss whatever
its load, and a tap that the balancing step had made a clkbuf_2: on a long
wire it took 1.68 ns and gave the clock gate behind it a 1.7 ns edge::

  clock_trunk/X                  (clkbuf_16)   0.50   0.55
  clock_west_north/X             (clkbuf_16)   0.81   1.36
  clock_west_north_gate_45/X     (clkbuf_2)    1.68   3.05
  u_ctl_regs.g_dropped[2].u_count_gate.u_icg/GCLK      1.05   4.10

The tree was changed in steps on copies of a placed database, each measured
by the clock report (placement parasitics, so estimates). The first four lines
used the placement of run 07's netlist, the last two that of the final
netlist with the floorplan of run 11.

.. list-table::
   :header-rows: 1
   :widths: 64 18 18

   * - Tree
     - ss insertion (ns)
     - ss skew (ns)
   * - run 10's plan, trunk, branch and riser stages, taps of 150
     - 3.89
     - 0.74
   * - branch buffers at the centre in place of branch and riser
     - 3.91
     - 0.97
   * - taps of 60 registers, no tap weaker than clkbuf_8, at most ten taps a branch
     - 3.75
     - 0.96
   * - gates with more than 24 registers on the branch in a tap's place
     - 3.41
     - 0.93
   * - early taps and large gates delayed by up to three clkbuf_2
     - 3.42
     - 0.58
   * - the same on the final netlist and floorplan
     - 3.81
     - 1.07
   * - small gates ten to a gate tap, taps balanced before SRAM pins are hung
     - 3.53
     - 0.84

On the final placement the latest sinks were the registers behind the small
gates of the control registers (8 registers each), which had been hung on
the register trees: over a hundred of them crowded onto the few early nets
and came 0.6 ns late. Grouped ten to a gate tap they reach their registers
one stage after a register tap, as the registers of a tap do.

The first global route with rip-up, on the database with the 3.81 ns tree
(adjustments 0.3, 0.25, 0.1 and 0.05 on met1 to met4, 50 iterations), took
15 minutes and left 577 of overflow::

  met1   42
  met2  273
  met3   77
  met4  185
  Total 577

Every marker but one lay at a macro's top edge: rows 1 and 2 of the table
banks (top edges 1.04 and 1.40 um above a 6.9 um routing cell boundary) and
the two slot memories (1.2 and 2.76 um). The markers at row 1's top edge gave
the cell holding the edge a vertical capacity of 0 or 1, where its pins
(``dout1``, 1.06 um deep) are reached. Rows 0 and 3, at 1.34 and 1.10 um but
with less traffic, had none. The floorplan was then changed to put every
macro's top edge 0.8 um above a boundary, as had served elsewhere, moving it by
up to 3.45 um off the placement rows. Placed, with its tree built and routed
the same way, that floorplan left 764 of overflow, again all at the top edges
(met2 217, met3 187, met4 356).

To find the cause without a placement for each case, the macros of that
database were moved so that their top edges lay at a given height above a
routing cell boundary, and the first pass of the global route was read for
each (the cells stayed where they were, which does not matter to the router's
capacities)::

  top edge above a boundary (um)   0.0   0.05   0.2   0.4   0.8   2.0   3.5   5.5   6.85
  first pass overflow, total       9421  9421   9347  9298  10135 10179 11154 11346 11800
  markers at the top edges         341   175    181   177   509   580   696   880   1284

Any top edge inside a routing cell takes that cell's vertical capacity, and
the less of the cell the macro covers the better, down to an edge on the
boundary itself, where the pins lie in the cell below. The floorplan now puts
the top edges 0.3 um above a boundary (``macro_top_phase`` in the block's
setup).

Not run here: detailed routing of this database.
