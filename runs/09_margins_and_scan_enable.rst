Repair margins against sign-off, and scan_en timed in shift
==========================================================

Two runs of the layout. Run ``route-7`` rebuilt the layout of signoff-2 from
commit a382971 (the same layout, to the figure: setup +0.292 ns and hold
+0.071 ns at sign-off). Run ``route-8`` is the layout of this change, built
by the flow and constraints of the commit that adds this record. Both
were judged by the sign-off command's timing, placement and routing checks
(``signoff run ... --only``), and both layouts' timing was compared with the
flow's own by ``scripts/timing_sample.tcl`` and ``scripts/compare_timing.py``.

The flow's timing against sign-off's
------------------------------------

The routed ECO used to judge and repair in the router's aimed timing, which
read the worst setup of route-7 as -1.208 ns while sign-off read +0.292 ns.
Its setup repair was therefore never reached (the miss lay beyond its
0.5 ns reach), and its hold repair padded ends that sign-off did not need.
In the router's plain timing, the same layout read +0.278 ns and +0.069 ns,
against sign-off's +0.292 ns and +0.071 ns.

To see where the two extractions part, each layout was timed in one OpenROAD
session a corner, with the same netlist, Liberty and SDC, once on the flow's
extraction (the ECO stage's SPEF) and once on sign-off's. The SDC was read
after the parasitics, as sign-off reads it, because the port budgets count
from a mean clock arrival that the SDC computes when it is sourced. With the
order reversed, the worst setup on sign-off's parasitics read 0.134 ns
instead of 0.292 ns.

.. list-table:: Sign-off's timing less the flow's, same layout (route-7)
   :header-rows: 1

   * - Figure
     - ss
     - ff
   * - clk_core arrival at the sinks, by region of a 3 x 3 grid (13,111
       registers)
     - -0.147 to -0.012 ns, region means -0.128 to -0.067 ns
     - -0.029 to +0.016 ns
   * - clk_core arrival at the 14 SRAM clk0 pins
     - -0.106 to -0.012 ns
     - -0.014 to +0.016 ns
   * - clk_bx, clk_cav arrival
     - -0.063 to -0.043 ns
     - -0.015 to -0.005 ns
   * - setup slack, 20 worst endpoints of each
     - +0.026 to +0.164 ns
     -
   * - hold slack, 20 worst endpoints of each
     -
     - -0.011 to +0.004 ns

The router's extraction puts more capacitance on the clock wires, so its
clocks arrive later and its setup is the more pessimistic at ss. Hold at ff
is within 0.011 ns either way. The ECO now judges and repairs in plain timing,
with a setup margin of 0 and a hold margin of 0.015 ns, derived in the
specification (Sizes and margins).

Route-8 was built with those margins and passed sign-off's checks with no
second ECO round. The flow predicted +0.163 ns setup and +0.036 ns hold, and
sign-off read +0.242 ns and +0.029 ns. On its 20 worst endpoints sign-off's
setup was 0.025 to 0.117 ns better than the flow's, and its hold 0.011 ns worse
to 0.003 ns better, inside the margin.

::

   eco: round 1, setup slack 0.163 ns, hold slack 0.036 ns, limits met
   eco: nothing to mend
   timing_sample: ss, ss_100C_1v60.spef, setup 0.242 ns, hold 0.295 ns
   timing_sample: ff, ff_n40C_1v95.spef, setup 3.434 ns, hold 0.029 ns
   setup margin needed: 0.000 ns; hold margin needed: 0.011 ns

scan_en in the shift mode
-------------------------

Both modes used to hold scan_en constant, so its tree to the 15,046 SE pins
was never timed. The shift mode now leaves it free, with its 1.0 to 10.0 ns
budget set against each of the three clocks. The first attempt cut the
pairing of one clock's budget with another clock's registers by false paths,
and sign-off's constrained check failed it, because a false path removes the
bound that every path between two clocks must keep::

   FAIL  constrained  18 of 19 items passed, 1329 s
         fail crossings/shift: clk_core to clk_bx, clk_cav to clk_bx: no bound on the paths to
         u_bx_reset.first_stage$_DFF_PN0_/SCE, u_bx_reset.second_stage$_DFF_PN0_/SCE and 1241 more; ...

A 9.6 ns bound on those pairings can't be met, since the budget alone is
10 ns (route-7: -9.87 ns into the clk_bx chain). The shift mode's crossing
bounds now start at registers instead of at the clocks, so the functional
crossings keep their bound and the scan_en pairings are timed at the common
40 ns period. With that, every timing check passed on route-7 and route-8::

   PASS  crossings    12 of 12 items passed, 221 s
   PASS  electrical   19 of 19 items passed, 740 s
   PASS  slack        45 of 45 items passed, 750 s
   PASS  clocks       22 of 22 items passed, 1271 s
   PASS  exceptions   3 of 3 items passed, 1272 s
   PASS  constrained  19 of 19 items passed, 1272 s
   PASS  sdc          24 of 24 items passed, 1272 s

``scripts/scan_enable_report.tcl`` on route-8, with sign-off's parasitics::

   scan_enable: 15046 enable pins, 3165 buffers and inverters in the tree, 20 deep
   scan_enable: worst slew 0.797 ns at u_pickup.u_writer.memory[189]$_DFFE_PP_/SCE (limit 1.5 ns), ss
   scan_enable: ss into clk_bx, setup slack 21.419 ns at u_pickup.u_writer.memory[288]$_DFFE_PP_/SCE, launched by clk_core
   scan_enable: ss into clk_core, setup slack 25.312 ns at ..._bank.weight_wdata[12]$_DFFE_PP_/SCE, launched by clk_core
   scan_enable: ss into clk_cav, setup slack 22.590 ns at u_cavity_in.capture_i[41]$_DFF_P_/SCE, launched by clk_core
   scan_enable: ff into clk_core, hold slack 0.857 ns at ...matrix_lane[29].u_multiplier.product_sum[9]$_DFF_P_/SCE, launched by clk_cav
   scan_enable: ff into clk_bx, hold slack 1.760 ns at u_pickup.u_writer.memory[904]$_DFFE_PP_/SCE, launched by clk_cav
   scan_enable: ff into clk_cav, hold slack 1.828 ns at u_cavity_in.memory[324]$_DFFE_PP_/SCE, launched by clk_cav

The worst scan_en path at ss has 21.4 ns of setup slack, and the worst hold at
ff 0.857 ns. On route-7 the tree took 5.2 ns at ss from the pin to the farthest SE pin.
The flow's repair builds it, mostly from inverter pairs.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-7 (signoff-2's layout)
     - route-8
   * - setup slack at sign-off, all modes and corners
     - +0.292 ns
     - +0.242 ns
   * - hold slack at sign-off
     - +0.071 ns
     - +0.029 ns
   * - flow's final setup, hold (plain timing)
     - +0.278, +0.069 ns
     - +0.163, +0.036 ns
   * - hold buffers
     - 0.40% of the cell area
     - 0.36%
   * - scan_en timed in shift
     - no (held at 1)
     - yes, 15,046 SE pins, worst setup +21.4 ns, hold +0.857 ns

Not checked here: DRC, LVS, power and IR drop, which the whole run that
follows covers. The comparison rests on one OpenROAD session a corner and
on the 20 worst endpoints of each timing, not on every path.
