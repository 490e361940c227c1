Second whole sign-off run
=========================

Run ``signoff-2``, commit f84c044 (layout and RTL as at e9194b4),
``make signoff SIGNOFF_CORES=8`` in a clean clone: synthesis, the layout to
GDS, the whole sign-off run with ``--record`` and the own checks. The sign-off
run itself took 37 minutes (DRC alone 2,217 s).

The verdict was SIGNOFF PASS: 28 checks passed in both modes at ss, tt and
ff; lock, frozen, rebuilt, levels, faults and record were not applicable (the
clean clone holds no copy of the locked limits to compare, and the lock check
passes in the working tree). All six own checks passed.

::

   PASS  bench        15 of 15 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  slack        45 of 45 items passed
   PASS  power        5 of 5 items passed
   PASS  ir           2 of 2 items passed
   PASS  constrained  19 of 19 items passed
   PASS  mutants      2 of 2 items passed
   PASS  lvs          10 of 10 items passed, 1149 s
   PASS  drc          3 of 3 items passed, 2217 s
   SIGNOFF PASS amakihi_cfb: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Own checks (``make checks``)::

   PASS insertion:clk_core: 3.832 ns (limit 4.00)
   PASS skew:clk_core: 0.449 ns among sinks without an offset (limit 0.60)
   PASS insertion:clk_bx: 1.881 ns, skew 0.030 ns; clk_cav: 1.772 ns, skew 0.037 ns
   sram_read offsets at ss: 0.197 to 0.393 ns (planned 0.30 +/- 0.15); latest capture 0.467 ns after clk0 (limit 0.70)
   PASS area: 4068 um2 of hold buffers, 0.402% of the standard-cell area (limit 2.0%)
   PASS utilization: 54.15% of the core placed, 54.61% routed; die 1.001:1
   checks: 6 passed, 0 failed

What the run notes and leaves open (none of it fails a check):

* Four mutants survive (the mutant bars pass): the error receiver's
  ``increment[1]`` stuck at 0; the count reset synchroniser's stages never
  reset; the turn filter's ``tap`` never reset; the drive reader's
  ``drained`` stuck at 1 in its drain state. Each needs a sharper test.
* Equivalence is not a full proof: 284 of 46,129 compare points, in the turn
  filter's tap products, rest on 20,000 random cycles. Scan outputs are not
  compared, and only with scan_en and scan_mode at 0.
* SRAM timing, power and IR drop are estimates from a typical-only model.
* DRC and LVS treat the SRAMs as black boxes; metal density was not checked.
* IR drop is static, with ideal supplies at the 224 points of the grid's
  sources.

Main figures, as recorded in runs/signoff.csv:

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-1
     - signoff-2
   * - setup slack (all modes and corners)
     - -0.037 ns
     - +0.292 ns
   * - hold slack
     - +0.042 ns
     - +0.071 ns
   * - power (workload, tt)
     - not measured
     - 288.9 mW
   * - cell area
     - 1,011,850 um2
     - 1,012,120 um2
   * - wire length
     - 5.07 m
     - 5.07 m
   * - synthesized cells
     - 72,324
     - 72,324
