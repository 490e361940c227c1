clk_core insertion under the cap
================================

Run ``route-6``, the working tree on 37343c9 as committed in e9194b4,
``make final``, ``make check_clock_schedule`` and ``signoff run ... --only
slack,clocks``.

Once the clock nets had names of their own, the SPEF readers kept their
wires, and the clock schedule check in the first whole sign-off run read
the clk_core insertion at 4.837 ns at ss, past the cap of 4.0 ns. Earlier
figures of 3.1 to 3.45 ns had been read with the clock wires silently
dropped. Timing the worst sink stage by stage gave:

.. list-table::
   :header-rows: 1

   * - Stage
     - Delay at ss
   * - trunk buffer at the pin
     - 0.380 ns
   * - mid-trunk buffer driving all 40 leg starts
     - 0.839 ns (output slew 0.82 ns)
   * - first leg buffer
     - 0.648 ns (input slew 0.845 ns)
   * - second leg buffer
     - 0.372 ns
   * - five clkbuf_4 pads
     - 1.151 ns
   * - region, branch and leaf
     - 1.261 ns

Wire delay was only about 0.16 ns of the total. The centre net loaded one
buffer with every leg, and the placement-time balancing counted a pad at
0.18 ns where it takes 0.21 to 0.27 ns. Since it aimed at each new latest
region and never removed a pad, every region carried 3 to 6 pads that
balanced nothing.

The centre now has fork buffers of at most 8 legs, one trunk buffer drives
the trunk, regions span 500 um, the pad delay is measured and pads are
removed where a region overshoots. The routed plan aims at the lowest
reachable latest arrival, and the ECO re-chooses the feed of a bank that is
more than 0.075 ns off its offset, because moving a feed moves a 200 to
400 um stub that the plan does not model.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-1
     - route-6
   * - clk_core insertion at ss
     - 4.837 ns
     - 3.832 ns
   * - skew without an offset
     - 0.518 ns
     - 0.449 ns
   * - ``sram_read`` offsets
     - 0.192 to 0.375 ns
     - 0.197 to 0.393 ns
   * - latest capture after clk0 (ss, tt, ff)
     - 0.419 ns at ss
     - 0.467, 0.241, 0.159 ns
   * - hold-buffer area
     - 0.806%
     - 0.402%
   * - sign-off setup and hold
     - -0.037 and +0.042 ns
     - +0.292 and +0.071 ns

The router's extraction gives 10 to 17% more wire capacitance than
OpenROAD's on the same clock wires with the same rules, so the routed plan
reads about 0.13 ns early, and the ECO's re-feed works on the router's
extraction to make up for it. Which of the two agrees with the sign-off
extraction was not checked. Banks 2 and 4 sit about 0.05 ns inside the
offset tolerance.
