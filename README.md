# Amakihi-CFB

Amakihi-CFB is the crab-crossing angle feedback unit of a crab-cavity controller. For every bunch slot it measures
the head-tail tilt seen by two pickups, filters it over turns with a four-tap FIR whose history is held in fourteen
SRAMs, and corrects the phase setpoints of four crab cavities once a turn. Beside this bunch path, a cavity loop
decouples the I/Q of the four cavities through a complex 4x4 matrix on an array of 40 18x16 multipliers and closes a PI
regulator per cavity. The block is one flat level, `amakihi_cfb`, in sky130 with the sky130_fd_sc_hd cells and fourteen
sky130_sram_2kbyte_1rw1r_32x512_8 macros. It is clocked at 104 MHz (clk_core), 40.079 MHz (clk_bx) and 50.099 MHz
(clk_cav), and has 68,766 synthesized cells in release 1.2 (68,901 in release 1.1, 72,324 in release 1.0).

<img src="doc/images/layout.png" alt="Routed layout" width="400">

The picture is the layout of run signoff-8 (commit ddc1841).

## Releases

| Release | Figures from commit | Verdict | Runs |
|---|---|---|---|
| 1.0 | 2becc18 (records in 09ade74; rebuild from fc9945b) | SIGNOFF PASS, 30 checks; release bars SIGNOFF PASS, 31 checks | signoff-3, release-1.0 |
| 1.1, clock gating | 0558425 (hand-off views and records in 5ad2aa0) | SIGNOFF OPEN, 29 checks passed, the power goal open (255.9 mW against 245); release bars SIGNOFF FAIL on the power goal alone, 31 checks passed (on 5ad2aa0). Not signed off | signoff-6, release-1.1 |
| 1.2, SRAM clock gating | ddc1841 (hand-off views and records in 0be5fe3) | SIGNOFF FAIL on rebuilt alone, 30 checks passed, until its views were committed; release bars SIGNOFF PASS, 32 checks (on 0be5fe3). Signed off | signoff-8, release-1.2 |

A release is named by its commit, since tags do not travel with the branch. To rebuild one, check out its commit in a
clean clone beside the locked limits and run `make signoff SIGNOFF_CORES=8`, which builds it from the RTL to GDS and the
hand-off views and runs the whole sign-off and the own checks. Release 1.2 rebuilds from 0be5fe3, which holds its
views, so that the rebuilt check compares like with like; ddc1841 builds the same layout. Release 1.1 rebuilds from
5ad2aa0, whose release run used that build, and its figures come from 0558425 (runs/15); it has not been rebuilt beside
release 1.2's lock, whose locked files it already holds unchanged. Release 1.0 rebuilds from fc9945b, which has 2becc18's RTL,
constraints and flow and the locked drain rule testbench added after it: that run gave SIGNOFF PASS with release 1.0's
figures (runs/16). 2becc18 itself gives the same figures but fails today's lock check, which holds that later
testbench. The locked files of the release being rebuilt must stand beside the clone; a later lock may hold tests that
an earlier release predates.

## Release 1.2

Release 1.2 gates each SRAM's clock on its own select and changes nothing else (specification, SRAM gates). Each
`cfb_sram_512x32` drives its macro's clk0 through its own `cfb_clock_gate`, whose enable is the select that drives
csb0 and whose test enable is `scan_en`. The select registers load on every edge of the free clock, so each macro
takes a clock edge only when it is selected: 0.109 to 0.116 of the edges in the workload (`make gate_activity`). In
the layout a bank's two gates stand where release 1.1's SRAM leaf buffer stood, at the mouth of the pair's channel,
fed from the tree point that gives the `sram_read` offset. The capture registers load only on the edges after a
read, so the ports show the values that release 1.1 shows on every cycle of the testbench.
Every figure below comes from run signoff-8, `make signoff SIGNOFF_CORES=8` on a clean clone of commit ddc1841 beside
the locked files, and the release run from `signoff run signoff/amakihi_cfb.toml --release` on the same build at commit
0be5fe3, which adds the hand-off views that run wrote.

| Target | Limit | Release 1.2 (signoff-8) | Release 1.1 (signoff-6) |
|---|---|---|---|
| Whole sign-off (`signoff run signoff/amakihi_cfb.toml`) | SIGNOFF PASS | SIGNOFF FAIL on rebuilt alone (views of release 1.1 then committed), 30 passed | SIGNOFF OPEN: 29 passed; goals (power) and rebuilt open |
| Release bars (`--release`) | SIGNOFF PASS | SIGNOFF PASS, 32 checks passed, rebuilt and record among them (release-1.2) | SIGNOFF FAIL: goals (power), 31 passed |
| Workload power (goal since release 1.1) | at most 245 mW | 220.8 mW: clock 47.6, sequential 46.4, combinational 46.4, SRAMs 80.4 (estimate) | 255.9 mW: 46.9, 46.7, 46.2, 116.1 |
| clk_core period, 104 MHz | 9.615 ns | setup slack +0.131 ns, hold +0.109 ns, all modes and corners | +0.146 ns, +0.114 ns |
| Clock slew at the registers, tt (sign-off clocks check) | at most 150 ps | met | met |
| Die area (outline goal) | at most 9,371,000 um2 | 9,370,148 um2 | 9,370,148 um2 |
| Slots dropped, slot cycles, cavity loop latency | 0, at most 2.0, at most 300 ns | 0, 2.000, 199.6 ns | 0, 2.000, 199.6 ns |
| Cavity multiplies a sample | at most 80 | 80 | 80 |
| IR drop, static | at most 3% | 0.41% (7.29 mV, release-1.2) | 0.39% |
| Cells | locked limit 180,000 | 68,766 synthesized | 68,901 |
| clk_core insertion at ss, every sink (own check) | at most 4.0 ns | 3.929 ns | 3.891 ns |
| clk_core skew without offsets (own check) | at most 0.6 ns | 0.523 ns | 0.487 ns |
| clk_bx / clk_cav insertion, skew (own check) | 3.5 ns, 0.5 ns | 2.172 / 1.826 ns, 0.135 / 0.160 ns | 2.313 / 1.750 ns, 0.177 / 0.159 ns |
| `sram_read` offsets at ss, taken at the SRAM gates' outputs (own check) | 0.30 +/- 0.15 ns | 0.206 to 0.349 ns | 0.173 to 0.410 ns |
| Capture after the gated clk0, ss and ff (own check) | at most 0.7 ns | 0.383 ns at ss, 0.150 ns at ff | 0.491 ns |
| Hold buffers (own check) | under 2% of cell area | 1.008% | 1.110% |
| Utilization (own check) | 55% +/- 2.5 | 53.95% placed, 54.33% routed | 53.93%, 54.39% |
| Coverage | 90% lines and branches | 99.8% lines, 99.8% branches | 99.8%, 99.8% |
| Mutants caught | 85% of 30, 70% of 20 in control | 90% and 95% by the testbench alone, which binds at a release (release-1.2); survivors listed below | 93.3% and 95% (90% and 95% by the testbench alone) |
| Equivalence, routed netlist against the synthesized one (sign-off equiv check) | full proof | proved | proved |
| Equivalence, routed netlist against the RTL (`make equivalence`) | full proof | proved: synthesized against the RTL and routed against it, 35,312 of 35,312 points, none open (CI dry run on 77e2b49) | proved in two steps |
| Scan shift through all 18 chains (own check) | every chain | 18 passed, 0 failed | 18 of 18 |
| SRAM clock check: passed clk0 edges against the accesses the traffic calls for (own check) | equal in every compared span | 12 of 12 runs | |
| Gated stages against release 1.0 (own check) | no mismatch | 0 mismatches in the workload and apply runs | 0 |
| DRC, LVS, antennas | clean | clean (SRAMs black boxes, density unchecked) | clean |
| Faults: capture registers on the access enable; selects behind the access gate; an SRAM gate held open | each fails its test | each fails (sign-off faults check, 3 of 3) | 1 of 1 |

Open, and not failing any check:

- The SRAM clock check reads each macro's clk0, which a sign-off testbench may not reach (the design check rejects a
  `bind` or a path into the design). It therefore runs as `make check_sram_clock` over the testbench's twelve runs, in
  CI and in `make signoff`, and again as an extra bench that the sign-off coverage and mutant checks count, but not as
  part of the sign-off bench that binds at a release. Its two faults run through that own check. Spans of traffic that
  a core reset cuts short are not compared, and in three runs (saturate, reset_full and part of commands) the banks
  are compared only through their sums.
- Mutants that survive the sign-off mutant check (the bars pass): the CORDIC gate's enable stuck at 1 and the first tilt
  product's stage flag `product_load` never reset. Both change nothing at the ports; new RTL assertions
  (`cordic_edges_per_turn`, `flags_set_through_reset`) fail on each in the testbench, but the mutant runs simulate the
  RTL without assertions (reasons in signoff/amakihi_cfb.toml). The drive reader's `drained` stuck at 1 is now caught at
  the ports by tb/drive_restart_tb.sv.
- The directed bench (tb/amakihi_cfb_directed_tb.sv) trips no assertion any more when every register starts from a
  random value, but 7 of 24 such runs (seeds 1 to 12 of both tests) still fail: the bench reads a response word on the
  first clk_core edge, before reset has acted, and in cavity_gaps the drive words drift, most likely because a reset
  that starts low gives the simulator no falling edge, so registers with an asynchronous reset keep their random value.
  The file is locked. The sign-off runs start from a known value, where it passes.
- The sign-off rtl check is not a full proof: some compare points in the turn filter's tap products rest on 20,000
  random cycles. `make equivalence` proves the routed netlist against the RTL in two steps.
- Two register values differ from release 1.0 (release 1.1's cases): the cavity FIFO entry at the write pointer's
  clear edge, and the capture and hold registers on edges where the SRAM model drives unknown data.
- The SRAM model is typical only, so SRAM paths, power and IR drop are estimates; DRC and LVS treat the SRAMs as black
  boxes, and metal density was not checked.
- The plan's size of about 90,000 cells is not reached.

See [runs/17_sram_clock_gating.rst](runs/17_sram_clock_gating.rst) for the first layouts with the SRAM gates and
[runs/18_release_1_2.rst](runs/18_release_1_2.rst) for the whole run and the release run. Release 1.1's records are in
[runs/15_release_1_1.rst](runs/15_release_1_1.rst), and its table stays in the README of commit c358fb3.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks, the own checks that need only the RTL
(drain rule, loop latency, gate activity and SRAM clock) with their failures on bad inputs, synthesis, the layout through routing,
the ECO and fill, the early sign-off run on the placed layout, the sign-off command's placement, macro, grid, routing and
slack checks on the placed and routed layouts, the floorplan and scan check with its failure on bad layouts, and the
equivalence of the routed netlist with the RTL. A step fails on anything that signoff/pending does not list, and every
step runs even after one has failed.

| Target | Does |
|---|---|
| `make bench` | the twelve testbench runs on the RTL, and `make bench-coverage` their line and branch coverage; the sign-off coverage and mutant checks also run the directed bench, the drive restart bench and the twelve runs with the SRAM clock check |
| `make synth` | synthesis to build/amakihi_cfb/synth.v |
| `make place`, `make routed`, `make final` | the layout to detailed placement, to the routed and filled DEF, and to the GDS and picture |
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
- [Design review](doc/design_review.rst): findings R1 to R10, S1 to S5, G1, G2, M1 and M2, with the test or run that covers each
- [Integration](doc/integration.rst): hand-off views, pins, clocking, power and test
- [Runs](runs/): the table of runs, a record of each run that decided something, and runs/signoff.csv
