Amakihi-CFB interface
=====================

This page gives what you see at the ports and in the registers of
``amakihi_cfb``. It is written so that you can verify the block from it alone.
Numbers in the tables are decimal unless they carry a ``0x`` prefix.

Ports
-----

Every port is a scalar or a packed vector. Cavity ``k`` (0 to 3) of a 56-bit
I/Q bus lies in bits ``14k+13:14k``. All samples are signed two's complement
unless the table says otherwise.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Side
     - Function
   * - ``clk_core``
     - in
     - 1
     -
     - north
     - core clock, from the chip tree. It runs at 104.0 MHz
   * - ``clk_bx``
     - in
     - 1
     -
     - west
     - pickup clock, 40.079 MHz, forwarded with the pickup data. It may lie
       within 0.5% of nominal
   * - ``clk_cav``
     - in
     - 1
     -
     - east
     - cavity clock, 50.099 MHz, forwarded with the cavity I/Q. It may lie
       within 0.5% of nominal
   * - ``rst_core_n``
     - in
     - 1
     - async
     - north
     - core reset, active low
   * - ``rst_bx_n``
     - in
     - 1
     - async
     - west
     - pickup domain reset, active low
   * - ``rst_cav_n``
     - in
     - 1
     - async
     - east
     - cavity domain reset, active low
   * - ``pu_valid``
     - in
     - 1
     - clk_bx
     - west
     - a bunch is present in this slot
   * - ``pu_slot``
     - in
     - 12
     - clk_bx
     - west
     - slot number, unsigned, presented on every cycle, valid or not
   * - ``pu_diff_a``, ``pu_diff_b``
     - in
     - 14
     - clk_bx
     - west
     - difference signal of pickup A and B, signed
   * - ``pu_sum_a``, ``pu_sum_b``
     - in
     - 14
     - clk_bx
     - west
     - sum signal of pickup A and B, unsigned
   * - ``cav_valid``
     - in
     - 1
     - clk_cav
     - east
     - a cavity sample is present
   * - ``cav_i``, ``cav_q``
     - in
     - 56
     - clk_cav
     - east
     - measured I and Q of the four cavities
   * - ``drv_valid``
     - out
     - 1
     - clk_cav
     - east
     - a drive sample is present, for one clk_cav cycle
   * - ``drv_i``, ``drv_q``
     - out
     - 56
     - clk_cav
     - east
     - drive I and Q of the four cavities
   * - ``cmd_valid``
     - in
     - 1
     - clk_core
     - north
     - command word valid
   * - ``cmd_ready``
     - out
     - 1
     - clk_core
     - north
     - command word accepted when both are high
   * - ``cmd_data``
     - in
     - 32
     - clk_core
     - north
     - command word
   * - ``rsp_valid``
     - out
     - 1
     - clk_core
     - north
     - response word valid
   * - ``rsp_ready``
     - in
     - 1
     - clk_core
     - north
     - response word taken when both are high
   * - ``rsp_data``
     - out
     - 32
     - clk_core
     - north
     - response word
   * - ``scan_en``
     - in
     - 1
     - each chain's
     - north
     - shift enable of every chain
   * - ``scan_mode``
     - in
     - 1
     - static
     - north
     - test mode: reset synchronisers bypassed, SRAMs deselected
   * - ``scan_in``
     - in
     - 18
     - each chain's
     - north
     - chain inputs: 0 to 15 clk_core, 16 clk_bx, 17 clk_cav
   * - ``scan_out``
     - out
     - 18
     - each chain's
     - north
     - chain outputs, as ``scan_in``

Outputs hold their reset value (zero) while their own domain is in reset.
``scan_out`` is tied low in the RTL and is driven by the chains once they are
stitched in the layout. ``scan_mode`` and ``scan_en`` must be low in normal
operation.

Streams
-------

``cmd`` and ``rsp`` are valid/ready streams. A word moves on a rising edge of
``clk_core`` where valid and ready are both high. Valid never depends on ready.
Once the block raises ``rsp_valid`` it holds the word until it is taken.
``cmd_ready`` and ``rsp_valid`` are low while the core is in reset, and
``cmd_ready`` is low while a response is still waiting to be taken.

Command packets
---------------

A command packet is a header word and, for writes, one data word. Commands are
carried out one at a time and in order. Every packet gives exactly one
response packet, in the same order.

.. list-table:: Header word
   :header-rows: 1

   * - Bits
     - Field
   * - 31:28
     - opcode
   * - 27:16
     - zero
   * - 15:0
     - register address, or the slot number

.. list-table:: Opcodes
   :header-rows: 1

   * - Opcode
     - Name
     - Words in
     - Data words out
     - Action
   * - 0x1
     - ``WRITE``
     - 2
     - 0
     - write the data word to a register
   * - 0x2
     - ``READ``
     - 1
     - 1
     - read a register
   * - 0x3
     - ``WRITE_WEIGHT``
     - 2
     - 0
     - write bits 15:0 of the data word as the weight of the slot
   * - 0x4
     - ``READ_SLOT``
     - 1
     - 2
     - read the slot's whole entry
   * - 0x5
     - ``APPLY``
     - 1
     - 0
     - switch the coefficients to the shadow values (see Apply)
   * - 0x6
     - ``CANCEL``
     - 1
     - 0
     - withdraw a pending apply

Any other opcode is a one-word packet that is answered with status 3.

The response packet starts with a status word, ``{opcode[3:0], status[3:0],
8'h00, address[15:0]}``, where opcode and address are copied from the
header. Data words follow only when the status is 0.

.. list-table:: Status
   :header-rows: 1

   * - Code
     - Meaning
   * - 0
     - done
   * - 1
     - refused: an apply is pending (``WRITE`` to a coefficient, ``APPLY``),
       or no apply is pending (``CANCEL``)
   * - 2
     - bad address: no such register, a ``WRITE`` to a read-only register, or
       a slot number above 3563
   * - 3
     - unknown opcode

``READ_SLOT`` returns two data words: ``{x2, x1}`` then ``{weight, x3}``, each
field 16 bits. ``WRITE_WEIGHT`` and ``READ_SLOT`` wait until the slot memory
clear after a core reset has ended. The response to ``WRITE_WEIGHT`` is sent
once the SRAM write has been issued, so a later ``READ_SLOT`` of that slot
returns the new weight.

Registers
---------

Registers are 32 bits wide. Unused bits read as zero and are ignored on write.
Coefficients are 16-bit signed values in bits 15:0 unless the table says
otherwise. A ``READ`` of a coefficient returns the shadow value, which is the
last value written.

.. list-table:: Status and counters (read only)
   :header-rows: 1

   * - Address
     - Name
     - Content
   * - 0x000
     - ``CAPABILITY``
     - bits 7:0 ``MULTIPLIERS``; bits 15:8 clk_core cycles per cavity sample
   * - 0x001
     - ``STATUS``
     - bit 0 slot memory clear busy; bit 1 apply pending; bit 2 pickup crossing
       stopped; bit 3 cavity input crossing stopped; bit 4 drive crossing
       stopped
   * - 0x010
     - ``SLOTS_PROCESSED``
     - valid slots written back to the slot memory
   * - 0x011
     - ``SLOTS_DROPPED``
     - valid slots presented and not processed
   * - 0x012
     - ``SEQUENCE_ERRORS``
     - slot numbers that failed the sequence check
   * - 0x013
     - ``TURNS``
     - turn starts seen by the crab regulator
   * - 0x014
     - ``CAVITY_TAKEN``
     - cavity samples taken by the cavity loop
   * - 0x015
     - ``CAVITY_DROPPED``
     - cavity samples written into the input crossing and not taken
   * - 0x016
     - ``DRIVE_REFUSED``
     - drive samples refused by a full or stopped drive crossing
   * - 0x018 + k
     - ``SETPOINT_k``
     - active I/Q setpoint of cavity k: bits 29:16 Q, bits 13:0 I
   * - 0x01C + k
     - ``PHASE_CORRECTION_k``
     - phase correction ``c_k`` of cavity k, signed 16 bits
   * - 0x020
     - ``TURN_SUM``
     - the last completed turn sum ``S``, signed 32 bits

Counters count up by one for each event, wrap at 2^32, and are cleared only by
the core reset.

.. list-table:: Coefficients (read and write, shadowed)
   :header-rows: 1

   * - Address
     - Name
     - Group
     - Format
   * - 0x100
     - ``TILT_GAIN_A``
     - tilt
     - Q2.14
   * - 0x101
     - ``TILT_GAIN_B``
     - tilt
     - Q2.14
   * - 0x104 + n
     - ``FIR_TAP_n``, n = 0 to 3
     - filter
     - Q2.14
   * - 0x108 + k
     - ``REG_GAIN_k``
     - regulator
     - signed 16
   * - 0x10C + k
     - ``PHASE_BASE_k``
     - regulator
     - unsigned 16, 65536 is one turn of phase
   * - 0x110 + k
     - ``AMPLITUDE_k``
     - regulator
     - signed 14 in bits 13:0
   * - 0x120 + 2(4j+k)
     - ``MATRIX_RE_jk``
     - matrix
     - Q2.14
   * - 0x121 + 2(4j+k)
     - ``MATRIX_IM_jk``
     - matrix
     - Q2.14
   * - 0x140 + j
     - ``KP_j``
     - PI
     - signed 16
   * - 0x144 + j
     - ``KI_j``
     - PI
     - signed 16

Every coefficient resets to zero. The slot weight that ``WRITE_WEIGHT`` writes
is also a signed Q2.14 value. It is not shadowed and counts from the slot's next
bunch-path access. A ``WRITE`` to any address not listed gets
status 2.

Apply
-----

A coefficient ``WRITE`` changes only the shadow register. ``APPLY`` marks two
items: the next cavity sample that the cavity loop takes, and the next entry
with a turn flag that the bunch path takes from the pickup crossing. Each group
switches from its old active values to the shadow values when the marked item
reaches the stage that first uses the group:

.. list-table::
   :header-rows: 1

   * - Group
     - Marked item
     - Switches
   * - tilt
     - turn-flag entry
     - when the entry reaches the pickup combination
   * - filter
     - turn-flag entry
     - when the entry reaches the turn filter
   * - regulator
     - turn-flag entry, which starts turn N
     - when the sum of turn N reaches the regulator gains, that is, at the
       next turn start after the marked one. The sum of turn N-1 still uses
       the old values.
   * - matrix
     - cavity sample
     - when the sample reaches the matrix products
   * - PI
     - cavity sample
     - when the sample reaches the PI products

From ``APPLY`` until the last group has switched, ``STATUS`` bit 1 is set and
every coefficient ``WRITE`` and every further ``APPLY`` gets status 1.
``CANCEL`` clears the pending apply at once. Groups that have switched keep
their new values, the others keep their old ones, and the marks on items in
flight are removed. A marked cavity sample that is already within five cycles
of its PI stage still switches the PI group, up to six cycles after the
``CANCEL``. At 40 multipliers every sample that has switched the matrix is
that close, so both cavity groups switch or neither does. The late PI switch
can come after a coefficient ``WRITE`` that follows the ``CANCEL``, and it
loads the values that the ``APPLY`` marked, never a value written after the
``CANCEL``. Use ``CANCEL`` when clk_bx or clk_cav is stopped or held in
reset, because the marked item can then never arrive.

Bunch path
----------

The pickups present a slot number on every clk_bx cycle, counting 0 to 3563
and wrapping to 0. The receiver checks every number. A number that is above
3563, or that is not the previous number plus one (3563 followed by 0), is a
sequence error. Plus one is taken in 12 bits, so 0 after 4095 is no error. A
sequence error increments ``SEQUENCE_ERRORS``, and the receiver drops every
slot until the first slot number 0 that arrives at least 32 clk_bx cycles after
the most recent sequence error. That 0, valid or not, restarts the turn. The
number in error never restarts a turn, even if it is 0. After ``rst_bx_n`` is
released, the receiver starts in the same state as after a sequence error at
the release edge. The number captured on the release edge is not checked, and
the next one is checked against it.

In sequence, every slot 0 enters the pickup crossing with a turn flag, whether
``pu_valid`` is set or not, and every other slot enters it only when
``pu_valid`` is set. An entry without ``pu_valid`` only marks the turn and
touches no memory. The crab regulator therefore sees one turn start per turn
even without beam.

Each valid slot is processed once. The bunch path takes at most one entry from
the pickup crossing every two clk_core cycles, and exactly one every two cycles
while entries are waiting. Slot ``s`` lives in bank ``s mod 7`` at
address ``s div 7``. The bunch path reads the slot's entry and writes back the
shifted history a fixed number of cycles later. A valid slot is dropped and
counted in ``SLOTS_DROPPED`` when it is presented while the receiver is out of
sequence, when the pickup crossing is full or stopped, and when it reaches the
core while the slot memory clear is running. Turn-flag entries are dropped in
the same cases, and that turn then merges with the one before it.

Arithmetic
----------

All shifts are arithmetic and round towards minus infinity. ``sat_n(v)``
limits ``v`` to the range of an ``n``-bit signed number.

.. list-table:: Tilt former, for each valid slot
   :header-rows: 1

   * - Step
     - Definition
   * - ratio
     - ``q = 0`` if ``sum = 0``; ``q = sign(diff) * 32767`` if
       ``|diff| >= 2 * sum``; otherwise ``q = sign(diff) * floor(|diff| *
       2^14 / sum)``, for each pickup
   * - tilt sample
     - ``x0 = sat_16((TILT_GAIN_A * q_a + TILT_GAIN_B * q_b) >> 14)``

.. list-table:: Turn filter and crab regulator
   :header-rows: 1

   * - Step
     - Definition
   * - estimate
     - ``est = sat_16((FIR_TAP_0 * x0 + FIR_TAP_1 * x1 + FIR_TAP_2 * x2 +
       FIR_TAP_3 * x3) >> 14)`` with the slot's stored ``x1 x2 x3``
   * - weighted
     - ``wgt = sat_16((est * weight) >> 14)`` with the slot's stored weight
   * - write-back
     - ``x1 := x0``, ``x2 := x1``, ``x3 := x2``; the weight is kept
   * - turn sum
     - ``T`` adds ``wgt`` of every processed slot. At each turn start,
       ``S := T`` and ``T := 0`` before the starting slot is added
   * - phase correction
     - at each turn start, for each cavity, ``c_k := sat_16(c_k +
       ((REG_GAIN_k * S) >> 20))``
   * - phase
     - ``phi_k = (PHASE_BASE_k + c_k) mod 2^16``
   * - setpoint
     - the CORDIC below on ``AMPLITUDE_k`` and ``phi_k``; the four new
       setpoints become active together, at most 100 clk_core cycles after
       the turn-start entry leaves the pickup crossing

The CORDIC works on 18-bit signed ``x`` and ``y`` and a 16-bit signed angle
``z``. If ``phi`` lies in ``[16384, 49152)``, it starts from ``x = -R``,
``y = 0``, ``z = phi - 32768``; otherwise from ``x = R``, ``y = 0``, ``z =
phi`` read as signed. Then for ``i`` = 0 to 13: if ``z >= 0``, ``x := x - (y
>> i)``, ``y := y + (x >> i)``, ``z := z - a_i``; otherwise the signs of the
three updates are reversed. Both updates use the values before the step. The
angles ``a_i`` are 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3
and 1. The setpoint is ``I = sat_14(x)``, ``Q = sat_14(y)``. The CORDIC gain is
1.6468, so ``AMPLITUDE_k`` is the wanted amplitude times 0.60725.

.. list-table:: Cavity loop, for each sample taken, cavity j = 0 to 3
   :header-rows: 1

   * - Step
     - Definition
   * - decoupling
     - ``u_j = sum over k of M_jk * y_k`` (complex), with ``M_jk =
       MATRIX_RE_jk + i MATRIX_IM_jk`` and ``y_k`` the measured I/Q
   * - error
     - ``e_j = sat_18((u_j - (s_j << 14)) >> 14)`` for I and Q, with ``s_j``
       the active setpoint
   * - integrator
     - ``A_j := sat_30(A_j + KI_j * e_j)`` for I and Q, which keeps ``A_j``
       within ``[-2^29, 2^29 - 1]``
   * - drive
     - ``d_j = sat_14((A_j + KP_j * e_j) >> 16)`` with the new ``A_j``

The integrators reset to zero with the core. The setpoint used by a sample is
the active one when the sample is taken.

The integrator's range is the drive's full scale, since ``A_j >> 16`` spans
the 14-bit drive range. With ``KP_j`` at 0, an integrator at its limit holds
the drive at its rail, and the first sample that turns the integrator back
takes the drive off it. This limit dates from release 1.3. Releases 1.0 to 1.2
use ``A_j := sat_32(A_j + KI_j * e_j)``, and the drive formula is the same in
every release.

Cavity path
-----------

Each ``cav_valid`` sample is written into a four-entry crossing that never
refuses a write and overwrites its oldest entry. When the cavity loop can take
a sample and the crossing holds one that it has not taken, the loop takes the
newest, and every older sample not taken is counted in ``CAVITY_DROPPED``. At
``MULTIPLIERS`` = 40 the loop can take a sample every two clk_core cycles and
takes every sample. It produces one drive sample for each sample taken, which
enters an eight-entry drive crossing. A drive sample that finds the crossing
full is refused and counted in ``DRIVE_REFUSED``. The drive side presents each
drive sample on ``drv_i``, ``drv_q`` with ``drv_valid`` high for one clk_cav
cycle, and holds ``drv_i`` and ``drv_q`` at that sample until the next one.

Resets
------

Each reset is asserted asynchronously and released through a two-stage
synchroniser in its own domain. With ``scan_mode`` high the synchronisers are
bypassed. Hold each reset low for at least one period of its own clock.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - What it does
   * - ``rst_core_n``
     - Clears the core: registers, counters, integrators, setpoints, the
       pending apply. ``cmd_ready`` and ``rsp_valid`` are low. The pickup and
       drive crossings stop. After release the slot memory writes zero to all
       510 addresses of the seven banks (510 cycles, ``STATUS`` bit 0). When a
       core reset comes or goes while clk_bx is stopped, a valid slot
       presented in the first four clk_bx cycles after clk_bx restarts may be
       lost without a count.
   * - ``rst_bx_n``
     - ``pu_valid`` is ignored and nothing is counted. A valid slot or a
       sequence error presented in the last two clk_bx cycles before
       ``rst_bx_n`` falls may be lost without a count, because the receiver's
       own pipeline is cleared. The pickup crossing
       stops and is cleared. The core keeps running, and slots already in the
       core complete.
   * - ``rst_cav_n``
     - ``cav_valid`` is ignored, ``drv_valid`` is low. The cavity input and
       drive crossings stop and are cleared. The core keeps running, and its
       integrators keep their values.

The pickup and drive crossings stop when either of their sides is in reset,
and the cavity input crossing stops only for ``rst_cav_n``. The side that keeps
running sees the other side's reset through a synchroniser of its own, stops
transfers, and only then are the pointers cleared, so the running side never
takes a partly cleared word. While a crossing is stopped or clearing, its write
side drops and counts what it is given and its read side reads empty. It
resumes by itself within 16 cycles of the slower clock after both resets are
released.

The cavity input crossing has no stop of its own. Its write side keeps
overwriting the oldest entry through a core reset, and 8 clk_core cycles after
the core's release the loop takes only samples written from then on.
``STATUS`` bit 3 is set from a core reset until the loop may take again, 8
clk_core cycles after the release, whether or not clk_cav runs. Samples
left untaken at a reset of either side are not counted in ``CAVITY_DROPPED``.

Ordering
--------

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - a command and the bunch path on one bank port
     - the bunch path goes first, and the command waits for a free cycle of
       that bank
   * - ``READ_SLOT`` and a bunch-path update of the same slot in flight
     - the order is free: the read returns the entry either before or after
       the update, never a mix
   * - ``WRITE_WEIGHT`` and a bunch-path update of the same slot
     - both take effect, because the update writes the history bytes and the
       command writes the weight bytes. The bunch path uses the weight that it
       read, so a new weight counts from the slot's next turn
   * - ``APPLY`` and items in flight
     - as in Apply: each group switches at its first-use stage of the marked
       item
   * - a command in the first cycle after ``rst_core_n`` is released
     - ``cmd_ready`` rises within 4 cycles of the release. Slot memory
       commands then wait for the clear to end
