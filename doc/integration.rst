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

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Content
   * - GDS
     - the routed block, with the SRAM and standard-cell layouts merged in
   * - LEF
     - the abstract, with pins on the west, east and north edges and
       obstructions on every layer up to met5
   * - Liberty
     - one timing model for each mode (``func`` and ``shift``) at each corner
       (ss 1.60 V 100 C and ff 1.95 V -40 C), four in all
   * - netlist
     - the routed Verilog netlist, with the scan chains stitched
   * - SPEF
     - the extracted parasitics of the routed block
   * - SDC
     - the constraints of each mode, arranged by clock and interface
   * - clock schedule
     - every scheduled offset with its sinks, the paths it serves, its hold
       cost at ff and its value measured in the routed tree

The block's ports are registered at the edges, and no SRAM path reaches a
port. The SRAM's typical-only model therefore affects only internal paths, and
the port arcs of the timing models do not rest on it.

Pins and placement
------------------

The die is 3,059.86 x 3,062.28 um, with a core of 3,050 x 3,052 um, fixed at
RTL freeze. The LEF carries this size.

.. list-table::
   :header-rows: 1

   * - Side
     - Ports
     - Pins
     - Clock
   * - west
     - ``pu_*``, ``clk_bx``, ``rst_bx_n``
     - 71
     - clk_bx
   * - east
     - ``cav_*``, ``drv_*``, ``clk_cav``, ``rst_cav_n``
     - 228
     - clk_cav
   * - north
     - ``cmd_*``, ``rsp_*``, ``scan_*``, ``clk_core``, ``rst_core_n``
     - 108
     - clk_core, and each chain's clock for ``scan_*``

The south edge has no pins. The west and east pins lie on the middle part of
their edge, between the SRAM rows, and the north pins lie in the gap of the
north SRAM row. Signals inside the block use met1 to met4, and the power grid
uses met4 and met5, so no chip signal can be routed over the block.

Every input is timed as driven by sky130_fd_sc_hd__buf_4 (clocks by
clkbuf_8), and every output as loading 20 fF. Keep the chip's drivers and
loads within these.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
     - Insertion in the block
     - Skew
   * - ``clk_core``
     - 104.0 MHz
     - the chip tree, north
     - 3.83 ns at ss at the latest sink (run route-6), at most 4.0 ns
     - 0.6 ns among sinks without a scheduled offset
   * - ``clk_bx``
     - 40.079 MHz
     - forwarded with the pickup data, west
     - at most 3.5 ns
     - 0.5 ns
   * - ``clk_cav``
     - 50.099 MHz
     - forwarded with the cavity I/Q, east
     - at most 3.5 ns
     - 0.5 ns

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

The grid uses met4 and met5, with the cell rails and the SRAM rings tied to
it. The block holds its static drop within 3% of the supply on each rail,
measured from its own power pins with 3 mA per SRAM. The chip grid's drop up
to those pins adds to this, so the chip's budget for each rail must cover its
own share plus the block's 3%.

Test mode
---------

The block has eighteen mux-D scan chains. ``scan_in[0]`` to ``scan_in[15]``
and ``scan_out[0]`` to ``scan_out[15]`` are clocked by clk_core, bit 16 by
clk_bx and bit 17 by clk_cav. Each clk_core chain holds at most 1,500
flip-flops. Shift runs at 25 MHz on every clock (40.0 ns), with input and
output delays of 10.0 ns on the scan ports.

Hold ``scan_mode`` high for the whole test and use ``scan_en`` to shift.
Change ``scan_en`` only while every clock is stopped, because it is timed in
neither mode. With
``scan_mode`` high the reset synchronisers are bypassed, so the reset pins
act directly, and every SRAM is deselected, so the chains do not test the
SRAMs. Keep ``scan_mode`` and ``scan_en`` low in normal operation. In the RTL
``scan_out`` is tied low, and the chains drive it only in the netlist.

What is verified and what is not
--------------------------------

The block is signed off (run signoff-2, SIGNOFF PASS). The README's table of targets against measured
results gives each figure with the run and commit that made it, and
signoff/pending lists every check that fails (none at signoff-2). Check both before you take
a view into the chip. In particular:

* the SRAM read and input paths rest on a typical-only model, so their slack
  at ss and ff is an estimate, and the read data's hold after the next rising
  edge, which no timing view has, rests on the clock schedule check alone
* DRC and LVS treat the SRAMs as black boxes, and metal density was not
  checked
* the hand-off SDC sources the sign-off command's helper for
  ``at_mean_arrival``, so you need that command, or an equivalent of the
  helper, to read it
* the LEF leaves a strip of about 4.9 um along the south edge without
  obstructions
