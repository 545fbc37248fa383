Scan registers beside the partitions (signoff-3)
================================================

Cause
-----

Flat timing of release-1 failed on one class only: in ``func`` at slow, 22 scan ports of ``u_port0``,
``u_port1`` and ``u_port3`` exceeded their 4.5 ns setup budget by up to 1.019 ns. The partition's constraints
leave the top 60% of the period on every port and say that the top drives the scan pins from registers. The top
did not: ``scan_in[15:0]`` and ``scan_out[15:0]`` reached the partitions' scan pins from the north pins over the
east column through repeaters only, so the top's share was the 3.0 ns external delay plus about 2.1 ns of wire.
Two earlier attempts are in the record "Release 1.0 (release-1)": a 6.0 ns top share (the partition's own flow
then failed) and the scan pins over the channel between the partitions (0.3 ns still over, and not routed
clean).

Fix (commit 0c5bc12)
--------------------

The reason for the RTL change is the flat report of release-1 above.

- ``rtl/nlec_scan_stage.sv``: one flop on each partition scan input and one on each scan output, with the core
  reset, instantiated once per partition in ``nlec_top`` (32 flops).
- ``flow/nlec_top/scan.tcl``: those flops stay out of the top's own chains. After ``scan_replace`` each takes its
  scan input from its functional input and its enable from ``scan_en``, so it shifts in both modes and becomes
  one bit of the partition's chain on each side.
- ``flow/nlec_top/place.tcl``: after global placement each stands beside its partition's scan pin, outside the
  halo on the side that the pins face; legalization then moves it at most a few microns.
- ``flow/check_floorplan_top.tcl``: each partition chain must run from ``scan_in[4P+c]`` through one scan
  register to the partition's ``scan_in[c]``, and from its ``scan_out[c]`` through another to ``scan_out[4P+c]``,
  each register within 60 um of its pin. ``make test-check-top`` moves one register away and takes another off
  its chain, and the check fails on both.
- The bus table splits each scan row into scan data (one station) and ``scan_en``/``scan_mode`` (none), and four
  stated lengths follow the placed top of this change (see the bus table's Results).

The partition is unchanged.

Run
---

``make signoff`` ran in a clone of 0c5bc12 from 03:31:34 UTC on 26 December. Its build folder held the
partition's stages from release-1, which the stage hashes found current (``signoff-port-build`` took 1 s), and
the top's stages up to placement from a trial of the same inputs a few minutes earlier; every later top stage
ran in this run.

.. code-block:: text

   signoff-port-build     pass       1 s
   signoff-port           pass    1045 s  SIGNOFF PASS nlec_port
   signoff-top-build      pass    4305 s
   check-port             pass       2 s
   check-top-final        pass      18 s
   check-scan-port        pass      31 s
   check-scan-top         pass      91 s
   check-xreset           pass      31 s
   check-gates-top        pass     222 s
   check-tm2              pass       4 s
   check-bus-table        pass      66 s
   flat-timing            pass     654 s
   test-check-port        pass       3 s
   test-check-top         pass       4 s
   signoff-top            FAIL    1155 s  SIGNOFF FAIL nlec_top
   test-check-scan        pass      32 s
   test-check-xreset      pass       0 s
   test-check-gates       pass     191 s
   test-check-tm2         pass       2 s
   test-check-bus-table   pass      54 s
   test-check-top-final   pass      14 s

The top's sign-off passed 29 checks and failed one, ``record``:

.. code-block:: text

   FAIL  record       17 of 18 items passed, 0 s
           fail wire_length_um: 2.2671e+06, recorded as 2.2091e+06 (within 4.42e+04)

The new flops and their placement lengthen the top's wire by 2.6%, beyond the record's 2%. ``signoff run
signoff/nlec_top.toml --record --out build/signoff-record/nlec_top`` then ran on the same databases, from 05:05
UTC: ``SIGNOFF PASS nlec_top`` (29 passed; ``record`` wrote 16 figures to runs/signoff.csv and compared none),
and runs/signoff.csv holds the top's figures from it. ``test-check-bus-table`` first passed with the old bad table,
which also failed on the scan rows that this change split; the bad table was then made again from the new table
with only its two planted changes, and the test passed on it with exactly those two misses.

Figures
-------

.. list-table::
   :header-rows: 1

   * - stage (top)
     - setup WNS (slow)
     - setup TNS
     - hold WNS (fast)
     - note
   * - placement (flow)
     - -0.159 ns
     - -0.159 ns
     - 
     - release-1: +0.010 ns; the worst path is inside the scorer
   * - global route (flow)
     - -0.021 ns
     - -0.058 ns
     - +0.046 ns
     - release-1: -0.226 ns
   * - detailed route
     - 
     - 
     - 
     - 0 router markers, 3 antenna rounds
   * - routed repair (ECO stage's own figure)
     - -0.503 ns
     - -3.822 ns
     - +0.040 ns
     - one round; not taken as a result (README, weaknesses)
   * - final (flow)
     - +0.233 ns
     - 0
     - +0.042 ns
     - 
   * - sign-off
     - +0.156 ns
     - 0
     - +0.088 ns
     - hold at slow +0.293 ns; DRC and LVS clean; IR 0.052% (VSS) at 149.7 mW

Cell area 363,404 um2 (release-1: 360,128), 15,824 synthesized cells (15,792). Coverage 99.4% of lines and 98.5%
of branches, mutants 29 of 30 and 18 of 20; one mutant drawn in the new module (a lost reset of
``pin_scan_out``) was proved equivalent and drawn again.

Scan shift passed through all 19 chains of the routed top; the partition chains are now 814 flops (812 for chain
3 of each partition), 14,942 scan flops in all.

Flat timing passed with no miss in either mode at either corner: setup +0.005 ns at slow (inside each partition,
the clock-gate enable that the partition's sign-off also reads +0.005 ns), hold +0.068 ns at slow and +0.041 ns
at fast, ``shift`` met. The scan ports against their budget at slow in ``func``, worst bit of each group:

.. code-block:: text

   partition group          check ports    budget      used    margin worst
   u_port0  test           setup     7     4.500     2.509     1.991 rst_n
   u_port0  scan_out       setup     4     4.500     0.535     3.965 scan_out[2]
   u_port1  scan_out       setup     4     4.500     1.086     3.414 scan_out[2]
   u_port1  scan_out       hold      4     0.000     0.050     0.050 scan_out[0]

Over all four partitions the scan inputs use at most 0.904 ns of the 4.5 ns and the scan outputs 1.689 ns; the
least hold margins on them are 0.027 ns (inputs) and 0.038 ns (outputs), at fast (generated port budget table).

What was not run
----------------

The partition was not rebuilt in this run; its databases are release-1's. ``signoff run --release`` was not run
on these databases here.
