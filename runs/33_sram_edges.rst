Run 33: SRAM pin edges, detailed-route trials on run 32's global route
======================================================================

Run 33 is a set of detailed-route trials, not a build. Each trial read run 32's saved
global route (``5_1_grt.odb`` of the release 1.2 build at commit c5e897a), moved the SRAMs
by a fixed step in x, made the reserved-track blockages again with flow/lib/rules.tcl, and
ran the flow's detailed route (``detailed_route -droute_end_iter 8``) on 7 threads. Two
trials ran side by side each time. The global route was not redone for the moved macros
(0.07 to 0.36 um).

Diagnosis
---------

Run 32 left 507 router markers, 377 of them 0.5 to 0.7 um inside the 512x32s' 35-pin
(west) edges, about 42 at each. The routed block (DEF of run 32) shows how the router
leaves such a pin, here bank 0's ``dout1[29]`` (pin at y 569.99 to 570.37 um, west edge at
x = 66.55 um)::

    NEW met4 ( 65780 569500 ) ( 66700 * )
    NEW met4 ( 66700 569500 ) ( * 570180 0 )
    NEW met4 ( 65780 569500 ) ( * 613020 )

From the access point on the in-pin track (x = 66.70 um, 0.15 um deep) it runs 0.68 um
down the edge and turns west at y = 569.50 um, which is a met5 track (1.70 + 3.40 n um). Its
marker::

    violation type: Metal Spacing
      srcs: net:u_table_mgr.g_bank\[0\].u_bank.dout1\[29\] inst:u_table_mgr.g_bank\[0\].u_bank.u_macro
      bbox = (66.8500, 569.3500) - (67.1700, 569.3900) on Layer met4

is the spacing to the macro's met4 obstruction beside the pin. The detailed router's grid
has wrong-way (east-west) met4 edges only on the tracks of the layer above. The platform
gives met5 a track every 3.4 um, so a pin whose centre misses them goes up or down the edge
first and meets the obstruction. OpenROAD's pin access on the placed block reports
``#macroValidViaAp = 0`` and ``#macroValidPlanarAp = 888``. It tests only vias up from a
pin (via4), so every SRAM pin is left sideways. A via3 down at the in-pin track (0.15 um
deep) fails too: the met3 pad of ``M3M4_PR`` reaches 0.19 um across the edge, and the
macro's met3 obstruction starts 0.62 um inside it, which leaves 0.28 um against the met3
spacing of 0.3 um. At the 72-pin (east) edges the router mostly drops a via3 on the half
track 0.09 um inside the edge (48 of bank 0's 72 pins), which fits. That is why those
edges had few markers.

Trials
------

=====  ==================================  ===================  =================
trial  512x32 in-pin tracks, west / east   1024x8, west / east   router markers
=====  ==================================  ===================  =================
32     0.15 / 0.55 um (run 32 as built)    0.49 / 0.69 um       507
e1     0.08 / 0.62 um                      0.13 / 0.13 um       1,110
e3     0.065 / 0.635 um, met5 tracks       0.13 / 0.13 um       0
       on the met3 grid
=====  ==================================  ===================  =================

- e1: 43,261, 23,340, 21,836, 3,967, 1,500, 1,257, 1,198, 1,117, 1,110 violations by
  iteration. By edge: banks' east 755, west 226; 512x32 slot memory's east 88, west 30;
  1024x8 east 6, west 5 (run 32: 28 and 10). At 0.62 um the 512x32's east half track lies
  0.16 um deep, where the via3 no longer fits. The west pins still went down the edge to a
  met5 track.
- e3: 41,515, 21,632, 19,947, 2,248, 137, 36, 21, 21, 0 violations by iteration; 20 min 41 s
  on 7 threads. Wire per layer within 0.5% of run 32's (met4 215,367 um against 214,647
  um).
- e2 (0.10 / 0.60 um, the 1024x8 as built, no track change) was stopped after its first
  iteration (42,711) to make room for e3. e4 (0.12 / 0.58 um, the 1024x8 at 0.13 / 0.13 um,
  no track change) was stopped after its first iteration (42,029) once e3 had finished.
  Neither gives a final figure.

Fix
---

The floorplan gives met5 tracks on the met3 grid. Every met4 pin centre lies on a met3
track (the floorplan's y phase), so each pin has a wrong-way met4 track on its centre line.
No signal routes on met5, and the power grid places its straps by its own offsets. The
x origin of each SRAM is chosen so that the in-pin track of its edge with fewer pins lies no
deeper than a via3 may stand (0.13 um, from the macros' met3 obstruction, the met3 spacing
and the via's pad), and that of the other edge there too or in the deep window. This gives
e3's depths for the 512x32s. The 1024x8 gets 0.13 um on both edges, 6.8 um east of e3's
place, for the routing-cell phase of its edge with more pins. The floorplan check tests both depths
and the met5 tracks. Run 34 builds it.

Engineering-change stage on e3's routed block
---------------------------------------------

The stage (flow/oregano_dfr/eco.tcl) ran on e3's routed block, first as built at commit
779eb80 (clock round, three diode rounds, electrical round), then at commit 12faa6b
(clock round, electrical round, diode rounds, gate round). Its summaries
(``reports/5_2_eco.txt``)::

    779eb80
    routed block: 0 router markers, 64 nets over the antenna ratio
    clock round: latest at ss 3.470 to 3.428 ns, skew 0.699 to 0.586 ns, 0 router markers, kept
    round 1: 0 router markers, 6 nets over the antenna ratio, kept
    round 2: 0 router markers, 1 nets over the antenna ratio, kept
    round 3: 0 router markers, 1 nets over the antenna ratio, refused
    electrical round: 7 to 0 pins over their slew limit at ss, 0 router markers, 2 nets over the antenna ratio, refused

    12faa6b
    routed block: 0 router markers, 64 nets over the antenna ratio
    clock round: latest at ss 3.470 to 3.428 ns, skew 0.699 to 0.586 ns, 0 router markers, kept
    electrical round: 6 to 0 pins over their slew limit at ss, 0 router markers, 63 nets over the antenna ratio, kept
    round 1: 0 router markers, 6 nets over the antenna ratio, kept
    round 2: 0 router markers, 2 nets over the antenna ratio, kept
    round 3: 0 router markers, 2 nets over the antenna ratio, refused
    gate round: 0 router markers, 0 nets over the antenna ratio, kept

The net left at 779eb80 is run 32's: net28445 at a control register's data input, 417.93
against 400 on met1, with three diodes within 5 um of the pin. The router joins a diode to
its net, but not always on the layer that is over the ratio. A session of the gate round
alone on the block after round 2 put a buf_8 ahead of that input and left no net over the
ratio, with no router marker. At commit 12faa6b the gate round took the two gates that the
diode rounds left: that flop's data input, and the scan input of
``u_table_mgr.g_line[0].rd_data[31]``. The slew count after the diode rounds was not
measured in the trial; sign-off's electrical check judges it in run 35.

Rules report's trunk class
--------------------------

Two more trials on e3's setup looked at the rules report's trunk class (met1 or met2 shapes
on clock nets above the leaves, beyond 1.5 um of a pin; run 32: 3,500 on 947 nets).

- Run 32's global route gives those nets met1 and met2 guides only in the routing cells of
  their pins (``core_tap_1124_clk``: met1 and met2 in 10 cells, met3 in 19, met4 in 7). That
  net's pieces lie inside those cells (other nets were not examined): the detailed router runs up to a cell (6.9 um) of met2 from a
  pin before it climbs, or joins two pins of the net in one cell on met1 or met2
  (``core_tap_1124_clk`` met2 from (610.12, 1056.14) to (610.26, 1076.00) um).
- e5: the global route stage's wide-spacing rule on met1 and met2 (``trunk_layers``) kept on
  all 905 such nets through the detailed route. The router tapers a rule near pins, and the
  route ended with 0 markers and 3,519 shapes in the class (``make rules-report`` on e5's
  block), no fewer than before.
- e6: the met1 and met2 guides of those nets cut to 1 um around their pins (10,153 guides).
  The detailed router refused them before routing (``[ERROR DRT-0218] Guide is not connected
  to design``, ``[ERROR DRT-0229] genGuides_split split_indices is empty on met1``): it
  wants guides on whole routing cells.

The class stays open; the pending list gives its figure and cause.
