028 Release 1.2: the figures recorded
=====================================

Release 1.2 moves most sign-off figures: the register polarity and register file clock gates change the RTL, and the hold repair, scan order and budgets change both layouts. This run records them: ``SIGNOFF_RECORD=1 make signoff`` from a clean checkout of c44ccc2 inside the project's tree with an empty build folder, on 2026-12-24 from 15:28:52 to 17:56:40 UTC (exit 0). It ran without the release bars, since the sign-off command records in no release run. The lock check applied at both levels.

Layouts
-------

The clean build gave the GDS of the main build of run 026 at both levels (partition 2f7b6749..., top 78e0dbb7...), so the flow repeats from a clean checkout. The builds took 6 min 26 s.

Sign-off
--------

Both levels ended SIGNOFF PASS, and flat timing and every project check passed::

   PASS  lock         3 of 3 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS xcf_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  lock         3 of 3 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS xcf_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS  func slow: setup 11.0 ps from u_partition_3/u_line_buffer.g_piece[0].header_piece[9]$_SDFF_PP0_/QN to u_partition_3/u_scoreboard.retire_as_error[46]$_SDFF_PP0_/D, hold 22.6 ps ...
   PASS  func fast: setup 184.0 ps ..., hold 4.7 ps ...
   PASS VDD         0.32%    0.79%    1.11%
   PASS VSS         0.31%    0.81%    1.12%

The partition's sign-off took 21 min, the top's 1 h 53 min, and flat timing and the project checks 7 min. The machine also ran the DRC draws below and the layout trials of run 027 on up to ten further cores.

.. list-table::
   :header-rows: 1

   * - figure
     - ``xcf_partition``, release 1.1.1 (run 022)
     - ``xcf_partition``, this run
     - ``xcf_top``, release 1.1.1 (run 022)
     - ``xcf_top``, this run
   * - setup at SS / hold
     - +20.2 / +4.8 ps
     - +20.4 / +6.2 ps
     - +24.7 / +5.2 ps
     - +11.2 / +4.7 ps
   * - flat timing: setup at SS / hold at FF
     -
     -
     - +4.9 / +7.7 ps
     - +11.0 / +4.7 ps
   * - static IR drop, VDD / VSS
     - 0.42% / 0.42%
     - 0.32% / 0.31%
     - 1.31% / 1.34%
     - 0.79% / 0.81%
   * - power at TT on the workload
     - 60.6 mW
     - 36.5 mW
     - 508.6 mW
     - 315.5 mW
   * - synthesized cells
     - 20,985
     - 19,985
     - 28,952
     - 24,901
   * - routed cells / cell area
     - 26,773 / 3,721.6 um2
     - 24,398 / 3,458.9 um2
     - 47,467 / 6,372.9 um2
     - 44,182 / 6,251.3 um2
   * - wire length
     - 231,439 um
     - 229,230 um
     - 722,235 um
     - 697,440 um
   * - mutants, all / control
     - 93.3% / 95%
     - 90% / 95%
     - 86.7% / 100%
     - 86.7% / 100%
   * - coverage, lines / branches
     -
     - 100% / 97.2%
     - 100% / 99.6%
     - 100% / 98.0%

The worst setup paths moved: in the partition to the enable of the line buffer's input clock gate (+20.4 ps from ``xbar_in_valid``), and at the top from ``hub_done_ready`` into the completion tracker's copy counters (+11.2 ps), which the register polarity of run 025 holds in complement. The top's hold is +4.7 ps on a crossbar queue's scan hop at FF.

The partition's mutant survivors are draws 0, 7 and 16, and control draw 110. The top's are draws 0, 2, 9 and 26, a new draw after the RTL changed. The bench is locked and none of them got a new test. doc/verification.rst, section Mutants, lists them.

Project checks
--------------

Every check of ``make checks`` passed in this run: the scan shift of the partition's 4 and the top's 9 chains, the four-state runs, the SLVT share (2.3% and 3.5%), the summed IR drop (1.11% and 1.12% against 2%), the bump list, the port-register clock arrival, the budget report in all four sessions, and the cells by kind (24,398 and 44,182 cells adding up). The budget report's least margin is 5.3 ps, on the spine outputs' minimum at SS, and the ring clock offsets run from 8.7 to 131.8 ps against -25 to 140 ps.

DRC draws
---------

The drc check runs its deck on 36 of the partition's 108 windows and 286 of the top's 1,428, and ``--seed`` draws others. On the main build, whose GDS equal this run's, we ran ``signoff run signoff/LEVEL.toml --only drc --seed N -j 3`` with its own output folder for each draw, and counted the distinct windows with ``scripts/drc_windows.py``:

.. list-table::
   :header-rows: 1

   * - level
     - draws
     - distinct windows
     - verdict
   * - ``xcf_partition``
     - this run's default draw and seeds 1 to 3
     - 68 of 108 (63%)
     - every draw passed, 9 to 12 min a seed
   * - ``xcf_top``
     - this run's default draw and seeds 1 and 2
     - 524 of 1,428 (37%)
     - every draw passed, 60 to 64 min a seed

Run 029 lists the draws that ended after this record.

What was not run
----------------

* No run under the release bars was made on c44ccc2. Run 029 is that run, on the commit that holds the figures written here.
* DRC stays sampled.
