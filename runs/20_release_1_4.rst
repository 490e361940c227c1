Release 1.4: the integrator clamp, by ECO and as a new layout
=============================================================

Release 1.4 takes release 1.3's function, the integrator clamp with its model
step and clamp bench, to sign-off. It was tried first as the functional ECO on
release 1.2's layout that release 1.3's record called for (method A: the patch
rectified by proof, repair held to the changed paths), and beside it as a new
layout of the clamped RTL (method B), in a checkout and build folder of its
own. Method A missed setup at ss by 0.130 ns, so method B is the release.

Method A: the ECO rectified by proof
------------------------------------

Method A ran in the arrangement of commits b31eca6 and ba2e845: ``rtl/`` held
release 1.2, the clamp was a patch applied to a copy, and the start was
release 1.2's layout rebuilt by the frozen variant. The rebuild matched the
digests recorded from 0be5fe3 in every trial:

.. code-block:: text

   synth.v: OK
   final.def: OK
   final.v: OK
   eco: start matches release 1.2 (synth.v, final.def, final.v)

The generator's proof step on the start's routed netlist and the new
synthesized netlist:

.. code-block:: text

   eco_patch: 236 sink pins compute something new, 256 named ones keep their structure, 132 named ones have equal words and another structure
   eco_patch: 2024 new nets behind the changed sinks lack a structural partner; 1493 pairs proposed, 41 of them only by the first generator's rule
   eco_patch: pairs proven 1404, refused 89; 1253 new nets matched by proof
   eco_patch: 236 sink pins take new logic, 388 named ones keep their start net
   eco_patch: cells removed 619, cells added 626, pins reconnected 236, start nets shared 443, start cells on the changed paths 1464

The proofs took about a minute on eight jobs, and none timed out. The
first generator of release 1.3 (commit 33928ef), run again on the same two
netlists, joined 879 pairs on equal words. Each of them was proved on its own
with the same prover: 826 hold and 53 do not, for example the new net
``_001445_`` against the start's register output
``u_loop.pi_lane[1].u_unit.proportional_product[20]``. All 53 are among the
pairs that the new generator offers, and the proof refused every one of them.
That generator's netlist failed the clamp bench in nine samples in release
1.3's run signoff-10; which of the 53 joins caused them was not traced.

.. list-table:: Patch size
   :header-rows: 1

   * - Generator
     - Start cells removed
     - Cells added
   * - release 1.3, equal words (unsound)
     - 766
     - 941
   * - release 1.3, equal structure
     - 2,005
     - 1,889
   * - release 1.4, structure or proof
     - 619
     - 626

The patch is a third of release 1.3's, and below the estimate of about 1,000
cells. Repair then started from -5.406 ns, with the new cells unsized, and
ran in four trials. The figures are the flow's timing at ss with OCV and
uncertainty on extracted parasitics.

.. list-table:: Repair trials of method A
   :header-rows: 1

   * - Trial
     - Repair rules
     - Setup at ss
     - Outcome
   * - 1
     - release 1.3's: repair free to move cells for shorter wires
     - -0.010 ns after 8 rounds
     - stopped: start cell ``_098033_``, off the changed paths, moved
   * - 2
     - start cells put back, period priced at the top of the scale
       (``favor_timing_closing``), aim 0.05 ns
     - -0.172 ns, stalled after round 2
     - stopped: start cell ``_061794_`` moved 10.58 um by legalization
   * - 3
     - start cells put back, a grown cell that cannot stay within two rows
       sized back, the milder setting (``favor_timing``)
     - -1.087 ns
     - repair and the sizing back undid each other, stopped by hand
   * - 4
     - as 3 with ``favor_timing_closing`` and an aim of 0.2 ns
     - -0.131 ns after 7 rounds; sign-off slack check -0.130 ns
     - best legal result

Trial 4's layout: 626 patch cells and 1,272 cells of repair, 372 start cells
resized, 172 moved by at most two rows (each listed with its path), one
replaced by repair, 3,341 nets rerouted and 2,343 fill cells taken out. Hold
stayed at +0.109 ns. The sign-off slack check of the ECO's configuration, run
on its own (``signoff run signoff/amakihi_cfb_eco.toml --only slack -D
layout=eco``), agreed:

.. code-block:: text

   FAIL  slack        41 of 42 items passed, 320 s
         fail setup/func/ss_100C_1v60: -0.12952 ns (at least 0), u_loop.pi_lane[2].u_unit.integrator[0]$_DFFE_PP0P_/Q to u_loop.pi_lane[2].output_lane[1].value[7]$_DFF_P_/D; 45 of 32326 endpoints miss, by 2.795 ns in all
   figures: period_ns=9.615 setup_slack_ns=-0.12952 hold_slack_ns=0.1092

What limits it is one path shape, repeated over the 45 endpoints:

.. code-block:: text

   0.74    4.46 v u_loop.pi_lane[2].u_unit.integrator[0]$_DFFE_PP0P_/Q (sky130_fd_sc_hd__sdfrtp_1)
   0.79    8.09 v _096899_/COUT (sky130_fd_sc_hd__fa_2)
   0.81    8.90 v _096901_/COUT (sky130_fd_sc_hd__fa_2)
   0.78    9.69 v _096903_/COUT (sky130_fd_sc_hd__fa_2)
   0.31   10.00 ^ _096918_/Y (sky130_fd_sc_hd__xnor2_1)
   0.58   11.30 v eco_cell_a18d503d88/X (sky130_fd_sc_hd__or2_4)
   0.32   11.91 ^ eco_cell_2e5535b7f4/Y (sky130_fd_sc_hd__o22ai_4)
   0.00   12.47 v u_loop.pi_lane[2].output_lane[1].value[7]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)
          -0.17   slack (VIOLATED)   (trial 2; trial 4 ends at -0.13)

The updated-integrator sum keeps release 1.2's cells, as intended, and
arrives at bit 29 to 33 at about 10.0 ns through three ripple full adders. The
new limit test then takes four more bits than release 1.2's, and its flag
(``eco_cell_a18d503d88``) drives the 14 drive selects. Repair sized and
buffered the new cells, but the start cells around them are held, so larger
cells and buffers find room only farther away, and a full adder that grows
cannot stay within two rows. Only trial 1, which broke the frozen rule, came
near. No function-keeping change of the unit was tried.

Method B: a new layout
----------------------

Method B ran in a clone of c00e91b with its own build folder, with the clamp in
``rtl/`` and the whole flow from synthesis, synthesized like release 1.2's
operator choices. Arrival at the PI units' registers at ss, with ideal clocks
and no wires (``scripts/register_arrival.tcl``):

.. list-table:: Synthesis arrival at ss
   :header-rows: 1

   * - Registers
     - Release 1.2
     - Method B
   * - drive (112)
     - 7.614 ns
     - 7.348 ns
   * - integrator (256)
     - 7.523 ns
     - 7.393 ns

Both are earlier than release 1.2's, so the synthesis meets the goal. The
layout's flow timing after its timing ECO was +0.284 ns setup and +0.052 ns
hold, and the sign-off slack check on it (``--only slack,electrical``) gave
+0.166 ns and +0.052 ns with every electrical item met.

Release 1.4
-----------

Run signoff-12 is ``make signoff SIGNOFF_CORES=8`` on a clean clone of commit
2802b5c beside the locked files. Its build reproduced method B's layout to the
byte: the digests of ``synth.v``, ``final.def`` and ``final.v`` equal those of
method B's build, and they are the ECO's start record in
``eco/release.sha256``. The sign-off run failed on rebuilt alone, since the
committed views were release 1.3's, and every other check passed:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 696 s
   PASS  clocks       22 of 22 items passed, 994 s
   PASS  power        5 of 5 items passed, 765 s
   PASS  drc          3 of 3 items passed, 2684 s
   PASS  faults       3 of 3 items passed, 118 s
   figures: ... power_mw=222.61 period_ns=9.615 setup_slack_ns=0.16644 hold_slack_ns=0.052467 ...
   SIGNOFF FAIL amakihi_cfb (not signed off): 30 passed; failed: rebuilt; not applicable: frozen, levels, record
   checks: 12 passed, 0 failed

.. list-table:: Release 1.4 against release 1.2
   :header-rows: 1

   * - Figure
     - Release 1.2 (signoff-8)
     - Release 1.4 (signoff-12)
   * - setup at ss, hold at ff
     - +0.131 ns, +0.109 ns
     - +0.166 ns, +0.052 ns
   * - workload power
     - 220.8 mW
     - 222.6 mW
   * - clk_core insertion at ss, skew
     - 3.929 ns, 0.523 ns
     - 3.848 ns, 0.522 ns
   * - ``sram_read`` offsets at ss, latest capture at ss and ff
     - 0.206 to 0.349 ns, 0.383 and 0.150 ns
     - 0.244 to 0.377 ns, 0.481 and 0.180 ns
   * - clk_bx, clk_cav insertion and skew
     - 2.172 and 1.826 ns, 0.135 and 0.160 ns
     - 2.175 and 2.259 ns, 0.186 and 0.172 ns
   * - hold buffers, utilization placed and routed
     - 1.008%, 53.95% and 54.33%
     - 1.157%, 53.68% and 54.43%
   * - IR drop
     - 0.41%
     - 0.42%

Hold at ff is the smallest margin, 52 ps from one capture register of bank 5
to the next (``low_capture[27]`` to ``low_capture[28]``) in both modes. The
worst setup path at ss is the command port's input, not the PI units.

The ECO method with the empty patch was built on the same layout in a
scratch copy of commit 0cef189 (``make eco_unchanged``): the start matched
the recorded digests, the generator proved 1,214 of 1,276 proposed pairs
between the release's netlist and the ECO's own synthesis of the same RTL,
the patch came out empty, and the sign-off frozen check passed 5 of 5 with
no exception.

Run release-1.4 is ``signoff run signoff/amakihi_cfb.toml --release -j 8``
on the same build at commit 55c4dd0, which adds the views and
``runs/signoff.csv`` of signoff-12, with ``tb/pending`` empty:

.. code-block:: text

   PASS  rebuilt      13 of 13 items passed, 2 s
   PASS  slack        42 of 42 items passed, 720 s
   PASS  drc          3 of 3 items passed, 2553 s
   PASS  faults       3 of 3 items passed, 103 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS amakihi_cfb: 32 passed; not applicable: frozen, levels

A CI dry run (``.ci/run`` with an empty environment and home) on a clean
clone of commit 0cef189 passed 13 of 13 steps in 3,247 s. It rebuilt the same
layout (the ECO's start check matched ``eco/release.sha256``), proved the
routed netlist against the RTL in two steps (1,621 and 35,312 compare points,
none open), and ran the ECO with the empty patch: frozen 5 of 5 and routing
6 of 6 passed.

A second CI dry run, on commit 661d541 with the views and records, passed 13
of 13 steps in 2,982 s as well. What was not run: a whole sign-off of the
ECO's configuration, which signs off no released layout in this release.
