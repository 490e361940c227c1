Hand-built clk_core tree, balanced in the sign-off timer
========================================================

Runs ``route-2`` to ``route-5``, working tree between 21403d8 and dab5d2f,
``make final`` and ``signoff run ... --only slack,electrical`` on each.

The clk_core tree is now built by a flow script. It enters at the north gap,
runs two clkbuf_16 down to the centre of the logic band, and spreads as a star
of legs with equal buffer counts to 40 regions. Regions, branches and leaves
come from halving the sink positions: leaves of up to 20 sinks within 100 um
on clkbuf_8, branches of up to 10 leaves within 300 um and regions of up to 8
branches within 800 um on clkbuf_16. This differs from the plan's trunk along
the band with a branch up each street, which the specification now follows.

Route-2 met sign-off setup at +0.118 ns and hold at +0.008 ns, but route-4,
tuned further in the router's timer, missed by 0.373 ns on 182 scan enable
pins of bank 6's capture registers. Timing the routed tree in OpenROAD with
the kit's RC rules showed why:

::

   clk_core late arrival at ss 2.10 to 2.95 ns, spread 0.85 ns
   sram_read offsets 0.04 to 0.24 ns (bank 5 0.039 ns)
   clkbuf_16 stage about 0.20 ns in OpenSTA, about 0.31 ns in the router's timer

The router's timer weighs clock wires about 1.4 times heavier and unevenly
with length, so a balance found there does not hold in the sign-off timer.
The tree is now balanced in OpenROAD: the ``clock_tune`` stage pads regions
and feeds the SRAM clock buffers on placement estimates, and ``clock_plan``
extracts the routed layout with the kit's rules and plans region pads and
SRAM feeds, which the ECO applies in its first round.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-2
     - route-4
     - route-5
   * - sign-off setup at ss
     - +0.118 ns
     - -0.373 ns
     - +0.034 ns
   * - sign-off hold
     - +0.008 ns
     - +0.040 ns
     - +0.085 ns
   * - clk_core insertion at ss (OpenSTA, extracted)
     - not measured
     - 2.95 ns
     - 3.45 ns
   * - clk_core skew at ss
     - not measured
     - 0.85 ns
     - 0.31 ns
   * - sram_read offsets at ss
     - not measured
     - 0.04 to 0.24 ns
     - 0.22 to 0.36 ns
   * - hold-buffer area
     - 1.88%
     - not measured
     - 0.85%

In route-5 the worst setup path is ``rsp_ready`` into the command port's word
register, inside its 4.3 ns input budget. The measured offsets and insertion
come from the clock schedule check (``make check_clock_schedule``) on the
ECO's DEF and SPEF.
