# Amakihi-CFB

Amakihi-CFB is the crab-crossing angle feedback unit of a crab-cavity controller. For every bunch slot it measures
the head-tail tilt seen by two pickups, filters it over turns with a four-tap FIR whose history is held in fourteen
SRAMs, and corrects the phase setpoints of four crab cavities once a turn. Beside this bunch path, a cavity loop
decouples the I/Q of the four cavities through a complex 4x4 matrix on an array of 40 18x16 multipliers and closes a PI
regulator per cavity. The block is one flat level, `amakihi_cfb`, in sky130 with the sky130_fd_sc_hd cells and fourteen
sky130_sram_2kbyte_1rw1r_32x512_8 macros. It is clocked at 104 MHz (clk_core), 40.079 MHz (clk_bx) and 50.099 MHz
(clk_cav), and has 72,324 synthesized cells.

<img src="doc/images/layout.png" alt="Routed layout" width="400">

## Targets and results

The block is signed off: run signoff-2 on commit f84c044 (layout and RTL as at e9194b4) ended in SIGNOFF PASS, 28
checks passed in both modes (`func`, `shift`) at ss, tt and ff, and the project's six own checks passed. Figures come
from the run named in the last column (see [runs/](runs/)). The level is flat, so its flat timing is the sign-off
timing.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Whole sign-off (`signoff run signoff/amakihi_cfb.toml`) | SIGNOFF PASS | SIGNOFF PASS, 28 checks | signoff-2, f84c044 |
| clk_core period, 104 MHz | 9.615 ns | setup slack +0.292 ns, hold +0.071 ns, all modes and corners | signoff-2, f84c044 |
| Slots dropped in the workload | 0 | 0 | signoff-2, f84c044 |
| Slot cycles (clk_core cycles a slot, saturate) | at most 2.0 | 2.000 | signoff-2, f84c044 |
| Cavity loop latency, pin to pin | at most 300 ns | 199.6 ns | signoff-2, f84c044 |
| Cavity multiplies a sample (cycles x `MULTIPLIERS`) | at most 80 | 2 x 40 = 80 | signoff-2, f84c044 |
| IR drop, static | at most 3% | 0.48% (8.57 mV, VSS) | signoff-2, f84c044 |
| Power, workload | none | 288.9 mW (SRAMs estimated) | signoff-2, f84c044 |
| Cells | about 90,000 (locked limit 180,000) | 72,324 synthesized at 40 multipliers, the largest array | signoff-2, f84c044 |
| clk_core insertion at ss | at most 4.0 ns | 3.832 ns | own check, signoff-2 |
| clk_core skew without offsets | at most 0.6 ns | 0.449 ns | own check, signoff-2 |
| clk_bx / clk_cav insertion, skew | 3.5 ns, 0.5 ns | 1.881 / 1.772 ns, 0.030 / 0.037 ns | own check, signoff-2 |
| `sram_read` offsets at ss | 0.30 +/- 0.15 ns | 0.197 to 0.393 ns | own check, signoff-2 |
| Capture after the SRAMs' clk0 (R6) | at most 0.7 ns | 0.467 ns | own check, signoff-2 |
| Hold buffers | under 2% of cell area | 0.402% | own check, signoff-2 |
| Utilization, aspect | 55%, at most 1.3:1 | 54.15% placed, 1.001:1 | own check, signoff-2 |
| Coverage | 90% lines and branches | 99.8% lines, 99.3% branches | signoff-2, f84c044 |
| DRC, LVS, antennas | clean | clean (SRAMs black boxes, density unchecked) | signoff-2, f84c044 |

## Status

Closed: the whole design at full size from RTL to a merged GDS, both modes at ss, tt and ff, signed off in run
signoff-2 with nothing listed in signoff/pending.

RTL freeze is declared at the RTL of commit 396e61d (the last RTL change, which made the crossings stop the running
side first on a reset of the other side). The outline is fixed with it: die 3,059.86 x 3,062.28 um, core 3,049.80 x
3,051.84 um (1.0:1), 54.15% utilized at placement (5.04 mm2: 1.056 mm2 of cells, 3.98 mm2 of SRAMs). From now on an RTL
change needs a reason from a report, a review finding or a failing test, stated in its commit.

Open, and not failing any check:

- Four mutants survive (the mutant bars pass): the error receiver's `increment[1]` stuck at 0, the count reset
  synchroniser's stages never reset, the turn filter's `tap` never reset, and the drive reader's `drained` stuck at 1
  in its drain state. Each needs a sharper test.
- Equivalence is not a full proof: 284 of 46,129 compare points in the turn filter's tap products rest on 20,000 random
  cycles; scan outputs are not compared.
- The SRAM model is typical only, so SRAM paths, power and IR drop are estimates; DRC and LVS treat the SRAMs as black
  boxes, and metal density was not checked.
- The plan's size of about 90,000 cells is not reached: 40 multipliers, the largest array, give 72,324 cells. The
  locked limits allow 180,000.

See [runs/07_signoff_2.rst](runs/07_signoff_2.rst) for the report excerpts and
[doc/integration.rst](doc/integration.rst) for what a user of the views must know.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks, synthesis, the layout through routing,
the ECO and fill, the early sign-off run on the placed layout, the sign-off command's placement, macro, grid, routing and
slack checks on the placed and routed layouts, the floorplan and scan check with its failure on bad layouts, and the
equivalence of the routed netlist with the RTL. A step fails on anything that signoff/pending does not list, and every
step runs even after one has failed.

| Target | Does |
|---|---|
| `make bench` | the ten testbench runs on the RTL, and `make bench-coverage` their line and branch coverage |
| `make synth` | synthesis to build/amakihi_cfb/synth.v |
| `make place`, `make routed`, `make final` | the layout to detailed placement, to the routed and filled DEF, and to the GDS and picture |
| `make checks` | the project's own checks on the layout, and `make checks_bad` their failure on bad inputs |
| `make handoff` | the hand-off views (GDS, LEF, netlist, DEF, SPEF, a Liberty model per mode and corner, SDC) in build/handoff |
| `make signoff` | everything from a clean checkout to GDS, the whole sign-off run, recorded in runs/signoff.csv, and the own checks |

The build needs the sign-off command `signoff` (version 1.6d), OpenROAD, KLayout, Verilator, Python 3 and the sky130A
kit under `$PDK_ROOT`, and the synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), which also says which tool runs each step. `build/` may be a link to a folder
elsewhere.

## Documents

- [Specification](doc/specification.rst): units and pipeline, slot memory, cavity loop, clocks and resets, crossings,
  floorplan, clocking and the clock schedule, scan, power, sizes and margins
- [Interface](doc/interface.rst): ports, registers, command packets, resets and the order of requests
- [Design review](doc/design_review.rst): findings R1 to R10 and S1 to S5, with the test or run that covers each
- [Integration](doc/integration.rst): hand-off views, pins, clocking, power and test
- [Runs](runs/): the table of runs, a record of each run that decided something, and runs/signoff.csv
