Release 1.5: CANCEL, the SRAM budget and the loop latency at every array
=========================================================================

Release 1.5 mends three faults of release 1.4 (review findings D1 to D3) and
is a new layout of the changed RTL and constraints, built by the whole flow
with release 1.4's floorplan, pin placement, power grid, clock schedule and
synthesis choices.

CANCEL behind an APPLY
----------------------

At 40 multipliers a ``CANCEL`` presented 0 to 2 cycles after an ``APPLY``'s
status word left the new matrix active with the old ``KP``. The active matrix
loads when the marked sample is taken, and the mark then moves through
``mark_stage`` to ``pi_switch``. Both, and each PI lane's ``shadow_select``,
were ANDed with ``~apply_cancel``, so the CANCEL removed the mark at every
stage. The loop now keeps every mark within five cycles of the PI switch
(all of them at 40), takes the PI gains with the marked sample into
``marked_kp`` and ``marked_ki`` so that a late switch never loads a ``KP``
written after the ``CANCEL``, and does not report a kept mark as switched.

``tb/apply_cancel_tb.sv`` runs 54 trials at each of 40 and 16 multipliers,
APPLY then CANCEL at every spacing from 0 to 8 cycles, with a ``KP`` of 3000
written right behind the ``CANCEL``:

.. list-table:: make check_apply_cancel, trial classes
   :header-rows: 1

   * - Loop
     - Array
     - Both new
     - Both old
     - New matrix, old PI
     - Failed
   * - release 1.4 (650299a)
     - 40
     - 39
     - 0
     - 0
     - 15
   * - release 1.4 (650299a)
     - 16
     - 6
     - 3
     - 18
     - 27
   * - release 1.5
     - 40
     - 54
     - 0
     - 0
     - 0
   * - release 1.5
     - 16
     - 33
     - 3
     - 18
     - 0

On release 1.4's loop every failing trial is a mark that was within five
cycles of its PI stage, for example:

.. code-block:: text

   FAIL array 40 spacing 0 trial 1 sample 3: new matrix with the old KP 20000 from the switch on, but switch +1, CANCEL +4 cycles from the APPLY at the loop, mark 2 cycles from its PI stage, must switch the PI group

A probe that kept the marks but let the PI switch read the shadow registers,
as before, failed the 6 trials at 16 whose mark was exactly five cycles out:
the ``KP`` written after the ``CANCEL`` reached cavity 0's drive. At 40 the
first such ``WRITE`` reaches the shadow 4 cycles after the ``CANCEL``, later
than any PI switch, so only 16 shows it. The probe was not kept. The bench
reads the loop's take, apply and cancel lines to place each mark, so it runs
on the RTL only; the sign-off's mutant check, which builds a flattened copy
without those names, could not take it as an extra bench.

SRAM budget at ss
-----------------

The constraints derated the SRAM by 0.90 early and 1.10 late and left its
setup check underated, while the specification budgets its access at 2.3
times the typical figure. They now derate its late cell delays and setup
checks by 2.3 wherever the slow library is loaded. ``make check_sram_budget``
on release 1.4's layout (the flow's rebuild, equal to its recorded digests)
gave, with the new constraints:

.. code-block:: text

   PASS access_budget: u_bunch.u_memory.bank_pair[5].u_bank.u_low.u_macro/dout0[15] access 0.9355 ns timed, 0.4068 ns typical, ratio 2.300 against 2.3
   PASS setup_budget: u_bunch.u_memory.bank_pair[6].u_bank.u_high.u_macro/wmask0[3] setup 0.2369 ns timed, 0.1030 ns typical, ratio 2.300 against 2.3

and with release 1.4's constraints (``make check_sram_budget_bad``):

.. code-block:: text

   FAIL access_budget: u_bunch.u_memory.bank_pair[5].u_bank.u_low.u_macro/dout0[15] access 0.4474 ns timed, 0.4068 ns typical, ratio 1.100 against 2.3
   FAIL setup_budget: u_bunch.u_memory.bank_pair[6].u_bank.u_high.u_macro/wmask0[3] setup 0.1030 ns timed, 0.1030 ns typical, ratio 1.000 against 2.3

The sign-off's sdc and slack checks on that layout with the new constraints
(run sdc-15, on f856017) passed, 24 and 42 items, with the same worst setup
(+0.166 ns) and hold (+0.052 ns) as release 1.4: the budget costs the SRAM
paths about 0.5 ns, and they had more than 3 ns. The timer notes each 2.3 derate as
greater than 2.0.

SRAM paths, worst slack (estimates, typical-only SRAM model):

.. list-table::
   :header-rows: 1

   * - Layout
     - Read setup, ss
     - Input setup, ss
     - Read hold, ff
     - Input hold, ff
   * - release 1.4, new constraints
     - +3.343 ns
     - +4.514 ns
     - +4.851 ns
     - +0.195 ns
   * - release 1.5 (signoff-13)
     - +3.272 ns
     - +4.341 ns
     - +4.873 ns
     - +0.194 ns

Loop latency at every array size
--------------------------------

``make check_loop_pin_latency`` (run latency-1, commit 9b41cef) measures the
loop at all 25 sizes from the capturing clk_cav edge to the edge that loads
the drive, plus 11.96 ns of output path, over a ramp with random gaps and
16,000 random samples with clk_cav within 0.5% of nominal:

.. code-block:: text

   size  cycles_per_sample edge_max_ns  pin_max_ns   verdict
   16    6                 320.30       332.26       FAIL
   17    5                 300.37       312.33       FAIL
   18    5                 300.90       312.86       FAIL
   19    5                 300.90       312.86       FAIL
   20    4                 280.84       292.80       PASS
   26    4                 260.78       272.74       PASS
   28    3                 240.72       252.68       PASS
   40    2                 200.60       212.56       PASS

Sizes 16 to 19 miss by 12.3 to 32.3 ns. A sample that arrives just after a
take waits up to one sample period (5 or 6 cycles), and the loop then takes
16 or 17 cycles from the read register to the write register. Closing that
needs a different schedule for the small arrays, which this release does not
change, so the four sizes stand in tb/pending. The reported 339 ns edge to
edge was not reproduced: over 16,600 samples at 16 the longest was 16
clk_cav periods (320.3 ns), and the bench found no path to a 17th.
``make check_loop_pin_latency_bad`` holds the drive one more clk_cav cycle
and fails at 20 multipliers (312.9 ns).

The new layout
--------------

Synthesis, with release 1.2's operator choices as before, gave 69,501 cells
and 15,225 registers (release 1.4: 69,986 and 15,092 by the same count). The
loop has 6,463 flip-flops, 133 more: ``marked_kp`` and ``marked_ki`` behind
the new gate ``u_loop.u_marked_gate``, and the kept-mark flags. The flow's
last ECO round read +0.340 ns setup and +0.022 ns hold.

Run signoff-13 is ``make signoff SIGNOFF_CORES=8`` on a clean clone of
f856017, whose layout inputs are those of 9b41cef:

.. code-block:: text

   FAIL  rebuilt      0 of 13 items passed, 3 s
   PASS  slack        42 of 42 items passed, 754 s
   PASS  clocks       22 of 22 items passed, 1158 s
   PASS  drc          3 of 3 items passed, 2898 s
   figures: ... power_mw=223.04 period_ns=9.615 setup_slack_ns=0.47839 hold_slack_ns=0.022929 ...
   SIGNOFF FAIL amakihi_cfb (not signed off): 30 passed; failed: rebuilt; not applicable: frozen, levels, record
   checks: 15 passed, 0 failed

``rebuilt`` compares the committed hand-off views, still release 1.4's, with
this layout's; 3645e30 commits the new ones. The release run,
``signoff run signoff/amakihi_cfb.toml --release -j 8`` on 3645e30 with the
same build, gave:

.. code-block:: text

   PASS  rebuilt      13 of 13 items passed, 1 s
   PASS  slack        42 of 42 items passed, 414 s
   PASS  drc          3 of 3 items passed, 2577 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS amakihi_cfb: 32 passed; not applicable: frozen, levels

tb/pending held the four latency rows of the own check, which the sign-off
does not judge.

.. list-table:: Release 1.5 against release 1.4
   :header-rows: 1

   * - Figure
     - Release 1.4 (signoff-12)
     - Release 1.5 (signoff-13)
   * - setup at ss
     - +0.166 ns
     - +0.478 ns (PI lane 0's error operand to its proportional product)
   * - hold
     - +0.052 ns (ff)
     - +0.023 ns (ss, ``cav_i[3]`` to its capture register; ff +0.026 ns)
   * - clk_core insertion at ss, skew
     - 3.848 ns, 0.522 ns
     - 3.964 ns, 0.471 ns
   * - ``sram_read`` offsets at ss, capture at ss and ff
     - 0.244 to 0.377 ns, 0.481 / 0.180 ns
     - 0.229 to 0.403 ns, 0.453 / 0.168 ns
   * - clk_bx, clk_cav insertion and skew
     - 2.175 / 0.186 ns, 2.259 / 0.172 ns
     - 2.418 / 0.171 ns, 1.705 / 0.142 ns
   * - clock slew at tt
     - 136 ps
     - 128 ps
   * - power
     - 222.6 mW
     - 223.0 mW
   * - hold buffers
     - 1.157%
     - 0.993%
   * - utilization placed / routed
     - 53.68% / 54.43%
     - 53.79% / 54.82%
   * - IR drop
     - 0.42%
     - 0.41%

The clk_core tree's latest sink is 36 ps inside the specification's 4.0 ns,
at the loop's active matrix, where release 1.4 had 152 ps. The whole tree
came out 0.12 ns later. The new gate and its 128 flip-flops sit beside the
active gains, but no measurement here separates their share of that from
the new tree's own spread, so the margin is recorded and not explained.

CI dry run
----------

``.ci/run`` on a clean clone of a1603d9 with an empty environment and HOME
passed 13 of 13 steps in 3,544 s. Its build gave the digests recorded in
``eco/release.sha256`` (synth.v, final.def and final.v OK), the two
equivalence steps proved 1,624 and 35,714 points with none open, and the
ECO with the empty patch left the layout as it was (frozen 5 of 5).

What was not run or not met
---------------------------

* Sizes 16 to 19 miss the loop's 300 ns limit and stand in tb/pending.
* The clamp and CANCEL benches and the latency bench run on the RTL only; the
  CANCEL bench reads loop internals and cannot be an extra bench of the
  sign-off's mutant check. Its late-``WRITE`` case covers cavity 0 at 16
  multipliers in 6 trials, and ``KI`` stays 0 in every trial.
* The SRAM figures are estimates on the typical-only model.
