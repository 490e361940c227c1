Release 1.0: third whole sign-off run and the release run
=========================================================

Run ``signoff-3`` is ``make signoff SIGNOFF_CORES=8`` on a clean clone of
commit 2becc18, placed beside the locked limits so that the lock check runs:
synthesis, the layout to GDS, the hand-off views, the whole sign-off run with
``--record``, and the own checks. Its layout is the same file as route-8's
(final.def byte for byte), since the flow repeats exactly at 8 threads. The
sign-off run took 81 minutes, 4,855 s of it in DRC, which shared the machine
with a CI run. Run ``release-1.0`` is ``signoff run signoff/amakihi_cfb.toml
--release`` on the same build, after it.

signoff-3 ended in SIGNOFF PASS with signoff/pending empty and no tb/pending. The
lock check passed, so the locked limits, the outline goal of at most
9,371,000 um2 of die among them, are the specification's. All six own checks
passed.

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      13 of 13 items passed, 2 s
   PASS  bench        17 of 17 items passed, 83 s
   PASS  coverage     5 of 5 items passed, 115 s
   PASS  gatesim      24 of 24 items passed, 789 s
   PASS  slack        45 of 45 items passed, 1017 s
   PASS  mutants      2 of 2 items passed, 1098 s
   PASS  rtl          7 of 7 items passed, 1334 s
   PASS  constrained  19 of 19 items passed, 1442 s
   PASS  ir           2 of 2 items passed, 1539 s
   PASS  lvs          10 of 10 items passed, 2297 s
   PASS  drc          3 of 3 items passed, 4855 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS amakihi_cfb: 30 passed; not applicable: frozen, levels, faults, record

The record check reads N/A because ``--record`` wrote the figures to
runs/signoff.csv instead of comparing them. The release run, with the
release bars, also ended in SIGNOFF PASS, and its record check found the main
figures within 2% of the ones just recorded::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      13 of 13 items passed, 2 s
   PASS  bench        17 of 17 items passed, 58 s
   PASS  slack        45 of 45 items passed, 1046 s
   PASS  mutants      2 of 2 items passed, 1108 s
   PASS  lvs          10 of 10 items passed, 2438 s
   PASS  drc          3 of 3 items passed, 4817 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS amakihi_cfb: 31 passed; not applicable: frozen, levels, faults

Own checks (``make checks``)::

   PASS insertion:clk_core: 3.832 ns at u_loop.matrix_lane[3].coefficient[4]$_DFF_P_/CLK (limit 4.00)
   PASS skew:clk_core: 0.449 ns among sinks without an offset (limit 0.60)
   PASS insertion:clk_bx: 1.881 ns; clk_cav: 1.772 ns; skew 0.030 and 0.037 ns
   PASS offset: 0.201 to 0.393 ns from clk0 to the mean of each bank's capture registers (planned 0.30 +/- 0.15)
   PASS capture_after:3:high: latest capture register 0.467 ns after clk0 at ss (limit 0.70)
   PASS area: 3611 um2 of hold buffers, 0.357% of the standard-cell area (limit 2.0%)
   PASS utilization: 54.15% of the core placed, 54.61% routed; die 1.001:1
   PASS chain 0 to 17: 818 or 819, 1243 and 706 flip-flops, each pattern out after exactly that many edges
   checks: 6 passed, 0 failed

The hand-off views were built by ``make handoff`` in the same run, and the
rebuilt check found the LEF, the six Liberty models and the six SDCs equal to
the committed ones (all thirteen byte for byte). ``make time_views`` then read
the committed views alone and timed the ports::

   time_views: func.ss inputs  setup worst slack   0.871 ns at cmd_valid
   time_views: func.ss inputs  hold  worst slack   0.441 ns at cav_i[39]
   time_views: func.ss outputs setup worst slack   0.690 ns at rsp_data[19]
   time_views: func.ss outputs hold  worst slack   1.686 ns at scan_out[10]
   time_views: func.ff inputs  hold  worst slack   0.306 ns at scan_in[10]
   time_views: func.ff outputs hold  worst slack   0.442 ns at drv_i[22]
   time_views: shift.ss inputs  setup worst slack   4.813 ns at rst_core_n
   time_views: shift.ff outputs hold  worst slack   0.346 ns at drv_i[22]
   time_views: every port of both modes met at ss tt ff

``make time_views_bad`` set one input budget to 30 ns and failed as it must
(``time_views: bad.func.ss FAILED with 69 failures``).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-2
     - signoff-3
   * - verdict
     - SIGNOFF PASS, 28 checks, lock N/A
     - SIGNOFF PASS, 30 checks, lock and rebuilt included
   * - setup slack, all modes and corners
     - +0.292 ns
     - +0.242 ns
   * - hold slack
     - +0.071 ns
     - +0.029 ns
   * - scan_en
     - held constant in both modes
     - timed in shift, worst setup +21.4 ns at ss, hold +0.857 ns at ff
   * - exceptions, excepted endpoints, timed endpoints
     - 24, 8,266, 75,016
     - 23, 8,266, 90,062
   * - mutants caught
     - 26 of 30, 19 of 20
     - 29 of 30, 20 of 20
   * - branch coverage
     - 99.3%
     - 99.8%
   * - hold buffers
     - 0.402% of the cell area
     - 0.357%
   * - clk_core insertion at ss (own check)
     - 3.832 ns
     - 3.832 ns
   * - power, IR drop
     - 288.9 mW, 0.48%
     - 288.9 mW, 0.48%
   * - die area
     - 9,370,148 um2
     - 9,370,148 um2, goal at most 9,371,000

Setup and hold fell because the ECO no longer pads from the router's aimed
timing (runs/09). The timed endpoints rose by the 15,046 SE pins that
scan_en now reaches in the shift mode.

Not checked, or estimated
-------------------------

* SRAM timing, power and IR drop are estimates, from a typical-only model.
* DRC and LVS treat the SRAMs as black boxes, and metal density was not
  checked.
* The sign-off command's rtl check settles 364 of 46,129 compare points on
  20,000 random cycles; the project's equivalence check proves all 973 of its
  compare points (runs/08).
* One mutant survives, the drive reader's ``drained`` stuck at 1
  (specification, Crossings).
* IR drop is static, with ideal supplies at the 224 feed points.
* The project's clock schedule check times the tt corner on the ss
  extraction; its tt figures are not used anywhere.
