First whole sign-off run
========================

Run ``signoff-1``, commit b39c689, ``make signoff SIGNOFF_CORES=8`` in a clean
clone: synthesis, the layout to GDS, the whole sign-off run with
``--record`` and the own checks, in 54 minutes.

The verdict was SIGNOFF FAIL: 23 checks passed, and gatesim, power, ir, slack
and constrained failed. DRC and LVS of the merged GDS passed (the SRAMs are
black boxes and density was not checked), as did equivalence with the
synthesized netlist and with the RTL, crossings, structure, antennas, the
grid, electrical rules and the goals.

::

   FAIL  gatesim      9 of 20 items passed
         final/test=workload: BENCH FAIL, after: ERROR 78.228 ns: scan_out reads 00040
         synth/test=reset_bx: ERROR 42475.172 ns: ... no slot processed since the last count, SLOTS_PROCESSED reads 602
   ERROR power, ir    the workload test=workload fails on the final netlist
   FAIL  slack        setup/func/ss_100C_1v60: -0.036922 ns, cmd_valid to u_command.words[30]$_DFFE_PP0P_/D
   FAIL  constrained  crossings/func: clk_core to clk_bx: no bound on the paths to u_bx_reset.first_stage$_DFF_PN0_/SCE ...
   PASS  drc          3 of 3 items passed, 2534 s
   PASS  lvs          10 of 10 items passed, 1410 s

Causes and fixes:

* The bench required ``scan_out`` to read zero, which holds only for the RTL,
  since the netlist's chains drive it. Every netlist run failed at 78 ns, so
  there was no activity for power and IR drop either. The check was removed
  (7718f65).
* The reset_bx run compared its first count with a variable that was never
  initialised. The netlist runs start every variable at random, the RTL run
  at zero (4e967e9).
* The false path from ``scan_en`` into the clk_bx and clk_cav chains left
  1,949 crossing endpoints without a bound. The functional mode now holds
  ``scan_en`` at 0 by case analysis, and the flow frees it to repair hold
  along the chains (37343c9).
* The 37 ps setup miss is a command input path within the 4.3 ns input
  budget, one endpoint, whose place moves with each layout.

The own checks passed except the clock schedule check at ss, which read the
clk_core insertion at 4.837 ns against the cap of 4.0 ns. Skew (0.518 ns), the
``sram_read`` offsets (0.19 to 0.38 ns) and the R6 capture window (0.42 ns at
most) passed, as did hold-buffer area (0.806%), loop latency, the outline, the
reset X run and the shift through all 18 chains.

Main figures, as recorded in runs/signoff.csv:

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-1
   * - setup slack (all modes and corners)
     - -0.037 ns
   * - hold slack
     - +0.042 ns
   * - cell area
     - 1,011,850 um2
   * - core area
     - 9,307,500 um2
   * - wire length
     - 5.07 m
   * - synthesized cells
     - 72,324
