Amakihi-CFB design review
=========================

Before design work the plan of Amakihi-CFB was worked through with concrete
cases, to find faults that a case can show. The cases cover ordinary
operation, limits, errors and mode changes, and the budgets across boundaries
and corners. Each row gives the failing case, its severity, the fix now in the
Amakihi-CFB specification or the Amakihi-CFB interface, and the test or run
that covers it. R1 to R10 come from the first reading, S1 to S5 from a
second reading of the fixed plan, G1 and G2 from the reading of the clock
gating added in release 1.1, and M1 and M2 from the reading of the SRAM clock
gating added in release 1.2. W1 comes from a reading of the interface's
arithmetic after release 1.2 and is what release 1.3 fixes. E1 to E5 come
from the reading of that fix, an integrator clamp that goes into release
1.2's layout as a functional ECO. C1 to C5 come from the reading of release
1.4, which brings the same clamp to sign-off by an ECO that is rectified only
where the function changed, or else by a new layout. C3 is also a fault of
release 1.3 as it was built. D1 to D3 are faults of release 1.4, which
release 1.5 fixes.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - At 40 multipliers a single-word cavity mailbox is replaced 19.96 ns
       after its toggle, and the core loads it 19.3 to 29.1 ns after the
       write. Most reads take the next sample, about one in 13 mixes two
       samples, and samples are skipped or read twice.
     - high
     - A four-entry crossing with Gray pointers. Each word stays in place
       79.8 ns against a read at most 38.7 ns later. The reader takes the
       newest entry, which also gives the decimation of smaller arrays.
     - ``+test=workload`` checks every drive sample against the model over a
       full phase sweep and requires no skipped or repeated sample at 40.
   * - R2
     - A four-entry drive crossing with registered flags keeps an entry busy
       94 to 113 ns, while the fourth later write comes 79.8 ns after it.
       About a quarter of the drive samples are refused.
     - high
     - Eight entries. The latency does not change.
     - ``+test=workload`` reads ``DRIVE_REFUSED`` and requires zero.
   * - R3
     - A reset of one domain clears its own pointer under the running side.
       With both pickup pointers at 13, ``rst_bx_n`` alone makes the core see
       19 entries in a 16-entry FIFO, so it replays slots and starts false
       turns. ``rst_core_n`` alone reads stale entries, and ``rst_cav_n``
       alone sends stale or all-zero words that step the integrator.
     - high
     - Each crossing is reset as one unit. While either side is in reset, the
       write side drops and counts and the read side reads empty. The order
       of stopping and clearing is refined in S1.
     - ``+test=reset_core``, ``+test=reset_bx`` and ``+test=reset_cav``, each
       reset alone in mid-traffic with an access in the first cycle after
       release
   * - R4
     - With turns and repeats decided by the slot number alone, a single bunch
       in slot 1234 is dropped as a repeat on its second turn. No turn closes
       and an apply waits forever. A reordered number starts a false turn, and
       a number above 3563 aliases onto another slot.
     - high
     - The slot number comes on every clk_bx cycle, valid or not, and a turn
       starts at slot 0. A number above 3563, or not the previous one plus
       one, is a counted sequence error, and slots are dropped until the
       restart.
     - ``+test=sequence``, with a single bunch, a repeated, skipped, reordered
       and out-of-range number, and the wrap from 3563 to 0
   * - R5
     - The loop's error stage added six words and saturated in one cycle. It
       arrived 9.86 to 11.08 ns against 9.3 ns required at ss, a slack of
       -1.4 to -2.6 ns.
     - high
     - Each group of four products leaves the second multiplier stage as one
       carry-save pair, and the setpoint is taken off a cycle earlier. The
       error cycle is one 3:2 level, one fast adder and saturation, about
       6 ns. The integrator and proportional sums take the same form, and the
       latency stays 11 cycles.
     - placed timing at ss on the cavity loop, and ``+test=workload`` for the
       latency
   * - R6
     - A 1.0 ns ``sram_read`` offset, with its tolerance and the register
       spread, puts the capture 1.0 to 1.45 ns after the SRAM's rising edge.
       That is at or past the end of the read data in the SRAM model, which
       timing analysis cannot see.
     - medium
     - The offset is 0.3 ns. Each bank's capture registers are clocked at
       most 0.7 ns after their SRAMs' clk0 at every corner, and the read is
       budgeted with 2.3 times the typical access (estimate). The
       constraints time the SRAM's access and setup at 2.3 times their
       typical figures at ss.
     - the clock schedule script, which measures each bank at ss and ff in
       the routed tree and fails past 0.7 ns, and ``make
       check_sram_budget``, which fails on negative slack of the SRAM read
       and input paths at ss or ff and on an access or setup timed at ss
       below 2.3 times its typical figure (``check_sram_budget_bad`` fails
       it on release 1.4's constraints, which timed them at 1.10 and 1.0)
   * - R7
     - A coefficient switch in one cycle tears samples in flight. A sample
       gets old phase A and new phase B matrix values, or old I and new Q
       gains, and the turn filter tears a turn the same way.
     - medium
     - An apply marks the next sample and the next turn-flag entry. Each
       group switches when the marked item reaches its first-use stage, and
       coefficient writes are refused until the last group has switched.
     - ``+test=apply``, against a model that switches at the marked item
   * - R8
     - The slot history is never initialised, so the first three turns filter
       power-up contents into the sum, the setpoints and the drive. The
       four-state reset simulation fails.
     - medium
     - After ``rst_core_n`` is released, all 510 addresses of the seven
       banks are cleared in parallel in 510 cycles, and slots arriving
       meanwhile are dropped and counted.
     - the four-state reset simulation past the clear, and ``+test=memory``
       for zero history in the first turn
   * - R9
     - At the specified clocks neither the pickup FIFO nor the cavity loop can
       be driven to its limit, so the rate figures would measure the sources
       (2.595 cycles per slot, 50.099 M samples/s).
     - medium
     - The saturation run drives clk_bx and clk_cav at 60 MHz, above both
       capacities. Only the workload run uses the specified clocks.
     - ``+test=saturate``
   * - R10
     - With the SRAMs at their LEF size (0.2845 mm2 each, 3.98 mm2 in all),
       the 3,050 x 2,850 um outline is 59% utilized, not 55%.
     - medium
     - A first core of 3,050 x 3,060 um. The outline is set from the placed
       area at RTL freeze, and the clock distances are checked again on it.
     - the floorplan check, placed timing for the clk_core insertion at
       placement, and the clock schedule script after the tree
   * - S1
     - A reset of one domain clears crossing registers asynchronously while
       the running domain samples them, so a slot number can mix two entries.
       This happens in the pickup FIFO under ``rst_bx_n`` alone and in the
       drive FIFO under ``rst_core_n`` alone.
     - high
     - The running side sees the other side's reset through its own
       synchroniser and stops transfers first. No pointer is cleared from the
       other domain. A FIFO's writer clears its own pointer only after the
       reader's echo shows that the reader has stopped following it. The
       cavity input crossing is never cleared by the core reset, and the core
       lines up with its write pointer after release. The pickup side's event
       counts are cleared through a reset synchroniser of clk_bx.
     - ``+test=reset_core``, ``+test=reset_bx``, ``+test=reset_cav``, and the
       assertions in the crossing RTL
   * - S2
     - Without beam no turn flag reaches the core, so an apply never completes
       and the shadow registers stay locked.
     - high
     - Slot 0 enters the crossing every turn with its own valid bit, as a
       turn-only entry when no bunch is present. ``CANCEL`` withdraws a
       pending apply.
     - ``+test=apply`` (apply without beam) and ``+test=commands``
   * - S3
     - An early slot 0 after a sequence error can be read in two ways, and in
       one of them two accesses to slot 0 come closer than the write-back, so
       a stored sample is lost.
     - medium
     - The number in error never restarts a turn. The receiver restarts at
       the first slot 0 that comes at least 32 clk_bx cycles after the most
       recent error.
     - ``+test=sequence``
   * - S4
     - The apply rule would multiply the sum of turn N-1 by the new regulator
       gains.
     - medium
     - The regulator group switches when the sum of the marked turn N reaches
       the gains, one turn start after the mark.
     - ``+test=apply``
   * - S5
     - Four entries do not cover the pointer round trip of the cavity input
       FIFO when it has a full test, and at 16 multipliers the FIFO refuses
       the newest samples.
     - high
     - No full test and no returned read pointer. The writer overwrites the
       oldest entry, and the reader takes the entry just before the
       synchronised write pointer when that pointer has moved.
     - ``+test=workload`` (no skipped or repeated sample at 40) and
       ``+test=saturate``
   * - G1
     - A gate in the place of a leaf buffer is slower than the buffer.
       sdlclkp_4 drives like a clkbuf_4, and at ss with 0.30 ns input slew it
       is 0.14 ns slower than the clkbuf_8 leaf at 0.05 pF, 0.21 ns at 0.10 pF
       and 0.47 ns at 0.30 pF, with a slew of 0.47 to 1.34 ns. A bank's 64
       capture registers behind one gate (about 0.2 pF) come 0.34 ns later, so
       the ``sram_read`` offset becomes 0.64 to 0.79 ns against 0.30 ns and
       the 0.7 ns capture limit, and the latest sink reaches 4.04 to 4.11 ns
       against the 4.0 ns cap. The slower slew adds 0.12 to 0.27 ns of
       clock-to-Q at ss against +0.242 ns of setup slack.
     - high
     - Gates are cloned by load, at most 8 flip-flops within 70 um on a
       clone (clones of 12 within 200 um broke the clock slew limit in run
       route-9), and each clone is placed at the centre of its registers in
       the place of a leaf buffer. The clock plan budgets the gate's Liberty
       delay at ss and ff before the tree is built.
     - The project's clock schedule check on the gated, routed tree (insertion
       at every clk_core sink, gated ones included, skew, each ``sram_read``
       offset and the capture limit at ss and ff), and the record of the
       first gated layout, which gives the gate count, the largest gate load
       and the worst gate delay at ss. In run signoff-6 the latest sink, behind
       a gate clone, arrived at 3.891 ns at ss, and the offsets lay between
       0.173 and 0.410 ns with the latest capture 0.491 ns after clk0
   * - G2
     - One enable per bank clocks registers that load two edges apart. The
       address register loads slot s's address at edge n, the SRAM samples it
       at n+1 and the read data is captured at n+2. A gate opened only on the
       bank's access and on the write-back gives the capture registers no edge
       at n+2, so they still hold slot s-7's entry. Slot s is then filtered
       with slot s-7's history and weight, and written back, from the first
       turn on. Command reads return the same wrong entry.
     - high
     - Every gate's enable is the load condition of exactly the registers
       behind it. Each bank has three gates: address and control on the
       access, write data on write-backs and command writes, and read capture
       on the read-data edge, from a registered flag two edges after the
       access.
     - ``+test=memory`` and ``+test=workload``, which compare every entry read
       and every drive sample with the model, and a fault in the sign-off
       configuration that gives the capture registers the access enable and
       must fail the testbench
   * - M1
     - In release 1.1 a bank's address and control registers sit behind its
       access gate. Were the chip selects among them, they would load only on
       accesses, and the last write of the slot memory clear (address 509)
       would leave them set, since the idle cycle after it gives them no
       edge. Every macro would then be selected on every edge and repeat its
       last access without harm, and its gate, enabled by that select, would
       pass every edge. About 36 mW would be lost, for a workload power near
       256 mW (estimate). A check of each gate against its own enable would
       still pass, and no stuck-at mutant models the fault.
     - high
     - The select registers load on every edge of the free clock and never
       sit behind the access gate. The SRAM clock check compares the edges
       that each macro's gate passes with the accesses that the bench's
       traffic calls for, not with the gate's own enable.
     - The SRAM clock check over the testbench's twelve runs
       (``make check_sram_clock``, also an extra bench that the coverage and
       mutant checks count), its fault that puts the selects behind the
       access gate, and the sign-off power goal
   * - M2
     - ``rst_core_n`` falls while an access is pending. The select clears
       after the gate's latch has closed but before clk0 rises, so the gate
       passes one edge on which csb0 is already high. The design takes no
       harm, since the clear after the reset rewrites every entry, but the
       SRAM clock check would report an edge without an access.
     - low
     - The check ignores edges while ``rst_core_n`` is low at the port.
     - The reset runs in mid-traffic (``+test=reset_core``,
       ``+test=reset_full`` and ``+test=reset_release``) with the SRAM clock
       check on. It compares the spans after each reset; a span that a core
       reset cuts short is not compared
   * - W1
     - With ``KP`` 0, ``KI`` 256, the identity matrix, setpoint 0 and a sample
       of +8191 on cavity 0's I, ``KI * e`` adds 2,096,896 a sample. The drive
       is at +8191 from sample 256, and the integrator, saturated at 32 bits,
       reaches ``2^31 - 1`` at sample 1,025, four times the drive's full
       scale. When the sample turns to -8191 the drive stays at +8191, the
       wrong sign, for 768 samples (15.3 us). A cavity trip, a setpoint step
       or a turn-on transient gives this case.
     - high
     - ``A_j := sat_30(A_j + KI_j * e_j)``, within ``[-2^29, 2^29 - 1]``, and
       the drive formula unchanged. The clamp first acts at sample 257, and
       the first drive after the sample turns is 8160 (-8161 in the mirror
       case).
     - The clamp bench, which compares every drive sample with the model, on
       the RTL (``make check_pi_clamp``) and on the ECO's netlist
       (``make check_pi_clamp_netlist``), and which must fail on release
       1.2's unit (``make check_pi_clamp_bad``). It also runs as an extra
       bench of the sign-off coverage and mutant checks
   * - E1
     - Once ``rtl/`` holds the new unit, a start built from the committed
       files synthesizes the clamped unit. Its netlist differs from release
       1.2's in every PI cone, so a digest check stops the ECO, and without
       one the patch would be empty. The clamp bench could not be seen
       failing on release 1.2's unit either.
     - high
     - The start is built by the same flow with release 1.2's
       ``cfb_loop_pi_unit``, kept as a named copy under ``eco/``. Its DEF and
       netlist digests must equal those of a rebuild of release 1.2 from
       0be5fe3, recorded once, and the ECO stage stops on any difference.
       The committed generator writes the patch into the build folder, and
       the run record lists its cells.
     - The digest check in the ECO stage, seen stopping on a changed start
       (``make eco_start_bad``), and ``make check_pi_clamp_bad``
   * - E2
     - In the new RTL bits 31, 30 and 29 of each integrator take the same
       next state. A synthesis that merges equal registers would leave 16
       integrator flip-flops of release 1.2 without a partner by name, and
       the equivalence checks would report unpaired state points.
     - low
     - Synthesis keeps equal registers, as it already did, so every
       integrator flip-flop pairs by name.
     - The sign-off equiv check against the resynthesized RTL, and
       ``make equivalence``, the proof against the RTL in full
   * - E3
     - A bench that checks only that the drive leaves its rail passes wrong
       designs. A clamp at ``2^28`` gives a first turned drive of 4064, off
       the rail, while it halves the drive range. Drive sums left at release
       1.2's limit values give 8191 at the clamp with ``KP`` 0, as the right
       design does. With ``KI`` +256, ``KP`` -32768, ``e`` +8191 and the
       integrator at the clamp, the right drive is 4096 and the stale one
       8191.
     - high
     - The clamp bench compares every drive sample with the changed model,
       with ``KP`` of the sign opposite to ``KI``, with ``KI`` and ``KP`` at
       their extremes and with ``e`` at the limits of ``sat_18``.
     - The clamp bench on the RTL and on the ECO's netlist, and the sign-off
       mutant check over the changed unit, with the bench as an extra bench
   * - E4
     - Replacing whole fan-in cones from the registers takes thousands of
       cells, not a few hundred. The integrator cone (a 35-bit adder, the
       limit test and a 32-bit select) and the drive cone come to about 600
       cells a unit and about 2,500 in all (estimate), and the swap drops
       release 1.2's placement-based sizing on the integrator path.
     - low
     - The generator aims at the smallest patch that it can justify. It
       replaces only the cells whose function differs and keeps the sums
       that both netlists compute alike. The cone swap is the fallback, and
       the count is measured and recorded.
     - The ECO's run record (cells added, removed, resized and moved, nets
       rerouted), and the sign-off power, utilization and hold-area figures
   * - E5
     - A new cell lands on a site that held fill. The fill is missing from
       the ECO's DEF, but an except list taken from the patch does not name
       it, nor the cells that repair resizes, so the frozen placement
       comparison fails on them.
     - low
     - The ECO stage writes the except list after placement and repair, from
       the instances actually removed, resized or taken out as fill, each
       group with its reason. A moved start cell is a fault unless the path
       that needs it is named. The frozen check turned out to count neither
       fill nor a resize in place, and to fail on a listed name that matches
       no change, so the table lists the removed and moved cells, and the
       build folder and run record name the rest.
     - The sign-off frozen check on the ECO's layout. On a trial build it
       failed on the first form of the table, whose 3,186 names of fill and
       resized cells matched no change, and passed on the second.
   * - C1
     - The start is filled, so every free site holds fill. Repair upsizes a
       start cell of the updated-integrator sum whose bit 29 or 30 now also
       feeds the new limit test. If fill comes out only under new cells, the
       larger cell has no legal site, even two rows away. If the fill comes
       out anyway, the cell's pins move, but its nets touch no added or
       removed cell and keep their old routes to the old pin places. That
       gives open nets, an unrouted net in CI and an LVS failure.
     - high
     - Fill comes out under every new, resized or moved cell. Every net that
       touches an added, removed, resized or moved cell is routed again and
       listed in the build folder. A start cell may move two rows (5.44 um)
       at most, and the ECO stops on a larger move.
     - The ECO's trials in the release 1.4 record: a start cell moved off
       the changed paths, or too far, stopped two of them. The sign-off
       routing, antenna and LVS checks of the ECO's configuration judge a
       released ECO
   * - C2
     - A new layout (method B) needs synthesis that builds the PI units no
       deeper than release 1.2's. A setting aimed at ``cfb_loop_pi_unit``, or
       a global one, also changes the ECO's start, which synthesizes release
       1.2's unit under the same name, so its digests no longer match and the
       ECO stops. A function-keeping RTL change for the new layout would also
       change the ECO's new netlist in the middle of a run.
     - medium
     - The new layout is built in a checkout and build folder of its own.
       Its RTL and synthesis changes land only if it is released.
     - The digest check of the ECO's start, which passes on every ECO run
   * - C3
     - The sign-off requirements keep the frozen design's RTL and scripts as
       they are, so that make rebuilds its database, with every RTL or test
       change as a patch in ``eco/`` that make applies to a copy, and a
       sign-off configuration of the ECO's own. Release 1.3 put the new unit
       in ``rtl/`` and the new step in the model, kept release 1.2's unit in
       ``eco/`` to rebuild the start, and put the frozen table into the main
       configuration. A clean checkout then builds the new function from
       ``rtl/``, and the frozen database exists only through a substitution.
     - medium
     - ``rtl/``, the model, ``tb/`` and ``tests/cases/`` hold release 1.2's
       content. The clamp (the unit, the model's step and the clamp bench)
       is ``eco/integrator_clamp.patch``, which make applies to a copy in
       the ECO's build folder. ``signoff/amakihi_cfb.toml`` signs off the
       frozen design, and ``signoff/amakihi_cfb_eco.toml`` signs off the ECO
       with the same limits, the frozen table and the ECO's own targets. A
       new layout, which is not an ECO, would hold the clamp in ``rtl/``.
     - The ECO's trials in commit b31eca6, in which ``make`` rebuilt release
       1.2's database to the recorded digests. Release 1.4 is a new layout,
       so ``rtl/`` now holds the clamp, and the ECO keeps the same
       arrangement with an empty patch (``make eco_unchanged`` in CI)
   * - C4
     - The ECO misses setup at ss, so the new layout is taken. Its new tree
       has to land within release 1.2's 71 ps of insertion room, and 38 ps
       moved between releases 1.1 and 1.2 for a change of 14 leaves. If the
       new layout meets setup with its latest clk_core sink at 4.02 ns,
       neither layout can be released, and the plan gives no next step. The
       switch also looked at setup at ss alone, so an ECO that met setup and
       missed another target led nowhere.
     - medium
     - The ECO is released on SIGNOFF PASS of its configuration. Whatever
       target it misses sends the choice to the new layout, which is
       released on SIGNOFF PASS. If both miss, the target has been missed by
       three well-founded attempts, and the release goes out from the routed
       database with the better figure on the missed target, chosen by that
       figure alone, with the miss in the pending list and the README saying
       that the release is not signed off.
     - The release run's verdict and the pending list as released. The ECO
       missed setup (-0.130 ns), so release 1.4 is the new layout
   * - C5
     - At the drive registers 23 to 24 levels against 22 is one to two levels
       deeper, not two to four; only the integrators (16 to 21 against 14 to
       17) are two to four deeper. The integrator paths miss although they
       are no deeper than the 22-level drive paths that met in release 1.2,
       so depth alone does not explain the miss, and a synthesis goal of
       "no deeper than release 1.2's" could be met by a netlist that still
       misses.
     - low
     - The plan gives the levels by register group and names cell size and
       placement as causes. The new layout's synthesis is judged by arrival
       times at the drive and integrator registers at ss, no later than
       release 1.2's at the same stage.
     - The arrival times of the new layout's synthesis against release
       1.2's, in the release 1.4 record (7.348 against 7.614 ns at the drive
       registers, 7.393 against 7.523 ns at the integrators)
   * - D1
     - At 40 multipliers, with ``cav_valid`` on every clk_cav edge, a
       ``CANCEL`` presented 0 to 2 cycles after an ``APPLY``'s status word
       left the new matrix active with the old ``KP`` in about half of the
       tries, until the next ``APPLY``. The active matrix loads when the
       marked sample is taken, but a ``CANCEL`` removed the mark at every
       later stage, so the PI group never switched. At 16 multipliers marks
       within five cycles of the PI stage were dropped the same way.
     - high
     - A ``CANCEL`` removes only the marks more than five cycles from the PI
       switch. The PI gains are taken with the marked sample, so that a late
       switch loads the ``APPLY``'s values and never a ``WRITE`` accepted
       after the ``CANCEL``. A kept mark is not reported as switched.
     - ``make check_apply_cancel`` (``tb/apply_cancel_tb.sv``) at 40 and
       16, every spacing from 0 to 8 cycles,
       with a ``KP`` written right behind the ``CANCEL``; it fails 42 trials
       on release 1.4's loop (``check_apply_cancel_bad``)
   * - D2
     - The read was budgeted at 2.3 times the SRAM's typical access (R6),
       but the constraints derated its delays by 1.10 and left its setup
       underated, so at ss the read data was timed with 0.46 to 0.64 ns less
       access than the budget, and neither the flow's repair nor the
       sign-off saw the budget.
     - medium
     - Wherever the slow library is loaded, the constraints derate the
       SRAM's late cell delays and setup checks by 2.3.
     - the sign-off slack check at ss, and ``make check_sram_budget``, which
       reports the SRAM paths' worst slack at ss and ff and fails unless the
       access and setup are timed at 2.3 times their typical figures at ss
       (``check_sram_budget_bad`` fails on release 1.4's constraints)
   * - D3
     - The 300 ns pin-to-pin limit holds at every accepted array, 16 to 40,
       but only 40 was measured. At 16 a sample that arrives just after a
       take waits up to 5 cycles and then takes 17 cycles to the drive
       crossing, about 331 ns at the pins.
     - medium
     - Sizes 16 to 19 miss the limit, by 12.3 to 32.3 ns. The specification
       (Cavity loop) gives each size's figure, and the misses stand in the
       pending list and the README's open items.
     - ``make check_loop_pin_latency`` at all 25 sizes, which fails on an
       unlisted size over 300 ns (``check_loop_pin_latency_bad`` fails at
       20 with the drive one clk_cav cycle later)
