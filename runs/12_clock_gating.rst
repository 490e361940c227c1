Clock gating, first gated layouts (route-9 to route-12)
=======================================================

Release 1.1 adds clock gates to every register group that holds its value in
most cycles (specification, Clock gating). These runs took the gated RTL
through the layout and decided the clone size of the gates and which groups
stay gated. Route-9 ran ``make routed`` on commit 24e2f6e, with 177 gates in
the netlist. Route-10 ran the same with clones of 8 registers within 100 um,
route-11 added the bunch path's stage gates and fed late gates from their
region buffer, and route-12 was ``make signoff`` on commit 6d5f41b, stopped
after the layout. The sign-off command's power, slack and clocks checks ran
on the route-9 layout with ``--only``, and its power check on route-10.

First gated layout
------------------

The tree stage cloned the 177 gates into 793 instances of at most 12 registers
within 200 um. In clk_core a clone took the place of a leaf buffer, so the
tree had 769 leaf buffers in place of 1,265.

.. code-block:: text

   cts: 177 clock gates, 616 clones added, at most 12 registers behind one
   cts: clk_core by hand, trunk 1893 um, 9 forks, 68 regions on legs of 2 buffers (longest 2246 um), 278 branches, 769 leaves and 627 gates
   gates 793, largest load 12 registers, worst delay 0.613 ns at ss (u_pickup.u_writer.g_entry\[2\].u_entry_gate.u_cell_clone_7), worst slew 0.406 ns

.. list-table:: Power by part, workload (sign-off power check; SRAMs estimated)
   :header-rows: 1

   * - Part
     - Release 1.0 (signoff-3)
     - route-9
     - route-10
   * - clock
     - 45.6 mW
     - 40.5 mW
     - 44.8 mW
   * - sequential
     - 79.9 mW
     - 48.3 mW
     - 48.4 mW
   * - combinational
     - 47.3 mW
     - 45.1 mW
     - 45.9 mW
   * - macro
     - 116.1 mW
     - 116.1 mW
     - 116.1 mW
   * - total
     - 288.9 mW
     - 250.0 mW
     - 255.1 mW

In route-9 the leaf buffers fell from 25.7 to 14.7 mW and the flip-flops from
80.3 to 48 mW; the 793 gate instances took 3.3 mW, and the branch and region
buffers 2.9 mW more than in release 1.0, because the gates count as leaves.

.. list-table:: Gated clock tree against release 1.0 (the project's clock schedule check)
   :header-rows: 1

   * - Figure
     - Release 1.0 (signoff-3)
     - route-9
     - route-10
   * - clk_core insertion at ss (limit 4.0 ns)
     - 3.832 ns
     - 4.110 ns
     - 4.055 ns
   * - clk_core skew without offsets (limit 0.6 ns)
     - 0.449 ns
     - 0.643 ns
     - 0.514 ns
   * - ``sram_read`` offsets (0.30 +/- 0.15 ns)
     - 0.201 to 0.393 ns
     - 0.142 to 0.489 ns, banks 0 and 6 outside
     - 0.168 to 0.414 ns
   * - clk_bx insertion and skew
     - 1.881, 0.030 ns
     - 2.302, 0.248 ns
     - 2.330, 0.209 ns
   * - clk_cav insertion and skew
     - 1.772, 0.037 ns
     - 1.722, 0.064 ns
     - 1.671, 0.127 ns
   * - gate instances, largest load
     -
     - 793, 12 registers
     - 1,361, 8 registers
   * - worst gate delay and slew at ss
     -
     - 0.613 ns, 0.406 ns
     - 0.519 ns, 0.293 ns

The sign-off checks on route-9 passed setup and hold (setup +0.073 ns at ss,
hold +0.017 ns at ff), but the clocks check failed:

.. code-block:: text

   FAIL  clocks       20 of 22 items passed, 1113 s
           fail slew/func/tt_025C_1v80: 233.05 ps (at most 150), u_pickup.u_writer.memory[178]$_DFF_P_/CLK; 2289 of 15067 pins over

Cause and fix
-------------

sdlclkp_4 drives like a clkbuf_4. At ss it is 0.07 ns slower than the
clkbuf_8 leaf at 0.03 pF and 0.14 ns at 0.05 pF, and at tt its slew passes
150 ps at about 0.047 pF. Twelve registers of a FIFO entry spread over 200 um
load it with 0.06 to 0.08 pF, so the gated registers came a median 0.16 ns
after the free ones on the globally routed tree, set the latest arrival of
their regions, and had slow edges. Route-10 cut the clones to 8 registers
within 100 um: the gates came 0.10 ns after the leaves, skew and offsets met
their limits, and insertion fell to 4.055 ns, but 80 clock pins still had more
than 0.246 ns at ss (about 150 ps at tt) and the power rose by 5.1 mW, 1.6 mW
of it in the gates and 2.4 mW in the extra branch and region buffers. Route-11
moved up to six late gates of a region to the region buffer's net. The region
nets grew slower and the clock plan's aim rose from 3.835 to 4.006 ns, so that
change was dropped. The clones now hold at most 8 registers within 70 um.

Route-12, the first whole run with the bunch path's stage gates, missed setup
by 0.844 ns in the routed ECO. The worst path at ss ran from ``cmd_valid`` to
the command port's response words, through two wire-length buffers, so the
words stood far from the north pins, and their gate clocked them 0.34 ns after
its branch buffer:

.. code-block:: text

   Startpoint: cmd_valid (input port clocked by clk_core)
   Endpoint: u_command.words[14]$_DFF_PP0_
     0.09    0.66    0.69    9.04 ^ max_length22673/X (sky130_fd_sc_hd__buf_2)
     4    0.02    0.12    0.34   12.97 ^ u_command.u_first_word_gate.u_cell/GCLK (sky130_fd_sc_hd__sdlclkp_4)
                                 -0.63   slack (VIOLATED)

The command port's header, data, request and response registers, which sit at
the pins, went back on the free clock (commit a859bf9), and the run was
stopped.

Power
-----

The gates hold 8,125 flip-flops at 0.102 of their edges. The rest, which
release 1.0 loads on every cycle, keep about 48 mW of flip-flop power and
15 mW of leaf buffers. Three steps were taken against the 245 mW goal: the
plan's groups (250.0 mW in route-9), the bunch path's stages gated exactly on
the edge after a source loaded (801 flip-flops at 0.296 of the edges, proved
register for register against release 1.0 by ``make check_stage_compare``),
and a trial of the same rule on the turn filter behind the slot memory, whose
stages load on 0.61 to 0.70 of the edges and would save about 0.4 mW, so it was
not taken. Smaller clones, which the clock slew needs, cost about 5 mW. The
goal stays open in signoff/pending.

Not checked
-----------

Route-10 and route-11 ran no sign-off slack or clocks check, and route-12 ran
no sign-off check at all. The gate delays and slews above come from OpenROAD
on the flow's own extraction, the per-part power from the sign-off power
check's instance report.
