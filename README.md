# oregano-dfr

oregano_dfr is the upstream receive deframer of a 16-port VDSL2 line card. One block serves
four lines, and the chip carries four blocks. Trellis decisions enter on the west edge in
tone order and are split into two latency paths per line. They are deinterleaved through the
chip's shared interleave memory on the north edge, corrected by one shared Reed-Solomon
decoder, descrambled and deframed. Data octets tagged by line and path leave on the east
edge to the PTM-TC. A control ring on its own 20 MHz clock loads the bit and gain tables
and reads status. The block is one flat level in sky130hd with ten SRAM macros, at 80 MHz.

![placed block](runs/layout.png)

The picture shows the placed database of run 07 (runs/07_one_lane_placement.rst): the eight
table banks in the west, the two slot memories in the east half, and the standard cells.

## Targets and results

Status: the design is not signed off. It is placed; its global route overflows and it is not routed. Figures name the run
that made them; runs are described in runs/. The placement figures (run 07) come from
commit 58a7aac; the function figures (bench, coverage, mutants) from the CI run of the
commit that last changed this table.

| target | limit | measured | from |
|---|---|---|---|
| bench, all nine runs (RTL) | pass | pass | `signoff --only bench` in CI |
| throughput (workload) | at least 300 bytes per 1,000 cycles | 319.9 | bench run workload |
| line and branch coverage | 90% | 99.3% lines, 98.8% branches | `signoff --only coverage` |
| mutants | 26 of 30, 14 of 20 control | pass; 8 survivors listed in the specification, section Verification | `signoff --only mutants` |
| lookup latency at the pins | 4 cycles | 4 cycles, asserted in every bench run | bench |
| cells | about 34,000 (estimate) | 45,843 synthesized (RS_LANES = 1), 52,554 after placement repair | run 07 |
| utilization at start of placement | 46% | 46.01% | run 07 |
| core / die | 1.6 to 1 | core 3,364.44 x 2,102.56 um, die 3,384.68 x 2,124.32 um | run 07 |
| setup at placement, ss 1.60 V 100 C, 5% OCV, 375 ps, ideal clocks | WNS no worse than -0.63 ns | +0.497 ns (estimate: SRAM typical view) | run 07 |
| lookup return from the farthest bank | met at placement | +5.89 ns slack (bank 1) | run 07 |
| global route overflow | 0 | 38,485 after the first pass, in the bank array's middle channel | run 09 |
| setup and hold at sign-off, every mode and corner | 0 | not run | |
| clock insertion / skew at ss | 3.5 ns / 0.6 ns | 3.89 ns / 0.74 ns (trial tree, placement estimate; tt and ff pass) | run 10 |
| static IR drop | 2% per rail | not run | |
| DRC, LVS, antennas, manufacturability rules report | clean | not run | |

Figures resting on the SRAMs' typical-only timing view are estimates. No whole sign-off
run has been made, so signoff/pending does not exist yet. What is open, in order:

- the global route overflows in the table bank array's middle channel (run 09), so the
  floorplan must change before detailed routing;
- the clock tree misses its insertion and skew limits at ss (run 10), and its
  stages (flow/backend.mk) are not yet part of `make`;
- routing, GDS, the rules report on a routed database, the whole sign-off run, IR drop,
  DRC and LVS have not been run;
- eight mutants survive and want better tests (specification, section Verification);
- the planned 34,000 cells is missed by about a third (specification, section Decoder lanes).

## Tools

The project needs the installed `signoff` command, which is its sign-off, and Yosys with
read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 and, for `make model`,
rumur. The PDK is sky130A with sky130_fd_sc_hd and sky130_sram_macros under `$PDK_ROOT`.

## Use

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: installs packages, then `make ci` |
| `make ci` | sign-off function checks (lock, design, bench, coverage, mutants), the flow through global placement with `signoff --early` and the floorplan check, the four-state reset check, the model self-checks and the scan shift simulation |
| `make place` | synthesis, floorplan, power grid, timing-driven placement with scan |
| `make model` | the Murphi models of the bank flip (outside CI) |
| `make xstate` | the four-state reset simulation in Icarus |
| `make scan-shift` | a pattern through all eight scan chains of the placed netlist |
| `make picture` | runs/layout.png from the placed database |
| `signoff run signoff/oregano_dfr.toml` | the whole sign-off |

Build results go to build/, which is not part of the repository.

## Layout

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | the self-checking testbench, the four-state bench and quiet SRAM and clock-gate models |
| model/ | the Python reference model and case generator, and the Murphi models |
| tests/cases/ | generated stimulus and expected output for the bench |
| constraints/ | SDC for the modes func and shift |
| flow/ | the Tcl flow: flow/lib for shared stages, flow/oregano_dfr for the block's settings |
| signoff/ | the sign-off configuration, the locked limits and the pending list |
| doc/ | specification, interface, integration notes and the design review table |
| runs/ | the table of runs and a record of each run that decided something |

RTL freeze has not been declared.
