021 Sign-off of the top rebuilt on views with wires
===================================================

Run 020 rebuilt the top against partition views timed on their extracted wires, and checked it in partial sign-off runs. This run signs both levels off as a whole and records the figures that the new top moved: ``SIGNOFF_RECORD=1 make signoff`` from a clean checkout of 2b23ee3 with an empty build folder, on 2026-12-24 from 05:45. It ran without the release bars, since the sign-off command records in no release run.

Layouts
-------

The clean build gave the partition's GDS of releases 1.1 (d2047b9b...) and the top's GDS of run 020's rebuild (8341895f...), so the flow repeats from a clean checkout.

Sign-off
--------

Both levels ended SIGNOFF PASS, and flat timing and every project check passed, the budget report among them. The run took 2 h 20 min (05:45 to 08:06): builds 6 min, the partition's sign-off 18 min, the top's 1 h 51 min, flat timing and the project checks 6 min. Until 06:48 the machine also ran the DRC draws of run 019 on six of its fifteen cores::

   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS xcf_partition: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS xcf_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   PASS  func slow: setup 4.9 ps from u_partition_2/u_scoreboard.clear_copy_q[2]$_SDFF_PP0_/QN to u_partition_2/u_egress.queue_slot_0[0]$_SDFFE_PP0P_/D, hold 25.0 ps ...
   PASS  func fast: setup 188.7 ps ..., hold 7.7 ps ...
   PASS VDD         0.42%    1.31%    1.73%
   PASS VSS         0.42%    1.34%    1.76%

The partition's figures equal release 1.1's. The top's moved, and were written to runs/signoff.csv, committed with this record:

.. list-table::
   :header-rows: 1

   * - figure, ``xcf_top``
     - release 1.1 (run 019)
     - this run
   * - setup at SS / hold, against the partition's views
     - +25.2 / +4.3 ps
     - +24.7 / +5.2 ps
   * - flat timing: setup at SS / hold at FF
     - +4.9 / +5.7 ps
     - +4.9 / +7.7 ps
   * - static IR drop, VDD / VSS
     - 1.31% / 1.34%
     - 1.31% / 1.34%
   * - power at TT
     - 508.9 mW
     - 508.6 mW
   * - cell area / wire length
     - 6,534.2 um2 / 734,767 um
     - 6,372.9 um2 / 722,235 um
   * - routed cells / SLVT share
     - 47,938 / 2.3%
     - 47,467 / 3.5%
   * - mutants, all / control
     - 86.7% / 100%
     - 86.7% / 100%, the same four survivors
   * - coverage, lines / branches
     - 100% / 99.6%
     - 100% / 99.6%

The top's default DRC draw (286 of 1,428 windows) passed with no judged marker. ``make pictures`` drew the layout pictures of this build, and the top's two changed.

What was not run
----------------

* No run under the release bars was made on this commit. It compares with the figures that this run wrote to runs/signoff.csv, and is the next release's run.
* The lock check was not applicable in a checkout outside the project's tree, as in run 019.
