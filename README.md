# oregano-dfr

oregano_dfr is the upstream receive deframer of a 16-port VDSL2 line card. One block serves
four lines, and the chip carries four blocks. Trellis decisions enter on the west edge in
tone order and are split into two latency paths per line. They are deinterleaved through the
chip's shared interleave memory on the north edge, corrected by one shared Reed-Solomon
decoder, descrambled and deframed. Data octets tagged by line and path leave on the east
edge to the PTM-TC. A control ring on its own 20 MHz clock loads the bit and gain tables
and reads status. The block is one flat level in sky130hd with ten SRAM macros, at 80 MHz.

![routed block](runs/layout.png)

The picture shows the routed block of run 13 (runs/13_first_routed_block.rst): the eight
table banks in two columns in the west, the two slot memories in the east half, and the
standard cells and their wiring.

## Status

The design is not signed off. The first routed block (run 13) went through the whole
sign-off run, which ended SIGNOFF FAIL with 19 checks passed, and what it missed stands in
signoff/pending with its figure. RTL freeze is declared below. Figures name the run that
made them. The figures of run 13, layout and function alike, come from the flow and
sign-off configuration of commit f97b711, and runs/signoff.csv holds the run's recorded
figures.

| target | limit | measured | from |
|---|---|---|---|
| bench, all nine runs (RTL) | pass | pass | sign-off run 13 and CI |
| throughput (workload) | at least 300 bytes per 1,000 cycles | 319.9 | bench run workload |
| line and branch coverage | 90% | 99.3% lines, 98.8% branches | sign-off run 13 |
| mutants | 85% of 30, 70% of 20 in control logic | 28 of 30, 16 of 20 | sign-off run 13 |
| lookup latency at the pins | 4 cycles | 4 cycles, asserted in every bench run | bench |
| cells | about 34,000 (estimate) | 47,359 synthesized (RS_LANES = 1) | run 13 |
| utilization at start of placement | 46% | 46.01% | run 13, floorplan |
| core / die | 1.6 to 1 | core 3,373.18 x 2,108.00 um, die 3,393.42 x 2,129.76 um | run 13 |
| global route overflow | 0 | 0 | run 13 |
| detailed route | no violation | 965 left, 749 of them at the SRAM pins | run 13 |
| setup, ss 1.60 V 100 C, 5% OCV, 375 ps | 0 | -0.427 ns, 16 endpoints (estimate: SRAM typical view) | sign-off run 13 |
| hold and removal, every mode and corner | 0 | hold met; removal -0.743 ns in shift at ss | sign-off run 13 |
| lookup return from the farthest bank | met | +5.71 ns slack at global route (estimate) | run 13 |
| clock insertion / skew, ss | 3.5 ns / 0.6 ns | 3.722 ns / 1.148 ns (extracted) | run 13, clock report |
| clock skew, tt and ff | 0.6 ns | 0.757 ns and 0.604 ns | run 13, clock report |
| static IR drop | 2% per rail | not judged: power and IR stop because the netlist's bus ports are split into bits | sign-off run 13 |
| DRC, LVS | clean | DRC 35 faults, LVS 5 shorts, at the SRAM pins and the router's shorts | sign-off run 13 |
| gate-level simulation | pass | not run: the same split ports | sign-off run 13 |
| antennas | none | 14 nets over | sign-off run 13 |
| manufacturability rules report | clean | trunk 3,496 shapes, reserved tracks 457 shapes, padding 8 cells | run 13, rules report |
| scan shift, eight chains | pass | pass on the routed netlist | run 13 |
| four-state reset | pass | pass | run 13 |

Figures that rest on the SRAMs' typical-only timing view are estimates.

## Open items

In order of the work they need:

- Detailed routing leaves violations at the SRAM pins. The macros were moved off the
  placement rows to put their top edges 0.3 um above a routing cell boundary, which cleared
  the global route but put them 0.32 to 0.48 um off the met3 track grid. The next floorplan
  keeps the macros on both grids (a top edge within 0.05 to 0.45 um of a boundary and the
  y origin on the 0.68 um grid), and the diode pass gets as many router iterations as the
  first.
- The clock tree misses its insertion and skew limits at ss and its skew limit at tt and ff
  (run 13), and sign-off finds slow clock edges on the same late sinks. The late sinks are
  under register taps whose groups spread widely; groups cut by distance as well as count,
  and the balance step extended to late taps, are next.
- The synthesis script splits the netlist's bus ports into bits, so sign-off cannot bind the
  bench to the netlists: gate-level simulation, power and IR drop stopped with an error.
- The SRAMs' 0.04 ns input slew limit of their typical-only view, 16 setup misses (a
  bank's port 0 read, the demapper's tone count and the lookup address into the farthest
  bank), the removal of the core reset synchronizer in shift mode and 14 antenna nets
  (signoff/pending). No ECO has been made on the routed block yet.
- The manufacturability rules report fails on the tree builder's inner clock nets, which
  the router took down to met1 and met2, on met4 shapes at the SRAM pins on reserved
  tracks, and on 8 cells next to late diodes.
- The floorplan check reads the utilization on the timed global placement, which already
  holds the placer's repair buffers (47.09%), and fails there; the floorplan gives 46.01%.
- Two mutants (11 and 25 of the 'all' class) can be caught only by a reset shorter than the
  specification allows, and four control mutants survive (specification, section
  Verification).
- The planned 34,000 cells is missed by about 40% (specification, section Decoder lanes).
- `make signoff` has not yet been run from a clean checkout to its end; run 13 ran the same
  stages by `make finish` and `make handoff`.

## RTL freeze

The RTL is frozen at commit 1dd73f0: rtl/ and design.json have not changed since. The
outline is fixed with it: core 3,373.18 x 2,108.00 um and die 3,393.42 x 2,129.76 um, with
a utilization of 46.01% at the start of placement (cells, taps and macros over the core,
run 13). A later change to the RTL needs a reason from a report, a review or a failing test.

## Tools

The project needs the installed `signoff` command, which is its sign-off, and Yosys with
read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 and, for `make model`,
rumur. The PDK is sky130A with sky130_fd_sc_hd and sky130_sram_macros under `$PDK_ROOT`.

## Use

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: installs packages, then `make ci` |
| `make ci` | sign-off function checks (lock, design, bench, coverage, mutants), the flow through global placement with `signoff --early`, the floorplan check and the power feed points, the four-state reset check, the model self-checks and the scan shift simulation |
| `make place`, `cts`, `grt`, `route`, `eco`, `finish` | the flow by stage, to GDS; each stage runs again when the content of its inputs changes |
| `make handoff` | netlist, SDC, SPEF, abstract LEF with the reserved met4 tracks open, pin order and a timing model for each corner |
| `make signoff` | everything from the sources to GDS and the hand-off views, the project's own checks and the whole `signoff run` |
| `make clock-report`, `make rules-report` | insertion delay and skew at every corner, and the manufacturability rules report |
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
