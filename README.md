# Amakihi-CFB

Amakihi-CFB is the crab-crossing angle feedback unit of a crab-cavity controller. For every bunch slot it measures
the head-tail tilt seen by two pickups, filters it over turns with a four-tap FIR whose history is held in fourteen
SRAMs, and corrects the phase setpoints of four crab cavities once a turn. Beside this bunch path, a cavity loop
decouples the I/Q of the four cavities through a complex 4x4 matrix on an array of 40 18x16 multipliers and closes a PI
regulator per cavity. The block is one flat level, `amakihi_cfb`, in sky130 with the sky130_fd_sc_hd cells and fourteen
sky130_sram_2kbyte_1rw1r_32x512_8 macros. It is clocked at 104 MHz (clk_core), 40.079 MHz (clk_bx) and 50.099 MHz
(clk_cav). Release 1.5 is a new layout that keeps the cavity loop's coefficient groups together through a `CANCEL` and
times the SRAMs at their read budget at ss, synthesized to 69,501 cells by the sign-off size check (69,972 in release
1.4, 68,766 in release 1.2, 72,324 in release 1.0).

<img src="doc/images/layout.png" alt="Routed layout" width="400">

The picture is the routed layout of run signoff-13 (commit f856017).

## Releases

| Release | Figures from commit | Verdict | Runs |
|---|---|---|---|
| 1.0 | 2becc18 (records in 09ade74; rebuild from fc9945b) | SIGNOFF PASS, 30 checks; release bars SIGNOFF PASS, 31 checks | signoff-3, release-1.0 |
| 1.1, clock gating | 0558425 (hand-off views and records in 5ad2aa0) | SIGNOFF OPEN, 29 checks passed, the power goal open (255.9 mW against 245); release bars SIGNOFF FAIL on the power goal alone, 31 checks passed (on 5ad2aa0). Not signed off | signoff-6, release-1.1 |
| 1.2, SRAM clock gating | ddc1841 (hand-off views and records in 0be5fe3) | SIGNOFF FAIL on rebuilt alone, 30 checks passed, until its views were committed; release bars SIGNOFF PASS, 32 checks (on 0be5fe3). Signed off | signoff-8, release-1.2 |
| 1.3, integrator clamp by ECO | f8b85f4 (hand-off views and records in f2f5a56) | SIGNOFF FAIL on rebuilt alone with slack open (setup -0.616 ns, pending), 30 checks passed; release bars SIGNOFF FAIL on slack alone, 32 checks passed (on f2f5a56). Not signed off | signoff-11, release-1.3 |
| 1.4, integrator clamp as a new layout | 2802b5c (hand-off views and records in 55c4dd0) | SIGNOFF FAIL on rebuilt alone, 30 checks passed, until its views were committed; release bars SIGNOFF PASS, 32 checks, frozen and levels not applicable (on 55c4dd0). Signed off | signoff-12, release-1.4 |
| 1.5, CANCEL and SRAM budget, new layout | f856017 (hand-off views and records in 3645e30) | SIGNOFF FAIL on rebuilt alone, 30 checks passed, until its views were committed; release bars SIGNOFF PASS, 32 checks, frozen and levels not applicable (on 3645e30). Signed off | signoff-13, release-1.5 |

A release is named by its commit, since tags do not travel with the branch. To rebuild one, check out its commit in a
clean clone beside the locked limits and run `make signoff SIGNOFF_CORES=8`, which builds it from the RTL to GDS and the
hand-off views and runs the whole sign-off and the own checks. Release 1.5 rebuilds from 3645e30, and its synthesis
reads release 1.2's RTL from commit 0be5fe3 as release 1.4's does. Release 1.4 rebuilds from 55c4dd0; its synthesis and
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

## Release 1.5

Release 1.5 mends three faults of release 1.4 and is a new layout, built by the whole flow with release 1.4's
floorplan, pin placement, power grid, clock schedule and synthesis choices (specification, Functional ECO, says why
not an ECO). runs/21_release_1_5.rst has the record.

- A `CANCEL` right behind an `APPLY` could leave the new matrix active with the old PI gains, because it removed the
  apply's mark at every stage of the loop. The loop now keeps every mark within five cycles of the PI stage, takes the
  PI gains with the marked sample so that a late switch never loads a `WRITE` made after the `CANCEL`, and does not
  report a kept mark as switched (interface, Apply). `make check_apply_cancel` runs APPLY then CANCEL at every spacing
  from 0 to 8 cycles at 40 and 16 multipliers; it passes 108 trials and fails 42 on release 1.4's loop
  (`make check_apply_cancel_bad`).
- The SRAM's read was budgeted at 2.3 times its typical access, but the constraints timed it at 1.10 times and its
  setup at 1.0. Wherever the slow library is loaded they now derate the SRAM's late delays and setup checks by 2.3, so
  the flow's repair and the sign-off see the budget. `make check_sram_budget` reports the SRAM paths' worst slack at ss
  and ff and fails unless access and setup are timed at the budget; it fails on release 1.4's constraints.
- The loop's 300 ns pin-to-pin limit holds at every accepted array size, and only 40 was measured.
  `make check_loop_pin_latency` measures all 25 sizes from 16 to 40. Sizes 16 to 19 miss (below), and stand in
  tb/pending.

Every figure below comes from run signoff-13, `make signoff SIGNOFF_CORES=8` on a clean clone of commit f856017 beside
the locked files, and the release run from `signoff run signoff/amakihi_cfb.toml --release -j 8` on the same build at
commit 3645e30, which adds the hand-off views, runs/signoff.csv and the ECO start's digests of signoff-13.

| Target | Limit | Release 1.5 (signoff-13) | Release 1.4 (signoff-12) |
|---|---|---|---|
| Whole sign-off (`signoff run signoff/amakihi_cfb.toml`) | SIGNOFF PASS | SIGNOFF FAIL on rebuilt alone (views of release 1.4 then committed), 30 passed | SIGNOFF FAIL on rebuilt alone, 30 passed |
| Release bars (`--release`) | SIGNOFF PASS | **SIGNOFF PASS**, 32 checks passed, rebuilt 13 of 13 and record 23 of 23 among them; frozen and levels not applicable (release-1.5) | SIGNOFF PASS, 32 checks passed (release-1.4) |
| clk_core period, 104 MHz | 9.615 ns | setup +0.478 ns at ss (PI lane 0's error operand to its product), hold +0.023 ns at ss (`cav_i[3]` to its capture register, +0.026 ns at ff); both modes, ss, tt and ff | +0.166 ns, +0.052 ns |
| SRAM read and input paths, with the 2.3 budget at ss (own check, estimate) | positive slack | read setup +3.272 ns and input setup +4.341 ns at ss; read hold +4.873 ns and input hold +0.194 ns at ff | not timed at the budget |
| Workload power (goal since release 1.1) | at most 245 mW | 223.0 mW: clock 47.8, sequential 46.2, combinational 48.7, SRAMs 80.4 (estimate) | 222.6 mW |
| Clock slew at the registers, tt (sign-off clocks check) | at most 150 ps | 128 ps | 136 ps |
| Die area (outline goal) | at most 9,371,000 um2 | 9,370,148 um2 | 9,370,148 um2 |
| Slots dropped, slot cycles, cavity loop latency (sign-off bench, 40 multipliers) | 0, at most 2.0, at most 300 ns | 0, 2.000, 199.6 ns | 0, 2.000, 199.6 ns |
| Cavity loop latency at the pins, every array size (own check, run latency-1) | at most 300 ns | 212.6 ns at 40; 292.8 ns or less at 20 to 39; **missed** at 16 (332.3 ns) and 17 to 19 (312.3 to 312.9 ns) | not measured below 40 |
| APPLY and CANCEL bench (own check) | both cavity groups switch or neither | 108 trials passed; 42 failures on release 1.4's loop | not applicable |
| IR drop, static | at most 3% | 0.41% (7.37 mV) | 0.42% |
| Cells | locked limit 180,000 | 69,501 synthesized | 69,972 synthesized |
| clk_core insertion at ss, every sink (own check) | at most 4.0 ns | 3.964 ns | 3.848 ns |
| clk_core skew without offsets (own check) | at most 0.6 ns | 0.471 ns | 0.522 ns |
| clk_bx / clk_cav insertion, skew (own check) | 3.5 ns, 0.5 ns | 2.418 / 1.705 ns, 0.171 / 0.142 ns | 2.175 / 2.259 ns, 0.186 / 0.172 ns |
| `sram_read` offsets at ss (own check) | 0.30 +/- 0.15 ns | 0.229 to 0.403 ns | 0.244 to 0.377 ns |
| Capture after the gated clk0, ss and ff (own check) | at most 0.7 ns | 0.453 ns at ss, 0.168 ns at ff | 0.481 ns, 0.180 ns |
| Hold buffers (own check) | under 2% of cell area | 0.993% | 1.157% |
| Utilization (own check) | 55% +/- 2.5 | 53.79% placed, 54.82% routed | 53.68%, 54.43% |
| Coverage | 90% lines and branches | 99.8% lines, 99.8% branches | 99.8%, 99.8% |
| Mutants caught | 85% of 30, 70% of 20 in control | 90% over all modules and 95% in control by the testbench alone (96.7% over all with the extra benches); the same two survivors as release 1.4 | 90% and 95% by the testbench alone |
| Equivalence, routed netlist against the synthesized one (sign-off equiv check) | full proof | proved | proved |
| Equivalence, routed netlist against the RTL (`make equivalence` steps) | full proof | proved in two steps in the CI dry run on a1603d9, which builds the same layout (digests equal): synthesized netlist against the RTL (1,624 points), routed netlist against it (35,714 points), none open | proved in two steps |
| PI clamp bench (own check), on the RTL and the routed netlist | every drive sample equals the model | passed on both | passed on both |
| Scan shift through all 18 chains (own check) | every chain | 18 passed, 0 failed | 18 of 18 |
| SRAM clock check (own check) | equal in every compared span | 12 of 12 runs | 12 of 12 runs |
| DRC, LVS, antennas | clean | clean (SRAMs black boxes, density unchecked) | clean |
| Faults | each fails its test | 3 of 3 | 3 of 3 |
| ECO method with the empty patch (`make eco_unchanged`) | nothing changes | empty patch; start digests equal; frozen 5 of 5 and routing passed (CI dry run on a1603d9) | empty patch; frozen 5 of 5 |

Open:

- Below 20 multipliers the cavity loop misses its 300 ns pin-to-pin limit: 332.3 ns at 16 and 312.3 to 312.9 ns at 17
  to 19 (run latency-1; specification, Cavity loop). A sample that arrives just after a take waits up to one sample
  period, and the smaller array's loop is longer. tb/pending lists the four sizes. The released block has 40
  multipliers, which meet the limit.
- The clk_core tree's latest sink is 36 ps inside the 4.0 ns limit (release 1.4: 152 ps).
- The APPLY and CANCEL bench reads loop internals, so it runs on the RTL only and is not an extra bench of the
  sign-off's mutant check. Its late-`WRITE` case bites only at 16 multipliers, on cavity 0, in 6 trials, and `KI` is 0
  throughout.
- The SRAM clock check is not in the sign-off bench (the design check rejects a `bind`); it runs as an own check and as
  an extra bench. Mutants that survive: the CORDIC gate's enable stuck at 1 and `product_load` never reset (reasons in
  signoff/amakihi_cfb.toml). The directed bench still fails 7 of 24 runs from random initial values (locked file).
- The sign-off rtl check is not a full proof (285 points rest on random cycles); the project's proof covers it.
- The SRAM model is typical only, so SRAM paths, power and IR drop are estimates; DRC and LVS treat the SRAMs as black
  boxes, and metal density was not checked. The plan's size of about 90,000 cells is not reached.

Release 1.4's section, with its ECO trials, stays in the README of commit 650299a. See
[runs/21_release_1_5.rst](runs/21_release_1_5.rst) for release 1.5, [runs/20_release_1_4.rst](runs/20_release_1_4.rst)
for release 1.4 and its two methods, and [runs/19_release_1_3_eco.rst](runs/19_release_1_3_eco.rst) for release 1.3.

The ECO stays as the method for the next change (specification, Functional ECO). Its start is this release's layout,
checked against eco/release.sha256, and its patch, eco/change.patch, is empty. CI runs it in that form,
`make eco_unchanged`: the patch must come out empty and the sign-off frozen check of the ECO's layout must pass with no
exception.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks, the own checks that need only the RTL
(drain rule, loop latency, gate activity, SRAM clock, PI clamp, APPLY and CANCEL, and the loop's pin-to-pin latency
at every array size) with their failures on bad inputs, synthesis, the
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
| `make check_apply_cancel` | APPLY then CANCEL at every spacing from 0 to 8 cycles at 40 and 16 multipliers, and `check_apply_cancel_bad` its failure on release 1.4's loop from 650299a |
| `make check_loop_pin_latency` | the cavity loop's pin-to-pin latency at every size from 16 to 40, failing on a size over 300 ns that tb/pending does not list, and `check_loop_pin_latency_bad` its failure with the drive one clk_cav cycle later |
| `make check_sram_budget` | the SRAM read and input paths' worst slack at ss and ff, and the access and setup timed at 2.3 times their typical figures at ss; `check_sram_budget_bad` fails on release 1.4's constraints from 650299a |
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
0be5fe3, and the CANCEL and SRAM budget checks' failures read release 1.4's loop and constraints from 650299a) and the sky130A kit under `$PDK_ROOT`, and the synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), which also says which tool runs each step. `build/` may be a link to a folder
elsewhere.

## Documents

- [Specification](doc/specification.rst): units and pipeline, slot memory, cavity loop, clocks and resets, crossings,
  floorplan, clocking and the clock schedule, clock gating, scan, power, sizes and margins
- [Interface](doc/interface.rst): ports, registers, command packets, resets and the order of requests
- [Design review](doc/design_review.rst): findings R1 to R10, S1 to S5, G1, G2, M1, M2, W1, E1 to E5 and C1 to C5, with the test or run that covers each
- [Integration](doc/integration.rst): hand-off views, pins, clocking, power and test
- [Runs](runs/): the table of runs, a record of each run that decided something, and runs/signoff.csv
