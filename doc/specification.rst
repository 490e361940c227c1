Amakihi-CFB specification
=========================

Amakihi-CFB is the crab-crossing angle feedback unit of a crab-cavity
controller. It serves one beam at one crabbing interaction point. For every
bunch slot it measures the head-tail tilt seen by two pickups, filters it over
turns, and corrects the phase setpoints of four crab cavities. It also closes
the RF loop of those cavities. The block is one flat level, ``amakihi_cfb``, in
sky130 with the sky130_fd_sc_hd cells and fourteen
sky130_sram_2kbyte_1rw1r_32x512_8 macros. It runs at 104.0 MHz at the slow
corner (ss, 1.60 V, 100 C). The plan's size of about 90,000 cells is not
reached: at the largest array, 40 multipliers, synthesis gives 72,410 cells
with 15,043 registers, so ``MULTIPLIERS`` stays at 40 and the block is that
size.

The pickups present a 12-bit slot number and the 14-bit difference and sum of
pickups A and B on every clk_bx cycle. The receiver checks the slot sequence
and passes each valid slot into clk_core. The tilt former divides each
difference by its sum and combines the two pickups into one 16-bit tilt sample.
The turn filter applies a four-tap FIR over turns to the new sample and the
three stored for that slot, then multiplies the estimate by the slot's weight.
The crab regulator sums the weighted estimates over each turn, corrects the
four cavity phases once a turn, and turns each phase into an I/Q setpoint.
Beside this bunch path, the cavity loop takes the 14-bit I/Q of the four
cavities from clk_cav, decouples them through a complex 4x4 matrix, runs a PI
regulator per cavity against the setpoints, and returns the drive in clk_cav.
You configure the block with packets on the command stream and read results on
the response stream.

What you see at the ports and registers, the arithmetic, the apply rule, the
resets and the ordering of requests are given in the Amakihi-CFB interface.
This page describes how the block is built to meet it.

Units and pipeline
------------------

.. list-table::
   :header-rows: 1
   :widths: 16 24 14 36 10

   * - Unit
     - Module
     - Clock
     - Function
     - Cells (estimate)
   * - pickup receiver
     - ``cfb_pickup_crossing``
     - clk_bx, clk_core
     - captures the pickups, checks the slot sequence, crosses entries through
       a 16-entry asynchronous FIFO
     - 2,000
   * - tilt former
     - ``cfb_bunch_path``
     - clk_core
     - two pipelined 16-bit quotient dividers, then the combination with
       ``TILT_GAIN_A`` and ``TILT_GAIN_B``
     - 8,000
   * - slot memory
     - ``cfb_bunch_path``
     - clk_core
     - seven banks of two ``cfb_sram_512x32``, with the bank's address, write
       and read capture registers at the macro pins
     - 7,000
   * - turn filter
     - ``cfb_bunch_path``
     - clk_core
     - FIR over turns and the slot weight
     - 6,000
   * - crab regulator
     - ``cfb_bunch_path``
     - clk_core
     - turn sum, phase correction and a sequential CORDIC
     - 4,000
   * - cavity crossings
     - ``cfb_cavity_crossing``, ``cfb_drive_crossing``
     - clk_cav, clk_core
     - a four-entry input crossing that takes the newest sample, and an
       eight-entry drive FIFO
     - 3,000
   * - cavity loop
     - ``cfb_cavity_loop``
     - clk_core
     - decoupling matrix and PI regulators on an array of ``MULTIPLIERS``
       18x16 signed multipliers
     - 50,000
   * - command port
     - ``cfb_command_port``
     - clk_core
     - packet decoder, registers and counters, apply control, slot memory
       access, response encoder
     - 5,000
   * - wrappers
     - ``cfb_sram_512x32``, ``cfb_sync``, ``cfb_reset_sync``
     - all
     - SRAM with its clock gate, synchroniser and reset synchroniser
     - 500

The units add up to about 85,500 cells, which the first synthesis will
replace with a count. The cavity loop is more than half of the logic, and the
SRAMs are most of the area.

``MULTIPLIERS`` sizes the cavity loop. Its default is 40, and 16 to 40 are
accepted, though below 20 the loop misses its 300 ns limit (see Cavity loop).
No clock is divided or generated inside the block. From release
1.1 the register groups that hold their value in most cycles sit behind clock
gates, and from release 1.2 each SRAM's clock passes a gate of its own (see
Clock gating). Release 1.3 limits the cavity loop's integrators to the drive's
full scale (see Integrator) and went into release 1.2's layout as a functional
ECO. Release 1.4 builds the same function as a new layout (see Functional
ECO). Release 1.5 keeps the cavity groups together through a ``CANCEL`` (see
Apply in the interface) and times the SRAM at its budget at ss (see Read
timing), as another new layout. The two-cycle cadence of the bunch path is a clock
enable.

Bunch path
----------

The bunch path pops an entry from the pickup crossing at most once every two
clk_core cycles, so it can process 52.0 M slots/s. The pickups deliver at most
40.079 M slots/s, one every 2.595 clk_core cycles. The path therefore has 30%
in hand, never holds the crossing back, and the crossing stays nearly empty.

A slot passes these steps in order:

#. The receiver registers ``pu_*`` at every clk_bx edge, beside the west pins,
   and checks the slot number as given in the interface (Bunch path).
#. In sequence, a valid slot is written into the pickup crossing. Slot 0 is
   written on every turn with its turn flag, whether ``pu_valid`` is set or
   not. An entry without ``pu_valid`` is a turn-only entry. It starts a turn at
   the regulator and touches no memory, so turns are counted and an apply can
   complete without beam.
#. The tilt former computes ``q_a`` and ``q_b`` in two pipelined dividers and
   combines them into ``x0``.
#. The slot memory reads the slot's entry in the issue cycle (an even cycle).
   The read data is captured at the bank and moves to the turn filter one
   registered stage later.
#. The turn filter forms ``est`` from ``x0`` and the stored ``x1``, ``x2``,
   ``x3``, then ``wgt`` with the stored weight.
#. ``wgt`` is added to the turn sum, and the shifted history is written back a
   fixed, odd number of cycles after the read.
#. At each turn start the regulator takes ``S``, updates the four ``c_k`` and
   runs the CORDIC for each cavity. The four new setpoints become active
   together at most 100 cycles after the turn-start entry was popped.

The turn sum cannot overflow. A turn has at most 3,564 slots of magnitude at
most 2^15, which sum to under 2^27 and leave the 32-bit ``S`` four bits of
headroom.

In sequence a slot comes back only after 3,564 clk_bx cycles (88.9 us), long
after its write-back. Reads fall on even cycles and write-backs on odd ones,
so the bunch path never meets itself on a bank port, even when two processed
slots share a bank. A sequence error is the only way to bring a slot back
early. The receiver therefore never restarts a turn on the number in error,
and restarts only at the first slot 0 that arrives at least 32 clk_bx cycles
(798 ns) after the most recent error. Two slot 0 entries on either side of an
error are then at least 33 clk_bx cycles apart at the pins and at least about
775 ns (80 clk_core cycles) apart when they are popped, after the crossing's
delay. The distance from read to write-back must stay below that, so that the
second read always sees the first write-back.

The apply rule is given in the interface (Apply). In the bunch path the tilt
group switches when the marked turn-flag entry reaches the combination of the
pickups, and the filter group when it reaches the turn filter. The marked entry
starts turn N, and the sum of turn N reaches the regulator gains at the next
turn start. The regulator group switches then, so the sum of turn N-1 is never
multiplied by the new gains.

Slot memory
-----------

Slot ``s`` is stored in bank ``s mod 7`` at address ``s div 7``. The 3,564
slots use addresses 0 to 509. Address 509 holds a slot only in bank 0, and
addresses 510 and 511 are never used. Each bank is a pair of 512x32 SRAMs,
read and written together on their read-write port (port 0) as one 64-bit
entry. Port 1 is not used.

.. list-table::
   :header-rows: 1

   * - SRAM
     - Bits 31:16
     - Bits 15:0
   * - low
     - ``x2`` (two turns ago)
     - ``x1`` (last turn)
   * - high
     - weight
     - ``x3`` (three turns ago)

The bunch path writes the low SRAM with its full mask and the high SRAM with
mask 0011, which keeps the weight. ``WRITE_WEIGHT`` writes only the high
SRAM's upper half (mask 1100), and ``READ_SLOT`` reads both SRAMs. At full
rate a bank sees the bunch path in two of every fourteen cycles, and commands
use the other twelve, with the bunch path first.

After ``rst_core_n`` is released, the slot memory writes zero to addresses 0
to 509 of the seven banks in parallel. This takes 510 cycles (4.9 us), during
which popped slots are dropped and counted and commands to the slot memory
wait. At 40.079 MHz at most about 200 slots are lost to a clear.

Read timing
~~~~~~~~~~~

The SRAM drives its read data after the falling edge of clk0, so the data has
half a cycle to reach a register. The bank's capture registers are placed
against the macro's pin edge, in the channel of its pair, and the data moves
to the turn filter one registered stage later. No read data crosses the die in
the half cycle.

The SRAM has a typical-only timing model. Its access is budgeted at 2.3 times
the typical figure, which is the ratio of the cells' ss and tt delays, giving
about 1.2 ns (estimate). Its input setup is budgeted the same way. The
constraints hold both budgets at ss: wherever the slow library is loaded,
they derate the SRAM's late cell delays and setup checks by 2.3, and at the
other corners by 1.10, so the flow's repair and the sign-off time the same
figures. ``make check_sram_budget`` reports the worst slack of the read and
input paths at ss and ff and fails on a negative slack, or at ss on an
access or setup that is timed below 2.3 times its typical value. The
capture registers are clocked 0.3 ns after their SRAMs' clk0 (the
``sram_read`` offset, see Clocking).

.. list-table:: Read path at ss, from the rising edge of clk0 (estimates)
   :header-rows: 1

   * - Event
     - Time
   * - falling edge of clk0
     - 4.81 ns
   * - read data at the capture registers (1.2 ns access, wire within the
       channel)
     - about 6.1 ns
   * - next capture edge (one period plus the 0.3 ns offset)
     - 9.92 ns
   * - required, after 0.5 ns setup and 0.3 ns uncertainty
     - 9.12 ns
   * - slack, after OCV and duty-cycle distortion in the tree
     - about 2.5 ns

The model holds the read data until 1 ns after the next rising edge of clk0,
and the Liberty view has no arc for that end, so timing analysis cannot see
it. Each bank's capture registers must therefore be clocked at most 0.7 ns
after its SRAMs' clk0 at every corner. The planned 0.3 ns and the schedule's
150 ps tolerance leave 0.25 ns for the spread among a bank's capture
registers, and the data end keeps at least 0.3 ns after the latest capture
edge (estimate).

Cavity loop
-----------

Each sample needs 80 products. The matrix needs 64 (sixteen complex products
of four real products each), and the PI regulators need 16 (four cavities, I
and Q, ``KP`` and ``KI``). An 18x16 multiplier covers both uses, a 16-bit
coefficient times a 14-bit sample, and a 16-bit gain times the 18-bit error.
The array is split in the same ratio. Of ``MULTIPLIERS`` = M multipliers,
Mp = ceil(M/5) serve the PI products and Mm = M - Mp the matrix products. A
sample takes max(ceil(64/Mm), ceil(16/Mp)) clk_core cycles, which
``CAPABILITY`` reports in bits 15:8.

.. list-table:: Array sizes
   :header-rows: 1

   * - M
     - Mp
     - Mm
     - Cycles per sample
     - Sample interval
     - Samples taken at 50.099 MHz
   * - 40
     - 8
     - 32
     - 2
     - 19.23 ns
     - every sample
   * - 30
     - 6
     - 24
     - 3
     - 28.85 ns
     - about two in three
   * - 20
     - 4
     - 16
     - 4
     - 38.46 ns
     - about one in two
   * - 16
     - 4
     - 12
     - 6
     - 57.69 ns
     - about one in three

At 16 the matrix group sets the rate, at 6 cycles rather than 5. The loop then
takes one sample in 2.9, which is still about every third sample. The input
crossing takes the newest sample whenever the loop is ready, so a smaller array
drops the older samples rather than falling behind.

Below 20 multipliers the loop misses the 300 ns pin-to-pin limit. A sample
that arrives just after a take waits for the next one, and a smaller array
has both a longer wait and a longer loop. ``make check_loop_pin_latency``
measures every size from 16 to 40 in the RTL, from the clk_cav edge that
captures a sample to the edge that loads its drive, plus 11.96 ns for the
clock insertion and output path (see Sizes and margins). Each size sees a
ramp with random gaps of one to three clk_cav cycles and 16,000 random
samples with clk_cav within 0.5% of nominal (run latency-1).

.. list-table:: Cavity loop latency at the pins, worst case measured
   :header-rows: 1

   * - M
     - Cycles per sample
     - Read register to write register
     - Pin to pin
     - Against 300 ns
   * - 16
     - 6
     - 17
     - 332.3 ns
     - 32.3 ns over
   * - 17 to 19
     - 5
     - 16
     - 312.3 to 312.9 ns
     - 12.3 to 12.9 ns over
   * - 20 to 25
     - 4
     - 15
     - 292.8 ns
     - met
   * - 26, 27
     - 4
     - 14
     - 272.7 ns
     - met
   * - 28 to 39
     - 3
     - 12 or 13
     - 252.7 ns
     - met
   * - 40
     - 2
     - 11
     - 212.6 ns
     - met

At 40 the array takes a sample every two cycles in two phases, A and B. Each
phase has 32 matrix products and 8 PI products. The cycle table below is for
the planned array. A smaller array spreads the operand phases over more
cycles, and only the planned array is held to the 11-cycle latency.

.. list-table:: Cavity loop at 40 multipliers
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Work
   * - 0
     - sample in the input crossing's read register, setpoint sampled
   * - 1, 2
     - matrix operands, phase A then phase B
   * - 2 to 4
     - two multiplier stages (Booth recoding and tree, then each group of four
       products compressed into one carry-save pair)
   * - 4
     - phase A partial sums, less the setpoint
   * - 5
     - error from the partial sums and the phase B pair (one 3:2 level and one
       fast adder), saturated to 18 bits
   * - 6, 7
     - PI operands, I components then Q components
   * - 7 to 9
     - two multiplier stages, ending in carry-save pairs
   * - 9, 10
     - integrator (limited to ``[-2^29, 2^29 - 1]``) and proportional sum for
       I then Q, in carry-save form with one fast adder, drive saturated to
       14 bits
   * - 11
     - drive sample in the drive crossing's write register

The operand select is registered once for each group of multipliers, so no
select net crosses the array. The integrator feeds itself at this fixed
latency. It is closed in the RTL, with carry-save inputs, one fast adder and
the limit in one cycle, and needs no clock offset.

The matrix group switches when the marked sample reaches the matrix products
in cycle 1, and the PI group when it reaches the PI products in cycle 6. Both
phases of a sample therefore use one set of values. The shadow PI gains are
copied into a register of their own when the marked sample is taken, and the
PI switch loads that copy. A ``CANCEL`` removes only the marks that are more
than five cycles from the PI switch, which at 40 multipliers is none, so a
sample that has switched the matrix also switches the PI group, with the
gains of its own ``APPLY`` even if a ``WRITE`` after the ``CANCEL`` has
changed the shadow. A mark kept so does not count as switched in the command
port, whose apply is no longer pending.

Integrator
~~~~~~~~~~

At 40 multipliers the loop has four PI units (``cfb_loop_pi_unit``). Each
holds the integrators of two components and updates one of them a cycle. It
adds the resolved ``KI`` product to the integrator in turn and limits the sum
to ``[-2^29, 2^29 - 1]``, the range whose ``A_j >> 16`` is the 14-bit drive's.
So that the drive need not wait for the limit, three drive sums are formed
side by side (the integrator with both products, and each of the two limit
values with the proportional product), and the limit test chooses among them
last.

Up to release 1.2 the integrator saturated at 32 bits. The drive reaches its
rail at ``|A_j| = 2^29``, so the integrator could wind up to four times the
drive's full scale and hold the drive on its rail long after the error had
turned (Amakihi-CFB design review, W1). A cavity trip, a setpoint step or a
turn-on transient gives such a case. The table follows one, with ``KP_0`` at
0, ``KI_0`` at 256, the identity matrix, setpoint 0 and a sample of +8191 in
the I component of cavity 0. The error is then +8191, and ``KI * e`` adds
2,096,896 a sample.

.. list-table:: Windup case
   :header-rows: 1

   * - Event
     - Release 1.2
     - Release 1.3
   * - drive at +8191
     - from sample 256
     - from sample 256
   * - integrator held at its limit
     - from sample 1,025, at ``2^31 - 1``
     - from sample 257, at ``2^29 - 1``
   * - the sample then turns to -8191
     - the drive stays at +8191, the wrong sign, for 768 samples (15.3 us at
       50.099 MHz), until the integrator is back at ``2^29``
     - the first drive is 8160, off the rail (-8161 in the mirror case)

Until the first sample on which an updated integrator would leave
``[-2^29, 2^29 - 1]``, every output and register equals release 1.2's. From
that sample on they may differ, and the drive leaves its rail sooner. In the
case above that is sample 257.

The change lies in ``cfb_loop_pi_unit`` alone: the limit test on the updated
sum, the two limit values, and the two drive sums formed from them. The
integrator registers stay 32 bits wide and keep their names. Bits 31 and 30
now repeat bit 29, and synthesis keeps equal registers, so every integrator
flip-flop of release 1.2 has a partner of the same name in the new netlist.
The model's integrator step changes in the same way and in nothing else.

The clamp bench (``tb/pi_clamp_tb.sv``) compares every drive sample with the
model in these cases:

* the windup case above and its mirror
* ``KP`` of the sign opposite to ``KI``. With ``KI`` at +256, ``KP`` at
  -32768 and an error of +8191, an integrator at its limit gives a drive of
  4096. A drive sum left at release 1.2's limit value would give 8191.
* ``KI`` and ``KP`` at their extremes and the error at the limits of
  ``sat_18``, where one update crosses the whole range

A limit at the wrong level fails the bench. A limit at ``2^28``, for
instance, never drives past 4095 with ``KP`` at 0. The bench runs on the RTL
(``make check_pi_clamp``) and on the routed netlist
(``make check_pi_clamp_netlist``). ``make check_pi_clamp_bad`` runs it with
release 1.2's unit, taken from its commit 0be5fe3, in place of the new one,
where it must fail. The sign-off
coverage and mutant checks run it as an extra bench. The locked testbench
stays as it was and passes against the changed model.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Period
     - Pin side
     - Setup uncertainty
     - Logic
   * - ``clk_core``
     - 104.0 MHz
     - 9.615 ns
     - north
     - 0.30 ns
     - everything but the edge registers below
   * - ``clk_bx``
     - 40.079 MHz
     - 24.950 ns
     - west
     - 0.75 ns
     - pickup capture, sequence check, pickup FIFO memory and write pointer
   * - ``clk_cav``
     - 50.099 MHz
     - 19.960 ns
     - east
     - 0.60 ns
     - cavity capture, input FIFO memory, drive read side and output
       registers

clk_bx and clk_cav come from the RF reference with unknown phase, so the three
clocks are asynchronous to each other. Hold uncertainty is 50 ps on every
clock. Every path between two clocks passes through one of the three
crossings.

Each reset is asserted asynchronously and released through a
``cfb_reset_sync`` in its own domain. The outcome of each reset alone is given
in the interface (Resets). Inside the block it works as follows.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Reset alone
     - Inside the block
   * - ``rst_core_n``
     - The core and its counters are cleared. The clk_bx side of the pickup
       crossing and the clk_cav side of the drive crossing see the core reset
       through their own synchronisers and stop. The cavity input crossing's
       write side keeps running. After release the slot memory clear runs for
       510 cycles.
   * - ``rst_bx_n``
     - The clk_bx side stops at once. The core side sees the reset through its
       own synchroniser, stops popping, and the pickup crossing is then
       cleared. After release the receiver waits for a restart as after a
       sequence error.
   * - ``rst_cav_n``
     - The clk_cav sides stop at once. The core sees the reset through its own
       synchroniser, so the input crossing reads empty and drive samples still
       in the loop are refused and counted in ``DRIVE_REFUSED``. The
       integrators keep their values.

Crossings
---------

Each crossing has a side in each of its two domains. A side stops at once on
its own reset, and through a ``cfb_sync`` of the other domain's reset when the
other side is in reset. The side in reset does not clear its pointer
asynchronously, because the running side would read a partly cleared pointer
or word and could mix two entries into one slot number. Both sides first
signal that they have stopped, through a ``cfb_sync`` in each direction, and
only then are the pointers cleared. While a crossing is stopped or clearing,
its write side drops and counts what it is given and its read side reads
empty. It resumes within 16 cycles of the slower clock after both resets are
released, and stays stopped while the resetting side's clock is stopped.

After a core reset the drive crossing's read side drains, moving its pointer
up to the synchronised write pointer, and leaves the drain after two cycles in
a row that show the crossing empty. An entry still unread in the first drain
cycle is passed over, never delivered. Such an entry is left only when two
drive writes reach the read side in one clk_cav cycle and the core reset stops
the write side in that same cycle. At the nominal clocks the cavity loop writes
each drive sample 5.3 to 14.9 ns after a clk_cav edge (run drain-1), so no two
writes fall between two edges and a simulation at those clocks never reaches
the case; at a clk_cav of 21.0 ns it does. The drain rule check
(``make check_drain_rule``) runs there, resets the core at that moment 24
times, and asserts the rule in every drain.

With ``drained`` stuck at 1 the read side leaves the drain one clk_cav cycle
sooner. In run drain-1, after core resets of 20 and 50 ns its drive pins showed
one or two drive words more than the design's in the following 2.5 us, and as
many after resets of 200 ns. The restart stays inside the 16-cycle bound, so no
behaviour that the interface states tells the two apart. The drain rule check
catches this mutant. The sign-off mutant check cannot, because its bench also
runs on the netlist, where the read side's state has no name, and it lists the
mutant as a survivor.

Every pointer is Gray coded and passes a two-flop ``cfb_sync``. In the
derivations below a pointer reaches the second synchroniser stage within three
periods of the receiving clock (one period of phase, one for a first stage
that resolves to the old value, one for the second stage), and the receiving
logic acts on it at the next edge.

.. list-table::
   :header-rows: 1
   :widths: 14 10 38 38

   * - Crossing
     - Entries
     - Traffic
     - Depth
   * - pickup
     - 16
     - 70-bit entries (turn, bunch, slot, four samples), at most one per clk_bx
       cycle, popped at most every two clk_core cycles
     - From a write until the writer sees the entry freed takes at most
       147.9 ns (38.5 ns to the core, 9.6 ns to the pop, 74.9 ns back through
       the clk_bx synchroniser, 24.95 ns to the full flag). That is under six
       writes, so at most six entries are in use and ten are spare.
   * - cavity input
     - 4
     - every ``cav_valid`` sample, never refused, overwriting the oldest entry
     - The read register is loaded at most 48.1 ns after a write (38.5 ns
       through the synchroniser and one cycle with ``sample_ready`` low). The
       entry is overwritten by the fourth write after it, 79.8 ns later, so the
       word read is always still in place with 31.7 ns to spare.
   * - drive
     - 8
     - one drive sample per sample taken, refused when full
     - From a write until the writer sees the entry freed takes at most
       118.3 ns (59.9 ns through the clk_cav synchroniser, 20.0 ns to the
       output register, 28.8 ns back, 9.6 ns to the full flag). That is under
       six writes at the 19.96 ns sample interval, and seven when a take lands
       one cycle early, so one entry stays spare.

The cavity input crossing has no full test and no returned read pointer. A
full test would need the read pointer back in clk_cav, and that round trip of
up to 118 ns spans nearly six writes, more than four entries hold. It would
refuse samples at 40 multipliers and, at 16, keep old samples while refusing
the newest. Instead the writer overwrites the oldest entry, and the reader loads
the entry just before the synchronised write pointer whenever that pointer has
moved since the last sample taken. Samples passed over are counted in
``CAVITY_DROPPED``.

Every Gray pointer, FIFO word and synchroniser path between two clocks is
bounded by set_max_delay of at most 9.6 ns. This keeps the bits of a pointer
within one code of each other at the receiver, because no pointer changes
faster than once every 19.2 ns. It also makes a FIFO word settle before its
pointer can be seen, since that takes at least two periods of the receiving
clock. Asynchronous clock groups and bounded crossing paths follow the
note on FPGA timing closure and Vivado design optimisation in practice
(sections on the timing constraint and baseline constraint method, and on
clock domain crossing).

Floorplan
---------

The outline, fixed at RTL freeze, is a die of 3,059.86 x 3,062.28 um with a
core of 3,049.80 x 3,051.84 um in whole rows (1.0:1), which the placed area of
5.04 mm2 fills to 54.15% (run signoff-3). An SRAM is
683.1 x 416.54 um. Each bank pair stacks two of them with their pin edges
facing a 70 um channel, the upper one in R0 and the lower one in MX, which
makes the pair 683.1 x 903.1 um. The pair's side pins face a 60 um street on
its west side.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Region
     - Placement
   * - south row
     - banks 0 to 3, flush with the south core edge, each a street and a pair
       (743.1 um), 2,972.4 um in all
   * - north row
     - banks 4 to 6, flush with the north core edge, in the first, third and
       fourth of four 743.1 um slots
   * - north gap
     - the second slot (743.1 to 1,486.2 um from the west edge), holding the
       command port and the clk_core trunk
   * - logic band
     - the 1,254 um between the rows, from west to east: pickup receiver, tilt
       former, turn filter and crab regulator under the command port, cavity
       loop with its crossings at the east edge
   * - channels
     - each pair's bank registers, the capture registers against the pin edges
   * - streets
     - the SRAM side pins, the bank's clock branch and its signals

Soft blockages keep the streets and the channel mouths free for routing and
the bank logic.

.. list-table:: Pin sides
   :header-rows: 1

   * - Side
     - Ports
     - Pins
   * - west
     - ``pu_*``, ``clk_bx``, ``rst_bx_n``
     - 71
   * - east
     - ``cav_*``, ``drv_*``, ``clk_cav``, ``rst_cav_n``
     - 228
   * - north
     - ``cmd_*``, ``rsp_*``, ``scan_*``, ``clk_core``, ``rst_core_n``
     - 108

The west and east pins lie on the band's span of their edge, beside the
capture and launch registers of their clock. The north pins lie in the gap.
The south edge has no pins.

Clocking
--------

clk_core enters at the north edge, in the gap of the north macro row. One
clkbuf_16 at the pin drives the trunk down the gap to the centre of the logic
band, about 1,890 um. There, fork buffers of up to 8 legs each start the legs,
and each leg reaches its region through two clkbuf_16. Regions, branches and
leaves are found by halving the sink positions: a leaf clkbuf_8 drives up to
20 sinks within 100 um, a branch clkbuf_16 up to 10 leaves within 300 um, and
a region clkbuf_16 up to 8 branches within 500 um. Nets between clock buffers
use met3 and met4 at double width and spacing. From release 1.2 each SRAM's
clk0 is driven by a clock gate of its own, and a bank's two gates are fed from
the point of the tree that gives the ``sram_read`` offset (see Gated clock
tree). In releases 1.0 and 1.1 one clkbuf_8 per bank drove both clk0 pins from
that point.

The tree is balanced in the sign-off timer. After the tree is built, early
regions get clkbuf_4 pads, whose delay is measured, until each region reaches
the latest one as built. After routing, the extracted tree is planned again to
the lowest latest arrival that removing pads can reach, and the ECO applies
the plan. In each later round it re-chooses the feed of any bank whose worse
half lies more than 0.11 ns off its offset, since a bank's two SRAM gates share
one feed and their capture registers can stand 0.14 ns apart.

The plan's trunk along the band, with a branch up or down each street, was
replaced by this star of forks and legs, because the router's tree builder
alone gave 4.8 to 5.0 ns of insertion at ss, and the star reaches every region
through the same number of buffers.

.. list-table:: clk_core insertion at ss, latest sink
   :header-rows: 1

   * - Segment
     - Budget
     - Release 1.0 (run signoff-3)
     - Release 1.1 (run signoff-6)
   * - pin to the trunk buffer's output
     - 1.2 ns
     - 0.59 ns
     - 0.60 ns
   * - trunk wire, fork and legs
     - 1.0 ns
     - 1.65 ns
     - 1.29 ns
   * - pads
     -
     - 0.59 ns
     - 0.89 ns
   * - regions, branches and leaves or gates
     - 1.3 ns
     - 0.95 ns
     - 1.11 ns
   * - total
     - 3.5 ns
     - 3.78 ns
     - 3.89 ns, against the specification's cap of 4.0 ns at every sink

Each segment ends at a buffer's or gate's output, on the path to the latest
sink at ss with parasitics extracted as sign-off extracts them and the 5%
derates (``scripts/clock_segments.tcl``). In release 1.1 that sink sits behind a gate
clone, whose 0.45 ns from the branch buffer is the largest single step of the
path, and the latest sink at ff arrives at 1.31 ns. The project's clock
schedule check gave 3.832 ns at ss and at most 1.404 ns at ff in release 1.0,
on the router's heavier extraction, which the ECO and that check used until
release 1.1. Both now read parasitics extracted as sign-off extracts them.

The far corners set the total. The south-east corner lies about 4,100 um of
wire from the pin, so a star of this shape leaves little room below 3.8 ns.

The cap includes the SRAMs and every scheduled offset. It is shared with the
converter and control blocks, which see clk_core at the same 4.0 ns, so no
offset may push a sink past it. A sink that an offset made 0.3 ns late would
still arrive by 3.8 ns. Sinks without a scheduled offset stay within 0.6 ns of
each other.

clk_bx and clk_cav each drive a small tree at their own edge, within 3.5 ns of
insertion and 0.5 ns of skew. clk_bx has about 1,250 sinks (estimate), mostly
the 16 words of 70 bits of the pickup FIFO, which are written in clk_bx.
clk_cav has about 720 (estimate). The capture registers sit on the shallow
part of these trees. Pickup and cavity data may change 1.0 ns after the edge
at the pins, so a capture clock that arrives later than that would need hold
delay on every input.

The scheduled skew starts with one offset and grows only from placed timing.
Skew is the capture clock's arrival less the launch clock's. It adds to setup
slack and takes from hold slack, as in the note on FPGA timing constraints
(sections on clock skew, setup margin and hold margin).

.. list-table:: Clock schedule
   :header-rows: 1
   :widths: 11 14 20 31 10 14

   * - Offset
     - Sinks
     - Paths served
     - Hold cost at ff
     - Planned
     - Measured
   * - ``sram_read``
     - clk0 of the 14 SRAMs, taken from release 1.2 at the output of each
       SRAM's gate
     - read data from ``dout0`` into the bank's capture registers, in half a
       cycle
     - The SRAM input paths gain up to 0.3 ns of hold and lose 0.3 ns of a full
       cycle of setup. The SRAM gates' enables gain the offset and the gate's
       delay of hold and lose as much setup (see Gating checks). The read
       data's end, which timing analysis does not see, keeps at least 0.3 ns
       of the model's 1.0 ns after the next rising edge (estimate).
     - 0.3 ns before the bank's capture registers
     - 0.201 to 0.393 ns at ss, latest capture 0.467 ns after clk0 (release
       1.0, run signoff-3). 0.173 to 0.410 ns at ss, latest capture 0.491 ns
       (release 1.1, run signoff-6). 0.206 to 0.349 ns at ss, latest capture
       0.383 ns at ss and 0.150 ns at ff after the gated clk0 (release 1.2,
       run signoff-8). Release 1.3 kept that tree. Release 1.4 has a new
       one, on which the offsets are measured again (see Functional ECO).

Every offset is met within 150 ps in the routed tree at ss. Each bank's
capture registers are clocked at most 0.7 ns after its SRAMs' clk0 at ss and
at ff. Offsets on the cavity loop, such as early product registers that lend
time to the accumulating stages, are added only where placed timing shows that
the carry-save form is not enough. Their hold buffers count against the 2%
budget, and each enters this table with its sinks, paths and hold cost.

Clock gating
------------

Release 1.0 clocked all 15,046 flip-flops on every edge, and 3,581 of them
were enable flip-flops whose feedback multiplexer switched on every edge. In
release 1.1 every register group that loads in at most about half the cycles
of the workload sits behind a clock gate, and its registers become plain
flip-flops. No port and no register shows a different value on any cycle. The
target is the workload power of the sign-off power check, at most 245 mW
against 288.9 mW in release 1.0 (run signoff-3).

Release 1.1 missed that goal (run signoff-6, see Sizes and margins). Of the
SRAMs' 116.1 mW, 75.6 mW is the fixed 3 mA that each macro draws. Nearly all
of the other 40.5 mW is the 13.81 pJ that the macro's Liberty view charges on
every rising and every falling edge of clk0, whatever csb0 and web0 are.
Release 1.2 adds a gate on the clk0 of each of the fourteen macros, for
the same 245 mW goal. A bank is selected in two of fourteen cycles at the full
slot rate and in about one cycle in nine at the workload's slot rate. The
gates therefore leave about 0.110 of the clock edges to each macro, which
saves about 36 mW (estimate).

Gate cell
~~~~~~~~~

``cfb_clock_gate`` instantiates sky130_fd_sc_hd__sdlclkp_4. The cell latches
its enable while the clock is low and passes the next rising edge when the
latched value is 1. Synthesis infers no gate of its own. The gate's test
enable (``SCE``) is driven by ``scan_en``:

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - Gates
   * - functional
     - held at 0
     - the functional enables decide
   * - scan shift
     - 1
     - every gate passes the clock, so every chain shifts
   * - scan capture
     - 0
     - the functional enables decide, so the chains test them

``scan_mode`` is not used for the test enable. A test enable held at 1 would
leave the registers behind the gate untimed, since the timer passes no
rising edge through a gate whose enable is constant 1. The latch is not
scanned, and no chain changes length. The RTL runs use a model of the cell
(``sim/sky130_fd_sc_hd__sdlclkp_4.v``); gate-level runs use the kit's model.

Gate groups
~~~~~~~~~~~

The enable of a gate is the load condition of exactly the registers behind it.
Registers that load on different edges, such as an address and the read data
that it returns two edges later, never share a gate. An enable comes from
registers with a reset or from shallow logic of them, so it is known after
every reset and settles before the rising edge at the gate, which the tree
reaches one stage before the registers. A register whose synchronous clear,
apply switch or memory clear needs an edge after reset keeps that condition
in its enable.

.. list-table:: Gate groups (flip-flops behind the gates, from the synthesized netlist; share of clock edges that the gates pass in the workload run, make gate_activity on commit 0098bd9 unless the row names another run)
   :header-rows: 1
   :widths: 26 8 10 30 13 13

   * - Group
     - Gates
     - Flip-flops
     - Enable
     - Planned share
     - Measured share
   * - pickup FIFO entries, 16 x 70 (clk_bx)
     - 16
     - 1,120
     - that entry's write
     - 1 write in 16
     - 0.048 per entry
   * - cavity FIFO entries, 4 x 112 (clk_cav)
     - 4
     - 448
     - that entry's write, not on the pointer's clear edge
     - 1 write in 4
     - 0.245 per entry
   * - drive FIFO entries, 8 x 112
     - 8
     - 896
     - that entry's write
     - 1 write in 8
     - 0.059 per entry
   * - crossing read registers (pickup head word, cavity sample)
     - 2
     - 182
     - the read's load
     - at most 0.5
     - 0.295 and 0.472
   * - configuration (command shadow registers, one gate each; the loop's
       active matrix and PI gains, and the PI gains taken with a marked
       sample; tilt gains, filter taps, regulator group)
     - 65
     - 1,968
     - the register's write or its group's apply switch
     - almost none
     - 0.000
   * - slot memory, per bank: address and write enable, history write data,
       weight write data, read capture, output hold
     - 35
     - 1,414
     - the access; a write-back or clear; a write-back, clear or command
       write; the read-data edge (a registered flag); the edge after it
     - 2 in 14 at the full slot rate
     - 0.116, 0.064, 0.074, 0.046, 0.046
   * - slot memory response word
     - 1
     - 64
     - a response, the edge after it, and the clear after reset
     - small
     - 0.075
   * - bunch path stages behind the pickup head: entry, slot number, both
       dividers, tilt products and sample, the filter's tap-0 product
     - 25
     - 801
     - a flag set on the edge after one of the stage's sources loaded, set
       during reset
     - about 0.39
     - 0.296
   * - regulator accumulation (running sum)
     - 1
     - 32
     - a turn start or a valid slot
     - about 0.39
     - 0.295
   * - per-turn state (turn sum, operands, correction, update steps, CORDIC,
       setpoints)
     - 10
     - 511
     - running, by step
     - a few hundred cycles a turn
     - at most 0.002
   * - cavity loop (held samples and setpoints, errors, drive lanes)
     - 19
     - 432
     - the sample's valid, or the stage's valid
     - about 0.5
     - 0.472
   * - status counters, bits 31:4 and their carry lookahead
     - 14
     - 385
     - the carry out of bits 3:0, and that carry one edge later
     - small
     - 0.007
   * - SRAM macros, one gate each (from release 1.2)
     - 14
     - none
     - the macro's select (see SRAM gates)
     - about 0.110 per macro at the workload, 2 in 14 at the full slot rate
     - 0.109 to 0.110 for the low macros, 0.115 to 0.116 for the high ones
       (make gate_activity on commit a6e8332)
   * - total
     - 210
     - 8,125
     -
     -
     - 0.102 of the edges of their clocks, for the flip-flops

Release 1.0 loads the bunch path's stages, the slot memory's locators and
flight stages, the multiplier products and operands of the cavity loop and its
integrators on every cycle. A gate on a stage's valid would change their
values on the cycles in between, so a stage is gated only where its inputs are
held registers and constants. Such a stage takes a new value only on the edge
after one of its sources loaded, and its gate opens on exactly those edges,
from a flag register that is set during reset so that the pipeline fills as
in release 1.0. ``make check_stage_compare`` runs release 1.0's bunch path
(commit 2becc18) beside the design in the workload and apply runs and compares
every gated stage register on every edge, unknown values included. The turn
filter's stages after the slot memory read free-running entry registers and
stay on the free clock, as do the cavity loop's operands and products, whose
two phases alternate on every cycle: of its 6,463 flip-flops 432 are gated
besides the active matrix and gains and the gains taken with a marked sample. A trial of the same rule on the turn
filter, with the slot memory's entry registers gated on the read and the edge
after it, found those stages loading on 0.61 to 0.70 of the edges, for about
0.4 mW, so they stay on the free clock. The command port's header, data,
request and response registers stand at the command and response pins and
are not gated: behind gates they moved away from the north edge, and the path
from ``cmd_valid`` to the response words missed setup by 0.63 ns at ss. The read capture and
output hold registers of a bank keep the last read data on edges where the
SRAM model drives unknown data, which release 1.0 captured. The cavity FIFO no
longer writes the sample of the pointer's clear edge into the entry at the old
pointer, which the reader never reads.

The share is measured by ``make gate_activity``: a monitor bound to every
``cfb_clock_gate`` counts the rising edges that the latched enable passes in
the testbench's workload run, on the RTL, and fails on an enable that is
unknown at an edge after its domain's reset. On the release 1.2 RTL (commit a6e8332) the 196
gates of release 1.1 pass the same shares as in the table to three places. The
high macros pass more edges than the low ones because they also take the
weight writes of ``WRITE_WEIGHT``.

SRAM gates
~~~~~~~~~~

Each ``cfb_sram_512x32`` wrapper puts a ``cfb_clock_gate`` on its macro's
clk0. The enable is the select that drives csb0, which is the bank's
registered chip select (``low_cs`` or ``high_cs``) with ``scan_mode`` taken
out. The test enable is ``scan_en``. Each select register loads its macro's
access one edge ahead, so it is set on the edge before an access and is clear
again once no access follows. The gate therefore passes exactly the rising
edges on which the macro samples a selected access, and the falling edge after
each one, after which the read data appear. On the other edges the macro holds
``dout0``. The capture registers load only on the read-data edge, so no
register value changes.

Reset clears the selects, so the gates stay closed through reset. They open
for the slot memory clear, 510 writes after each core reset, and then for the
bunch path's reads and write-backs and for the commands that reach the slot
memory. In scan shift ``scan_mode`` holds every macro deselected while
``scan_en`` opens its gate. In scan capture the select decides, and
``scan_mode`` holds it at 0.

The select registers load on every edge of the free clock and are never
placed behind the bank's access gate. The address and write enable registers
behind that gate load only on accesses, and a select among them would keep
its value from one access to the next. The last write of the slot memory clear
(address 509) would leave it set. Every macro would then be selected on every
edge and repeat its last access without harm, and its gate, whose enable is
that select, would pass every edge. That would give back about 36 mW and leave
the block near 256 mW (estimate). No register would change value, so a check
that compares a gate with its own enable still passes, and no stuck-at mutant
models the fault (Amakihi-CFB design review, M1). The SRAM clock check (see
Gating checks) compares the passed edges with the accesses instead.

Gated clock tree
~~~~~~~~~~~~~~~~

Gates are nodes of the clock tree. The netlist has one gate per enable, and
the clock tree stage clones each gate on registers by load. Its registers are
split across their longer side into groups of at most 8 within 70 um, and each
clone stands at the centre of its group. In clk_core a clone takes the place of a
leaf buffer, driven by a branch buffer. In clk_bx and clk_cav the tree builder
builds the tree to the clones and balances the gated registers against the
free ones.

The load limit follows from the cell. sdlclkp_4 drives like a clkbuf_4, and
the latest clk_core sink had only 0.17 ns of room under the 4.0 ns cap in
release 1.0, and the sign-off command holds the clock slew at every register
at tt to 150 ps, which sdlclkp_4 passes at about 0.047 pF. On the globally
routed tree at ss, clones of up to 12 registers within 200 um switched a
median 0.16 ns slower than the leaf buffers and left 2,289 clock pins over
150 ps at tt (run route-9). Clones of 8 within 100 um were 0.10 ns slower and
left 80 pins over 0.246 ns at ss (route-10), so a clone's registers now lie
within 70 um. The clock plan budgets the gate's Liberty delay against the leaf
buffer that it replaces, at 0.3 ns input slew:

.. list-table:: Leaf delay budget (Liberty, 0.3 ns input slew)
   :header-rows: 1

   * - Leaf
     - Load
     - Delay at ss
     - Slew at ss
     - Delay at ff
   * - clkbuf_8, 20 registers
     - 0.05 pF
     - 0.399 ns
     - 0.160 ns
     - 0.165 ns
   * - sdlclkp_4, 8 registers
     - 0.03 pF
     - 0.471 ns
     - 0.178 ns
     - 0.159 ns
   * - sdlclkp_4, 8 registers and a long net
     - 0.05 pF
     - 0.537 ns
     - 0.261 ns
     - 0.190 ns

A gated register therefore comes up to 0.14 ns after a free register of the
same branch at ss, and about as early at ff. The tree tuning pads each region
to the latest leaf of the slowest region, gates included, so the gates' delay
adds once to the insertion and not to the spread between regions.

The SRAM gates are not cloned. Each is its macro's clock leaf and drives one
clk0 pin of 0.0069 pF. A bank's two gates stand in the place of release 1.1's
leaf, a clkbuf_8 per bank that drove both clk0 pins, at the mouth of the
pair's channel between the two pins, each two rows towards its own pin. They
share one feed, the tree point that gives the ``sram_read`` offset, and the
offset is taken at the gate's output (clk0). Gates beside their own pins,
about 155 um apart, drew the feed net out to both, which slowed every other
leaf of the feeding region and put clk_core at 4.025 ns (run route-16). The
clock plan budgets the gate's Liberty delay at ss and ff against the leaf that
it replaces:

.. list-table:: SRAM clock leaf budget (Liberty, 0.3 ns input slew)
   :header-rows: 1

   * - Leaf
     - Load
     - Delay at ss
     - Slew at ss
     - Delay at ff
     - Slew at ff
   * - clkbuf_8, both clk0 pins of a bank (release 1.1)
     - about 0.028 pF (estimate)
     - 0.357 ns
     - 0.107 ns
     - 0.145 ns
     - 0.054 ns
   * - sdlclkp_4, one clk0 pin (release 1.2)
     - about 0.012 pF
     - 0.401 ns
     - 0.103 ns
     - 0.130 ns
     - 0.045 ns

The clkbuf_8 load is the two pins and about 170 um of wire between them,
which stand about 150 um apart across the channel (estimate). At ss the gate
is 0.044 ns slower than the leaf, so the clock plan moves each bank's tap up
the branch by that much, and clk0 keeps its arrival at ss. At ff the gate is
0.015 ns faster, and with the higher tap clk0 comes about 0.03 ns earlier
against the bank's capture registers (estimate). The clock schedule check
holds it to the 0.7 ns capture limit at ff as at ss. The insertion at the SRAMs
stays as in release 1.1.

On the routed tree each gate also drives about 80 um of wire to its pin, and
the gates switch in 0.41 to 0.48 ns at ss and 0.12 to 0.14 ns at ff, with a
slew of at most 0.21 ns at clk0 at ss (run route-17). The tuning takes the
measured delay after its first try, so the offsets hold.

Gating checks
~~~~~~~~~~~~~

Each gate's enable has a setup and a hold check against the rising edge at the
gate's clock pin, from the cell's Liberty view. They are timed with every
other path, in both modes at ss, tt and ff, and the repair stages treat them
as any other endpoint. In the shift mode ``scan_en`` is timed to the ``SCE`` pin of every gate
as to that of every scan flip-flop.

An SRAM gate's enable path starts at the select register and ends at the gate
one cycle later. The select register is clocked with the bank's logic, and
its edge comes after the gate's clock edge by the ``sram_read`` offset and the
gate's delay, about 0.7 ns at ss (estimate). At ff this lead is hold margin
for the enable, and in the full cycle it is a small setup cost. The SRAM gates
are timed at ss and ff in both modes with the other gates.

The SRAM clock check (``tb/sram_clock_check.sv``) compares, for each macro,
the clk0 edges that its gate passes with the accesses that the testbench's own
traffic calls for. These are the 510 clear writes after each core reset, one
read and one write-back for each processed slot of the macro's bank, and the
command reads and writes that reach the macro. It works the expected accesses
out from the ports alone and compares at the answer to a ``SLOTS_PROCESSED``
read, once the slot memory has been idle for 2 us. Where the pickup crossing
fills or a span holds both the clear's end and a pickup reset, the banks are
compared through their sums. The check does not compare a gate with its own
enable, which a select left set would satisfy (see SRAM gates).

The check reads each macro's clk0, which the sign-off testbench may not reach,
so it runs over the testbench's twelve runs as ``make check_sram_clock``, and
the sign-off coverage and mutant checks run the same twelve runs with the
check as an extra bench. It fails on two faults, one that puts the selects
behind the access gate and one that holds an SRAM gate's enable at 1
(``make check_sram_clock_bad``, and the sign-off faults check).

The check ignores the edges while ``rst_core_n`` is low at the port. When the
core reset falls while an access is pending, the select may clear after the
gate's latch has closed but before clk0 rises. The gate then passes one edge
on which csb0 is already high. The design is unharmed, since the clear after
the reset rewrites every entry, but the edge has no access
(Amakihi-CFB design review, M2). A span of traffic that a core reset cuts
short is not compared.

Functional ECO
--------------

A change to the logic alone, after a release is signed off, goes into the
release's layout as a functional ECO. The ECO is a scripted stage of its own,
kept in the build as the method for the next change. The release stays the
frozen design: ``rtl/``, the model, ``tb/`` and ``tests/cases/`` hold its
content, and ``make`` rebuilds its database. The change is a patch,
``eco/change.patch``, that the ECO variant of the build (``make VARIANT=eco``)
applies to a copy of those folders in its own build folder, with a design
description of the copy. It synthesizes the copy and changes the frozen
database to match. While no change is under way the patch is empty, and the
ECO must then leave the layout exactly as it is. CI runs it in that form
(``make eco_unchanged``): the patch must come out empty, and the sign-off
frozen check must find the ECO's routed layout equal to the release's, with
no exception.

Release 1.3 put the integrator clamp into release 1.2's layout by such an ECO
and missed setup at ss. Release 1.4 tried it again with the patch rectified by
proof and repair held to the changed paths, and missed by 0.130 ns (see
Release 1.4). It is therefore a new layout of the clamped RTL, built by the
whole flow with release 1.2's floorplan, pin placement, power grid, clock
schedule and constraints.

Release 1.5 is a new layout too, built the same way. Its change adds 133
registers to the cavity loop, 128 of them behind a new clock gate, and
changes the SRAM's derate in the constraints that every path is timed with.
The ECO holds the clock tree and the start's registers where they are, so it
cannot take the new gate and its registers, and it repairs only the paths
through new cells.

Start
~~~~~

The start is the release's routed and filled database, built by the frozen
variant from ``rtl/``. The digests of its synthesized netlist, its DEF and its
routed netlist must equal those recorded from the release's build, in
``eco/release.sha256``. The ECO compares them before it changes anything and
stops on any difference, so a later change to the flow or to synthesis that
would alter the start cannot pass unseen. ``make VARIANT=eco eco_start_bad``
moves one cell of a copy of the start and shows the comparison stopping.

The new netlist is synthesized with the start's operator choices, so that it
builds its sums like the start's.

Patch
~~~~~

A committed generator, ``scripts/eco_patch.py``, compares the start's routed
netlist with the new synthesized netlist and writes the patch into the build
folder. A new net is kept as a start net in two cases:

* It has the start net's structure: the same registers, ports and macros
  through cells of the same functions, buffers aside. Such nets are equal by
  construction.
* A proof shows it equal to a start net, or equal to its complement.
  Simulation proposes the pairs. Both netlists run from the same 4,096 random
  words on every register, macro and port, by each cell's Liberty function,
  and a new net is offered the start nets whose words equal its own, nearest
  the logic first, or failing that its complement. The pair that the first
  generator of release 1.3 would have joined on equal words alone is offered
  too. Each pair becomes a miter of the two cones, with the registers, macros
  and ports that both netlists share by name as free inputs, and a SAT solver
  decides it within 60 s. Only a proof that ends with no counterexample makes
  a match. A counterexample, a time-out or a prover that does not finish
  leaves the new net unmatched.

Every new net with a partner is driven by the start's cell, with its place and
size, and a complement is taken through one new inverter. The patch is the
logic behind the new nets without one. Start cells that no pin reads any more
are removed. The patch lists the start cells to remove, the new cells to add
and the register pins to reconnect, and the proof record lists every proposed
pair with its answer.

With the patch written, the ECO works in these steps, each of which saves a
database (``make VARIANT=eco eco_edit``, ``eco_repair`` and ``eco_fill``):

#. Edit. It takes out the fill, removes the patch's start cells, adds the new
   cells and reconnects the register pins. Nets that nothing reads any more
   are dropped. A new cell that drives a register pin starts where the
   start's driver of that pin stood, and the others start at the centre of
   the pins they meet, on a removed cell's site within 40 um where one is
   free. Legalization then places them with every start cell locked. The
   nets that touch a removed, added or reconnected pin are rerouted.
#. Repair. Setup and hold are repaired on the paths through the new cells,
   on the extracted parasitics at ss and ff. New cells are sized, buffered and
   moved freely. A start combinational cell behind the new cells (the
   generator lists them) may be resized, and moved by two rows (5.44 um) at
   most where its larger size needs room. A grown cell that legalization
   would take further goes back to its start size and place. Repair also
   moves other cells for shorter wires, so every other start cell is put back
   where it stood before legalization, and every register, clock-tree cell and
   clock net is held. Every net that touches an added, removed, resized or
   moved cell is rerouted, and each round is extracted again. A round that
   changes nothing aims 0.1 ns further, and a second such round ends repair.
#. Fill. The start's fill goes back wherever it is still free, and new fill
   takes the rest. The step writes the frozen table (see below).
#. The flow's finish stage and the GDS follow.

.. list-table:: What the ECO keeps and changes
   :header-rows: 1

   * - Part
     - In the ECO
   * - clock tree, registers and SRAMs
     - frozen in place
   * - pins, their order and the outline
     - frozen
   * - placement of every start cell off the changed paths
     - frozen
   * - RTL outside the patch
     - frozen
   * - the changed logic
     - cells removed and added
   * - start cells on the changed paths
     - resized, or moved by two rows at most, where a missing path needs it
   * - fill
     - taken out under every new, resized or moved cell
   * - nets
     - rerouted where they touch an added, removed, resized or moved cell

Sign-off
~~~~~~~~

``signoff/amakihi_cfb.toml`` signs off the release. ``signoff/amakihi_cfb_eco.toml``
signs off an ECO. It includes the same locked limits, reads the copy's sources
through their design description (``build/amakihi_cfb_eco/source/design.json``)
and adds the frozen table. An ECO that is released adds its own targets there,
and its hand-off views replace the release's.

The frozen table (``signoff/amakihi_cfb_eco.frozen.toml``, written by the fill
step and saved by ``make VARIANT=eco eco_frozen_save``) names the start and
keeps the clock tree, the pins, the pin order, the outline and the placement.
Its except list holds the cells that the patch removed and the start cells
that repair moved or replaced, each moved cell with the path that needed it.
The frozen check counts neither a cell resized in place nor fill as a change
of placement, and it fails on a listed name that matches no change, so the
resized cells stand in the table as comments with their paths, and the fill
taken out is named in the build folder (``eco/fill_taken.txt``). A start cell
off the changed paths that moved, or a start cell moved by more than two rows,
stops the ECO. With the empty patch the list is empty.

The equivalence checks compare an ECO's netlist with the copy's RTL. The
sign-off equiv check takes that RTL as synthesized by the same flow, and
``make VARIANT=eco equivalence`` proves the netlist against the RTL itself,
over the whole design.

Release 1.4
~~~~~~~~~~~

The clamp's ECO on release 1.2's layout, rectified by proof, replaced 619
start cells with 626 new ones, against release 1.3's 2,005 and 1,889. Its
worst path runs from an integrator register through release 1.2's
updated-integrator adder, whose last carries are three full adders of about
0.8 ns each, into the new limit test, whose flag drives the 14 drive selects.
With every start cell off that path held, and those on it held to two rows,
repair ended 0.130 ns short at ss (45 endpoints, sign-off slack check). A new
layout of the same RTL met setup with 0.166 ns to spare. Release 1.4 is that
layout.

Its synthesis builds the operators like release 1.2's, whose RTL it takes from
commit 0be5fe3, because a default synthesis of the clamped RTL drew the PI
units 9 to 11 logic levels deeper. It is judged by the latest arrival at the
PI units' registers at ss, with ideal clocks and no wires
(``scripts/register_arrival.tcl``): 7.348 ns at the drive registers and 7.393
ns at the integrators, against 7.614 ns and 7.523 ns for release 1.2's
netlist. Every clock figure is measured on the new tree.

Scan
----

Flip-flops become mux-D scan flip-flops after the floorplan, and the chains are
stitched by location after global placement. There are eighteen chains, each
with its own ``scan_in`` and ``scan_out`` bit. Chains 0 to 15 are clocked by
clk_core and hold at most 1,500 flip-flops each. Chain 16 is the clk_bx chain
and chain 17 the clk_cav chain. No chain mixes clocks or ends on the first
stage of a synchroniser. ``scan_mode`` bypasses the reset
synchronisers and holds every SRAM deselected, so the SRAMs are not tested by
the chains. Shift runs at 25 MHz (40.0 ns on every clock), and the longest
chain (1,243 flip-flops) loads in about 50 us.

The tester switches ``scan_en`` between shift and capture at the 40 ns
period, so the shift mode leaves it free and times it into every SE pin. Its
port budget (1.0 to 10.0 ns) is kept against each of the three clocks, because
they keep no fixed phase in test either. Every budget is timed at the common
40 ns period, and the shift mode's crossing bounds start at registers, so
``scan_en`` never falls under the 9.6 ns bound, which a port with a 10 ns
budget can't meet. In operation the chip ties ``scan_en`` low, so the
functional mode holds it at 0. The flow buffers it as a tree from the north
pin, and repair holds the slew at every SE pin within the 1.5 ns limit at ss.

Power
-----

The grid uses met4 straps running north to south and met5 straps running east
to west. Over the SRAMs only met5 passes, and it connects to the macros' met4
rings. Signals use met1 to met4, so met4 signal tracks lie between the straps.
Static drop stays within 3% of the supply on each rail, with each SRAM drawing
3 mA (42 mA for all fourteen). The cell current comes from the activity of the
sustained workload run. The strap pitch is chosen from it and confirmed by the
static IR check.

Sizes and margins
-----------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Budget
     - Derivation
   * - clk_core register to register at ss
     - 9.615 ns less clock-to-Q 0.9 ns, setup 0.5 ns and uncertainty 0.3 ns
       leaves 7.9 ns. The 5% OCV on that path and on the leaf of the tree
       takes about 0.5 ns, which leaves about 7.4 ns of logic and wire, six
       full-adder delays of 1.2 ns.
   * - SRAM read at ss
     - half a cycle (4.81 ns) plus the 0.3 ns offset, less 1.2 ns access,
       0.5 ns setup, 0.3 ns uncertainty, OCV, wire and duty cycle, about 2.5 ns
       of slack (estimate)
   * - SRAM read data end
     - 1.0 ns after the next rising edge of clk0, capture at most 0.7 ns after
       it, at least 0.3 ns kept (estimate)
   * - SRAM inputs
     - a full cycle less the 0.3 ns offset, from registers at the macro pins
       (estimate)
   * - pickup and cavity inputs
     - setup over one period from the pin (13.9 ns for clk_bx and 11.0 ns for
       clk_cav before uncertainty), hold from the 1.0 ns minimum against a
       shallow capture tree
   * - drive outputs
     - 19.96 ns less the 8.0 ns output delay leaves 11.96 ns from the clk_cav
       pin to the drive pins, hold 0.5 ns
   * - command and response
     - inputs have 9.615 - 4.3 - 0.5 - 0.3 = 4.5 ns from the pins to the first
       register, less the sink's distance from the mean arrival. Outputs have
       9.615 - 3.8 - 0.9 - 0.3 = 4.6 ns from the last register to the pins,
       less the same distance. Both sit under the north gap.
   * - crossings
     - every Gray pointer, FIFO word and synchroniser path bounded by
       set_max_delay of at most 9.6 ns, depths as derived under Crossings
   * - cavity loop
     - 11 clk_core cycles from the input crossing's read register to the drive
       crossing's write register, 105.8 ns (see below)
   * - utilization and area
     - core 9.33 mm2, fourteen SRAMs 3.98 mm2, cells about 1.0 mm2 (estimate),
       taps 0.16 mm2, 5.14 mm2 placed, 55%, aspect 1.0:1 against the
       specification's 1.3:1
   * - hold buffers
     - under 2% of the standard-cell area, at most about 0.02 mm2 (estimate)
   * - clock gate clones and SRAM gates
     - at most 8 registers within 70 um, about 0.014 pF of pins and 0.015 pF
       of wire. At 0.03 pF sdlclkp_4 switches in 0.471 ns at ss against
       0.399 ns for the clkbuf_8 leaf at its 0.05 pF, and its slew at tt is
       0.106 ns against the 150 ps limit at every register clock pin. The
       fourteen SRAM gates are not cloned. Each drives one clk0 pin, about
       0.012 pF, and the bank's tap moves up the branch by its 0.044 ns over
       the clkbuf_8 leaf at ss (see Gated clock tree).
   * - workload power
     - at most 245 mW from release 1.1. Release 1.0 drew 288.9 mW: 45.6 mW
       of clock cells, 79.9 mW of flip-flops, 47.3 mW of other logic and
       116.1 mW for the SRAMs (estimate, run signoff-3). Release 1.1 drew
       255.9 mW: 46.9, 46.7, 46.2 and 116.1 mW (estimate, run signoff-6).
       Release 1.2 gates the SRAM clocks and draws 220.8 mW, of which
       80.4 mW for the SRAMs (estimate, run signoff-8). Release 1.4 is a
       new layout, and its power is measured again.
   * - repair margins
     - The routed ECO judges and repairs in the router's plain timing, to a
       setup margin of 0 and a hold margin of 0.015 ns, on parasitics from
       the same extractor and rules as sign-off (OpenROAD with the kit's
       calibre rules and via resistances). The router's own extraction read
       about 15% more wire capacitance on the clk_core trunk and legs, which
       put clock arrivals up to 0.16 ns later at ss than sign-off's, so the
       ECO no longer uses it. The hold margin is kept for the wires that
       the last round moves. The router's aimed timing read the worst setup
       1.5 ns below sign-off's, so the ECO does not use it either. The tree
       stage repairs to 0 on estimated wires, since the routed ECO follows
       it.

The 300 ns pin-to-pin limit of the cavity loop is worked out below, from the
clk_cav edge that captures a sample at the pins to the drive sample at the
pins, with every synchroniser at its slowest.

.. list-table:: Cavity loop latency, worst case
   :header-rows: 1

   * - Step
     - Adds
     - Total
   * - sample captured at the clk_cav edge
     - 0
     - 0
   * - written into the input crossing, write pointer advanced, one clk_cav
       period
     - 19.96 ns
     - 19.96 ns
   * - pointer through the clk_core synchroniser, read register loaded, one
       cycle with ``sample_ready`` low
     - 48.08 ns
     - 68.04 ns
   * - cycles 0 to 11 of the loop
     - 105.77 ns
     - 173.81 ns
   * - pointer through the clk_cav synchroniser, output register loaded
     - 79.84 ns
     - 253.65 ns
   * - clock insertion and output path within the output delay budget
     - 11.96 ns
     - 265.6 ns

The worst case is 265.6 ns, 34 ns under the specification's 300 ns. With every
synchroniser at its fastest the same path takes about 185 ns.
