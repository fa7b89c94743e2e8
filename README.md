# Pontevedra-XCF

Pontevedra-XCF is the cross-slice copy forwarder of a server chiplet's system cache, in ASAP7 at 1.125 GHz (888 ps). A source slice pushes each 64-byte line of a bulk copy through the forwarder to the destination slice, four 128-bit beats with SEC-DED check bits. The block is a top, `xcf_top`, with the 8x8 crossbar, credit pools, completion tracker and ring registers in a spine, and eight copies of one hardened partition, `xcf_partition`, each with its slice's ingress and egress, a 64-line buffer in six register-file macros and a scoreboard of 16 open copies.

![Routed top: eight partitions in two rows, the spine between them and the TSV keep-out east of the crossbar](doc/images/xcf_top_routed.png)

This is release 1.0. Its figures come from one `make signoff` from a clean checkout of commit 7c04694 (runs/011_signoff_clean_checkout.rst), which ended SIGNOFF PASS at both levels. `signoff run --release` of both levels on a rebuild of the same layouts at 4029900 also ended SIGNOFF PASS (runs/012_release_runs.rst).

## Targets and results

| target | specification | result | run |
|---|---|---|---|
| core clock, setup at SS (5% OCV, 30 ps uncertainty) | 888 ps, slack >= 0 | partition +11.4 ps; top +31.0 ps against the partition's views; flat across both levels +11.5 ps | run 011 (`make signoff` at 7c04694) |
| hold (10 ps uncertainty) | slack >= 0 | partition +10.2 ps; top +3.4 ps (shift, FF) against the views; flat +4.8 ps at FF in both modes | run 011 |
| ingress-to-write latency, all 64 pairs | <= 7 cycles | 6 cycles for every pair | `make latency` on the RTL and bench of 0e1d6cf, doc/latency.rst |
| sustained throughput (workload run) | >= 144.0 GB/s | 144.14 GB/s | bench `workload`, both sign-off runs of run 011 |
| hashed destinations | reported | 88.35 GB/s | bench `hashed`, both sign-off runs of run 011 |
| partition utilization at start, aspect | 53%, near 1.5:1 | 52.9%, core 1.50:1 (117.018 x 78.030 um in a 119.178 x 80.190 um die) | runs/003_partition_floorplan.rst |
| channels between partitions | <= 12 um | 9.990 to 10.038 um | `make check-top-floorplan` on run 012's rebuild of run 011's layouts |
| layers | partition M1-M6, top M1-M7, M8-M9 power | as specified | sign-off routing check, run 011 |
| SLVT share | <= 32% of cells | partition 5.4%, top 3.4%, 5.0% across the hierarchy | `make check-slvt`, run 011 |
| static IR drop per rail | partition 0.5%, top 1.5%, both added 2% | partition 0.42%; top 1.30% VDD and 1.34% VSS; both added 1.73% and 1.76% | run 011 (sign-off and `make check-ir-sum`) |
| power, workload run at TT | reported | partition 60.4 mW; top 509.6 mW with eight partitions | run 011 |
| cells, partition | about 21,000 | 21,087 at OPEN_COPIES = 16 synthesized, 25,863 routed | runs/synthesis.rst, run 011 |
| cells, top | about 18,000 | 28,952 synthesized (7,673 of them inverters behind QN-only flops), 54,622 routed with 6,104 hold buffers | run 011, `make hold-report-top` |
| bench mutants | 85% of 30, 70% of 20 in control | partition 90% and 95%; top 86.7% and 100% | run 011 |
| scan shift, every chain | passes | 4 partition and 9 top chains | `make scan-sim`, run 011 |

Figures from the flow's own reports use the partition's Liberty views at the top; only flat timing reads both levels' netlists and extracted wires.

## Status of release 1.0

Closed:

- Both levels are signed off. `make signoff` at 7c04694 ended SIGNOFF PASS at `xcf_partition` and `xcf_top`, and flat timing across both levels and every project check passed (run 011). `signoff run --release` ended SIGNOFF PASS at both levels on a rebuild whose views have the checksums of run 011's (run 012).
- The top's static drop, which had read 2.81% and 2.92% against its 1.5%, meets the limit with bump columns placed from the partitions' centres (runs/010_top_ir_bump_plan.rst). The chiplet's bump plan must provide those columns (doc/integration.rst, section Bump requirement).
- The top's hold buffers fell from 10,327 to 6,104 on the released layout, and the flat setup miss at the slice-ready outputs is gone (runs/009_top_hold_classes.rst).
- `make handoff` collects every hand-off view of both levels (doc/integration.rst, section Deliverables). Its SDC views are plain SDC written by the timer from the final layouts, one for each mode and corner. From a clean checkout of 99b1efe it rebuilt the layouts of run 011, and flat timing and the project checks passed on them, the IR sum with run 012's sign-off reports (run 014).

Open:

- The routed top takes more than the partition's budget at the slice ports and at partition 7's ring outputs (doc/budgets.rst), although flat timing meets those paths. signoff/pending lists them. The budget report is not one of the checks that decide sign-off. A 3000 ps budget for the ring outputs changed the partition's synthesis and broke flat shift hold, so it was withdrawn (runs/013_ring_output_budget.rst).
- The known limits of doc/integration.rst (section Status): hashed destinations at 88.35 GB/s, the register-file model's read-error hook, the surviving mutants, thin hold at the top (+3.4 ps), the shift-mode hold of the ring nodes, which depends on the top's fixed ring clock pin offset, and the sampled DRC windows.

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
| `make checks` | scan shift through every chain, four-state runs, SLVT share, summed IR drop, port-register clock arrival, bump list, partition port budgets |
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
