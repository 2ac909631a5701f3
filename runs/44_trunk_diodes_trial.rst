Run 44: diodes on the trunk nets ahead of the detailed route (trial)
====================================================================

Run 44 is a trial on run 43's database after the trunk passes (``5_1_grt_trunks.odb``), in a
copy of the flow in a folder of its own, on 2 threads beside run 43's continuation. No detailed
route, later stage or sign-off ran on it.

1. A session by hand (the code that became ``trunk_route::diodes``) ran ``check_antennas -net``
   on every trunk net with wires: three were over the ratio, all on met3 side area against
   400 (clock_hub_25_clk 836.23 at ``clock_delay_91/A``, clock_hub_22_clk 439.59 at
   ``clock_repeater_22/A``, core_tap_33_clk 596.11 at ``core_leaf_12/A``). It put a diode_2
   beside each gate pin over the ratio (4: clock_hub_25_clk has two such pins), legalized them
   with every other cell locked, and took the three nets' wires off.
2. ``flow/lib/trunk_passes.tcl route`` on that database: the shared pass routed the three nets
   with 0 router markers; one cleaning pass took 2 shapes beyond pin access to 0
   (``44_reports/trunk_passes_after_diodes.txt``).
3. ``check_antennas -net`` on the three nets again: clock_hub_25_clk and clock_hub_22_clk
   within the ratio; core_tap_33_clk still over it at ``core_leaf_12/A`` (598.61), with the
   diode beside that pin.

The diode session as committed (``TRUNK_MODE diodes`` of ``flow/lib/trunk_session.tcl``) ran
once more on the same database and put the same 4 diodes on the same 3 nets; the cleaning
passes' procedure as committed ran in mode clean on step 2's result (none left untried).

In run 43 the engineering-change stage's first diode round gave these three nets diodes and
its router laid their wires again from the guides: 121 of the 205 trunk shapes beyond pin
access on its final block. With the diodes placed ahead of the detailed route, those nets
keep the passes' wires; core_tap_33_clk (4 shapes in run 43) stays over the ratio and goes
to the diode rounds as before. The route stage runs this from the commit that adds the
record; no full run has used it yet.
