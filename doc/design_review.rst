=============
Design review
=============

The plan was reviewed against the requirements by reviewers who had no part in it. Each
finding below was shown with a failing case. The fix is part of *oregano_dfr
specification*, and the last columns name the checks that cover it and their status.
Checks before placement are the bench runs on the RTL, the Murphi models and the
floorplan through global route. The others need the whole flow to a routed database.

Both Murphi models of the flip pass, bank_flip with 1,487,264 states in about 20 s and
table_pipeline with 732,608 states in about 2 min. All nine bench runs (``workload``,
``rs_errors``, ``stalls``, ``core_reset``, ``ctl_reset``, ``flips``, ``ring_errors``,
``scrambler`` and ``line_down``) pass on the RTL under ``signoff run
signoff/oregano_dfr.toml --only bench``. The fixes of R1 to
R6, R8 and R12 to R17 are therefore covered as planned.

The physical work has reached a routed block with GDS and a whole sign-off run (runs 13
and 15 to 17 in ``runs/``), and the rotated floorplan of the revision below routed blocks
with whole sign-off runs: run 24, the release runs of release 1.0 and 1.1 (runs 26 and 29)
and the run of release 1.2 (run 32). R7, R9, R10 and R11 are covered there; R10's
insertion and skew limits are met at every corner since run 32 (they were missed at ss
before). LVS passes on runs 24, 26, 29 and 32.

.. list-table::
   :header-rows: 1
   :widths: 5 24 8 25 22 16

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - The lookup side leads the demapper by about one symbol (5,120 cycles in the
       workload) and the L scan takes at least 512 cycles. ``lkp_sync`` passes unarmed,
       the check then passes, and ``tone_sync`` of the same symbol switches the demapper
       while the lookup side waits a superframe. Every codeword in between is corrupt.
     - high
     - Each marker carries its sync-symbol number, and a side switches only at a flagged
       marker whose sync symbol the other side has not passed unarmed (R15, R16).
     - Murphi models with arming in all three windows. Run ``flips``, arming before,
       between and after the markers in both orders.
     - Both models and ``flips`` pass.
   * - R2
     - Three reads are outstanding on ``ilv_`` when the core reset is asserted. The memory
       holds their responses, and after release every response is three reads late for
       good.
     - high
     - ``ilv_enable`` is low in reset and for 16 cycles after release, and while it is
       low the memory discards the block's queued and in-flight responses.
     - Run ``core_reset`` with reads outstanding and a read in the first cycle after
       release, against a memory model that honours ``ilv_enable``.
     - ``core_reset`` passes.
   * - R3
     - A control reset clears the held address and data of a ring write whose request has
       reached the core's synchronizer, and the core writes 0 to register 0. In the mirror
       case a core reset during a ring read returns 0 with no error.
     - high
     - Four-phase handshake on levels, so a reset only withdraws a request. Hold
       registers without reset that load only while request and acknowledge are low. An
       access that meets a core reset is answered with the error flag.
     - Runs ``ctl_reset`` and ``core_reset``, each placed inside the synchronizer window
       of a ring write and of a ring read.
     - ``ctl_reset`` and ``core_reset`` pass.
   * - R4
     - An SRA is armed and the line drops before the sync symbol, with no marker while it
       is down. The new tables are refused because the shadow stays locked, and the stale
       SRA flips at the first sync symbol after the line returns.
     - medium
     - Taking a line down disarms the flip, returns both sides to the bank active before
       the commit and releases the lock.
     - Murphi models, line-down event. Run ``flips`` with a line taken down while armed.
     - Both models and ``flips`` pass.
   * - R5
     - A ring write changes an entry that the L scan has already summed, between the
       commit and the arming. The check passes on the old sum, and the table that flips
       carries 3 bits per symbol more than L0 + L1 with no error raised.
     - medium
     - The shadow and its L0 and L1 are locked from the commit. A failing check releases
       the lock, and a write to a locked shadow is refused with the error flag.
     - Run ``flips`` with a write to a locked shadow. Murphi models.
     - Both models and ``flips`` pass.
   * - R6
     - With ``ilv_req_ready`` only registered a request can be offered every other cycle,
       0.5 per cycle against 0.625 at 12.5 bits per tone, and the figure reaches at most
       about 250 against the goal of 300.
     - high
     - ``ilv_req_ready`` drives the load enable of the request registers through one mux
       level, so a request can transfer every cycle. The lookup port keeps no logic
       between pin and flop.
     - Run ``workload``, throughput figure with every path interleaved. Run ``stalls`` on
       ``ilv_``.
     - Both pass.
   * - R7
     - Counted at the pins, the request register, the SRAM address latch, the read
       register and the response register make exactly 4 cycles. The spare stage the plan
       offered would make 5.
     - high
     - The latency is 4 cycles at the pins with no stage to add. The far bank's return,
       estimated at 5.3 ns, is closed in the first floorplan.
     - Latency assertion in every bench run, which fails at 5. Timing of the return path
       after floorplan global route.
     - Done: the assertion holds in every bench run. After the clock tree and global
       route the return from each bank has +5.71 ns (bank 5) to +7.14 ns of slack at ss
       (run 13, 5_1_grt_lookup report). The figures are estimates because the SRAMs have
       only a typical view. On the routed block of run 13 sign-off found the
       lookup address into bank 7, the farthest, 0.250 ns short at ss (estimate). In run 15
       the return keeps +5.19 ns (bank 7) at global route, and sign-off's setup misses lie
       on one demapper path only.
   * - R8
     - The schedule's ceiling is 312.5 bytes per 1,000 cycles. If each sync symbol took
       256 slot times, four or five of them would bring the figure to 278 or 270 with no
       fault in the block.
     - high
     - Sync symbols are markers that take no slot time, and the figure's window is
       defined with that rule.
     - Run ``workload``, figure against the goal of 300.
     - Passes, with ``FIGURE throughput_bytes_per_kcycle 319.9`` against the goal of 300.
   * - R9
     - The 512x32 obstructs met4 over 278,164 of its 284,538 um2 and has 107 met4 pins. At
       the best x origin 12 of them still sit on a reserved track, so pin access would put
       block wires there.
     - high
     - Macro x origins at 3.0 um modulo 3.68 um, in the best window for both mirror
       states. Remaining pins reached from met3 inside the pin. Macro footprints closed to
       the chip in the abstract and the rules report. Slot memories in one column.
     - Rules report on the routed database, shown once to fail on a wire placed on a
       reserved track.
     - Replaced by R18: the planned fix failed on the routed block (runs 13 to 17). At
       every x origin at least 22 of each 512x32's 107 met4 pins lay on a reserved track
       or within 0.56 um of one, and a via3 inside such a pin needs its met3 0.325 um from
       the edge where the macro's met3 obstruction allows 0.32 um. About 500 router
       markers, the LVS shorts at bank 1's address pins, the DRC faults at macro edges and
       396 rules-report shapes on reserved tracks (run 17) followed from it. The rules
       report was seen to fail on a wire put on a reserved track in a copy of the routed
       database (``make rules-fault``).
   * - R10
     - The farthest sink is about 3.7 mm of wire from the clock pin. Buffered met3 at ss
       costs 0.64 to 1.14 ns/mm and a gated leaf about 1.0 ns, which gives 3.2 to 4.9 ns
       against the limit of 3.5 ns.
     - medium
     - Scripted trunk and H-tree of large clock buffers about 800 um apart on met3 and
       met4, with 2.3 ns for trunk and branches and 1.0 ns for gate and leaf. The tree
       builder completes only the leaves.
     - Clock tree script, then the insertion delay and skew script at every corner.
     - Built by flow/oregano_dfr/clock.tcl and flow/lib/cts.tcl. Run 13's tree (the tree
       builder's leaves below scripted taps) missed at every corner: 3.722 ns insertion and
       1.148 ns skew at ss with extracted wires. Since run 15 the script builds the leaves
       too, and the tree builder adds nothing. With extracted wires it gives 3.341 ns
       insertion and 0.974 ns skew at ss, 0.623 ns skew at tt and 0.459 ns at ff, and
       sign-off's clock slew passes. The latest sinks sat in the strips along the east and
       west edges at the ends of long branch wires. Since run 17 each area of branches has
       its own hub and a repeater halfway out: extracted, 3.369 ns insertion and 0.706 ns
       skew at ss, 0.405 ns at tt and 0.285 ns at ff, and sign-off's port skew passes. On
       the rotated floorplan the balance measures on global-route parasitics (run 25):
       run 26 gives 3.564 ns insertion and 0.678 ns skew at ss, 0.379 ns at tt and
       0.260 ns at ff, and run 29 3.543 and 0.636 ns at ss, 0.370 ns at tt and 0.260 ns at
       ff. Since run 31 the engineering-change stage's clock round ends the balance on
       extracted wires, and since run 32 the trunk stays on met4: run 32 gives 3.420 ns
       insertion and 0.587 ns skew at ss, 0.291 ns at tt and 0.193 ns at ff, within the
       limits at every corner.
   * - R11
     - Port 1 of the 512x32 has five address bits and its select on the right edge and
       two address bits on the bottom edge. With rows alternating N and FS and the lookup
       in the row channels, seven of nine lookup address bits of every bank arrive away
       from the lookup channel, and the channel widths were sized on the wrong sides.
     - medium
     - Orientations chosen from the LEF's pin sides, so that the port 1 control pins of
       every bank face the central channel (N and FS in the west column, FN and S in the
       east column). Channel widths derived from the pins each channel serves.
     - Floorplan global route with no overflow in the table array's channels.
     - Done: the orientations are chosen from the LEF's pin sides. The first floorplan
       overflowed in the array's middle channel (38,485 after the first pass, run 09).
       With every bank FN, soft blockages over the array's channels and density 0.45
       (run 11), and the macros' top edges 0.3 um above a routing cell boundary (run 12),
       the global route of the placed and clocked block ends with no overflow (runs 13 to
       15, also with the macros' met3 pins on the met3 tracks since run 14).
       The orientations are now the same for every bank, so the west column's port 1
       control pins face the west strip rather than the central channel.
   * - R12
     - No unit undoes the transmitter's scrambler between the decoder and the deframer.
       An overhead octet sent as 00 arrives as a value set by the 23 scrambled bits before
       it, the CRC-8 fails on nearly every frame and the PTM-TC receives scrambled data.
       The PTM-TC cannot repair this, because the overhead octets removed in the block are
       part of the scrambler's history. Model and stimulus left scrambling out as well, so
       every run passed.
     - high
     - A descrambler between the decoder's output pass and the deframer, with 23 bits of
       history per path, least significant bit first and the history held at zero while
       the line is down. The stimulus scrambles before encoding, and the model
       descrambles.
     - Run ``scrambler``, overhead octets sent as 00 read back as 00 with no CRC error,
       and a line taken down and up again. The data octets of every run.
     - ``scrambler`` and the other runs pass. On the RTL without the descrambler the new
       stimulus fails at the second data octet of path 0. In a copy of the bench that
       only counts wrong data octets, the ``OH_BUF`` and ``CRC_ERRORS`` reads fail there.
   * - R13
     - A line is taken down and up again while codewords of its old session are still in
       the decoder, with a new N. Their octets leave in the new session and every octet
       count after them is wrong. The old rule asked software to wait an unstated time
       with ``ptm_ready`` high, and nothing showed when the line was empty.
     - high
     - Every unit drops or drains the data of a line that is down. ``LINE_CTRL`` bit 1
       shows when nothing of the line is left, and the path parameter writes and the
       line-up are refused until then.
     - Run ``line_down``: a line taken down with partial bytes, a part-filled slot and
       reads outstanding, refused writes, new N and the line up again while the other
       lines run. It fails on the RTL before the fix at the first write that must be
       refused.
     - ``line_down`` passes.
   * - R14
     - A core reset of one core cycle, just after the node's synchronizer has taken the
       acknowledge of a read, drops the acknowledge. After release the core answered the
       request that was still up with the error status and reloaded its answer registers
       about 90 ns after the acknowledge had entered the synchronizer, just before the
       node sampled them. The node could take a mix of old and new bits without the error
       flag. A reset shorter than a ``ctl_clk`` period could also pass the node's
       synchronizer unseen.
     - high
     - The core does not answer a request that met its reset and ignores it until it is
       low. ``core_rst_n`` sets a flag in ``ctl_clk`` asynchronously, so the node sees
       every core reset and ends the access with the error status.
     - Run ``core_reset`` with resets of one and two core cycles in a ring read and a
       ring write, and an assertion in ring_node that the answer does not change while
       the node may be taking it. The assertion fails on the RTL before the fix, and the access hangs
       when the flag is left out.
     - ``core_reset`` passes.
   * - R15
     - The block flips at the next sync marker after the check, but the far end changes
       its bit loading at a sync symbol of its own choosing. With the change at sync
       symbol n+2, an early commit flips at n+1 and a commit after the change is seen
       flips at n+3, and 256 data symbols are demapped with the wrong b_i in either case.
     - high
     - ``tone_flip`` and ``lkp_flip`` flag the marker of the far end's change. An armed
       flip waits for the flagged marker. A flip whose flagged marker one side passed
       unarmed is cancelled (``TABLE_STATUS`` bit 6), and a flagged tone marker with
       nothing armed is counted in ``TABLE_STATUS``.
     - Run ``flips``, a commit two sync symbols before the change and two commits between
       the flagged markers in either order, each seen to fail on a copy of the RTL that
       flips at the next marker or does not cancel. Both Murphi models.
     - ``flips`` and both models pass.
   * - R16
     - A core reset clears both marker counts while the lookup side has passed marker n
       and the demapper has not, or a lookup marker is lost in the reset. The counts then
       stay one apart, and every later flip switches the two sides on different sync
       symbols.
     - high
     - The markers carry the sync symbol's number modulo 4 (``tone_sync_number``,
       ``lkp_sync_number``), which replaces the counts. A flagged marker switches a side
       only when both sides have seen an earlier marker since the reset.
     - Run ``core_reset``, a flip after a reset that lost one lookup marker, seen to fail
       on the RTL with the counts, and a flip armed before any marker, which is
       cancelled. The event model with core resets.
     - ``core_reset`` and both models pass.
   * - R17
     - A line is taken down during the copy after both sides have switched. Returning to
       the bank active before the commit would activate a half-overwritten table, and
       releasing the lock would leave the shadow half copied for the next bit-swap.
     - medium
     - The flip stands, the copy finishes and the lock is held until its last write, so
       ring writes to the shadow are refused until then. The RTL already did this.
     - Run ``flips``, a line taken down during the copy with a table write that is
       refused, seen to fail on a copy of the RTL that ends the copy at the line down.
       Both models take a line down in any phase.
     - ``flips`` and both models pass.
   * - R18
     - Unrotated, at least 22 of each 512x32's 107 met4 pins lie on a reserved track or
       within spacing of one at any x origin, and a via3 inside such a pin misses the
       macro's met3 obstruction by 5 nm (R9 on runs 13 to 17).
     - high
     - Every SRAM in the R90 family, so that its met4 pins lie along its two vertical
       edges at one x and on one 0.68 um grid in y. Each pin leaves by a wrong-way met4
       stub and a via3 outside the edge. The banks form four columns and two rows.
     - The router's pin access on every SRAM pin of the placed database, the first
       global route, and the router's markers at the SRAM pins on the routed block.
     - The router's pin access on the floorplans of runs 18 to 20 leaves no SRAM pin
       without an access point, and every access point is a planar exit. Routed (run 20):
       none of run 17's markers on reserved tracks remain, but 1,257 router violations lie
       0.5 to 0.7 um inside the vertical pin edges, where the router ran met4 and dropped
       via3s in the macros' unobstructed edge strip. Blockages over the strip during
       detailed routing (run 21) made it worse (5,288 after five iterations), since the
       router keeps its access points inside them. With the 72-pin edge's in-pin track
       0.55 um inside the edge and the 35-pin edge's 0.15 um (trial, run 22) 539 remain,
       about 390 of them at the 35-pin edges. A changed run-time abstract for those edges
       (run 23, SRAM nets only) left more. With that depth rule in the floorplan script
       (runs 24, 26 and 29) 507, 506 and 510 remain, about 375 at the 35-pin edges, and
       they give the DRC faults (23 in runs 26 and 29); LVS passes. Cause (run 33): the
       detailed router runs met4 the wrong way only on met5's tracks, 3.4 um apart, so a
       pin whose centre misses them went up or down the edge first, into the obstruction;
       and the 35-pin edges' track lay 0.02 um deeper than a via3 may stand. With met5's
       tracks on the met3 grid and the tracks of the edge with fewer pins at most 0.13 um
       in, the trial on run 32's global route left no router marker.
       The clean builds of runs 36 and 37 left no router marker after detailed
       routing, and sign-off's routing, drc (236 KLayout rules) and lvs pass on both.
       Closed.
   * - R19
     - The router's sideways pin exit is a stub one met4 pitch (0.92 um) long, whose end
       must stay 0.45 um from a reserved track's centre. With less free met4 outside the
       edge the pin has no clean access.
     - high
     - Each pin edge keeps 1.535 um (stub, via3 pad, spacing and the track's half width)
       to the nearest reserved track outside it. A reserved track runs just inside each
       edge, at least 0.3 um in, where the footprint closes it, which gives every edge
       2.8 to 3.4 um. A track outside each edge could give the 512x32 at most 1.61 um
       and the 1024x8 not the room on both edges.
     - The floorplan check on every macro's pin edges, seen to fail on a bank moved
       1 um east (``make floorplan-fault``), and the pin access above.
     - The floorplan check passes on run 20's placement (9,095 checks) and on those of
       runs 24, 26 and 29 (9,105 checks), and fails on the moved bank. From commit d25194c
       to run 32 the inside track lay at least a half wire (0.15 um) in, and the 72-pin
       edge's in-pin track 0.47 to 0.91 um in (R18). Since commit 779eb80 the in-pin track
       of the edge with fewer pins lies at most 0.13 um in (the reserved track, 0.065 um in
       on the banks), which the blockages allow since they leave a macro's whole y span
       free wherever a track's wire touches the footprint; CI's floorplan check at commit
       2c4ce8d: 9,116 checks, none failed, and the fault fails.
   * - R20
     - Rotated, the supply rings run on met4 along the top and bottom edges, parallel to
       the met5 straps, and met4 is closed over the rest of the macro. The grid then
       reaches them at no y origin and the macros float.
     - high
     - Every macro's y origin on one phase of the 54.4 um strap pitch. The grid script
       reads the rings from the abstract and lays a ground strap over each macro's lowest
       ground ring and a power strap over its highest power ring (22.44 um above for the
       512x32), and a second set of power straps 12.24 um above the ground straps for the
       1024x8.
     - The floorplan stage's supply check, the floorplan check's via to both nets inside
       every footprint, sign-off's supply and IR drop checks.
     - Supply checks pass at the floorplans of runs 18 to 20. Sign-off in runs/ (run 20).
   * - R21
     - Four columns of 416.54 um banks and their channels reach past the core's centre,
       over the clock pin's trunk and the old hub site.
     - medium
     - The array's width is derived first from the channels. The clock pin moves to the
       middle of the channel nearest the die's centre, so its trunk runs up the channel
       to the band. The lookup, demapper and table manager sit in the band by their pins.
     - The floorplan report, the first global route and the clock report.
     - Floorplan report of run 20: array from 51.6 to 2,035.8 um, clock pin at
       1,562.4 um; runs 24 and 26: array from 66.6 to 2,050.8 um, clock pin at
       1,583.1 um. Clock reports in runs/24_reports and runs/26_reports.
   * - R22
     - In every R90 orientation ``addr1[8:7]`` stay on the port 0 edge and
       ``addr1[6:2]`` and ``csb1`` on a horizontal edge, so the lookup address reaches
       three sides of every bank, 0.6 to 1.0 ns more than before on the far bank.
     - medium
     - Port 1's met3 pins face the band, where the lookup request register is. The
       lookup address and the return from every bank are timed at placement.
     - The placement's lookup reports (address into every bank's port 1, return from
       every bank's read register) at ss.
     - First placement of the rotated floorplan (run 18): address slack 2.33 to 3.06 ns,
       return 5.16 to 7.95 ns at ss (estimated wires). Run 20 after the global route's
       repairs: address 1.67 to 2.70 ns, return 5.26 to 7.58 ns (global route estimate);
       run 26: address 1.08 to 2.79 ns, return 5.07 to 6.97 ns; run 29: address 1.13 to
       2.81 ns, return 5.05 to 6.97 ns; run 32: address 1.04 to 2.79 ns, return 5.03 to
       7.00 ns.
   * - R23
     - A macro's horizontal pin edge cuts a routing cell, and the router gives that cell
       no track across the edge. On the first rotated placement (run 18) the first global
       route overflowed by 66 at bank 4's band edge and at both slot memories' edges. In
       run 19, where the south row's band edge cut its cells 2.65 um deep, 223 cells stood
       in that row above the banks and the route left 41 markers there, all vertical, on
       cells with no capacity.
     - high
     - No placement row within one routing cell (6.9 um) of a macro, so that no cell asks
       for a track in a cut cell. The macros' common y phase, on the met3 tracks and the
       strap pitch, is chosen for free routing cells at the horizontal pin edges. The
       router's ``-grid_origin`` was tried first; it was reported in the log but left the
       cells and the overflow unchanged.
     - The first global route of the placed and clocked block, with no overflow.
     - Runs 20, 24 and 26: no overflow. The same floorplan with run 18's y phase left 53.
   * - R24
     - (Independent review of the rotated floorplan.) The 512x32 slot memory's west edge
       lay on a reserved track (x = 2,329.900 um), whose blockage then reaches 0.15 um
       outside the edge, beside all 35 port 1 pins.
     - high
     - The edge room is counted in database units, the inside track must lie at least
       0.3 um inside the edge, and the need includes the via3 pad (1.535 um).
     - The floorplan check on every pin edge.
     - Fixed from run 19: in run 20 the memory stands at 2,336.86 um with 3.28 and 3.38 um
       of room and its inside track 0.3 um in. Since commit 779eb80 the depth rule is gone:
       the blockages and the rules report close a track over a macro's whole y span
       wherever its wire touches the footprint (flow/lib/rules.tcl), so none is left beside
       the pins; the 512x32s' inside track lies 0.065 um in.
       Run 36's rules report: 42,020 met4 shapes, none on an open reserved track.
   * - R25
     - (Independent review.) The placed channels were 80.3 to 87.6 um against 89.5 um
       derived, since a column could move west, and the derivation left out each bank's
       10 port 0 met3 pins and the met4 supply straps in the channel.
     - medium
     - A column only moves east. The width comes from 117 pins less the straps' share,
       99.4 um, and the strip east of the last column has its own soft blockage. The
       report gives the derived and the placed widths.
     - The floorplan report and the first global route.
     - Runs 19 and 20: placed 41.5, 102.3, 102.3 and 113.4 um against 40.0 and 99.4 um
       derived.
   * - R26
     - (Independent review.) Both slot memories faced port 1 away from the decoder that
       reads it, so its 40 read bits ran around a macro.
     - medium
     - Tried in run 19: port 1 of both slot memories facing east. The first global route
       then left 350 markers around the channel between the two memories, where 2,527
       cells had gathered, against 19 at their edges in run 18. Port 1 faces west again,
       and the decoder's read path is timed instead.
     - The first global route and the decoder's paths in the timing reports.
     - Reverted after run 19.
   * - R27
     - (Independent review.) The clock pin in the channel, 134 um west of the die's
       centre, lengthens the trunk to the tree's root and its farthest sink.
     - medium
     - The tree is rooted from the pin's channel; the clock report judges insertion and
       skew at every corner.
     - The clock report.
     - Run 26: the trunk from the pin runs on met4 to the hubs; insertion and skew at
       ss miss (R10). Run 31: the global route took the trunk onto met2 (0.887 ns of slew
       at its loads at ss); since run 32 a rule through the global route stage keeps it on
       met4, and insertion and skew are met at every corner (R10).
   * - R28
     - (Independent review.) Some met3 pins on the horizontal edges lie within 0.615 um of
       a reserved track, so they cannot leave by a straight via3 to met4.
     - low
     - They leave by a wrong-way met3 stub or by met2; the router's pin access decides.
     - Pin access on the placed database and the router's markers at the SRAM pins.
     - Pin access found no SRAM pin without an access point (R18).
   * - R29
     - (Independent review.) The reset and test pins stood under the south row's banks,
       in the blocked strip.
     - low
     - ``core_rst_n``, ``scan_en`` and ``test_mode`` stand 60 to 200 um east of the table
       array, and the ring and control clock pins 240 to 540 um east of it. The scan
       chains keep their pins spread along the south edge.
     - The floorplan report and the pin placement.
     - Runs 19 and 20.
