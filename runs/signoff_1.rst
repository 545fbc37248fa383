make signoff from a clean checkout (signoff-1)
=============================================

``make signoff`` ran in a fresh clone of bb779b1 with an empty build folder, from 13:25 to about 14:50 UTC on
the 8-thread routing and 4-thread flow settings of the committed Makefile. Two commits that touch only the top's
ECO stage script (d8b4371 and 8e0e908) were pulled into the checkout before that stage began, so the top was
built with the ECO stage off (no repair round). Both levels were rebuilt from RTL to GDS.

Summary as the run wrote it (``build/signoff/summary.txt``):

.. code-block:: text

   signoff-port-build     pass    1102 s
   signoff-port           pass    1150 s  SIGNOFF PASS nlec_port
   signoff-top-build      FAIL    2424 s
   check-port             pass       1 s
   check-top-final        FAIL      77 s
   check-scan-port        pass      33 s
   check-scan-top         pass     104 s
   check-xreset           pass      34 s
   check-gates-top        pass     241 s
   check-tm2              pass       4 s
   check-bus-table        FAIL       3 s
   flat-timing            FAIL     712 s
   test-check-port        pass       2 s
   test-check-top         pass       5 s
   signoff-top            FAIL    1220 s  SIGNOFF FAIL nlec_top
   test-check-scan        pass      32 s
   test-check-xreset      pass       1 s

The top's build reached its GDS. It counts as failed because its last step, the floorplan check of the routed
database, stopped on a script fault: OpenROAD's Tcl has no reader for a net's wire shapes. The check reads the
routed wires from the DEF since, and passes on this run's database.

Partition
---------

SIGNOFF PASS, 30 checks passed (frozen, rebuilt, levels and faults not applicable). Setup +0.005 ns at slow,
hold +0.041 ns at fast, 31.8 mW, IR drop 0.036%, no DRC marker, LVS clean, lines 99.1% and branches 97.6%. The
layout is the same as the partition's earlier sign-off run (the GDS compares equal cell by cell).

Top
---

SIGNOFF FAIL: 23 checks passed, including bench, coverage, gatesim, equiv, rtl, grid, placement, antenna,
power (149.2 mW), ir (0.062% against 1%), clocks, corners, parasitics, sdc, constrained, exceptions, macros,
mutants, levels and goals. What failed:

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - cause
   * - slack (open)
     - setup -0.383 ns at slow, 79 endpoints; hold +0.049 ns
     - the east tables' read data run up to 1.6 mm to capture flops held in the scorer's region
   * - electrical
     - A_DOUT loads up to 102 fF (64 fF limit), 4 clock buffers with 16 loads, ``scan_mode`` slew 4.31 ns,
       table A_CLK slew 0.387 ns at fast
     - the same capture flops; the tree builder's roots under the capture gates; ``scan_mode`` held by case
       analysis in the flow and left unbuffered
   * - routing, drc
     - 20,403 minimum-area faults on Metal2 to Metal4, TopVia1 width and space (3,148) and Metal5 space (425)
       in the east column's grid, 5 signal-wire faults
     - the ECO stage wrote its database after an extraction, which drops the router's patches; the grid's
       faults are not analysed yet
   * - lvs, routing
     - one VDD to VSS short on Metal5 at the west registers
     - not found yet
   * - crossings
     - 82 crossings unlisted
     - the configuration named the crossing registers without the netlist's ``_reg``
   * - structure
     - ``htrans[0]`` unread
     - the slave reads only ``htrans[1]``; not listed under allow

Own checks
----------

- Scan shift through every chain of both levels, four-state reset and the whole-top netlist run on the final
  netlists pass (latency 30 cycles, spread 0 on all four ports).
- TopMetal2 spacing on the top's GDS: 49 lines, all wider than 5 um, closest 10.000 um, no violation.
- Flat timing in ``func`` at slow: setup -0.415 ns, hold -0.293 ns. The run's own extraction left 898 top and
  856 partition drivers without full parasitics, which the script counts as a miss, and every partition's
  ``scan_in`` and ``scan_out`` exceed the 4.5 ns port budget by up to 0.98 ns, from the scan pins at the north
  edge of the east column.
- The bus table check fails: the table still describes the single row of score tables.

Not run: a top ECO round (the stage was off), and the flat run with complete parasitics.
