# Pontevedra-XCF

Pontevedra-XCF is the cross-slice copy forwarder of a server chiplet's system cache, in ASAP7 at 1.125 GHz (888 ps). A source slice pushes each 64-byte line of a bulk copy through the forwarder to the destination slice, four 128-bit beats with SEC-DED check bits. The block is a top, `xcf_top`, with the 8x8 crossbar, credit pools, completion tracker and ring registers in a spine, and eight copies of one hardened partition, `xcf_partition`, each with its slice's ingress and egress, a 64-line buffer in six register-file macros and a scoreboard of 16 open copies.

![Routed top: eight partitions in two rows, the spine between them and the TSV keep-out east of the crossbar](doc/images/xcf_top_routed.png)

The design is **not signed off**. The partition is: its whole sign-off run at 8346143 ended SIGNOFF PASS (runs/008_partition_signoff_pass.rst). The top's whole run at 0bbed50 passed every check but mutants (22 of 30), IR drop (2.81% and 2.92% against the top's 1.5%, with each partition charged its own 60.4 mW) and levels, which found the partition's run of that time OPEN. Its run at 3cf9d61, on a wider grid, failed DRC on M9 straps wider than the deck allows, which are narrowed again. The mutant figure has since reached 26 of 30 with new bench checks, in a run of that check alone. No whole run has been made on the final grid, whose IR estimate still exceeds the limit. Every open item stands in signoff/pending with its figure, and runs/007_top_rebuild.rst gives the runs.

## Targets and results

| target | specification | result | run |
|---|---|---|---|
| core clock, setup at SS (5% OCV, 30 ps uncertainty) | 888 ps, slack >= 0 | partition +11.4 ps; top +18.4 ps against the partition's views; flat across both levels -18.2 ps at two slice-ready outputs (open) | partition sign-off at 8346143; top sign-off at 0bbed50; `make flat-timing` on the layout of eb0a84c |
| hold at FF (10 ps uncertainty) | slack >= 0 | partition +10.2 ps; top +4.8 ps against the views; flat +7.5 ps functional, +6.7 ps shift | as above |
| placed WNS at SS | within 44 ps | partition -15.3 ps, top (views) see runs/ | runs/004_partition_route.rst, runs/004_top_scan_and_edge_rows.rst |
| ingress-to-write latency, all 64 pairs | <= 7 cycles | 6 cycles for every pair | `make latency`, doc/latency.rst |
| sustained throughput (workload run) | >= 144.0 GB/s | 144.14 GB/s | bench `workload`, both sign-off runs |
| hashed destinations | reported | 88.35 GB/s | bench `hashed`, both sign-off runs |
| partition utilization at start, aspect | 53%, near 1.5:1 | 52.9%, 1.49:1 (119.178 x 80.190 um) | runs/003_partition_floorplan.rst |
| channels between partitions | <= 12 um | held by the floorplan check | `make check-top-floorplan` |
| layers | partition M1-M6, top M1-M7, M8-M9 power | as specified | sign-off routing check |
| SLVT share | <= 32% of cells | partition 5.4%, top 1.4% | `make check-slvt` on the layouts of run 007 |
| static IR drop per rail | partition 0.5%, top 1.5%, both added 2% | partition 0.42%; top 2.49% and 2.54% by the estimate at 0.63 V on the final grid (open) | partition sign-off at 8346143; `make ir-top` at eb0a84c |
| power, workload run at TT | reported | partition 60.4 mW; top 510.3 mW with eight partitions | sign-off runs at 8346143 and 0bbed50 |
| cells, partition | about 21,000 | 21,087 at OPEN_COPIES = 16 | runs/synthesis.rst |
| cells, top | about 18,000 | 28,952 (7,673 of them inverters behind QN-only flops) | `make synth-top` at 5474c9c |
| bench mutants | 85% of 30, 70% of 20 in control | partition 90% and 95%; top 86.7% and 100% | partition sign-off at 8346143; top mutant check at 0edbf60 |
| scan shift, every chain | passes | 4 partition and 9 top chains | `make scan-sim` on the layouts of run 007 |

Figures from the flow's own reports use the partition's Liberty views at the top; only flat timing reads both levels' netlists and extracted wires.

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
| `make ci` | the landing checks, about 11 minutes (the test command of .ci/run): the top's bench, coverage and mutants, both levels through placement with the partition's flow checks and their bad inputs, equivalence of the placed partition, both floorplan checks and early sign-off of both levels; doc/checks.rst |
| `make sim` | every bench run on the RTL |
| `make latency` | the latency table of all 64 pairs |
| `make model` | the Murphi protocol models (about 16 minutes, outside CI) |
| `make final-partition views-partition` | the partition to GDS and its hand-off views (LEF, Liberty at SS, TT and FF, netlist, SPEF) |
| `make gds-top final-top` | the top to GDS with the partitions merged |
| `make flat-timing` | flat timing across both levels, both modes, slow and fast corners |
| `make checks` | scan shift through every chain, four-state runs, SLVT share, summed IR drop, port-register clock arrival, bump list |
| `make signoff` | all of the above from a clean checkout, then `signoff run` on each level |

build/ holds every result and is never committed.

## Documents

- doc/specification.rst: the design, its pipeline, floorplan, clocking and power grid
- doc/interface.rst: ports, ring registers and the rules at each port
- doc/integration.rst: what chip integration receives and how to use it
- doc/design_review.rst: the review findings and the runs that cover them
- doc/verification.rst, doc/models.rst, doc/checks.rst, doc/latency.rst: bench, models, project checks and results
- runs/: the run table and a record of each run that decided something
