# Amakihi-CFB

Amakihi-CFB is the crab-crossing angle feedback unit of a crab-cavity controller. For every bunch slot it measures
the head-tail tilt seen by two pickups, filters it over turns with a four-tap FIR whose history is held in fourteen
SRAMs, and corrects the phase setpoints of four crab cavities once a turn. Beside this bunch path, a cavity loop
decouples the I/Q of the four cavities through a complex 4x4 matrix on an array of 40 18x16 multipliers and closes a PI
regulator per cavity. The block is one flat level, `amakihi_cfb`, in sky130 with the sky130_fd_sc_hd cells and fourteen
sky130_sram_2kbyte_1rw1r_32x512_8 macros. It is clocked at 104 MHz (clk_core), 40.079 MHz (clk_bx) and 50.099 MHz
(clk_cav), and has 72,324 synthesized cells.

<img src="doc/images/layout.png" alt="Routed layout" width="400">

## Release 1.0

Release 1.0 is signed off. Every figure below comes from commit 2becc18, rebuilt from a clean checkout beside the
locked limits with `make signoff`: run signoff-3 ended in SIGNOFF PASS with 30 checks passed in both modes (`func`,
`shift`) at ss, tt and ff, the lock check among them, and the project's six own checks passed. The release bars
(`signoff run signoff/amakihi_cfb.toml --release`, run release-1.0) passed on the same build, and `make handoff`
built the views that handoff/ holds. Tag v1.0 marks the release commit. The level is flat, so its flat timing is the sign-off timing.

After the release a seventh own check was added, the drain rule check, which needs only the RTL; RTL, constraints,
layout and views are those of the release. Its figures come from run drain-1 on commit 4feea56, which also ran all
seven own checks on a copy of the signoff-3 layout and passed them ([runs/11_drain_rule.rst](runs/11_drain_rule.rst)).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Whole sign-off (`signoff run signoff/amakihi_cfb.toml`) | SIGNOFF PASS | SIGNOFF PASS, 30 checks, lock included | signoff-3 |
| Release bars (`--release`) | nothing open | SIGNOFF PASS, 31 checks, record included | release-1.0 |
| clk_core period, 104 MHz | 9.615 ns | setup slack +0.242 ns, hold +0.029 ns, all modes and corners | signoff-3 |
| Die area (outline goal) | at most 9,371,000 um2 | 9,370,148 um2 (3,059.86 x 3,062.28 um) | signoff-3 |
| Slots dropped in the workload | 0 | 0 | signoff-3 |
| Slot cycles (clk_core cycles a slot, saturate) | at most 2.0 | 2.000 | signoff-3 |
| Cavity loop latency, pin to pin | at most 300 ns | 199.6 ns | signoff-3 |
| Cavity multiplies a sample (cycles x `MULTIPLIERS`) | at most 80 | 2 x 40 = 80 | signoff-3 |
| IR drop, static | at most 3% | 0.48% (8.57 mV, VSS) | signoff-3 |
| Power, workload | none | 288.9 mW (SRAMs estimated) | signoff-3 |
| Cells | about 90,000 (locked limit 180,000) | 72,324 synthesized at 40 multipliers, the largest array | signoff-3 |
| clk_core insertion at ss | at most 4.0 ns | 3.832 ns (1.404 ns at ff) | own check, signoff-3 |
| clk_core skew without offsets | at most 0.6 ns | 0.449 ns | own check, signoff-3 |
| clk_bx / clk_cav insertion, skew | 3.5 ns, 0.5 ns | 1.881 / 1.772 ns, 0.030 / 0.037 ns | own check, signoff-3 |
| `sram_read` offsets at ss | 0.30 +/- 0.15 ns | 0.201 to 0.393 ns | own check, signoff-3 |
| Capture after the SRAMs' clk0 | at most 0.7 ns | 0.467 ns | own check, signoff-3 |
| Hold buffers | under 2% of cell area | 0.357% | own check, signoff-3 |
| Utilization, aspect | 55%, at most 1.3:1 | 54.15% placed, 54.61% routed, 1.001:1 | own check, signoff-3 |
| Coverage | 90% lines and branches | 99.8% lines, 99.8% branches | signoff-3 |
| Mutants caught | 85% of 30, 70% of 20 in control | 29 of 30, 20 of 20 | signoff-3 |
| Equivalence, routed netlist against the RTL | full proof | 973 of 973 compare points proven, none open | `make equivalence`, CI run on 2becc18 |
| DRC, LVS, antennas | clean | clean (SRAMs black boxes, density unchecked) | signoff-3 |
| Ports timed from the hand-off views | no negative slack | met in both modes at ss, tt and ff | `make time_views`, runs/10 |
| Drive crossing drain after a core reset | leaves after two empty cycles in a row | 24 of 24 drains with an entry unread met it | own check, drain-1 |

## Status

Closed: the whole design at full size from RTL to a merged GDS and hand-off views, both modes at ss, tt and ff, with
nothing listed in signoff/pending. Since signoff-2, scan_en is timed in the shift mode, the routed ECO repairs to
margins measured against sign-off's timing, three surviving mutants are caught by new tests, the equivalence check is a
full proof, and the hand-off views (LEF, six Liberty models, six plain SDCs) are committed in handoff/ and proved
current by every whole run. Since the release, the drain rule check catches the fourth surviving mutant, outside the
sign-off bench.

RTL freeze stands at the RTL of commit 396e61d, with the outline fixed at it: die 3,059.86 x 3,062.28 um, core
3,049.80 x 3,051.84 um (1.0:1).

Open, and not failing any check:

- One mutant survives the sign-off mutant check (the bars pass): the drive reader's `drained` stuck at 1. It moves the
  drive crossing's restart after a core reset one clk_cav cycle earlier, inside the 16-cycle bound that the interface
  states, and only after a drain that starts with an entry unread, which the nominal clocks never give in simulation.
  The drain rule check catches it at a clk_cav of 21.0 ns by reading the read side's state, which the sign-off bench
  cannot do because it also runs on the netlist (specification, Crossings; run drain-1). The `slow_core` test that catches
  the error receiver's `increment[1]` mutant runs clk_core at 25 MHz, below its operating frequency.
- The sign-off command's own rtl check settles 364 of its 46,129 compare points, in the turn filter's tap products,
  on 20,000 random cycles. The project's equivalence check proves the same netlist in full (runs/08).
- The SRAM model is typical only, so SRAM paths, power and IR drop are estimates; DRC and LVS treat the SRAMs as black
  boxes, and metal density was not checked.
- The hand-off timing models carry no derate and read more slack at the inputs and resets than the flat timing of the
  same layout, which stays the sign-off (doc/integration.rst).
- The plan's size of about 90,000 cells is not reached: 40 multipliers, the largest array, give 72,324 cells. The
  locked limits allow 180,000.

See [runs/10_release_1_0.rst](runs/10_release_1_0.rst) for the report excerpts and
[doc/integration.rst](doc/integration.rst) for what a user of the views must know.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks, the own checks that need only the RTL
(drain rule and loop latency) with their failures on bad inputs, synthesis, the layout through routing,
the ECO and fill, the early sign-off run on the placed layout, the sign-off command's placement, macro, grid, routing and
slack checks on the placed and routed layouts, the floorplan and scan check with its failure on bad layouts, and the
equivalence of the routed netlist with the RTL. A step fails on anything that signoff/pending does not list, and every
step runs even after one has failed.

| Target | Does |
|---|---|
| `make bench` | the twelve testbench runs on the RTL, and `make bench-coverage` their line and branch coverage |
| `make synth` | synthesis to build/amakihi_cfb/synth.v |
| `make place`, `make routed`, `make final` | the layout to detailed placement, to the routed and filled DEF, and to the GDS and picture |
| `make checks` | the project's own checks on the layout and the RTL, and `make checks_bad` their failure on bad inputs |
| `make checks_rtl` | the own checks that need only the RTL, each with its failure on a bad input |
| `make handoff` | the hand-off views (GDS, LEF, netlist, DEF, SPEF at ss, tt and ff, a Liberty model and a plain SDC per mode and corner) in build/handoff, and `make handoff_save` copies the small ones into handoff/ |
| `make time_views` | the ports timed from the committed views alone, in every mode and corner |
| `make equivalence` | the proof of the routed netlist against the RTL, and `make equivalence-bad` its failure on a changed netlist |
| `make signoff` | everything from a clean checkout to GDS and the hand-off views, the whole sign-off run, recorded in runs/signoff.csv, and the own checks |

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
