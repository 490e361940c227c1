Release 1.3 ECO (signoff-11 and release-1.3)
============================================

Release 1.3 clamps the PI integrators at the drive's full scale (specification,
Integrator) and goes into release 1.2's layout as a functional ECO
(specification, Release 1.3 ECO). Run signoff-11 is
``make signoff SIGNOFF_CORES=8`` on a clean clone of commit deb7197 beside the
locked files, brought to commit f8b85f4 before its sign-off run started:
f8b85f4 adds only the frozen table that this build's ECO wrote and the
pending row. The run's make was stopped once during repair by a stray kill;
the repair itself ran to its end and the make resumed from it. Run
release-1.3 is ``signoff run signoff/amakihi_cfb.toml --release -j 8`` on the
same build at the commit that holds the hand-off views and runs/signoff.csv
of signoff-11.

Start
-----

The start was built by the flow with release 1.2's PI unit
(eco/cfb_loop_pi_unit_release_1_2.sv) and compared with the digests of a
rebuild of release 1.2 from commit 0be5fe3 (eco/release_1_2.sha256). The
synthesized netlist, the final DEF and the layout's netlist were equal in
every build of the ECO, in runs signoff-9 to signoff-11 and the trial builds:

.. code-block:: text

   synth.v: OK
   final.def: OK
   final.v: OK
   eco: start matches release 1.2 (synth.v, final.def, final.v)

``make eco_start_bad`` moves one cell of the start's DEF by 0.46 um and the
comparison stops (``final.def: FAILED``).

Patch
-----

Synthesis of the new RTL first drew the PI units anew: the drive registers
lay 31 logic levels behind the registers and the integrators 25 to 28, where
release 1.2 has 22 and 14 to 17. Built like the start's operator choices
(synthesis option in tools/), the new netlist has 23 to 24 and 16 to 21
levels, and far more of it has the start's structure.

scripts/eco_patch.py simulated the start's layout netlist and the new
synthesized netlist from 4,096 random words. 236 register pins compute
something new. The integrator and drive registers of the four PI units
whose structure differs from the start's are rebuilt as well (368 pins in
all; 256 integrator pins keep the start's structure). Walking back from
them, 780 start nets with the same structure as a new net are shared.

.. list-table:: The patch
   :header-rows: 1

   * - Item
     - Count
     - Area
   * - start cells removed
     - 2,005
     - 14,256 um2
   * - new cells added by the patch
     - 1,889
     - 13,608 um2
   * - register pins reconnected
     - 368
     -
   * - start nets shared
     - 780
     -
   * - start cells behind the new cells (free for repair)
     - 232
     -

The removed and added cells are of the same kinds: mostly AOI/OAI gates,
NAND and NOR gates and XOR gates, with 145 and 137 full adders. The removed
ones include 192 buffers and inverters of release 1.2's repair. The list is
``build/amakihi_cfb/eco/patch_summary.txt`` of the build. The cone swap from
the registers would have taken about 2,500 cells, so the patch is most of
the PI units' limit and drive logic.

The first form of the generator shared any start net whose simulated words
equalled a new net's, at no greater logic depth. It gave a smaller patch
(766 removed, 941 added) and better timing (-0.17 to -0.24 ns), but on the
build of run signoff-10 the clamp bench failed 9 drive samples by one LSB at
the netlist, and the equivalence of the layout with the synthesized netlist
ended without a proof: equal words had joined nets that differ in a few
values. Sharing now needs the same structure, and the words only confirm
it. The build of this run passes the clamp bench on its netlist and is
proved equal to the synthesized netlist (below).

Layout
------

The edit step removed all fill, applied the patch, dropped the 2,150 nets
that nothing reads any more, placed the 1,889 new cells with every start
cell locked (1,561 on removed cells' sites, the 312 that drive a register
pin where release 1.2's driver of that pin stood) and routed only the 2,817
touched nets. Repair then ran on the paths through the new cells. It added
12 slew buffers, resized 10 start cells on those paths and moved 2 of them;
no other start cell moved or changed. 2,832 nets were rerouted in all. Fill
went back everywhere but under new cells (1,185 of 557,022 fill cells stay
out). One hold buffer of release 1.2 lay in the removed logic, so 1,460
remain (1.01% of the cell area).

.. list-table:: Repair of the changed paths (worst setup slack at ss, the flow's own timing)
   :header-rows: 1

   * - Round
     - Setup slack
     - Nets rerouted
   * - 0 (after the edit)
     - -6.672 ns
     - 512
   * - 1
     - -1.286 ns
     - 436
   * - 2
     - -0.667 ns
     - 126
   * - 3, then aimed 0.1 ns further
     - -0.618 ns
     - 0
   * - final
     - -0.618 ns
     -

Worst paths through the PI units before (release 1.2's layout) and after the
ECO, in the flow's timing with the extracted parasitics:

.. list-table::
   :header-rows: 1

   * - Path
     - Release 1.2
     - Release 1.3 ECO
   * - integrator to drive registers, setup at ss
     - +0.527 ns
     - -0.618 ns (u_loop.pi_lane[2], integrator[0] to output_lane[1].value[7])
   * - integrator to integrator, setup at ss
     - +0.277 ns
     - -0.506 ns
   * - drive registers, hold at ff
     - +0.309 ns
     - +0.328 ns
   * - integrators, hold at ff
     - +0.159 ns
     - +0.165 ns

The clamp's limit test and selects come after the open sum and the updated
integrator. With sharing held to equal structure, those sums are rebuilt
from the new synthesized netlist without release 1.2's placement-based
sizing and remapping, and repair confined to the paths through the new
cells stalls 0.62 ns short. On the unsound form of the patch, trials with
more or fewer logic levels for shared nets, a higher repair aim and resizing
of the launching registers each did no better than -0.05 to -0.24 ns. The
setup miss stays on the pending list (tb/pending).

Picture: doc/images/eco_cells.png marks the ECO's cells on the layout.

Earlier runs
------------

Run signoff-9 (commit 33928ef) and run signoff-10 (commit 33695a3) stopped
at ``make handoff``: the hand-off check found nets without parasitics (615
nets that nothing read after the patch in signoff-9, 221 nets that a repair
round had left unrouted in signoff-10). Both are fixed in the flow (unread
nets are dropped, every repair round is routed), and signoff-10's netlist is
the one that failed the clamp bench.

Sign-off
--------

.. code-block:: text

   FAIL  rebuilt      1 of 14 items passed, 1 s
   PASS  equiv        6 of 6 items passed, 264 s
   PASS  frozen       6 of 6 items passed, 500 s
           note: placement: frozen.except allows 2007 changes
   OPEN  slack        41 of 42 items passed, 577 s
           fail setup/func/ss_100C_1v60: -0.61634 ns (at least 0), u_loop.pi_lane[2].u_unit.integrator[0]$_DFFE_PP0P_/Q
           to u_loop.pi_lane[2].output_lane[1].value[7]$_DFF_P_/D; 196 of 32326 endpoints miss, by 71.22 ns in all
   PASS  power        5 of 5 items passed, 791 s
   PASS  rtl          7 of 7 items passed, 871 s
   PASS  mutants      2 of 2 items passed, 1144 s
   PASS  ir           2 of 2 items passed, 1166 s
   PASS  lvs          10 of 10 items passed, 1461 s
   PASS  drc          3 of 3 items passed, 2534 s
   figures: ... synth_cells=69972 power_mw=221.53 period_ns=9.615 setup_slack_ns=-0.61634 hold_slack_ns=0.10841 ...
   SIGNOFF FAIL amakihi_cfb (not signed off): 30 passed; failed: rebuilt; open: slack; not applicable: levels, record
   checks: 12 passed, 0 failed

Rebuilt failed because the committed views were still release 1.2's; its
one passing item is the frozen table, equal to the one the build wrote. Slack
is open on the pending row. Every other check passed, the frozen check among
them. The own checks gave clk_core 3.929 ns at ss and a skew of 0.523 ns,
``sram_read`` offsets of 0.206 to 0.349 ns, the latest capture 0.383 ns
after the gated clk0 at ss and 0.150 ns at ff, clk_bx 2.172 ns and clk_cav
1.827 ns, all as in release 1.2, hold buffers 1.006% of the cell area,
utilization 53.95% placed and 54.34% routed, 18 of 18 scan chains, the SRAM
clock check in 12 of 12 runs, and the PI clamp bench on the RTL and on the
ECO's netlist. Power is 221.5 mW (clock 47.6, sequential 46.6,
combinational 47.0, SRAMs 80.4), the static IR drop 0.41% (7.3 mV).

The project's proof (tools/eqcheck.sh, as ``make equivalence`` runs it) on
the build's final.v: the synthesized netlist equals the RTL, and the ECO's
netlist equals the synthesized one, 35,312 of 35,312 points, none open.

Release run
-----------

.. code-block:: text

   PASS  rebuilt      14 of 14 items passed, 2 s
   FAIL  slack        41 of 42 items passed, 387 s
           fail setup/func/ss_100C_1v60: -0.61634 ns (at least 0), ... 196 of 32326 endpoints miss
   PASS  drc          3 of 3 items passed, 2384 s
   PASS  faults       3 of 3 items passed, 96 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF FAIL amakihi_cfb (not signed off): 32 passed; failed: slack; not applicable: levels

The release bars accept no open item, so the pending setup miss fails them;
every other check passed, rebuilt and record among them. ``make handoff``
afterwards left all thirteen committed views unchanged. Release 1.3 is not
signed off.

A CI dry run (``.ci/run`` with an empty environment and HOME) on commit
f2f5a56 passed 10 of 11 steps: check-placed failed because the layout's own
SRAM views were written only by the ECO's later stages. Commit 6666f89 has
the start target write them, and ``make check-placed`` then passed on that
clone.

Not checked: the SRAM clock check is not part of the sign-off bench, the
SRAM model is typical only, DRC and LVS treat the SRAMs as black boxes, and
metal density was not checked.
