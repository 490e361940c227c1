# Amakihi-CFB

Amakihi-CFB is the crab-crossing angle feedback unit of a crab-cavity controller. For every bunch slot it measures
the head-tail tilt seen by two pickups, filters it over turns with a four-tap FIR whose history is held in fourteen
SRAMs, and corrects the phase setpoints of four crab cavities once a turn. Beside this bunch path, a cavity loop
decouples the I/Q of the four cavities through a complex 4x4 matrix on an array of 40 18x16 multipliers and closes a PI
regulator per cavity. The block is one flat level, `amakihi_cfb`, in sky130 with the sky130_fd_sc_hd cells and fourteen
sky130_sram_2kbyte_1rw1r_32x512_8 macros. It is clocked at 104 MHz (clk_core), 40.079 MHz (clk_bx) and 50.099 MHz
(clk_cav). Release 1.3 is release 1.2's layout (68,766 synthesized cells) with a functional ECO of 1,889 cells in
place of 2,005 and 12 buffers of repair; the new RTL synthesizes to 69,972 cells by the sign-off size check (68,901 in release 1.1, 72,324 in
release 1.0).

<img src="doc/images/layout.png" alt="Routed layout" width="400"> <img src="doc/images/eco_cells.png" alt="Layout with the release 1.3 ECO cells marked" width="400">

The pictures are the layout of run signoff-11 (commit f8b85f4), the second with the ECO's cells marked.

## Releases

| Release | Figures from commit | Verdict | Runs |
|---|---|---|---|
| 1.0 | 2becc18 (records in 09ade74; rebuild from fc9945b) | SIGNOFF PASS, 30 checks; release bars SIGNOFF PASS, 31 checks | signoff-3, release-1.0 |
| 1.1, clock gating | 0558425 (hand-off views and records in 5ad2aa0) | SIGNOFF OPEN, 29 checks passed, the power goal open (255.9 mW against 245); release bars SIGNOFF FAIL on the power goal alone, 31 checks passed (on 5ad2aa0). Not signed off | signoff-6, release-1.1 |
| 1.2, SRAM clock gating | ddc1841 (hand-off views and records in 0be5fe3) | SIGNOFF FAIL on rebuilt alone, 30 checks passed, until its views were committed; release bars SIGNOFF PASS, 32 checks (on 0be5fe3). Signed off | signoff-8, release-1.2 |
| 1.3, integrator clamp by ECO | f8b85f4 (hand-off views and records in f2f5a56) | SIGNOFF FAIL on rebuilt alone with slack open (setup -0.616 ns, pending), 30 checks passed; release bars SIGNOFF FAIL on slack alone, 32 checks passed (on f2f5a56). Not signed off | signoff-11, release-1.3 |

A release is named by its commit, since tags do not travel with the branch. To rebuild one, check out its commit in a
clean clone beside the locked limits and run `make signoff SIGNOFF_CORES=8`, which builds it from the RTL to GDS and the
hand-off views and runs the whole sign-off and the own checks. Release 1.3 rebuilds from f2f5a56: its build first
rebuilds release 1.2's layout with release 1.2's PI unit, checks it against the digests recorded from 0be5fe3, and
applies the ECO to it. Release 1.2 rebuilds from 0be5fe3, which holds its
views, so that the rebuilt check compares like with like; ddc1841 builds the same layout. Release 1.1 rebuilds from
5ad2aa0, whose release run used that build, and its figures come from 0558425 (runs/15); it has not been rebuilt beside
release 1.2's lock, whose locked files it already holds unchanged. Release 1.0 rebuilds from fc9945b, which has 2becc18's RTL,
constraints and flow and the locked drain rule testbench added after it: that run gave SIGNOFF PASS with release 1.0's
figures (runs/16). 2becc18 itself gives the same figures but fails today's lock check, which holds that later
testbench. The locked files of the release being rebuilt must stand beside the clone; a later lock may hold tests that
an earlier release predates.

## Release 1.3

Release 1.3 clamps each PI integrator at the drive's full scale, `A_j := sat_30(A_j + KI_j * e_j)`, and changes
nothing else (specification, Integrator). Only `cfb_loop_pi_unit` changes; the model changes in the same step. It goes
into release 1.2's layout as a functional ECO (specification, Release 1.3 ECO): the flow rebuilds release 1.2's layout
with release 1.2's PI unit (eco/), checks it against the digests recorded from 0be5fe3, and scripts/eco_patch.py
writes a patch from that layout's netlist and the new synthesized one. The ECO removed 2,005 cells, added 1,889 (and
12 slew buffers of repair), reconnected 368 register pins, resized 10 start cells and moved 2, rerouted 2,832 nets
and took out 1,185 fill cells; the clock tree, every register, the SRAMs, pins and outline stay (sign-off frozen
check). The new cells are marked in the second picture above, and runs/19_release_1_3_eco.rst has the record.

Every figure below comes from run signoff-11, `make signoff SIGNOFF_CORES=8` on a clean clone of commit deb7197 brought
to f8b85f4 (which adds only the frozen table and pending row that its build wrote) beside the locked files, and the
release run from `signoff run signoff/amakihi_cfb.toml --release` on the same build at commit f2f5a56, which adds the
hand-off views that run wrote.

| Target | Limit | Release 1.3 (signoff-11) | Release 1.2 (signoff-8) |
|---|---|---|---|
| Whole sign-off (`signoff run signoff/amakihi_cfb.toml`) | SIGNOFF PASS | SIGNOFF FAIL on rebuilt alone (views of release 1.2 then committed), slack open (pending), 30 passed | SIGNOFF FAIL on rebuilt alone, 30 passed |
| Release bars (`--release`) | SIGNOFF PASS | SIGNOFF FAIL on slack alone, 32 checks passed, rebuilt and record among them (release-1.3) | SIGNOFF PASS, 32 checks passed (release-1.2) |
| clk_core period, 104 MHz | 9.615 ns | **setup slack -0.616 ns at ss in the functional mode (196 endpoints, the PI units' drive and integrator registers), open**; hold +0.108 ns; every other mode and corner met | +0.131 ns, +0.109 ns |
| Workload power (goal since release 1.1) | at most 245 mW | 221.5 mW: clock 47.6, sequential 46.6, combinational 47.0, SRAMs 80.4 (estimate) | 220.8 mW |
| Clock slew at the registers, tt (sign-off clocks check) | at most 150 ps | met | met |
| Die area (outline goal) | at most 9,371,000 um2 | 9,370,148 um2 | 9,370,148 um2 |
| Slots dropped, slot cycles, cavity loop latency | 0, at most 2.0, at most 300 ns | 0, 2.000, 199.6 ns | 0, 2.000, 199.6 ns |
| IR drop, static | at most 3% | 0.41% (7.3 mV) | 0.41% (7.29 mV) |
| Cells | locked limit 180,000 | 69,972 synthesized from the new RTL; the layout is release 1.2's with the ECO | 68,766 synthesized |
| clk_core insertion at ss, every sink (own check) | at most 4.0 ns | 3.929 ns | 3.929 ns |
| clk_core skew without offsets (own check) | at most 0.6 ns | 0.523 ns | 0.523 ns |
| clk_bx / clk_cav insertion, skew (own check) | 3.5 ns, 0.5 ns | 2.172 / 1.827 ns, 0.135 / 0.160 ns | 2.172 / 1.826 ns, 0.135 / 0.160 ns |
| `sram_read` offsets at ss (own check) | 0.30 +/- 0.15 ns | 0.206 to 0.349 ns | 0.206 to 0.349 ns |
| Capture after the gated clk0, ss and ff (own check) | at most 0.7 ns | 0.383 ns at ss, 0.150 ns at ff | 0.383 ns, 0.150 ns |
| Hold buffers (own check) | under 2% of cell area | 1.006% (one of release 1.2's lay in the removed logic) | 1.008% |
| Utilization (own check) | 55% +/- 2.5 | 53.95% placed (the start's), 54.34% routed | 53.95%, 54.33% |
| Coverage | 90% lines and branches | 99.8% lines, 99.8% branches | 99.8%, 99.8% |
| Mutants caught | 85% of 30, 70% of 20 in control | 90% over all modules and 95% in control by the testbench alone; the same two survivors as release 1.2 | 90% and 95% |
| Equivalence, routed netlist against the synthesized one (sign-off equiv check) | full proof | proved | proved |
| Equivalence, routed netlist against the RTL (`make equivalence` steps) | full proof | proved: synthesized against the RTL, and the ECO's layout netlist (build/amakihi_cfb/final.v of signoff-11) against it, 35,312 of 35,312 points, none open | proved in two steps |
| Frozen: clock tree, pins, pin order, outline, placement against release 1.2's DEF | unchanged but the listed changes | passed, 2,007 listed changes (2,005 removed, 2 moved by repair) | not applicable |
| PI clamp bench (own check), on the RTL and the ECO's netlist | every drive sample equals the model | passed on both; fails on release 1.2's unit | |
| Scan shift through all 18 chains (own check) | every chain | 18 passed, 0 failed | 18 of 18 |
| SRAM clock check (own check) | equal in every compared span | 12 of 12 runs | 12 of 12 runs |
| DRC, LVS, antennas | clean | clean (SRAMs black boxes, density unchecked) | clean |
| Faults | each fails its test | 3 of 3 | 3 of 3 |

The clock figures are release 1.2's to the picosecond, since the ECO holds the tree and every register.

Open:

- **Setup of the functional mode at ss misses by 0.616 ns** on 196 endpoints (71.2 ns in all), all in the PI units.
  The clamp's limit test and selects come after the open sum and the updated integrator. The patch shares only start
  logic of the same structure, so the PI units' limit and drive logic is rebuilt from the new synthesized netlist
  without release 1.2's placement-based sizing, and repair confined to the paths through the new cells stalls. A
  first form of the patch that shared nets by equal simulated words came within 0.17 to 0.24 ns but was functionally
  wrong in a few values (the clamp bench caught it). The miss is the one row of tb/pending, the locked list narrowed,
  so release 1.3 is not signed off. Closing it takes either a proof for each shared net or a new layout, which is not
  this release's method.
- The first synthesis of the new RTL drew the PI units 9 to 11 logic levels deeper than release 1.2's; synthesis now
  builds its operators like the start's (tools/).
- The SRAM clock check is not in the sign-off bench (the design check rejects a `bind`); it runs as an own check and as
  an extra bench. Mutants that survive: the CORDIC gate's enable stuck at 1 and `product_load` never reset (reasons in
  signoff/amakihi_cfb.toml). The directed bench still fails 7 of 24 runs from random initial values (locked file).
- The sign-off rtl check is not a full proof (285 points rest on random cycles); the project's proof covers it.
- The SRAM model is typical only, so SRAM paths, power and IR drop are estimates; DRC and LVS treat the SRAMs as black
  boxes, and metal density was not checked. The plan's size of about 90,000 cells is not reached.

See [runs/19_release_1_3_eco.rst](runs/19_release_1_3_eco.rst) for the ECO and its runs, and
[runs/18_release_1_2.rst](runs/18_release_1_2.rst) for release 1.2, whose full section stays in the README of commit
b00ebea.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks, the own checks that need only the RTL
(drain rule, loop latency, gate activity and SRAM clock) with their failures on bad inputs, synthesis, the layout through routing,
the rebuild of release 1.2's layout as the ECO's start with its digest check and that check's failure on a changed start, the functional ECO, the early sign-off run on the placed layout, the sign-off command's placement, macro, grid, routing and
slack checks on the placed and routed layouts, the floorplan and scan check with its failure on bad layouts, and the
equivalence of the routed netlist with the RTL. A step fails on anything that tb/pending does not list, and every
step runs even after one has failed.

| Target | Does |
|---|---|
| `make bench` | the twelve testbench runs on the RTL, and `make bench-coverage` their line and branch coverage; the sign-off coverage and mutant checks also run the directed bench, the drive restart bench and the twelve runs with the SRAM clock check |
| `make synth` | synthesis to build/amakihi_cfb/synth.v |
| `make eco_start`, `make eco_start_bad` | release 1.2's layout rebuilt with release 1.2's PI unit in build/start and compared with the digests recorded from 0be5fe3, and the comparison's failure on a start with one cell moved |
| `make eco_patch`, `make eco_edit`, `make eco_repair`, `make eco_fill` | the ECO's steps: the patch written by scripts/eco_patch.py, the edit with placement and routing, repair of the changed paths, and fill with the frozen table; `make eco_frozen_save` copies that table into signoff/ |
| `make check_pi_clamp`, `make check_pi_clamp_netlist` | the PI clamp bench on the RTL and on the layout's netlist, and `make check_pi_clamp_bad` its failure on release 1.2's unit |
| `make place`, `make routed`, `make final` | the layout to detailed placement (the ECO's start), to the routed and filled DEF after the ECO, and to the GDS and pictures; `LAYOUT_FROM=new` builds a new layout instead |
| `make checks` | the project's own checks on the layout and the RTL, and `make checks_bad` their failure on bad inputs |
| `make checks_rtl` | the own checks that need only the RTL, each with its failure on a bad input |
| `make handoff` | the hand-off views (GDS, LEF, netlist, DEF, SPEF at ss, tt and ff, a Liberty model and a plain SDC per mode and corner) in build/handoff, and `make handoff_save` copies the small ones into handoff/ |
| `make time_views` | the ports timed from the committed views alone, in every mode and corner |
| `make equivalence` | the proof of the routed netlist against the RTL, through the synthesized netlist, and `make equivalence-bad` its failure on a changed netlist |
| `make check_sram_clock` | the twelve testbench runs with the SRAM clock check, and `make check_sram_clock_bad` its failure on the two SRAM clock faults |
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
- [Design review](doc/design_review.rst): findings R1 to R10, S1 to S5, G1, G2, M1, M2, W1 and E1 to E5, with the test or run that covers each
- [Integration](doc/integration.rst): hand-off views, pins, clocking, power and test
- [Runs](runs/): the table of runs, a record of each run that decided something, and runs/signoff.csv
