Setup margin on the kit's views (kit-1, signoff-4)
==================================================

Release 1.1 signed off with +0.005 ns of setup in the partition, at the enable of a clock gate in
``g_lane[1].u_list``. The flow reads the kit's current standard-cell views (revision 0.1.4), and sign-off reads the
flow platform's copy (revision 0.1.3), which is about 2% faster. This record covers the margin that release 1.2
adds, at the same clock, outline, RTL and latency, and the ECO stage's slack, which disagreed with sign-off.

Kit views at the final stage (kit-1)
------------------------------------

The final stage of each level now writes ``reports/6_final_kit.txt`` (``flow/kit_timing.tcl``). Each corner is
extracted in a session of its own with the platform's rules and its capacitance scaled by 1.12 at slow and 0.88
at fast, and each mode and corner is timed in a session of its own on the kit's views with the sign-off modes'
constraints (5% OCV, 0.22 and 0.05 ns uncertainty). Run kit-1 is that report on release-2's final databases:

.. list-table::
   :header-rows: 1

   * - level
     - setup, slow, ``func``
     - setup, slow, ``shift``
     - hold, slow
     - hold, fast
   * - ``nlec_port``
     - -0.155 ns (9 endpoints, TNS -0.429 ns)
     - +13.760 ns
     - +0.052 ns
     - +0.022 ns
   * - ``nlec_top``
     - +0.017 ns
     - +21.875 ns
     - +0.262 ns
     - +0.048 ns

The old summary of the final stage (``reports/6_final.txt``) read +0.157 ns on the same partition database,
because it times the nominal extraction. Scaling the capacitance by 1.12 alone moves the partition from +0.157 ns
to -0.155 ns. Setting the via resistances that sign-off sets changed no SPEF, since the platform's technology LEF
already carries them.

Flat timing on the kit's views of release-2 missed by the same -0.155 ns path in all four partition copies, and
met everywhere else; every partition port stayed within its budget.

The 100 worst endpoints of kit-1 at slow in ``func``, grouped by ``flow/endpoint_classes.py``:

.. code-block:: text

   nlec_port                 endpoints   worst ns  worst endpoint
   clock-gate enable                43     -0.155  g_lane[1].u_list.g_entry[2].u_gate.u_cell/GATE
   configuration readback           19     -0.028  cfg_rdata[6]_reg/D
   read-modify-write loop           36      0.188  g_lane[2].u_lane.lms_word[0]_reg/D
   product term                      2      0.256  g_lane[2].u_lane.u_term_lagged.code_j[2]_reg/D

   nlec_top                  endpoints   worst ns  worst endpoint
   crossing bounds                  24      0.017  u_regs/cross_rdata[6]_reg/D
   scorer                           65      0.209  u_scorer/promotions[15]_reg/D
   clock-gate enable                 1      0.326  u_scorer/g_lane[1].u_lane.u_best_gate.u_cell/GATE
   product term                      9      0.503  u_scorer/g_lane[2].u_lane.product[15]_reg/D
   ports                             1      0.670  scan_out[16]

Causes
------

Clock-gate enables of the active lists. Each list entry has its own gate, placed among its 21 flops. The enable
(``write_select``) comes from the command decode through the address check and the lane select, about 25 levels
from ``enable_reg`` or ``cfg_addr_q``. The path loses the gated branch's insertion, because the gate's clock pin
stands above its flops: in release-2's sign-off the gate's clock arrived at 1.52 ns against 2.19 ns at the
launching flop. Its last cell (``sg13g2_o21ai_1`` or ``sg13g2_nand2_1``) sat 170 to 190 um from the gate and drove
61 fF with a 0.93 ns slew, which took 0.78 ns and raised the gate's setup time to 0.39 ns.

Configuration readback and crossing bounds. ``cfg_rdata`` in the partition and ``cross_rdata`` in the top's
register block capture a wide read multiplexer. Its select (``u_sequencer.issuing``, ``u_scorer/table_select``)
was buffered at placement into series chains of ``sg13g2_buf_1`` (five to nine stages of 0.35 to 0.6 ns).

Why the flow left them: repair aimed at zero on the global route's parasitics. At global route the partition's
repair reached +0.001 ns, legalization, the new routes and the antenna diodes took it to -0.115 ns, and the
scaled extraction and the kit's views to -0.155 ns. No repair ran after detailed routing.

Fix
---

Both levels repair setup to 0.3 ns above zero after the clock tree and at global route, and the partition also at
placement, and global route repairs in two rounds, the second on the rerouted nets (581e0a9). The margin covers
the loss measured above; the second round recovers what legalization and rerouting take from the first. The
partition's global route then read +0.168 ns on the kit's views (was -0.115 ns), and the top's +0.296 ns (was
-0.021 ns), so both went on to detailed routing. The gates, the tree and the RTL are unchanged. A single round
with the same margin (trial port-margin-1) read +0.028 ns at global route, under the +0.05 ns needed to route,
and +0.083 ns routed on the kit's views.

ECO stage
---------

The top's ECO stage reported -0.503 ns after its reroute in release-2, while a fresh session on its database read
+0.017 ns and sign-off +0.156 ns. ``adjust_rc`` scales by the ratio of its factor to the one it applied last, and a
new extraction keeps that factor. The stage extracts twice in one session, so its second extraction came out at
1.27 times nominal capacitance at slow (1.12 / 0.88) and 1.0 times at fast. The repair itself read the first
extraction, which is right, so only the report was wrong. The stage now sets the factor back to 1 after each
extraction and extracts the written database once more at the end, after the antenna rounds (25bff1e). On
release-2's databases the stage then reported +0.017 ns, the same as a fresh session on all four WNS figures, and
a fresh session on sign-off's views read +0.156 ns against sign-off's +0.156 ns. The remaining 0.14 ns between
the flow's figure and sign-off's is the Liberty revision alone. ``check-eco-top`` (``flow/nlec_top/eco_compare.tcl``)
makes both comparisons in ``make signoff``, and ``test-check-eco-top`` sees it fail on a stage report 0.5 ns off.

Run signoff-4
-------------

``make signoff`` of 25bff1e in a fresh clone (11:02 to 13:10 UTC). The partition and the top reached GDS, and
``check-eco-top`` was run afterwards on its databases.

.. list-table::
   :header-rows: 1

   * - figure
     - ``nlec_port`` release-2
     - ``nlec_port`` signoff-4
     - ``nlec_top`` release-2
     - ``nlec_top`` signoff-4
   * - setup at slow, sign-off
     - +0.005 ns
     - +0.242 ns
     - +0.156 ns
     - +0.524 ns
   * - setup at slow, kit's views (final stage)
     - -0.155 ns
     - +0.057 ns
     - +0.017 ns
     - +0.381 ns
   * - hold at fast, sign-off
     - +0.041 ns
     - +0.038 ns
     - +0.088 ns
     - +0.084 ns
   * - hold at fast, kit's views
     - +0.022 ns
     - +0.026 ns
     - +0.048 ns
     - +0.061 ns
   * - cell area
     - 559,178 um2
     - 563,126 um2 (+0.7%)
     - 363,404 um2
     - 367,089 um2 (+1.0%)
   * - power
     - 31.8 mW
     - 31.8 mW (+0.2%)
     - 149.7 mW
     - 150.1 mW (+0.3%)

The ECO stage of signoff-4 reported +0.340 ns at slow before fill, and a fresh session on its database read
+0.340 ns on all four WNS figures; a fresh session on sign-off's views read +0.524 ns against sign-off's +0.524 ns.
Both comparisons passed in ``check-eco-top``, and ``test-check-eco-top`` failed on the altered report, as it must.

The 100 worst endpoints of signoff-4 on the kit's views:

.. code-block:: text

   nlec_port                 endpoints   worst ns  worst endpoint
   configuration readback           12      0.057  cfg_rdata[6]_reg/D
   clock-gate enable                39      0.098  g_lane[1].u_list.g_entry[9].u_gate.u_cell/GATE
   product term                      3      0.211  g_lane[2].u_lane.u_term_lagged.code_j[2]_reg/D
   read-modify-write loop           46      0.373  g_lane[1].u_lane.u_lms.coef_next[12]_reg/D

   nlec_top                  endpoints   worst ns  worst endpoint
   crossing bounds                  27      0.381  u_regs/cross_rdata[30]_reg/D
   scorer                           61      0.421  u_scorer/g_lane[0].u_lane.phase_reg/D
   ports                             1      0.530  scan_out[16]
   product term                     10      0.708  u_scorer/g_lane[0].u_lane.product[11]_reg/D
   clock-gate enable                 1      0.838  u_scorer/g_lane[1].u_lane.u_best_gate.u_cell/GATE

The partition's 100th endpoint moved from +0.330 ns to +0.486 ns, and the top's from +0.696 ns to +0.856 ns.

Three checks failed in signoff-4, and each led to a change before the release run:

- ``record`` at both levels, because the setup figures moved by more than 0.15 ns. ``signoff run --record`` on
  signoff-4's databases wrote the new figures to runs/signoff.csv (6f70571).
- ``electrical`` at the top: two tables' ``A_BM[44]`` pins at 0.623 ns of slew against 0.595 ns at slow, fed by one
  480 um net from an ``sg13g2_buf_1``. The ECO stage's electrical repair passes before its full reroute, which
  lengthens some nets, so it now repairs slew 20% inside the limits (68be009). On signoff-4's final database that
  repair buffered six nets, this one included, and the pins' slew fell to 0.10 ns.
- Flat timing: ``u_port0``'s answer outputs (``cfg_rdata[14]``) read -0.010 ns against their hold budget at fast
  (-0.027 ns on the kit's views, and ``rsp_free`` -0.015 ns there). ``u_port0``'s clock pin stood 0.02 ns before its
  target, because the alignment stopped within one step of the target, and the top's capture registers beside the
  pins leave almost no share. The top now aligns every partition pin to its target or later (16b19b3). ``u_port0``'s
  inputs had at least 0.105 ns of hold share, which covers the one buffer that may come after the target.
