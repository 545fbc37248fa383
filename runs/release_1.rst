Release 1.0 (release-1)
=======================

``make signoff`` ran in a fresh clone of 1a6ac56 with an empty build folder, from 00:18:52 to 02:16:00 UTC on
26 December, on the committed thread counts (four flow threads, eight routing threads). Nothing was pulled into
the checkout during the run. That commit moves the stage steps that both levels repeat (cell mapping, the stage
reports, detailed routing with its antenna rounds, the final views and ``has_reset``) into ``flow/common.tcl``,
and makes flat timing read the Liberty views that sign-off reads.

Summary as the run wrote it (``build/signoff/summary.txt``):

.. code-block:: text

   signoff-port-build     pass     944 s
   signoff-port           pass     950 s  SIGNOFF PASS nlec_port
   signoff-top-build      pass    4685 s
   check-port             pass       2 s
   check-top-final        pass      16 s
   check-scan-port        pass      27 s
   check-scan-top         pass      71 s
   check-xreset           pass      31 s
   check-gates-top        pass     189 s
   check-tm2              pass       2 s
   check-bus-table        pass      48 s
   flat-timing            FAIL     562 s
   test-check-port        pass       2 s
   test-check-top         pass       5 s
   test-check-scan        pass      29 s
   test-check-xreset      pass       1 s
   signoff-top            pass    1039 s  SIGNOFF PASS nlec_top
   test-check-gates       pass     174 s
   test-check-tm2         pass       1 s
   test-check-bus-table   pass      49 s
   test-check-top-final   pass      16 s
   test-flat-timing       pass     174 s

Both levels give SIGNOFF PASS, and every own check and every test of a check passes except flat timing (below).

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
     - +0.183 ns
     - +0.210 ns, +0.077 ns
     - 0.055%
     - 149.1 mW
     - 99.4%, 98.4%
     - 29 of 30, 18 of 20

The partition's mutant score is the first in a sign-off run with the bench of ce419e9.

Release bars
------------

``signoff run signoff/NAME.toml --release --out build/signoff-release/NAME`` ran on both levels in the same clone
after the run, side by side, from about 02:08 to 02:25 UTC. Both ended ``SIGNOFF PASS`` (``nlec_port``: 29
passed, ``nlec_top``: 30 passed). In that clone the ``lock`` check had nothing to compare (no lock folder beside
it), so the lock was compared separately in the working repository with ``signoff lock``, which passed.

Same results from the shared stage steps
----------------------------------------

Every database, netlist and GDS of both levels was compared with signoff-2's by checksum. All are the same files
except the two global-route checkpoints (``5_1_grt.odb`` of the partition and ``6_2_grt.odb`` of the top), which
differ by 12 and 8 bytes with identical reports. The partition's checkpoint equals one from an earlier build of
the old scripts, and every later stage is identical again, so we take the difference as run-to-run noise in the
checkpoint file. Both levels' ``6_final.odb`` and ``6_final.gds`` are identical to signoff-2's, so the figures in
runs/signoff.csv (top-route-11) stand for this layout. The synthesis of each level had been compared the same way
beforehand (``1_synth.v`` identical).

Flat timing
-----------

Every net of the flat design had its parasitics. Setup at slow is +0.005 ns, hold is met at both corners in both
modes (+0.068 ns at slow, +0.041 ns at fast), and ``shift`` is met. In ``func`` at slow, 22 partition scan ports
exceed their 4.5 ns setup budget:

.. code-block:: text

   MISS: u_port0 scan_in[2] misses its setup budget of 4.500 ns by 0.974 ns
   MISS: u_port1 scan_in[3] misses its setup budget of 4.500 ns by 1.019 ns
   MISS: u_port1 scan_out[3] misses its setup budget of 4.500 ns by 0.795 ns
   MISS: u_port3 scan_in[1] misses its setup budget of 4.500 ns by 0.121 ns
   flat func slow: 22 misses

The clock-gate path
^^^^^^^^^^^^^^^^^^^

signoff-2's flat run read -0.155 ns inside every partition at ``g_lane[1].u_list.g_entry[2].u_gate`` (GATE),
which the partition's sign-off passes at +0.005 ns. The partition alone, timed in the flow's own session with
sign-off's SPEF and constraints, also read -0.15 ns, so neither the hierarchy nor the parasitics caused it. Every
cell on the path was about 2% slower there than in sign-off's report. The flow reads the kit's standard-cell
Liberty (revision 0.1.4), while sign-off reads the flow platform's copy (revision 0.1.3). With the platform's
views, flat timing on signoff-2's databases read:

.. list-table::
   :header-rows: 1

   * - ``func`` at slow, signoff-2 databases
     - kit views (0.1.4)
     - sign-off views (0.1.3)
   * - setup WNS
     - -0.155 ns
     - +0.005 ns
   * - setup TNS
     - -1.588 ns
     - 0.000 ns
   * - hold WNS (slow / fast)
     - +0.052 / +0.031 ns
     - +0.068 / +0.041 ns

Flat timing now reads the views that sign-off reads, so that it differs from the two sign-offs by the hierarchy
only. The difference between the revisions stays a weakness of the design: on the kit's later views the
partition's worst path is 0.15 ns short.

The scan ports
^^^^^^^^^^^^^^

The top does not register the partition scan pins. The path from ``scan_in[7]`` over the east column to
``u_port1`` in release-1's flat run:

.. code-block:: text

   3.00    6.61 ^ input external delay
   0.18    6.79 ^ scan_in[7] (in)
   ...   (eight repeaters along the north edge and down the strip)
   0.25    8.91 ^ wire6256/X (sg13g2_buf_8)

The top's share is the external 3.0 ns (40% of the period) plus about 2.1 ns of wire, against the 4.5 ns that
the partition's constraints leave it. Attempt 1 (record of top-route-8 to top-route-11) gave the top a 6.0 ns share and broke the
partition's own flow timing.

Attempt 2 (trial-scan) placed the partition scan pins (``scan_in[17:0]``, ``scan_out[17:0]``) on the north edge
over the channel between the west and east partitions, and kept ``scan_in[18]``, ``scan_out[18]``, ``scan_en``
and ``scan_mode`` over the east column, on signoff-2's partition. The first try with every scan pin over the
channel stopped in placement (DPL-0036), because repeaters of the AHB slave's scan nets along the north edge fell
outside its region. The second try changed only the north pin loop of the top's floorplan script, which is not
committed:

.. code-block:: tcl

   set column_scan_bits {scan_in[18] scan_out[18] scan_en scan_mode}
   set channel_middle [expr {$west_x + $partition_width + $partition_channel / 2.0}]
   set x [expr {$channel_middle - ([llength $scan_bits] - 1) * $north_pitch / 2.0}]
   # scan_bits: every other scan pin, placed from x at the north pitch, Metal2 and Metal4 alternating

At global route it gave these arrivals (slow, estimated parasitics, the top's flow constraints):

.. list-table::
   :header-rows: 1

   * - pin
     - east column (signoff-2)
     - over the channel
   * - ``u_port0/scan_in[3:0]``
     - 8.94 to 9.23 ns
     - 8.00 to 8.26 ns
   * - ``u_port1/scan_in[3:0]``
     - 9.07 to 9.19 ns
     - 8.42 to 8.44 ns
   * - ``u_port3/scan_in[3:0]``, first two
     - 8.64 to 8.73 ns
     - 8.18 to 8.40 ns
   * - top ``scan_out[7:0]``
     - 6.34 to 7.22 ns
     - 5.65 to 6.06 ns

Against release-1's misses that would leave ``u_port1``'s scan inputs about 0.3 ns over their budget. Detailed
routing then kept two Metal5 shorts to VDD at x 1,730 um, y 1,402 um, near the channel's mouth, for over 60
iterations, and each antenna round took about half an hour. The trial was stopped in its first antenna round,
before any sign-off figure, and is not adopted. The north-edge change alone does not close the budget, so the
remaining way is a register stage next to the partitions, which is an RTL change.

Hand-off views
--------------

``make handoff`` from a clone of 9380945, with its build folder linked to this run's, wrote both levels' views in
132 s and started no flow stage. ``make test-handoff`` passed (the check of the final files fails on an empty top,
on a partition abstract from placement and on parasitics from an older final database). The views are not
committed. ``make pictures`` on this run's databases drew both pictures in runs/images again, identical to
signoff-2's files.

Not run or not checked
----------------------

- No chip-level IR drop run exists, so the drop along the top's TopMetal2 straps is a hand estimate in the
  integration notes.
