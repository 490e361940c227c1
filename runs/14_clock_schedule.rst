Clock schedule on sign-off's extraction (route-13, route-14)
=============================================================

Run signoff-5 left the clock schedule check open: the latest clk_core sink at
4.055 ns against 4.0 ns, and the ``sram_read`` offsets of two bank halves just
outside 0.30 +/- 0.15 ns. Both runs below build the whole layout with
``make routed`` from a clean build folder, at 8 threads.

Cause
-----

Run route-13 is commit b73b811. Its ECO ended at +0.083 ns of setup and
+0.098 ns of hold, and the clock schedule check, which reads the SPEF that the
ECO writes, failed again::

   FAIL insertion:clk_core: 4.051 ns at u_loop.pi_lane[2].output_lane[0].value[10]$_DFF_P_/CLK (limit 4.00)
   FAIL offset:3:low: 0.086 ns from clk0 to the mean of 32 capture registers (planned 0.30 +/- 0.15)

The clock plan after detailed routing had aimed every region at 3.803 ns at the
leaf outputs, on parasitics from OpenROAD's extractor, and the ECO's own
timing put the whole tree about 0.15 ns later. The ECO extracted in the
router, whose extraction of the same wires is heavier: the net of the first
trunk buffer reads 0.378 pF there against 0.324 pF from OpenROAD's extractor
with the same calibre rules, and most trunk and leg nets read 10 to 25% more.
Sign-off extracts with OpenROAD. The same route-13 DEF, extracted as sign-off
extracts it, gives:

.. list-table::
   :header-rows: 1

   * - route-13, clock schedule check at ss
     - ECO's SPEF (router)
     - OpenROAD's extraction
   * - clk_core insertion, latest sink
     - 4.051 ns
     - 3.891 ns
   * - clk_core skew without offsets
     - 0.540 ns
     - 0.486 ns
   * - bank 3 offsets, high and low half
     - 0.228, 0.086 ns
     - 0.165, 0.027 ns

``signoff run signoff/amakihi_cfb.toml --only slack`` on route-13 gave setup
+0.145 ns and hold +0.073 ns.

The insertion miss came from the extraction. The offset miss did not: the ECO
fed bank 3 again in its second round, by the mean of both halves, and its two
halves stand 0.14 ns apart, so the low half fell out while the mean moved in.

Fix
---

Commit 874aaed has the ECO write its SPEF at each corner with OpenROAD's
extractor (flow/extract.tcl), so the ECO, the clock plan, the clock schedule
check and sign-off all read the same parasitics. The ECO now judges a bank by
its worse half and checks the feeds again in every round after the first,
refeeding a bank whose worse half lies more than 0.11 ns off the offset.

Run route-14 is commit 874aaed::

   eco: round 1, setup slack 0.114 ns, hold slack 0.114 ns, limits missed
   eco: bank 3 offsets 0.410 and 0.318 ns, no nearer feed
   eco: bank 5 offsets 0.203 and 0.172 ns, no nearer feed
   eco: round 3, setup slack 0.114 ns, hold slack 0.114 ns, limits met
   eco: nothing to mend

.. list-table::
   :header-rows: 1

   * - Clock schedule check, ss
     - signoff-5 (0098bd9)
     - route-14 (874aaed)
   * - clk_core insertion
     - 4.055 ns
     - 3.891 ns
   * - clk_core skew without offsets
     - 0.514 ns
     - 0.487 ns
   * - ``sram_read`` offsets
     - 0.149 to 0.464 ns
     - 0.173 to 0.410 ns
   * - clk_bx, clk_cav insertion
     - 2.248, 2.032 ns
     - 2.313, 1.750 ns
   * - clk_bx, clk_cav skew
     - 0.164, 0.148 ns
     - 0.177, 0.159 ns

The check passed at ss, tt and ff, and ``make checks`` passed all nine own
checks on route-14. Setup and hold in that row are the ECO's; the sign-off
figures of this layout come from the whole run that follows it.

The netlist of both runs differs from signoff-5's, since 85d292e packs the
stage arrays, so the two layouts are not the same file.
