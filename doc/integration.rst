=================
Integration notes
=================

oregano_dfr is one flat hard block in sky130A, and the chip carries four of them, each
serving four lines. Trellis decisions and table lookups enter on the west edge, the shared
interleave memory is reached on the north edge, data octets leave on the east edge, and
the control ring, clocks, resets and scan are on the south edge. Ports and registers are
specified in *oregano_dfr interface*, and the function in *oregano_dfr specification*.

Figures that depend on the layout are quoted from a named run, and each table that holds
them names it. The tables come from run 54, the block of the mended RTL and of release
1.5, which sign-off passes. The project's own rules report
fails on its trunk class, which is listed in the README's Status section and in
``signoff/pending``. The outline, the budgets, the latency and the
behaviour of resets, scan and ring do not depend on the layout.


Hand-off views
==============

``make handoff`` writes every view into ``build/oregano_dfr/handoff`` from the final
database of one run, after emptying the folder, and ``make handoff-check`` checks the views
against each other. Both are part of ``make signoff``.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - View
     - Content
   * - ``oregano_dfr.gds``
     - The layout, streamed from the final database with the filler and tap cells of the
       placement and metal fill on met1 to met3 (the platform's fill rules, on each
       metal's mask layer in datatype 28). The block has no met4 or met5 fill: the
       chip's fill must cover the block's area on met5 and on met4 off the reserved
       tracks, where the chip's wires run. The platform's met4 rules, tried on the
       floorplan database of run 24 (``make fill-trial``), put 446,050 of their 670,252
       met4 fill shapes within 0.45 um of a reserved track's centre.
   * - ``oregano_dfr.lef``
     - Abstract with the outline, the signal pins as placed with their antenna areas, the
       supplies as their met5 straps and the obstructions (section Routing over the
       block).
   * - ``oregano_dfr_reserved_tracks.def``
     - The met4 blockages on the reserved tracks with which the block was routed, and the
       block's met4 track grid.
   * - ``oregano_dfr_ss_100C_1v60.lib``, ``_tt_025C_1v80.lib``, ``_ff_n40C_1v95.lib``
     - Timing model of mode ``func`` at each corner, with setup and hold at the inputs,
       clock to output at the outputs and the clock insertion delay. Each corner is
       written in a session of its own.
   * - ``oregano_dfr.v``
     - Netlist of the routed block with the scan chains stitched, without filler, tap and
       decap cells.
   * - ``oregano_dfr_physical.v``
     - The same netlist with every physical cell and the supply pins.
   * - ``oregano_dfr_ss_100C_1v60.spef``, ``_tt_025C_1v80.spef``, ``_ff_n40C_1v95.spef``
     - Parasitics of the routed block, extracted with the kit's maximum, nominal and
       minimum OpenRCX rules.
   * - ``oregano_dfr_func.sdc``, ``oregano_dfr_shift.sdc``
     - The block's constraints of each mode as the flow reads them.
   * - ``oregano_dfr_model.sdc``
     - The constraints of ``func`` without the assumed port drivers, from which the
       timing models are written.
   * - ``oregano_dfr_pins.txt``
     - Every pin by edge in placement order, with its layer and centre.
   * - ``oregano_dfr_rules.txt``
     - The manufacturability rules report of the routed database: clock trunks on met3
       and met4, no block shape on a reserved track, and the placement padding.

The view check compares the abstract with the blockage view, the pin order and the
netlist, counts the cells of the GDS against the database, and looks for every port and
the corner's voltage and temperature in each model. The model comparison then times
every ``tone_``, ``lkp_``, ``ilv_``, ``ptm_`` and ``ring_`` port in OpenSTA on the netlist
and parasitics of the hand-off, and puts the block's figure beside the model's (section
Port timing). Its reports are ``build/oregano_dfr/reports/handoff_views.txt`` and
``handoff_model_<corner>.txt``. ``make handoff-fault`` shows that the check fails on a
copy of the views with one reserved track closed, with a model missing and with a port
missing from a model.


Outline and pins
================

The die is 3,393.42 x 2,129.76 um, with the core 10.12 um inside the west and east edges
and 10.88 um inside the south and north edges (3,373.18 x 2,108.00 um). The outline is
fixed with the RTL freeze.

Every pin lies on the die edge, met3 on the west and east edges (0.80 um deep) and met2 on
the north and south edges (0.485 um deep, ``core_clk`` 2.0 um). The pin order file lists
the pins of the north and south edges from west to east and those of the west and east
edges from north to south.

.. list-table:: Pins by edge (run 54)
   :header-rows: 1
   :widths: 10 30 9 29 22

   * - Edge
     - Pins
     - Layer
     - Position (um)
     - Partner
   * - west
     - ``tone_*`` (33), ``lkp_*`` (34)
     - met3
     - ``tone_`` y = 961.18 to 1,026.46, ``lkp_`` y = 1,091.74 to 1,159.06
     - trellis decoder, equalizer and trellis neighbour
   * - north
     - ``ilv_*`` (40)
     - met2
     - x = 2,152.57 to 2,242.27
     - shared interleave memory
   * - east
     - ``ptm_*`` (13)
     - met3
     - y = 1,052.98 to 1,077.46
     - PTM-TC
   * - south
     - ``ring_*`` (20), ``ctl_rst_n``, ``ctl_clk``
     - met2
     - x = 2,292.87 to 2,343.47 (``ctl_rst_n`` at 2,334.27, ``ctl_clk`` at 2,343.47)
     - control ring
   * - south
     - ``test_mode``, ``scan_en``, ``core_rst_n``
     - met2
     - x = 2,111.17 to 2,115.77
     - reset and test
   * - south
     - ``core_clk``
     - met2
     - x = 1,583.09, 2.0 um deep, at the middle of the channel nearest the die's centre
     - chip clock
   * - south
     - ``scan_in[7:0]``, ``scan_out[7:0]``
     - met2
     - x = 121.67 to 3,033.47, spread along the edge and between the other south pins
     - tester
   * - west, east
     - ``VPWR``, ``VGND``
     - met5
     - 78 ``VPWR`` and 39 ``VGND`` straps (section Power)
     - chip grid

Each signal pin of the abstract carries the gate and diffusion area of the cells on its
net, summed from their views, for the chip's antenna check. In the abstract met1 to met3
stay open in a margin of 2.5 um inside the die edge, where the chip reaches the pins, and
are closed inside it. The block's wires in the margin belong
to the pins' own nets and are part of their pins in the abstract. li1 is closed over the
whole block.


Routing over the block
======================

The block uses met1 to met4 for signals and met5 for power only. Every fourth met4 track,
at x = 0.46 + 3.68 n um from the die's west edge, is left to the chip outside the
footprints of the ten SRAMs. The SRAMs obstruct met4 almost everywhere and have met4 pins,
so their footprints are closed to the chip. The block's router worked against a blockage
of one minimum wire (0.3 um) on each reserved track outside the footprints, which keeps
its own met4 shapes at least 0.45 um from the track's centre.

The blockage view carries these blockages. The abstract leaves met4 open only in a band of
0.9 um centred on each reserved track, along the same spans, so that a minimum wire on the
track keeps its spacing to everything the abstract closes. Both are made from the rule of
the flow, and the hand-off stops if the rule and the blockages in the database differ.
Where the block still has a met4 shape within the band, which the rules report lists as a
fault, the abstract closes that shape as well.

.. list-table:: Reserved tracks (run 54)
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Value
   * - reserved tracks open to the chip
     - 922
   * - blockages in the blockage view
     - 2,070
   * - block shapes on a reserved track, closed in the abstract
     - 0

In run 54 the rules report finds no block shape within a wire and its spacing of a
reserved track where the track is open to the chip, among 43,377 met4 shapes (the
report fails on its trunk class only). Since commit 779eb80 a reserved track lies
0.065 um inside the west edge of every bank (0.15 um in run 32);
the footprint covers it there, and the pins' exits that cross it within the bank's y span
are not on the chip's track. The chip can check its track plan against the blockage view,
which shows the tracks as planned, and against the abstract, which shows them as built.


Power
=====

The block is fed at both ends of its met5 straps, at x = 1.00 um on the west edge and
x = 3,392.42 um on the east edge, where the chip's met5 continues. The straps are 3.2 um
wide and run across the SRAMs. Each rail repeats at a pitch of 54.4 um. ``VPWR`` has two straps in each pitch, 22.44 um
above the ground strap for the 512x32s' power rings and 12.24 um above it for the 1024x8's.
The abstract gives every strap as a shape of its supply pin.

.. list-table:: Feed points (run 54)
   :header-rows: 1
   :widths: 14 10 76

   * - Rail
     - Straps
     - Strap centres (y, um)
   * - ``VPWR``
     - 78
     - 24.82 + 54.4 k and 35.02 + 54.4 k, k = 0 to 38 (24.82 to 2,102.22)
   * - ``VGND``
     - 39
     - 12.58 + 54.4 k, k = 0 to 38 (12.58 to 2,079.78)

The static drop inside the block, from the feed points to the cells, is held to 2% of the
supply on each rail (36 mV at 1.80 V, at tt), with 3 mW assumed for each SRAM. The chip's
drop up to the feed points is the chip's share of its budget.

.. list-table:: Static drop (sign-off run 54)
   :header-rows: 1
   :widths: 40 30 30

   * - Rail
     - Drop
     - Power of the block
   * - ``VPWR``
     - 0.64% (11.5 mV worst)
     - 120.4 mW
   * - ``VGND``
     - 0.83% (15.0 mV worst)
     - 120.4 mW

The power comes from the workload's activity on the final netlist (sign-off's power check,
without glitch power), and the drop from a static analysis with ideal supplies at the feed
points. Both rest on the SRAMs' views and are estimates.


Clocks
======

``core_clk`` runs at 80 MHz (12.5 ns) and ``ctl_clk`` at 20 MHz (50 ns), asynchronous to
each other. In scan shift both run at 20 MHz. Each clock has its own tree inside the
block, which the chip drives from the pin.

The timing models give the insertion delay from the pin to the registers as the clock
tree paths of the clock pin, with an ideal edge at the pin. The chip balances its own tree
to the block's pin against them, and adds the delay of its driver into the pin capacitance
that the model gives. The spread between the earliest and the latest register is the
block's skew as the models see it.

.. list-table:: Clock insertion from the pin (timing models, run 54)
   :header-rows: 1
   :widths: 16 12 18 18 18 18

   * - Clock
     - Corner
     - Earliest (ns)
     - Latest (ns)
     - Spread (ns)
     - Pin (pF)
   * - ``core_clk``
     - ss
     - 2.737
     - 3.199
     - 0.462
     - 0.0219
   * - ``core_clk``
     - tt
     - 1.532
     - 1.793
     - 0.261
     - 0.0219
   * - ``core_clk``
     - ff
     - 1.005
     - 1.183
     - 0.178
     - 0.0210
   * - ``ctl_clk``
     - ss
     - 0.930
     - 1.673
     - 0.743
     - 0.0540
   * - ``ctl_clk``
     - tt
     - 0.524
     - 0.923
     - 0.399
     - 0.0504
   * - ``ctl_clk``
     - ff
     - 0.351
     - 0.605
     - 0.254
     - 0.0480

The figures cover the 8,794 registers and the twenty SRAM clock pins on ``core_clk`` and
the 150 registers on ``ctl_clk``. The block's own clock report measures each sink midway
between its early and late arrival under the sign-off constraints, which drive the clock
pin from a ``sky130_fd_sc_hd__buf_4``, on the flow's extraction. For ``core_clk`` it gives
an insertion delay of 3.278, 1.878 and 1.289 ns and a skew of 0.510, 0.280 and 0.200 ns at
ss, tt and ff (run 54), within the limits of 3.5 and 0.6 ns at every corner. The SRAM clock
pins arrive within the registers' range. The models count no driver at the clock pin and
are extracted with the kit's rules for each corner, so their figures are lower.


Port timing
===========

Budgets
-------

Every functional port is registered next to its pin. The budgets are the external input
and output delays of the block's constraints, counted from the mean clock arrival at the
block's port registers, and the minimum external delay is 0 on every port. They are set
by the specification and do not change with the layout.

.. list-table:: Port budgets
   :header-rows: 1
   :widths: 22 14 14 20 30

   * - Ports
     - Edge
     - Clock
     - ``func``, in and out
     - ``shift``, in and out
   * - ``tone_*``
     - west
     - core_clk
     - 5.6 ns
     - 20 ns
   * - ``lkp_*``
     - west
     - core_clk
     - 8.1 ns
     - 20 ns
   * - ``ilv_*``
     - north
     - core_clk
     - 6.3 ns
     - 20 ns
   * - ``ptm_*``
     - east
     - core_clk
     - 5.0 ns
     - 20 ns
   * - ``ring_*``
     - south
     - ctl_clk
     - 20 ns
     - 20 ns
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - south
     - core_clk
     - 5.0 ns
     - 20 ns
   * - ``scan_in[7]``, ``scan_out[7]``
     - south
     - ctl_clk
     - 20 ns
     - 20 ns

The clock uncertainty is 375 ps for setup and 50 ps for hold on both clocks, and the
constraints assume a ``sky130_fd_sc_hd__buf_4`` driving every input and 20 fF on every
output. ``ilv_req_ready`` and ``ptm_ready`` drive the load enable of their output
registers through one mux level. The lookup budgets of 8.1 ns each way assume that the
equalizer launches late and that the block's port registers sit next to its pins.

Timing model
------------

The models are written from the extracted block without the derates, the clock
uncertainty and the assumed port drivers, so that the chip applies its own. Each input has
a setup and a hold constraint against its clock pin, and each output a clock to output
delay against the load. The model comparison times the same paths on the hand-off netlist
and parasitics, and holds the model less the block within 5 ps either way on inputs and
clocks and within -5 ps and +0.1 ns on outputs. In run 54 it passes at every corner on all
210 port and 4 clock figures, and the inputs and the clocks' earliest and latest
arrivals agree within 1 ps. The arrivals count the SRAMs' clock pins as the model does
(run 29's comparison left them out and read the earliest ``core_clk`` arrival 7 ps late at
tt and 5 ps at ff). An output comes out later in the model by up to 0.071 ns at ss
(0.043 ns at tt, 0.032 ns at ff), because the model lumps the load at the port's
driver. The table quotes a few ports of each interface, setup and clock to output at ss
and hold at ff, with the block's figure under its own 5% derates beside them.

A setup figure is the time before the clock edge at the block's clock pin by which the
input must be stable, and a hold figure the time after that edge for which it must stay
stable. Both count from the pin, so the clock insertion delay enters them. A negative setup
figure means that the data may arrive after the edge at the pin, and the hold figures are
large because the clock reaches the registers later than the data does. A clock to output
figure is the delay from the edge at the clock pin to the output pin with 20 fF on it.

.. list-table:: Model against block (run 54)
   :header-rows: 1
   :widths: 17 16 8 11 11 12 25

   * - Port
     - Figure
     - Corner
     - Model (ns)
     - Block (ns)
     - Block, derated (ns)
     - Register
   * - ``tone_valid``
     - setup
     - ss
     - -1.514
     - -1.514
     - -1.318
     - ``u_demapper.u_ingress.hold_valid``
   * - ``tone_valid``
     - hold
     - ff
     - 0.778
     - 0.778
     - 0.850
     - ``u_demapper.u_ingress.hold_valid``
   * - ``tone_ready``
     - clock to output
     - ss
     - 4.904
     - 4.837
     - 5.079
     - ``tone_ready``
   * - ``lkp_valid``
     - setup
     - ss
     - -2.111
     - -2.111
     - -1.947
     - ``u_lookup.req_valid``
   * - ``lkp_valid``
     - hold
     - ff
     - 0.975
     - 0.975
     - 1.035
     - ``u_lookup.req_valid``
   * - ``lkp_rsp_valid``
     - clock to output
     - ss
     - 4.821
     - 4.773
     - 5.012
     - ``lkp_rsp_valid``
   * - ``ilv_req_ready``
     - setup
     - ss
     - 1.398
     - 1.398
     - 1.724
     - ``u_deinterleaver.queue_committed[3]``
   * - ``ilv_req_valid``
     - clock to output
     - ss
     - 4.533
     - 4.480
     - 4.704
     - ``ilv_req_valid``
   * - ``ptm_ready``
     - setup
     - ss
     - 2.209
     - 2.209
     - 2.586
     - ``u_ptm_out.octets[8]``
   * - ``ptm_valid``
     - clock to output
     - ss
     - 4.952
     - 4.896
     - 5.140
     - ``ptm_valid``
   * - ``ring_in_valid``
     - setup
     - ss
     - -0.066
     - -0.066
     - -0.005
     - ``u_ring_node.in_valid``
   * - ``ring_in_valid``
     - hold
     - ff
     - 0.239
     - 0.239
     - 0.261
     - ``u_ring_node.in_valid``
   * - ``ring_out_valid``
     - clock to output
     - ss
     - 2.671
     - 2.619
     - 2.750
     - ``ring_out_valid``

``handoff_model_<corner>.txt`` holds every port at each corner.


Lookup latency
==============

A request with ``lkp_valid`` high in cycle c is answered with ``lkp_rsp_valid`` high in
cycle c+4 at the pins, exactly, and a request may come in every cycle. The block uses the
whole latency, so no register stage can be added inside it, and a register that the chip
puts between the block and the equalizer adds to the latency that the equalizer sees. The
equalizer and the trellis neighbour
mark the first request and the first tone after every sync symbol, with the same
sync-symbol number and flip flag on both ports (*oregano_dfr specification*, section Sync
markers). The flip flag must come from the far end's signal of its new bit loading, since
the block changes tables only at a flagged sync symbol.


Interleave memory
=================

The shared memory must honour ``ilv_enable``. While it is low the memory accepts no request
from this block and discards the block's queued and in-flight responses, and it never
returns, after ``ilv_enable`` rises again, a response to a request accepted before it fell.
``ilv_enable`` stays low for at least 16 core cycles after every core reset, which is the
time the memory has to flush. Requests are served in order, and a read returns the latest
earlier write to its address. The block addresses 2^18 bytes, and each path uses a region
of (D-1)(N-1)+1 bytes, at most 16,003, which software places without overlap. The block
keeps up to eight reads in flight, and its rate holds only while the memory's read latency
stays below about 10 cycles. ``ilv_req_ready`` may come from the memory's logic within the
6.3 ns budget.


Control ring
============

Each block holds one ring node, and a packet is addressed by its hop count, the number of
nodes it passes before its target. All four blocks answer ``NODE_ID`` with the same value,
so software identifies them by position. A node forwards every byte 3 ``ctl_clk`` cycles
after it arrives and sends its answer within 28 cycles of a request's last byte. The ring
controller must start packets at least 40 ``ctl_clk`` cycles apart. A packet that comes
sooner to a node that holds an addressed packet is discarded and counted in that node's
``RING_ERRORS``.


Resets
======

``core_rst_n`` and ``ctl_rst_n`` are active low. Each may be asserted asynchronously, and
the block synchronizes its release in the reset's own domain. Each must be held low for at
least two cycles of its own clock with the clock running, and either may be asserted
without the other. In function ``test_mode`` is 0, and the synchronizers are in use.

.. list-table:: A reset alone
   :header-rows: 1
   :widths: 22 39 39

   * -
     - ``core_rst_n`` alone
     - ``ctl_rst_n`` alone
   * - Configuration
     - Every register returns to its reset value, and every line is down.
     - Kept, and the core runs on.
   * - Tables
     - SRAM contents are kept. Bank 0 is active on both sides of every line with L0 and
       L1 at 0, so software loads the tables and commits before a line goes up.
     - Kept, and a flip in progress continues.
   * - Data in the block
     - Tones, partial bytes, codewords, outstanding ``ilv_`` reads and lookups in flight
       are lost.
     - Unaffected.
   * - Ring
     - Packets are forwarded. Node registers are answered, and an access to a core
       register is answered with the error flag.
     - ``ring_out_valid`` is 0, held packets are lost and ``RING_ERRORS`` is 0.
   * - Outputs held at 0 from the assertion
     - ``tone_ready``, ``lkp_rsp_valid``, ``ilv_enable``, ``ilv_req_valid``,
       ``ilv_rsp_ready``, ``ptm_valid``
     - ``ring_out_valid``, ``ring_out_first``

The ring node sees every core reset, also one shorter than a ``ctl_clk`` period. The
edges at which the block takes its first lookup request, ring byte and tone after a
release, and the ring accesses near a core reset that are refused or served, are given in
*oregano_dfr specification*, section Resets, and the rise of ``ilv_enable`` in its section
Interleave memory enable.


Scan
====

The block has eight scan chains. Chains 0 to 6 hold the ``core_clk`` registers and shift on
``core_clk``, and chain 7 holds the ``ctl_clk`` registers and shifts on ``ctl_clk``. Chain k
runs from ``scan_in[k]`` to ``scan_out[k]``. No chain needs a lockup latch, since each
has one clock. The SRAMs are not in the chains, but the registers around them are.

.. list-table:: Scan chains (run 54)
   :header-rows: 1
   :widths: 20 20 60

   * - Chains
     - Clock
     - Length
   * - 0 to 6
     - ``core_clk``
     - 1,256 or 1,257 registers each, 8,794 in all
   * - 7
     - ``ctl_clk``
     - 150 registers

In shift both clocks run at 20 MHz with ``scan_en`` and ``test_mode`` at 1. ``scan_en``
selects the scan input of every register and opens the clock gates, and ``test_mode``
connects the reset pins directly to the registers, past their synchronizers, so both resets
are held high while the chains shift. Every scan port has 20 ns each way on the 50 ns
shift clock. In function ``scan_en`` and ``test_mode`` must be tied to 0. A shift
simulation through every chain passes on the routed netlist of run 54.


Estimates
=========

The SRAMs have a timing view at the typical corner only, which the block's constraints
derate by 10%. No path of the timing models passes through an SRAM, since every port is
registered next to its pin, so the models' arcs are not estimates. These figures rest on
the SRAMs' view and are estimates:

- the timing of every path inside the block that starts or ends at an SRAM, at ss and ff,
  among them the lookup path between the request and response registers (section Lookup
  latency), whose return from the banks had +4.803 ns of slack or more at the global route
  stage of run 54 (bank 2), and whose address reached the banks with +1.325 ns or more
  (bank 5),
- the arrival of the twenty SRAM clock pins, which the clock tree balances against the
  registers,
- the static drop, which assumes 3 mW for each SRAM.
