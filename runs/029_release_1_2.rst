029 Release 1.2 under the release bars
======================================

Run 028 recorded release 1.2's figures at c44ccc2. Commit 76c892f adds them to runs/signoff.csv. This run puts release 1.2 under the release bars: ``SIGNOFF_RELEASE=1 make signoff`` from a clean checkout of 76c892f inside the project's tree with an empty build folder, on 2026-12-24 from 17:57:33 to 20:19:05 UTC (exit 0). The lock check ran at both levels.

Layouts
-------

Both levels were built again and gave run 028's GDS byte for byte (build/handoff/SHA256SUMS):

.. list-table::
   :header-rows: 1

   * - view
     - SHA-256, first 16 digits
   * - ``xcf_partition.gds``
     - 2f7b67496d31ee3a
   * - ``xcf_top.gds``
     - 78e0dbb76b973982
   * - ``xcf_partition.{ss,tt,ff}.lib``
     - 6746af711d10d0fc, ca5e3e894e1fc81e, 1a1f29b50fc7503a
   * - ``xcf_partition.lef``, ``.v``, ``.spef``
     - 909e9816dd0a4f4f, 9aaeafe74c0d9733, c61df9fc1e0fcf51
   * - ``xcf_top.v``, ``.spef``
     - 1f6024e77b2e0ca5, b4930fceb68298b8

Every hand-off view equals run 028's but the top's SPEF, whose header carries the time of its extraction (``*DATE``). Its body is byte-identical.

Sign-off
--------

Both levels ended SIGNOFF PASS under the release bars. The lock check passed at each level, and the record check compared all 18 items of each level with runs/signoff.csv::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS xcf_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS xcf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Flat timing and every project check passed (no FAIL line in the run's output)::

   PASS  func slow: setup 11.0 ps from u_partition_3/u_line_buffer.g_piece[0].header_piece[9]$_SDFF_PP0_/QN to u_partition_3/u_scoreboard.retire_as_error[46]$_SDFF_PP0_/D, hold 22.6 ps ...
   PASS  func fast: setup 184.0 ps ..., hold 4.7 ps from u_crossbar.source_queue[1].u_queue.entry_2_n[124]$_DFF_P_/QN to u_crossbar.source_queue[0].u_queue.entry_1[132]$_DFF_P_/SI
   PASS VDD         0.32%    0.79%    1.11%
   PASS VSS         0.31%    0.81%    1.12%
   PASS  func slow: every port group within its maximum and minimum budget
   PASS  shift fast: every port group within its maximum and minimum budget
   PASS  1018 hold buffers in 6 classes, and every kind adds up to the 24398 routed cells
   PASS  404 hold buffers in 5 classes, and every kind adds up to the 44182 routed cells

.. list-table::
   :header-rows: 1

   * - figure
     - ``xcf_partition``
     - ``xcf_top``
   * - setup / hold
     - +20.4 / +6.2 ps
     - +11.2 / +4.7 ps
   * - static IR drop
     - 0.32% VDD, 0.31% VSS
     - 0.79% VDD, 0.81% VSS (added 1.11% and 1.12%)
   * - power at TT on the workload
     - 36.5 mW
     - 315.5 mW
   * - routed cells, cell area
     - 24,398, 3,458.9 um2
     - 44,182, 6,251.3 um2
   * - hold buffers
     - 1,018
     - 404 (8 x 1,018 + 404 = 8,548 in all)
   * - mutants, all / control
     - 90% / 95%
     - 86.7% / 100%

The run took 2 h 21 min: builds and hand-off views 6 min, the partition's sign-off 19 min, the top's 1 h 50 min, flat timing and the project checks 7 min. The machine also ran DRC draws, a clean build of release 1.1.1 and ``make ci`` on up to seven further cores.

Release 1.1.1 stays buildable: a clean checkout of e131bb4 in its own build folder, ``make final-partition views-partition`` and ``make gds-top final-top``, gave its GDS again (partition d2047b9bafcb61d3, top 8341895f7da3057c) in about 11 minutes during this run. ``make ci`` on a clean checkout of b67548f passed 15 of 15 steps in 842 s.

DRC draws
---------

The drc check runs its deck on 36 of the partition's 108 windows and on 286 of the top's 1,428. On the GDS of this run, which equal run 028's, the default draws and ``signoff run signoff/LEVEL.toml --only drc --seed N -j 3`` gave, counted with ``scripts/drc_windows.py``:

.. list-table::
   :header-rows: 1

   * - level
     - draws
     - distinct windows
     - verdict
   * - ``xcf_partition``
     - default draw, seeds 1, 2, 3, 4
     - 72 of 108 (67%)
     - every draw passed, 9 to 12 min a seed
   * - ``xcf_top``
     - default draw, seeds 1, 2, 3, 4
     - 671 of 1,428 (47%)
     - every draw passed, 60 to 64 min a seed

The seeds ran on the main build of c44ccc2, whose GDS equal this run's. Release 1.1.1's top had 646 of its windows over five draws (run 022).

What was not checked
--------------------

* DRC stays sampled: 33% of the partition's windows and 53% of the top's never ran the deck.
* The open items of the README, section Status of release 1.2.
