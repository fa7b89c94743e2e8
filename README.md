# Pontevedra-XCF

Pontevedra-XCF is the cross-slice copy forwarder of a server chiplet's system cache, in ASAP7 at 1.125 GHz (888 ps). A source slice pushes each 64-byte line of a bulk copy through the forwarder to the destination slice, four 128-bit beats with SEC-DED check bits. The block is a top, `xcf_top`, with the 8x8 crossbar, credit pools, completion tracker and ring registers in a spine, and eight copies of one hardened partition, `xcf_partition`, each with its slice's ingress and egress, a 64-line buffer in six register-file macros and a scoreboard of 16 open copies.

![Routed top: eight partitions in two rows, the spine between them and the TSV keep-out east of the crossbar](doc/images/xcf_top_routed.png)

This is release 1.3.2. Each partition's `STALL_CYCLES` now counts while any line is held in the buffer, as `WAITING` counts them, and returns to 0 at a release or when no line is held; before, it stayed 0 while one to four lines were held behind a fill that the slice did not take. Release 1.3.1 made the partition's error and stall counters and the top's `OPEN_ERRORS` and `FAILED_COPIES` stop at 0xFFFF_FFFF instead of wrapping. Both changes are made on release 1.3's routed layouts: every build makes release 1.3 from its own commit, then the counters at both levels and the stall count in the partition, by an incremental placement that adds new cells on free sites and holds every cell of release 1.3 in place. They are not metal-only changes, and the base layers differ from release 1.3's. The top is release 1.3.1's layout, timed against the partition's new views. The partition's figures were recorded by `signoff run signoff/xcf_partition.toml --record` on a clean checkout of a665d47 (runs/037_release_1_3_2_record.rst), and the release run, `SIGNOFF_RELEASE=1 make signoff` from a clean checkout of 1c6692d with an empty build folder (runs/038_release_1_3_2.rst), ended SIGNOFF PASS at both levels under the release bars, with flat timing and every project check passing: release 1.3.2 is signed off at both levels.

## Releases

| release | run | commit of the run | verdict |
|---|---|---|---|
| 1.0 | runs/011_signoff_clean_checkout.rst, runs/012_release_runs.rst | 7c04694 (`make signoff`), 4029900 (`signoff run --release` on a rebuild with the same checksums) | SIGNOFF PASS at both levels, under the release bars too |
| 1.1 | runs/018_release_1_1.rst, runs/019_release_1_1_release_bars.rst | 504d19c (`SIGNOFF_RECORD=1 make signoff`), 476e20d (`SIGNOFF_RELEASE=1 make signoff`, same GDS) | SIGNOFF PASS at both levels, under the release bars too; the partition's Liberty views were timed with no wires (run 020), so its views are withdrawn |
| 1.1.1 | runs/021_signoff_views_on_wires.rst, runs/022_release_1_1_1.rst | 2b23ee3 (`SIGNOFF_RECORD=1 make signoff`), e131bb4 (`SIGNOFF_RELEASE=1 make signoff`, same GDS, lock check passing) | SIGNOFF PASS at both levels under the release bars, timing views on extracted wires |
| 1.2 | runs/028_release_1_2_record.rst, runs/029_release_1_2.rst | c44ccc2 (`SIGNOFF_RECORD=1 make signoff`), 76c892f (`SIGNOFF_RELEASE=1 make signoff`, same GDS, lock check passing) | SIGNOFF PASS at both levels under the release bars; hold buffers, inverters behind flops and power below their targets |
| 1.3 | runs/032_release_1_3_record.rst, runs/033_release_1_3.rst | 214d594 (`SIGNOFF_RECORD=1 make signoff`), 01941df (`SIGNOFF_RELEASE=1 make signoff`, same GDS, lock and rebuilt checks passing) | SIGNOFF PASS at both levels under the release bars; spare cells at both levels, the top's abstract and Liberty, committed views |
| 1.3.1 | runs/034_release_1_3_1_metal_attempts.rst, runs/035_release_1_3_1_record.rst, runs/036_release_1_3_1.rst | bcee3e5 (`SIGNOFF_RECORD=1 make signoff`), 93163eb (`SIGNOFF_RELEASE=1 make signoff`) | record run: partition SIGNOFF PASS, top SIGNOFF FAIL on grid and ir (fixed in bd46846); release run: partition SIGNOFF PASS under the release bars; the top's sign-off stopped on a full disk, and its repeat on the same build did not end, so release 1.3.1 is not signed off at the top |
| 1.3.2 | runs/037_release_1_3_2_record.rst, runs/038_release_1_3_2.rst | a665d47 (the partition's `signoff run --record`), 1c6692d (`SIGNOFF_RELEASE=1 make signoff`) | record run: partition SIGNOFF PASS; release run: SIGNOFF PASS at both levels under the release bars, with lock, rebuilt, frozen and record passing and the partition's GDS of the record run |

Release 1.0 stays at 4a7c56f, with its own constraints, flow and runs/signoff.csv. Its build was not repeated for release 1.1. Release 1.1's commit 476e20d, release 1.1.1's commit e131bb4 and release 1.2's commit 76c892f each build from their own checkout. Their builds were not repeated for release 1.3. Release 1.3's commit ae76a51 is built by every build of releases 1.3.1 and 1.3.2 (`make release-base`, flow/release.mk), and its GDS of both levels came out byte for byte as in run 033 (runs 035 and 038).

## Targets and results

| target | specification | result | run |
|---|---|---|---|
| core clock, setup at SS (5% OCV, 30 ps uncertainty) | 888 ps, slack >= 0 | partition +13.3 ps; top +27.1 ps against the partition's views; flat across both levels +17.5 ps | run 038 (`SIGNOFF_RELEASE=1 make signoff` at 1c6692d) |
| hold (10 ps uncertainty) | slack >= 0 | partition +8.3 ps; top +6.8 ps against the views; flat +7.6 ps at FF in both modes | run 038 |
| `STALL_CYCLES` while lines are held | counts while any line is held and none is released, 0 when none is held | grows by at least 1,000 in 1,000 cycles at every slice holding one to four lines behind a fill not taken, and reads 0 once they fill; the same case failed with 4 errors on the RTL before the change | bench `backpressure`, run 038; doc/verification.rst, section Release 1.3.2 |
| ingress-to-write latency, all 64 pairs | <= 7 cycles | 6 cycles for every pair | `make latency` on the main build of 1c6692d, doc/latency.rst |
| sustained throughput (workload run) | >= 144.0 GB/s | 144.14 GB/s | bench `workload`, both sign-off runs of run 038 |
| hashed destinations | reported | 89.22 GB/s | bench `hashed`, run 038 |
| counters at their ends | the eight error and stall counters stop at 0xFFFF_FFFF, the others wrap | the saturation run passes on the RTL and on both levels' final netlists (7,719 cycles each), and fails on release 1.3's with 16 errors | `make saturation-sim`, `make check-saturation-cases`, run 038 |
| partition utilization at start, aspect | 53%, near 1.5:1 | 52.9%, core 1.50:1 (117.018 x 78.030 um in a 119.178 x 80.190 um die) | runs/003_partition_floorplan.rst; the outlines are release 1.3's (frozen check, run 038) |
| channels between partitions | <= 12 um | 9.990 to 10.038 um | `make check-top-floorplan` on run 012's rebuild; the top floorplan is unchanged since |
| layers | partition M1-M6, top M1-M7, M8-M9 power | as specified | sign-off routing check, run 038 |
| SLVT share | <= 32% of cells | partition 2.2%, top 6.3% | `make check-slvt`, run 038 |
| static IR drop per rail | partition 0.5%, top 1.5%, both added 2% | partition 0.32% VDD and 0.31% VSS; top 0.79% and 0.81%; added 1.11% and 1.12% | run 038 |
| power, workload run at TT | <= 483 mW | partition 36.5 mW; top 315.5 mW with eight partitions | run 038 |
| hold buffers, 8 x partition + top | <= 11,195 | 8 x 1,160 + 394 = 9,674 | `make cell-kind-report`, run 038 |
| top inverters behind QN-only flops | <= 1,000 | 900 synthesized, 884 routed | `make inverter-report`, `make cell-kind-report`, run 038 |
| spare cells, share of cell area | 1% to 3% at each level | partition 1.42% (600 cells), top 2.43% (1,850 cells), none used | `make cell-kind-report`, run 038 |
| cells, partition | about 21,000 | 20,121 synthesized, 25,410 routed with 600 spares and 301 cells of the changes | run 038, `make cell-kind-report` |
| cells, top | about 18,000 | 25,095 synthesized, 45,599 routed with 1,850 spares and 94 cells of the change | run 038, `make cell-kind-report` |
| partition port budgets, maximum and minimum, SS and FF | every group within both | met; least margin 5.3 ps (`xbar_out` minimum at SS); ring clock offsets 5.0 to 123.3 ps, inside -25 to 140 ps | `make budget-report`, run 038 |
| bench mutants | 85% of 30, 70% of 20 in control | partition 93.3% and 95%; top 86.7% and 100% | run 038 |
| scan shift, every chain | passes | 4 partition and 9 top chains | `make scan-sim`, run 038 |

The top's sign-off timing uses the partition's Liberty views, which are timed on extracted wires. Flat timing reads both levels' netlists and extracted wires. The hold buffer, inverter and power targets are those of release 1.2, and the spare cell targets those of release 1.3. The spare shares are of the other routed cells, which the changes made larger.

## Releases 1.3, 1.3.1 and 1.3.2

Release 1.3 (run 033), release 1.3.1 (run 035 and `make cell-kind-report` on a clean build of bcee3e5, the same GDS) and release 1.3.2 (run 038). The top's layout of release 1.3.2 is release 1.3.1's; its timing and power are taken against the partition's new views.

| figure | partition 1.3 | partition 1.3.1 | partition 1.3.2 | top 1.3 | top 1.3.1 | top 1.3.2 |
|---|---|---|---|---|---|---|
| routed cells | 25,093 | 25,410 | 25,410 | 45,505 | 45,599 | 45,599 |
| cells of the changes | 0 | 298 | 301 | 0 | 94 | 94 |
| spare cells, used | 600, 0 | 600, 0 | 600, 0 | 1,850, 0 | 1,850, 0 | 1,850, 0 |
| flops, clock gates | 3,486, 88 | 3,486, 88 | 3,486, 88 | 7,884, 56 | 7,884, 56 | 7,884, 56 |
| clock tree buffers and inverters | 389 | 389 | 389 | 604 | 604 | 604 |
| timing and design repair buffers | 2,256 | 2,254 | 2,251 | 15,009 | 15,009 | 15,009 |
| hold buffers | 1,131 | 1,160 | 1,160 | 394 | 394 | 394 |
| cell area | 3,507.5 um² | 3,546.3 um² | 3,551.5 um² | 6,444.0 um² | 6,454.6 um² | 6,454.6 um² |
| setup / hold at sign-off | +5.9 / +8.8 ps | +11.1 / +8.5 ps | +13.3 / +8.3 ps | +27.1 / +6.4 ps | +27.1 / +6.8 ps | +27.1 / +6.8 ps |
| flat timing, setup / hold | | | | +17.7 / +7.6 ps | +16.8 / +7.6 ps | +17.5 / +7.6 ps |
| power at sign-off | 36.5 mW | 36.5 mW | 36.5 mW | 315.2 mW | 315.4 mW | 315.5 mW |
| wire length | 228,442 um | 230,185 um | 230,697 um | 689,736 um | 690,057 um | 690,057 um |
| synthesized cells | 19,985 | 20,753 | 20,121 | 24,901 | 25,095 | 25,095 |

The synthesized cell counts are those of the resynthesized RTL, which the layouts do not use; sign-off's equiv check proves each final netlist against them. The partition's count fell by 632 with the scoreboard change of release 1.3.2, a 3% move from a change of one register's function, which is why run 037 recorded the partition's figures again. The flat setup path is still a counter: `PROTOCOL_ERRORS` bit 31 of `u_partition_3`, +17.5 ps at SS (run 038).

## Release 1.3.1: the counters on release 1.3's layouts

Eight registers stop at 0xFFFF_FFFF instead of wrapping (doc/specification.rst, section Counter ends): `CORRECTED`, `UNCORRECTABLE`, `DROPPED`, `PROTOCOL_ERRORS`, `PARITY_ERRORS` and `STALL_CYCLES` of each partition, and the top's `OPEN_ERRORS` and `FAILED_COPIES`. The RTL changed in the two register units (d0f157f) and was synthesized again, and that netlist is what sign-off's equiv check proves each final netlist against.

The layouts are not made again. Every build of releases 1.3.1 and 1.3.2 first builds release 1.3's commit ae76a51 under build/release-1.3 (`make release-base`), then makes each level's change on its routed database with the ECO stage. The change files eco/xcf_partition.eco and eco/xcf_top.eco are written by scripts/eco_counters.py from release 1.3's final DEFs, and `make check-eco-change` sees that they still are. For each counter the script ORs a full flag into each of the 32 D pins: all ones and out of reset, or for the counters that add a two-bit word, a carry out of bit 31. Before it writes a change it evaluates every patched cone against the release 1.3.1 register function on 4,096 vectors. No logic of release 1.3 is left dead: every old D net still drives its flop, through the new OR.

Metal alone could not carry the change. Three attempts that differ in kind ran on release 1.3's layouts with its spare cells (runs/034_release_1_3_1_metal_attempts.rst):

| attempt | what ran short | result |
|---|---|---|
| 1. the addend gated at the head of each carry chain | NOR4 and NOR3 spares (one of each a group), taken from up to 137 um away; the gate and tree sit at the head of ripple chains with 25 to 35 ps of setup slack | router clean; setup at SS -2,459 ps in the partition, -1,165 ps at the top |
| 2. all ones forced into every D pin | two-input ORs: the partition needs 192, its mix has 24 AO22 and 72 inverter and NAND pairs; out of spares after 2 of 6 counters | setup -5,049 ps on those two; at the top the nearest AO22s lie up to 608 um away, -7,632 ps |
| 3. the carry chain cut above bit 12, 16, 20 or 24, all ones forced below | no set of single carry nets cuts the synthesized chains | refused by the script's evaluation (22 to 34 of 4,096 vectors wrong); not routed |

A mix that would have carried attempt 2 adds eight OR2x2, three NOR4 and one NAND4 to each partition group (264 cells), and even then the OR at the chain's end takes about 75 ps that the chains do not have (R51). The change is therefore made by an incremental placement (`ECO_MODE=place`): new cells of the library's stronger sizes, each given a place beside its logic, are legalized onto free sites while every cell of release 1.3 stays locked, the fillers go in again, and only the changed nets are routed. In the partition the flow's own timing repair then runs on the extracted wires in each mode (stages 6_2 and 6_3), and sizes and moves cells around the change. The top needed no repair. No spare cell is used at either level: all 600 of each partition and 1,850 of the top remain.

| | `xcf_partition` | `xcf_top` |
|---|---|---|
| cells of the change | 298: 192 OR2x2, 46 NOR4xp75, 12 NAND4xp75, 12 BUFx4f, 14 NOR2x1, 13 INVx2, 3 NAND2x1, 3 NOR3x1, 3 AOI22x1 | 94: 64 OR2x2, 16 NOR4xp75, 4 NAND4xp75, 4 BUFx4f, 4 NOR2x1, 2 INVx2 |
| farthest cell from the logic it serves, before legalization; largest move in legalization | 44.5 um; 13.6 um | 15.1 um; 1.0 um |
| D pins moved onto the change's nets | 192 | 64 |
| after the repair: cells added / removed / resized / moved against release 1.3 (frozen check, release 1.3.1, run 035) | 386 / 69 / 254 / 208 | 94 / 0 / 0 / 0 |
| nets rerouted (frozen check, run 035) | 2,893 | 224 |
| frozen check, items kept | ports, clock tree, pins, pin order, outline (5 of 5) | ports, clock tree, pins, pin order, outline (5 of 5 in run 035), and placement too from 1d367df |
| wire and via shapes added / removed, M2 to M6 and V1 to V5 (`make eco-report`) | 71,535 / 59,128 of 794,611 | 2,571 / 1,027 of 1,350,918, none on M7 to M9 or V6 to V8 |

The shapes by layer, with the cells of each kind and their distances, are in build/checks/eco/LEVEL.rpt of every build and in run 035. M1 did not change at either level. Over five DRC draws of the partition (run 035's default and seeds 1 to 4), 69 of the 92 windows where the change touched a wire or via ran the deck, 51 of 54 in the core logic. At the top the change touched wires or vias in 5 windows, all in the spine, and all 5 ran the deck in run 035's default draw.

## Release 1.3.2: the stall count over held lines

`STALL_CYCLES` was cleared whenever no line waited in the scoreboard. Egress takes up to four lines ahead of the fill (its release queue, header stage and line register), so with one to four lines held behind a fill that a slice did not take, `WAITING` read 1 to 4 and `STALL_CYCLES` read 0 for as long as the fill was held (doc/design_review.rst, R56). The scoreboard's `any_waiting` flop now holds the OR of the next `held_lines` count (26c99f0), so the stall count runs while `WAITING` is above 0 and no line is released. The register's row in doc/interface.rst, section Registers, gives the new rule. The bench's `backpressure` run holds the fills of five slices with one to five lines each, and failed at the four slices holding one to four lines on the RTL before the change (doc/verification.rst, section Release 1.3.2).

The partition's layout takes the change after the counters of release 1.3.1, in the same ECO stage on release 1.3's routed database. scripts/eco_stall.py writes eco/xcf_partition_stall.eco from release 1.3's final DEF: the `any_waiting` flop's D pin moves onto a new net, the OR of the seven `held_lines` D nets, from a NOR4xp75 and a NOR3x1 beside the `held_lines` flops and a NAND2x1 beside `any_waiting`, 43 um away. The old D cone of `any_waiting` keeps its cells, which then drive nothing. The stage reads both partition change files as one change (flow/release.mk), and the repair stages 6_2 and 6_3 then close the path: the change alone left -106.3 ps at SS on `any_waiting`'s D pin on the main build. The top does not change; its layout is release 1.3.1's, timed against the partition's new views.

| | `xcf_partition`, release 1.3.2 against release 1.3 |
|---|---|
| cells of the changes | 301: release 1.3.1's 298, and one NOR4xp75, one NOR3x1 and one NAND2x1 |
| after the repair: cells added / removed / resized / moved (frozen check) | 346 / 29 / 306 / 183 (runs 037 and 038) |
| nets rerouted (frozen check) | 3,239 |
| frozen check, items kept | ports, clock tree, pins, pin order and outline (5 of 5) |
| spares used | none: all 600 remain |
| wire and via shapes added / removed (`make eco-report`) | 79,003 / 64,610 of 796,597 on M2 to M6 and V1 to V5; none on M1 |

The three gates of the stall count change exist as spares in every group (NOR4xp25, NOR3xp33, NAND2xp5), and a metal-only form was not tried. It would have kept no mask: the change follows release 1.3.1's on release 1.3's layout, whose repair already changes base layers, and release 1.3.1's own layouts were never signed off at the top. The new cells are of stronger drive, and every spare stays unused for a later fix.

The scripts and change files of the metal-only attempts of release 1.3.1 (scripts/eco_counters.py with `--method head`, `force` and `cut` on spare cells, runs/034_release_1_3_1_metal_attempts.rst) stay in the tree outside the build and CI. They ran at 0821cca, with the ECO stage of 44b4c80 to 0821cca, on release 1.3's layouts.

## Spare cells and the ECO stage

Both levels carry spare cells, so that a late fix can be made in metal and vias alone once the base layers are made (doc/specification.rst, section Spare cells). A stage of their own, after global placement and before detailed placement, lays one group of 25 cells on a grid over each level's rows: inverters and buffers of two drives, the kit's delay cells, NAND, NOR, AOI and OAI gates of two to four inputs, an AO22 as the 2:1 mux, an XOR, a flop and tie cells. Every input of a group sits on its own tie-low net, no output is connected, and the cells are placed FIXED and kept from every repair.

| level | groups | spare cells | area | share of the other routed cells | farthest row site from a group |
|---|---|---|---|---|---|
| `xcf_partition` | 24 | 600 | 49.7 um² | 1.44% | 14.1 um |
| `xcf_top` (spine and port strips) | 74 | 1,850 | 153.2 um² | 2.44% | 21.6 um |

The spare flops sit on no scan chain, since their clocks are tied. `make cell-kind-report` counts the spares as a kind of their own, by cell, and fails when a spare of the spare stage's DEF was moved, resized, removed or connected to logic by a later stage. In the release build none was (run 032).

`make eco LEVEL=xcf_partition ECO_CHANGE="FILE ..." ECO_BUILD=FOLDER` applies a netlist change, read from one or more files in order, written as `create_net`, `connect` and `disconnect` lines, to a level's routed database. It connects spare cells by name, refuses before any edit a change that adds, removes, moves or resizes a cell or that puts a cell other than a spare to use, reroutes only the nets that change and streams the GDS again. Sign-off's frozen check then shows that only metal changed. In run 031 the stage refused a change that took a design inverter as a spare, and put a throwaway spare inverter pair onto a net with slack: four nets rerouted, no router violation, and the frozen check passed with no cell added, removed, resized or moved. Neither try is part of the release build. With `ECO_MODE=place` the stage also takes `create_cell NAME MASTER` and `place NAME X Y`, and legalizes the new cells onto free sites with every other cell locked: releases 1.3.1 and 1.3.2 are made this way. doc/integration.rst, section Spare cells and metal-only changes, gives the steps for integration.

## Hand-off views

Both levels hand over a LEF abstract and Liberty views at SS, TT and FF, the top's new in release 1.3 (doc/integration.rst, section Top abstract and timing views). The top's abstract blocks the TSV keep-out on every metal and cut layer, and its Liberty is timed on its extracted wires against the partition's view of the same corner, one session a corner. `make view-correlation-top` times each view against the top itself at every port: outside the two resets they agree within 1.1 ps at every corner (run 030). `rst_n` and `ring_rst_n` differ by 300 to 500 ps, because their maximum-delay bound cannot be carried by a Liberty arc, so the chiplet must constrain them itself.

The views are committed under views/, written by `make commit-views` (views/README.rst). Each level's sign-off configuration names them in its `[[rebuilt]]` table, so every sign-off run proves the committed views equal to the ones it has just built. Both levels passed that check in runs 032, 033, 035 and 038, and the partition in run 037.

## Status of release 1.3.2

Closed:

- `STALL_CYCLES` counts while any line is held and none is released, and returns to 0 at a release or when no line is held (26c99f0). The interface note's register row, the specification's sentences on the stall count and the RTL agree; the model holds no stall count. `backpressure` holds one to five lines at five slices whose fills are held off and requires the count to grow by 1,000 in 1,000 cycles and to read 0 once the lines fill; it failed with 4 errors on the RTL before the change and passes with it, as does every other run (doc/verification.rst, section Release 1.3.2).
- The partition's layout takes the change on release 1.3's routed database after release 1.3.1's counters, from a change file that scripts/eco_stall.py writes and `make check-eco-change` checks; sign-off's equiv and rtl checks prove the final netlist against the RTL (runs 037 and 038).
- Sign-off's frozen check keeps ports, clock tree, pins, pin order and outline at the partition, and placement as well at the top, against release 1.3's final DEF (run 038).
- Both levels' hand-off views are rebuilt and committed (da93183); the rebuilt check proves them equal to the built ones. The LEF abstracts are release 1.3's. The top is timed against the partition's new views.
- The partition's figures were recorded in run 037 (SIGNOFF PASS). The release run (run 038) ended SIGNOFF PASS at both levels under the release bars, with lock (3 of 3), rebuilt (4 of 4), frozen (5 of 5 and 6 of 6) and record (18 of 18) passing at each level, and flat timing (+17.5 / +7.6 ps) and every project check passed: release 1.3.2 is signed off at both levels. Every target in the table above holds on its figures.
- `make ci` on a clean clone of a665d47 passed 15 of 15 steps in 22 min 11 s, beside the record run.
- The interface note closes twelve points it left open or stated wrongly (5eb1578): a reset asserted alone is held for at least 4 cycles, the ring's output and first handled frame after a ring release, the fetch delay counted from the frame's last byte, an unfetched outcome lost to the next access, writes to read-only registers, when ingress counts, discarded beats counting nothing, `OPEN_MASK` up to the taken `hub_done`, the stall count over held lines, the clear dropping only lines that egress has not taken, and a copy whose count passes its total without equalling it.

Open:

- Release 1.3.1 was not signed off at the top under the release bars (run 036); release 1.3.2 supersedes it.
- The held-fill case leaves open a release while other lines stay held, the stop at 0xFFFF_FFFF with lines held only in egress, dropped or parity-failed lines running the count until their retire, a core reset while the count runs on lines held only in egress, and 8 open copies (doc/verification.rst, section Release 1.3.2).
- Neither change is metal-only (R51): release 1.3's spare mix could not carry the counters, and the stall count's three cells were placed beside them. The base layers of both levels differ from release 1.3's.
- The partition's repair after the changes reaches far beyond them: 306 cells resized, 183 moved and 29 removed against release 1.3 (R52).
- The saturation run is not in design.json's list and does not run in sign-off's bench and gate-level checks: sign-off allows twelve runs, the list holds twelve, its bench may not reach inside the design, and its gate-level runs keep no register names (doc/verification.rst, section Release 1.3.1). It runs in `make checks` instead.
- No port can make an addend of three, so the cut of a three is not exercised; the RTL's function is proved by sign-off's equiv and rtl checks.
- DRC stays sampled: over five partition draws (run 038's default and seeds 1 to 4 on the main build of the same GDS), 70 of the 95 windows that the changes touched ran the deck (74%): 50 of 54 in the core logic, 17 of 21 at the edges and 3 of 20 over the macros. At the top all 5 touched windows ran it, but the top's whole die is covered far less (run 038's default draw ran 286 of its 1,428 windows, 175 of the spine's 480).
- Mutant survivors: partition 7 and 16, and control mutant 100, the reset term of slot 31's tag clock gate enable (doc/verification.rst, section Release 1.3.2); top 0, 2, 9 and 26, which no port can show (doc/verification.rst, section Release 1.3.1).
- Carried from release 1.3: the top's views do not carry the resets' maximum-delay bound (R47); the ECO cases name synthesis instances and spare groups (R50; they still pass); `scripts/drc_windows.py`'s undercount; the top's repair buffers, the ring node's hold range, the slice port registers (R36), the top's dont-use list (R39) and the timer's output pessimism (R40).

## Changes in release 1.3.2

| change | reason | effect on the release build |
|---|---|---|
| `STALL_CYCLES` runs while any line is held (26c99f0; doc/interface.rst, section Registers) | with one to four lines held in egress behind a fill not taken, the count stayed 0 (R56) | three new cells in each partition; the top unchanged |
| eco/xcf_partition_stall.eco and scripts/eco_stall.py; the ECO stage reads several change files as one | the change was made on release 1.3's layout after release 1.3.1's counters | ports, clock tree, pins, pin order and outline kept |
| the held-fill case in `backpressure` | the bench had no case with lines held only in egress | `backpressure` 20,331 cycles, from 15,912 |
| the interface note's twelve open points (5eb1578) | a slice, hub or ring host model had to guess them | documents only |

## Changes in release 1.3.1

| change | reason | effect on the release build |
|---|---|---|
| eight counters stop at 0xFFFF_FFFF (d0f157f; doc/specification.rst, section Counter ends) | an error count that wraps reads clean again, and `STALL_CYCLES` wraps after 3.8 s | the counters' logic gains 298 cells in each partition and 94 at the top |
| release 1.3 built from its commit, and each level made as a change on its layout (flow/release.mk, eco/, scripts/eco_counters.py) | the change was asked of release 1.3's layouts, not a new build | ports, clock tree, pins, pin order and outline kept at both levels, placement at the top |
| the ECO stage's incremental placement, `ECO_MODE=place` | release 1.3's spares could not carry the change (run 034, R51) | new cells on free sites with every old cell locked; 0 router violations |
| the partition's repair stages 6_2 and 6_3 after the change | the OR at each counter's D pin left -47.2 ps at SS | partition setup +11.1 ps, hold +8.5 ps |
| `make check-eco-change`, `make eco-report`, `make saturation-sim` and their bad-input cases in `make checks` | a change derived by script must be seen to be the script's, reported by layer, and its function run on the netlists | all pass on a clean build |
| the bench counts past 32 bits, has the saturation run, and damages a header in each of partition 0's slots 0 to 3 | the new ends, and the partition's control mutant 110 | `smoke` 9,147 cycles; mutants 90% / 100% and 86.7% / 100% |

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

A later RTL change needs a reason from a report, a review finding or a failing test, and its commit names it. Release 1.2 changes the RTL twice: register polarity (9136ae6, from the inverter report) and the register files' clock gates (c44ccc2, from the power report). Release 1.3 changes no RTL. Release 1.3.1 changes the two register units (d0f157f), for the specification's new counter ends (doc/specification.rst, section Counter ends). Release 1.3.2 changes the scoreboard's `any_waiting` flop (26c99f0), from the stall count that stayed 0 with lines held in egress (R56). The ports and the outlines are unchanged.

## Building

The tools the project needs are the sign-off command `signoff` (the project's sign-off: only SIGNOFF PASS counts as signed off), the synthesis, place-and-route, simulation and equivalence tools named in tools/README.rst, OpenROAD, Verilator, KLayout and the ASAP7 platform of OpenROAD-flow-scripts (`FLOW_HOME`). tools/ holds everything that names those four tools, with their versions and which step each runs.

| command | what it does |
|---|---|
| `make ci` | the landing checks, about 20 minutes (the test command of .ci/run; 22 min 11 s at a665d47 beside a sign-off run), with each level's own flow on the changed RTL (`RELEASE_ECO=0`): the top's bench, coverage and mutants, both levels through placement with the partition's flow checks and their bad inputs, equivalence of the placed partition, both floorplan checks and early sign-off of both levels; doc/checks.rst |
| `make sim` | every bench run on the RTL |
| `make latency` | the latency table of all 64 pairs |
| `make model` | the Murphi protocol models (about 16 minutes, outside CI) |
| `make final-partition views-partition` | the partition to GDS and its hand-off views (LEF, Liberty at SS, TT and FF, netlist, SPEF) |
| `make gds-top final-top views-top` | the top to GDS with the partitions merged, and its hand-off views (LEF, Liberty at SS, TT and FF) |
| `make view-correlation-top` | each of the top's Liberty views against the top's own timing at every port, with the largest difference (`make check-view-cases` sees it fail on a bad view) |
| `make commit-views` | copies both levels' LEF and Liberty from the build over the committed ones under views/ |
| `make eco LEVEL=... ECO_CHANGE="FILE ..." ECO_BUILD=FOLDER` | a metal-only netlist change on a level's routed database with spare cells, read from the files in order, rerouted and streamed again; with `ECO_MODE=place`, an incremental placement that may add cells on free sites (`make check-eco-cases` sees seven bad changes refused) |
| `make release-base` | release 1.3's layouts, built from its own commit ae76a51 under build/release-1.3, which every build of releases 1.3.1 and 1.3.2 starts from (flow/release.mk) |
| `make check-eco-change`, `make eco-report` | each level's committed change against what scripts/eco_counters.py writes from release 1.3's DEF, and the partition's stall count change against what scripts/eco_stall.py writes, and the report of the change: cells by kind and distance, spares left, shapes changed on each metal and via layer |
| `make saturation-sim` | the bench's saturation run on the RTL and on both levels' final netlists (`make check-saturation-cases` sees it fail on release 1.3's) |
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
- runs/: the run table (runs.csv), a record of each run that decided something, and the sign-off figures that `signoff run --record` last wrote, the partition's in run 037 and the top's in run 035 (signoff.csv)
