make signoff from a clean checkout (signoff-2)
==============================================

``make signoff`` ran in a fresh clone of b3ed1c7 with an empty build folder, from 21:03 to 23:11 UTC, on the
committed thread counts (four flow threads, eight routing threads). While the top was being built, three commits
that touch no flow input were pulled into the checkout: 261de90 (the top's sign-off ``patience`` 8), ce419e9 (the
bench's sharper ``corner`` run and its document) and f28a768 (the top's figures in runs/signoff.csv from
top-route-11, and the ``record`` row out of signoff/pending). The top's layout is the same as top-route-11's: the
placed and routed databases of the two builds are identical files.

Summary as the run wrote it (``build/signoff/summary.txt``):

.. code-block:: text

   signoff-port-build     pass    1219 s
   signoff-port           pass    1105 s  SIGNOFF PASS nlec_port
   signoff-top-build      pass    4864 s
   check-port             pass       2 s
   check-top-final        pass      14 s
   check-scan-port        pass      26 s
   check-scan-top         pass      75 s
   check-xreset           pass      28 s
   check-gates-top        pass     181 s
   check-tm2              pass       2 s
   check-bus-table        FAIL      48 s
   signoff-top            pass     997 s  SIGNOFF PASS nlec_top
   flat-timing            FAIL     742 s
   test-check-port        pass       2 s
   test-check-top         pass       4 s
   test-check-scan        pass      29 s
   test-check-xreset      pass       0 s
   test-check-gates       pass     175 s
   test-check-tm2         pass       1 s
   test-check-bus-table   pass      51 s
   test-check-top-final   FAIL      14 s
   test-flat-timing       FAIL     208 s

Both levels give SIGNOFF PASS. The partition: setup +0.005 ns at slow, hold +0.041 ns at fast, IR drop 0.036%,
31.8 mW. The top: setup +0.183 ns at slow, hold +0.077 ns at fast, every check passed (DRC, LVS, routing,
electrical, crossings, structure, record within 2% of top-route-11), IR drop 0.055% at 149.1 mW.

Three steps failed on faults of the project's make rules, not of the design:

- ``check-bus-table``: the check itself read 308 passed, 0 failed, 0 not checked. The rule then counted the
  unchecked items with ``grep -c``, which exits 1 on a count of zero.
- ``test-check-top-final``: the wire was put after the first ``ROUTED`` line of the DEF, which lies in the
  special nets, where the check does not read. The check passed that DEF.
- ``test-flat-timing``: the make shell runs with ``-e``, so the first session's expected failure ended the
  recipe, although both sessions failed as they must (4 partition drivers and 22,875 top drivers without
  parasitics).

The rules were corrected in the next commit and the three steps run again on this run's databases:
``check-bus-table`` 308 passed, ``test-check-top-final`` fails on the bad DEF as it must (``cfg_ack[0]`` routed
through the fuse keep-out), and ``test-flat-timing`` fails on both bad inputs as it must (4 partition drivers
without parasitics in the SPEF without one net, 22,875 top drivers in the run without the top's SPEF).

Flat timing
-----------

Every net of the flat design had its parasitics (no driver without them in any run). Hold was met in every mode
and corner (+0.052 ns at slow, +0.031 ns at fast in ``func``), shift was met, and ``func`` at fast had no miss. The
partitions' clock insertion is now matched to the top's registers, and the boundary hold misses of signoff-1 are
gone. ``func`` at slow has 22 misses:

- 21 scan ports of ``u_port0``, ``u_port1`` and ``u_port3`` over their 4.5 ns setup budget, by up to 1.059 ns.
  The top does not register the scan pins, so the top's share of 60% is too short for the wire from the north
  pins. A 6.0 ns share was tried (runs/top_route_3.rst) and broke the partition's own timing.
- Setup -0.155 ns inside each partition on ``g_lane[1].u_list.g_entry[2].u_gate`` (GATE), a path that the
  partition's own sign-off passes at +0.005 ns. The cause was not found in this session.

Not run
-------

The release bars (``--release``) were not run. The scan shift simulation, the four-state reset run and the
netlist run of the top passed in this run, as listed above.
