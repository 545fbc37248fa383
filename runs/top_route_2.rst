Top floorplan rework and first routed top (top-place-3, top-route-2 to top-route-5)
===================================================================================

The single row of score tables blocked the strip (top-route-1), so the tables moved into a block of two rows of
two at the strip's east end, with the scorer and the register block west of them. Four routing passes followed,
each changing one cause that its reports showed.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - change
     - placed WNS (ns)
     - after the tree (ns)
     - global route
     - detailed route
   * - top-place-3
     - cecc210
     - two rows, pins facing the bands, scorer region 1,300 um wide, ERR_LAG into the scorer's flops
     - +0.019
     - -0.688 (silence comparison into the lanes' phase)
     -
     -
   * - top-route-2
     - a933aec
     - fill and silence comparisons registered, Metal3 adjustment 0.15
     - -0.096
     -
     - 0 overflow (8 with Metal3 at 0.25), -0.646
     - 17,689, 7,408, 7,431 faults, stopped in the third iteration
   * - top-route-3
     - 5ffdcad
     - scorer region from the west registers to the tables, placement density 0.65
     - +0.013
     - -0.080
     - 0 overflow, -0.024, hold -0.006 at fast
     - 14,555 down to 189 in 20 iterations, stopped
   * - top-route-4
     - 51e3c76 and a trial
     - no signal over the tables on TopMetal1 (and, in a trial, on Metal5 too)
     -
     -
     - 165 overflow (218 with Metal5 closed), north band at the block's corner
     -
   * - top-route-5
     - bb779b1
     - tables face a 100 um channel between their rows
     - -0.019
     - -0.202
     - 0 overflow, -0.109, hold +0.050 at fast
     - 13,259, 5,475, 4,735 ... 38, 1, 0 faults; three antenna rounds

Causes, as the reports showed them:

- top-place-3. The worst path after the tree ran from the scorer's silence counter through its comparison, the
  sweep control and the next-state logic into each lane's phase register, with 0.45 ns of skew against it. The
  comparisons now come from flops that hold exactly their values, so the bench is unchanged.
- top-route-2. Global routing was one Metal3 track short in the band north of the tables at ``u_port2``'s pins.
  Detailed routing then stalled on Metal2 shorts and spacing faults. The scorer's region held its cells at 72.5%,
  80 to 86% in 100 um bins. The run was stopped in its third iteration, so whether it would have converged was not
  seen.
- top-route-3. With the cells at 46% (peak bins about 70%) the faults fell to about 200 but stayed over the
  tables: Metal4 shorts against the tables, TopMetal1 spacing to the VSS straps and Via4 cut spacing, on nets that
  ran from one row's pins over the tables to the other row's pins.
- top-route-4. With TopMetal1 over the tables closed, those nets went round the block's west end, and the band
  north of the tables, which also carried ``u_port2``'s buses and the AHB crossing, overflowed at the block's
  corner and at ``u_port2``'s pins.
- top-route-5. With the tables' pins facing a channel that opens into the scorer's region, the tables' buses left
  the bands. Global routing used 14.6% of the resources (17.4% in top-route-4) and detailed routing converged.

Extracted after detailed routing, top-route-5 reads setup -0.272 ns (TNS -6.09 ns) at slow and hold +0.022 ns at
fast, so the routed top misses its setup target by 0.27 ns.

Routed repair (ECO)
-------------------

A repair on the extracted wires changed 84 cells and 148 nets. Routing only those nets again failed twice:

- The router read its own jogs onto pins off its tracks (the top's pins, the partitions' and the tables') as
  non-orthogonal wires (DRT-1010) and stopped.
- With the wires of the 1,975 nets on such pins taken up, it ran, but read the remaining wires with 267,625 faults
  and still had 262,641 after its first iteration. That run was stopped.

The ECO stage therefore takes every signal wire up and routes again from the guides. On the same routed top, in
a build of its own, one round so routed all 23,360 signal nets without a fault and read:

.. code-block:: text

   eco round 1, routed:
   setup_wns_slow_ns      -0.023
   setup_tns_slow_ns      -0.023
   hold_wns_slow_ns       0.236
   hold_wns_fast_ns       0.046

The stage runs that one round since 7c70ab8. The make signoff run of bb779b1 (signoff-1) had the stage off, so
its top carries the -0.27 ns of top-route-5, and no sign-off run has seen the repaired top yet.

Trial of the electrical fixes (top-route-6)
-------------------------------------------

A build of its own took three changes for the electrical faults of signoff-1: a region for the capture flops and
their gates in the tables' channel, a split of every clock net over 8 loads after the tree, and ``scan_mode``
left free in the flow. It placed at WNS +0.002 ns and read -0.165 ns after the tree, where no clock net had more
than 8 loads, so the split did nothing. Global routing then ran its overflow iterations (19 of 50 when it was
stopped) instead of ending clean, so the capture region is not in the flow. Only ``scan_mode`` left free was
kept (commit after 7c70ab8), placed but not routed.

Routed top at the flow's head (top-route-7)
-------------------------------------------

The committed flow after signoff-1 (scan_mode free, the ECO round with its electrical repair) was run once more in
the project's own build. Extracted after detailed routing it read setup -0.188 ns at slow and hold +0.052 ns at
fast. The ECO round found 86 capacitance faults, changed 45 cells, routed all 23,357 nets again and read
-0.111 ns (TNS -0.256 ns); three antenna rounds followed, with no router fault at the end. The final stage then
stopped in its placement check: the last antenna repair's diodes stood in or across the scorer's region without
belonging to its group. Giving each diode the group of the region it stands in left three that straddle the
region's edge (DPL-0033), so this top has no GDS and was not signed off.
