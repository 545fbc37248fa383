# POMBAL-NLEC

POMBAL-NLEC is the nonlinear echo canceller of a four-port long-reach industrial Ethernet field switch, built in
IHP SG13G2 at 133.33 MHz. Each port's line driver leaves second- and third-order echo that the linear canceller
upstream cannot remove. For every symbol (8.33 MBd, 16 core cycles) each port forms a 14-bit replica from 48
active product terms of its last 14 transmit codes and adapts their coefficients by delayed LMS, while a shared
scorer promotes strong terms from the pool of 665. The design is four copies of one hardened port partition
(`nlec_port`) and a shared top (`nlec_top`) with the AHB-Lite register block, the scorer and 16 SRAMs in all.

![routed top](runs/images/nlec_top.png)

The routed top of release 1.0: the four partitions, the strip with the score tables at its east end facing the
channel between their rows, and the east column with the AHB slave and the fuse keep-out at its south end.

## Release 1.0

Release 1.0 is commit 1a6ac56. Run release-1 (`make signoff` from a clean checkout of that commit, with an empty
build folder) gave SIGNOFF PASS for `nlec_port` and `nlec_top`, and `signoff run --release` passed on both
levels' databases of that run. Every own check of `make signoff` passed except flat timing, which misses only on
the partitions' scan ports in `func` (see below). Both levels' final databases and GDS from release-1 are
identical files to those of run signoff-2, so its layout is the one signed off in runs/signoff.csv. The record is
"Release 1.0 (release-1)" among the run records.

## Targets and results

All figures come from run release-1 unless the run column names another.

| target | specification | measured | run |
|---|---|---|---|
| core clock, partition | 7.5 ns at slow with 5% OCV, both modes | setup +0.005 ns, hold +0.068 ns at slow and +0.041 ns at fast (sign-off) | release-1 |
| core clock, top | 7.5 ns at slow | setup +0.183 ns at slow, hold +0.210 ns at slow and +0.077 ns at fast (sign-off) | release-1 |
| flat timing across the hierarchy | both modes closed | setup +0.005 ns at slow, hold met in both modes and corners, shift met; in `func` 22 partition scan ports exceed their port budget by up to 1.019 ns | release-1 |
| replica interval | 16 cycles | 16 | bench workload, CI |
| latency, transmit to replica | 36 cycles or fewer, equal on every port | 30, spread 0 on RTL and on both levels' final netlists | bench workload; check-gates-top in release-1 |
| partition size | about 19,000 cells (ceiling 38,000) | 29,734 cells, 3,246 flops, 3 banks (three lanes) | release-1 |
| top size | about 11,000 cells of its own (ceiling 22,000) | 14,630 logic cells, 15,792 with buffers and ties | release-1 |
| partition utilization | 54% | 56.3% routed | release-1 |
| plain channels | 40 um or less | 39.84 um | release-1 |
| fuse keep-out | no cell, SRAM, signal wire or via | none found by the floorplan check on the routed top | release-1 |
| TopMetal2 spacing (TM2.bR) | 5 um between lines wider than 5 um | 10.000 um at the closest, no violation (own check on the top's GDS) | release-1 |
| bus table | stations, layers and feedthroughs as stated | 308 items passed on the routed top | release-1 |
| DRC and LVS | clean | no DRC marker, LVS clean, at both levels | release-1 |
| static IR drop | 2.0% partition, 1.0% top | partition 0.036% at 31.8 mW; top 0.055% at 149.1 mW | release-1 |
| coverage | 90% of lines and branches | partition 99.1% and 97.6%, top 99.4% and 98.4% | release-1 |
| mutants | 26 of 30, 14 of 20 | partition 30 of 30 and 20 of 20, top 29 of 30 and 18 of 20 | release-1 |

## What is signed off and what is open

Both levels are signed off by the sign-off command at every target. The design is not yet signed off as a whole,
because the project's flat timing across the hierarchy still misses in `func` at slow on the partitions' scan
ports. The top does not register the partition scan pins, and the path from the north scan pins to the
partitions in the west half takes more than the 60% of the period that the partition's constraints leave the top.
In `shift`, the only mode in which these pins carry data, every port meets its budget. Two attempts to close it
are recorded, and signoff/pending holds the row with its figures.

Weaknesses found and left open:

- The flow times with the kit's standard-cell Liberty (revision 0.1.4), while the sign-off command reads the flow
  platform's copy (revision 0.1.3), which is about 2% faster. With the kit's views, the partition's worst path
  (a clock-gate enable in `g_lane[1].u_list`) reads -0.15 ns where sign-off reads +0.005 ns. Flat timing now reads
  the views that sign-off reads.
- The ECO stage's own slack after its full reroute (-0.226 ns) disagrees with a fresh session on the final
  database and with sign-off (+0.183 ns). The cause is not found, and the stage's figure is not taken as a result.
- The drop along the top's TopMetal2 straps is outside the sign-off figure, and the integration notes give it as
  a hand estimate (0.29% when every strap is fed at both die edges).
- The partition's func constraints say in a comment that the top drives the scan pins from its port registers,
  which it does not.

## RTL freeze

The RTL is frozen at c88c7b5. The partition's outline is 1,632.48 x 956.34 um, from 54% utilization of its
synthesized cells and banks, and the die is 3,664.80 x 2,452.68 um. A later RTL change needs a reason from a
report, a review finding or a failing test.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | the self-checking top-level testbench |
| model/ | the bit-exact reference model and its self-test |
| tests/cases/ | directed vectors, generated by tests/cases/gen_cases.py, and the check scripts' bad inputs |
| constraints/ | SDC by level and mode |
| flow/ | Yosys and OpenROAD scripts, one per stage, and the make rules |
| designs/, signoff/ | the design files and sign-off configurations of both levels, with the locked limits |
| doc/ | the plan, the interface specification, the integration notes, the bus table, the design review and the verification plan |
| runs/ | the run table, run records, report excerpts and layout pictures |

## Tools

The project needs the installed `signoff` command (the sign-off), Yosys with read_slang, OpenROAD, KLayout with
its Python module, Verilator, Icarus Verilog, Python 3, jq, and the IHP SG13G2 kit in `$PDK_ROOT` with the OpenROAD flow's platform files in `$FLOW_HOME`.

## Use

| command | what it does |
|---|---|
| `.ci/run` | the landing checks: model self-test and vectors, bench and mutants at both levels, the partition's flow to global placement, the top's placement, the early sign-off runs and the floorplan checks |
| `make port` | the partition from synthesis to placement, with its reports and floorplan check |
| `make port-final` | the partition through clock tree, routing and fill to `build/nlec_port/6_final.gds` |
| `make checks` | the project's own checks: scan shift through every chain, four-state reset, the top's netlist run |
| `make pictures` | the layout pictures in runs/images |
| `signoff run signoff/nlec_port.toml` | the partition's sign-off (`nlec_top.toml` for the top) |
| `make top` | the top from synthesis to placement, on the partition's abstract |
| `make top-final` | the top through clock tree, routing, the routed repair and fill to `build/nlec_top/6_final.gds` |
| `make signoff` | both levels rebuilt to GDS, `signoff run` on each, and the project's own checks, with a summary in `build/signoff/summary.txt` |
| `make port-abstract` | the partition's LEF and one Liberty view per corner |
| `make handoff` | both levels' hand-off views from the final files (GDS, LEF, Liberty and SPEF per corner, netlist, SDC per mode) in `build/handoff`, with a README that marks estimates |
| `make port-budget-table RUN=NAME` | the integration notes' port budget table from the flat timing reports of a run |

The test command is `.ci/run`.
