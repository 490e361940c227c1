Release 1.0 rebuilt beside release 1.1 (rebuild-1.0a, rebuild-1.0b)
====================================================================

Release 1.0 has to stay buildable from its commit once release 1.1 is out.
Both runs are ``make signoff SIGNOFF_CORES=8`` on a clean clone beside the
locked files of release 1.1, from an empty build folder.

Run rebuild-1.0a is commit 2becc18, whose layout gave release 1.0's figures.
It reproduced them exactly: 72,324 synthesized cells, setup +0.242 ns, hold
+0.029 ns, 288.87 mW, and the six own checks passed. The sign-off run ended in
SIGNOFF FAIL on the lock check alone::

   FAIL  lock         2 of 3 items passed, 1 s
           fail files: 1 of 16 locked files are missing or changed: tb/drain_rule_tb.sv
   PASS  drc          3 of 3 items passed, 1884 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF FAIL amakihi_cfb (not signed off): 29 passed; failed: lock; not applicable: frozen, levels, faults, record

The locked testbench of release 1.1 holds the drain rule bench, which commit
4feea56 added after 2becc18. Between 2becc18 and fc9945b only checks,
documents, records and that bench changed, with no file of the RTL, the
constraints or the flow, so fc9945b builds the same layout.

Run rebuild-1.0b is commit fc9945b.

It ended in SIGNOFF PASS with the lock check passed, and the same figures
(72,324 cells, setup +0.242 ns, hold +0.029 ns, 288.87 mW); the seven own
checks of that commit, the drain rule check among them, passed::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      13 of 13 items passed, 1 s
   PASS  drc          3 of 3 items passed, 1749 s
   SIGNOFF PASS amakihi_cfb: 30 passed; not applicable: frozen, levels, faults, record

Release 1.0 is therefore rebuilt from fc9945b.
