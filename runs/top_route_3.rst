Capture flops beside the tables, grid straps on rows and blocked partition margins (top-route-8 to top-route-11)
================================================================================================================

Sign-off of the routed top (signoff-1) failed on the score tables' read path, on the power grid and on wires in
the partitions' margins. These runs took each cause in turn. All ran in builds of their own from the flow's head
of the time, with the partition's abstract of signoff-1, four flow threads and eight routing threads.

Read path
---------

signoff-1 missed setup by 0.383 ns on 79 endpoints, all from ``A_DOUT`` of a table into its capture flop, and
loaded ``A_DOUT`` with up to 102 fF against the table's 64 fF. The capture flops belonged to the scorer's region,
which ends at the tables' west edge, so the flops of the east tables stood up to 1.6 mm from their pins:

.. code-block:: text

   capacitance/func/slow_1p08V_125C  94 pins over; worst u_scorer/u_table3.u_table/A_DOUT[30] 102 fF (at most 64)
   fanout/func/slow_1p08V_125C       4 pins over; worst clkbuf_0_u_scorer/g_capture[0].capture_clk/X 16 (at most 8)

The placement stage now finds each table's capture flops by query (the flop whose ``D`` an ``A_DOUT`` pin drives),
sets each at its pin's x in the channel between the table rows, and the clock gate of the 64 flops at their middle.
They leave the scorer's group, and a property keeps them out of it. The scorer takes the captured word on the next
cycle, so the long wire now runs from the flop to the scorer within a full cycle.

.. list-table::
   :header-rows: 1

   * - run
     - channel
     - capture flops
     - placed WNS (ns)
     - after the tree (ns)
     - global route
   * - top-route-8
     - 100 um
     - 20 um from the pin edge
     - -0.018
     - -0.163
     - 14 overflow (Metal3 3, Metal4 7, Metal5 1, TopMetal1 3), stopped by GRT-0116
   * - top-route-9
     - 100 um
     - 38 um from the pin edge, in the middle
     - -0.100
     - -0.514
     - 3 overflow, stopped by GRT-0116
   * - top-route-10
     - 120 um
     - 20 um from the pin edge
     - +0.010
     - -0.073
     - 0 overflow

In top-route-8 the overflow sat at the west tables' pin edges and at the channel's west mouth, in gcells that the
capture flops' nets (``u_scorer/capture[N]``) share with the repeaters of the write buses:

.. code-block:: text

   violation type: Horizontal congestion
     srcs: net:u_scorer/capture\[82\] ... net:u_scorer/net3066 ...
     comment: capacity:25 usage:26 overflow:1
     bbox = (1756.8000, 1238.4000) - (1764.0000, 1245.6000)

Moving the flops to the middle of the channel (top-route-9) left three gcells over and lengthened the paths from
the flops to the scorer. A channel of 120 um, 10 um taken from each band along the partitions, routed clean.
Before the change, the channel already held 413 buffers and 94 delay cells west of x = 2,200 um; the flops added
76 flops and 73 tie cells there.

Power grid and the VDD to VSS short
-----------------------------------

All 3,573 grid faults of signoff-1 (TopVia1 width 1,508 and space 1,640, Metal5 space 425) and the VDD to VSS short
came from the pdn stage. The rails' via stacks to TopMetal1 pass through Metal5 with a 3.98 x 0.62 um pad, and the
Metal5 straps, a grid of their own at a 30 um pitch, drifted 0.24 um a strap against the 3.78 um rows. Every few
hundred um a strap landed on a rail: on a rail of its own net the two TopVia1 arrays stood 0.32 um apart, beside it
the pad came 0.11 um from the strap, and on a rail of the other net the pad overlapped the strap. The short was
1,468 such overlaps, which routing and LVS each reported once. pdngen checks neither grid against the other.

The straps now sit in the middle of a row, at a pitch of eight rows (30.24 um) and one row from VSS to VDD. The
kit's DRC deck on the grid alone, streamed from the pdn stage, read:

.. list-table::
   :header-rows: 1

   * - rule
     - before
     - after
   * - TV1.a
     - 1,508
     - 0
   * - TV1.b
     - 1,640
     - 0
   * - M5.b (each fault marked twice)
     - 850
     - 0
   * - Metal5 VDD and VSS overlaps
     - 1,468
     - 0

Partition margins
-----------------

The partition's abstract blocks every layer only over its core, and the bus table check found 24 top nets with
wire up to 8.2 um inside ``u_port2``'s outline on Metal2 to Metal4. The floorplan now blocks Metal1 to Metal4 over
each outline but for a 2 um band at its edge, where the pins reach 1 um in. Global routing lost about 19,500
Metal2 and 36,000 Metal3 resources to the new blockages and still routed clean.

Antenna diodes
--------------

top-route-7 stopped in its final stage on three antenna diodes across the scorer region's edge (DPL-0033). Each
repair_antennas call is now followed by a step that gives each diode the group of the region that holds it and
legalizes the diodes alone, every other cell locked, with global routing following those that move.

The routed top
--------------

top-route-10 routed with no fault and one antenna round, read -0.027 ns before the ECO round and +0.033 ns after
it (hold +0.055 ns at fast). The round changed three cells and then routed all 23,102 signal nets again, which took
about 20 minutes. The final stage and the GDS passed. Sign-off on that build, without the partition's own sign-off
beside it:

.. code-block:: text

   FAIL  structure    7 of 8 items passed     (only the stale pending row)
   FAIL  crossings    5 of 6 items passed     (only the stale pending row)
   FAIL  electrical   19 of 20 items passed   (only the stale pending row)
   FAIL  routing      6 of 7 items passed     (only the stale pending row)
   OPEN  slack        41 of 42 items passed
           fail setup/func/slow_1p08V_125C: -0.087555 ns, u_scorer/phase_reg/Q to
           u_scorer/u_candidate_gate.u_cell/GATE; 1 of 4823 endpoints miss
   PASS  ir, grid, placement, power, clocks, antenna, equiv, gatesim, mutants and the rest
   OPEN  lvs          11 of 12 items passed   (the partition's sign-off was not in that build)

The flow read +0.033 ns where sign-off read -0.088 ns on the same database. Sign-off times the slow corner with
1.12 times the extracted capacitance and the fast corner with 0.88 times, and the flow's nominal extraction does
neither. A margin of 0.15 ns in the ECO round was tried first: on the flow's head of 07350e0 the round stopped at
+0.106 ns, about -0.01 ns in sign-off's terms. The ECO stage now scales its extraction as sign-off does
(``adjust_rc``), writes one SPEF a corner and repairs to 0.05 ns.

Partition clock pins and the flow's head (top-route-11)
-------------------------------------------------------

The flat run of signoff-1, once every net had its parasitics, showed the partitions' registers 0.56 to 0.63 ns
ahead of the top's at slow. The tree had lined the four clock pins up with each other only. The partition's
abstract now writes its registers' mean clock arrival after the pin for each corner (1.616 ns at slow, 0.736 ns at
fast), and the top brings each pin to the top's mean less that figure, at the tree on estimated wires and again in
the ECO round on extracted ones. On the routed top the pins needed one to four more buffers:

.. code-block:: text

   partition clock pins: target 1.888 ns at slow
   u_port0: clock pin at 1.858 ns after 4 buffers
   u_port1: clock pin at 1.833 ns after 2 buffers
   u_port2: clock pin at 1.857 ns after 1 buffers
   u_port3: clock pin at 1.890 ns after 2 buffers

The flow's head of 07350e0 (ECO margin 0.15 ns on the nominal extraction) routed clean and its round stopped at
+0.106 ns. Its ECO stage then stopped on a script fault, because its script was edited while it ran, and that
build was not used further. With the scaled extraction of b3ed1c7, the same routed database went through the ECO
stage in a build of its own (top-route-11): 25 cells changed, every net routed again, two antenna rounds, no
router fault, and the final stage and the GDS passed.

.. list-table::
   :header-rows: 1

   * - figure
     - top-route-10
     - top-route-11
   * - routed, before the ECO round (flow)
     - -0.027 ns (nominal)
     - -0.212 ns (scaled)
   * - final database, nominal extraction
     - +0.033 ns
     - +0.272 ns, hold +0.061 ns at fast
   * - final database, scaled as sign-off
     -
     - +0.055 ns, hold +0.054 ns at fast
   * - sign-off, setup at slow
     - -0.088 ns
     - +0.183 ns, hold +0.077 ns

Within the ECO session the figures after the full route again read -0.226 ns at slow, where a fresh session on
the final database reads +0.055 ns with the same scaled SPEF. The cause was not found. The stage's report is
therefore not taken as the result, and the sign-off run is.

Incremental route, tried again
------------------------------

The ECO round routes every net again from its guides, because the router stopped with DRT-1010 when it read back
its own wires in top-route-5. With the other fixes in, the incremental route was tried once more on the routed
database of top-route-10, where the round changed only six nets. It stopped the same way:

.. code-block:: text

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(3132.96, 1195.2) end=(3134.4, 1285.33),
                    layer Metal2 on net u_scorer/net4878

So the stage keeps the full route again.

Not done
--------

- A scan budget of 6.0 ns for the partition's scan pins in ``func`` (the flat run's miss) was tried in a
  partition build of its own. The partition's flow then read setup -0.102 ns and hold -0.033 ns at slow, against
  +0.157 ns and +0.028 ns before, so the partition keeps its 60% budget and the miss stays open.
