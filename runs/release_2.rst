Release 1.1 (release-2)
=======================

``make signoff`` ran in a fresh clone of daf56c7 with an empty build folder, from 05:24:56 to 07:15:08 UTC on
26 December, on the committed thread counts (four flow threads, eight routing threads). Nothing was pulled into
the checkout during the run. The clone had the project's lock folder beside it, so the ``lock`` check compared
``signoff/*.limits.toml`` with it at both levels and passed. That commit holds the scan registers beside the
partitions (0c5bc12, record "Scan registers beside the partitions (signoff-3)") and the top's sign-off figures
recorded from signoff-3.

Summary as the run wrote it (``build/signoff/summary.txt``):

.. code-block:: text

   signoff-port-build     pass     981 s
   signoff-port           pass     923 s  SIGNOFF PASS nlec_port
   signoff-top-build      pass    4169 s
   check-port             pass       2 s
   check-top-final        pass      15 s
   check-scan-port        pass      31 s
   check-scan-top         pass      77 s
   check-xreset           pass      32 s
   check-gates-top        pass     183 s
   check-tm2              pass       2 s
   check-bus-table        pass      49 s
   flat-timing            pass     601 s
   test-check-port        pass       2 s
   test-check-top         pass       5 s
   test-check-scan        pass      31 s
   test-check-xreset      pass       1 s
   signoff-top            pass    1085 s  SIGNOFF PASS nlec_top
   test-check-gates       pass     184 s
   test-check-tm2         pass       1 s
   test-check-bus-table   pass      50 s
   test-check-top-final   pass      14 s
   test-flat-timing       pass     182 s
   finished 2026-12-26T07:15:08Z

Both levels give SIGNOFF PASS (``nlec_port``: 30 passed; ``nlec_top``: 31 passed, ``record`` within 2% of
runs/signoff.csv on all 18 figures), and every own check and every test of a check passes, flat timing included.

.. list-table::
   :header-rows: 1

   * - level
     - setup (slow)
     - hold (slow, fast)
     - IR drop
     - power
     - coverage (lines, branches)
     - mutants (all, control)
   * - ``nlec_port``
     - +0.005 ns
     - +0.068 ns, +0.041 ns
     - 0.036%
     - 31.8 mW
     - 99.1%, 97.6%
     - 30 of 30, 20 of 20
   * - ``nlec_top``
     - +0.156 ns
     - +0.293 ns, +0.088 ns
     - 0.052%
     - 149.7 mW
     - 99.4%, 98.5%
     - 29 of 30, 18 of 20

Flat timing: no miss in either mode at either corner; setup +0.005 ns at slow in ``func``, hold +0.068 ns at slow
and +0.041 ns at fast, ``shift`` met, every partition port within its budget.

Same results as signoff-3 and release-1
---------------------------------------

Every database, netlist and GDS was compared by checksum. The partition's are the same files as release-1's
except its global-route checkpoint, and its SPEF files differ only in the date line of the header. The top's are
the same files as signoff-3's except its global-route checkpoint (``6_2_grt.odb``); every later stage, the final
database, netlist and GDS included, is identical. The flat timing report equals signoff-3's apart from its file
paths. The figures of signoff-3 therefore stand for this layout.

Release bars
------------

``signoff run signoff/NAME.toml --release --out build/signoff-release/NAME`` ran on both levels in the same clone:
the partition's from about 07:07 UTC, while the top's own checks were still running, and the top's from 07:17 to
07:26 UTC. Both ended ``SIGNOFF PASS`` (``nlec_port``: 30 passed; ``nlec_top``: 31 passed), with the lock
compared and ``record`` within 2% on all 18 figures at the top.

Hand-off views
--------------

``make handoff`` in the same clone wrote both levels' views in 137 s and started no flow stage, and ``make
test-handoff`` passed. The views are not committed.

Not run or not checked
----------------------

- No chip-level IR drop run exists, so the drop along the top's TopMetal2 straps is a hand estimate in the
  integration notes.
- The bench does not observe ``scan_out``; the scan registers are exercised by the scan shift check on the
  netlist, not by the bench.
