# Pontevedra-XCF

Pontevedra-XCF is the cross-slice copy forwarder of a server chiplet's system cache, in ASAP7 at 1.125 GHz (888 ps). A source slice pushes each 64-byte line of a bulk copy through the forwarder to the destination slice, four 128-bit beats with SEC-DED check bits. The block is a top, `xcf_top`, with the 8x8 crossbar, credit pools, completion tracker and ring registers in a spine, and eight copies of one hardened partition, `xcf_partition`, each with its slice's ingress and egress, a 64-line buffer in six register-file macros and a scoreboard of 16 open copies.

![Routed top: eight partitions in two rows, the spine between them and the TSV keep-out east of the crossbar](doc/images/xcf_top_routed.png)

This is release 1.1, signed off at both levels. `SIGNOFF_RELEASE=1 make signoff` from a clean checkout of commit 476e20d with an empty build folder ended SIGNOFF PASS at `xcf_partition` and `xcf_top` under the sign-off command's release bars, with the figures compared against runs/signoff.csv, and flat timing and every project check passed (runs/019_release_1_1_release_bars.rst). After the release, run 020 found that the partition's timing views had been timed with no wires. This commit's flow writes them on extracted wires and so builds another top layout. `SIGNOFF_RECORD=1 make signoff` from a clean checkout of 2b23ee3 signed that layout off at both levels and recorded its figures (runs/021_signoff_views_on_wires.rst), and its run under the release bars is the next release's (section After release 1.1).

## Releases

| release | run | commit of the run | verdict |
|---|---|---|---|
| 1.0 | runs/011_signoff_clean_checkout.rst, runs/012_release_runs.rst | 7c04694 (`make signoff`), 4029900 (`signoff run --release` on a rebuild with the same checksums) | SIGNOFF PASS at both levels, under the release bars too |
| 1.1 | runs/018_release_1_1.rst, runs/019_release_1_1_release_bars.rst | 504d19c (`SIGNOFF_RECORD=1 make signoff`), 476e20d (`SIGNOFF_RELEASE=1 make signoff`, same GDS) | SIGNOFF PASS at both levels, under the release bars too; the partition's Liberty views were timed with no wires (run 020) |

Release 1.0 stays at 4a7c56f, with its own constraints, flow and runs/signoff.csv. Its build was not repeated for release 1.1.

## Targets and results

| target | specification | result | run |
|---|---|---|---|
| core clock, setup at SS (5% OCV, 30 ps uncertainty) | 888 ps, slack >= 0 | partition +20.2 ps; top +25.2 ps against the partition's views; flat across both levels +4.9 ps | run 019 (`SIGNOFF_RELEASE=1 make signoff` at 476e20d) |
| hold (10 ps uncertainty) | slack >= 0 | partition +4.8 ps (shift, FF); top +4.3 ps against the views; flat +5.7 ps at FF in both modes | run 019 |
| ingress-to-write latency, all 64 pairs | <= 7 cycles | 6 cycles for every pair | `make latency` at 6a43759, doc/latency.rst |
| sustained throughput (workload run) | >= 144.0 GB/s | 144.14 GB/s | bench `workload`, both sign-off runs of run 019 |
| hashed destinations | reported | 89.22 GB/s | bench `hashed`, both sign-off runs of run 019 |
| partition utilization at start, aspect | 53%, near 1.5:1 | 52.9%, core 1.50:1 (117.018 x 78.030 um in a 119.178 x 80.190 um die) | runs/003_partition_floorplan.rst |
| channels between partitions | <= 12 um | 9.990 to 10.038 um | `make check-top-floorplan` on run 012's rebuild of run 011's layouts; the top floorplan is unchanged since |
| layers | partition M1-M6, top M1-M7, M8-M9 power | as specified | sign-off routing check, run 019 |
| SLVT share | <= 32% of cells | partition 5.3%, top 2.3% | `make check-slvt`, run 019 |
| static IR drop per rail | partition 0.5%, top 1.5%, both added 2% | partition 0.42%; top 1.31% VDD and 1.34% VSS; both added 1.73% and 1.76% | run 019 (sign-off and `make check-ir-sum`) |
| power, workload run at TT | reported | partition 60.6 mW; top 508.9 mW with eight partitions | run 019 |
| cells, partition | about 21,000 | 20,985 at OPEN_COPIES = 16 synthesized, 26,773 routed with 2,716 hold buffers | run 019, `make hold-report-partition` on run 017's b11j |
| cells, top | about 18,000 | 28,952 synthesized (7,673 of them inverters behind QN-only flops), 47,938 routed with 1,057 hold buffers | run 019, `make hold-report-top` on run 017's b11j |
| partition port budgets, maximum and minimum, SS and FF | every group within both | met; least margin 4.7 ps (`xbar_out` minimum at SS); ring clock offsets -11.6 to 137.9 ps against -25 to 140 | `make budget-report`, runs 017 to 019 |
| bench mutants | 85% of 30, 70% of 20 in control | partition 93.3% and 95%; top 86.7% and 100% | run 019 |
| scan shift, every chain | passes | 4 partition and 9 top chains | `make scan-sim`, run 019 |

Figures from the flow's own reports and the top's sign-off timing use the partition's Liberty views at the top, which in release 1.1 were timed with no wires (run 020). Only flat timing reads both levels' netlists and extracted wires.

## Status of release 1.1

Closed:

- Both levels are signed off under the release bars. `SIGNOFF_RELEASE=1 make signoff` from a clean checkout of 476e20d ended SIGNOFF PASS at `xcf_partition` and `xcf_top`, its record check compared every figure with runs/signoff.csv, and flat timing across both levels and every project check passed (run 019). The figures had been recorded by `SIGNOFF_RECORD=1 make signoff` at 504d19c on the same GDS (run 018).
- Every partition port group keeps its maximum and minimum budget at SS and FF on the routed top, and every partition's ring clock offset lies inside the range that its shift constraints close. `make budget-report` fails on a miss and is one of the project checks (doc/budgets.rst, runs/017_port_budgets_and_ring_offset.rst).
- The partition pads its slice ports' hold on the port registers' branches, and the top pads none of them. The top's hold buffers fell from 6,104 to 1,057 (run 017).
- The flow's final timing of the top reads OpenROAD's extraction, as sign-off does, and agrees with sign-off within +1 and -10 ps at every endpoint but output ports (runs/016_timer_correlation.rst).
- Every ring reset of the benches lasts the interface's 16 ring cycles, and slot 41's mutant survivor is caught (doc/verification.rst).
- `make signoff` compares with runs/signoff.csv unless `SIGNOFF_RECORD=1`, draws its pictures under build/ (`make pictures` copies them), and `make handoff` writes an SDC view for each level, mode and corner (runs/015_handoff_sdc_corners.rst).

Open:

- The partition's Liberty views of release 1.1 were timed with no wires, so its hand-off Liberty and the top's own timing against it are wrong (section After release 1.1). The layouts stand on flat timing, which passed.
- The known limits of doc/integration.rst (section Status): hashed destinations at 89.22 GB/s, the register-file model's read-error hook, the surviving mutants, thin hold at the top, the ring clock offset inside its range, the slice ports' minimum budgets, and the sampled DRC windows.

## After release 1.1

The partition's view sessions wrote their extraction's SPEF but never read it back, so every arc of the partition's timing views was timed with no wires. At SS the views gave the slice outputs' clock to output up to 154 ps early and the slice inputs' hold arcs up to 85 ps high, which was the views' unexplained hold excess at the slice pins (runs/020_views_on_extracted_wires.rst). This commit's flow reads the SPEF back. The partition's layout is unchanged (GDS d2047b9b... again), and the top, which the flow times against the views, is rebuilt:

| figure, top | release 1.1 (run 019) | this commit (run 021) |
|---|---|---|
| sign-off verdict | SIGNOFF PASS under the release bars | SIGNOFF PASS, figures recorded, no release bars |
| sign-off timing against the views: setup at SS / hold | +25.2 / +4.3 ps | +24.7 / +5.2 ps |
| flat timing: setup at SS / hold at FF | +4.9 / +5.7 ps | +4.9 / +7.7 ps |
| budget report: least margin | 4.7 ps | 19.7 ps (run 020) |
| static IR drop, VDD / VSS; power at TT | 1.31% / 1.34%; 508.9 mW | 1.31% / 1.34%; 508.6 mW |
| routed cells / hold buffers | 47,938 / 1,057 | 47,467 / 662 (run 020) |

The partition's figures are those of release 1.1. `SIGNOFF_RELEASE=1 make signoff` on this commit was not run, and the README's results table above stays release 1.1's until it is. The layout pictures are of run 021's build.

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
