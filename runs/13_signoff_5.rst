Whole sign-off run of the gated design (signoff-5)
==================================================

Run signoff-5 is ``make signoff SIGNOFF_CORES=8`` on a clean clone of commit
0098bd9 beside the locked files: synthesis, the layout to GDS, ``make
handoff``, the whole sign-off run with ``--record``, and the project's own
checks. It is the first whole run with the clock gates of release 1.1
(specification, Clock gating). The run before it, route-12 on commit 6d5f41b,
was stopped after the layout (runs/12).

Verdict
-------

.. code-block:: text

   ERROR rtl          0 of 1 items passed, 208 s
           error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2; read_verilog: yosys exited with 1: rtl/cfb_cavity_crossing.sv:192: ERROR: syntax error, unexpected TOK_PROPERTY
   OPEN  goals        5 of 6 items passed, 0 s
           fail power_mw: 257.37 (at most 245)
   OPEN  rebuilt      0 of 13 items passed, 4 s
   PASS  slack        45 of 45 items passed, 1019 s
   PASS  clocks       22 of 22 items passed, 1591 s
   PASS  drc          3 of 3 items passed, 5166 s
   PASS  faults       1 of 1 items passed, 91 s
   SIGNOFF FAIL amakihi_cfb (not signed off): 28 passed; failed: rtl; open: rebuilt, goals; not applicable: frozen, levels, record

Every check but one passed or stood on the pending list. The rtl check failed
because it could not read the RTL: arrays that the gated stages write from
one block per stage read as memories (``$mem_v2``) that its reader could not
map, and its second reader does not take the assertions. Commit 85d292e
declares those arrays packed, which changes no logic. With that RTL, ``signoff run signoff/amakihi_cfb.toml --only rtl`` on the signoff-5 layout passed, with 354 of 46,261 compare points on 20,000 random cycles, as in release 1.0 (364). The fault that
gives every bank's capture registers the access enable failed the testbench,
as it must. The project's own checks passed 8 of 9. The rows of signoff/pending that stood open are the power goal,
the rebuilt check of the hand-off views, which are still release 1.0's, and
the project's clock schedule check.

.. code-block:: text

   FAIL insertion:clk_core: 4.055 ns at u_drive_out.memory[499]$_DFF_P_/CLK (limit 4.00)
   FAIL offset:0:low: 0.464 ns from clk0 to the mean of 32 capture registers (planned 0.30 +/- 0.15)
   FAIL offset:2:high: 0.149 ns from clk0 to the mean of 32 capture registers (planned 0.30 +/- 0.15)
   checks: failed: check_clock_schedule
   checks: 8 passed, 1 failed

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (signoff-3)
     - signoff-5
   * - setup slack, ss (all modes)
     - +0.242 ns
     - +0.153 ns
   * - hold slack, ff (all modes)
     - +0.029 ns
     - +0.105 ns
   * - synthesized cells
     - 72,324
     - 69,923
   * - IR drop
     - 0.48%
     - 0.41%
   * - clk_core insertion at ss (own check)
     - 3.832 ns
     - 4.055 ns
   * - clk_core skew without offsets
     - 0.449 ns
     - 0.514 ns
   * - ``sram_read`` offsets at ss
     - 0.201 to 0.393 ns
     - 0.149 to 0.464 ns
   * - latest capture after clk0, ss
     - 0.467 ns
     - 0.583 ns
   * - clk_bx and clk_cav insertion
     - 1.881, 1.772 ns
     - 2.248, 2.032 ns
   * - hold buffers
     - 0.357%
     - 1.153%
   * - coverage, lines and branches
     - 99.8%, 99.8%
     - 99.8%, 99.8%
   * - mutants caught, all and control
     - 29 of 30, 20 of 20
     - 90%, 85%

Power by part
-------------

.. list-table:: Workload power (sign-off power check; SRAMs estimated)
   :header-rows: 1

   * - Part
     - Release 1.0 (signoff-3)
     - signoff-5
   * - clock
     - 45.6 mW
     - 47.3 mW
   * - sequential
     - 79.9 mW
     - 46.5 mW
   * - combinational
     - 47.3 mW
     - 47.5 mW
   * - macro
     - 116.1 mW
     - 116.1 mW
   * - total
     - 288.9 mW
     - 257.4 mW

Of the instance power, the 1,917 gate instances take 6.9 mW, the 736 leaf
buffers 13.5 mW (25.7 mW for 1,265 in release 1.0), the branch, region and
trunk buffers 23.6 mW (17.1 mW) and the flip-flops 47.3 mW (80.3 mW).

Mutants
-------

The bars pass, with six survivors: the drive reader's ``drained`` stuck at 1,
known from release 1.0; the cavity FIFO's ``capture_valid`` stuck at 1 in an
entry's gate enable, which writes a sample into the entry that the next write
takes and the reader never reads; the CORDIC gate's enable stuck at 1; the
command port's memory request condition stuck at 1; ``words_left`` never
reset; and the first tilt product's stage flag never reset. The command reports
that it could not try the survivors for equivalence, since the design holds a
cell that its prover cannot model. The last four have no better test yet.

Not checked
-----------

The release bars (``--release``) were not run, and the hand-off views of this
layout were built but not committed. The equivalence of the routed netlist was
proved on the same layout outside the run, by the two-step proof that commit
1a5b606 adds to ``make equivalence`` (42 s and 4 s, 1,579 and 35,270 compare
points, none open). The SRAM paths, power and IR drop rest on the
typical-only SRAM model, and DRC and LVS treat the SRAMs as black boxes.
