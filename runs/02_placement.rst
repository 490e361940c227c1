Placement on the planned floorplan
==================================

Run ``place-1``, commit 62f3e95, ``make place placed-slack check_floorplan``.

The floorplan puts banks 0 to 3 flush with the south core edge and banks 4 to
6 in slots 1, 3 and 4 of the north row, on a core of 3,050 x 3,052 um. Scan
flip-flops replace the plain ones after the power grid, and the 18 chains are
stitched by location after global placement. The floorplan check passes every
item, 54.13% utilization of the core among them.

Setup at ss is timed by the sign-off constraints with ideal clocks and
placement parasitics, before any repair:

::

   placed setup slack -0.548
   placed setup tns -8.780
   u_bunch.u_memory.bank_pair[6].u_bank.weight_wdata[15]$_DFFE_PP_/DE  8.68  9.23  -0.55 (VIOLATED)

The worst endpoints are the enables of bank 6's write data, a single net from
the command locator that fans out across the die, which repair after the clock
tree buffers. The cavity loop's error sum, the worst group of the earlier
placement, is no longer among the worst five. The -0.548 ns misses the
target of -0.48 ns (5% of the period) by 68 ps on an unbuffered net, and the
routed layouts are judged with repair in place.
