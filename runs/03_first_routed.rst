First routed layout
===================

Run ``route-1``, working tree between 21403d8 and dab5d2f, ``make final`` and
``signoff run signoff/amakihi_cfb.toml --only slack,electrical``.

The first pass to GDS used the router's tree builder for every clock, with
clkbuf_4 to clkbuf_16 and a skew bound of 0.3 ns. Detailed routing ended with
no violation after four iterations (5.10 m of wire, 778,763 vias), and the ECO
extracted, repaired and rerouted 4,298 nets with no violation left.

The tree builder gave clk_core 4.82 to 4.87 ns of insertion at ss in 17
levels, past the specification's cap of 4.0 ns. Each clkbuf_16 stage costs
about 0.31 ns at ss in the router's timer, whatever the wire.

Sign-off's slack check failed by 5.6 ns at ss:

::

   setup func ss -5.606 ns, 1,947 endpoints, TNS -8083 ns
   scan_en -> clk_bx and clk_cav scan flip-flops (SCE)
   clk_core register to register, worst +0.23 ns

``scan_en`` is timed from the clk_core mean arrival, and the crossing bound
of 9.6 ns from clk_core to clk_bx and clk_cav then covered the port's whole
buffer tree. The tester changes ``scan_en`` only while those clocks are
stopped, so the functional constraints now cut these paths (31b4d4d). The
electrical check also failed on 6 slew and 1 capacitance pins near bank 1 and
on 113 ports without a buffer. Ports now get buffers after global placement,
and the ECO repairs slew and capacitance with a margin.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-1
   * - sign-off setup at ss
     - -5.606 ns
   * - sign-off hold
     - +0.137 ns
   * - clk_core insertion at ss (router's timer)
     - 4.82 to 4.87 ns
   * - router DRC after ECO
     - 0
