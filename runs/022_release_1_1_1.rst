022 Release 1.1.1 under the release bars
========================================

Release 1.1's partition Liberty views were timed with no wires (run 020). Commit e131bb4 writes them on extracted wires and rebuilds the top against them, and run 021 recorded that layout's figures without the release bars. This run puts it under the release bars: ``SIGNOFF_RELEASE=1 make signoff`` from a clean checkout of e131bb4 with an empty build folder, on 2026-12-24 from 09:13:17 to 11:44:13 UTC (exit 0). The checkout lay inside the project's tree, beside the locked limits and testbench, so the lock check ran at both levels (R33).

Layouts
-------

Both levels were built again and gave run 021's GDS byte for byte (build/handoff/SHA256SUMS):

.. list-table::
   :header-rows: 1

   * - view
     - SHA-256, first 16 digits
   * - ``xcf_partition.gds``
     - d2047b9bafcb61d3
   * - ``xcf_top.gds``
     - 8341895f7da3057c
   * - ``xcf_partition.{ss,tt,ff}.lib``
     - 4453166434490ac9, 308e90a384e67f49, 507fd340bbee00a9
   * - ``xcf_partition.lef``, ``.v``, ``.spef``
     - 909e9816dd0a4f4f, b23370a7339c2dd9, 58c4c66ad93ba13a
   * - ``xcf_top.v``, ``.spef``
     - f069b192879453f7, 1a606da04ffb7d7f

Every hand-off view equals run 021's but the top's SPEF, whose header carries the time of its extraction (``*DATE``). Its body is byte-identical.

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

   PASS  func slow: setup 4.9 ps from u_partition_2/u_scoreboard.clear_copy_q[2]$_SDFF_PP0_/QN to u_partition_2/u_egress.queue_slot_0[0]$_SDFFE_PP0P_/D, hold 25.0 ps ...
   PASS  func fast: setup 188.7 ps ..., hold 7.7 ps ...
   PASS VDD         0.42%    1.31%    1.73%
   PASS VSS         0.42%    1.34%    1.76%
   PASS  func slow: every port group within its maximum and minimum budget
   PASS  shift fast: every port group within its maximum and minimum budget

.. list-table::
   :header-rows: 1

   * - figure
     - ``xcf_partition``
     - ``xcf_top``
   * - setup / hold
     - +20.2 / +4.8 ps
     - +24.7 / +5.2 ps
   * - static IR drop
     - 0.42%
     - 1.31% VDD, 1.34% VSS (added 1.73% and 1.76%)
   * - power at TT
     - 60.6 mW
     - 508.6 mW
   * - routed cells, cell area
     - 26,773, 3,721.6 um2
     - 47,467, 6,372.9 um2
   * - mutants, all / control
     - 93.3% / 95%
     - 86.7% / 100%

The run took 2 h 31 min. The partition's sign-off ended at about 09:50 and the top's took 2 h 0 min, while the machine also ran four DRC draws and the layout trials of run 024 on up to seven further cores.

DRC draws
---------

The drc check runs its deck on 286 of the top's 1,428 windows, and ``--seed`` draws others. On this run's top GDS we ran ``signoff run signoff/xcf_top.toml --only drc --seed N -j 3`` for N = 1 to 4, each with its own output folder, and counted the distinct windows with ``scripts/drc_windows.py``:

.. list-table::
   :header-rows: 1

   * - draw
     - windows
     - verdict
     - time
   * - default (this run)
     - 286
     - pass
     - in the sign-off run
   * - seeds 1, 2, 3, 4
     - 286 each
     - pass
     - 58 to 74 min each
   * - together
     - 646 of 1,428 (45%)
     -
     -

The partition's GDS is unchanged since release 1.1, so its draws carry over: the default draw and seeds 1 to 3 of run 018 covered 70 of its 108 windows, all passing.

What was not checked
--------------------

* DRC stays sampled: 55% of the top's windows and 35% of the partition's never ran the deck.
* The known limits of release 1.1 carry over unchanged (README, section Status of release 1.1.1).
