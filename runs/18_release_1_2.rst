Release 1.2 (signoff-8 and release-1.2)
=======================================

Release 1.2 gates each SRAM's clk0 on its own select (specification, SRAM
gates). Run signoff-8 is ``make signoff SIGNOFF_CORES=8`` on a clean clone of
commit ddc1841 beside the locked files: synthesis, the layout to GDS, the
hand-off views, the whole sign-off run with ``--record`` and the project's own
checks. ``make handoff_save`` then copied the views into handoff/, and commit
0be5fe3 holds them with runs/signoff.csv and the layout picture. Run
release-1.2 is ``signoff run signoff/amakihi_cfb.toml --release -j 8`` on the
same build at commit 0be5fe3, followed by ``make handoff``.

Layout
------

The layout is route-17's (runs/17) with one net rerouted. Run signoff-7, a
whole ``make signoff`` on a clean clone of commit 89701d7, failed on rebuilt
and on DRC alone (29 checks passed). DRC found one met3 hole
of 0.09 um2 (rule m3.7, 0.2 um2) inside a loop that the router left in one
net's wires. The finish stage now reads its DEF as the GDS stage does, finds
holes below the m1.7 to m4.7 areas and reroutes the nets around them:

.. code-block:: text

   finish: hole met3 0.0915 um2 at (1163.727, 1393.000) nets net13897
   finish: round 0, 1 nets around small holes
   finish: round 1, 0 nets around small holes

Sign-off
--------

.. code-block:: text

   PASS  bench        17 of 17 items passed, 61 s
   PASS  coverage     5 of 5 items passed, 238 s
   PASS  slack        42 of 42 items passed, 531 s
   PASS  power        5 of 5 items passed, 693 s
   PASS  gatesim      24 of 24 items passed, 708 s
   PASS  clocks       22 of 22 items passed, 894 s
   PASS  mutants      2 of 2 items passed, 1076 s
   PASS  drc          3 of 3 items passed, 2193 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       3 of 3 items passed, 89 s
   figures: ... power_mw=220.81 period_ns=9.615 setup_slack_ns=0.13054 hold_slack_ns=0.10857 ...
   SIGNOFF FAIL amakihi_cfb (not signed off): 30 passed; failed: rebuilt; not applicable: frozen, levels, record
   checks: 10 passed, 0 failed

Rebuilt failed because the committed views were still release 1.1's; every
other check passed. The own checks gave clk_core 3.929 ns at ss and a skew of
0.523 ns, ``sram_read`` offsets of 0.206 to 0.349 ns, the latest capture
0.383 ns after the gated clk0 at ss and 0.150 ns at ff, hold buffers 1.008% of
the cell area, utilization 53.95% placed and 54.33% routed, 18 of 18 scan
chains, 0 mismatches of the gated stages against release 1.0, and the SRAM
clock check in 12 of 12 runs.

Release run
-----------

.. code-block:: text

   PASS  rebuilt      13 of 13 items passed
   PASS  drc          3 of 3 items passed, 2749 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       3 of 3 items passed, 115 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS amakihi_cfb: 32 passed; not applicable: frozen, levels

The release bars take the testbench alone for mutants and coverage: 90% of
the draw over all modules and 95% in control logic, and 99.8% of lines and
branches. The workload power is 220.8 mW (clock 47.6, sequential 46.4,
combinational 46.4 and SRAMs 80.4 mW, the SRAMs estimated) and the static IR
drop 7.29 mV (0.41%). ``make handoff`` afterwards rebuilt all thirteen
committed views unchanged.

A CI dry run (``.ci/run`` with an empty environment and HOME) on commit
77e2b49, which adds only the CI's install of ``patch``, passed 10 of 10
steps; ``make equivalence`` proved the routed netlist against the RTL in two
steps with no point open.

Not checked: the SRAM clock check is not part of the sign-off bench (see the
specification, Gating checks), the SRAM model is typical only, DRC and LVS
treat the SRAMs as black boxes, and metal density was not checked.
