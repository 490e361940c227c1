# Amakihi-CFB

Amakihi-CFB is the crab-crossing angle feedback unit of a crab-cavity controller. For every bunch slot it measures
the head-tail tilt seen by two pickups, filters it over turns with a four-tap FIR whose history is held in fourteen
SRAMs, and corrects the phase setpoints of four crab cavities once a turn. Beside this bunch path, a cavity loop
decouples the I/Q of the four cavities through a complex 4x4 matrix on an array of 40 18x16 multipliers and closes a PI
regulator per cavity. The block is one flat level, `amakihi_cfb`, in sky130 with the sky130_fd_sc_hd cells and fourteen
sky130_sram_2kbyte_1rw1r_32x512_8 macros. It is clocked at 104 MHz (clk_core), 40.079 MHz (clk_bx) and 50.099 MHz
(clk_cav). Release 1.4 is a new layout of the RTL with the integrator clamp of release 1.3, synthesized to 69,972 cells
by the sign-off size check (68,766 in release 1.2, 68,901 in release 1.1, 72,324 in release 1.0).

<img src="doc/images/layout.png" alt="Routed layout" width="400">

The picture is the routed layout of run signoff-12 (commit 2802b5c).

## Releases

| Release | Figures from commit | Verdict | Runs |
|---|---|---|---|
| 1.0 | 2becc18 (records in 09ade74; rebuild from fc9945b) | SIGNOFF PASS, 30 checks; release bars SIGNOFF PASS, 31 checks | signoff-3, release-1.0 |
| 1.1, clock gating | 0558425 (hand-off views and records in 5ad2aa0) | SIGNOFF OPEN, 29 checks passed, the power goal open (255.9 mW against 245); release bars SIGNOFF FAIL on the power goal alone, 31 checks passed (on 5ad2aa0). Not signed off | signoff-6, release-1.1 |
| 1.2, SRAM clock gating | ddc1841 (hand-off views and records in 0be5fe3) | SIGNOFF FAIL on rebuilt alone, 30 checks passed, until its views were committed; release bars SIGNOFF PASS, 32 checks (on 0be5fe3). Signed off | signoff-8, release-1.2 |
| 1.3, integrator clamp by ECO | f8b85f4 (hand-off views and records in f2f5a56) | SIGNOFF FAIL on rebuilt alone with slack open (setup -0.616 ns, pending), 30 checks passed; release bars SIGNOFF FAIL on slack alone, 32 checks passed (on f2f5a56). Not signed off | signoff-11, release-1.3 |
| 1.4, integrator clamp as a new layout | 2802b5c (hand-off views and records in 55c4dd0) | SIGNOFF FAIL on rebuilt alone, 30 checks passed, until its views were committed; release bars SIGNOFF PASS, 32 checks, frozen and levels not applicable (on 55c4dd0). Signed off | signoff-12, release-1.4 |

A release is named by its commit, since tags do not travel with the branch. To rebuild one, check out its commit in a
clean clone beside the locked limits and run `make signoff SIGNOFF_CORES=8`, which builds it from the RTL to GDS and the
hand-off views and runs the whole sign-off and the own checks. Release 1.4 rebuilds from 55c4dd0; its synthesis and
clamp bench read release 1.2's RTL from commit 0be5fe3, so the clone needs the repository's history. Release 1.3
rebuilds from f2f5a56: its build first rebuilds release 1.2's layout with release 1.2's PI unit, checks it against
the digests recorded from 0be5fe3, and applies the ECO to it. Release 1.2 rebuilds from 0be5fe3, which holds its
views, so that the rebuilt check compares like with like; ddc1841 builds the same layout. Release 1.1 rebuilds from
5ad2aa0, whose release run used that build, and its figures come from 0558425 (runs/15); it has not been rebuilt beside
release 1.2's lock, whose locked files it already holds unchanged. Release 1.0 rebuilds from fc9945b, which has 2becc18's RTL,
constraints and flow and the locked drain rule testbench added after it: that run gave SIGNOFF PASS with release 1.0's
figures (runs/16). 2becc18 itself gives the same figures but fails today's lock check, which holds that later
testbench. The locked files of the release being rebuilt must stand beside the clone; a later lock may hold tests that
an earlier release predates.

## Release 1.4

Release 1.4 has the function of release 1.3: each PI integrator is clamped at the drive's full scale,
`A_j := sat_30(A_j + KI_j * e_j)`, and nothing else changes (specification, Integrator). Release 1.3 put the clamp into
release 1.2's layout by a functional ECO and missed setup at ss by 0.616 ns. Release 1.4 first repeated that ECO in the
arrangement that sign-off sets for an ECO (release 1.2 in `rtl/`, the clamp as a patch applied to a copy, a sign-off
configuration of the ECO's own) and rectified it by proof: every start net that simulation paired with a new net was
kept only where a SAT proof showed the two equal, so the patch fell to 619 cells out and 626 in, against 2,005 and
1,889. With the start cells held to two-row moves, repair still ended 0.130 ns short at ss (45 endpoints, the sign-off
slack check on the ECO's layout): the limit flag after release 1.2's updated-integrator adder drives 14 drive
selects, and the held start cells leave no room for larger cells near them. Release 1.4 is therefore a new layout of
the clamped RTL, built by the whole flow with release 1.2's floorplan, pin placement, power grid, clock schedule and
constraints, and with synthesis built like release 1.2's operator choices. At synthesis its latest arrivals at the PI
units' drive and integrator registers at ss are 7.348 and 7.393 ns, against release 1.2's 7.614 and 7.523 ns.
runs/20_release_1_4.rst has the record of both.

The ECO stays as the method for the next change (specification, Functional ECO). Its start is this release's layout,
checked against eco/release.sha256, and its patch, eco/change.patch, is empty. CI runs it in that form,
`make eco_unchanged`: the patch must come out empty and the sign-off frozen check of the ECO's layout must pass with no
exception.

Every figure below comes from run signoff-12, `make signoff SIGNOFF_CORES=8` on a clean clone of commit 2802b5c beside
the locked files, and the release run from `signoff run signoff/amakihi_cfb.toml --release -j 8` on the same build at
commit 55c4dd0, which adds the hand-off views and runs/signoff.csv of signoff-12.

| Target | Limit | Release 1.4 (signoff-12) | Release 1.2 (signoff-8) |
|---|---|---|---|
| Whole sign-off (`signoff run signoff/amakihi_cfb.toml`) | SIGNOFF PASS | SIGNOFF FAIL on rebuilt alone (views of release 1.3 then committed), 30 passed | SIGNOFF FAIL on rebuilt alone, 30 passed |
| Release bars (`--release`) | SIGNOFF PASS | **SIGNOFF PASS**, 32 checks passed, rebuilt 13 of 13 and record 23 of 23 among them; frozen and levels not applicable (release-1.4) | SIGNOFF PASS, 32 checks passed (release-1.2) |
| clk_core period, 104 MHz | 9.615 ns | setup +0.166 ns at ss (cmd_valid to the command words), hold +0.052 ns at ff; both modes, ss, tt and ff | +0.131 ns, +0.109 ns |
| Workload power (goal since release 1.1) | at most 245 mW | 222.6 mW: clock 48.7, sequential 46.8, combinational 46.7, SRAMs 80.4 (estimate) | 220.8 mW |
| Clock slew at the registers, tt (sign-off clocks check) | at most 150 ps | 136 ps | met |
| Die area (outline goal) | at most 9,371,000 um2 | 9,370,148 um2 | 9,370,148 um2 |
| Slots dropped, slot cycles, cavity loop latency | 0, at most 2.0, at most 300 ns | 0, 2.000, 199.6 ns | 0, 2.000, 199.6 ns |
| IR drop, static | at most 3% | 0.42% (7.49 mV) | 0.41% (7.29 mV) |
| Cells | locked limit 180,000 | 69,972 synthesized | 68,766 synthesized |
| clk_core insertion at ss, every sink (own check) | at most 4.0 ns | 3.848 ns | 3.929 ns |
| clk_core skew without offsets (own check) | at most 0.6 ns | 0.522 ns | 0.523 ns |
| clk_bx / clk_cav insertion, skew (own check) | 3.5 ns, 0.5 ns | 2.175 / 2.259 ns, 0.186 / 0.172 ns | 2.172 / 1.826 ns, 0.135 / 0.160 ns |
| `sram_read` offsets at ss (own check) | 0.30 +/- 0.15 ns | 0.244 to 0.377 ns | 0.206 to 0.349 ns |
| Capture after the gated clk0, ss and ff (own check) | at most 0.7 ns | 0.481 ns at ss, 0.180 ns at ff | 0.383 ns, 0.150 ns |
| Hold buffers (own check) | under 2% of cell area | 1.157% | 1.008% |
| Utilization (own check) | 55% +/- 2.5 | 53.68% placed, 54.43% routed | 53.95%, 54.33% |
| Coverage | 90% lines and branches | 99.8% lines, 99.8% branches | 99.8%, 99.8% |
| Mutants caught | 85% of 30, 70% of 20 in control | 90% over all modules and 95% in control by the testbench alone; the same two survivors as release 1.2 | 90% and 95% |
| Equivalence, routed netlist against the synthesized one (sign-off equiv check) | full proof | proved | proved |
| Equivalence, routed netlist against the RTL (`make equivalence` steps) | full proof | proved in two steps in the CI dry run on 0cef189, which builds the same layout: synthesized netlist against the RTL (1,621 points), routed netlist against it (35,312 points), none open | proved in two steps |
| PI clamp bench (own check), on the RTL and the routed netlist | every drive sample equals the model | passed on both, 0 failures; fails on release 1.2's unit (`make check_pi_clamp_bad`, CI) | not applicable |
| Scan shift through all 18 chains (own check) | every chain | 18 passed, 0 failed | 18 of 18 |
| SRAM clock check (own check) | equal in every compared span | 12 of 12 runs | 12 of 12 runs |
| DRC, LVS, antennas | clean | clean (SRAMs black boxes, density unchecked) | clean |
| Faults | each fails its test | 3 of 3 | 3 of 3 |
| ECO method with the empty patch (`make eco_unchanged`) | nothing changes | empty patch; frozen 5 of 5 and routing passed (trial on the release's layout, and CI) | not applicable |

Release 1.4 is signed off: the release run gave SIGNOFF PASS with an empty pending list. Every clock figure is
measured on the new tree. The insertion delay fell to 3.848 ns, and the `sram_read` offsets and
captures moved within their limits.

Open:

- The clamp's ECO on release 1.2's layout misses setup at ss by 0.130 ns at best (method A of the record). It is not
  the release, and its figures stand in runs/20_release_1_4.rst.
- The SRAM clock check is not in the sign-off bench (the design check rejects a `bind`); it runs as an own check and as
  an extra bench. Mutants that survive: the CORDIC gate's enable stuck at 1 and `product_load` never reset (reasons in
  signoff/amakihi_cfb.toml). The directed bench still fails 7 of 24 runs from random initial values (locked file).
- The sign-off rtl check is not a full proof (285 points rest on random cycles); the project's proof covers it.
- The SRAM model is typical only, so SRAM paths, power and IR drop are estimates; DRC and LVS treat the SRAMs as black
  boxes, and metal density was not checked. The plan's size of about 90,000 cells is not reached.

See [runs/20_release_1_4.rst](runs/20_release_1_4.rst) for release 1.4 and its two methods,
[runs/19_release_1_3_eco.rst](runs/19_release_1_3_eco.rst) for release 1.3, whose full section stays in the README of
commit c00e91b, and [runs/18_release_1_2.rst](runs/18_release_1_2.rst) for release 1.2.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks, the own checks that need only the RTL
(drain rule, loop latency, gate activity, SRAM clock and PI clamp) with their failures on bad inputs, synthesis, the
layout through routing, the early sign-off run on the placed layout, the sign-off command's placement, macro, grid,
routing and slack checks on the placed and routed layouts, the floorplan and scan check with its failure on bad
layouts, and the equivalence of the routed netlist with the RTL. It then runs the ECO method with its empty patch on
the routed layout: the start's digest check with its failure on a changed start, and `make eco_unchanged`, in which
the patch must come out empty and the sign-off frozen and routing checks must pass, with its failure on a patch that
adds a cell. A step fails on anything that tb/pending does not list, and every step runs even after one has failed.

Two variants share the Makefile. The frozen one, the default, is the release built from `rtl/`. `VARIANT=eco` is the
functional ECO on that layout: it applies eco/change.patch to a copy of the sources in build/amakihi_cfb_eco and
changes the release's routed layout to match.

| Target | Does |
|---|---|
| `make` | the release's routed layout, GDS and pictures in build/amakihi_cfb |
| `make bench` | the twelve testbench runs on the RTL, and `make bench-coverage` their line and branch coverage; the sign-off coverage and mutant checks also run the directed bench, the drive restart bench, the PI clamp bench and the twelve runs with the SRAM clock check |
| `make synth` | synthesis to build/amakihi_cfb/synth.v, with the operator choices of release 1.2's RTL taken from commit 0be5fe3 |
| `make place`, `make routed`, `make final` | the layout to detailed placement, to the routed and filled DEF, and to the GDS and pictures |
| `make check_pi_clamp`, `make check_pi_clamp_netlist` | the PI clamp bench on the RTL and on the routed netlist, and `make check_pi_clamp_bad` its failure on release 1.2's unit from 0be5fe3 |
| `make checks` | the project's own checks on the layout and the RTL, and `make checks_bad` their failure on bad inputs |
| `make checks_rtl` | the own checks that need only the RTL, each with its failure on a bad input |
| `make handoff` | the hand-off views (GDS, LEF, netlist, DEF, SPEF at ss, tt and ff, a Liberty model and a plain SDC per mode and corner) in build/handoff, and `make handoff_save` copies the small ones into handoff/ |
| `make time_views` | the ports timed from the committed views alone, in every mode and corner |
| `make equivalence` | the proof of the routed netlist against the RTL, through the synthesized netlist, and `make equivalence-bad` its failure on a changed netlist |
| `make check_sram_clock` | the twelve testbench runs with the SRAM clock check, and `make check_sram_clock_bad` its failure on the two SRAM clock faults |
| `make gate_activity` | the share of clock edges that each gate passes in the workload, and an enable known after every reset |
| `make check_stage_compare` | the gated bunch path stages against release 1.0 (commit 2becc18), register by register on every edge |
| `make VARIANT=eco eco_start`, `eco_start_bad` | the ECO's start, the release's layout, compared with the digests in eco/release.sha256, and the comparison's failure on a start with one cell moved |
| `make VARIANT=eco eco_patch`, `eco_edit`, `eco_repair`, `eco_fill` | the ECO's steps: the patch by scripts/eco_patch.py with its proofs, the edit with placement and routing, repair of the changed paths, and fill with the frozen table; `eco_frozen_save` copies that table into signoff/ |
| `make eco_unchanged`, `make eco_unchanged_bad` | the ECO with the empty patch, which must leave the layout as it is, and the patch test's failure on a patch that adds a cell |
| `make signoff` | everything from a clean checkout to GDS and the hand-off views, the whole sign-off run, recorded in runs/signoff.csv, and the own checks |

The build needs the sign-off command `signoff` (version 1.6d), OpenROAD, KLayout, Verilator, Python 3, Yosys (for the
ECO's proofs), git with the repository's history (synthesis and the clamp bench read release 1.2's RTL from commit
0be5fe3) and the sky130A kit under `$PDK_ROOT`, and the synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), which also says which tool runs each step. `build/` may be a link to a folder
elsewhere.

## Documents

- [Specification](doc/specification.rst): units and pipeline, slot memory, cavity loop, clocks and resets, crossings,
  floorplan, clocking and the clock schedule, clock gating, scan, power, sizes and margins
- [Interface](doc/interface.rst): ports, registers, command packets, resets and the order of requests
- [Design review](doc/design_review.rst): findings R1 to R10, S1 to S5, G1, G2, M1, M2, W1, E1 to E5 and C1 to C5, with the test or run that covers each
- [Integration](doc/integration.rst): hand-off views, pins, clocking, power and test
- [Runs](runs/): the table of runs, a record of each run that decided something, and runs/signoff.csv
