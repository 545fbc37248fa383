Runs
====

Each row is one run of the flow that decided something. Slack is at the slow corner in ``func`` (hold at the fast
corner), from the flow's own reports unless the row says sign-off. Area is the standard-cell area as placed, without
the banks. The records beside this file give cause and fix.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - area (um2)
   * - synth-l4
     - nlec_port
     - f2dba71
     - synthesis, four lanes
     - 
     - 
     - 
     - 
     - 
     - 558,170 (no buffers)
   * - synth-l3
     - nlec_port
     - f2dba71, package at three lanes
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 410,772 (no buffers)
   * - port-place-1
     - nlec_port
     - 61c053c
     - placement
     - +0.017
     - 0
     - -0.656 (no tree)
     - 
     - 
     - 
   * - top-place-stub
     - nlec_top
     - 9f60224 less the answer registers
     - placement, stand-in abstract
     - -2.09
     - -38.8
     - 
     - 
     - 
     - 
   * - top-place-1
     - nlec_top
     - 9f60224
     - placement, placed partition's abstract
     - -0.244
     - -0.311
     - -0.10 (ideal clocks)
     - 
     - 
     - 
   * - port-route-1
     - nlec_port
     - 478fc94
     - GDS and sign-off
     - +0.039 (sign-off)
     - 0
     - +0.043 (sign-off)
     - 0
     - 0
     - 559,009
   * - port-route-2
     - nlec_port
     - 28ce78e
     - GDS and sign-off
     - +0.005 (sign-off)
     - 0
     - +0.041 (sign-off)
     - 0
     - 0
     - 559,178
   * - top-place-2
     - nlec_top
     - 80b9e5b
     - placement, placed partition's abstract (clean checkout)
     - -0.472
     - -7.72
     -
     -
     -
     -
   * - top-route-1
     - nlec_top
     - 80b9e5b and the top's back-end scripts
     - global route, not converged
     - -3.08
     -
     - -1.71 / -1.23
     - 8,624
     -
     -

   * - top-place-3
     - nlec_top
     - cecc210
     - placement, two rows of tables
     - +0.019
     - 0
     -
     -
     -
     -
   * - top-route-2
     - nlec_top
     - a933aec
     - detailed route, stopped in the third iteration
     - -0.646 (global route)
     -
     -
     - 0
     - 7,431 (router)
     -
   * - top-route-3
     - nlec_top
     - 5ffdcad
     - detailed route, stopped in the 20th iteration
     - -0.024 (global route)
     - -0.048
     - -0.006 (global route)
     - 0
     - 189 (router)
     -
   * - top-route-4
     - nlec_top
     - 51e3c76
     - global route, not converged
     -
     -
     -
     - 165
     -
     -
   * - top-route-5
     - nlec_top
     - bb779b1
     - routed, extracted (flow)
     - -0.272
     - -6.09
     - +0.022
     - 0
     - 0 (router)
     -
   * - signoff-1
     - both
     - bb779b1, clean checkout
     - GDS and sign-off, partition PASS, top FAIL
     - -0.383 (top, sign-off)
     -
     - +0.049 (top, sign-off)
     - 0
     - 23,981 (top, sign-off)
     - 364,170 (top)
   * - top-route-7
     - nlec_top
     - the ECO round with electrical repair, scan_mode free
     - routed and repaired, final stage stopped (DPL-0033)
     - -0.111 (flow, after the ECO round)
     - -0.256
     - +0.052
     - 0
     - 0 (router)
     -
   * - top-route-8
     - nlec_top
     - capture flops beside the tables, 100 um channel
     - global route, 14 overflow (GRT-0116)
     - -0.163 (after the tree)
     - -1.165
     - +0.037
     - 14
     -
     -
   * - top-route-9
     - nlec_top
     - capture flops in the middle of the 100 um channel
     - global route, 3 overflow (GRT-0116)
     - -0.514 (after the tree)
     - -3.519
     -
     - 3
     -
     -
   * - top-route-10
     - nlec_top
     - 120 um channel, grid straps on rows, partition margins blocked, diodes legalized
     - GDS and sign-off (no record)
     - -0.088 (sign-off, one endpoint); +0.033 (flow)
     - -0.088
     - +0.055
     - 0
     - 0 (router)
     - 319,843
   * - top-route-11
     - nlec_top
     - b3ed1c7 (ECO on scaled extraction, partition clock pins aligned)
     - GDS and sign-off with --record
     - +0.183 (sign-off)
     - 0
     - +0.077 (sign-off)
     - 0
     - 0 (router)
     - 360,128
   * - signoff-2
     - both
     - b3ed1c7, clean checkout
     - GDS and sign-off, partition PASS, top PASS
     - +0.183 (top, sign-off)
     - 0
     - +0.077 (top, sign-off)
     - 0
     - 0 (both, sign-off)
     - 360,128 (top)
   * - release-1
     - both
     - 1a6ac56, clean checkout (release 1.0)
     - GDS and sign-off, partition PASS, top PASS, --release PASS at both levels
     - +0.183 (top, sign-off)
     - 0
     - +0.077 (top, sign-off)
     - 0
     - 0 (both, sign-off)
     - 360,128 (top)
   * - trial-scan
     - nlec_top
     - 88f9667 with the partition scan pins over the channel between the partitions
     - global route; stopped in detailed routing (2 Metal5 shorts after 60 iterations)
     - -0.108 (flow, global route)
     - -0.251
     - +0.032
     - 0
     - 2 (router, first antenna round)
     - 
   * - signoff-3
     - both
     - 0c5bc12 (scan registers beside the partitions), partition stages of release-1
     - GDS and sign-off, partition PASS; top PASS but for the record of its wire length, then PASS with --record
     - +0.156 (top, sign-off)
     - 0
     - +0.088 (top, sign-off)
     - 0
     - 0 (top, sign-off)
     - 363,404 (top)
   * - release-2
     - both
     - daf56c7, clean checkout (release 1.1)
     - GDS and sign-off, partition PASS, top PASS, every own check passed (flat timing included)
     - +0.156 (top, sign-off)
     - 0
     - +0.088 (top, sign-off)
     - 0
     - 0 (both, sign-off)
     - 363,404 (top)
   * - kit-1
     - both
     - release-2's final databases, timed on the kit's views by the final stage's new report
     - report only
     - -0.155 (partition), +0.017 (top)
     - -0.429 (partition)
     - +0.022 (partition), +0.048 (top)
     - 
     - 
     - 
   * - port-margin-1
     - nlec_port
     - babc77c with the 0.3 ns repair margin and one repair round at global route
     - GDS, sign-off timing only
     - +0.083 (kit's views), +0.246 (sign-off)
     - 0
     - +0.026 (kit's views)
     - 0
     - 0
     - 
   * - signoff-4
     - both
     - 25bff1e, clean checkout
     - GDS and sign-off; partition PASS but for record, top FAIL on record and two slews; flat timing missed one hold budget
     - +0.242 (partition), +0.524 (top), sign-off
     - 0
     - +0.038 (partition), +0.084 (top), sign-off
     - 0
     - 0 (both, sign-off)
     - 563,126 (partition), 367,089 (top)
   * - release-3
     - both
     - 16b19b3, clean checkout (release 1.2)
     - GDS and sign-off, partition PASS, top PASS, --release PASS at both levels; every own check passed but flat timing on the kit's views (one hold budget 0.008 ns short)
     - +0.242 (partition), +0.456 (top), sign-off; +0.057 and +0.311 on the kit's views
     - 0
     - +0.038 (partition), +0.051 (top), sign-off
     - 0
     - 0 (both, sign-off)
     - 563,126 (partition), 366,740 (top)
   * - port-hold-1
     - nlec_top
     - 0e2abf2, on release-3's build from the ECO stage
     - GDS and sign-off; SIGNOFF FAIL on record alone (setup moved by more than 0.15 ns), then recorded; flat timing passed on both view sets
     - +0.195 on the kit's views (final stage), +0.327 sign-off
     - 0
     - +0.033 (ECO stage), +0.051 sign-off
     - 0
     - 0 (sign-off)
     - 366,913
   * - release-4
     - both
     - a27b3fa, clean checkout (release 1.2)
     - GDS and sign-off, partition PASS, top PASS, --release PASS at both levels; every own check passed, flat timing on both view sets included
     - +0.242 (partition), +0.327 (top), sign-off; +0.057 and +0.195 on the kit's views
     - 0
     - +0.038 (partition), +0.051 (top), sign-off
     - 0
     - 0 (both, sign-off)
     - 563,126 (partition), 366,913 (top)

   * - spares-1
     - both
     - c72b5b7 with fixes in the run, copy of release-4's build
     - GDS, partition sign-off FAIL (grid, ir: spare supply pins open; record: power); top placed, global route overflow 3
     - +0.174 (partition, sign-off); -0.032 on the kit's views
     - 0
     - +0.002 (partition, sign-off); -0.006 on the kit's views
     - 3 (top, then 0 with the groups 60 um from the macros)
     - 
     - 9,879 of spares (partition), 7,025 (top), placed
   * - spares-1 top
     - nlec_top
     - db68cd7 top flow on spares-1's partition
     - GDS and sign-off, top FAIL (clocks: spare flop clock slew; electrical: table mask slew; antenna: one fclk net); flat timing on sign-off's views passed
     - +0.037 on the kit's views
     - 0
     - +0.035 on the kit's views; flat +0.002 (sign-off's views)
     - 0
     - 0
     - 377,036 with 7,025 of spares
   * - spares-1 partition rebuilt
     - nlec_port
     - db68cd7, empty build folder
     - GDS and sign-off, partition PASS, recorded
     - +0.174 (sign-off); -0.032 on the kit's views
     - 0
     - +0.002 (sign-off); -0.006 on the kit's views
     - 0
     - 0 (sign-off)
     - 574,071 with 9,879 of spares
   * - spares-2
     - nlec_port
     - transition limit 0.75 ns and hold margin 0.10 ns, not committed
     - GDS
     - -0.114 on the kit's views
     - 
     - +0.055 on the kit's views
     - 0
     - 
     - 
   * - spares-2 post-route repair
     - nlec_port
     - repair on the extracted wires of spares-2, full reroute, not committed
     - routed
     - -0.369 on the kit's views
     - 
     - +0.056 on the kit's views
     - 0
     - 0
     - 
   * - spares-3
     - nlec_port
     - transition limit with the post-route repair, not committed
     - stopped after detailed route
     - -0.232 at global route, -0.415 routed
     - 
     - 
     - 0
     - 
     - 
   * - held-wires repair
     - nlec_port
     - repair on spares-1's extracted wires, 55 nets routed with the rest held, not committed
     - routed with 16 shorts, not used
     - -0.032 before repair
     - 
     - -0.006 before repair
     - 0
     - 16
     - 
   * - hold-judgement-1
     - nlec_top
     - 4c81c9d on release-4's routed top
     - ECO stage and GDS
     - +0.266 on the kit's views
     - 0
     - +0.046 on the kit's views
     - 0
     - 0
     - 

   * - eco1-1
     - nlec_port
     - d544ecb on the partition rebuilt at db68cd7
     - ECO 1 patched and routed with every other net held (round 4 of 4): 35 nets, Metal1 to Metal4
     - not timed
     - 
     - not timed
     - 
     - 0 router, 0 antenna
     - 
   * - repair-1a
     - nlec_port
     - fe8beab with the RTL of b360652
     - final, flow's report
     - -0.387
     - -135.387
     - +0.005
     - 0
     - 0
     - 
   * - repair-1b
     - nlec_port
     - a4c3237, series rebuffers removed
     - global route round 1, stopped
     - -0.343 (grt)
     - 
     - 
     - 0
     - 
     - 
   * - repair-1c
     - nlec_port
     - 7f806f5, clock gate lead at placement
     - final, flow's report
     - -0.405
     - 
     - +0.003
     - 0
     - 0
     - 
   * - repair-1d
     - nlec_port
     - 5cc2de9, clock gates held during the tree
     - sign-off: electrical failed (bank outputs over 64 fF)
     - +0.149
     - 0
     - +0.003
     - 0
     - 0
     - 
   * - repair-1e
     - nlec_port
     - d35fbe7, capacitance margin at global route
     - sign-off: goals and record failed
     - +0.050 (sign-off)
     - 0
     - +0.007 (sign-off)
     - 0
     - 0
     - 586,640 (sign-off)
   * - repair-1f
     - nlec_port
     - 6493506, frozen outline
     - sign-off: slack and electrical failed, stopped
     - -0.148 (sign-off)
     - 
     - -0.002 (sign-off)
     - 0
     - 0
     - 
   * - repair-1g
     - nlec_port
     - 3bc24a2's routed repair on repair-1f's route
     - routed repair, stopped (RSZ-0074 in its second round)
     - -0.268
     - -3.154
     - 0.037
     - 0
     - 
     - 
   * - repair-1h
     - nlec_port
     - 3bc24a2
     - sign-off: SIGNOFF PASS (29 checks) with ``--record``, after FAIL on record alone (timed endpoints)
     - +0.159 (sign-off)
     - 0
     - +0.064 (sign-off)
     - 0
     - 0
     - 582,450 (sign-off)
   * - repair-top-1
     - nlec_top
     - af4cf0c on repair-1d's views
     - global route, stopped (GRT-0116)
     - 
     - 
     - 
     - 38
     - 
     - 
   * - repair-top-2
     - nlec_top
     - 064f06b on repair-1d's views
     - global route, stopped (GRT-0116)
     - 
     - 
     - 
     - 29
     - 
     - 
   * - repair-top-3
     - nlec_top
     - 9cdbb13 on repair-1d's views
     - global route, stopped (GRT-0116)
     - 
     - 
     - 
     - 5,293
     - 
     - 
   * - repair-top-4
     - nlec_top
     - 523383d on repair-1f's views
     - routed repair, stopped
     - +0.280 (global route)
     - 0
     - +0.049 (global route)
     - 0
     - 0
     - 
   * - repair-top-5
     - nlec_top
     - 8adb275 on repair-1h's views
     - global route, stopped
     - 
     - 
     - 
     - 
     - 
     - 
   * - repair-top-6
     - nlec_top
     - 3bc24a2 on repair-1h's views
     - routed repair, stopped (one router marker after 60 iterations)
     - +0.187 (routed)
     - 0
     - 
     - 0
     - 1
     - 
   * - repair-top-7
     - nlec_top
     - 67bdeef on repair-1h's views
     - final; sign-off stopped (crossings, clocks failed)
     - -0.156
     - -0.247
     - +0.062
     - 0
     - 0
     - 
   * - repair-top-8
     - nlec_top
     - edb801f on repair-1h's views
     - final
     - +0.367
     - 0
     - +0.061
     - 0
     - 0
     - 
   * - repair-top-10
     - nlec_top
     - d6a73b9 on repair-1h's views
     - final
     - +0.258
     - 0
     - +0.045
     - 0
     - 0
     - 
   * - repair-top-11
     - nlec_top
     - 4309af2 on repair-1h's views
     - final; sign-off +0.348, hold +0.072
     - +0.323
     - 0
     - +0.046
     - 0
     - 0
     - 
   * - clean-1
     - both
     - 78233e3, make signoff from a clean checkout
     - final, bit-identical to repair-1h and repair-top-11
     - +0.105 / +0.323
     - 0
     - +0.050 / +0.046
     - 0
     - 0
     - 
   * - antenna-port-1
     - nlec_port
     - ca5a624 (flow unchanged at e79a007), empty build folder
     - final; sign-off +0.159, hold +0.064, as repair-1h; strict antenna check 0 gates
     - 
     - 
     - 
     - 0
     - 0
     - 582,450 (sign-off)
   * - antenna-base-1
     - nlec_top
     - ca5a624's global route stage on antenna-top-1's clock tree
     - global route, 660 edge diodes
     - +0.037
     - 0
     - +0.045
     - 0
     - 
     - 
   * - antenna-top-1
     - nlec_top
     - e79a007's flow on antenna-port-1's views
     - detailed route, 0 router markers (global route: 1,669 edge diodes); routed repair not finished at landing
     - +0.021 (global route)
     - 0
     - +0.046 (global route)
     - 0
     - 
     - 
   * - antenna-top-2
     - nlec_top
     - 97b05fc's routed repair on antenna-top-1's detailed route, without the fix stage
     - GDS; sign-off FAIL (antenna: 1 gate, lvs: 1 short, record: cell area); strict antenna check 1 gate at 246
     - +0.387 (sign-off)
     - 0
     - +0.067 (sign-off)
     - 0
     - 0
     - 389,210 (sign-off)
   * - antenna-top-3
     - nlec_top
     - 97b05fc, the fix stage on antenna-top-2's routed repair
     - final; SIGNOFF PASS; strict antenna check 0 gates; flat timing passes
     - +0.389 (sign-off)
     - 0
     - +0.067 (sign-off)
     - 0
     - 0
     - 389,227 (sign-off)

Records, by title:

- "First synthesis and the number of lanes": the first synthesis and the choice of three lanes.
- "Partition, first pass to GDS (port-route-1)": the partition's first pass to GDS and sign-off.
- "Partition, second pass (port-route-2)": the slew and scan-chain fixes, and the partition's second sign-off run.
- "Top placement (top-place-stub, top-place-1)": the top's placement, the partition answers that broke its budget,
  and the later regression (top-place-2).
- "Top, first clock tree and global route (top-route-1)": the top's clock tree and a global route that did not
  converge, with the cause.
- "Top floorplan rework and first routed top (top-place-3, top-route-2 to top-route-5)": the floorplan rework of the
  top, its four routing passes and the routed repair.
- "Capture flops beside the tables, grid straps on rows and blocked partition margins (top-route-8 to
  top-route-11)": the routed top that followed those fixes.
- "make signoff from a clean checkout (signoff-1)": both levels' verdicts and the own checks.
- "make signoff from a clean checkout (signoff-2)": both levels at SIGNOFF PASS.
- "Release 1.0 (release-1)": the release run with the release bars, the flat timing library finding and the scan
  pin trial (trial-scan).
- "Scan registers beside the partitions (signoff-3)": the third attempt at the scan ports' budget, which closed
  flat timing.
- "Release 1.1 (release-2)": the release run from a clean checkout, with the lock compared, the release bars and
  the hand-off views.
- "Setup margin on the kit's views (kit-1, signoff-4)": the kit's views at the final stage, the path classes before
  and after, the repair margin, the ECO stage's slack and the three misses of signoff-4.
- "Release 1.2 (release-3)": the release run from a clean checkout, the kit's view reports, the ECO comparison, the
  one flat timing miss on the kit's views, the release bars and the hand-off views.
- "Partition port hold budgets at the top (port-hold-1)": the cause of the last flat timing miss, the ECO stage's
  delay cells on the top's side of short ports, and the run that judged them.
- "Release 1.2 (release-4)": the release run of release 1.2's final commit from a clean checkout, with flat timing
  closed on both view sets, the release bars and the hand-off views.
- "Spare cells in the base layers (spares-1 to spares-3)": the spare groups' trials, the faults they found, and the
  partition's timing on the kit's views after four attempts.
- "The top's hold judgement in the ECO stage (hold-judgement-1)": the cause of the 0.025 ns gap between the ECO
  stage and the kit's report, and the change of read order.
- "ECO 1 on the spares, first mapping and routing (eco1-1)": the patch, its check against the patched synthesis and
  four rounds of held-wires routing.
- "Three repairs and the new run of both levels (repair-1)": the three faults with their failing and passing tests,
  the partition's runs to close setup and its sign-off, the top's runs from a global route that did not
  converge to its sign-off (repair-top-1 to repair-top-11), and ``make signoff`` from a clean checkout (clean-1).
  Its section "Antenna diodes at the block edges (antenna-1)" gives the antenna fault across the blocks' edges,
  the edge diodes, the GDS check, and the last-fix stage that mends an antenna gate and joined via cuts.
