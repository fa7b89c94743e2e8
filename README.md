# Pontevedra-XCF

Pontevedra-XCF is the cross-slice copy forwarder of a server chiplet's system cache, in ASAP7 at 1.125 GHz (888 ps). A source slice pushes each 64-byte line of a bulk copy through the forwarder to the destination slice, four 128-bit beats with SEC-DED check bits. The block is a top, `xcf_top`, with the 8x8 crossbar, credit pools, completion tracker and ring registers in a spine, and eight copies of one hardened partition, `xcf_partition`, each with its slice's ingress and egress, a 64-line buffer in six register-file macros and a scoreboard of 16 open copies.

![Routed top: eight partitions in two rows, the spine between them and the TSV keep-out east of the crossbar](doc/images/xcf_top_routed.png)

This is release 1.1.1, signed off at both levels under the release bars. `SIGNOFF_RELEASE=1 make signoff` from a clean checkout of commit e131bb4 with an empty build folder ended SIGNOFF PASS at `xcf_partition` and `xcf_top`, with the lock check passing and the figures compared against runs/signoff.csv, and flat timing and every project check passed (runs/022_release_1_1_1.rst). Release 1.1.1 hands over the layouts of run 021 with the partition's timing views on extracted wires. Release 1.1's views were timed with no wires (run 020) and are withdrawn. Commits after e131bb4 change the design toward release 1.2 (section After release 1.1.1) and are not signed off.

## Releases

| release | run | commit of the run | verdict |
|---|---|---|---|
| 1.0 | runs/011_signoff_clean_checkout.rst, runs/012_release_runs.rst | 7c04694 (`make signoff`), 4029900 (`signoff run --release` on a rebuild with the same checksums) | SIGNOFF PASS at both levels, under the release bars too |
| 1.1 | runs/018_release_1_1.rst, runs/019_release_1_1_release_bars.rst | 504d19c (`SIGNOFF_RECORD=1 make signoff`), 476e20d (`SIGNOFF_RELEASE=1 make signoff`, same GDS) | SIGNOFF PASS at both levels, under the release bars too; the partition's Liberty views were timed with no wires (run 020), so its views are withdrawn |
| 1.1.1 | runs/021_signoff_views_on_wires.rst, runs/022_release_1_1_1.rst | 2b23ee3 (`SIGNOFF_RECORD=1 make signoff`), e131bb4 (`SIGNOFF_RELEASE=1 make signoff`, same GDS, lock check passing) | SIGNOFF PASS at both levels under the release bars, timing views on extracted wires |

Release 1.0 stays at 4a7c56f, with its own constraints, flow and runs/signoff.csv. Its build was not repeated for release 1.1. Release 1.1's commit 476e20d and release 1.1.1's commit e131bb4 each build from their own checkout.

## Targets and results

| target | specification | result | run |
|---|---|---|---|
| core clock, setup at SS (5% OCV, 30 ps uncertainty) | 888 ps, slack >= 0 | partition +20.2 ps; top +24.7 ps against the partition's views; flat across both levels +4.9 ps | run 022 (`SIGNOFF_RELEASE=1 make signoff` at e131bb4) |
| hold (10 ps uncertainty) | slack >= 0 | partition +4.8 ps (shift, FF); top +5.2 ps against the views; flat +7.7 ps at FF in both modes | run 022 |
| ingress-to-write latency, all 64 pairs | <= 7 cycles | 6 cycles for every pair | `make latency` at 6a43759, doc/latency.rst |
| sustained throughput (workload run) | >= 144.0 GB/s | 144.14 GB/s | bench `workload`, both sign-off runs of run 022 |
| hashed destinations | reported | 89.22 GB/s | bench `hashed`, both sign-off runs of run 022 |
| partition utilization at start, aspect | 53%, near 1.5:1 | 52.9%, core 1.50:1 (117.018 x 78.030 um in a 119.178 x 80.190 um die) | runs/003_partition_floorplan.rst |
| channels between partitions | <= 12 um | 9.990 to 10.038 um | `make check-top-floorplan` on run 012's rebuild of run 011's layouts; the top floorplan is unchanged since |
| layers | partition M1-M6, top M1-M7, M8-M9 power | as specified | sign-off routing check, run 022 |
| SLVT share | <= 32% of cells | partition 5.3%, top 3.5% | `make check-slvt`, run 022 |
| static IR drop per rail | partition 0.5%, top 1.5%, both added 2% | partition 0.42%; top 1.31% VDD and 1.34% VSS; both added 1.73% and 1.76% | run 022 (sign-off and `make check-ir-sum`) |
| power, workload run at TT | reported | partition 60.6 mW; top 508.6 mW with eight partitions | run 022 |
| cells, partition | about 21,000 | 20,985 at OPEN_COPIES = 16 synthesized, 26,773 routed with 2,716 hold buffers | run 022, `make cell-kind-report` on run 021's build |
| cells, top | about 18,000 | 28,952 synthesized (6,665 of them inverters behind QN-only flops), 47,467 routed with 662 hold buffers | run 022, `make cell-kind-report` and `make inverter-report` on run 021's build |
| partition port budgets, maximum and minimum, SS and FF | every group within both | met; least margin 19.7 ps (`ring_in` minimum at FF); ring clock offsets inside -25 to 140 ps, the late edge at 136.1 ps | `make budget-report`, runs 020 and 022 |
| bench mutants | 85% of 30, 70% of 20 in control | partition 93.3% and 95%; top 86.7% and 100% | run 022 |
| scan shift, every chain | passes | 4 partition and 9 top chains | `make scan-sim`, run 022 |

The top's sign-off timing uses the partition's Liberty views, which from release 1.1.1 on are timed on extracted wires. Flat timing reads both levels' netlists and extracted wires.

## Status of release 1.1.1

Closed:

- Both levels are signed off under the release bars. `SIGNOFF_RELEASE=1 make signoff` from a clean checkout of e131bb4 inside the project's tree ended SIGNOFF PASS at `xcf_partition` and `xcf_top`, with the lock check passing at both levels, the record check comparing every figure with runs/signoff.csv, and flat timing and every project check passing (run 022). The figures had been recorded at 2b23ee3 on the same GDS (run 021).
- The partition's timing views are timed on extracted wires (run 020), and `make handoff` of run 022 rebuilt them (doc/integration.rst). Release 1.1's views are withdrawn.
- The top's DRC deck ran on 646 of its 1,428 windows over the default draw and seeds 1 to 4, all passing (run 022). The partition's draws of run 018 carry over, since its GDS is unchanged.
- The testbench under tb/ is locked, and the sign-off command's lock check compares it with every run.
- Every partition port group keeps its budgets at SS and FF on the routed top, and every ring clock offset lies inside the range that the partition's shift constraints close (`make budget-report`).

Open, the known limits of release 1.1 carried over:

- The slice minimum budgets carry about 12 ps from the faulty views, so the partition pads more hold than it needs.
- The partition's routed repair does not time on extracted wires (runs/020_views_on_extracted_wires.rst).
- Top hold is thin (+5.2 ps at sign-off).
- The ring clock offset's late edge is inside its range by 3.9 ps.
- Mutant survivors: partition slots 7, 16 and 100 (slot 100's equivalence run was undecided), top slots 0, 9, 16 and 25.
- One-cycle ring resets are no longer run.
- DRC is sampled: 646 of 1,428 windows at the top and 70 of 108 in the partition.
- The rest of doc/integration.rst, section Status: hashed destinations at 89.22 GB/s and the register-file model's read-error hook.

## After release 1.1.1

The commits after e131bb4 work toward release 1.2, which takes out the overhead in cells, hold buffers, inverters and power. None of them is signed off. On the main build (run 024):

| change | reason | effect |
|---|---|---|
| scan chains regrouped by leaf clock net after the tree | 448 of 473 padded shift hops joined two leaf nets | partition scan hold buffers 478 to about 100, top 630 to about 125 |
| slice output minimum budget -70 to 20 ps, spine outputs -10 to -5 ps, `ring_rst_n` 0 ps | the top's timing against views with wires held slice outputs with 105.1 ps of hold slack | partition output hold buffers 843 to about 20 |
| ring_clk branch balanced on the latest partition pin | far columns' offsets came 15 ps late and left the range at SS | offsets 25 to 33 ps at FF |
| top setup repair with a 10 ps margin | flat timing read hub inputs 6 ps worse | flat setup +15.7 ps |
| register polarity in the RTL (doc/specification.rst, section Register polarity) | `make inverter-report`: 6,665 top inverters behind QN-only flops | 898 at the top and 1,142 in the partition, by synthesis |
| hold repair with the kit's delay cells, fractional-drive logic in layout | hold repair chose BUFx2, which gives 14.3 ps at FF against HB4's 40.2 ps (run 023) | partition hold buffers 1,799 to 1,176 |

With all of these the flow gives 1,176 hold buffers in each partition and 423 at the top, 9,831 in all against 22,390 in release 1.1.1, with 24,993 and 43,226 routed cells, and the budget report and flat timing (+13.7 / +6.7 ps) passing (runs/024_hold_buffers_by_cause.rst). The power and sign-off of this layout have not been run. `make cell-kind-report` and `make power-report` give the cells and power by kind (doc/budgets.rst).

## RTL freeze

The RTL is frozen at commit 5474c9c, the last change to rtl/, which built the reset synchronizers' test bypass from kit cells after the crossing check found the raw reset reaching the reset pipeline. The outlines that the 53% start gives are fixed with it:

| level | die outline | core |
|---|---|---|
| `xcf_top` | 506.736 x 272.700 um | eight partitions in two rows, the spine and two port strips |
| `xcf_partition` | 119.178 x 80.190 um | 117.018 x 78.030 um, 52.9% at the start |

A later RTL change needs a reason from a report, a review finding or a failing test, and its commit names it.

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
- runs/: the run table (runs.csv), a record of each run that decided something, and the sign-off figures that `signoff run --record` wrote in run 011 (signoff.csv)
