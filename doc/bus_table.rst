Bus table
=========

Every long bus of ``nlec_top`` runs in the central strip between the four partitions or in the east column. The
partitions' pins all face the strip, so no bus needs to cross a partition. The strip holds the west-edge port
registers at its west end, the score tables in a block of two rows at its east end, and between them the region
of the scorer and the register block, as tall as the table block. That leaves a band of about 70 um along each
partition row:

- The port buses run from the west registers along the north band to ``u_port0`` and ``u_port2`` and along the
  south band to ``u_port1`` and ``u_port3``.
- The scorer and configuration buses leave the region into the north band for ``u_port0`` and ``u_port2`` and
  into the south band for ``u_port1`` and ``u_port3``. The west partitions' pins lie straight above and below the
  region, so their buses are the short ones.
- Every table's pins face the 120 um channel between the two rows, which opens west into the scorer's region, so
  the table buses stay out of the bands. Each table's read data is taken by its capture flops beside its own pins,
  in the channel, and reaches the scorer from there on the next cycle.
- The AHB slave sits in the east column under the AHB pins. The held crossing bus runs down the column and west
  along the north band to the register block. The scan buses take the same way from the north pins, and those of
  the south partitions then cross the strip.

No register stage is added on the way (``STATIONS`` = 0). Every port, scorer and configuration bus is registered
at both ends, so it has the whole top share of one core cycle. The crossing buses are held stable and the scan
buses carry no register, as the notes below the table say.

The top registers each partition answer (``cfg_ack``, ``cfg_err``, ``cfg_rdata``, ``rsp_valid``, ``rsp_code``,
``rsp_free``) where it enters the top, in a flop of its own named after the pin. These answer registers are the
answer buses' end points. They are top-level cells, which join the scorer's region only when placement leaves them
near it, and one left outside is still the end point. Outside the partition outlines the router may use Metal2 to
TopMetal1 for signals. TopMetal2 carries power only.

Table
-----

The table below is read from ``flow/bus/buses.csv``, which is also the input of the check. A row gives:

- the bits of the bus, as partition or macro pins (``INSTANCE/PIN``), flop outputs, or top ports,
- the far end. ``west pins`` and ``north pins`` are top ports on that edge, and ``west registers``,
  ``strip registers`` and ``AHB slave`` are the placement regions of the west-edge port registers, of the
  scorer and register block, and of the AHB slave. ``table channel`` is the space between the facing pin edges
  of the two rows of tables, over the block's width,
- the path, the layers, the stations and the feedthroughs,
- the length in mm, which is the half perimeter around the bit's two end points and any register between them,
  for the longest bit of the bus. A pin of a table or a partition counts at its instance's centre.

For a west-edge bus the station count leaves out the port register next to the pin, which every ``pP_`` bit
has. The width counts every pin, so ``htrans[0]``, which the AHB slave does not use, is included, and so is
``cfg_addr[11]``. The partition windows address 2,048 words, so the register block drives that bit low and
synthesis holds it with a tie cell beside each partition.

.. csv-table:: Long buses of the top
   :file: ../flow/bus/buses.csv
   :header-rows: 1
   :widths: 12, 5, 30, 9, 9, 12, 9, 5, 5, 5

Notes on the figures:

- The port buses to the east partitions are about 3.2 mm, because they run the length of the north or south band
  to pins in the middle of the partitions' edges. The flat timing run holds them to the 4.5 ns top share.
- The crossing buses are about 3 mm, from the north end of the east column to the register block. Their address
  and data are held stable through a transfer, so they are bounded by the crossings' maximum delay (one period of
  the capturing clock, clock latencies left out) rather than by a setup check.
- The scan buses reach from the north pins over the east column to each partition. Scan data passes one register
  beside the partition's scan pins on each side (one station), so the long wire is timed between the north pins
  and that register, in the top's own share. ``scan_en`` and ``scan_mode`` carry no register: both modes hold them
  constant, and they switch only between shift patterns at 50 ns.
- The configuration request and command buses share most of their bits between the four partitions (address,
  data, lane, delays), so one net fans out from the scorer's region to all four. Some of those bits reach the east
  partitions over the tables on the upper layers or through the table channel rather than along a band.

Check
-----

``make check-bus-table`` runs ``flow/check_bus_table.tcl`` in OpenROAD on the routed top
(``build/nlec_top/6_final.odb``), or on the placed top until that exists. For every row it checks:

.. list-table::
   :header-rows: 1

   * - item
     - rule
   * - width
     - the signals match exactly the stated number of pins, each connected
   * - end points
     - every bit reaches the far end through buffers only, and the anchor lies in its own region. A partition
       answer ends at its answer register, wherever that is placed, and a constant bit at its tie cell, which the
       result names
   * - stations
     - the flops passed on the way, less the port register of a west-edge bus, equal the stated count
   * - feedthrough pins
     - no net of the bus meets a partition pin other than the bus's own
   * - feedthrough shapes
     - no wire of the bus lies inside a partition outline, 2 um in from its edge (routed top only)
   * - layers
     - every wire of the bus is on a stated layer (routed top only)
   * - length
     - the placed length is within 25% or 0.2 mm of the stated one

The antenna diodes beside the partitions' and score tables' inputs and beside the partitions' loads are not part
of a bus. The wires are read from the database with its own wire decoder, segment by segment. On a placed top the
two routing items are reported as not checked, and they are not counted as passed. The check ends with a line
``N passed, M failed, K not checked`` and exits non-zero on any miss.

``make test-check-bus-table`` runs the check on ``tests/cases/bus_wrong_width.csv``, a copy of the table with
the width of ``transmit 2`` set to 10 and the stations of ``command 1`` set to 1, and requires both misses.

Results
-------

The check ran on the routed top of run repair-top-11 (``6_final.odb``). Every stated length lies within the check's
tolerance of the length measured on that database. Four stated lengths were set from the placed top of run
signoff-3, the first with the partition scan registers, where the scan rows were split into scan data (one
station, the scan register beside the partition) and ``scan_en``/``scan_mode`` (no station), and ``scan 0`` and
``scan 2`` end at the registers on the partition's pin edge. ``command 0`` follows the placement of the strip's
registers, and was set to 1.4 mm from repair-top-11, where it measured 1.40 mm against the 1.1 mm stated from
signoff-3. The bad table is the same table with its two changes.

.. list-table::
   :header-rows: 1

   * - database
     - table
     - passed
     - failed
     - not checked
   * - ``6_final.odb``, repair-top-11
     - ``flow/bus/buses.csv``
     - 336
     - 0
     - 0
   * - ``6_final.odb``, repair-top-11
     - ``tests/cases/bus_wrong_width.csv``
     - 334
     - 2
     - 0

Every item passes on the routed top. No bus has a station but the scan data buses, no bus meets a partition pin but its own, no wire of a
bus lies inside a partition outline, and the buses use Metal2 to TopMetal1. The bad table fails on exactly its two
changes:

.. code-block:: text

   MISS  transmit 2: width, 9 bits, table 10
   MISS  command 1: stations, measured 0, table 1

On the routed top of run top-route-7 the crossing and scan buses had wires on Metal2 to Metal4 up to 8.2 um
inside ``u_port2``'s east edge, because the top left the partition's margins open on the lower layers. The top
floorplan now blocks Metal1 to Metal4 over every outline but for a 2 um band at its edge (run record "Capture
flops beside the tables, grid straps on rows and blocked partition margins").

Flat timing
-----------

``make flat-timing`` links the top's final netlist with the partition's final netlist in all four instances and
times the whole design in OpenSTA, in ``func`` and ``shift`` at the slow and fast corners, with the top's SDC of
each mode and its 5% derates. Setup is judged at the slow corner and hold at both. Every run is made with two
sets of Liberty views, and both must close: the views that sign-off reads, which are the flow platform's where it
has them (reports in ``build/flat``), and the kit's current standard-cell views that the flow reads, about 2%
slower (``build/flat/kit``). Each level's parasitics are read for
each corner, the top's first and the partition's with ``read_spef -path u_portN``. The partition's SPEF is the
one its flow writes for the corner. The top's is extracted from its final database by ``flow/flat/extract.tcl``,
with the platform's rules scaled by 1.12 at slow and 0.88 at fast, as in the partition's own extraction. The
partition's SDC of each mode is read on its own netlist and written back, which gives the budget of every
partition port. For each port group the run reports the top's share of the worst path against that budget:

- for an input, the arrival at the first pin inside the partition, from the partition's mean clock arrival,
- for an output, the time from the last pin inside the partition to the top's capturing register, counted back
  from the next edge at the partition's mean clock arrival, less the setup uncertainty.

A share over its budget, negative setup or hold slack, a driver without full parasitics, a constraint that
matches nothing or a missing file fails the run.

Until the top is routed the run uses the placed top, without parasitics and with ideal clocks, and it always
fails.

In run release-4 every driver of the flat design had its parasitics. On both view sets the run passed with no
miss in either mode at either corner, with every partition port within its budget. On sign-off's views setup is
+0.242 ns at slow in ``func`` (inside each partition, the partition's own worst path), hold +0.066 ns at slow and
+0.038 ns at fast; on the kit's views setup is +0.098 ns and hold +0.051 ns at slow and +0.029 ns at fast. The
scan ports, driven by and driving the top's scan registers beside each partition, use at most 0.859 ns (inputs)
and 1.647 ns (outputs) of the 4.5 ns share. The smallest hold margin of a port is +0.025 ns (``u_port1``'s
``scan_in[1]`` at fast on the kit's views).

The top captures the partitions' answer and response outputs in registers beside the pins, so its hold share of
those ports is the short wire less the difference between its clock and the partition's. The top's ECO stage
therefore reads the share of every partition port, by the formula above, and puts a delay cell on the top's side
of each port that is short of the flow's 0.05 ns hold margin (16 ports in release-4, 15 of them on ``u_port0``).

Earlier runs failed here. In release-1, 22 scan ports of ``u_port0``, ``u_port1`` and ``u_port3`` were over
their 4.5 ns setup budget by up to 1.019 ns, because the top did not register its scan pins and the wire from
the north pins did not fit the 60% share. In signoff-2 the run also read the kit's standard-cell Liberty views,
as the flow does, and the partition's clock-gate enable read -0.155 ns. In signoff-4, after the partition gained
its setup margin, ``u_port0``'s ``cfg_rdata[14]`` read -0.010 ns against its hold budget on sign-off's views, and
in release-3, with the partition clock pins aligned to their target or later, -0.008 ns on the kit's views.

The budget, use and margin of every partition port in run release-4 are tabulated in "Partition port budgets and
the top's share in flat timing".
