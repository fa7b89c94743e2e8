032 Release 1.3: the figures recorded
=====================================

Release 1.3 adds spare cells at both levels, so most sign-off figures move. This run records them: ``SIGNOFF_RECORD=1 make signoff`` from a clean checkout of 214d594 inside the project's tree with an empty build folder, on 2026-12-24 from 21:48:20 to 00:27:04 on 2026-12-25 UTC (exit 2, from one project check). It ran without the release bars, since the sign-off command records in no release run. The lock check applied at both levels.

Layouts
-------

The clean build gave the GDS of the main build of run 030 at both levels (partition 9ee26221..., top 2191220c...), and every LEF and Liberty view equal to the committed ones under views/. ``make handoff`` collected 27 views (build/handoff/SHA256SUMS):

.. list-table::
   :header-rows: 1

   * - view
     - SHA-256, first 16 digits
   * - ``xcf_partition.gds``, ``xcf_top.gds``
     - 9ee26221a7600547, 2191220cadc210ed
   * - ``xcf_partition.lef``, ``xcf_top.lef``
     - 4ad722d0e5b8ac7e, 64b99abf09f1ebd8
   * - ``xcf_partition.{ss,tt,ff}.lib``
     - 7effdba129375a16, 5d64e8845da6c4e8, 3780400772ec7c3a
   * - ``xcf_top.{ss,tt,ff}.lib``
     - fabfc11b7ec775b5, 6858c46709e45bee, 1db41efe71f56950
   * - ``xcf_partition.v``, ``.spef``
     - 857c7745a5b24b72, 5b5359f1fe78121d
   * - ``xcf_top.v``, ``.spef``
     - e50faba80da39568, 3be1218ef103cb1f

Sign-off
--------

Both levels ended SIGNOFF PASS, with the lock and rebuilt checks passing::

   PASS  lock         3 of 3 items passed, 1 s
   PASS  rebuilt      4 of 4 items passed, 2 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS xcf_partition: 29 passed; not applicable: frozen, antenna, levels, faults, record
   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 10 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS xcf_top: 30 passed; not applicable: frozen, antenna, faults, record

Flat timing passed at +17.7 ps setup at SS and +7.6 ps hold at FF in both modes. Every project check passed but the clock arrival report, which failed on the spare flops::

   FAIL spare_0_dffhqnx1_0/CLK is reached by 0 clocks
   ...
   FAIL clock arrival at the slow corner, exit 1

The report required every flop's clock pin to be reached by exactly one clock, and a spare flop's clock is tied low until a change in metal uses it. Commit f6b35db leaves out the spare flops whose clocks sit on their tie nets, and the report then passed on the same build. The clock gating report, which is not one of the checks, had failed the same way on the main build and was mended in c367db9. The release run (run 033) ran both fixes.

.. list-table::
   :header-rows: 1

   * - figure
     - ``xcf_partition``
     - ``xcf_top``
   * - setup / hold
     - +5.9 / +8.8 ps
     - +27.1 / +6.4 ps
   * - static IR drop
     - 0.32% VDD, 0.31% VSS
     - 0.79% VDD, 0.81% VSS (added 1.11% and 1.12%)
   * - power at TT on the workload
     - 36.5 mW
     - 315.2 mW
   * - routed cells, cell area
     - 25,093, 3,507.5 um2
     - 45,505, 6,444.0 um2
   * - spare cells
     - 600 (24 groups)
     - 1,850 (74 groups)
   * - hold buffers
     - 1,131
     - 394 (8 x 1,131 + 394 = 9,442 in all)
   * - mutants, all / control
     - 90% / 95%
     - 86.7% / 100%

The partition's setup fell from +20.4 ps (run 029) to +5.9 ps, on a crossbar input whose hold padding moved with the new placement (R49). Throughput on the workload run is 144.14 GB/s and on hashed destinations 89.22 GB/s, as in release 1.2, since the RTL and bench are unchanged.

The run took 2 h 39 min: builds and hand-off views 10 min, the partition's sign-off 23 min, the top's 2 h 2 min, and flat timing and the project checks 6 min. The top's two timing audits took 28 and 25 min on one core each. The machine also ran the DRC draws of run 033, ``make ci`` on a clean clone of 0537c32 (15 of 15 steps passed in 19 min 23 s) and the power and clock gating reports on up to nine further cores.
