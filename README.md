# Amakihi-CFB

Amakihi-CFB is the crab-crossing angle feedback unit of a crab-cavity controller. For every bunch slot it measures
the head-tail tilt seen by two pickups, filters it over turns with a four-tap FIR whose history is held in fourteen
SRAMs, and corrects the phase setpoints of four crab cavities once a turn. Beside this bunch path, a cavity loop
decouples the I/Q of the four cavities through a complex 4x4 matrix on an array of 40 18x16 multipliers and closes a PI
regulator per cavity. The block is one flat level, `amakihi_cfb`, in sky130 with the sky130_fd_sc_hd cells and fourteen
sky130_sram_2kbyte_1rw1r_32x512_8 macros. It is clocked at 104 MHz (clk_core), 40.079 MHz (clk_bx) and 50.099 MHz
(clk_cav), and has 68,901 synthesized cells in release 1.1 (72,324 in release 1.0).

<img src="doc/images/layout.png" alt="Routed layout" width="400">

The picture is the layout of run signoff-6 (commit 0558425).

## Releases

| Release | Figures from commit | Verdict | Runs |
|---|---|---|---|
| 1.0 | 2becc18 (records in 09ade74; rebuild from fc9945b) | SIGNOFF PASS, 30 checks; release bars SIGNOFF PASS, 31 checks | signoff-3, release-1.0 |
| 1.1, clock gating | 0558425 (hand-off views and records in 5ad2aa0) | SIGNOFF OPEN, 29 checks passed, the power goal open (255.9 mW against 245); release bars SIGNOFF FAIL on the power goal alone, 31 checks passed (on 5ad2aa0). Not signed off | signoff-6, release-1.1 |

A release is named by its commit, since tags do not travel with the branch. To rebuild one, check out its commit in a
clean clone beside the locked limits and run `make signoff SIGNOFF_CORES=8`, which builds it from the RTL to GDS and the
hand-off views and runs the whole sign-off and the own checks. Release 1.0 is rebuilt that way from fc9945b, which has
2becc18's RTL, constraints and flow and the locked drain rule testbench added after it: that run gave SIGNOFF PASS
with release 1.0's figures (runs/16). 2becc18 itself gives the same figures but fails today's lock check, which holds
that later testbench. Release 1.0's records are in [runs/10_release_1_0.rst](runs/10_release_1_0.rst).

## Release 1.1

Release 1.1 adds clock gates for power, with every release 1.0 target held (specification, Clock gating). 196
`cfb_clock_gate` instances, each a kit sdlclkp_4 with `scan_en` as its test enable, hold 8,125 of the 15,092
flip-flops at 0.102 of their clock edges in the workload. The layout clones each gate into groups of at most 8
registers within 70 um, 1,843 gate instances in all, which stand in the place of leaf buffers of the clock tree. No
port shows a value that release 1.0 does not show on the same cycle, and no register does but in the two cases listed
below; `make check_stage_compare` shows it for the gated bunch path stages against release 1.0 on every edge of two
testbench runs. Every figure below comes from run signoff-6, `make signoff SIGNOFF_CORES=8` on a clean clone of commit
0558425 beside the locked files, and the release run from `signoff run signoff/amakihi_cfb.toml --release` on the same
build at commit 5ad2aa0, which adds the hand-off views that run wrote.

Release 1.1 is not signed off: it misses the power goal, which stands in signoff/pending. Every other target holds.

| Target | Limit | Release 1.1 (signoff-6) | Release 1.0 (signoff-3) |
|---|---|---|---|
| Whole sign-off (`signoff run signoff/amakihi_cfb.toml`) | SIGNOFF PASS | SIGNOFF OPEN: 29 passed; goals (power) open, and rebuilt open until the views of this layout were committed | SIGNOFF PASS, 30 checks |
| Release bars (`--release`) | SIGNOFF PASS | SIGNOFF FAIL: goals (power) failed, 31 passed, rebuilt and record among them | SIGNOFF PASS, 31 checks |
| Workload power (release 1.1 goal) | at most 245 mW | 255.9 mW, open: clock 46.9, sequential 46.7, combinational 46.2, SRAMs 116.1 (estimate) | 288.9 mW: 45.6, 79.9, 47.3, 116.1 |
| clk_core period, 104 MHz | 9.615 ns | setup slack +0.146 ns, hold +0.114 ns, all modes and corners | +0.242 ns, +0.029 ns |
| Clock slew at the registers, tt (sign-off clocks check) | at most 150 ps | met | met |
| Die area (outline goal) | at most 9,371,000 um2 | 9,370,148 um2 | 9,370,148 um2 |
| Slots dropped, slot cycles, cavity loop latency | 0, at most 2.0, at most 300 ns | 0, 2.000, 199.6 ns | 0, 2.000, 199.6 ns |
| Cavity multiplies a sample | at most 80 | 80 | 80 |
| IR drop, static | at most 3% | 0.39% (7.03 mV) | 0.48% |
| Cells | locked limit 180,000 | 68,901 synthesized | 72,324 |
| clk_core insertion at ss (own check) | at most 4.0 ns | 3.891 ns | 3.832 ns |
| clk_core skew without offsets (own check) | at most 0.6 ns | 0.487 ns | 0.449 ns |
| clk_bx / clk_cav insertion, skew (own check) | 3.5 ns, 0.5 ns | 2.313 / 1.750 ns, 0.177 / 0.159 ns | 1.881 / 1.772 ns, 0.030 / 0.037 ns |
| `sram_read` offsets at ss (own check) | 0.30 +/- 0.15 ns | 0.173 to 0.410 ns | 0.201 to 0.393 ns |
| Capture after the SRAMs' clk0 (own check) | at most 0.7 ns | 0.491 ns | 0.467 ns |
| Hold buffers (own check) | under 2% of cell area | 1.110% | 0.357% |
| Utilization (own check) | 55% +/- 2.5 | 53.93% placed, 54.39% routed | 54.15%, 54.61% |
| Coverage | 90% lines and branches | 99.8% lines, 99.8% branches | 99.8%, 99.8% |
| Mutants caught | 85% of 30, 70% of 20 in control | 93.3% and 95% with the directed bench; 90% and 95% by the testbench alone, which binds at a release | 29 of 30, 20 of 20 |
| Equivalence, routed netlist against the synthesized one (sign-off equiv check) | full proof | 15,092 registers, 147 outputs and 826 macro inputs proved | proved |
| Equivalence, routed netlist against the RTL (`make equivalence`) | full proof | proved in two steps, none open (CI run on 0558425) | 973 of 973 |
| Scan shift through all 18 chains (own check) | every chain | 18 passed, 0 failed | 18 of 18 |
| Gated stages against release 1.0 (own check) | no mismatch | 0 mismatches in the workload and apply runs | |
| DRC, LVS, antennas | clean | clean (SRAMs black boxes, density unchecked) | clean |
| Fault: capture registers on the access enable | fails the testbench | fails it (sign-off faults check) | |

Open:

- Listed in signoff/pending: the power goal, 255.9 mW against 245 mW, after three attempts (runs/12). The flip-flops
  that release 1.0 loads on every cycle (the cavity loop's operands, products and integrators, the turn filter's stages
  after the slot memory) keep about 47 mW, and the gate instances and the extra branch and region buffers that the
  clock slew limit needs take back about 7 mW. The best layout reached 250.0 mW with larger clones (run route-9), which
  missed the clock slew limit. The three attempts were the plan's groups, the bunch path's stages gated on the edge
  after a source loaded, and a trial on the turn filter, whose stages load on 0.61 to 0.70 of the edges.

Open, and not failing any check:

- Mutants that survive the sign-off mutant check (the bars pass): the drive reader's `drained` stuck at 1 (caught by
  the drain rule check, see release 1.0), the CORDIC gate's enable stuck at 1, and the first tilt product's stage flag
  `product_load` never reset. The last two change nothing at the ports: the CORDIC state that the extra edges load is
  set again at the start of every update before the setpoints read it, and the stage flag differs only on the first
  edges after a core reset, 510 cycles before the first slot enters the bunch path (reasons in
  signoff/amakihi_cfb.toml). The cavity FIFO's `capture_valid` mutant in an entry's gate enable, a survivor of
  signoff-5, is caught by the directed bench at the ports (tb/amakihi_cfb_directed_tb.sv), which the coverage and mutant
  checks run beside the testbench but which does not count at a release.
- The sign-off rtl check is not a full proof: 282 of 46,267 compare points in the turn filter's tap products rest on
  20,000 random cycles. `make equivalence` proves the routed netlist against the RTL in two steps, the synthesized
  netlist against the RTL and the routed one against it register by register with the gate clones allowed; on a
  changed netlist the second step ends without an answer rather than with a difference, which `make equivalence-bad`
  accepts as a failure.
- Two register values differ from release 1.0: the cavity FIFO no longer writes the sample of the write pointer's
  clear edge into the entry at the old pointer (before its first clear the pointer is unknown, and so were those
  gates' enables; the reader never reads that entry), and the capture and hold registers of a bank keep the last read
  data on edges where the SRAM model drives unknown data.
- The directed bench trips RTL assertions before its reset takes hold when every register starts from a random value
  (Verilator's `+verilator+rand+reset+2`); the sign-off runs start from a known value, where it passes.
- The SRAM model is typical only, so SRAM paths, power and IR drop are estimates; DRC and LVS treat the SRAMs as
  black boxes, and metal density was not checked.
- The plan's size of about 90,000 cells is not reached.

See [runs/12_clock_gating.rst](runs/12_clock_gating.rst) for the gated layouts, [runs/14_clock_schedule.rst](runs/14_clock_schedule.rst)
for the clock schedule on sign-off's extraction, and [runs/15_release_1_1.rst](runs/15_release_1_1.rst) for the whole run
and the release run.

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
| `make bench` | the twelve testbench runs on the RTL, and `make bench-coverage` their line and branch coverage; the sign-off coverage and mutant checks also run the directed bench's two runs |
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
