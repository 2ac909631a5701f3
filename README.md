# oregano-dfr

oregano_dfr is the upstream receive deframer of a 16-port VDSL2 line card. One block serves
four lines, and the chip carries four blocks. Trellis decisions enter on the west edge in
tone order and are split into two latency paths per line. They are deinterleaved through the
chip's shared interleave memory on the north edge, corrected by one shared Reed-Solomon
decoder, descrambled and deframed. Data octets tagged by line and path leave on the east
edge to the PTM-TC. A control ring on its own 20 MHz clock loads the bit and gain tables
and reads status. The block is one flat level in sky130hd with ten SRAM macros, at 80 MHz.

![routed block](runs/layout.png)

The picture shows the routed block of run 54, release 1.5 (runs/54_release_1_5.rst),
drawn by `make picture` from its final database: every SRAM in the R90 family, the eight
table banks in four columns and two rows in the west with the band of logic between the
rows, the two slot memories in one column in the east part, and the standard cells and
their wiring (the metal fill and the supply grid are left out of the picture).

## Status

The RTL changed after release 1.4, at commit 663a11b, to mend three defects found at the
block's ports against the specification: a line taken up in the middle of a symbol took
bits from the tones before its next tone 0, a ring write that met a core reset of two
`core_clk` cycles was answered with the error status and performed after the reset, and
one line alone could send at most one tone every other cycle. Each has a bench run that
fails on the frozen RTL and passes on the mended one (`mid_symbol`, `short_core_reset` and
`tone_rate`; specification, section Verification). The outline is still the one fixed at
RTL freeze, so the utilization at the start of placement rose from 45.98% to 46.38%.

Release 1.5 (section Release) is the mended RTL's block, laid out by run 54: one `make
signoff SIGNOFF_FLAGS="--record -j 8"` in a fresh clone with an empty build folder, not
stopped or continued, on the inputs of commit 638b3f6 (the clone moved to it from commit
385eda8 while the clock tree stage ran, and the two differ only in files of the
engineering-change stage). Its sign-off step ended with "SIGNOFF PASS oregano_dfr: 29
passed; not applicable: frozen, rebuilt, levels, faults, record", and `signoff run
signoff/oregano_dfr.toml --release` on the commit that carries its record (tag 1.5) ended
with "SIGNOFF PASS oregano_dfr: 30 passed; not applicable: frozen, rebuilt, levels,
faults". runs/signoff.csv holds the figures that sign-off recorded on run 54's block. In the table below, the rows of the RTL come from the function checks of
`make ci` at commit 6374f83 (fresh clone, empty home folder), whose RTL is the current one;
the rows of the layout come from run 54.

Run 51, the mended RTL's first block, failed sign-off on one net at ss: the ring node's
hold-register clock gate (`u_ring_node.u_hold_gate.u_icg`, sdlclkp_4, the kit's strongest
clock gate) drove six clock buffers and three diodes over about 450 um, 0.915 ns of slew
against 0.75 ns. Since commit 638b3f6 the engineering-change stage's electrical round puts
a clkbuf_16 beside each clock gate whose output net is over the limit (run 53, a trial on
run 51's block, then run 54: 18 pins over 90% of the limit at ss to 0).

Release 1.5 fails one of the project's own checks: the manufacturability rules report, on
its trunk class (met1 and met2 shapes on clock nets above the leaves beyond pin access;
section Open items), with 29 shapes on 5 nets in run 54 (release 1.4: 88 on 31). Sign-off
does not judge that report, and `make signoff` exits with an error after sign-off's
verdict because of it.

Met on run 54: every sign-off check (function, equivalence, crossings, placement, grid,
routing, antennas, power, static IR drop, DRC, LVS, corners, parasitics, setup, hold,
recovery and removal in both modes at every corner, clocks, slew, capacitance and fanout,
SDC, macros, goals), the clock report's insertion delay and skew at every corner, the
floorplan check and its fault, the rules report's reserved-track and padding classes and
its fault, the scan shift simulation, the four-state reset check and every hand-off check.

| target | limit | measured | from |
|---|---|---|---|
| bench, all twelve runs (RTL) | pass | pass | `make ci` at 6374f83 |
| throughput (workload, with a bit-swap on every line and an SRA) | at least 300 bytes per 1,000 cycles | 319.9 on the RTL; on the synthesized and final netlists the workload run passes | `make ci` at 6374f83; sign-off run 54 (gatesim) |
| line and branch coverage | 90% | 99.3% lines, 98.8% branches | `make ci` at 6374f83 |
| mutants | 85% of 30, 70% of 20 in control logic | 27 of 30, 17 of 20 | `make ci` at 6374f83 |
| lookup latency at the pins | 4 cycles | 4 cycles, asserted in every bench run | `make ci` at 6374f83 |
| cells | about 34,000 (estimate) | 50,537 in the flow's synthesis report (RS_LANES = 1); 48,971 (buffers and ties aside) as sign-off counts them | run 54; sign-off run 54 |
| utilization at start of placement | 46% | 46.38% | run 54, floorplan report |
| core / die | 1.6 to 1, die at most 7,227,200 um2 | core 3,373.18 x 2,108.00 um, die 3,393.42 x 2,129.76 um (7,227,200 um2) | sign-off run 54 |
| global route overflow | 0 | 0, final route | run 54 |
| detailed route | no violation | 7 markers after the detailed route (trunk wires fixed), 0 after the engineering-change stage; routing check of sign-off passes | run 54 |
| setup, ss 1.60 V 100 C, 5% OCV, 375 ps | 0 | +0.931 ns | sign-off run 54 |
| hold, recovery and removal, every mode and corner | 0 | +0.042 ns | sign-off run 54 |
| lookup address and return, farthest bank | met | +1.325 ns and +4.803 ns at ss (global route estimate) | run 54 |
| clock insertion / skew, ss | 3.5 ns / 0.6 ns | 3.278 ns / 0.510 ns (extracted) | run 54, clock report |
| clock skew, tt and ff | 0.6 ns | 0.280 ns and 0.200 ns | run 54, clock report |
| clock slew at the registers, tt; port skew, ss | 150 ps; 0.5 ns | 100.6 ps; 0.228 ns | sign-off run 54 |
| static IR drop | 2% per rail | 0.83% on the worse rail (15.0 mV), at 120.4 mW from the workload's activity | sign-off run 54 |
| DRC | clean | clean; density not checked | sign-off run 54 |
| LVS | clean | clean | sign-off run 54 |
| gate-level simulation | pass | pass, synthesized and final netlists | sign-off run 54 |
| antennas | none | none; 46 nets after the detailed route, 0 after the engineering-change stage | sign-off run 54 |
| electrical (slew, capacitance) | SDC and Liberty limits | met at every corner in both modes (worst slew 0.390 ns at ss) | sign-off run 54 |
| manufacturability rules report | clean | trunk class: 29 met1 or met2 shapes on 5 of 831 clock nets above the leaves; no shape on an open reserved track; padding intact | run 54, rules report |
| scan shift, eight chains | pass | pass on the routed netlist | run 54 |
| four-state reset | pass | pass | run 54 |
| hand-off views and their checks | pass | pass: every view, and the models agree with the block in 210 port and 4 clock figures at ss, tt and ff; GDS with metal fill on met1 to met3 | run 54 |

Figures that rest on the SRAMs' typical-only timing view are estimates.

## Open items

In order of the work they need:

- Rules report: trunk class, met1 or met2 shapes on clock nets above the leaves beyond the
  report's pin-access reach of 1.5 um (run 37: 3,354; run 40: 493; run 43: 205 on 24 nets
  of the final database). The detailed router has no layer range of its own for a net and
  follows the met1 and met2 guides in the routing cells of the pins. Attempts that missed:
  the wide-spacing rule on met1 and met2 through the global route (runs 32 to 37, which
  keeps the trunk on met4), the same rule kept through the detailed route (run 33: 3,519),
  the guides cut to 1 um round the pins (run 33: refused by the detailed router,
  DRT-0218), the trunk nets routed alone with met1 and met2 closed outside windows round
  their pins (run 38, trials: 353), those passes with cleaning passes ahead of the
  detailed route (runs 39 and 40: none left ahead of it, 493 after the rounds), and the
  trunk wires held fixed through the detailed route and the engineering-change rounds
  (runs 41 to 43: 205), with delay buffers after the leaves and diodes on the trunk nets
  over the antenna ratio ahead of the detailed route (run 45: 88 on 31 nets). What is left
  comes from nets that an engineering-change round routes or moves. Commit 922997a routes
  those nets in trunk passes on the routed block and ends the first and last rounds with
  cleaning and partner passes; runs 46 and 47, trials on run 43's block, left 2 shapes
  without the partner passes and 0 with them after the clock round. Runs 51 and 54 left 29
  shapes on 5 nets: 25 on clock_trunk_clk, which the first diode round's trunk pass routed
  again after its diode, and one on each of four clock_delay nets whose cleaning and
  partner passes were refused for 2 router markers. The class stays open in the pending
  list until a run shows it at 0. This is the project's own report; sign-off does not
  judge it.
- The cause of the router crash in the engineering-change stage's trunk pass (run 52) was
  not found; the flow works round it (commit 1677597).
- Two mutants (11 and 25 of the 'all' class) can be caught only by a reset shorter than the
  specification allows, one (15 of the 'all' class, `hs_core_reset` never reset) changes only
  when the core arms after a core reset, which is reasoned to be always before the node's
  next request (not proved), and
  three control mutants (91, 96 and 107) show at no output after a reset (specification,
  section Coverage and mutants). They stay listed.
- The planned 34,000 cells is missed by about 49% (50,537 in the flow's synthesis report;
  specification, section Decoder lanes), and the byte FIFOs of 16 entries add about 3,200
  cells.

Closed since release 1.4 (runs 48 to 54):

- The three RTL defects named in section Status (commit 663a11b), each with its bench run.
- Slew of a clock gate's output net (run 51: 0.915 ns against 0.75 ns at ss). The
  electrical round puts a clkbuf_16 beside each clock gate whose net is over the limit
  (commit 638b3f6; run 54: none over).

Closed since release 1.2 (runs 33 to 37):

- Routing and DRC at the SRAM pin edges (run 32: 507 router markers, 445 sign-off rule
  markers, 23 DRC faults). The detailed router runs met4 the wrong way only on met5's
  tracks, 3.4 um apart, so a pin whose centre missed them went up or down the edge into the
  macro's obstruction (run 33). The floorplan gives met5 tracks on the met3 grid, so each
  pin has a wrong-way track on its centre line, and places each SRAM so that the in-pin
  track of its edge with fewer pins lies within 0.13 um of the edge, where a via3 fits.
  Runs 36 and 37: no router marker after the detailed route; sign-off's routing, drc and
  lvs pass.
- Antennas (run 32: one flop's data input on met1, 417.93 against 400, with three diodes
  beside it). The engineering-change stage ends with a gate round, a buf_8 ahead of each
  gate that the diode rounds leave over the ratio (run 36: 4 to 0; run 37: 5 to 0).
- Electrical after the diode rounds (run 36: 9 diode pins at 0.7507 ns against 0.75 at
  ss): the electrical round now comes before the diode rounds and repairs to 90% of the
  slew limit (run 37: 21 pins over 0.675 ns to 0, and sign-off finds none over 0.75 ns).

## Release

Release 1.5 is tag 1.5, built by run 54 (runs/54_release_1_5.rst) from the mended RTL. In
a fresh clone with an empty build folder and an empty home folder, `make signoff
SIGNOFF_FLAGS="--record -j 8"` ran every stage from synthesis to the hand-off views, the
project's own checks and the whole sign-off run on the inputs of commit 638b3f6, with
nothing stopped or continued. Its sign-off step ended with "SIGNOFF PASS oregano_dfr: 29
passed; not applicable: frozen, rebuilt, levels, faults, record". The clone then moved to
the commit of tag 1.5, which adds the sign-off record (runs/signoff.csv) and changes no
stage's inputs, and `signoff run signoff/oregano_dfr.toml --release -j 12 --out
build/signoff/release` ran on the same build and ended with "SIGNOFF PASS oregano_dfr: 30
passed; not applicable: frozen, rebuilt, levels, faults" (the record check: 19 of 19
figures within 2% of the record). Every hand-off view (`make handoff`: GDS, abstract,
reserved-track blockages, timing models at ss, tt and ff, netlists, SPEF, SDC, pin order
and rules report) comes from that build's final database, and the integration notes give
its figures. The project's own rules report fails on its trunk class (29 shapes; section
Open items), so `make signoff` exits with an error after sign-off's verdict, and that rule
of the requirements is not met in this release.

Release 1.4 was tag 1.4, built by run 45 (runs/45_release_1_4.rst) from the frozen RTL with
the three defects of section Status, with 88 trunk shapes in the rules report.
Release 1.3 was commit cbf8943, built by run 37 (runs/37_release_1_3.rst), a clean build
whose rules report read 3,354 trunk shapes.
Release 1.2 was commit ea93b05, built by run 32 (runs/32_release_1_2.rst), in a build
stopped and continued across two commits; sign-off failed there on routing, antennas and
DRC at the SRAM pin edges. Release 1.1 was commit f11e414, built by run 29
(runs/29_release_1_1.rst), with 22 nets over the antenna ratio, 10 slew misses at ss, and
the clock's insertion and skew over their limits at ss. Release 1.0 was commit 3de8b4a,
built by run 26 (runs/26_release_1_0.rst).

## RTL freeze

The RTL was frozen at commit 1dd73f0. It changed once since, at commit 663a11b, for the
three failing tests named in section Status, and design.json gained their bench runs at
commit 113ea81. The outline stays fixed (core 3,373.18 x 2,108.00 um, die 3,393.42 x
2,129.76 um, flow/oregano_dfr/setup.tcl), so the utilization at the start of placement
moves with the netlist: 46.01% in run 13, 45.98% in runs 20 to 45 (rows stop one routing
cell short of the macros) and 46.38% with the mended RTL (run 48). A later change to the RTL
needs a reason from a report, a review or a failing test.

## Tools

The project needs the installed `signoff` command, which is its sign-off, and Yosys with
read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 and, for `make model`,
rumur. The PDK is sky130A with sky130_fd_sc_hd and sky130_sram_macros under `$PDK_ROOT`.

## Use

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: installs packages, then `make ci` |
| `make ci` | sign-off function checks (lock, design, bench, coverage, mutants), the flow through global placement with `signoff --early`, the floorplan check and its fault, the power feed points, the four-state reset check, the model self-checks and the scan shift simulation |
| `make place`, `cts`, `grt`, `route`, `eco`, `finish` | the flow by stage, to GDS; each stage runs again when the content of its inputs changes |
| `make handoff` | GDS, netlists with and without physical cells, SDC of each mode, SPEF and a timing model for each corner, the abstract LEF with the reserved met4 tracks open, the reserved tracks as a DEF of blockages, the pin order and the rules report |
| `make handoff-check`, `make handoff-fault` | the hand-off views against the database and the models against the block's own timing, and the same check on three faulty copies |
| `make check-floorplan`, `make floorplan-fault` | orientations, pin edges against the reserved tracks, macro supplies, pin sides, scan chains and utilization, and the same check with one bank moved off its phase |
| `make signoff` | everything from the sources to GDS and the hand-off views, the project's own checks and the whole `signoff run`, with `SIGNOFF_FLAGS` passed to it (for example `--record -j 8`) |
| `signoff run signoff/oregano_dfr.toml --release -j 8 --out build/signoff/release` | the release bars, in a run of its own after `make signoff SIGNOFF_FLAGS="--record -j 8"`, since `--release` compares the figures with the record that `--record` writes |
| `make clock-report`, `make rules-report` | insertion delay and skew at every corner, and the manufacturability rules report |
| `make sram-pins`, `make edge-markers`, `make fill-trial` | slew and setup slack at the SRAMs' input pins on the hand-off views at ss; the detailed router's markers by SRAM edge and depth; the platform's metal fill rules tried on a copy of a database, against the reserved tracks |
| `make model` | the Murphi models of the bank flip (outside CI) |
| `make congestion` | the first pass of a global route of the placed block, with its congestion markers |
| `make picture` | runs/layout.png from a database |

Build results go to build/, which is not part of the repository.

## Layout

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | the self-checking testbench, the four-state bench and quiet SRAM and clock-gate models |
| model/ | the Python reference model and case generator, and the Murphi models |
| tests/ | generated stimulus and expected output for the bench, the scan shift bench and the rules report's fault |
| constraints/ | SDC for the modes func and shift |
| flow/ | the Tcl flow: flow/lib for shared stages, flow/oregano_dfr for the block's settings, floorplan, clock plan and ECO |
| signoff/ | the sign-off configuration, the locked limits and the pending list |
| doc/ | specification, interface, integration notes and the design review table |
| runs/ | the table of runs and a record of each run that decided something |
