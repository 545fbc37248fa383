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

Every bus is registered at both ends and no register stage is added on the way (``STATIONS`` = 0), so each bus
has the whole top share of one core cycle. The top registers each partition answer (``cfg_ack``, ``cfg_err``,
``cfg_rdata``, ``rsp_valid``, ``rsp_code``, ``rsp_free``) where it enters the top, in a flop of its own named
after the pin. These answer registers are the answer buses' end points. They are top-level cells, which join the
scorer's region only when placement leaves them near it, and one left outside is still the end point. Outside
the partition outlines the router may use Metal2 to TopMetal1 for signals. TopMetal2 carries power only.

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
  and data are held stable through a transfer, so they are bounded as clock-domain crossings rather than timed
  in one core cycle.
- The scan buses reach from the north pins over the east column to each partition. They carry no register and are
  timed only in ``shift``, at 50 ns.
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

The antenna diodes that global routing puts beside the partition pins and their loads are not part of a bus. The
wires are read from the database with its own wire decoder, segment by segment. On a placed top the two routing
items are reported as not checked, and they are not counted as passed. The check ends with a line
``N passed, M failed, K not checked`` and exits non-zero on any miss.

``make test-check-bus-table`` runs the check on ``tests/cases/bus_wrong_width.csv``, a copy of the table with
the width of ``transmit 2`` set to 10 and the stations of ``command 1`` set to 1, and requires both misses.

Results
-------

We ran the check on the placed top and on the routed top after its ECO round (``6_4_eco.odb``, the database that
the final stage fills). The lengths in the table are from the routed top.

.. list-table::
   :header-rows: 1

   * - database
     - table
     - passed
     - failed
     - not checked
   * - ``5_place.odb``
     - ``flow/bus/buses.csv``
     - 220
     - 0
     - 88 (layers and wire shapes of 44 buses)
   * - ``5_place.odb``
     - ``tests/cases/bus_wrong_width.csv``
     - 218
     - 2
     - 88
   * - ``6_4_eco.odb``
     - ``flow/bus/buses.csv``
     - 303
     - 5
     - 0
   * - ``6_4_eco.odb``
     - ``tests/cases/bus_wrong_width.csv``
     - 301
     - 7
     - 0

Widths, end points, stations, feedthrough pins, layers and lengths all pass on the routed top. No bus has a
station, no bus meets a partition pin but its own, and the buses use Metal2 to TopMetal1.

The five misses are wire shapes inside ``u_port2``'s outline:

.. code-block:: text

   MISS  crossing request: feedthrough shapes, 10 nets inside a partition, for example {u_regs/net3837 in u_port2} ...
   MISS  crossing answer: feedthrough shapes, 5 nets inside a partition, for example {u_ahb/net3381 in u_port2} ...
   MISS  scan 0: feedthrough shapes, 5 nets inside a partition, for example {net5998 in u_port2} ...
   MISS  scan 2: feedthrough shapes, 1 nets inside a partition, for example {net6481 in u_port2}
   MISS  scan 3: feedthrough shapes, 2 nets inside a partition, for example {net5599 in u_port2} {net6463 in u_port2}

These buses run down the west edge of the east column, and the router put parts of them on Metal2 to Metal4 up
to 8 um inside ``u_port2``'s east edge. The partition's abstract blocks every layer except in the margins of
about 10 um along the three edges away from its pins, and the top floorplan blocks only Metal5 and TopMetal1 over
the whole outline. Those margins are therefore open to the top's router on Metal1 to Metal4. The partition has
no cell or wire there, so nothing is shorted, but the top's signals must stay outside the partition outlines.
The misses stand until the top floorplan also blocks the lower layers in the partitions' margins.

Flat timing
-----------

``make flat-timing`` links the top's final netlist with the partition's final netlist in all four instances and
times the whole design in OpenSTA, in ``func`` and ``shift`` at the slow and fast corners, with the top's SDC of
each mode and its 5% derates. Each level's parasitics are read for each corner, the partition's with
``read_spef -path u_portN``. Where a flow writes no SPEF for a corner, ``flow/flat/extract.tcl`` extracts one from
that level's final database with the platform's rules. The partition's SDC of each mode is read on its own
netlist and written back, which gives the budget of every partition port. For each port group the run reports
the top's share of the worst path against that budget:

- for an input, the arrival at the first pin inside the partition, from the partition's mean clock arrival,
- for an output, the time from the last pin inside the partition to the top's capturing register, counted back
  from the next edge at the partition's mean clock arrival, less the setup uncertainty.

A share over its budget, negative setup or hold slack, a driver without full parasitics, a constraint that
matches nothing or a missing file fails the run.

Until the top is routed the run uses the placed top, without parasitics and with ideal clocks, and it always
fails. The development run on the placed top and the routed partition gave:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS (ns)
     - hold WNS (ns)
     - hold TNS (ns)
     - budget misses
   * - func, slow
     - 0.320
     - -0.624
     - -265.9
     - none
   * - func, fast
     - 3.690
     - -0.259
     - -112.4
     - none
   * - shift, slow
     - 22.919
     - -0.624
     - -266.0
     - ``rst_n`` and one ``scan_out`` bit of every partition
   * - shift, fast
     - 27.181
     - -0.259
     - -112.4
     - ``rst_n`` and one ``scan_out`` bit of every partition

The hold misses come from the ideal clocks, which leave out the early clocks of the SRAMs. In ``shift`` the top's
SDC gives the outside 20 ns on ``rst_n``, ``scan_in`` and ``scan_out``, and the partition's SDC gives the top
20 ns on the same signals, which pass straight from the top's pins to the partitions. The top's wire between them
is left without a budget, so these ports use 20.1 to 21.4 ns of their 20 ns. One of the two SDCs must give way.
In ``func`` the largest share is 3.35 ns of 4.5 ns, on ``scan_out``.
