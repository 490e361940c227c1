Equivalence proof of the routed netlist
=======================================

The project's equivalence check proves the routed netlist of amakihi_cfb
equal to the RTL in the functional mode, with the registers free (they need
not pair one to one). In the second sign-off run, the sign-off command's own
rtl check, which compares the final netlist with the RTL by its own proof and
falls back to random cycles where that proof is incomplete, settled 284 of its
46,129 compare points, all in the turn filter's tap products, on 20,000 random
cycles. This run set out to give those points a proof.

The netlists came from the layout run of the working tree on a382971, with
the RTL as frozen: the synthesized netlist with its stages, and netlists
written from the placed, the detail-routed and the final DEF, the last one as
``make equivalence`` writes it. Each was copied into a folder of its own and
proven there with 4 threads and a budget of 3,600 s.

Result
------

No compare point is open. The job as committed proves every netlist in full
in under a minute, and the checker's own proof checker accepts the
certificate of each pass. Without the synthesis stages as hints the same job
still proves the routed netlist in full, in about four minutes, so the proof
of the multipliers does not rest on the hints.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Hints
     - Compare points
     - Left open
     - Time
   * - job as committed
     - synthesized
     - synthesis stages
     - 991
     - 0
     - 36 s
   * - job as committed
     - placed
     - synthesis stages
     - 973
     - 0
     - 44 s
   * - job as committed
     - detail-routed
     - synthesis stages
     - 973
     - 0
     - 39 s
   * - job as committed
     - final
     - synthesis stages
     - 973
     - 0
     - 51 s
   * - no hints
     - detail-routed
     - none
     - 973
     - 0
     - 242 s
   * - no hints
     - final
     - none
     - 973
     - 0
     - 253 s

The project's checker (its version is listed in tools/README.rst) counts 973
compare points for the routed netlist, which are the 147 outputs and the 826
SRAM pins, and matches the registers by its own search. It has no fallback to
random cycles, and a point that it cannot decide ends the run with exit 2. Its
proof of the outputs covers the tap products that the sign-off command's rtl
check leaves to random cycles, because every output and SRAM pin that they
reach is proven. The rtl check itself is the sign-off command's and is not
changed, so its note of random cycles can stay in later runs. Since nothing
remained open, the further methods that were planned for the tap products (a
separate proof of the turn filter as a unit, hints on the multipliers'
structure, and cut points) were not needed and were not tried.

Changes to the check
--------------------

After each proof the check script now reads the checker's report. It passes
only if every compare point was compared, none is open, skipped, one-sided or
broken, and both the verdict and the exit code say equivalent. A missing or
incomplete report fails with exit 6. CI's ``make equivalence`` therefore
fails on an unproven point by the checker's exit code and again by the
report. The final run of the target printed::

   equivalence: EQUIVALENT, 973 of 973 compare points compared (147 outputs, 826 SRAM pins), 0 open; registers 15072 in the RTL, 15046 in the netlist
   equivalence: full proof, no point open

``make equivalence-synth`` printed the same for the synthesized netlist, with
991 points (165 outputs, since the scan output stays).

In CI the step takes a little over a minute: 23 s to write the netlist from
the final DEF and 45 to 53 s for the reference and the proof. The budget of
3,600 s is reached only if a proof stalls, and the step then fails.

Bad inputs
----------

``make equivalence-bad`` copies the routed netlist, inverts the gate nearest
to the data pin of ``u_command.rsp_data[2]`` and runs the same proof, which
has to end as not equivalent. A gate in a tap product was also changed, by
naming its register in ``MUTANT_REGISTER``, and the summary of the report was
run on edited copies of a passing report.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Result
     - Time
   * - routed netlist, the inverter before ``u_command.rsp_data[2]`` made a
       buffer
     - not equivalent (exit 1), so ``make equivalence-bad`` passes
     - 166 to 227 s in four runs
   * - routed netlist, the XNOR gate before
       ``u_bunch.u_filter.tap_product[1].u_product.upper_part[12]`` made an
       XOR gate
     - no answer (exit 2), no relation between the registers found
     - 932 s
   * - reports edited to show 3 open points, 1 skipped point, a verdict of no
       answer or a missing section, a truncated report and no report
     - each one fails the summary
     - under 1 s
   * - a stand-in for the checker that exits 0 and leaves a report with 3
       open points
     - the check script exits 6
     - 3 s

::

   mutate_netlist: _077108_ sky130_fd_sc_hd__inv_2 -> sky130_fd_sc_hd__buf_1, found among 2 cells behind u_command.rsp_data[2]
   equivalence: NOT-EQUIVALENT, 973 of 973 compare points compared (147 outputs, 826 SRAM pins), 0 open; registers 15072 in the RTL, 15046 in the netlist
   equivalence: not a full proof: 1 difference found
   equivalence-bad: the changed netlist differs from the RTL, as it should

The fault in the tap product fails the check, but as no answer rather than
as a difference. The changed product bit passes the estimate's saturation, a
second product and the turn sum before any port shows it, and the checker's
own runs did not carry it that far. For that reason the scripted bad input
changes a gate before an output register instead.

What the proof does not cover
-----------------------------

* The scan outputs are removed from both designs, and scan_en and scan_mode
  are held at 0.
* Pulses on clocks and resets and the crossings between the three clocks are
  not judged, since the rule on pulses is off.
* The SRAMs are black boxes, compared at their pins.
* Each power-up state of the netlist is taken to act as some power-up state
  of the RTL.
* The 626,585 tap, decap and fill cells of the routed netlist are dropped,
  and its 289 antenna diodes, which only load their nets, are let off.

CI itself (``.ci/run``) was not run for this record. ``make equivalence-bad``
is not one of CI's steps.
