# POMBAL-NLEC

POMBAL-NLEC is the nonlinear echo canceller of a four-port long-reach industrial Ethernet field switch, built in
IHP SG13G2 at 133.33 MHz. Each port's line driver leaves second- and third-order echo that the linear canceller
upstream cannot remove. For every symbol (8.33 MBd, 16 core cycles) each port forms a 14-bit replica from 48
active product terms of its last 14 transmit codes and adapts their coefficients by delayed LMS, while a shared
scorer promotes strong terms from the pool of 665. The design is four copies of one hardened port partition
(`nlec_port`) and a shared top (`nlec_top`) with the AHB-Lite register block, the scorer and 16 SRAMs in all.

![routed top](runs/images/nlec_top.png)

The routed top of run antenna-top-3: the four partitions, the strip with the score tables at its east end facing the
channel between their rows, and the east column with the AHB slave and the fuse keep-out at its south end.

## Release 1.3, in work

Release 1.3 is one new run of both levels at the clock, outline, die, latency and targets of release 1.2. It adds:

- spare cells in the base layers of both levels (design plan, section "Spare cells"; record "Spare cells in the
  base layers"),
- STATUS bit 2, SATURATED (interface specification, section "Partition registers"),
- a diode beside each input of a partition or a score table and beside each gate that a partition output drives,
  placed again after the routed repair's edits, and the kit's antenna rule judged on each level's GDS with the
  metal inside the blocks counted (`make check-antenna-top`, `make check-antenna-port`),
- a last stage on the routed top (`6_5_fix`) that gives a larger cell of its kind to a gate still over the antenna
  limit and to a cell whose two pins' via cuts the kit's layout extraction joins (design plan, section
  "Floorplan"),
- three repairs of the design as released:

| fault | repair | test that fails before it and passes after it |
|---|---|---|
| an overrun one cycle after an accepted strobe replaced the accepted code in the window | the window takes the code captured with the pass start | bench run `overrun`, in the `corner` entry |
| the AHB slave's state machine took the core reset's asynchronous assertion as data | `rst_n` reaches it only through a two-flop `fclk` synchronizer without reset (`nlec_sync_bypass`) | `make check-reset-crossing`, a timing simulation of the top's netlist with its delays |
| `scan_en` switching was timed in no mode | the shift constraints leave `scan_en` free, with its input delay | `flow/check_scan_enable.tcl`, in CI and the top's floorplan checks |

SATURATED was first made as a metal-only change of the spares (ECO 1) on the partition built at db68cd7, whose RTL
did not hold the bit (record "ECO 1 on the spares, first mapping and routing (eco1-1)"). The new run no longer
needs it, so its patches and tools stay in `eco/` and `flow/eco.mk`, outside the build and CI; `make eco1-src`,
`make eco1-synth` and `make eco1-patch` run at commit 61436a3, where the Makefile includes `flow/eco.mk`.

The new run is repair-1 (record "Three repairs and the new run of both levels (repair-1)"), in which the
partition took eight runs. Its state:

| level | result | run |
|---|---|---|
| `nlec_port`, frozen outline | SIGNOFF PASS (30 checks, run again after the slave's RTL change, which its bench also reads; `record` renewed with `--record`, since the timed endpoints rose by a fifth with `scan_en` timed in `shift`): setup +0.159 ns at slow, hold +0.064 ns, 582,450 um2 of cells, 32.69 mW (2.8% over release 1.2); on the kit's views setup +0.097 ns and hold +0.043 ns at fast | repair-1h |
| `nlec_top` | SIGNOFF PASS (31 checks; `record` renewed with `--record` in the run before, since the cell area rose by 2.5% with the edge diodes): setup +0.389 ns at slow, hold +0.067 ns at fast, port skew 0.262 ns at slow against 0.5, 389,227 um2 of cells (+6.1% over release 1.2), 156.66 mW (+4.3%); on the kit's views setup +0.130 ns and hold +0.057 ns at fast; `check-antenna-top` reports no gate on its GDS | antenna-top-3 |

The partition closed with two steps of its flow: the tree stage takes out the tree builder's surplus delay
buffers ahead of a clock gate whose registers are clocked late, which had delayed the port enable register that
launches the list entries' enable paths, and a stage after detailed routing repairs on the extracted wires at
sign-off's scaling. The top routed once the partition kept its frozen outline. Its spare flops take clock buffers
against their slew, and no spare flop heads a scan chain, since a chain's first flop is a port register. The
slave's view of the core reset is the synchronizer `nlec_sync_bypass`, and the top's routed repair holds
`scan_en`'s partition hold budgets in `shift` with delay cells. Flat timing across the hierarchy on repair-1h and
antenna-top-3 meets every path in both modes at both corners on both view sets, with every partition port within
its budget: setup +0.265 ns at slow, hold +0.064 ns at fast (+0.120 ns and +0.043 ns on the kit's views).
`make signoff` from a clean checkout of 78233e3 (run clean-1) rebuilt both levels bit-identical to repair-1h and
repair-top-11. Its partition LVS failed because that run had HOME unset, under which magic crashes (the Makefile
now sets HOME), its top `record` failed against the figures of that commit, and `check-bus-table` failed on one
stated length, which now follows the top's placement. Run again on those databases at a280bfb, both levels give
SIGNOFF PASS and every own check passes. Release 1.3 is not cut: that needs one whole `make signoff` from a clean
checkout that passes, then the hand-off views and `signoff run --release` on both levels, none of which has run
yet. The partition, rebuilt into an empty build folder with the flow of ca5a624, which the later commits leave
unchanged (run antenna-port-1), gave the same sign-off figures as repair-1h (SIGNOFF PASS, 30 checks) and
`check-antenna-port` reports no gate on its GDS. The top of the current flow on that partition (antenna-top-3,
built at 97b05fc from antenna-top-1's detailed route) places 1,669 edge diodes at global route and 685 more in its
routed repair, and its last stage mended the two faults that antenna-top-2, the same top without that stage, had
left (record "Antenna diodes at the block edges (antenna-1)"). Its own checks on the final databases pass: the
floorplan and scan enable checks, `check-scan-top`, `check-xreset`, `check-gates-top`, `check-bus-table`,
`check-reset-crossing`, `check-eco-top`, each check's bad-input test, and flat timing above.
The figures in the sections below are release 1.2's.

## Release 1.2

Release 1.2 is commit a27b3fa. Run release-4 (`make signoff` from a clean checkout of that commit, with an empty
build folder, the lock folder beside it) gave SIGNOFF PASS for `nlec_port` and `nlec_top`, every own check of
`make signoff` passed, flat timing on both view sets included, and `signoff run --release` passed on both levels'
databases of that run (record "Release 1.2 (release-4)"). Release 1.2 keeps the clock, the outline, the RTL and
the latency of release 1.1 and adds setup margin that holds on the kit's current standard-cell views (record
"Setup margin on the kit's views (kit-1, signoff-4)"), and the top now holds every partition port's hold budget
itself (record "Partition port hold budgets at the top (port-hold-1)"). An earlier cut of release 1.2, commit
16b19b3 (run release-3), left one port 0.008 ns short of its hold budget in flat timing on the kit's views.

| level | check | 1.1 sign-off | 1.1 kit's views | 1.2 sign-off | 1.2 kit's views |
|---|---|---|---|---|---|
| `nlec_port` | setup at slow | +0.005 ns | -0.155 ns | +0.242 ns | +0.057 ns |
| `nlec_port` | hold at fast | +0.041 ns | +0.022 ns | +0.038 ns | +0.026 ns |
| `nlec_top` | setup at slow | +0.156 ns | +0.017 ns | +0.327 ns | +0.195 ns |
| `nlec_top` | hold at fast | +0.088 ns | +0.048 ns | +0.051 ns | +0.008 ns |

Sign-off figures are from release-2 (1.1) and release-4 (1.2). The kit's views are timed by the final stage of
each level (`reports/6_final_kit.txt`): on release-2's databases in run kit-1, on release-4's in that run.

## Earlier releases and runs

Release 1.2 was first cut at commit 16b19b3. Its run release-3 gave SIGNOFF PASS at both levels and passed the
release bars, with the top's setup at +0.456 ns in sign-off and +0.311 ns on the kit's views, but flat timing on
the kit's views found `u_port0`'s `cfg_rdata[14]` 0.008 ns short of its hold budget (record "Release 1.2
(release-3)").

Release 1.1 is commit daf56c7. Run release-2 (`make signoff` from a clean checkout of that commit, with an empty
build folder, the lock folder beside it) gave SIGNOFF PASS for `nlec_port` and `nlec_top`, and every own check of
`make signoff` passed, flat timing across the hierarchy in both modes included. `signoff run --release` passed on
both levels' databases of that run (record "Release 1.1 (release-2)").

Release 1.0 is commit 1a6ac56. Run release-1 (`make signoff` from a clean checkout of that commit, with an empty
build folder) gave SIGNOFF PASS for `nlec_port` and `nlec_top`, and `signoff run --release` passed on both
levels' databases of that run. Every own check passed except flat timing, which missed on the partitions' scan
ports in `func`. The record is "Release 1.0 (release-1)" among the run records.

Commit 0c5bc12 registers each partition's scan inputs and outputs in the top, beside the partition (the RTL
change and its reason are in the record "Scan registers beside the partitions (signoff-3)"). Its run signoff-3
(`make signoff` on the partition's unchanged databases from release-1) gave SIGNOFF PASS for `nlec_port`; the
top passed every check but `record`, because its wire length grew 2.6% against runs/signoff.csv, and passed
with the figures recorded again. Every own check passed, flat timing included.

## Targets and results

These are release 1.2's figures. All come from run release-4 unless the run column names another.

| target | specification | measured | run |
|---|---|---|---|
| core clock, partition | 7.5 ns at slow with 5% OCV, both modes | setup +0.242 ns, hold +0.066 ns at slow and +0.038 ns at fast (sign-off); on the kit's views setup +0.057 ns, hold +0.051 ns and +0.026 ns | release-4 |
| core clock, top | 7.5 ns at slow | setup +0.327 ns at slow, hold +0.272 ns at slow and +0.051 ns at fast (sign-off); on the kit's views setup +0.195 ns, hold +0.230 ns and +0.008 ns | release-4 |
| flat timing across the hierarchy | both modes closed | sign-off's views: setup +0.242 ns at slow, hold +0.066 ns at slow and +0.038 ns at fast, shift met, every partition port within its budget; kit's views: setup +0.098 ns, hold +0.051 ns and +0.029 ns, every partition port within its budget (smallest hold margin +0.025 ns, `u_port1` `scan_in[1]` at fast) | release-4 |
| replica interval | 16 cycles | 16 | bench workload, CI |
| latency, transmit to replica | 36 cycles or fewer, equal on every port | 30, spread 0 on RTL and on both levels' final netlists | bench workload; check-gates-top in release-4 |
| partition size | about 19,000 cells (ceiling 38,000) | 29,734 cells, 3,246 flops, 3 banks (three lanes) | release-4 |
| top size | about 11,000 cells of its own (ceiling 22,000) | 14,662 logic cells, 15,824 with buffers and ties | release-4 |
| partition utilization | 54% | 56.6% routed | release-4 |
| plain channels | 40 um or less | 39.84 um | release-4 |
| fuse keep-out | no cell, SRAM, signal wire or via | none found by the floorplan check on the routed top | release-4 |
| TopMetal2 spacing (TM2.bR) | 5 um between lines wider than 5 um | 10.000 um at the closest, no violation (own check on the top's GDS) | release-4 |
| bus table | stations, layers and feedthroughs as stated | 336 items passed on the routed top | release-4 |
| DRC and LVS | clean | no DRC marker, LVS clean, at both levels | release-4 |
| static IR drop | 2.0% partition, 1.0% top | partition 0.034% at 31.8 mW; top 0.052% at 150.2 mW | release-4 |
| area and power against release 1.1 | within 5% | partition 563,126 um2 (+0.7%) and 31.8 mW (+0.2%); top 366,913 um2 (+1.0%) and 150.2 mW (+0.3%) | release-4 against release-2 |
| coverage | 90% of lines and branches | partition 99.1% and 97.6%, top 99.4% and 98.5% | release-4 |
| mutants | 26 of 30, 14 of 20 | partition 30 of 30 and 20 of 20, top 29 of 30 and 18 of 20 | release-4 |

## What is signed off and what is open

The design as it now stands, with STATUS bit 2 and the three repairs, is signed off by the sign-off command at the
partition (repair-1h, and antenna-port-1 with the same figures) and at the top (antenna-top-3), and flat timing
closes on both (section "Release 1.3, in work"). Both levels' GDS keep the kit's antenna rule with the metal and
gates inside the blocks counted (`check-antenna-port` and `check-antenna-top`: no gate reported). Release 1.2 is
signed off by the sign-off command at both levels at every target (release-4), with setup of at least +0.150 ns at
slow in sign-off and of at least 0 on the kit's views. The ECO stage's own slack agrees with a fresh session on its
database, and a fresh session on sign-off's views agrees with sign-off (`check-eco-top`). The project's flat timing
across the hierarchy closes in both modes at both corners on both view sets, with every partition port within its
budget (release-4). Release 1.2 has no open item. Release 1.3's tb/pending holds only the two `tool:` rows of the
antenna rule on the GDS (below).

The sign-off command does not judge the kit's antenna rule on the GDS at either level: its `antenna` check reads
check_antennas on the routed wires, which sees neither the metal nor the gates inside a partition, a score table or
a bank, and its `drc` leaves antennas aside. tb/pending holds a `tool:` row for each level, and the project's own
check stands in (`make check-antenna-port`, `make check-antenna-top`, both in `make signoff`): the kit's antenna
deck, run on the level's GDS with a driver or a diode protecting a gate only from the metal that joins it, since
the deck as the kit gives it counts a driver that only a higher metal joins. A gate's metal ratio over 200 and up
to 220 stands, as the customer's measurement allows; over 220 it fails, as does any via or diode item.
`make test-check-antenna` (in `.ci/run`) shows it failing a gate on a long wire without a diode.

The hold budget of `u_port0`'s answer outputs on the kit's views, open in the first cut of release 1.2, took
three attempts: signoff-4 read -0.027 ns; aligning every partition clock pin to its target or later (release-3)
read -0.008 ns; the ECO stage now reads the top's share of every partition port and delays a port that is short
of the flow's hold margin on the top's side (port-hold-1, release-4), which gave +0.074 ns.

The scan ports' budget, open in release 1.0, took three attempts: a larger top share (the partition's flow then
failed), the scan pins over the channel (not routed clean), and the scan registers beside the partitions, which
closed it.

Weaknesses found and left open:

- The routed repair's call of the edge diode step added 685 diodes in antenna-top-1 to antenna-top-3, far more than
  its new cells need: legalization moves many of global route's diodes, crowded at the tables' pin edges, more than
  the 12 um reach from their sites, so those nets get a second diode (area and input load, not a fault).
- The list of via cuts that the kit's extraction joins reads the top's own wiring and power grid, not the vias
  inside a partition or a table, so a top via beside a block's own via at its pin is not listed; and the
  partition's flow has no such stage. The partition's DEF of antenna-port-1 has no joined pair, and its LVS passes.

- The ECO stage estimates a port's top share from the partition's abstract. On release-3's top the estimate was
  on the safe side for outputs, and 0.012 ns above flat timing for `u_port1`'s `scan_in[1]`, an input, so the
  stage's 0.05 ns margin leaves +0.025 ns there in flat timing on the kit's views (release-4).
- The ECO stage routes every signal net again from its guides, so a small change moves the top's slack: the
  worst read-back register went from +0.311 ns (release-3) to +0.195 ns (release-4) on the kit's views. The
  top's sign-off setup is +0.327 ns, above its +0.150 ns target.
- The top's hold at fast on the kit's views is +0.008 ns in release-4, at the scan registers beside `u_port2`
  (`partition_scan_in[2]_reg`), where the ECO stage's session read +0.033 ns. The cause was the order in which
  the stage read its constraints and its wires, not the corner count or the constraints; the stage now reads them
  as the kit's report does (run hold-judgement-1, +0.046 ns on release-4's top).
- Sign-off reads the flow platform's standard-cell Liberty (revision 0.1.3), and the flow the kit's current views
  (revision 0.1.4), which are about 2% slower. The final stage of each level therefore times its database on the
  kit's views as well (`reports/6_final_kit.txt`), and flat timing runs on both view sets.
- Repairs in the ECO stage print that nets without estimated parasitics are judged by wire load models, so a net
  that the repair creates is judged without its wire until the stage's next extraction.
- The top's constraints pick the reference register of the port delays (the register at the mean clock arrival)
  when they are read. The stages before the ECO stage read them before any parasitics and sign-off after, so the
  two pick different registers (`u_regs/_912_` against `cfg_rdata[80]_reg` on release-2's top). The ECO stage and
  the kit's report read them after the wires.
- The drop along the top's TopMetal2 straps is outside the sign-off figure, and the integration notes give it as
  a hand estimate (0.29% when every strap is fed at both die edges).
- The scan registers are timed, checked by the floorplan check and shifted by the scan check, but the bench does
  not observe `scan_out`: in RTL the partitions' chains do not exist, so `scan_out[15:0]` is always 0 there.

## RTL freeze

The RTL is frozen at c88c7b5. The partition's outline is 1,632.48 x 956.34 um, from 54% utilization of its
synthesized cells and banks, and the die is 3,664.80 x 2,452.68 um. A later RTL change needs a reason from a
report, a review finding or a failing test. The scan registers of `nlec_scan_stage` followed (0c5bc12), whose
reason is the flat timing report of release-1, and release 1.3 adds STATUS bit 2 and the three repairs above, each
with the test that failed before it.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | the self-checking top-level testbench, and the pending list (locked) |
| model/ | the bit-exact reference model and its self-test |
| tests/cases/ | directed vectors, generated by tests/cases/gen_cases.py, and the check scripts' bad inputs |
| constraints/ | SDC by level and mode |
| flow/ | Yosys and OpenROAD scripts, one per stage, and the make rules |
| designs/, signoff/ | the design files and sign-off configurations of both levels, with the locked limits |
| doc/ | the plan, the interface specification, the integration notes, the bus table, the design review and the verification plan |
| runs/ | the run table, run records, report excerpts and layout pictures |
| eco/ | ECO 1's patches and tools, outside the build (they run at commit 61436a3) |

## Tools

The project needs the installed `signoff` command (the sign-off), Yosys with read_slang, OpenROAD, KLayout with
its Python module, Verilator, Icarus Verilog, Python 3, jq, and the IHP SG13G2 kit in `$PDK_ROOT` with the OpenROAD flow's platform files in `$FLOW_HOME`.

## Use

| command | what it does |
|---|---|
| `.ci/run` | the landing checks: model self-test and vectors, bench and mutants at both levels, the partition's flow to global placement, the top's placement, the early sign-off runs, the floorplan checks, the scan enable check, the GDS antenna check on its test layouts and the list of via cuts that the kit's extraction joins on its test layouts |
| `make port` | the partition from synthesis to placement, with its reports and floorplan check |
| `make port-final` | the partition through clock tree, routing and fill to `build/nlec_port/6_final.gds`, with its timing on the kit's views in `reports/6_final_kit.txt` |
| `make checks` | the project's own checks: scan shift through every chain, four-state reset, the top's netlist run, the core reset's crossing with delays (`check-reset-crossing`) and each check's bad input |
| `make pictures` | the layout pictures in runs/images |
| `signoff run signoff/nlec_port.toml` | the partition's sign-off (`nlec_top.toml` for the top) |
| `make top` | the top from synthesis to placement, on the partition's abstract |
| `make top-final` | the top through clock tree, routing, the routed repair, the last fixes (antenna gates and via cuts that the kit's extraction joins, `reports/6_5_fix.txt`) and fill to `build/nlec_top/6_final.gds`, with its timing on the kit's views in `reports/6_final_kit.txt` |
| `make signoff` | both levels rebuilt to GDS, `signoff run` on each, and the project's own checks, with a summary in `build/signoff/summary.txt` |
| `make port-abstract` | the partition's LEF and one Liberty view per corner |
| `make handoff` | both levels' hand-off views from the final files (GDS, LEF, Liberty and SPEF per corner, netlist, SDC per mode) in `build/handoff`, with a README that marks estimates |
| `make check-antenna-top` | the kit's antenna rule on the top's GDS, metal and gates inside the partitions and score tables included, with the kit's antenna deck changed so that a driver or a diode protects a gate only from the metal that joins it (`check-antenna-port` for the partition, `test-check-antenna` on its test layouts) |
| `make test-close-cuts` | the fix stage's list of via cut pairs that the kit's extraction joins, on its test layouts: two nets' cuts 220 nm apart and a signal cut beside a power array must be listed, the same 290 nm apart must not, and a missing DEF must fail |
| `make check-eco-top` | the ECO stage's figures against a fresh session on its database, and a fresh session on sign-off's views against the top's sign-off |
| `make port-budget-table RUN=NAME` | the integration notes' port budget table from the flat timing reports of a run |
| `eco/match.py --base NETLIST --patched NETLIST NET...` | the base nets with the functions of nets of a patched netlist |
| `eco/route_held.py --def DEF --nets LIST --out DEF --work DIR` | routes only the listed nets, every other net held; `--tapped` joins new pins to nets that keep their wires |

The test command is `.ci/run`.
