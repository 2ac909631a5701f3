Run 52: the diode round's trunk pass crashes the router
=======================================================

Run 52 went on from run 50's build folder (the same stage inputs as commit f326edb up to the
route stage, which the content stamps confirmed: the stage runs again only from the
engineering-change stage) in a clone of commit f326edb, with ``make signoff
SIGNOFF_FLAGS="-j 4"`` and ``ECO_THREADS=8``, beside run 51, to show early what the
engineering-change stage and sign-off make of the mended RTL's block. It started at 07:20
UTC and stopped at 08:19 with an error.

Engineering-change stage (``52_reports/eco_crash.txt``):

- first round: the 7 markers of the detailed route to 0 with every trunk wire routed;
  cleaning passes took 6 trunk nets with met1 or met2 shapes beyond pin access to 4
  (clock_delay_270_clk, _214_, _231_ and _152_), and their partner pass was refused with 2
  router markers;
- clock round: no delay buffer added, skew 517 ps at ss on extracted wires;
- electrical round: 6 signal nets split by a repeater, 10 slew misses left for the count;
- diode round 1: 71 diodes on 46 nets over the antenna ratio, two of them trunk nets
  (clock_trunk_clk and core_tap_48_clk), whose wires went with the change. The round saved
  the block for a trunk pass, and the pass, with the 63 nets that had lost their wires made
  special for it, stopped with a segmentation fault in ``dbITerm::setAccessPoint`` as the
  detailed router wrote access points back, after its route had finished with 0 violations.

Trial sessions of that pass on the saved block (four threads each): as saved, the same
crash; with only the 70 new diodes' pins (the only pins there without an access point) taken
off their nets for the pass, the same crash; with every pin of the 63 nets taken off (321),
the pass routed the two trunk nets with 0 router markers and saved the block. Commit
2024429 took those pins off in the round's session before it saved the block for the pass;
in run 51 the pass's session then stopped at its constraint check (191 unconstrained
endpoints, the pins taken off). Commit 1677597 runs the rounds' trunk pass in a session of
its own (``flow/lib/eco_trunk_pass.tcl``), which takes the pins off after reading the
constraints, routes, and connects them again before saving. Its trial on run 52's saved
block (four threads, 10:45 to 11:01) took 321 pins off, routed the two trunk nets with 0
router markers, connected the pins again and saved the block. The route stage's passes,
which run before any detailed route, are unchanged.

The cause inside the router was not found. Run 52 made no sign-off, check or view.
