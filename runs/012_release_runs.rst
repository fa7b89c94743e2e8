012 Release runs
================

The release bars of the sign-off command (``signoff run --release``) allow nothing to stay open. The top's release run of run 011 was stopped before it ended, together with its build folder, so we built both levels again and ran the release runs on the new build.

Build
-----

We cloned commit 4029900 into an empty folder, with build/ linked to an empty folder, and ran the layout, view and hand-off targets of ``make signoff`` on four threads. The commits after 7c04694 change no flow command for a build in which every view exists. The partition's GDS was written 3 min 39 s after the start, the top's after 8 min 31 s, and ``make handoff`` then collected 15 views. Each of the 15 has the same SHA-256 checksum as the views of run 011's layouts (the top's GDS 247e907a..., the partition's 76cadd23...), so the layouts of this run are those of run 011.

Release runs
------------

The partition and then the top were run one at a time on 12 cores, with ``signoff run signoff/NAME.toml --release -j 12``::

   SIGNOFF PASS xcf_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS xcf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - figure
     - xcf_partition
     - xcf_top
   * - setup slack, SS
     - +11.4 ps
     - +31.0 ps
   * - hold slack, worst corner
     - +10.2 ps (func, FF)
     - +3.4 ps (shift, FF), +5.5 ps at SS
   * - static IR drop VDD / VSS
     - 0.42% / 0.42%
     - 1.30% / 1.34%
   * - line and branch coverage
     - 100% / 99.4%
     - 100% / 99.6%
   * - mutants caught, all / control
     - 27 of 30 / 19 of 20
     - 26 of 30 / 20 of 20
   * - time
     - 26 min
     - 201 min

Each level's record check compared 18 figures with runs/signoff.csv and passed, and every figure in the table equals run 011's. The top's run also passed its levels check (the partition's PASS on the same GDS and RTL), DRC, LVS and the routing check with no router violation, with 54,622 placed cells and 509.6 mW in the workload at TT.

The top's release run took 201 minutes against the 94 of run 011's sign-off run of the top. A CI run and flow runs shared the machine during its first hour, and its two timing audits at SS ran one after the other on one core each (49 minutes for shift, 49 for func).

Not checked
-----------

* The release runs draw the same DRC windows as run 011 (286 of the top's 1,428, 36 of the partition's 108).
* Flat timing and the project's checks were not run on this build. Its layouts are those of run 011, where they passed.
