018 Release 1.1
================

Release 1.1 is the layout of run 017's last rebuild (b11j, commit 333cb79), built again from a clean checkout and signed off. The layouts moved the sign-off figures beyond the record check's 2%, so they had to be recorded again. The sign-off command records in no release run: ``SIGNOFF_RELEASE=1 SIGNOFF_RECORD=1 make signoff`` at 333cb79 built both levels and then stopped at each level with ``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own``. ``make signoff`` now stops at once on that pair (c354ae6). We therefore made one ``SIGNOFF_RECORD=1 make signoff`` from a clean checkout of 504d19c with an empty build folder, on 2026-12-23 from 20:12, without the release bars. Between 333cb79 and 504d19c only documents, records and the script's stop changed.

Layouts
-------

The clean rebuild of 333cb79 gave the GDS of b11j byte for byte (top 64371f2d..., partition d2047b9b...), and the rebuild of 504d19c the same. The first run's flat timing and project checks on those layouts passed, but for the IR sum, which had no sign-off report to read::

   PASS  func slow: setup 4.9 ps ... hold 15.1 ps ...
   PASS  func fast: setup 191.7 ps ... hold 5.7 ps ...
   PASS  func slow: every port group within its maximum and minimum budget
   FAIL /var/cache/.../build/xcf_top/reports/5_place.ir_drop.rpt: missing

Sign-off
--------

Both levels ended SIGNOFF PASS, and flat timing and every project check passed, the budget report and the IR sum among them. The run took 3 h 57 min (20:12 to 00:09): the partition's sign-off 25 min, the top's 3 h 12 min, of which two single-core SS timing audits took about 49 min each.

.. list-table::
   :header-rows: 1

   * - figure
     - ``xcf_partition``
     - ``xcf_top``
   * - verdict
     - SIGNOFF PASS, 27 passed
     - SIGNOFF PASS, 28 passed
   * - setup / hold
     - +20.2 / +4.8 ps (shift, FF)
     - +25.2 / +4.3 ps
   * - static IR drop
     - 0.42%
     - 1.31% VDD, 1.34% VSS (added 1.73% and 1.76%)
   * - power at TT
     - 60.6 mW
     - 508.9 mW
   * - coverage, lines / branches
     - 100% / 99.4%
     - 100% / 99.6%
   * - mutants, all / control
     - 93.3% / 95%
     - 86.7% / 100%
   * - cell area
     - 3,721.6 um2
     - 6,534.2 um2

Flat timing: func SS setup +4.9 ps, FF hold +5.7 ps in both modes. The record check wrote 16 figures for each level to runs/signoff.csv (``SIGNOFF_RECORD=1``), committed with this record.

DRC windows
-----------

The drc check runs its deck on a sample of windows, and ``--seed`` draws others. We ran ``signoff run signoff/LEVEL.toml --only drc --seed N`` on the layouts of 333cb79 (b11j, the same GDS) and counted the distinct windows with ``scripts/drc_windows.py``, which knows a window by the centre of its clipped metal:

.. list-table::
   :header-rows: 1

   * - level
     - draws
     - windows a draw
     - distinct windows, all draws
     - share of the die
     - time a draw
   * - ``xcf_partition``
     - the default one (run 018), seeds 1, 2 and 3
     - 36 of 108
     - 70
     - 65%
     - 20 to 22 min on 2 cores
   * - ``xcf_top``
     - the default one (run 018), seed 1
     - 286 of 1,428
     - 413
     - 29%
     - 112 min on 3 cores, 7.2 GB

Seeds 2 and 3 of the top were not run, since a draw takes nearly two hours. The count keys a window by a rounded centre, so two windows can share a key: the top's default draw of 286 windows counts as 285.

That is the command's sampling, and no draw checks the whole die. Every draw passed with no judged marker.

Not done or not checked
-----------------------

* No run under the release bars was made for release 1.1. Release 1.0's release runs (run 012) are the last ones.
* The partition's hold in shift at FF is +4.8 ps in sign-off, on the ring node's paths, after the shift-mode hold ECO of run 017.
* The top's DRC seeds 2 and 3 were not run.
