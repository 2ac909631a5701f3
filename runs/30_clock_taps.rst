Clock taps no weaker than clkbuf_8
==================================

In the release run of release 1.0 (run 26), the latest registers at ss sat behind taps
that the clock balance had weakened to clkbuf_4, since their areas had looked early on
global-route parasitics. Extracted, those taps' stages took 0.45 to 0.55 ns, against 0.2 to
0.3 ns for a clkbuf_16 tap: the far east areas (hubs 23, 27 and 28) ended at 3.4 to 3.52 ns
while their branch buffers switched at 2.3 to 2.6 ns. A weak buffer's delay follows its
load, and the load is what the global route's estimate gets wrong.

Run 30 built the clock tree again on run 24's placement with the tap resizing limited to
clkbuf_8 (branch clock-taps, commit f57d7bd, on top of commit f11e414) and took it through
the global route, detailed route, engineering-change and finish stages and the project's
clock report. It is a trial: the release run (run 29) keeps the clkbuf_4 taps.

==================================  ====================  ====================
figure                              run 29 (release)      run 30
==================================  ====================  ====================
taps resized / delay buffers        114 / 221             90 / 268
global route stage, setup / hold    +0.530 / +0.101 ns    +0.569 / +0.100 ns
detailed route, violations          510                   510
antenna nets, routed / after ECO    130 / 22              118 / 27
core_clk at ss, insertion / skew    3.543 / 0.636 ns      3.465 / 0.655 ns
core_clk at tt, insertion / skew    2.042 / 0.370 ns      1.976 / 0.341 ns
core_clk at ff, insertion / skew    1.407 / 0.260 ns      1.364 / 0.227 ns
==================================  ====================  ====================

The insertion delay at ss comes within its limit, but the skew does not: the earliest
registers (``u_descrambler.history[4][16]`` at 2.810 ns, 274 sinks under 2.9 ns) now arrive
before the rest, since the balance still aims at the 95th percentile of the taps' mean
arrivals on global-route parasitics. Sign-off was not run on this trial.
