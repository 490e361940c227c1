Amakihi-CFB integration notes
=============================

Amakihi-CFB is the crab-crossing angle feedback unit of the crab-cavity
controller, and most of its die. It is one hard block, ``amakihi_cfb``, in
sky130 with the sky130_fd_sc_hd cells and fourteen
sky130_sram_2kbyte_1rw1r_32x512_8 macros. It takes the pickups on the west
edge, exchanges cavity I/Q and drive with the converter on the east edge, and
talks to the control block over a command and a response stream on the north
edge. This page gives what you need to place it, clock it, power it, bring it
up and test it on the chip. The ports, registers and packets are specified in
the Amakihi-CFB interface, and the design in the Amakihi-CFB specification.

Hand-off views
--------------

``make handoff`` builds the views from the final routed layout, and checks
them against the netlist's ports. Every view but the binary GDS starts with a
line that names the layout it was made from by the sum of its DEF. The LEF,
the six timing
models and the six SDC files are committed in the repository's handoff folder,
and the sign-off run builds them again and compares them with the committed
ones. The GDS, the netlist and the SPEF stay in the build folder.

.. list-table::
   :header-rows: 1
   :widths: 14 46 16 24

   * - View
     - Content
     - Mode, corner
     - Made by
   * - GDS
     - the routed block, with the SRAM and standard-cell layouts merged in
     - all
     - the flow's stream-out of the final DEF
   * - LEF
     - the abstract: the die size, every signal pin, the supply pins VDD and
       VSS on the met4 and met5 straps of the grid, and obstructions on li1
       to met4 over the whole die
     - all
     - the router's abstract writer on the final layout, with the met4 straps
       added to the supply pins and the obstructions widened to the die
   * - Liberty
     - one timing model of the block's ports, with the clock insertion of
       each clock pin
     - ``func`` and ``shift`` at ss (1.60 V, 100 C), tt (1.80 V, 25 C) and
       ff (1.95 V, -40 C), six in all
     - the timer on the final layout, that corner's SPEF, cells and the
       SRAM's typical view, propagated clocks and the mode's constraints
       without port drivers, one corner in each timer run
   * - netlist
     - the routed Verilog netlist, with the scan chains stitched
     - all
     - the flow
   * - SPEF
     - the extracted parasitics of the routed block
     - ss, tt and ff
     - OpenROAD's extraction with the kit's max, nominal and min rules and via
       resistances, as sign-off extracts
   * - SDC
     - the constraints of one mode at one corner, in plain commands that any
       timer reads: clocks propagated from the pins, derates, case analysis,
       loads, port budgets and the reset bounds
     - ``func`` and ``shift`` at ss, tt and ff, six in all
     - the same timer run as the corner's model, from the mode's
       constraints with the mean clock arrivals as numbers
   * - clock schedule
     - every scheduled offset with its sinks, the paths it serves, its hold
       cost at ff and its value measured in the routed tree
     - ss and ff
     - the specification (Clocking)

The block's ports are registered at the edges, and no SRAM path reaches a
port. The SRAM's typical-only model therefore affects only internal paths, and
the port arcs of the timing models do not rest on it.

Read the model and the SDC of the same mode and corner together. The
project's own constraints count the command, response and scan budgets from
the mean arrival of their clock at the block's registers, which the sign-off
command measures in the layout. In the hand-off SDC these budgets count from
the clock edge at the block's pin, where the model's arcs start. The
registers outside launch and capture at the mean arrival, so the arrival at
that corner is added to each such input delay and taken from each such output
delay. Each SDC lists the arrivals it used in a comment. It leaves out the
port drivers, which are the chip's, and the SRAM derate and the crossings,
which lie inside the models.

The SDC propagates the clocks from the block's pins. Each model's clock pin
carries the block's own tree, and the model's arcs count from the edge at the
pin, so a timer that takes the clock as ideal at the block's registers takes
the tree off a second time. Give the block its clocks through the chip's tree,
or straight from a port, propagated.

The models carry no derate. The SDC sets the block's 5% derates, which reach
the models' clock-to-output arcs, while the setup and hold values of the
inputs stay as written. These values are single numbers taken with an ideal
edge at the pin, and the clock-to-output arcs depend on the load alone. The
reset bounds of 9.6 ns count from the pin without the clock tree, but a
model's recovery value already takes in the tree. The views therefore read
more slack at the inputs and the resets, and less at the outputs, than the
flat timing of the same layout, which stays the sign-off.

To time the ports as the chip sees the block, run ``make time_views``. It
reads only the technology LEF, the block's LEF, and the model and SDC of each
mode and corner, puts the block under a top whose ports drive its pins
directly, and reports the worst setup and hold slack into and out of the
block. It fails on a negative slack, on a port that has an arc but no
constraint, and on an SDC line that names anything the views do not have.
``make time_views_bad`` shows it failing on an input budget past the clock
period.

Pins and placement
------------------

The die is 3,059.86 x 3,062.28 um, with a core of 3,050 x 3,052 um, fixed at
RTL freeze. The LEF carries this size.

.. list-table::
   :header-rows: 1

   * - Side
     - Ports
     - Pins
     - Layer
     - Clock
   * - west
     - ``pu_*``, ``clk_bx``, ``rst_bx_n``
     - 71
     - met3
     - clk_bx
   * - east
     - ``cav_*``, ``drv_*``, ``clk_cav``, ``rst_cav_n``
     - 228
     - met3
     - clk_cav
   * - north
     - ``cmd_*``, ``rsp_*``, ``scan_*``, ``clk_core``, ``rst_core_n``
     - 108
     - met2
     - clk_core, and each chain's clock for ``scan_*``

The south edge has no pins. The west and east pins lie on the middle part of
their edge, between the SRAM rows, and the north pins lie in the gap of the
north SRAM row. Signals inside the block use met1 to met4, which the LEF
obstructs over the whole die. met5 carries only the supply straps, so a chip
signal may cross the block on met5 between them.

Every input is timed as driven by sky130_fd_sc_hd__buf_4 (clocks by
clkbuf_8), and every output as loading 20 fF. Keep the chip's drivers and
loads within these.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Entry pin
     - Insertion, ss
     - Insertion, ff
     - Skew, ss
   * - ``clk_core``
     - 104.0 MHz
     - north edge, met2, from the chip tree
     - 3.832 ns at the latest sink, SRAMs and offsets included (cap 4.0 ns)
     - 1.234 to 1.404 ns
     - 0.449 ns among sinks without an offset (limit 0.6 ns)
   * - ``clk_bx``
     - 40.079 MHz
     - west edge, met3, forwarded with the pickup data
     - 1.881 ns (limit 3.5 ns)
     - 0.697 to 0.720 ns
     - 0.030 ns (limit 0.5 ns)
   * - ``clk_cav``
     - 50.099 MHz
     - east edge, met3, forwarded with the cavity I/Q
     - 1.772 ns (limit 3.5 ns)
     - 0.641 to 0.671 ns
     - 0.037 ns (limit 0.5 ns)

The figures come from run signoff-3, measured by the project's clock schedule
check. One offset is scheduled: ``sram_read`` clocks each bank's SRAMs ahead of
its capture registers by 0.30 ns, measured at 0.201 to 0.393 ns at ss, with
the latest capture register 0.467 ns after clk0 at ss and at most 0.7 ns at
every corner. It stays inside the 4.0 ns cap. The specification (Clocking)
keeps the schedule with its sinks, paths and hold cost.

The three clocks are asynchronous to each other, and every path between them
passes through a synchronised crossing inside the block. No clock is divided
or generated inside the block, so every port is timed against one of these
three clocks at its own pin.

Pickup and cavity data are timed against their forwarded clock at the block's
pins. Route each forwarded clock with its data so that the pickups stay valid
1.0 to 11.0 ns after clk_bx and the cavity I/Q 1.0 to 9.0 ns after clk_cav at
the pins. The drive leaves with an output delay of 8.0 ns and a hold of 0.5 ns
against clk_cav at its pin.

The 4.0 ns clk_core insertion is shared with the converter and control
blocks. Command and response timing (input delay 4.3 ns, output delay 3.8 ns,
minimum 0.3 ns) counts from the mean clk_core arrival, because the chip tree
delivers clk_core to the control block with the same 4.0 ns insertion. Balance
the chip tree to the block's clk_core pin so that the mean arrival at its
sinks matches the control block's. The block's own offsets, including
``sram_read``, stay within the 4.0 ns, so you never need to allow for more.

Command protocol
----------------

``cmd`` and ``rsp`` are 32-bit valid/ready streams in clk_core. A command
packet is a header word, followed by one data word for the two write opcodes.
The block carries out packets one at a time and in order, and answers each
with one response packet that starts with a status word. ``cmd_ready`` stays
low while a response waits to be taken, so the control block must keep taking
responses to keep commands flowing. Coefficient writes go to shadow registers
and take effect through ``APPLY``. The opcodes, status codes, register map and
apply rule are in the Amakihi-CFB interface (Command packets, Registers and
Apply).

Reset sequence
--------------

Each reset is active low, asserted asynchronously and released through a
synchroniser in its own domain, so keep its clock running while you release
it. A crossing clears and resumes only while both its clocks run. To bring the
block up:

#. Start clk_core, clk_bx and clk_cav, and hold ``rst_core_n``, ``rst_bx_n``
   and ``rst_cav_n`` low. The three releases may come in any order.
#. After ``rst_core_n`` is released, ``cmd_ready`` rises within 4 clk_core
   cycles. You can then read ``CAPABILITY`` and ``STATUS``.
#. The slot memory clear takes 510 clk_core cycles (``STATUS`` bit 0). Slot
   memory commands wait for it, and slots arriving meanwhile are dropped and
   counted.
#. The crossings resume within 16 cycles of the slower clock after both of
   their resets are released (``STATUS`` bits 2 to 4 clear).
#. Write the coefficients and weights, send ``APPLY``, and wait for
   ``STATUS`` bit 1 to clear.

A reset of one domain alone leaves the others running, as described in the
Amakihi-CFB interface (Resets). If clk_bx or clk_cav is stopped or held in
reset while an apply is pending, send ``CANCEL``, because the marked item
cannot arrive.

Power
-----

The grid uses met4 straps running north to south and met5 straps running
east to west, with the cell rails and the SRAM rings tied to it. Both supplies
are pins of the LEF on both layers.

.. list-table::
   :header-rows: 1

   * - Pin
     - Layer
     - Straps
     - Width, pitch
     - Span
   * - ``VDD``, ``VSS``
     - met5
     - 112 each, alternating, the first VSS strap at y = 17.44 um
     - 3.2 um, 27.2 um between straps of one net
     - the whole width, x = 5.06 to 3,054.86 um
   * - ``VDD``, ``VSS``
     - met4
     - north to south over the logic band, each bank pair's channel, the
       streets and the north gap, under the obstruction
     - 1.6 um, 55.2 um between straps of one net
     - the core

Join the block on met5. The block's static drop is measured with the chip
feeding every met5 strap at both of its ends (x = 6.0 and 3,054.0 um), so
connect each strap at its west and east ends. The met4 pins are given for
reference and cannot be reached through the obstruction.

The block holds its static drop within 3% of the supply on each rail,
measured from those feed points with 3 mA per SRAM. Run signoff-3 measured
0.47% on VDD (8.42 mV) and 0.48% on VSS (8.57 mV) at the workload's 288.9 mW,
an estimate because the SRAM's power rests on its typical-only model. The chip grid's drop up
to them adds to this, so the chip's budget for each rail must cover its own
share plus the block's 3%.

Test mode
---------

The block has eighteen mux-D scan chains, each with its own ``scan_in`` and
``scan_out`` bit. No chain mixes clocks or ends on the first stage of a
synchroniser. Each chain starts at the flip-flop nearest its ``scan_in`` pin
and ends at the one nearest its ``scan_out`` pin, through a buffer at each
end. The flow lists every chain in order, from ``scan_in`` to ``scan_out``,
under the netlist's names.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flip-flops each
   * - 0 to 15
     - clk_core
     - 818 or 819, at most 1,500
   * - 16
     - clk_bx
     - 1,243
   * - 17
     - clk_cav
     - 706

Shift runs at 25 MHz on every clock (40.0 ns), so the longest chain loads in
1,243 cycles, about 50 us. To test the block:

#. Hold ``scan_mode`` high for the whole test. It bypasses the reset
   synchronisers, so the reset pins reach every flip-flop's clear directly,
   and it deselects every SRAM, so the chains do not test the SRAMs.
#. Hold ``rst_core_n``, ``rst_bx_n`` and ``rst_cav_n`` high (released) while
   you shift and capture. A reset asserted in test mode clears the flip-flops
   at once.
#. Run clk_core, clk_bx and clk_cav at the shift period, and raise
   ``scan_en`` to shift. Drive ``scan_in`` and sample ``scan_out`` against
   each chain's own clock.
#. Lower ``scan_en`` for the capture cycles and raise it again to unload.

The shift mode times every port at 40 ns against the mean register arrival
of the port's own clock, with input delays of 1.0 to 10.0 ns and output
delays of 0.0 to 10.0 ns. The resets stay bounded by 9.6 ns from their pins,
since they reach every flip-flop's clear in test mode. ``scan_en`` switches
between shift and capture at the shift period, and its budget is kept against
each of the three clocks, because they keep no fixed phase in test either.
From release 1.1 ``scan_en`` is also the test enable of every clock gate:
while it is high every gate passes the clock, so every chain shifts, and in
the capture cycles the gates' own enables decide. Keep ``scan_mode`` and
``scan_en`` low in normal operation, where the functional mode holds them
at 0. In the RTL ``scan_out`` is tied low, and the chains
drive it only in the netlist.

What is verified and what is not
--------------------------------

Releases 1.0 and 1.2 are signed off (SIGNOFF PASS in their release runs).
Release 1.3, the integrator clamp by ECO, misses setup of the functional mode
at ss on the PI units' paths and is not signed off. Release 1.4 has the same
function as a new layout, with a new clock tree, so its views replace release
1.3's whole. Release 1.5 is a new layout again, with new views; its release
run is in the README. The README's table of
targets against measured results gives each figure with the run that made
it, and tb/pending lists every check that fails. Check both before you take
a view into the chip. In particular:

* the SRAM read and input paths rest on a typical-only model, so their slack
  at ss and ff is an estimate, although from release 1.5 the SRAM's access
  and setup are timed at 2.3 times their typical figures at ss. The read
  data's hold after the next rising edge, which no timing view has, rests
  on the clock schedule check alone
* DRC and LVS treat the SRAMs as black boxes, and metal density was not
  checked
* the timing models carry no derate, and their setup and hold values are
  single numbers at an ideal edge, so the views read more slack at the inputs
  and less at the outputs than the flat sign-off timing of the same layout,
  and more at the resets by about the clock insertion; the flat timing is
  the sign-off
* below 20 multipliers the cavity loop misses its 300 ns pin-to-pin limit
  (tb/pending); the views are of the 40-multiplier block, which meets it
* the SDC's mean clock arrivals hold for the layout named in its first line
  only, and change with every new layout
