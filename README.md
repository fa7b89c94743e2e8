# Pontevedra-XCF

Pontevedra-XCF is the cross-slice copy forwarder of a server chiplet's system cache, in ASAP7 at 1.125 GHz (888 ps). A source slice pushes each 64-byte line of a bulk copy through the forwarder to the destination slice, four 128-bit beats with SEC-DED check bits. The block is a top, `xcf_top`, with the 8x8 crossbar, credit pools, completion tracker and ring registers in a spine, and eight copies of one hardened partition, `xcf_partition`, each with its slice's ingress and egress, a 64-line buffer in six register-file macros and a scoreboard of 16 open copies.

![Routed top: eight partitions in two rows, the spine between them and the TSV keep-out east of the crossbar](doc/images/xcf_top_routed.png)

This is release 1.2, signed off at both levels under the release bars. `SIGNOFF_RELEASE=1 make signoff` from a clean checkout of commit 76c892f with an empty build folder ended SIGNOFF PASS at `xcf_partition` and `xcf_top`, with the lock check passing and the figures compared against runs/signoff.csv, and flat timing and every project check passed (runs/029_release_1_2.rst). The figures had been recorded at c44ccc2 on the same GDS (runs/028_release_1_2_record.rst). Release 1.2 takes out most of release 1.1.1's overhead: 8,548 hold buffers across both levels against 22,390, 888 inverters behind the top's QN-only flops against 6,659, and 315.5 mW at TT on the workload run against 508.6 mW.

## Releases

| release | run | commit of the run | verdict |
|---|---|---|---|
| 1.0 | runs/011_signoff_clean_checkout.rst, runs/012_release_runs.rst | 7c04694 (`make signoff`), 4029900 (`signoff run --release` on a rebuild with the same checksums) | SIGNOFF PASS at both levels, under the release bars too |
| 1.1 | runs/018_release_1_1.rst, runs/019_release_1_1_release_bars.rst | 504d19c (`SIGNOFF_RECORD=1 make signoff`), 476e20d (`SIGNOFF_RELEASE=1 make signoff`, same GDS) | SIGNOFF PASS at both levels, under the release bars too; the partition's Liberty views were timed with no wires (run 020), so its views are withdrawn |
| 1.1.1 | runs/021_signoff_views_on_wires.rst, runs/022_release_1_1_1.rst | 2b23ee3 (`SIGNOFF_RECORD=1 make signoff`), e131bb4 (`SIGNOFF_RELEASE=1 make signoff`, same GDS, lock check passing) | SIGNOFF PASS at both levels under the release bars, timing views on extracted wires |
| 1.2 | runs/028_release_1_2_record.rst, runs/029_release_1_2.rst | c44ccc2 (`SIGNOFF_RECORD=1 make signoff`), 76c892f (`SIGNOFF_RELEASE=1 make signoff`, same GDS, lock check passing) | SIGNOFF PASS at both levels under the release bars; hold buffers, inverters behind flops and power below their targets |

Release 1.0 stays at 4a7c56f, with its own constraints, flow and runs/signoff.csv. Its build was not repeated for release 1.1. Release 1.1's commit 476e20d, release 1.1.1's commit e131bb4 and release 1.2's commit 76c892f each build from their own checkout.

## Targets and results

| target | specification | result | run |
|---|---|---|---|
| core clock, setup at SS (5% OCV, 30 ps uncertainty) | 888 ps, slack >= 0 | partition +20.3 ps; top +11.2 ps against the partition's views; flat across both levels +11.0 ps | run 029 (`SIGNOFF_RELEASE=1 make signoff` at 76c892f) |
| hold (10 ps uncertainty) | slack >= 0 | partition +6.2 ps; top +4.7 ps against the views; flat +4.7 ps at FF in both modes | run 029 |
| ingress-to-write latency, all 64 pairs | <= 7 cycles | 6 cycles for every pair | `make latency` at c44ccc2, doc/latency.rst |
| sustained throughput (workload run) | >= 144.0 GB/s | 144.14 GB/s | bench `workload`, both sign-off runs of run 029 |
| hashed destinations | reported | 89.22 GB/s | bench `hashed`, both sign-off runs of run 029 |
| partition utilization at start, aspect | 53%, near 1.5:1 | 52.9%, core 1.50:1 (117.018 x 78.030 um in a 119.178 x 80.190 um die) | runs/003_partition_floorplan.rst |
| channels between partitions | <= 12 um | 9.990 to 10.038 um | `make check-top-floorplan` on run 012's rebuild of run 011's layouts; the top floorplan is unchanged since |
| layers | partition M1-M6, top M1-M7, M8-M9 power | as specified | sign-off routing check, run 029 |
| SLVT share | <= 32% of cells | partition 2.3%, top 3.5% | `make check-slvt`, run 029 |
| static IR drop per rail | partition 0.5%, top 1.5%, both added 2% | partition 0.32% VDD and 0.31% VSS; top 0.79% VDD and 0.81% VSS; both added 1.11% and 1.12% | run 029 (sign-off and `make check-ir-sum`) |
| power, workload run at TT | <= 483 mW (release 1.2) | partition 36.5 mW; top 315.5 mW with eight partitions | run 029 |
| hold buffers, 8 x partition + top | <= 11,195 (release 1.2) | 8 x 1,018 + 404 = 8,548 | `make hold-report-partition`, `make hold-report-top` on run 028's build |
| top inverters behind QN-only flops | <= 1,000 (release 1.2) | 898 synthesized, 888 routed | `make inverter-report`, `make cell-kind-report` on run 028's build |
| cells, partition | about 21,000 | 19,985 at OPEN_COPIES = 16 synthesized, 24,398 routed | run 029, `make cell-kind-report` |
| cells, top | about 18,000 | 24,901 synthesized, 44,182 routed | run 029, `make cell-kind-report` |
| partition port budgets, maximum and minimum, SS and FF | every group within both | met; least margin 5.3 ps (spine output minimum at SS); ring clock offsets 8.7 to 131.8 ps, inside -25 to 140 ps | `make budget-report`, run 029 |
| bench mutants | 85% of 30, 70% of 20 in control | partition 90% and 95%; top 86.7% and 100% | run 029 |
| scan shift, every chain | passes | 4 partition and 9 top chains | `make scan-sim`, run 029 |

The top's sign-off timing uses the partition's Liberty views, which are timed on extracted wires. Flat timing reads both levels' netlists and extracted wires. The hold buffer, inverter and power targets are those of release 1.2.

## Release 1.1.1 against release 1.2

The layouts of release 1.1.1 (run 021's build) and release 1.2 (run 028's build), counted by `make cell-kind-report`, `make hold-report-partition`, `make hold-report-top`, `make inverter-report`, `make power-report` and the sign-off power check (doc/budgets.rst, sections Hold buffers by class, Cells and power by kind and Clock gating):

| figure | partition 1.1.1 | partition 1.2 | top 1.1.1 | top 1.2 |
|---|---|---|---|---|
| routed cells | 26,773 | 24,398 | 47,467 | 44,182 |
| flops, clock gates | 3,486, 76 | 3,486, 88 | 7,884, 40 | 7,884, 56 |
| clock tree buffers and inverters | 415 | 364 | 555 | 710 |
| timing and design repair buffers | 1,823 | 2,173 | 14,613 | 15,406 |
| port buffers | 689 | 690 | 2,622 | 2,627 |
| inverters behind QN-only flops, routed | 1,632 | 1,014 | 6,659 | 888 |
| other buffers and inverters | 1,376 | 956 | 988 | 2,745 |
| other logic, remapped logic and ties | 14,560 | 14,609 | 13,444 | 13,462 |
| hold buffers | 2,716 | 1,018 | 662 | 404 |
| hold: slice inputs / spine inputs / ring inputs | 451 / 148 / 20 | 288 / 163 / 10 | | |
| hold: port outputs / ring node | 843 / 410 | 0 / 191 | | |
| hold: scan shift hops / other | 307 / 537 | 51 / 315 | 490 / 119 | 155 / 196 |
| hold: ring / crossbar hops / shift only | | | 25 / 0 / 28 | 26 / 8 / 19 |
| power: clock network / registers, mW | 1.75 / 3.00 | 1.57 / 3.00 | 3.10 / 6.62 | 3.35 / 6.43 |
| power: logic / hold buffers, mW | 1.84 / 0.93 | 1.83 / 0.17 | 13.87 / 0.04 | 13.77 / 0.02 |
| power: register files, Liberty / full-load figures, mW | 37.20 / 16.0 | 14.01 / 16.0 | | |
| power at sign-off, mW | 60.6 | 36.5 | 508.6 | 315.5 |
| flops behind a clock gate | 2,327 (66.8%) | 2,327 (66.8%) | 6,360 (80.7%) | 6,584 (83.5%) |
| register file clock pins behind a gate | 0 of 12 | 12 of 12 | | |

The top's power includes its eight partitions at their sign-off figure. Hold buffers across both levels fell from 22,390 to 8,548.

## Status of release 1.2

Closed:

- Both levels are signed off under the release bars. `SIGNOFF_RELEASE=1 make signoff` from a clean checkout of 76c892f inside the project's tree ended SIGNOFF PASS at `xcf_partition` and `xcf_top`, with the lock check passing at both levels, the record check comparing every figure with runs/signoff.csv, and flat timing and every project check passing (run 029). The figures had been recorded at c44ccc2 on the same GDS (run 028).
- Hold buffers: 8,548 across both levels, against the target of 11,195 and release 1.1.1's 22,390. Each class was taken at its cause (doc/design_review.rst, R35 to R39): minimum budgets derived again on views with wires, scan chains regrouped by leaf clock net, the ring clock branch balanced on its latest pin, and hold repair with the kit's delay cells.
- Inverters behind the top's QN-only flops: 898 by synthesis and 888 routed, against the target of 1,000, from register polarity in the RTL (doc/specification.rst, section Register polarity; run 025).
- Power: 315.5 mW at TT on the workload run, against the target of 483 mW. The register files' clocks are gated by their enables (run 026).
- Cells and power by kind and the clock gating's coverage are reported at both levels (`make cell-kind-report`, `make power-report`, `make clock-gating-report`).
- DRC draws on the new GDS: partition 72 of its 108 windows and top 671 of its 1,428 over the default draw and seeds 1 to 4 at each level, every draw passing (runs 028 and 029).
- The testbench under tb/ is locked and unchanged, and the lock check compares it in every sign-off run.

Open:

- The top's 15,280 timing repair buffers stay. Timing-driven placement keeps 13,089 of them, and a trial without them needed as many slew and wire-length buffers (run 027).
- The partition's ring node still pads hold for a ring clock offset of -25 to 140 ps (191 buffers a partition). A range of 0 to 140 ps failed the budget report in two top rebuilds (run 027).
- The slice port registers keep the partition's clock (R36), and the top keeps the kit's stock dont-use list (R39).
- The flow's timer still reads output ports worse than sign-off does (R40), though no port output buffer rests on it now.
- The top's inverters moved: 1,757 more inverters behind logic gates, so all its synthesized inverters and buffers fell from 7,647 to 3,633, not to the 888 behind flops.
- Thin margins: top hold +4.7 ps at sign-off and in flat timing; the spine outputs' minimum budget 5.3 ps at SS; the ring offset's late edge 8.2 ps inside its range at SS.
- Mutant survivors: partition slots 0, 7, 16 and control slot 110; top draws 0, 2, 9 and 26, of which draw 2 is the macro model's hold branch that the read clock gates leave unreachable (doc/verification.rst, section Release 1.2).
- DRC stays sampled: 33% of the partition's windows and 53% of the top's never ran the deck.
- The rest of doc/integration.rst, section Status: hashed destinations at 89.22 GB/s and the register-file model's read-error hook.

## Changes in release 1.2

| change | reason | effect on the release build |
|---|---|---|
| scan chains regrouped by leaf clock net after the tree | 448 of 473 padded shift hops joined two leaf nets (run 024) | scan shift hold buffers 307 to 51 in the partition, 490 to 155 at the top |
| slice output minimum budget -70 to 20 ps, spine outputs -10 to -5 ps, `ring_rst_n` 0 ps | the top's timing against views with wires held slice outputs with 105.1 ps of hold slack (run 024) | partition port output hold buffers 843 to 0 |
| ring_clk branch balanced on the latest partition pin | far columns' offsets came 15 ps late and left the range at SS (run 024) | offsets 12.7 to 131.8 ps at SS, inside -25 to 140 ps |
| top setup repair with a 10 ps margin | flat timing read hub inputs 6 ps worse (run 024) | flat setup +11.0 ps |
| register polarity in the RTL (doc/specification.rst, section Register polarity) | `make inverter-report`: 6,665 top inverters behind QN-only flops (run 025) | 898 at the top and 1,155 in the partition, by synthesis |
| hold repair with the kit's delay cells, fractional-drive logic in layout | hold repair chose BUFx2, which gives 14.3 ps at FF against HB4's 40.2 ps (run 023) | partition hold buffers 1,799 to 1,176 on the build of run 024 |
| register file read and write clocks gated by their enables (doc/specification.rst, section Clocking) | `make power-report`: 37.2 of the partition's 44.7 mW at the register files' clock pins (run 026) | partition 60.6 to 36.5 mW, top 508.6 to 315.5 mW |

## RTL freeze

The RTL was frozen at commit 5474c9c for releases 1.0 to 1.1.1. The outlines that the 53% start gives are fixed with it:

| level | die outline | core |
|---|---|---|
| `xcf_top` | 506.736 x 272.700 um | eight partitions in two rows, the spine and two port strips |
| `xcf_partition` | 119.178 x 80.190 um | 117.018 x 78.030 um, 52.9% at the start |

A later RTL change needs a reason from a report, a review finding or a failing test, and its commit names it. Release 1.2 changes the RTL twice: register polarity (9136ae6, from the inverter report) and the register files' clock gates (c44ccc2, from the power report). The ports and the outlines are unchanged.

## Building

The tools the project needs are the sign-off command `signoff` (the project's sign-off: only SIGNOFF PASS counts as signed off), the synthesis, place-and-route, simulation and equivalence tools named in tools/README.rst, OpenROAD, Verilator, KLayout and the ASAP7 platform of OpenROAD-flow-scripts (`FLOW_HOME`). tools/ holds everything that names those four tools, with their versions and which step each runs.

| command | what it does |
|---|---|
| `make ci` | the landing checks, about 17 minutes on an idle machine (the test command of .ci/run, 17 min 12 s at bf47675): the top's bench, coverage and mutants, both levels through placement with the partition's flow checks and their bad inputs, equivalence of the placed partition, both floorplan checks and early sign-off of both levels; doc/checks.rst |
| `make sim` | every bench run on the RTL |
| `make latency` | the latency table of all 64 pairs |
| `make model` | the Murphi protocol models (about 16 minutes, outside CI) |
| `make final-partition views-partition` | the partition to GDS and its hand-off views (LEF, Liberty at SS, TT and FF, netlist, SPEF) |
| `make gds-top final-top` | the top to GDS with the partitions merged |
| `make flat-timing` | flat timing across both levels, both modes, slow and fast corners |
| `make budget-report` | the top's share of every partition port group against the partition's maximum and minimum budgets at SS and FF, and each partition's ring clock offset against its shift range; fails on a miss |
| `make handoff` | every hand-off view of both levels under build/handoff, with checksums |
| `make hold-report-top` | the top's hold buffers by the paths they pad, with each class's clock skew |
| `make hold-report-partition` | the partition's hold buffers by class in func and shift |
| `make cell-kind-report` | each level's routed cells by kind and area, and by the stage that added them, with the hold buffers by the classes of the hold reports; fails when the kinds do not add up |
| `make power-report` | each level's power at TT on the sign-off run's workload activity, by clock network, registers, logic, hold buffers and macros |
| `make clock-gating-report` | each level's share of flops and register file clock pins behind a clock gate, and each gate's enable activity, on the sign-off run's workload activity |
| `make checks` | scan shift through every chain, four-state runs, SLVT share, summed IR drop, port-register clock arrival, bump list, partition port budgets, cells by kind |
| `make signoff` | all of the above from a clean checkout, then `signoff run` on each level, whose record check compares the main figures with runs/signoff.csv (`SIGNOFF_RELEASE=1` adds the release bars, and `SIGNOFF_RECORD=1` rewrites runs/signoff.csv instead of comparing, for a change that moves the figures, in a run without the release bars, since the sign-off command records in no release run) |
| `make pictures` | the layout and congestion pictures of both levels, drawn under build/ by `picture-partition` and `picture-top`, copied over doc/images |

build/ holds every result and is never committed.

## Documents

- doc/specification.rst: the design, its pipeline, floorplan, clocking and power grid
- doc/interface.rst: ports, ring registers and the rules at each port
- doc/integration.rst: what chip integration receives and how to use it
- doc/design_review.rst: the review findings and the runs that cover them
- doc/verification.rst, doc/models.rst, doc/checks.rst, doc/latency.rst: bench, models, project checks and results
- runs/: the run table (runs.csv), a record of each run that decided something, and the sign-off figures that `signoff run --record` last wrote in run 028 (signoff.csv)
