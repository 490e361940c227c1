Release 1.1: whole sign-off run and the release run (signoff-6, release-1.1)
=============================================================================

Run signoff-6 is ``make signoff SIGNOFF_CORES=8`` on a clean clone of commit
0558425 beside the locked files: synthesis, the layout to GDS, ``make
handoff``, the whole sign-off run with ``--record``, and the own checks. Its
layout is route-14's with the flow of 874aaed (runs/14). The sign-off run
took about 35 minutes, DRC the longest check.

Run release-1.1 is ``signoff run signoff/amakihi_cfb.toml --release`` on the
same build, after ``make handoff_save`` had copied the views of that layout
into handoff/ and commit 5ad2aa0 had committed them with the recorded figures
and without the rebuilt row of signoff/pending.

Verdict
-------

signoff-6 ended in SIGNOFF OPEN, with 29 checks passed and two open, both on
the pending list: the rebuilt check, since the committed views were still
release 1.0's, and the power goal.

.. code-block:: text

   PASS  slack        45 of 45 items passed, 441 s
   PASS  gatesim      24 of 24 items passed, 612 s
   PASS  rtl          7 of 7 items passed, 638 s
   PASS  power        5 of 5 items passed, 655 s
   PASS  mutants      2 of 2 items passed, 713 s
   PASS  clocks       22 of 22 items passed, 786 s
   PASS  lvs          10 of 10 items passed, 1031 s
   PASS  drc          3 of 3 items passed, 2026 s
   OPEN  goals        5 of 6 items passed, 0 s
           fail power_mw: 255.9 (at most 245)
   PASS  faults       1 of 1 items passed, 47 s
   SIGNOFF OPEN amakihi_cfb (not signed off): 29 passed; open: rebuilt, goals; not applicable: frozen, levels, record

The own checks passed, nine of nine::

   PASS insertion:clk_core: 3.891 ns at u_command.u_status.g_counter[0].u_counter.count[4]$_DFF_PP0_/CLK (limit 4.00)
   PASS skew:clk_core: 0.487 ns among sinks without an offset (limit 0.60)
   PASS area: 11007 um2 of hold buffers, 1.110% of the standard-cell area (limit 2.0%)
   checks: 9 passed, 0 failed

The release run:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 1 s
   PASS  rebuilt      13 of 13 items passed, 2 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 15 s
   PASS  bench        17 of 17 items passed, 44 s
   PASS  structure    7 of 7 items passed, 46 s
   PASS  coverage     5 of 5 items passed, 156 s
   PASS  equiv        6 of 6 items passed, 203 s
   PASS  crossings    12 of 12 items passed, 226 s
   PASS  placement    4 of 4 items passed, 420 s
   PASS  antenna      1 of 1 items passed, 513 s
   PASS  grid         7 of 7 items passed, 534 s
   PASS  parasitics   3 of 3 items passed, 583 s
   PASS  electrical   19 of 19 items passed, 584 s
   PASS  corners      12 of 12 items passed, 590 s
   PASS  slack        45 of 45 items passed, 591 s
   PASS  macros       7 of 7 items passed, 624 s
   PASS  gatesim      24 of 24 items passed, 724 s
   PASS  power        5 of 5 items passed, 748 s
   PASS  rtl          7 of 7 items passed, 761 s
   PASS  mutants      2 of 2 items passed, 847 s
   PASS  clocks       22 of 22 items passed, 931 s
   PASS  exceptions   3 of 3 items passed, 931 s
   PASS  constrained  19 of 19 items passed, 931 s
   PASS  sdc          24 of 24 items passed, 931 s
   PASS  ir           2 of 2 items passed, 988 s
   PASS  lvs          10 of 10 items passed, 1322 s
   PASS  routing      6 of 6 items passed, 1334 s
   PASS  drc          3 of 3 items passed, 2261 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   FAIL  goals        5 of 6 items passed, 0 s
           fail power_mw: 255.9 (at most 245) [open: power goal of release 1.1, missed after three attempts ...]
   PASS  faults       1 of 1 items passed, 40 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF FAIL amakihi_cfb (not signed off): 31 passed; failed: goals; not applicable: frozen, levels

The release bars take no pending row, so the power goal, which signoff/pending
lists, fails there: release-1.1 ended in SIGNOFF FAIL with 31 checks passed,
the rebuilt check among them (the committed views equal the built ones), and
the record check found the recorded figures again. Release 1.1 is therefore not
signed off.

After the release run, ``make handoff`` rebuilt the views and ``make
handoff_save`` left handoff/ unchanged. ``make time_views`` then timed every
port from the committed views alone::

   time_views: func.ss inputs  setup worst slack   0.745 ns at cmd_valid
   time_views: func.ss outputs setup worst slack   1.624 ns at rsp_data[29]
   time_views: func.ff inputs  hold  worst slack   0.383 ns at scan_in[6]
   time_views: func.ff outputs hold  worst slack   0.319 ns at drv_q[16]
   time_views: shift.ff outputs hold  worst slack   0.232 ns at scan_out[14]
   time_views: every port of both modes met at ss tt ff

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (signoff-3)
     - signoff-5 (0098bd9)
     - Release 1.1 (signoff-6)
   * - setup slack, ss (all modes)
     - +0.242 ns
     - +0.153 ns
     - +0.146 ns
   * - hold slack, ff (all modes)
     - +0.029 ns
     - +0.105 ns
     - +0.114 ns
   * - synthesized cells
     - 72,324
     - 69,923
     - 68,901
   * - workload power
     - 288.9 mW
     - 257.4 mW
     - 255.9 mW
   * - IR drop
     - 0.48%
     - 0.41%
     - 0.39%
   * - clk_core insertion at ss (own check)
     - 3.832 ns
     - 4.055 ns
     - 3.891 ns
   * - clk_core skew without offsets
     - 0.449 ns
     - 0.514 ns
     - 0.487 ns
   * - ``sram_read`` offsets at ss
     - 0.201 to 0.393 ns
     - 0.149 to 0.464 ns
     - 0.173 to 0.410 ns
   * - latest capture after clk0, ss
     - 0.467 ns
     - 0.583 ns
     - 0.491 ns
   * - clk_bx and clk_cav insertion
     - 1.881, 1.772 ns
     - 2.248, 2.032 ns
     - 2.313, 1.750 ns
   * - hold buffers
     - 0.357%
     - 1.153%
     - 1.110%
   * - mutants caught, all and control
     - 29 of 30, 20 of 20
     - 90%, 85%
     - 93.3%, 95% (90%, 95% by the testbench alone)

The power by part, from the sign-off power check at tt on the workload: clock
46.9 mW, sequential 46.7 mW, combinational 46.2 mW and the SRAMs 116.1 mW
(estimate), against 45.6, 79.9, 47.3 and 116.1 mW in release 1.0. The gate
clones are 1,647 beside the 196 gates, at most 8 registers behind one.

Not checked
-----------

The SRAM paths, power and IR drop rest on the typical-only SRAM model, and DRC
and LVS treat the SRAMs as black boxes; metal density was not checked. The
rtl check's proof leaves 282 of 46,267 compare points to 20,000 random cycles.
