019 Release 1.1 under the release bars
======================================

Run 018 recorded release 1.1's sign-off figures in a run without the release bars, because the sign-off command records in no release run. This run is the release run that compares with them: ``SIGNOFF_RELEASE=1 make signoff`` from a clean checkout of 476e20d (the commit that recorded run 018) with an empty build folder, on 2026-12-24 from 03:15. Between 504d19c and 476e20d only documents, records and the picture targets changed.

Layouts
-------

Both levels were built again from the checkout and gave the GDS of runs 017 and 018 byte for byte: partition d2047b9b..., top 64371f2d... (build/handoff/SHA256SUMS). Synthesis to the hand-off views took 5 minutes.

Sign-off
--------

Both levels ended SIGNOFF PASS under the release bars, and the record check compared all 18 items of each level with runs/signoff.csv::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS xcf_partition: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS xcf_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Flat timing and every project check passed, the budget report among them::

   PASS  func slow: setup 4.9 ps from u_partition_6/u_scoreboard.clear_copy_q[2]$_SDFF_PP0_/QN to u_partition_6/u_egress.queue_slot_0[0]$_SDFFE_PP0P_/D, hold 15.1 ps ...
   PASS  func fast: setup 191.7 ps ..., hold 5.7 ps ...
   PASS VDD         0.42%    1.31%    1.73%
   PASS VSS         0.42%    1.34%    1.76%
   PASS  func slow: every port group within its maximum and minimum budget
   PASS  shift fast: every port group within its maximum and minimum budget

The figures equal run 018's, as the record check required:

.. list-table::
   :header-rows: 1

   * - figure
     - ``xcf_partition``
     - ``xcf_top``
   * - setup / hold
     - +20.2 / +4.8 ps (shift, FF)
     - +25.2 / +4.3 ps
   * - static IR drop
     - 0.42%
     - 1.31% VDD, 1.34% VSS (added 1.73% and 1.76%)
   * - power at TT
     - 60.6 mW
     - 508.9 mW
   * - mutants, all / control
     - 93.3% / 95%
     - 86.7% / 100%
   * - DRC windows of the default draw
     - 36 of 108
     - 286 of 1,428

The whole run took 2 h 14 min (03:15 to 05:29): builds 5 min, the partition's sign-off 15 min, the top's 1 h 47 min, flat timing and the project checks 7 min. From 03:44 the machine also ran the partial sign-off runs of run 020 and a DRC draw, on three to seven of its fifteen cores.

What was not checked
--------------------

* The lock check was not applicable, since a checkout outside the project's tree has no locked limits beside it. ``signoff lock`` on the working copy gave ``LOCK PASS`` (0 of 2 locked files missing or changed).
* The top's timing checks read the partition's timing views, which run 020 found to be timed with no wires. Flat timing, which reads both levels' netlists and extracted wires, passed. The signed-off layouts stand, but release 1.1's hand-off Liberty views of the partition are faulty, and the views written by the flow of run 020 replace them.

DRC windows
-----------

Run 018 left the top's seeds 2 and 3 undrawn. We ran ``signoff run signoff/xcf_top.toml --only drc --seed N -j 3`` on release 1.1's top GDS for seeds 1, 2 and 3, each in a folder of its own, and counted the distinct windows of the four draws with ``scripts/drc_windows.py``:

.. list-table::
   :header-rows: 1

   * - draws of the top
     - distinct windows
     - share of 1,428
   * - run 019's default draw and seed 1
     - 413 (as in run 018)
     - 29%
   * - the default draw and seeds 1, 2 and 3
     - 589
     - 41%

Every draw passed with no judged marker, in 64 to 70 minutes each beside other runs. The partition's four draws of run 018 covered 70 of its 108 windows. No draw checks the whole die.
