Three repairs and the new run of both levels (repair-1)
=======================================================

Release 1.2's design had three faults: an overrun one cycle after an accepted strobe replaced the accepted code in
the window, the AHB slave's state machine took the core reset's asynchronous assertion as data, and the switching
of ``scan_en`` was timed in no sign-off mode. All three were mended in one change of RTL and constraints, together
with STATUS bit 2, which the RTL now holds instead of a metal-only patch, and both levels were built again from an
empty build folder on this machine.

The faults and their tests
--------------------------

Each test was run on the design before its mend and failed, and passes after it.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - fault
     - before the mend
     - after it
   * - overrun one cycle after an accepted strobe
     - bench entry ``corner,overrun`` on 2878fc6: 16 errors, the first ``port 0 symbol 2419 replica 2500,
       expected 9``, then port 1 one symbol later, the disabled port 2 (2775 for 49) and the ADAPT case (bank word
       0x0009e800 for 0x00002d00); spacings of 2 to 15 cycles passed
     - every entry passes at both levels
   * - core reset's assertion taken as data
     - ``check-reset-crossing`` on the final netlist of the release 1.2 RTL (built from 61436a3): 107 of 669
       offsets fail at slow (OKAY with stale ``hrdata`` at 1.835 to 2.115 ns before the edge, a one-cycle ERROR at
       2.120 to 2.610 ns) and 55 at fast (0.785 to 1.055 ns)
     - all 669 offsets pass at both corners on the synthesized netlist; final netlist below
   * - ``scan_en`` switching timed in no mode
     - ``flow/check_scan_enable.tcl`` with the shift constraints of release 1.2: ``scan enable pins: 3353, with a
       timed path from scan_en: 0``
     - every pin timed at both levels (3,362 in the partition)

The window now takes the code captured with the pass start. The error, the lag and every setting were already
captured there, and commands and configuration requests are one at a time, so no other strobe data register has
the race. The slave samples ``rst_n`` through a two-flop synchronizer on ``fclk`` without reset (``nlec_sync_bypass``),
which test mode bypasses as it bypasses the reset synchronizers. A fabric reset then leaves the slave's view of a running core intact: the first
version of the mend cleared the flops with ``frst_n``, and the bench's ``fabric_reset`` run failed on it
(``access 0 after release answered ERROR``), and so did ``core_reset`` in test mode, since that version also
dropped the bypass. The release count is unchanged
(ERROR for a transfer at the first or second ``fclk`` edge after the rise).

Left untimed in the flow, the partition's scan enable tree had become a chain of 40 buffers with 18 ns from the
pin, which left +1.47 ns in ``shift`` at placement. The placement stage now holds the pin and the tree to 20 ns,
and the rebuilt partition reads +11.359 ns in ``shift`` at slow on the kit's views at its final stage (repair-1e). The bound
first stood in the flow's constraints for every stage, and now applies at placement alone, which gave the same
placement.

The partition's setup
---------------------

The new RTL on the flow of the spare cells' trials did not close setup. Every run below is from the same
synthesized netlist. The before build is commit 61436a3 (the RTL of release 1.2) on the same flow and machine.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - run
     - tree, before repair (ns)
     - tree, after repair (ns)
     - global route (ns)
     - final, flow (ns)
     - final, kit's views (ns)
   * - before build (61436a3)
     - -0.749
     - +0.148
     - +0.010
     - +0.341
     - 
   * - repair-1a, the flow as it stood
     - -0.747
     - -0.308
     - -0.736
     - -0.387
     - -0.659
   * - repair-1b, series buffers removed
     - -0.747
     - -0.186
     - -0.343 (round 1, stopped)
     - 
     - 
   * - repair-1c, clock gate lead at placement
     - -0.418
     - -0.191
     - -0.613
     - -0.405
     - 
   * - repair-1d, clock gates held during the tree
     - -0.193
     - +0.054
     - -0.505
     - +0.149
     - -0.090

In repair-1a the tree's repair stopped at -0.186 ns with ten ``rebuffer`` cells in series (1.2 ns) on the list's
command write path, from ``enable_reg`` through the address compare to the list entries' clock gates. The series
cells are now removed after each setup repair, as placement already did (repair-1b). The gates' enables still
failed: ideal clocks at placement give a gate the whole period, but the tree reaches the gates 1.0 to 1.5 ns before
the flops' mean arrival. Placement's repair now sees each gate 1.0 ns early (repair-1c), which took the tree's
starting figure from -0.747 to -0.418 ns, but not its end. The cause was the tree builder itself: it moved each
entry's gate about 160 um toward its flops, so one ``o21ai_1`` drove 63 fF at 0.97 ns of slew into the gate. The
gates now keep their placed location while the tree is built (repair-1d). A trial with the lead at global placement
as well read -0.861 ns before the tree's repair and was stopped.

Global route reads the routed figures pessimistically here: the second repair round of repair-1d ended at
-0.505 ns, on a path from lane 0's ``stage_mu`` to lane 1's LMS, and the routed partition reads +0.149 ns.

The partition's capacitance
---------------------------

Sign-off of repair-1d passed setup and hold, and failed ``electrical`` on two outputs of ``u_bank2``: ``A_DOUT[9]``
at 90.08 fF and ``A_DOUT[12]`` at 74.95 fF at slow, against their 64 fF limit. Both were under the limit at global
route and grew with detailed routing. Global route now ends with an electrical repair that keeps 30% inside every
capacitance limit (16 nets buffered), and the partition was routed again from global route (repair-1e).

The rebuilt partition read +0.117 ns of setup at slow in the flow's final report and, on the kit's current views,
-0.097 ns of setup at the list entries' clock gate enables (12 endpoints) and -0.011 ns of hold at fast (2
endpoints). Its sign-off (``signoff run signoff/nlec_port.toml``) gave SIGNOFF FAIL on two checks, and passed the
other 28, electrical, timing in both modes, DRC, LVS, bench, coverage and mutants among them:

.. code-block:: text

    FAIL  goals        1 of 2 items passed, 0 s
            fail die_area_um2: 1.5688e+06 (at most 1.5612e+06)
    FAIL  record       14 of 17 items passed, 0 s
            fail cell_area_um2: 5.8664e+05, recorded as 5.7407e+05 (within 1.15e+04)
            fail power_mw: 33.58, recorded as 32.664 (within 0.653)
            fail timed_endpoints: 20144, recorded as 16744 (within 335)
    figures: ... power_mw=33.58 period_ns=7.5 setup_slack_ns=0.049853 hold_slack_ns=0.006902 timed_endpoints=20144

The floorplan derived the outline from the netlist, and with STATUS bit 2 and the overrun repair it grew to
1,633.92 x 960.12 um, over the die area goal of the frozen 1,632.48 x 956.34 um. The floorplan now keeps the frozen
core, where the netlist reaches 54.1% utilization, but neither level has been built on it. The timed endpoints rose
by a fifth because ``scan_en`` is now timed in ``shift``. Against release 1.2 (release-4) the partition's cell area
is 4.2% larger and its power 5.6% higher (33.58 against 31.8 mW), over the 5% that release 1.3 allows, and its
setup of +0.050 ns is under release 1.2's +0.150 ns margin.

The frozen outline (repair-1f)
------------------------------

The partition was then built from an empty stage chain on the frozen outline (6493506), where the netlist reaches
54.1% utilization. The tree's repair ended at +0.191 ns and global route at -0.148 ns (repair-1e: +0.054 and
-0.505 ns), but the routed partition read -0.042 ns of setup at slow in the flow's final report, again at lane 2's
list entry clock gates, and -0.056 ns of hold at slow at ``u_bank2``'s ``B_DIN[0]``; on the kit's views setup
-0.292 ns (37 endpoints) and hold -0.035 ns at fast. Its sign-off was stopped after the timing and electrical checks had
failed: setup -0.148 ns at slow (``enable_reg/Q`` to ``g_lane[2].u_list.g_entry[9].u_gate.u_cell/GATE``, 12
endpoints), hold -0.012 ns at slow and -0.002 ns at fast (``g_lane[2].u_lane.write_data[0]_reg/Q`` to
``u_bank2.u_bank/B_DIN[0]``), and ``u_bank1``'s ``A_DOUT[7]`` at 80.3 fF against 64, another bank output than
the capacitance margin had caught in repair-1e. Repair-1e stays the best partition. The partition's setup moves by
0.2 to 0.4 ns between global route and the routed wires from one run to the next on these paths, so a stage that
repairs on the routed wires is what the partition still lacks.

The clock gates' delay buffers and the routed repair (repair-1g, repair-1h)
---------------------------------------------------------------------------

A first repair on the routed wires (stage ``5_3_eco``), on repair-1f's route extracted at sign-off's scaling, read
-0.292 ns at slow before it and -0.268 ns after its first round, and its second round stopped in ``repair_design``
with ``RSZ-0074`` on the guides that the full route again had left (repair-1g). The resizer could not buffer the
failing paths (``RSZ-0075`` on every driver of the list's write path), so the cause lay elsewhere. The paths ran
from ``enable_reg`` to the list entries' clock gates and to their ``valid``, ``is_new`` and ``occupied`` flops,
and the launch was late: on repair-1f's routed wires the settings gate's 39 registers, ``enable_reg`` among them,
were clocked at 3.000 ns at slow against the registers' mean of 2.690 ns, behind a chain of six delay buffers that
the tree builder had put ahead of that gate alone. The list entries' registers came at 2.73 to 3.08 ns and their
gates at 1.91 to 2.22 ns.

The tree stage now takes such delay buffers out, one at a time from the gate upward, while each buffer drives only
the next one or the gate, leaves the branch nearer the mean than it was, and the gate's own enable keeps 1 ns of
setup (``flow/gate_latency.tcl``). On the rebuilt partition it took out two buffers ahead of the settings gate
(0.32 ns late) and one ahead of the sequencer's level gate (0.23 ns late); the list entries' gates keep theirs,
since their enables are the paths that fail first. The routed repair runs one round (repair-1h):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - stage (repair-1h)
     - setup at slow (ns)
     - hold (ns)
     - electrical misses
   * - tree, after repair
     - +0.191
     - +0.043 (fast)
     - 
   * - global route, end (repair-1f: -0.148)
     - +0.170
     - +0.052 (fast)
     - 
   * - routed, before the routed repair (extracted, scaled)
     - +0.010
     - -0.023 (slow)
     - 2
   * - routed repair, end (75 cells changed)
     - +0.098
     - +0.043 (fast)
     - 0
   * - final, kit's views
     - +0.097
     - +0.043 (fast)
     - 

Its sign-off (``signoff run signoff/nlec_port.toml``) passed 29 checks, slack, electrical, goals, DRC, LVS,
antenna, bench, coverage and mutants among them, and failed only ``record``, on the timed endpoints, which rose by
a fifth because ``scan_en`` is now timed in ``shift``:

.. code-block:: text

    FAIL  record       16 of 17 items passed, 0 s
            fail timed_endpoints: 20147, recorded as 16744 (within 335)
    figures: ... die_area_um2=1.5612e+06 core_area_um2=1.5054e+06 cell_area_um2=5.8245e+05
             wire_length_um=1.8269e+06 power_mw=32.69 period_ns=7.5 setup_slack_ns=0.15949
             hold_slack_ns=0.063709 timed_endpoints=20147 exceptions=3 excepted_endpoints=0

Setup of +0.159 ns is over release 1.2's +0.150 ns margin, and power of 32.69 mW is 2.8% over release 1.2's
31.8 mW, inside the 5% that release 1.3 allows. The die is the frozen outline's. Since the endpoints rose with
the ``scan_en`` repair, the same databases were judged again with ``--record``, which gave SIGNOFF PASS (29
checks passed, the same figures) and wrote them to ``runs/signoff.csv``. The kit's views of the final stage read
+0.097 ns of setup at slow and +0.043 ns of hold at fast, so the partition's misses on them are closed too.

The top
-------

The top was built on repair-1d's partition views, and its global route stopped each time with overflow
(``GRT-0116``), where the same top flow on the previous RTL (the before build) routed:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - run
     - overflow
     - where
   * - repair-top-1, spare flops' clock buffers
     - 38 (30 on Metal4)
     - the strip's north band, x = 1,840 to 2,427 um
   * - repair-top-2, without them
     - 29 (24 on Metal4)
     - the same band, x = 1,900 to 2,427 um, one track over in each gcell
   * - repair-top-3, a 5% reserve in that band
     - 5,293 on every layer
     - everywhere: the region adjustment left capacities that do not match the layers' (Metal3 11.6 M against 0.6 M)

The spare flops' clock buffers had been added because the before build's top, the first with every spare flop on
its nearest flop's clock, failed sign-off's ``clocks`` on four pins (``spare_012_sdfrbpq_1_0/CLK`` at 232 ps against
150 ps at typ), while its ``electrical`` and ``antenna`` passed. On the rebuilt top the step buffered ten spare
flops whose clock slew read 0.215 to 0.790 ns at slow on placement estimates, more than sign-off would have
failed, and both it and the band's reserve were taken out again. The band is the one north of the tables at the
west end of ``u_port2``'s pins, which was already one track short in top-route-2. The top was therefore not routed
in these three runs.

The top on the frozen outline (repair-top-4 to repair-top-8)
------------------------------------------------------------

Built on the frozen partition outline (repair-1f's views), the same top flow routed globally with no overflow
(repair-top-4), which confirms the grown outline as the cause. Its routed wires read 0.179 to 0.342 ns of clock
slew at slow on eight spare flops (``spare_011`` and ``spare_012`` the worst), where sign-off's ``clocks`` allows
150 ps at typ, so the tree stage's spare clock buffers came back, now repeated halfway to the last buffer while a
flop's slew stays over 0.10 ns at slow on placement estimates: one buffer left ``spare_003`` at 0.214 ns
(repair-top-5, stopped at global route), two take every spare flop under 0.09 ns. The top built on repair-1h's
views without the buffers (repair-top-6) was stopped in its routed repair, where the router had held one marker
through 60 iterations.

repair-top-7 routed clean, but its routed repair had put two delay cells ahead of every partition's ``rst_n`` for
the top's hold share at fast (-0.137 to -0.062 ns), and ``u_port2``'s ``rst_n`` then read -0.156 ns of setup at
slow in the final report. The port hold step now leaves a port short, and says so, where its setup at slow less
the delay cell's 0.5 ns would fall under the ECO's margin: it leaves all four ``rst_n`` pins (setup +0.178 to
+0.317 ns), so their hold shares at fast stay at -0.105 ns at worst, which flat timing judges. Sign-off of
repair-top-7 (stopped during DRC, with the partition's run in another folder) failed ``crossings`` in ``shift``,
where the slave's core-ready takes ``rst_n`` through its test-mode bypass: the crossing is now listed for
``shift`` with the tester's rule that holds ``rst_n`` high while it shifts, and passes. It also failed
``clocks`` on one port register, ``spare_000`` (the first flop of a top scan chain), clocked 0.587 ns after the
port registers' mean at slow against 0.5 ns: the spare flops at the south end of the east column, where the
core clock has no other sink, hang on a long repeated clock wire. Lifting each spare's buffer chain one level up the tree moved those arrivals by only -0.10 to
+0.15 ns on placement estimates, so that was not built. The final floorplan check followed a clock only 32 cells
up and took a spare flop behind its buffers for a chain of mixed clocks; it now follows 64.

repair-top-8 is the top of record: global route with no overflow and +0.305 ns at slow, the routed repair from
+0.028 to +0.114 ns of setup at slow with every hold at fast at +0.058 ns or more, and its final report +0.367 ns
of setup at slow and +0.061 ns of hold at fast; on the kit's views +0.114 ns and +0.058 ns. Its detailed route and
routed repair took 22 minutes each.

The chain heads, the slave's synchronizer and scan_en's hold (repair-top-10, repair-top-11)
-------------------------------------------------------------------------------------------

``spare_000`` was a port register only because it headed the southern core chain: a chain's first flop is on
its scan input's port path, and placement put each spare flop just ahead of its nearest flop, here the chain's
first. The spare flops at the south end of the east column have no core-clock sink near them, so their clocks
come late over a long repeated wire. Spare flops now never head a chain: the first flop's spares follow it, in
the two core chains and in the fabric chain alike. The same top run took the slave's core reset view as the
synchronizer module ``nlec_sync_bypass`` (``u_ahb/u_core_sync``), which changes only the top's netlist, and the
routed repair's port hold step now judges ``scan_en``.

repair-top-10 was built from synthesis on repair-1h's views. The southern chain now starts at
``u_scorer/capture[191]_reg``, and sign-off's ``clocks`` check alone on its final database passed, with 0.272 ns
of port skew at slow in ``func`` (0 of 186 port registers over 0.5 ns). Its routed repair read ``u_port2``'s and
``u_port3``'s ``scan_en`` 0.411 and 0.349 ns short of their hold budgets at fast, and its two steps of one
delay cell each (about 0.12 ns at fast) could not close that. Its final floorplan check also failed on
``spare_013``, whose scan net had taken an antenna diode in the router's repair, which the spare check counted as
a second load. The check no longer counts diodes, and the top's bad floorplan now holds both a spare flop that
drives a spare inverter, which it must report, and a diode on another spare's scan net, which it must not.

repair-top-11 is repair-top-10 to detailed route with up to six port hold steps in the routed repair. ``scan_en``
took six cells at ``u_port2`` and five at ``u_port3``, and the step's last reading was +0.046 ns at fast before
``u_port2``'s sixth. Its sign-off failed only ``levels``, because the partition's run in the build folder predated
the slave's RTL change, which the partition's bench also reads. The partition's sign-off was run again on the
same databases, and then the top's.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - repair-top-8
     - repair-top-11
   * - port skew at slow, ``func``, ``core_clk``
     - 0.594 ns (``spare_000``)
     - 0.277 ns (``pin_scan_out[1]_reg`` of the first scan stage)
   * - sign-off setup at slow, hold at fast
     - +0.333 / +0.072 ns
     - +0.348 / +0.072 ns
   * - kit's views, setup at slow, hold at fast
     - +0.114 / +0.058 ns
     - +0.090 / +0.055 ns
   * - flat timing, ``scan_en`` hold budget at fast in ``shift``, worst partition
     - 0.201 ns short (``u_port3``)
     - +0.100 ns (``u_port0``; +0.064 on the kit's views)
   * - cell area, power
     - 380,170 um2, 156.71 mW
     - 379,770 um2, 156.62 mW

Sign-off's ``record`` compares against runs/signoff.csv, which repair-top-11's figures now hold: against release
1.2's top the timed endpoints rose from 10,636 to 12,716 with ``scan_en`` timed in ``shift``, cell area by 3.5%
with the spare cells and their clock buffers, and power by 4.3%. The excepted endpoints rose from 358 to 4,382
because ``scan_en`` has an input delay against each clock in ``shift``: its ``fabric_clk`` delay also reaches the
core's scan flops, where the fabric-to-core bound of 50 ns covers it, while the same paths are timed against
``core_clk``. Detailed route and the routed repair took 36 and 34 minutes, against 22 each for repair-top-8,
with the partition's sign-off run beside them.

make signoff from a clean checkout (clean-1)
--------------------------------------------

``make signoff THREADS=8`` ran from a clean checkout of 78233e3 with an empty build folder and the lock folder
beside it. Both levels came out bit-identical to the staged builds: the partition's final GDS and netlist equal
repair-1h's, and the top's final GDS equals repair-top-11's. Three steps failed, none on the design:

- The partition's sign-off failed ``lvs`` with ``magic exited with -11``. The run had HOME unset, and magic stops
  with a segmentation fault at start-up without HOME (it runs with HOME empty or naming a missing folder). The Makefile now
  gives HOME a value when it is unset (346f445). The partition's sign-off run again in that checkout with HOME set
  gave SIGNOFF PASS, 30 checks.
- The top's sign-off step, with HOME unset as well, was stopped and run again with HOME set: SIGNOFF FAIL on
  ``record`` alone, 30 checks passed, because 78233e3's runs/signoff.csv predates repair-top-11's figures. On the
  same databases with the checkout at a280bfb, whose runs/signoff.csv holds them: SIGNOFF PASS, 31 checks. The
  stopped step left no line in the run's summary.
- ``check-bus-table``: ``command 0`` measured 1.40 mm on the routed top against 1.1 mm stated, over the check's 25%
  tolerance. The stated length follows the strip's placement and is now 1.4 mm (a280bfb); the check then gave
  336 passed on repair-top-11, and its bad table still fails on its two changes.

Every other own check passed in that run: the floorplan checks of both levels, the scan shift of both levels, the
four-state reset check, the gate-level latency run, the TopMetal2 spacing check, ``check-reset-crossing`` on the
top's final netlist, flat timing, and each check's bad input, the ECO comparison's test included. The ECO
comparison itself (``check-eco-top``) ran after the failed ``record`` run of 78233e3 and passed on its slack.

Antenna diodes at the block edges (antenna-1)
---------------------------------------------

repair-top-11's GDS, measured with the metal and gates inside the partitions counted and a driver or a diode
protecting a gate only from the metal that joins it, has one net over the kit's antenna limit: the input of the
routed repair's delay cell ``u_port0_cfg_ackhold_eco1_17460`` on ``port_cfg_ack[0]``, 303 on Metal4 against 200.
The routed repair's port hold step buffers every input on a partition output's net, the edge diode among them, so
the new cell's input kept no diode beside it. Sign-off's antenna check reads check_antennas, which sees no metal
inside a macro, and passed.

The edge diodes are now one procedure of the top's flow: a diode beside each input of a partition or a score
table, just outside the halo, and beside each gate that a partition output drives, where none stands within
12 um on the net. Global routing places them (1,669, of which the tables' inputs are new) and the routed repair
calls it again after its edits. ``make check-antenna-port`` and ``make check-antenna-top`` run the kit's antenna
deck with that counting on each GDS; ``make test-check-antenna`` fails a gate on a 200 um Metal1 wire (ratio 307),
passes it with a diode and lets a ratio of 210 stand.

- antenna-port-1: the partition rebuilt into an empty build folder; sign-off gave the figures of repair-1h
  (SIGNOFF PASS, 30 checks, record 17 of 17) and ``check-antenna-port`` reported no gate on its GDS (8 minutes,
  four threads).
- antenna-base-1 and antenna-top-1: on the same clock tree, global routing with the previous flow's 660 diodes
  read +0.037 ns at slow, with 1,669 diodes +0.021 ns; both without overflow. antenna-top-1 routed with no router
  marker after two antenna rounds. Its routed repair, final stage, ``check-antenna-top`` and sign-off had not
  finished when this record was written, so no top of the current flow is judged yet.
- ``.ci/run`` from a clean clone with an empty HOME at e79a007: 8 of 8 steps passed (``ci-antenna`` is new).

The routed repair then ran again from antenna-top-1's detailed route (antenna-top-2): +0.043 ns of setup at slow
and +0.025 ns of hold at fast before repair, +0.127 ns and +0.057 ns after, no router marker, and five antenna
rounds that left one gate over the limit: ``u_scorer/wire4472/A``, a repeater at the end of a 377 um Metal3 wire
from ``u_table1.read_enable_reg``, ratio 246 against 200. The rows beside it, along ``u_table0``'s pin edge, are
full of repeaters and tie cells, so legalization put each round's diode 21 to 28 um away, and the router joined
those five diodes to the wire only across Metal4. ``check-antenna-top`` on its GDS found that gate (246 on Metal3)
and no other, so the edge diodes hold at every block edge. Its sign-off (SIGNOFF FAIL) failed ``antenna`` on that
gate, ``record`` on the cell area (389,210 um2 against 379,770 um2, the diodes), and ``lvs`` on a short between
``u_scorer/_07469_`` and ``_07473_``: the router put the vias on inputs B and C of ``u_scorer/_15133_``
(``sg13g2_nor3_1``) 220 nm apart, the cut spacing minimum, and the kit's extraction grows each cut by 110 nm to
join a via array into one contact, so it joined them. A connectivity trace of that GDS's metal and via layers with
KLayout found the two nets apart, and the fix stage below listed no other such pair on antenna-top-2's routed
repair.

The stage ``6_5_fix`` (97b05fc) mends both after the routed repair: the gate takes ``sg13g2_buf_8`` (gate area
0.7254 um2 against 0.3146 um2), the cell ``sg13g2_nor3_2``, whose inputs B and C stand more than 1 um apart; only
their six nets were routed again, with no router marker and no antenna round, and no antenna pin or joined pair was
left (antenna-top-3). Its sign-off, run with ``--record`` for the cell area and then again without it: SIGNOFF
PASS, 31 checks, ``record`` 18 of 18. ``check-antenna-top`` reports no gate on its GDS (17 minutes at four
threads). Flat timing across the hierarchy on repair-1h and antenna-top-3 meets every path with every partition
port within its budget. Every own check of ``make signoff`` and each check's bad-input test passed on these
databases, and so did ``check-eco-top``.

What was run
------------

- The bench at both levels through sign-off's bench check (15 of 15 and 16 of 16 items), with ``overrun`` in
  the ``corner`` entry.
- ``.ci/run`` from a clean clone with an empty HOME: 7 of 7 steps passed at ac4f38e, at 6493506 (the frozen
  outline), at edb801f (the flow of repair-1h and repair-top-8), at 395ff03, at 346f445 and at a280bfb.
- ``signoff run`` on both levels' final databases: ``nlec_port`` SIGNOFF PASS (repair-1h, with ``--record``, and
  again after the slave's RTL change), ``nlec_top`` SIGNOFF FAIL on ``clocks`` and ``record`` (repair-top-8),
  ``clocks`` alone passed (repair-top-10), FAIL on ``levels`` alone with ``--record`` (repair-top-11, before the
  partition's run again), then SIGNOFF PASS (repair-top-11).
- Flat timing across the hierarchy on repair-1h and repair-top-11, both modes, both corners, both view sets:
  every path meets, setup +0.265 ns at slow (+0.090 ns on the kit's views) and hold +0.064 ns at fast
  (+0.043 ns), and every partition port is within its budget, ``scan_en`` in ``shift`` by 0.100 ns at least
  (0.064 ns on the kit's views). The partition budget table (integration notes) is regenerated from this run. On
  repair-top-8 ``scan_en`` had missed its budget at ``u_port2`` and ``u_port3`` by 0.037 and 0.201 ns.
- The own checks on repair-1h and repair-top-8, each passing: the floorplan checks of both levels and their bad
  inputs, the scan shift of both levels and the broken chain, the four-state reset check and its bad input, the
  gate-level latency run and its bad inputs, the TopMetal2 spacing check and its cases, the bus table check and
  its bad table, ``check-reset-crossing`` (669 offsets at slow and at fast on the final netlist) and its bad slave,
  the flat timing test, and the ECO comparison and its test. ``reset_crossing.py`` had stopped on every run since
  its file header was taken out (5129d0c), so the check could not judge a netlist between then and 5a120b5. On
  repair-top-11 the top's final floorplan check and scan enable check passed in its final stage, and the top's bad
  floorplan test with the new spare cases passed.
- ``make signoff`` from a clean checkout of 78233e3 (clean-1, above), which rebuilt both levels bit-identical to
  repair-1h and repair-top-11 and ran every own check on them.
- Not run: a whole ``make signoff`` at a280bfb or later, the hand-off views and ``signoff run --release``.
  Each level was first built in stages with eight threads, repair-top-10 and repair-top-11 in second checkouts,
  whose stage folders were copied into the build folder, where make found every stage current.
