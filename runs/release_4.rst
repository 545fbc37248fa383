Release 1.2 (release-4)
=======================

``make signoff`` ran in a fresh clone of a27b3fa with an empty build folder, from 17:21:14 to 19:15:44 UTC on
26 December, on the committed thread counts (four flow threads, eight routing threads). The clone had the
project's lock folder beside it, so the ``lock`` check compared the limits and the locked bench at both levels and
passed. That commit is release-3's commit 16b19b3 with the ECO stage's delay cells on the top's side of partition
ports short of their hold budget (0e2abf2, record "Partition port hold budgets at the top (port-hold-1)") and the
top's timing figures recorded from port-hold-1 (a27b3fa). The bench, the RTL, the outline and the constraints'
targets are those of release 1.1.

Summary as the run wrote it (``build/signoff/summary.txt``):

.. code-block:: text

   signoff-port-build     pass    1158 s
   signoff-port           pass    1143 s  SIGNOFF PASS nlec_port
   signoff-top-build      pass    4048 s
   check-port             pass       2 s
   check-top-final        pass      16 s
   check-scan-port        pass      33 s
   check-scan-top         pass      76 s
   check-xreset           pass      36 s
   check-gates-top        pass     281 s
   check-tm2              pass       3 s
   check-bus-table        pass      48 s
   signoff-top            pass    1133 s  SIGNOFF PASS nlec_top
   flat-timing            pass     680 s
   test-check-port        pass       2 s
   test-check-top         pass       4 s
   test-check-scan        pass      28 s
   test-check-xreset      pass       1 s
   test-check-gates       pass     172 s
   test-check-tm2         pass       1 s
   test-check-bus-table   pass      48 s
   test-check-top-final   pass      14 s
   test-flat-timing       pass     172 s
   test-check-eco-top     pass      17 s
   check-eco-top          pass      30 s
   finished 2026-12-26T19:15:44Z

Both levels give SIGNOFF PASS (``nlec_port``: 30 passed, ``record`` 17 of 17; ``nlec_top``: 31 passed,
``record`` 18 of 18). Every own check and every test of a check passes.

.. list-table::
   :header-rows: 1

   * - level
     - setup (slow), sign-off
     - setup (slow), kit's views
     - hold (slow, fast), sign-off
     - hold (slow, fast), kit's views
     - cell area
     - power
   * - ``nlec_port``
     - +0.242 ns
     - +0.057 ns
     - +0.066 ns, +0.038 ns
     - +0.051 ns, +0.026 ns
     - 563,126 um2
     - 31.8 mW
   * - ``nlec_top``
     - +0.327 ns
     - +0.195 ns
     - +0.272 ns, +0.051 ns
     - +0.230 ns, +0.008 ns
     - 366,913 um2
     - 150.2 mW

The partition's GDS is the same file as release-3's, and the top's the same file as port-hold-1's. Against release
1.1 (release-2: partition 559,178 um2 and 31.8 mW, top 363,404 um2 and 149.7 mW) cell area is +0.7% and +1.0%,
power +0.2% and +0.3%. Static IR drop is 0.034% (partition) and 0.052% (top).

The kit's view report of each final stage (``reports/6_final_kit.txt``), in part:

.. code-block:: text

   nlec_port                          nlec_top
   setup_wns_func_slow_ns   0.057 met  setup_wns_func_slow_ns   0.195 met
   hold_wns_func_slow_ns    0.051 met  hold_wns_func_slow_ns    0.230 met
   hold_wns_func_fast_ns    0.026 met  hold_wns_func_fast_ns    0.008 met
   setup_wns_shift_slow_ns 13.628 met  setup_wns_shift_slow_ns 21.901 met
   hold_wns_shift_fast_ns   0.026 met  hold_wns_shift_fast_ns   0.008 met

The ECO stage's report ends with the smallest top share of a partition port's hold budget at each corner:

.. code-block:: text

   port_hold_share_slow_ns 0.198  u_port1/cfg_rdata[1]
   port_hold_share_fast_ns 0.038  u_port1/scan_in[1]

``check-eco-top`` compared the ECO stage's figures with a fresh session on its database, and a fresh session on
sign-off's views with the top's sign-off:

.. code-block:: text

   PASS  setup_wns_slow_ns    expected   0.195  fresh session   0.195  within 0.02 ns
   PASS  hold_wns_slow_ns     expected   0.230  fresh session   0.230  within 0.02 ns
   PASS  setup_wns_fast_ns    expected   2.674  fresh session   2.674  within 0.02 ns
   PASS  hold_wns_fast_ns     expected   0.033  fresh session   0.033  within 0.02 ns
   PASS  setup_slack_func_slow_1p08V_125C_ns expected   0.327  fresh session   0.327  within 0.03 ns

Flat timing
-----------

Flat timing passed with no miss on both view sets, in both modes at both corners, every partition port within its
budget:

.. list-table::
   :header-rows: 1

   * - views
     - setup at slow (``func``)
     - hold at slow, fast
     - smallest port hold margin at fast
   * - sign-off's
     - +0.242 ns
     - +0.066 ns, +0.038 ns
     - +0.048 ns, ``u_port1`` ``scan_in[1]``
   * - kit's
     - +0.098 ns
     - +0.051 ns, +0.029 ns
     - +0.025 ns, ``u_port1`` ``scan_in[1]``

``u_port0``'s answer outputs, 0.008 ns short on the kit's views in release-3, have +0.074 ns there
(``cfg_rdata[7]``) and +0.091 ns on sign-off's views. The port budget table ("Partition port budgets and the top's
share in flat timing") was generated from this run's reports with ``make port-budget-table RUN=release-4``.

Release bars
------------

``signoff run signoff/NAME.toml --release --out build/signoff-release/NAME`` ran on both levels in the same clone:
the partition's from 17:41 UTC, while the top was being built, and the top's from 18:48 UTC, beside the run's own
sign-off of the top and its checks. Both ended ``SIGNOFF PASS`` (``nlec_port``: 30 passed; ``nlec_top``: 31
passed).

Hand-off views
--------------

``make handoff`` in the same clone wrote both levels' views in 114 s and started no flow stage, and ``make
test-handoff`` passed. The views are not committed. ``make pictures`` drew the pictures in runs/images from this
run.

Not run or not checked
----------------------

- No chip-level IR drop run exists, so the drop along the top's TopMetal2 straps is a hand estimate in the
  integration notes.
- The bench does not observe ``scan_out``; the scan registers are exercised by the scan shift check on the
  netlist, not by the bench.
- The top's hold at fast on the kit's views, +0.008 ns at the scan registers beside ``u_port2``, met and slim, was
  not worked on.
