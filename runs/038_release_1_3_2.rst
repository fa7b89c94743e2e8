038 Release 1.3.2 under the release bars
========================================

Run 037 recorded the partition's figures of release 1.3.2 at a665d47, and commit 1c6692d adds them to runs/signoff.csv; the top's figures are run 035's. This run puts release 1.3.2 under the release bars: ``SIGNOFF_RELEASE=1 SIGNOFF_JOBS=14 make signoff`` from a clean checkout of 1c6692d inside the project's tree with an empty build folder, on 2026-12-25 from 18:25:31 to 20:55:36 UTC (exit 0). The lock check ran at both levels, the rebuilt check compared the committed views of views/ with the ones just built, and the record check compared each level's figures with runs/signoff.csv.

Layouts
-------

The build made release 1.3 from commit ae76a51 under build/release-1.3 in 5 min (``make release-base``), with release 1.3's GDS: partition 9ee26221a7600547, as in run 033. It then made the partition's two changes on release 1.3's routed partition as one change (eco/xcf_partition.eco and eco/xcf_partition_stall.eco), the repair stages 6_2 and 6_3 and the fill, the views and the pictures, and the top's change on release 1.3's routed top, in 4 min more. ``make handoff`` collected 27 views (build/handoff/SHA256SUMS):

.. list-table::
   :header-rows: 1

   * - view
     - SHA-256, first 16 digits
   * - ``xcf_partition.gds``, ``xcf_top.gds``
     - a4b54370fdb97141, def4ce31ef9ea27e
   * - ``xcf_partition.lef``, ``xcf_top.lef``
     - 4ad722d0e5b8ac7e, 64b99abf09f1ebd8 (release 1.3's)
   * - ``xcf_partition.{ss,tt,ff}.lib``
     - bdba78153f942e99, 56f9438da0e28c22, 70ad9c6946109053
   * - ``xcf_top.{ss,tt,ff}.lib``
     - 20b9083f3d2b7a72, 9c5bf613421267ac, 68702d4484a57327
   * - ``xcf_partition.v``, ``.spef``
     - ee4c3e215942460d, 3f597d39d1ae4778
   * - ``xcf_top.v``
     - 77f26650b12e32ce (release 1.3.1's)

The partition's GDS equals that of run 037 and of the main build. The top's own netlist is release 1.3.1's; its GDS differs from release 1.3.1's (86b1adce...) in the eight merged partitions. Every LEF and Liberty view equals the committed one under views/ (da93183).

Sign-off
--------

Both levels ended SIGNOFF PASS under the release bars::

   PASS  lock         3 of 3 items passed, 1 s
   PASS  rebuilt      4 of 4 items passed, 2 s
   PASS  equiv        6 of 6 items passed, 90 s
   PASS  frozen       5 of 5 items passed, 128 s
   PASS  rtl          7 of 7 items passed, 325 s
   PASS  bench        16 of 16 items passed, 366 s
   PASS  mutants      2 of 2 items passed, 837 s
   PASS  ir           2 of 2 items passed, 841 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS xcf_partition: 31 passed; not applicable: antenna, levels, faults

   PASS  lock         3 of 3 items passed, 1 s
   PASS  rebuilt      4 of 4 items passed, 6 s
   PASS  frozen       6 of 6 items passed, 368 s
   PASS  grid         7 of 7 items passed, 2003 s
   PASS  ir           2 of 2 items passed, 2539 s
   PASS  routing      6 of 6 items passed, 6264 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS xcf_top: 32 passed; not applicable: antenna, faults

Every other check passed at both levels. The partition's frozen check kept ports, clock tree, pins, pin order and outline against release 1.3's final DEF, with 346 cells added, 29 removed, 306 resized and 183 moved and 3,239 nets rerouted; the top's kept placement as well, with 94 cells added, none removed, resized or moved, and 224 nets rerouted. The partition's equiv check proved its final netlist against the resynthesized RTL with ``scan_en`` at 0, and its rtl check left 149 of 11,682 compare points to 20,000 random cycles, as in earlier runs. The bench check ran the twelve runs with the held-fill case in ``backpressure`` at both levels.

.. list-table::
   :header-rows: 1

   * - figure
     - ``xcf_partition``
     - ``xcf_top``
   * - setup / hold
     - +13.3 / +8.3 ps
     - +27.1 / +6.8 ps, against the partition's views
   * - power on the workload run at TT
     - 36.50 mW
     - 315.54 mW
   * - static IR drop, worse rail
     - 0.32%
     - 0.81%
   * - routed cells, cell area
     - 25,410, 3,551.5 um²
     - 45,599, 6,454.6 um²
   * - wire length
     - 230,697 um
     - 690,057 um
   * - synthesized cells
     - 20,121
     - 25,095
   * - mutants, all and control
     - 28 of 30 (93.3%), 19 of 20 (95%)
     - 26 of 30 (86.7%), 20 of 20 (100%)

The partition's figures equal run 037's. The top's setup and hold equal run 035's, and its power rose by 0.17 mW with the partition's new views. The mutant survivors are the partition's 7, 16 and control mutant 100 (doc/verification.rst, section Release 1.3.2), and the top's 0, 2, 9 and 26.

Flat timing and project checks
------------------------------

Flat timing across both levels passed::

   PASS  func slow: setup 17.5 ps from u_partition_3/u_ingress.protocol_errors[0]$_SDFF_PP0_/QN to u_partition_3/u_registers.protocol_error_count[31]$_SDFF_PP0_/D, hold 22.3 ps ...
   PASS  func fast: setup 195.6 ps ..., hold 7.6 ps from u_crossbar.dest_port[1].u_arbiter.owner[7]$_DFFE_PP_/QN to u_crossbar.dest_port[4].data_q_n[31]$_DFF_P_/SI
   PASS  shift slow: setup 5944.8 ps ..., hold 22.3 ps ...
   PASS  shift fast: setup 6469.7 ps ..., hold 7.6 ps ...

Every project check passed (``make checks``), among them:

* scan shift through the partition's 4 chains and the top's 9, and the three four-state runs;
* SLVT 2.2% of the partition's cells and 6.3% of the top's;
* the IR drops added: 0.32% + 0.79% = 1.11% on VDD and 0.31% + 0.81% = 1.12% on VSS;
* the bump list, the clock arrival report, and the budget report: every port group within its budgets in both modes at SS and FF, least margin 5.3 ps (``xbar_out`` minimum at SS), ring clock offsets 8.4 to 123.3 ps at SS and 5.0 to 75.3 ps at FF;
* the cell kind report: 1,160 and 394 hold buffers (9,674 over the eight partitions and the top), 884 inverters behind the top's flops, all 600 and 1,850 spare cells unused and unmoved;
* ``make check-eco-change`` (all three change files are their scripts'), ``make eco-report`` (partition 79,003 shapes added and 64,610 removed on M2 to M6 and V1 to V5, none on M1) and the bad-input cases of both scripts and of the ECO stage;
* the saturation run on the RTL and on both levels' final netlists, 7,719 cycles each, and its failure on release 1.3's netlists with 16 errors.

DRC windows that the changes touched
------------------------------------

``scripts/drc_window_groups.py FINAL_DEF RUN_FOLDER... --changed-from START_DEF``, with the register files' LEF (and at the top the partition's LEF and DEF), lists the 10 um windows where a wire or via of the final DEF differs from release 1.3's final DEF, and which of them ran the deck:

* Partition, this run's default draw and ``signoff run signoff/xcf_partition.toml --only drc --seed N -j 2`` for N = 1 to 4 on the main build of the same GDS (each in its own output folder, 11 to 15 min, every draw passing): 143,613 shapes differ, in 95 of the 108 windows, of which 70 ran the deck (74%): 50 of 54 in the core logic, 17 of 21 at the edges and 3 of 20 over the macros. Over all five draws 71 of the 108 windows ran.
* Top, this run's default draw (286 of 1,428 windows, 175 of the spine's 480): 3,598 of the top's own shapes differ, in 5 windows, all in the spine, and all 5 ran the deck. The partitions' insides at the top are the partition's own GDS, covered by the partition's draws.

Times
-----

Release 1.3's build 5 min, the changes, repair, views, pictures and hand-off 4 min, the partition's sign-off 14 min (18:34:34 to 18:48:36), the top's 1 h 44 min (to 20:33:05), and flat timing and the project checks 22 min (20:33:05 to 20:55:36). The machine also ran the partition's four DRC seeds and ``make cell-kind-report eco-report`` on the main build beside it.
