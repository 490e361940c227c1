Drain rule of the drive crossing (drain-1)
==========================================

After a core reset the drive crossing's read side drains and leaves the drain
after two cycles in a row that show the crossing empty (specification,
Crossings). One mutant of that rule, ``drained`` stuck at 1 in the drain
state, survived every whole sign-off run: no bench run ever started a drain
with an entry unread, and only such a drain tells the rule apart from leaving
after one empty cycle. The drain rule check, ``make check_drain_rule``, gives
that case a directed test and asserts the rule in every drain.

Run drain-1 is ``make checks_rtl`` in a clean clone of commit 4feea56, whose
RTL is that of the release. The clone then ran ``make checks`` and
``make checks_bad`` on a copy of the signoff-3 layout.

Method
------

The bench drives the block at its pins with a cavity sample in every clk_cav
cycle and reads the drive crossing's write strobe, its read side's state and
its empty flag by name, so it runs on the RTL only. It first measures, for
20 us at the nominal clocks, where the drive writes fall against the clk_cav
edges. It then runs clk_cav at 21.0 ns and, 24 times, asserts ``rst_core_n``
0.05 ns after the second of two drive writes that no clk_cav edge separates,
before the next edge; the core reset lasts 20, 50 or 200 ns in turn. Every
drain must end right after two empty cycles in a row, and at least 12 drains
must start with an entry unread.

Result
------

At the nominal clocks each drive write falls 5.256 to 14.864 ns after a
clk_cav edge, so no two writes share a clk_cav cycle and no drain at these
clocks starts with an entry unread. At 21.0 ns all 24 drains did, and every
one met the rule. On the RTL copy with ``drained`` stuck at 1 every drain left
after one empty cycle and the check failed, as it must. At the pins that copy
differs only in when the drive crossing restarts: in the 2.5 us after the
release of the core reset it delivered these drive words.

.. list-table::
   :header-rows: 1

   * - Core reset
     - Shots
     - RTL
     - ``drained`` stuck at 1
   * - 20 ns
     - 8
     - 105 each
     - 106 once, 107 seven times
   * - 50 ns
     - 8
     - 105 each
     - 106 once, 107 seven times
   * - 200 ns
     - 8
     - 106 each
     - 106 each

Both restart inside the 16-cycle bound that the interface states, and the
interface fixes no restart cycle, so no test written from the interface tells
them apart. The sign-off command's mutant check still lists this mutant as a
survivor: its bench also runs on the netlist, where the read side's state has
no name, so the drain rule check cannot be part of it.

Report lines
------------

From ``make checks_rtl``::

  == check_drain_rule
  drain rule: drive writes at the nominal clk_cav, core resets at a clk_cav of 21.0 ns, on the RTL
  clk_cav 19.96 ns: 1002 drive writes, 5.256 to 14.864 ns after a clk_cav edge, 0 after another write with no edge between
  clk_cav 21.00 ns from 22080.860 ns
  24 drains, 24 of them with an entry unread in the first cycle
  drain rule check passed
  == check_drain_rule_bad
  FAIL drain: at 26227.840 ns the read side left the drain after 1 empty cycles in a row
  FAIL drain: at 28852.840 ns the read side left the drain after 1 empty cycles in a row
  FAIL drain: at 31477.840 ns the read side left the drain after 1 empty cycles in a row
  check_drain_rule failed on the drain that ends after one empty cycle, as it must
  == check_loop_latency
  loop latency check passed
  == check_loop_latency_bad
  check_loop_latency failed on the longer loop, as it must

From ``make checks`` and ``make checks_bad`` on the copy of the signoff-3
layout, whose clock figures match signoff-3's (clk_core insertion 3.832 ns,
skew 0.449 ns)::

  PASS insertion:clk_core: 3.832 ns at u_loop.matrix_lane[3].coefficient[4]$_DFF_P_/CLK (limit 4.00)
  checks: failed: none
  checks: 7 passed, 0 failed
  checks_bad: failed: none
  checks_bad: 7 passed, 0 failed

Not checked
-----------

* The rule is asserted on the drive crossing's read side only. The pickup
  crossing's read side uses the same control, but this bench drives no
  pickup slots.
* The shots run at a clk_cav of 21.0 ns, outside the nominal 19.96 ns. The
  simulation models no synchroniser metastability, so whether a late first
  stage lets two writes share a clk_cav cycle at the nominal clocks was not
  examined.
* The check does not time the restart against the 16-cycle bound.
