# Amakihi-CFB

Amakihi-CFB is the crab-crossing angle feedback unit of a crab-cavity controller. For every bunch slot it measures
the head-tail tilt seen by two pickups, filters it over turns with a four-tap FIR whose history is held in fourteen
SRAMs, and corrects the phase setpoints of four crab cavities once a turn. Beside this bunch path, a cavity loop
decouples the I/Q of the four cavities through a complex 4x4 matrix on an array of 40 18x16 multipliers and closes a PI
regulator per cavity. The block is one flat level, `amakihi_cfb`, in sky130 with the sky130_fd_sc_hd cells and fourteen
sky130_sram_2kbyte_1rw1r_32x512_8 macros. It is clocked at 104 MHz (clk_core), 40.079 MHz (clk_bx) and 50.099 MHz
(clk_cav), and has 69,923 synthesized cells in release 1.1 (72,324 in release 1.0).

<img src="doc/images/layout.png" alt="Routed layout" width="400">

## Releases

| Release | Figures from commit | Verdict | Runs |
|---|---|---|---|
| 1.0 | 2becc18 (records in 09ade74) | SIGNOFF PASS, 30 checks; release bars SIGNOFF PASS, 31 checks | signoff-3, release-1.0 |
| 1.1, clock gating (under way) | 0098bd9 | SIGNOFF FAIL (rtl), power goal and hand-off views open; not released | signoff-5 |

Release 1.0 stays buildable from its commit: check out 2becc18 in a clean clone beside the locked limits and run
`make signoff SIGNOFF_CORES=8`, which rebuilds it to GDS and the hand-off views and runs the whole sign-off. Its
figures and records are in [runs/10_release_1_0.rst](runs/10_release_1_0.rst).

## Release 1.1 (under way)

Release 1.1 adds clock gates for power, with every release 1.0 target held (specification, Clock gating). 196
`cfb_clock_gate` instances, each a kit sdlclkp_4 with `scan_en` as its test enable, hold 8,125 of the 15,092
flip-flops at 0.102 of their clock edges in the workload. The layout clones each gate into groups of at most 8
registers within 70 um, 1,917 gate instances in all, which stand in the place of leaf buffers of the clock tree. No
port shows a value that release 1.0 does not show on the same cycle, and no register does but in the two cases listed
below; `make check_stage_compare` shows it for the gated bunch path stages against release 1.0 on every edge of two
testbench runs. Every figure
below comes from run signoff-5, `make signoff SIGNOFF_CORES=8` on a clean clone of commit 0098bd9 beside the
locked files. The release run (`--release`) and the hand-off views of the gated layout are not done yet.

| Target | Limit | Release 1.1 (signoff-5) | Release 1.0 (signoff-3) |
|---|---|---|---|
| Whole sign-off (`signoff run signoff/amakihi_cfb.toml`) | SIGNOFF PASS | SIGNOFF FAIL: rtl failed (see below); goals (power) and rebuilt open; 28 passed | SIGNOFF PASS, 30 checks |
| Workload power (release 1.1 goal) | at most 245 mW | 257.4 mW: clock 47.3, sequential 46.5, combinational 47.5, SRAMs 116.1 (estimate) | 288.9 mW: 45.6, 79.9, 47.3, 116.1 |
| clk_core period, 104 MHz | 9.615 ns | setup slack +0.153 ns, hold +0.105 ns, all modes and corners | +0.242 ns, +0.029 ns |
| Clock slew at the registers, tt (sign-off clocks check) | at most 150 ps | met | met |
| Die area (outline goal) | at most 9,371,000 um2 | 9,370,148 um2 | 9,370,148 um2 |
| Slots dropped, slot cycles, cavity loop latency | 0, at most 2.0, at most 300 ns | 0, 2.000, 199.6 ns | 0, 2.000, 199.6 ns |
| Cavity multiplies a sample | at most 80 | 80 | 80 |
| IR drop, static | at most 3% | 0.41% (7.31 mV) | 0.48% |
| Cells | locked limit 180,000 | 69,923 synthesized | 72,324 |
| clk_core insertion at ss (own check) | at most 4.0 ns | 4.055 ns, open | 3.832 ns |
| clk_core skew without offsets (own check) | at most 0.6 ns | 0.514 ns | 0.449 ns |
| clk_bx / clk_cav insertion, skew (own check) | 3.5 ns, 0.5 ns | 2.248 / 2.032 ns, 0.164 / 0.148 ns | 1.881 / 1.772 ns, 0.030 / 0.037 ns |
| `sram_read` offsets at ss (own check) | 0.30 +/- 0.15 ns | 0.149 to 0.464 ns, bank 0 low and bank 2 high outside, open | 0.201 to 0.393 ns |
| Capture after the SRAMs' clk0 (own check) | at most 0.7 ns | 0.583 ns | 0.467 ns |
| Hold buffers (own check) | under 2% of cell area | 1.153% | 0.357% |
| Utilization (own check) | 55% +/- 2.5 | 53.70% | 54.15% |
| Coverage | 90% lines and branches | 99.8% lines, 99.8% branches | 99.8%, 99.8% |
| Mutants caught | 85% of 30, 70% of 20 in control | 90%, 85% | 29 of 30, 20 of 20 |
| Equivalence, routed netlist against the RTL | full proof | 1,579 and 35,270 compare points proven in two steps, none open (`make equivalence` on this layout) | 973 of 973 |
| Scan shift through all 18 chains (own check) | every chain | 18 passed, 0 failed | 18 of 18 |
| Gated stages against release 1.0 (own check) | no mismatch | 0 mismatches in the workload and apply runs | |
| DRC, LVS, antennas | clean | clean (SRAMs black boxes, density unchecked) | clean |
| Fault: capture registers on the access enable | fails the testbench | fails it (sign-off faults check) | |

Open:

- The sign-off rtl check failed in signoff-5 because it could not read the RTL of 0098bd9: stage arrays written from
  one block per gated stage read as memories that its reader could not map. Commit 85d292e declares them packed,
  which changes no logic. With that RTL, `signoff run signoff/amakihi_cfb.toml --only rtl` on the signoff-5 layout passed, with 354 of 46,261 compare points on 20,000 random cycles, as in release 1.0 (364).
- Listed in signoff/pending: the power goal, 257.4 mW against 245 mW. The flip-flops that release 1.0 loads on every cycle (the cavity loop's
  operands, products and integrators, the turn filter's stages after the slot memory) keep about 47 mW, and the gate
  instances and the extra branch and region buffers that the clock slew limit needs take back about 7 mW. The best
  layout reached 250.0 mW with larger clones (run route-9), which missed the clock slew limit. Three steps were
  taken: the plan's groups, the bunch path's stages gated on the edge after a source loaded, and a trial on the turn
  filter, whose stages load on 0.61 to 0.70 of the edges (runs/12).
- Listed in signoff/pending under the clock schedule check: clk_core insertion, 4.055 ns at the latest sink against 4.0 ns; a gate clone ends about 0.1 ns after the
  clkbuf_8 leaf that it replaces. The `sram_read` offsets of bank 0 (low half, 0.464 ns) and bank 2 (high half, 0.149 ns) lie just outside
  0.30 +/- 0.15 ns.
- Listed in signoff/pending: the committed hand-off views in handoff/ are release 1.0's, so the rebuilt check is open until the release
  1.1 run commits the gated layout's views.

Open, and not failing any check:

- Mutants that survive the sign-off mutant check (the bars pass): the drive reader's `drained` stuck at 1 (caught by
  the drain rule check, see release 1.0), the cavity FIFO's `capture_valid` stuck at 1 in an entry's gate enable
  (it writes a sample into the entry that the next write takes, which the reader never reads), the CORDIC gate's
  enable stuck at 1, the command port's memory request condition stuck at 1, `words_left` never reset, and the first
  tilt product's stage flag never reset. The last four have no better test yet.
- The equivalence of the routed netlist is proved in two steps, the synthesized netlist against the RTL and the
  routed one against it register by register with the gate clones allowed; on a changed netlist the second step ends
  without an answer rather than with a difference, which `make equivalence-bad` accepts as a failure.
- Two register values differ from release 1.0: the cavity FIFO no longer writes the sample of the write pointer's
  clear edge into the entry at the old pointer (before its first clear the pointer is unknown, and so were those
  gates' enables; the reader never reads that entry), and the capture and hold registers of a bank keep the last read
  data on edges where the SRAM model drives unknown data.
- The SRAM model is typical only, so SRAM paths, power and IR drop are estimates; DRC and LVS treat the SRAMs as
  black boxes, and metal density was not checked.
- The plan's size of about 90,000 cells is not reached.

See [runs/12_clock_gating.rst](runs/12_clock_gating.rst) for the gated layouts and
[runs/13_signoff_5.rst](runs/13_signoff_5.rst) for the whole run.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks, the own checks that need only the RTL
(drain rule, loop latency and gate activity) with their failures on bad inputs, synthesis, the layout through routing,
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
| `make equivalence` | the proof of the routed netlist against the RTL, through the synthesized netlist, and `make equivalence-bad` its failure on a changed netlist |
| `make gate_activity` | the share of clock edges that each gate passes in the workload, and an enable known after every reset |
| `make check_stage_compare` | the gated bunch path stages against release 1.0 (commit 2becc18), register by register on every edge |
| `make signoff` | everything from a clean checkout to GDS and the hand-off views, the whole sign-off run, recorded in runs/signoff.csv, and the own checks |

The build needs the sign-off command `signoff` (version 1.6d), OpenROAD, KLayout, Verilator, Python 3 and the sky130A
kit under `$PDK_ROOT`, and the synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), which also says which tool runs each step. `build/` may be a link to a folder
elsewhere.

## Documents

- [Specification](doc/specification.rst): units and pipeline, slot memory, cavity loop, clocks and resets, crossings,
  floorplan, clocking and the clock schedule, clock gating, scan, power, sizes and margins
- [Interface](doc/interface.rst): ports, registers, command packets, resets and the order of requests
- [Design review](doc/design_review.rst): findings R1 to R10, S1 to S5, G1 and G2, with the test or run that covers each
- [Integration](doc/integration.rst): hand-off views, pins, clocking, power and test
- [Runs](runs/): the table of runs, a record of each run that decided something, and runs/signoff.csv
