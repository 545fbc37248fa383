POMBAL-NLEC integration notes
=============================

``nlec_top`` is placed in the chip as one hard block of 3,664.80 x 2,452.68 um. It holds four copies of the port
partition ``nlec_port`` (``u_port0`` to ``u_port3``), the west-edge port registers, the register block, the
candidate scorer with its four score tables and the AHB-Lite slave. Its west edge abuts the DSP neighbor, which
drives the transmit codes and errors and takes the replicas, and its north edge over the east column faces the
fabric (AHB-Lite) and the tester (scan). These notes give what the chip must provide around the block. The
ports and their behavior are in the interface specification, and the long buses inside the top are listed in
the Bus table (section Table), which we do not repeat here.

Figures that come from a build name the run that made them. The partition's figures come from run release-1
(run record "Release 1.0 (release-1)"); the partition has not changed since, and run signoff-3 reused its
databases. The top's figures come from run signoff-3 (run record "Scan registers beside the partitions
(signoff-3)"), the first with the partition scan registers. Run release-2 (release 1.1) rebuilt both levels
from a clean checkout and gave the same final files, so these figures stand for release 1.1. Release 1.2 (run
release-3, and release-4 for its final cut) repairs setup with more margin at both levels, and its top delays the
partition ports that are short of their hold budget on the top's side. This changes the final files, so a figure
named from an earlier run is that run's and was not measured again unless the text names release-3 or release-4.
The port budget table and the clock arrivals below are generated from the flat timing reports of release-4.

Outline and pins
----------------

Top
^^^

The die is a rectangle, long side east-west. From west to east it holds a 40 um margin, the west pair of
partitions, a 39.84 um channel, the east pair and an east column of 320 um. A strip of 500 um between the north
and south pairs carries the port registers, the scorer and the score tables. The top routes its own signals on
Metal1 to TopMetal1 outside the partition outlines, and TopMetal2 carries its power straps only. The chip
therefore routes no signal across the block, except in the fuse keep-out (see below).

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - layer, pitch
     - clock
     - budget in ``func`` (max, ns)
     - budget in ``shift`` (max, ns)
   * - ``pP_tx_code``, ``pP_tx_valid``, ``pP_err_data``, ``pP_err_valid`` (in), ``pP_rep_data``,
       ``pP_rep_valid`` (out)
     - west, in the strip
     - Metal3, 2.52 um
     - ``clk``
     - 3.4
     - 20
   * - ``clk``, ``rst_n``
     - west, between the groups of ports 2 and 3
     - Metal3, 2.52 um
     - ``clk``
     - 3.0 (``rst_n``)
     - 20
   * - ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hready``, ``hwdata`` (in), ``hrdata``,
       ``hreadyout``, ``hresp`` (out)
     - north, over the east column
     - Metal2 and Metal4 alternating, 1.92 um
     - ``fclk``
     - 8.0
     - 20
   * - ``fclk``, ``frst_n``
     - north, over the east column
     - Metal2 and Metal4 alternating, 1.92 um
     - ``fclk``
     - 8.0 (``frst_n``)
     - 20
   * - ``scan_in[17:0]``, ``scan_out[17:0]``
     - north, over the east column
     - Metal2 and Metal4 alternating, 1.92 um
     - ``clk``
     - 3.0
     - 20
   * - ``scan_en``
     - north, over the east column
     - Metal2 and Metal4 alternating, 1.92 um
     - ``clk`` and ``fclk``
     - held at 0
     - 20
   * - ``scan_mode``
     - north, over the east column
     - Metal2 and Metal4 alternating, 1.92 um
     - none (static)
     - held at 0
     - held at 1
   * - ``scan_in[18]``, ``scan_out[18]``
     - north, over the east column
     - Metal2 and Metal4 alternating, 1.92 um
     - ``fclk``
     - 8.0
     - 20

Every budget is an input or output delay counted from the mean clock arrival at the top's registers of that
clock (see Clocks), and the minimum delay is 0 ns everywhere. The constraints assume that every input is driven
by sg13g2_buf_2, and load the outputs with 10 fF and the AHB outputs with 20 fF. ``scan_mode`` is static, set
before a test and held through it, so it is held at 0 in ``func`` and at 1 in ``shift``. ``scan_en`` is held at 0
in ``func``. In ``shift`` it is free, and its switching between shift and capture is timed at the 50 ns clocks
from its 20 ns budget to every scan flop, clock gate and partition.

The west pins run from north to south in the groups of port 0 and port 2, then ``clk`` and ``rst_n``, then port
3 and port 1. Each port's group lists its transmit and error inputs first and its replica last, most significant
bit first.

Partition
^^^^^^^^^

The partition outline is 1,632.48 x 956.34 um, with its core 10.08 um in from the east and west edges and
11.34 um in from the north and south edges. All 163 pins lie on the south edge of the outline as drawn (R0),
between x = 724.32 um and 902.88 um, east of bank B2. They alternate between Metal2 and Metal4 at a 0.96 um pitch,
each 0.20 x 1.00 um and reaching 1 um into the outline, in groups from west to east: transmit, error, replica,
configuration, command, response, and clock, reset and test. Inside, the partition routes signals on Metal1 to
Metal5, and its grid uses Metal1 rails, Metal5 straps over the banks and TopMetal1 straps.

The top places the partitions so that every pin edge faces the strip:

.. list-table::
   :header-rows: 1

   * - instance
     - origin (um)
     - orientation
     - pin edge faces
   * - ``u_port0``
     - 40.32, 1,476.34
     - R0
     - south
   * - ``u_port1``
     - 40.32, 20.00
     - MX
     - north
   * - ``u_port2``
     - 1,712.64, 1,476.34
     - R0
     - south
   * - ``u_port3``
     - 1,712.64, 20.00
     - MX
     - north

The partition's abstract blocks Metal1 to TopMetal1 over its core and the south margin. The top blocks Metal5 and
TopMetal1 over each whole outline, and Metal1 to Metal4 over the outline less a 2 um band along its edge, where
the pins are reached. Only the top's TopMetal2 straps cross a partition.

Power
-----

Supply pins
^^^^^^^^^^^

The block has one supply pair, ``VDD`` and ``VSS`` (1.2 V nominal). Its supply pins are its TopMetal2 straps,
which run east-west across the whole die and end at both die edges:

.. list-table::
   :header-rows: 1

   * - net
     - straps
     - width
     - position of the lower edge (um)
   * - ``VSS``
     - 25
     - 10 um
     - 31.34 + 100 k, k = 0 to 24
   * - ``VDD``
     - 24
     - 10 um
     - 51.34 + 100 k, k = 0 to 23

A ``VDD`` strap lies 10 um north of its ``VSS`` strap, twice the 5 um that TM2.bR asks between TopMetal2 lines
wider than 5 um that run side by side for over 50 um. The chip must join every strap at both the west and the
east die edge. A chip TopMetal2 line beside a strap keeps the same 5 um.

Below the straps, the top's grid has Metal1 rails, TopMetal1 straps every 30 um and Metal5 straps over the rows,
all outside the partition outlines and the fuse keep-out. Each partition brings its own grid up to 32 ``VDD`` and
32 ``VSS`` straps on TopMetal1, which are its supply pins. They are 4 um wide and run north-south over the core,
``VSS`` at x = 20.58 + 50 k um and ``VDD`` 25 um east of each (k = 0 to 31, in the partition's own frame). The top's
TopMetal2 straps cross them and join them by vias.

IR drop
^^^^^^^

The 3% static IR-drop limit per rail is shared between the levels, because their drops add: 2.0% inside the
partition and 1.0% in the top. Sign-off measured, in runs release-1 (partition) and signoff-3 (top):

.. list-table::
   :header-rows: 1

   * - level
     - power
     - ``VDD`` drop
     - ``VSS`` drop
     - limit
   * - ``nlec_port``
     - 31.8 mW
     - 0.036% (0.44 mV)
     - 0.031% (0.38 mV)
     - 2.0%
   * - ``nlec_top``, with the four partitions
     - 149.7 mW
     - 0.041% (0.49 mV)
     - 0.052% (0.62 mV)
     - 1.0%

Each figure holds the level's own supply pins at the ideal voltage over their whole length: the partition's
TopMetal1 straps and the top's TopMetal2 straps. The drop along the top's straps is therefore not in the top's
figure, and we estimate it here. One strap is 3,664.8 um long and 10 um wide, 366 squares of TopMetal2 at
0.0145 ohm per square, so 5.3 ohm. The 149.7 mW draw 125 mA at 1.2 V, or 5.2 mA on each of the 24 ``VDD``
straps. Drawn evenly along a strap that is fed at both ends, that current drops 5.2 mA x 5.3 ohm / 8 = 3.4 mV
(0.29%) at the strap's middle, which leaves the top within its 1.0%. Fed at one end only, the same strap would
drop four times as much (1.15%), which is why every strap must be joined at both edges.

Fuse keep-out
-------------

A 300 um square at the south-east die corner (x = 3,364.80 to 3,664.80 um, y = 0 to 300 um) is kept free for the
chip's line-driver trim fuses. The top puts no cell, SRAM, signal wire or via into it. Its rows are removed,
every signal layer from Metal1 to TopMetal1 is blocked, and the column's TopMetal1 and Metal5 straps end north of
it. Only the top's TopMetal2 straps cross it, three ``VSS`` and three ``VDD`` straps at the positions above
(k = 0 to 2), with no via inside the square. The floorplan check found nothing else in it on the routed top of
run signoff-3.

The chip may therefore use Metal1 to TopMetal1 inside the square for the fuses and their wiring, which reaches
them from the south or east die edge. Its TopMetal2 there must keep clear of the top's straps as above.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - period in ``func``
     - period in ``shift``
     - setup uncertainty
     - hold uncertainty
   * - ``core_clk``
     - ``clk`` (west)
     - 7.5 ns (133.33 MHz)
     - 50 ns
     - 0.22 ns
     - 0.05 ns
   * - ``fabric_clk``
     - ``fclk`` (north)
     - 20 ns (50 MHz)
     - 50 ns
     - 0.6 ns
     - 0.05 ns

The two clocks are asynchronous. Timing is signed off at the slow corner (1.08 V, 125 C) with 5% OCV, and hold
also at the fast corner.

The budgets at the top's pins count from the mean clock arrival at the top's own registers. The chip's clock
tree must therefore clock the DSP neighbor's registers at the same time as the top's registers see ``clk``, and
the AHB master's registers with the slave's registers on ``fclk``. In other words, the tree treats each clock
pin as a sink with the insertion delay given below, and any difference between the two sides comes out of the
pin budgets above.

- ``clk``: the mean arrival at the top's registers is in the generated table at the end of Port budgets, at slow
  and fast. The score tables and the partitions' banks are clocked about 0.5 ns ahead of the logic on purpose,
  so the spread of arrivals in the top's clock report is not skew for the chip to repair.
- ``fclk``: the slave's registers see the clock 1.06 to 1.49 ns after the pin at slow and 0.44 to 0.63 ns at
  fast (the top's final clock report, run signoff-3).

Inside the top, each partition's registers sit a fixed insertion after its own ``clk`` pin. The partition's
abstract gives this insertion as 1.616 ns at slow, 1.048 ns at typical and 0.736 ns at fast (run release-1).
The top's tree brings each partition's clock pin that much ahead of the top's registers, so the partitions'
registers are clocked with the top's, as the offsets in the generated table show.

Resets
------

The interface specification (section Resets) gives the behavior of each reset. What the chip's reset control
must do:

- ``rst_n`` (core) is asserted and may be released asynchronously. It must stay low for at least 80 ns, four
  ``fclk`` cycles. The top releases it through a two-flop synchronizer on ``clk`` and passes the synchronized
  reset to the four partitions, the scorer, the register block and the port registers, which all leave reset in
  the same ``clk`` cycle.
- ``frst_n`` (fabric) is asserted asynchronously and must be released on a rising edge of ``fclk``, as AHB-Lite
  requires of HRESETn, within the 8 ns input budget. It must stay low for at least 40 ns, two ``fclk`` cycles.
  The slave serves an access in the first ``fclk`` cycle after the release.
- Either reset may be applied alone while the other domain runs. The slave samples ``rst_n`` through a two-flop
  synchronizer on ``fclk``. A transfer that starts at the first or second rising edge of ``fclk`` after ``rst_n``
  rises is answered with ERROR, and one that starts at the third or later is served. The score tables are not
  accessible until the scorer has cleared them (256 ``clk`` cycles).
- With ``scan_mode`` at 1 the reset pins reach the flops directly, around the synchronizers. The tester must
  therefore hold ``rst_n`` and ``frst_n`` high while it shifts.

Scan
----

Every flop is on a chain, and each chain stays in one clock domain, so no chain needs a lockup latch. The chains
run from ``scan_in[n]`` to ``scan_out[n]`` on the north edge. ``shift`` holds ``scan_mode`` at 1, leaves
``scan_en`` free and runs both clocks at 50 ns (20 MHz). Lengths in run signoff-3:

.. list-table::
   :header-rows: 1

   * - chains
     - domain
     - contents
     - flops
   * - 4P + c (P, c = 0 to 3)
     - ``clk``
     - chain c of partition ``u_portP``, with one top register before it and one after it
     - 814 for c = 0 to 2, 812 for c = 3
   * - 16, 17
     - ``clk``
     - the top's own core flops
     - 892 each
   * - 18
     - ``fclk``
     - the AHB slave
     - 142

That is 14,942 scan flops. The longest chain takes 892 shift cycles, 44.6 us at 20 MHz. The scan shift
simulation passed through all 19 chains of the routed top in run signoff-3. Each partition chain passes one top
register (``nlec_scan_stage``) on each side of the partition, placed beside the partition's scan pins, so a
partition chain is two flops longer at the top's pins than inside the partition, and the tester sees its first
bit two cycles later. Those registers have the core reset and take their scan input from their functional input,
so they shift in both modes.

Port budgets
------------

Both sides of every partition port are registered, so the partition's constraints give the top 60% of the
period on every port (4.5 ns in ``func``) and keep 40% for the partition. In ``shift`` the top has 30 ns each
way. The minimum budget is 0 ns. Budgets count from the mean clock arrival at the partition's registers, and the
top's clock tree brings that arrival to the top's (see Clocks). Where the top's share of a port's hold budget is
below 0.05 ns, its ECO stage puts a delay cell on the top's side of the pin (16 ports in release-4; Bus table,
section Flat timing).

Flat timing links the top's and the partition's final netlists with their parasitics and times the whole design
in both modes at the slow and fast corners. For each partition port it measures the top's share of the worst
path, as the Bus table describes in its section Flat timing, and compares it with the budget. A ``used`` figure
is that share, an arrival after the partition's mean clock arrival for an input and the time that the top needs
after the partition's pin for an output. The margin is the budget less the share for setup, and the share less
the budget for hold. Each row below folds the bits of a bus and the four partitions, and gives the worst margin
among them, setup at slow and hold at slow and fast.

The table is generated, never edited. After ``make flat-timing`` it is rebuilt with::

    python3 flow/flat/budget_table.py --run RUN --reports build/flat --output doc/port_budgets.rst

where ``RUN`` is the run's name in the run table. The generator fails, and writes nothing, on a missing report, a
line it cannot read, or a port that one report lists and another does not.

.. include:: port_budgets.rst

Notes on the table:

- ``cfg_addr[11]`` is driven low by the register block, because the windows address 2,048 words, and synthesis
  holds it with a tie cell beside each partition, so no path is timed through it. ``scan_mode`` is held in both
  modes and ``scan_en`` in ``func``.
- The partition scan pins are driven by and drive the top's scan registers beside them, so they use at most
  0.859 ns (inputs) and 1.647 ns (outputs) of the 4.5 ns share in ``func`` (run release-4). Without those
  registers (run release-1) the wire from the north pins had taken up to 5.519 ns, 1.019 ns over the share.
- Flat timing runs twice, on the Liberty views that sign-off reads and on the kit's current standard-cell views,
  which the flow reads and which are about 2% slower. The table comes from the first set, and both sets must close.

Estimates
---------

These figures rest on models rather than on the full design at every corner, and we treat them as estimates:

- Power and IR drop are computed at the typical corner only (1.20 V, 25 C), with the activity of the bench's
  sustained workload from a simulation without cell delays, so glitch power is left out. The SRAMs' power comes
  from the PDK's typical Liberty. In the top's run each partition counts with the 31.8 mW of its own run.
- The drop along the top's TopMetal2 straps (see IR drop) is a hand estimate, not a measurement.
- The top's own flow and its sign-off see each partition through its abstract: a LEF and a Liberty timing model
  per corner written from the routed partition. Figures at the partition boundary from the top's sign-off rest on
  those models. The flat run replaces them with both levels' netlists and parasitics, and the port budget table
  comes from the flat run.
