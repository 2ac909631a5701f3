Repairs after the final diodes, diodes on the routed block, metal fill
======================================================================

Run 28 took the build folder of run 27 (run 24's floorplan and placement and run 26's clock
tree, made again by the scripts of commit 3de8b4a) through the global route, detailed
route, engineering-change and finish stages of commit 8a32a5e, then ``make signoff
SIGNOFF_FLAGS="-j 8"`` (hand-off views, the project's own checks and the whole sign-off
run, without ``--record``). It is a trial, and its findings went into commit f11e414.

Repairs after the final diodes
------------------------------

Run 27's repairs after the diodes of the final global route stopped with EST-0104 in the
session that had placed the diodes. In a new session that reads the saved database, the
estimate takes its routes from the stored guides, and the same repairs ran:

::

   [INFO RSZ-0034] Found 107 slew violations.
   [INFO RSZ-0036] Found 20 capacitance violations.
   [INFO RSZ-0038] Inserted 43 buffers in 69 nets.
   [INFO RSZ-0032] Inserted 2 hold buffers.

The global route stage is now two sessions, the second of which repairs again after the
diodes (commit 121dc16).

Diodes on the routed block
--------------------------

A diode pass after detailed routing stopped in runs 14 and 15, and on run 26's routed block
in this session, at two pins the router found without an access point:

::

   [ERROR DRT-1231] Pin u_table_mgr.g_bank\[0\].u_bank.u_macro/dout1[27] does not have access point
   [ERROR DRT-1231] Pin u_table_mgr.g_bank\[2\].u_bank.u_macro/dout1[27] does not have access point

Pin access had found an access point for every macro pin (``#macroNoAp = 0``), and
``-no_pin_access`` crashed the router. With the wires of those two nets destroyed, the
router routed the block incrementally in about five minutes and left 505 violations (506
before), and the nets over the antenna ratio fell from 127 to 32. The engineering-change
stage (commit 8a32a5e) places the diodes with every other cell locked, gives them one site
of padding for their legalization (without it, 21 padded cells had a diode beside them),
catches the router's stop, destroys the wires of the named nets and routes again in a new
session, and keeps a round only if it lowers the antenna count without adding markers.

Metal fill
----------

The finish stage fills met1 to met3 with the platform's rules and streams the fill on each
metal's mask layer in datatype 28 (commit 52c8c18). Sign-off's drc and lvs checks on run
26's block with fill streamed on the DEF reader's own layers (5/28, 7/28, 9/28) failed only
``gds/wires`` for the three fill layers; LVS compared 594,528 instances, 60,119 nets and 164
ports with no open or short, in 2,607 s (run 26 without fill: 1,179 s). The hand-off check
then failed on the DEF reader's fill cell, ``oregano_dfr_DEF_FILL``, which it did not
expect.

Results
-------

==========================================  ====================  ====================
figure                                      run 26                run 28
==========================================  ====================  ====================
global route stage, setup / hold            +0.466 / +0.043 ns    +0.516 / +0.059 ns
detailed route, violations                  506                   505
nets over the antenna ratio, router         127                   147, then 31 and 20
engineering-change rounds, markers          --                    504, 504
metal fill shapes, met1 / met2 / met3       none                  20,270 / 372,549 / 516,397
clock at ss, insertion / skew               3.564 / 0.678 ns      3.508 / 0.651 ns
clock at tt and ff, skew                    0.379 / 0.260 ns      0.368 / 0.252 ns
sign-off setup, ss                          +0.441 ns             +0.741 ns
sign-off hold, ff                           -0.023 ns             -0.012 ns
sign-off slew over 0.75 ns at ss            34 pins, 2.032 ns     10 pins, 0.934 ns
sign-off capacitance                        1 pin                 1 pin
sign-off antenna                            127 nets              20 nets
sign-off routing rule markers               458                   452
sign-off lvs                                pass                  pass
sign-off drc (KLayout deck)                 23 faults             22 faults
rules report, trunk class                   3,590 shapes          3,643 shapes
==========================================  ====================  ====================

Sign-off ended with "SIGNOFF FAIL oregano_dfr (not signed off): 24 passed; failed: record;
open: routing, antenna, drc, slack, electrical". The record check failed because setup
moved by more than its 0.25 ns band from run 26's recorded +0.441 ns. The drc check's
``gds/wires`` passed with the fill on its layers, and its faults are the 20 m4.1 at the
1024x8's west edge and 2 m4.2 at the east edges of banks 6 and 7.

The hold miss is the same endpoint as in run 26, the scan input of
``u_lookup.bank_entry[44]`` from ``u_demapper.s4_bits[10]``, which the repairs with a
0.05 ns margin had left at +0.059 ns or more on global-route parasitics. The ten slew
misses are SRAM address pins. The worst, bank 6 ``addr0[5]`` at 0.934 ns, carries 33
diodes after the two rounds (none after the detailed route; 11 with one diode iteration a
round), and run 26 already had address pins up to 0.848 ns. The capacitance miss is bank
6 ``dout1[11]`` at 28.05 fF against the SRAM view's 27.56 fF, at ss and tt. The 20 nets left
over the antenna ratio are SRAM inputs (din0 of banks 3, 5 and 7, addr1 and csb1) reached
by up to about 900 um of met4, where diodes cannot reach the ratio, and a repair buffer's
input on met1.

Commit f11e414 raises the hold margin of the global route stage's repairs to 0.1 ns, runs
one diode iteration in each engineering-change round, and lets the hand-off check accept
the fill cell once, with shapes on the fill datatype only; the check passed on this run's
GDS. Its global route stage, run on the same clock tree database, put in 73 hold buffers in
the first repairs (36 before) and 9 after the final diodes, and ended at +0.530 ns of setup
and +0.101 ns of hold on global-route parasitics.
