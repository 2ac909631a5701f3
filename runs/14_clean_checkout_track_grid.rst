Clean checkout, macros on the met3 tracks
=========================================

``make signoff`` was started in a fresh clone with an empty build folder, to take the
frozen RTL through every stage and the whole sign-off run. It began at commit ed2ac28
and took later commits by ``git pull`` between stages; placement was started again once
(see below), and the stages from placement on ran with the scripts of commit 2ae2022,
four threads and eight for detailed routing. The run stopped in the diode pass after
detailed routing, so it has no GDS and no sign-off result. Run 15 took its placement on.

Changes since run 13
--------------------

- Synthesis keeps the RTL's bus ports whole. The netlists of run 13 had every port split
  into bits, and sign-off's gate-level simulation, power and IR drop stopped there.
- Each macro is placed where its met3 pins lie on the met3 tracks and its top edge lies
  0.05 to 0.45 um above a routing cell boundary, within two routing cells of its planned
  place. Run 13 kept only the second condition and left the pins 0.17 to 0.33 um off
  their tracks. The banks moved by up to 7.1 um; their top edges are now 0.07 to 0.13 um
  above a boundary.
- Two dlygate4sd3_1 cells sit between each reset port and its synchronizer's two flops,
  whose release missed removal by 0.743 ns at ss in shift mode in run 13.
- The global route stage repairs slew and capacitance with margins of 30% and 25%, and
  runs that repair again after the antenna diodes.
- The floorplan check reads the utilization at the start of placement from the
  floorplan stage's report. It was seen to fail with the report's figure set to 47.09%
  and with the report missing, and to pass on run 13's timed global placement.
- The SRAM address and write-mask pins are listed in the sign-off configuration, so that
  they are held to the SDC's 0.75 ns in place of their view's 40 ps. A sign-off run of
  the electrical check alone on run 13's block took the entry (219 pins) and still found
  1,337 pins over 0.75 ns at ss, most of them on nets loaded by antenna diodes.

A first placement with repeaters every 500 um on long wires (``repair_design
-max_wire_length 500``) gave WNS -1.939 ns against -0.973 ns in run 13: the demapper's
paths cross the block three times, and each 500 um span cost 0.33 ns in a buf_16. The
option was taken out and placement run again.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Stage
     - Run 13
     - Run 14
   * - synthesis
     - 47,359 cells
     - 47,359 cells, bus ports whole
   * - placement WNS / TNS / hold (ns)
     - -0.973 / -2.370 / +0.297
     - -0.544 / -1.547 / +0.297
   * - after the clock tree
     - --
     - +0.029 / 0.000 / +0.037
   * - global route overflow
     - 0
     - 0
   * - global route WNS / TNS / hold (ns)
     - -0.216 / -0.216 / +0.029
     - -0.242 / -0.581 / +0.032
   * - detailed route, end of the first pass
     - 472
     - 486

The router's violations fell as in run 13 (43,842, 22,339, 20,922, 3,554, 955, 749, then
546 to 486). The SRAM pins still hold most of them. After the sixth iteration 533 of 749
touched a macro or its obstruction, on met3 just inside a bank's bottom edge next to
its met4 pins and on met4 at the top edges; the other 216 lay around the
centre of the core (1,600 to 1,700 um, 1,090 to 1,130 um), most of them met1 shorts
among the logic cells there (buffers, gates and scan flops, four clkbuf_16 among them).
Putting the pins on the tracks did not remove the SRAM-pin violations.

The diode pass found 102 nets over the limit and put in 279 diodes. It then legalized
the placement again so that the diodes' neighbours kept their padding, and stripped the
wires of the 14 nets whose cells moved. The second routing pass stopped with DRT-1231
(SRAM ``dout1`` pins of banks 4 and 5 and of the 32-bit slot memory without an access
point). No database was saved after detailed routing. The stage now routes over the
diodes without legalizing again, as in run 13, and saves its database before the diode
pass.
