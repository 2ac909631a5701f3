=================
Integration notes
=================

oregano_dfr is one flat hard block, and the chip carries four of them, each serving four
lines. The block is about 3,330 x 2,080 um of core (the exact outline is in the LEF
abstract). Ports and registers are specified in *oregano_dfr interface*, and the function
in *oregano_dfr specification*.

Pins
====

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - Edge
     - Pins
     - Partner
   * - west
     - ``tone_*``, ``lkp_*``
     - trellis decoder, equalizer and trellis neighbour
   * - north
     - ``ilv_*``
     - shared interleave memory
   * - east
     - ``ptm_*``
     - PTM-TC
   * - south
     - ``ring_*``, ``core_clk``, ``core_rst_n``, ``ctl_clk``, ``ctl_rst_n``, ``scan_en``,
       ``test_mode``, ``scan_in``, ``scan_out``
     - control ring, clock and reset, test

The pin order file lists every pin by edge in placement order. The port budgets are
given in *oregano_dfr specification*, section Timing budgets. They count from the mean
clock arrival at the block's port registers, so the chip times its side against the
clock at the block's pin plus the insertion delay that the Liberty model states (at most
3.5 ns). The lookup budgets of 8.1 ns each way assume that the equalizer launches late
and that the block's port flops sit next to its pins.

The equalizer and the trellis neighbour mark the first request and the first tone after
every sync symbol, with the same sync-symbol number and flip flag on both ports (see
*oregano_dfr specification*, section Sync markers). The flip flag must come from the far
end's signal of its new bit loading, since the block changes tables only at a flagged
sync symbol.

Clocks and resets
=================

``core_clk`` is 80 MHz and ``ctl_clk`` 20 MHz, asynchronous to each other. In scan shift
both run at 20 MHz. Both resets are active low and may be asserted asynchronously, and
the block synchronizes their release in its own domain. Each reset must be held low for at
least two cycles of its own clock with the clock running, and either may be asserted
without the other. In function ``scan_en`` and ``test_mode`` are tied to 0.

Interleave memory
=================

The shared memory must honour ``ilv_enable``. While it is low the memory accepts no
request from this block and discards the block's queued and in-flight responses, and it
never returns, after ``ilv_enable`` rises again, a response to a request accepted before
it fell. ``ilv_enable`` stays low for at least 16 core cycles after every core reset,
which is the time the memory has to flush. Requests are served in order and a read returns
the latest earlier write to its address. The block addresses 2^18 bytes, and each path
uses a region of (D-1)(N-1)+1 bytes, at most 16,003, which software places without
overlap. The block keeps up to eight reads in flight, and its rate holds only while the
memory's read latency stays below about 10 cycles. ``ilv_req_ready`` may come from the
memory's logic within the 6.3 ns budget.

Control ring
============

Each block holds one ring node, and a packet is addressed by its hop count, the number of
nodes it passes before its target. All four blocks answer ``NODE_ID`` with the same value,
so software identifies them by position. A node forwards every byte 3 ``ctl_clk`` cycles
after it arrives and sends its answer within 28 cycles of a request's last byte. The ring
controller must start packets at least 40 ``ctl_clk`` cycles apart. A packet that comes
sooner to a node that holds an addressed packet is discarded and counted in that node's
``RING_ERRORS``.

Power and routing over the block
================================

The block is fed at the west and east ends of its met5 straps, where the chip's met5
continues. Its static drop is held to 2% per rail inside the block from these points,
with 3 mW assumed for each SRAM, and the chip's drop up to the feed points is the chip's
own share. The block uses met1 to met4 for signals and met5 for power only. Every fourth
met4 track, at x = 0.46 + 3.68 n um from the die's west edge, is left to the chip outside
the macro footprints. Over the macros the chip cannot route on met4.

Scan
====

The block has eight scan chains. Chains 0 to 6 shift on ``core_clk`` and chain 7 on
``ctl_clk``, and chain k runs from ``scan_in[k]`` to ``scan_out[k]``. Shift runs at
20 MHz with ``scan_en`` and ``test_mode`` at 1. The SRAMs are not in the chains.

Hand-off views
==============

The views are built by the Makefile from one clean run, together with the rules report.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Content
   * - GDS
     - The full layout.
   * - LEF abstract
     - Outline, pins on their edges and obstructions. Met1 to met3 are obstructed over the
       block. On met4 the obstruction leaves only the reserved tracks open outside the
       macro footprints, so the reserved tracks appear as the only met4 the chip can use.
       The met5 straps appear as supply pins.
   * - Liberty
     - Timing model at the slow and fast sign-off corners, with the clock insertion delay.
       Its SRAM arcs rest on a typical-only SRAM model and are estimates.
   * - Netlist
     - Verilog netlist of the routed block with the scan chains stitched.
   * - SPEF
     - Parasitics extracted from the routed block.
   * - SDC
     - Constraints for the ``func`` and ``shift`` modes.
   * - Pin order
     - Every pin by edge in placement order.
   * - Rules report
     - The manufacturability rules checked on the routed database. It shows no clock
       trunk wire on met1 or met2 beyond pin access, no block wire on a reserved track and
       every padding intact.
