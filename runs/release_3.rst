Release 1.2 (release-3)
=======================

``make signoff`` ran in a fresh clone of 16b19b3 with an empty build folder, from 13:17:49 to 15:24:48 UTC on
26 December, on the committed thread counts (four flow threads, eight routing threads). The clone had the
project's lock folder beside it, so the ``lock`` check compared the limits and the locked bench at both levels and
passed. That commit holds the repair margin and the kit-view report (581e0a9), the ECO stage's extraction fix and
``check-eco-top`` (25bff1e), the ECO stage's slew margin (68be009), the figures recorded from signoff-4 (6f70571)
and the partition clock alignment to the target or later (16b19b3). The bench, the RTL, the outline and the
constraints' targets are those of release 1.1.

Summary as the run wrote it (``build/signoff/summary.txt``):

.. code-block:: text

   signoff-port-build     pass    1152 s  
   signoff-port           pass     955 s  SIGNOFF PASS nlec_port
   signoff-top-build      pass    4560 s  
   check-port             pass       3 s  
   check-top-final        pass      19 s  
   check-scan-port        pass      28 s  
   check-scan-top         pass     106 s  
   check-xreset           pass      42 s  
   check-gates-top        pass     323 s  
   check-tm2              pass       5 s  
   check-bus-table        pass      77 s  
   signoff-top            pass    1281 s  SIGNOFF PASS nlec_top
   flat-timing            FAIL     745 s  
   test-check-port        pass       2 s  
   test-check-top         pass       5 s  
   test-check-scan        pass      33 s  
   test-check-xreset      pass       1 s  
   test-check-gates       pass     204 s  
   test-check-tm2         pass       1 s  
   test-check-bus-table   pass      55 s  
   test-check-top-final   pass      19 s  
   test-flat-timing       pass     185 s  
   test-check-eco-top     pass      19 s  
   check-eco-top          pass      35 s  
   finished 2026-12-26T15:24:48Z

Both levels give SIGNOFF PASS (``nlec_port``: 30 passed; ``nlec_top``: 31 passed, ``record`` within 2% of
runs/signoff.csv on every figure). Every own check and every test of a check passes except ``flat-timing``, which
fails on one port of the kit's view set (below).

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
     - +0.456 ns
     - +0.311 ns
     - +0.263 ns, +0.051 ns
     - +0.221 ns, +0.008 ns
     - 366,740 um2
     - 150.2 mW

The partition's databases, netlist and GDS are the same files as signoff-4's except its global-route checkpoint,
so its figures equal signoff-4's. The top changed with the ECO stage's slew margin (seven nets buffered before the
reroute) and the clock alignment, and its figures stay within 2% of those recorded from signoff-4 (setup +0.456 ns
against +0.524 ns, inside the 0.15 ns that ``record`` allows).

The kit's view report of each final stage (``reports/6_final_kit.txt``), in part:

.. code-block:: text

   nlec_port                          nlec_top
   setup_wns_func_slow_ns   0.057 met  setup_wns_func_slow_ns   0.311 met
   hold_wns_func_slow_ns    0.051 met  hold_wns_func_slow_ns    0.221 met
   hold_wns_func_fast_ns    0.026 met  hold_wns_func_fast_ns    0.008 met
   setup_wns_shift_slow_ns 13.628 met  setup_wns_shift_slow_ns 21.962 met
   hold_wns_shift_fast_ns   0.026 met  hold_wns_shift_fast_ns   0.008 met

``check-eco-top`` compared the ECO stage's figures with a fresh session on its database, and a fresh session on
sign-off's views with the top's sign-off:

.. code-block:: text

   PASS  setup_wns_slow_ns    expected   0.246  fresh session   0.246  within 0.02 ns
   PASS  hold_wns_slow_ns     expected   0.221  fresh session   0.221  within 0.02 ns
   PASS  setup_wns_fast_ns    expected   2.695  fresh session   2.695  within 0.02 ns
   PASS  hold_wns_fast_ns     expected   0.034  fresh session   0.034  within 0.02 ns
   PASS  setup_slack_func_slow_1p08V_125C_ns expected   0.456  fresh session   0.456  within 0.03 ns

Flat timing
-----------

On sign-off's views flat timing passed with no miss in either mode at either corner: setup +0.242 ns at slow in
``func``, hold +0.066 ns at slow and +0.038 ns at fast, every partition port within its budget. On the kit's views
setup is +0.098 ns and hold +0.051 ns at slow and +0.029 ns at fast, and one port misses:

.. code-block:: text

   MISS: u_port0 cfg_rdata[14] misses its hold budget of 0.000 ns by 0.008 ns

in ``func`` and ``shift`` at fast (on sign-off's views the same port has +0.009 ns, and ``rsp_free[0]`` +0.026 ns).
The top captures ``u_port0``'s answer outputs in registers beside the pins, so the top's share is the short wire
less the difference between its clock and the partition's mean clock arrival. The alignment brought
``u_port0``'s clock pin 0.046 ns after its target at slow, where signoff-4 had left it 0.020 ns before, and the
miss on the kit's views fell from 0.027 ns to 0.008 ns. The paths themselves keep 0.21 ns of hold slack
(signoff-4's top, timed at fast with sign-off's views and parasitics), so the miss is against the partition's
budget only. The item is listed in tb/pending
with both attempts.

Release bars
------------

``signoff run signoff/NAME.toml --release --out build/signoff-release/NAME`` ran on both levels in the same clone:
the partition's from 13:57 UTC, while the top was being built, and the top's from 14:54 UTC, beside the run's own
sign-off of the top. Both ended ``SIGNOFF PASS`` (``nlec_port``: 30 passed; ``nlec_top``: 31 passed).

Hand-off views
--------------

``make handoff`` in the same clone wrote both levels' views in 142 s and started no flow stage, and ``make
test-handoff`` passed. The views are not committed.

Not run or not checked
----------------------

- The third attempt at the hold budget of ``u_port0``'s answer outputs on the kit's views was not run.
- No chip-level IR drop run exists, so the drop along the top's TopMetal2 straps is a hand estimate in the
  integration notes.
- The bench does not observe ``scan_out``; the scan registers are exercised by the scan shift check on the
  netlist, not by the bench.
