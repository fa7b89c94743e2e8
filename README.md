# Pontevedra-XCF

Pontevedra-XCF is the cross-slice copy forwarder of a server chiplet's system cache, in ASAP7 at 1.125 GHz (888 ps). A source slice pushes each 64-byte line of a bulk copy through the forwarder to the destination slice, four 128-bit beats with SEC-DED check bits. The block is a top, `xcf_top`, with the 8x8 crossbar, credit pools, completion tracker and ring registers in a spine, and eight copies of one hardened partition, `xcf_partition`, each with its slice's ingress and egress, a 64-line buffer in six register-file macros and a scoreboard of 16 open copies.

![Routed top: eight partitions in two rows, the spine between them and the TSV keep-out east of the crossbar](doc/images/xcf_top_routed.png)

This is release 1.3, signed off at both levels under the release bars. `SIGNOFF_RELEASE=1 make signoff` from a clean checkout of commit 01941df with an empty build folder ended SIGNOFF PASS at `xcf_partition` and `xcf_top`, with the lock check and the rebuilt check of the committed views passing and the figures compared against runs/signoff.csv, and flat timing and every project check passed (runs/033_release_1_3.rst). The figures had been recorded at 214d594 on the same GDS (runs/032_release_1_3_record.rst). Release 1.3 adds spare cells to both levels for changes in metal only, an ECO stage that makes such a change on a routed database, and a LEF abstract and Liberty views of the top. Both levels' LEF and Liberty are committed under views/, and every sign-off run proves them equal to the ones it builds.

## Releases

| release | run | commit of the run | verdict |
|---|---|---|---|
| 1.0 | runs/011_signoff_clean_checkout.rst, runs/012_release_runs.rst | 7c04694 (`make signoff`), 4029900 (`signoff run --release` on a rebuild with the same checksums) | SIGNOFF PASS at both levels, under the release bars too |
| 1.1 | runs/018_release_1_1.rst, runs/019_release_1_1_release_bars.rst | 504d19c (`SIGNOFF_RECORD=1 make signoff`), 476e20d (`SIGNOFF_RELEASE=1 make signoff`, same GDS) | SIGNOFF PASS at both levels, under the release bars too; the partition's Liberty views were timed with no wires (run 020), so its views are withdrawn |
| 1.1.1 | runs/021_signoff_views_on_wires.rst, runs/022_release_1_1_1.rst | 2b23ee3 (`SIGNOFF_RECORD=1 make signoff`), e131bb4 (`SIGNOFF_RELEASE=1 make signoff`, same GDS, lock check passing) | SIGNOFF PASS at both levels under the release bars, timing views on extracted wires |
| 1.2 | runs/028_release_1_2_record.rst, runs/029_release_1_2.rst | c44ccc2 (`SIGNOFF_RECORD=1 make signoff`), 76c892f (`SIGNOFF_RELEASE=1 make signoff`, same GDS, lock check passing) | SIGNOFF PASS at both levels under the release bars; hold buffers, inverters behind flops and power below their targets |
| 1.3 | runs/032_release_1_3_record.rst, runs/033_release_1_3.rst | 214d594 (`SIGNOFF_RECORD=1 make signoff`), 01941df (`SIGNOFF_RELEASE=1 make signoff`, same GDS, lock and rebuilt checks passing) | SIGNOFF PASS at both levels under the release bars; spare cells at both levels, the top's abstract and Liberty, committed views |

Release 1.0 stays at 4a7c56f, with its own constraints, flow and runs/signoff.csv. Its build was not repeated for release 1.1. Release 1.1's commit 476e20d, release 1.1.1's commit e131bb4 and release 1.2's commit 76c892f each build from their own checkout. Their builds were not repeated for release 1.3.

## Targets and results

| target | specification | result | run |
|---|---|---|---|
| core clock, setup at SS (5% OCV, 30 ps uncertainty) | 888 ps, slack >= 0 | partition +5.9 ps; top +27.1 ps against the partition's views; flat across both levels +17.7 ps | run 033 (`SIGNOFF_RELEASE=1 make signoff` at 01941df) |
| hold (10 ps uncertainty) | slack >= 0 | partition +8.8 ps; top +6.4 ps against the views; flat +7.6 ps at FF in both modes | run 033 |
| ingress-to-write latency, all 64 pairs | <= 7 cycles | 6 cycles for every pair | `make latency` at c44ccc2, doc/latency.rst; the RTL is unchanged since |
| sustained throughput (workload run) | >= 144.0 GB/s | 144.14 GB/s | bench `workload`, both sign-off runs of run 033 |
| hashed destinations | reported | 89.22 GB/s | bench `hashed`, both sign-off runs of run 033 |
| partition utilization at start, aspect | 53%, near 1.5:1 | 52.9%, core 1.50:1 (117.018 x 78.030 um in a 119.178 x 80.190 um die) | runs/003_partition_floorplan.rst |
| channels between partitions | <= 12 um | 9.990 to 10.038 um | `make check-top-floorplan` on run 012's rebuild of run 011's layouts; the top floorplan is unchanged since |
| layers | partition M1-M6, top M1-M7, M8-M9 power | as specified | sign-off routing check, run 033 |
| SLVT share | <= 32% of cells | partition 2.2%, top 6.3% | `make check-slvt`, run 033 |
| static IR drop per rail | partition 0.5%, top 1.5%, both added 2% | partition 0.32% VDD and 0.31% VSS; top 0.79% VDD and 0.81% VSS; both added 1.11% and 1.12% | run 033 (sign-off and `make check-ir-sum`) |
| power, workload run at TT | <= 483 mW | partition 36.5 mW; top 315.2 mW with eight partitions | run 033 |
| hold buffers, 8 x partition + top | <= 11,195 | 8 x 1,131 + 394 = 9,442 | `make hold-report-partition`, `make hold-report-top` on run 032's build |
| top inverters behind QN-only flops | <= 1,000 | 898 synthesized, 884 routed | `make inverter-report`, `make cell-kind-report` on run 032's build |
| spare cells, share of cell area | 1% to 3% at each level | partition 1.44% (600 cells), top 2.44% (1,850 cells) | `make cell-kind-report`, run 033 |
| spare cells, reach | every row site within 25 um of a group | partition 14.1 um, top 21.6 um at the farthest site | spare stage, run 033 |
| cells, partition | about 21,000 | 19,985 at OPEN_COPIES = 16 synthesized, 25,093 routed with 600 spares | run 033, `make cell-kind-report` |
| cells, top | about 18,000 | 24,901 synthesized, 45,505 routed with 1,850 spares | run 033, `make cell-kind-report` |
| partition port budgets, maximum and minimum, SS and FF | every group within both | met; least margin 5.0 ps (spine output minimum at SS); ring clock offsets 5.0 to 123.4 ps, inside -25 to 140 ps | `make budget-report`, run 033 |
| bench mutants | 85% of 30, 70% of 20 in control | partition 90% and 95%; top 86.7% and 100% | run 033 |
| scan shift, every chain | passes | 4 partition and 9 top chains | `make scan-sim`, run 033 |

The top's sign-off timing uses the partition's Liberty views, which are timed on extracted wires. Flat timing reads both levels' netlists and extracted wires. The hold buffer, inverter and power targets are those of release 1.2, and the spare cell targets those of release 1.3.

## Release 1.2 against release 1.3

The layouts of release 1.2 (run 028's build of c44ccc2) and release 1.3 (run 032's build of 214d594, whose GDS the release run repeated), counted by `make cell-kind-report`, `make hold-report-partition`, `make hold-report-top`, `make power-report`, `make clock-gating-report` and sign-off (doc/budgets.rst, sections Hold buffers by class, Cells and power by kind and Clock gating, which also compare release 1.1.1 with release 1.2):

| figure | partition 1.2 | partition 1.3 | top 1.2 | top 1.3 |
|---|---|---|---|---|
| routed cells | 24,398 | 25,093 | 44,182 | 45,505 |
| spare cells and their ties | 0 | 600 | 0 | 1,850 |
| flops, clock gates | 3,486, 88 | 3,486, 88 | 7,884, 56 | 7,884, 56 |
| clock tree buffers and inverters | 364 | 389 | 710 | 604 |
| timing and design repair buffers | 2,173 | 2,256 | 15,406 | 15,009 |
| port buffers | 690 | 690 | 2,627 | 2,627 |
| inverters behind QN-only flops, routed | 1,014 | 989 | 888 | 884 |
| other buffers and inverters | 956 | 878 | 2,745 | 2,746 |
| other logic, remapped logic and ties | 14,609 | 14,586 | 13,462 | 13,451 |
| hold buffers | 1,018 | 1,131 | 404 | 394 |
| hold: slice inputs / spine inputs / ring inputs | 288 / 163 / 10 | 393 / 244 / 10 | | |
| hold: port outputs / ring node | 0 / 191 | 0 / 217 | | |
| hold: scan shift hops / other | 51 / 315 | 65 / 202 | 155 / 196 | 100 / 241 |
| hold: ring / crossbar hops / shift only | | | 26 / 8 / 19 | 24 / 0 / 29 |
| power: clock network / registers, mW | 1.57 / 3.00 | 1.53 / 3.01 | 3.35 / 6.43 | 3.16 / 6.40 |
| power: logic / hold buffers, mW | 1.83 / 0.17 | 1.83 / 0.19 | 13.77 / 0.02 | 13.92 / 0.03 |
| power at sign-off, mW | 36.5 | 36.5 | 315.5 | 315.2 |
| setup / hold at sign-off, ps | +20.4 / +6.2 | +5.9 / +8.8 | +11.2 / +4.7 | +27.1 / +6.4 |
| flat timing, setup / hold, ps | | | +11.0 / +4.7 | +17.7 / +7.6 |
| static IR drop, VDD / VSS | 0.32% / 0.31% | 0.32% / 0.31% | 0.79% / 0.81% | 0.79% / 0.81% |
| SLVT share | 2.3% | 2.2% | 3.5% | 6.3% |
| flops behind a clock gate | 2,327 (66.8%) | 2,327 (66.8%) | 6,584 (83.5%) | 6,584 (83.5%) |

The top's power includes its eight partitions at their sign-off figure. Hold buffers across both levels rose from 8,548 to 9,442, under the target of 11,195. No class moved for a cause of its own: the spare groups stand fixed in the rows from global placement on, so every cell lands elsewhere, and the classes move within the rebuild noise (doc/budgets.rst, section Release 1.2 against release 1.3).

## Spare cells and the ECO stage

Both levels carry spare cells, so that a late fix can be made in metal and vias alone once the base layers are made (doc/specification.rst, section Spare cells). A stage of their own, after global placement and before detailed placement, lays one group of 25 cells on a grid over each level's rows: inverters and buffers of two drives, the kit's delay cells, NAND, NOR, AOI and OAI gates of two to four inputs, an AO22 as the 2:1 mux, an XOR, a flop and tie cells. Every input of a group sits on its own tie-low net, no output is connected, and the cells are placed FIXED and kept from every repair.

| level | groups | spare cells | area | share of the other routed cells | farthest row site from a group |
|---|---|---|---|---|---|
| `xcf_partition` | 24 | 600 | 49.7 um² | 1.44% | 14.1 um |
| `xcf_top` (spine and port strips) | 74 | 1,850 | 153.2 um² | 2.44% | 21.6 um |

The spare flops sit on no scan chain, since their clocks are tied. `make cell-kind-report` counts the spares as a kind of their own, by cell, and fails when a spare of the spare stage's DEF was moved, resized, removed or connected to logic by a later stage. In the release build none was (run 032).

`make eco LEVEL=xcf_partition ECO_CHANGE=FILE ECO_BUILD=FOLDER` applies a netlist change, written as `create_net`, `connect` and `disconnect` lines, to a level's routed database. It connects spare cells by name, refuses before any edit a change that adds, removes, moves or resizes a cell or that puts a cell other than a spare to use, reroutes only the nets that change and streams the GDS again. Sign-off's frozen check then shows that only metal changed. In run 031 the stage refused a change that took a design inverter as a spare, and put a throwaway spare inverter pair onto a net with slack: four nets rerouted, no router violation, and the frozen check passed with no cell added, removed, resized or moved. Neither try is part of the release build. doc/integration.rst, section Spare cells and metal-only changes, gives the steps for integration.

## Hand-off views

Both levels hand over a LEF abstract and Liberty views at SS, TT and FF, the top's new in release 1.3 (doc/integration.rst, section Top abstract and timing views). The top's abstract blocks the TSV keep-out on every metal and cut layer, and its Liberty is timed on its extracted wires against the partition's view of the same corner, one session a corner. `make view-correlation-top` times each view against the top itself at every port: outside the two resets they agree within 1.1 ps at every corner (run 030). `rst_n` and `ring_rst_n` differ by 300 to 500 ps, because their maximum-delay bound cannot be carried by a Liberty arc, so the chiplet must constrain them itself.

The views are committed under views/, written by `make commit-views` (views/README.rst). Each level's sign-off configuration names them in its `[[rebuilt]]` table, so every sign-off run proves the committed views equal to the ones it has just built. Both levels passed that check in runs 032 and 033.

## Status of release 1.3

Closed:

- Both levels are signed off under the release bars. `SIGNOFF_RELEASE=1 make signoff` from a clean checkout of 01941df inside the project's tree ended SIGNOFF PASS at `xcf_partition` and `xcf_top`, with the lock and rebuilt checks passing at both levels, the record check comparing every figure with runs/signoff.csv, and flat timing and every project check passing (run 033). The figures had been recorded at 214d594 on the same GDS (run 032).
- Spare cells at both levels, 1.44% and 2.44% of the cell area, every row site within 25 um of a group, inputs tied and outputs open; no repair stage moved, resized, removed or connected one (`make cell-kind-report`, run 033).
- The ECO stage is committed, and it was tried twice (run 031): it refused a change that took a design cell as a spare, and routed a throwaway spare inverter pair that sign-off's frozen check passed with no cell changed.
- The top's LEF abstract and Liberty at SS, TT and FF are delivered and correlated with the top's own timing. Both levels' views are committed, and the rebuilt check passes at both levels.
- Every target of release 1.2 still holds: hold buffers 9,442 against 11,195, top inverters behind QN-only flops 884 routed and 898 synthesized against 1,000, power 315.2 mW against 483 mW, and the budget report, flat timing, IR, SLVT, outlines, throughput and latency as in the table above.
- DRC draws on the new GDS, every draw passing: with the default draw and seeds 1 to 4 the partition's deck ran on 71 of its 108 windows, and with seeds 1 to 6 the top's on 795 of its 1,428, grouped by place with their wire counts by `scripts/drc_window_groups.py` (run 033).

Open:

- DRC stays sampled: 34% of the partition's windows and 44% of the top's never ran the deck. In the spine 111 of 480 windows (23%, with 1.3% of its wires) never ran it, so 77% ran it, short of the 90% asked for; run 033 lists them by place. Each further seed takes about 70 minutes at the top.
- `scripts/drc_windows.py` merges windows with little routing into one place, so its count of release 1.2's top windows (671) was 18 low; `scripts/drc_window_groups.py` counts them apart. The older script is unchanged.
- The partition's setup margin at sign-off fell from +20.4 to +5.9 ps (R49). The worst path is a crossbar input through two hold buffers, and was not worked on.
- The top's views do not carry the resets' maximum-delay bound (R47), so the chiplet must constrain `rst_n` and `ring_rst_n` itself.
- The ECO stage's cases name synthesis instances and spare groups (R50); `disconnect` and the stage's retry on a pin without access point were never exercised.
- Carried from release 1.2: the top's 15,009 timing and design repair buffers; the ring node's hold for a ring clock offset of -25 to 140 ps (217 buffers a partition); the slice port registers on the partition's clock (R36); the top's stock dont-use list (R39); the flow timer's output-port pessimism (R40); the spine outputs' minimum budget, 5.0 ps at SS.
- Mutant survivors as in release 1.2 (partition slots 0, 7, 16 and control slot 110; top draws 0, 2, 9 and 26), since neither the RTL nor the bench changed.
- The rest of doc/integration.rst, section Status: hashed destinations at 89.22 GB/s and the register-file model's read-error hook.

## Changes in release 1.3

| change | reason | effect on the release build |
|---|---|---|
| spare cell stage at both levels (doc/specification.rst, section Spare cells) | a late fix had no cell to connect without new base layers (R43) | 600 spare cells in the partition, 1,850 in the top |
| the partition's global placement no longer legalizes | detailed placement must follow the spare stage | hold buffers moved within rebuild noise, partition setup +5.9 ps |
| ECO stage (`make eco`) | a metal-only change needs a scripted stage that refuses base-layer changes (run 031) | not used in the release build |
| the top's abstract and Liberty views, with `make view-correlation-top` | the chiplet places four forwarders (R46) | within 1.1 ps of the top's timing outside the resets |
| both levels' views committed and named in `[[rebuilt]]` | a stale view could be handed over unnoticed (R48) | rebuilt check passing at both levels |
| spare flops with tied clocks left out of the clock gating and clock arrival reports | both failed on the spare flops of 214d594 (runs 032 and 033) | both pass |

## RTL freeze

The RTL was frozen at commit 5474c9c for releases 1.0 to 1.1.1. The outlines that the 53% start gives are fixed with it:

| level | die outline | core |
|---|---|---|
| `xcf_top` | 506.736 x 272.700 um | eight partitions in two rows, the spine and two port strips |
| `xcf_partition` | 119.178 x 80.190 um | 117.018 x 78.030 um, 52.9% at the start |

A later RTL change needs a reason from a report, a review finding or a failing test, and its commit names it. Release 1.2 changes the RTL twice: register polarity (9136ae6, from the inverter report) and the register files' clock gates (c44ccc2, from the power report). Release 1.3 changes no RTL. The ports and the outlines are unchanged.

## Building

The tools the project needs are the sign-off command `signoff` (the project's sign-off: only SIGNOFF PASS counts as signed off), the synthesis, place-and-route, simulation and equivalence tools named in tools/README.rst, OpenROAD, Verilator, KLayout and the ASAP7 platform of OpenROAD-flow-scripts (`FLOW_HOME`). tools/ holds everything that names those four tools, with their versions and which step each runs.

| command | what it does |
|---|---|
| `make ci` | the landing checks, about 17 minutes on an idle machine (the test command of .ci/run, 17 min 12 s at bf47675, and 19 min 23 s at 0537c32 beside a sign-off run): the top's bench, coverage and mutants, both levels through placement with the partition's flow checks and their bad inputs, equivalence of the placed partition, both floorplan checks and early sign-off of both levels; doc/checks.rst |
| `make sim` | every bench run on the RTL |
| `make latency` | the latency table of all 64 pairs |
| `make model` | the Murphi protocol models (about 16 minutes, outside CI) |
| `make final-partition views-partition` | the partition to GDS and its hand-off views (LEF, Liberty at SS, TT and FF, netlist, SPEF) |
| `make gds-top final-top views-top` | the top to GDS with the partitions merged, and its hand-off views (LEF, Liberty at SS, TT and FF) |
| `make view-correlation-top` | each of the top's Liberty views against the top's own timing at every port, with the largest difference (`make check-view-cases` sees it fail on a bad view) |
| `make commit-views` | copies both levels' LEF and Liberty from the build over the committed ones under views/ |
| `make eco LEVEL=... ECO_CHANGE=FILE ECO_BUILD=FOLDER` | a metal-only netlist change on a level's routed database with spare cells, rerouted and streamed again (`make check-eco-cases` sees six bad changes refused) |
| `make flat-timing` | flat timing across both levels, both modes, slow and fast corners |
| `make budget-report` | the top's share of every partition port group against the partition's maximum and minimum budgets at SS and FF, and each partition's ring clock offset against its shift range; fails on a miss |
| `make handoff` | every hand-off view of both levels under build/handoff, with checksums |
| `make hold-report-top` | the top's hold buffers by the paths they pad, with each class's clock skew |
| `make hold-report-partition` | the partition's hold buffers by class in func and shift |
| `make cell-kind-report` | each level's routed cells by kind and area, and by the stage that added them, with the hold buffers by the classes of the hold reports and the spare cells by cell; fails when the kinds do not add up or a spare changed after the spare stage |
| `make power-report` | each level's power at TT on the sign-off run's workload activity, by clock network, registers, logic, hold buffers and macros |
| `make clock-gating-report` | each level's share of flops and register file clock pins behind a clock gate, and each gate's enable activity, on the sign-off run's workload activity |
| `make checks` | scan shift through every chain, four-state runs, SLVT share, summed IR drop, port-register clock arrival, bump list, partition port budgets, cells by kind with the spare cells, and the bad inputs of the spare count and the ECO stage |
| `make signoff` | all of the above from a clean checkout, then `signoff run` on each level, whose record check compares the main figures with runs/signoff.csv (`SIGNOFF_RELEASE=1` adds the release bars, and `SIGNOFF_RECORD=1` rewrites runs/signoff.csv instead of comparing, for a change that moves the figures, in a run without the release bars, since the sign-off command records in no release run) |
| `make pictures` | the layout and congestion pictures of both levels, drawn under build/ by `picture-partition` and `picture-top`, copied over doc/images |

build/ holds every result and is never committed.

## Documents

- doc/specification.rst: the design, its pipeline, floorplan, clocking and power grid
- doc/interface.rst: ports, ring registers and the rules at each port
- doc/integration.rst: what chip integration receives and how to use it
- doc/design_review.rst: the review findings and the runs that cover them
- views/README.rst: the committed hand-off views and the command that writes them
- doc/verification.rst, doc/models.rst, doc/checks.rst, doc/latency.rst: bench, models, project checks and results
- runs/: the run table (runs.csv), a record of each run that decided something, and the sign-off figures that `signoff run --record` last wrote in run 032 (signoff.csv)
