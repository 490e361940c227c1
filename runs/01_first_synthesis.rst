First full-size synthesis
=========================

Run ``synth-1``, commit 62f3e95 (RTL of 4f8952f), ``make synth``.

The first synthesis of the whole design at 40 multipliers decides the size
parameter. The plan expects about 90,000 cells and lets ``MULTIPLIERS`` run
from 16 to 40 to come near it. At 40 the netlist holds 72,410 cells, 15,043 of
them registers, and 4.80 mm2 with the fourteen SRAMs (3.98 mm2). Since the
largest array still gives fewer cells than planned, ``MULTIPLIERS`` stays at
40, and the specification states the measured size. Registers are kept under
their own names and polarity, which the sign-off netlist comparison needs.

::

   cells 72410
   registers 15043
   area 4795529.810
   worst slack -4.3987
   total negative slack -1489.6238

The slack is by ideal clocks and fan-out wire loads, before any repair, so it
decides nothing about the layout. Placement and repair are judged in the
placement record.
