SRAM clock gating, first layouts (route-15 to route-17)
=======================================================

Release 1.2 gates each SRAM's clk0 on the select that drives its csb0
(specification, SRAM gates). These runs took the gated RTL (commit a6e8332)
through the layout. Route-15 ran ``make routed`` on the working tree before
commit e2c8dad, with each gate standing 12 um west of its own clk0 pin.
Route-16 added the false setup path from ``scan_en`` to the SRAM gates' SCE
pins in the layout's own timing, and route-17 is commit c10dbea. The sign-off
command's slack, power and clocks checks ran on route-17 with ``--only``
(run so-17). The offsets, gate delays and slews come from
``make check_clock_schedule`` on route-17's final DEF and the ECO's
extraction, which uses the extractor and rules of sign-off.

Route-15 and route-16
---------------------

In route-15 the worst setup path of the layout's timing ran from ``scan_en``
to the SCE pin of bank 4's high SRAM gate, at -1.053 ns. The SRAM gates take
the clock about 0.4 ns ahead of the bank's other registers, and their SCE
setup is 0.43 ns. The ECO repairs setup only within 0.5 ns of the margin, so
it left every other setup path alone, among them ``rsp_ready`` into the
command words at -0.452 ns. Sign-off holds ``scan_en`` at 0 in the functional
mode and times it at the shift period in the shift mode, so the layout's
timing now drops that setup path as well.

In route-16 clk_core reached 4.025 ns at a gate clone of the loop's gains
(limit 4.0 ns). The gates beside their pins stood 155 um apart, so each feed
net ran out to both. The net of region 9 fed banks 0 and 1 and carried
0.21 pF of wire, and every leaf of that region came late (3.969 ns). Region 9
had no pad to take off, so the routed plan aimed every region at 3.969 ns and
padded region 53 past 4.0 ns. The ECO also fed bank 5 from two branch buffers
in turn, and its last round left the one whose low half was 0.162 ns off.

Route-17 puts a bank's two gates where release 1.1's leaf buffer stood, at
the channel mouth between the two pins, two rows towards their own pins. The
routed plan pads no region past 3.94 ns, and the ECO repairs setup again in
the round after the clock plan. It keeps each bank's measured feeds, returns
to the best one, and tries no new feed in its last round.

.. code-block:: text

   route-16  clock_plan: regions' latest leaves 3.564 to 4.064 ns at ss, aimed at 3.969, pads of 0.248 ns
   route-17  clock_plan: regions' latest leaves 3.518 to 4.024 ns at ss, aimed at 3.770, pads of 0.248 ns
   route-17  eco: final setup slack 0.085 ns, hold slack 0.109 ns

SRAM gates in route-17
----------------------

.. list-table:: SRAM gates, offsets and captures (make check_clock_schedule, route-17)
   :header-rows: 1

   * - Bank, half
     - Gate delay at ss
     - Slew at clk0, ss
     - Gate delay at ff
     - Slew at clk0, ff
     - Offset at ss
     - Latest capture after clk0, ss
     - Latest capture after clk0, ff
   * - 0 high
     - 0.414 ns
     - 0.165 ns
     - 0.125 ns
     - 0.064 ns
     - 0.292 ns
     - 0.319 ns
     - 0.124 ns
   * - 0 low
     - 0.414 ns
     - 0.165 ns
     - 0.126 ns
     - 0.066 ns
     - 0.322 ns
     - 0.340 ns
     - 0.129 ns
   * - 1 high
     - 0.480 ns
     - 0.206 ns
     - 0.141 ns
     - 0.080 ns
     - 0.320 ns
     - 0.353 ns
     - 0.142 ns
   * - 1 low
     - 0.447 ns
     - 0.165 ns
     - 0.131 ns
     - 0.065 ns
     - 0.349 ns
     - 0.383 ns
     - 0.150 ns
   * - 2 high
     - 0.465 ns
     - 0.188 ns
     - 0.135 ns
     - 0.070 ns
     - 0.226 ns
     - 0.312 ns
     - 0.121 ns
   * - 2 low
     - 0.446 ns
     - 0.163 ns
     - 0.130 ns
     - 0.063 ns
     - 0.226 ns
     - 0.304 ns
     - 0.115 ns
   * - 3 high
     - 0.412 ns
     - 0.170 ns
     - 0.123 ns
     - 0.064 ns
     - 0.285 ns
     - 0.334 ns
     - 0.123 ns
   * - 3 low
     - 0.407 ns
     - 0.164 ns
     - 0.122 ns
     - 0.062 ns
     - 0.259 ns
     - 0.312 ns
     - 0.123 ns
   * - 4 high
     - 0.422 ns
     - 0.168 ns
     - 0.126 ns
     - 0.066 ns
     - 0.289 ns
     - 0.306 ns
     - 0.121 ns
   * - 4 low
     - 0.422 ns
     - 0.169 ns
     - 0.127 ns
     - 0.066 ns
     - 0.277 ns
     - 0.302 ns
     - 0.119 ns
   * - 5 high
     - 0.418 ns
     - 0.168 ns
     - 0.124 ns
     - 0.064 ns
     - 0.249 ns
     - 0.362 ns
     - 0.140 ns
   * - 5 low
     - 0.427 ns
     - 0.179 ns
     - 0.127 ns
     - 0.067 ns
     - 0.206 ns
     - 0.359 ns
     - 0.139 ns
   * - 6 high
     - 0.422 ns
     - 0.162 ns
     - 0.125 ns
     - 0.062 ns
     - 0.279 ns
     - 0.318 ns
     - 0.125 ns
   * - 6 low
     - 0.429 ns
     - 0.171 ns
     - 0.127 ns
     - 0.064 ns
     - 0.276 ns
     - 0.323 ns
     - 0.127 ns

The gates switch in 0.41 to 0.48 ns at ss, against the 0.401 ns that the
clock plan budgets at 0.012 pF. Each gate now drives about 80 um of wire to
its pin, so its load lies above the budget's. Every offset lies within 150 ps
of 0.30 ns, and the latest capture edge comes at most 0.383 ns after clk0 at
ss and 0.150 ns at ff, against the 0.7 ns limit.

.. list-table:: clk_core against release 1.1
   :header-rows: 1

   * - Figure
     - Release 1.1 (signoff-6)
     - route-17 (check_clock_schedule)
     - route-17 (so-17)
   * - insertion at ss, latest sink
     - 3.891 ns
     - 3.929 ns
     -
   * - skew among sinks without an offset
     - 0.487 ns
     - 0.523 ns
     - 0.498 ns (clock_skew_ns)
   * - sram_read offsets at ss
     - 0.173 to 0.410 ns
     - 0.206 to 0.349 ns
     -
   * - setup and hold slack
     - +0.146 and +0.114 ns
     -
     - +0.131 and +0.109 ns

Passed clock edges and power
----------------------------

``make gate_activity`` on the release 1.2 RTL counts the edges that each
SRAM gate passes in the workload run (24,144 clk_core edges). The low macros
take 0.109 to 0.110 of the edges (2,634 to 2,647) and the high macros 0.115
to 0.116 (2,775 to 2,793). The high macros also take the weight writes of
``WRITE_WEIGHT``.

.. list-table:: Power by part, workload (sign-off power check; SRAMs estimated)
   :header-rows: 1

   * - Part
     - Release 1.1 (signoff-6)
     - route-17 (so-17)
   * - clock
     - 46.9 mW
     - 47.6 mW
   * - sequential
     - 46.7 mW
     - 46.4 mW
   * - combinational
     - 46.2 mW
     - 46.4 mW
   * - macro
     - 116.1 mW
     - 80.4 mW
   * - total
     - 255.9 mW
     - 220.8 mW, against the goal of 245 mW

The SRAMs lose 35.7 mW, as planned, and the fourteen gates add less than
1 mW to the clock part.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 284 s
   PASS  power        5 of 5 items passed, 318 s
   PASS  clocks       22 of 22 items passed, 496 s
   figures: power_mw=220.81 period_ns=9.615 setup_slack_ns=0.13054 hold_slack_ns=0.10857

Not checked here: so-17 ran only the slack, power and clocks checks, and the
layout was not taken to the GDS. The SRAM power is the Liberty view's and the
specification's allowance, an estimate.
