036 Release 1.3.1 under the release bars
========================================

``SIGNOFF_RELEASE=1 make signoff`` from a clean checkout of 93163eb inside the project's tree, with an empty build folder, on 2026-12-25 from 07:21:46 UTC. The lock check applied at both levels, and the record check compared the figures with runs/signoff.csv as run 035 wrote it.

Layouts
-------

The build made release 1.3 from commit ae76a51 again, then both levels' changes, with the GDS of run 035 at both levels (partition 4e3cb6b06c1de4b3..., top 86b1adce277f16f3...).

Partition
---------

``SIGNOFF PASS xcf_partition: 31 passed; not applicable: antenna, levels, faults``, under the release bars, with ``PASS lock 3 of 3``, ``PASS rebuilt 4 of 4``, ``PASS frozen 5 of 5`` (ports, clock tree, pins, pin order, outline; cells_added 386, cells_removed 69, cells_resized 254, cells_moved 208, nets_rerouted 2,893) and ``PASS record 18 of 18``. Setup +11.1 ps, hold +8.5 ps, power 36.48 mW, as in run 035.

Top: the first sign-off stopped on a full disk
-----------------------------------------------

The machine's disk filled during the top's sign-off, with the builds of runs 035 and 036, a clean build of bcee3e5, a CI clone and the DRC draws of release 1.3 and 1.3.1 on it. Four checks stopped with ``no space left on device`` (routing, drc, lvs and mutants), and the record check then missed the wire length, which the routing check measures::

   ERROR drc          0 of 1 items passed, 373 s
           error run: openroad exited with 1: Error: error writing "file4": no space left on device; ...
   ERROR mutants      0 of 1 items passed, 438 s
           error run: signoff itself failed (OSError(28, 'No space left on device')); ...
   FAIL  record       16 of 17 items passed, 0 s
           fail measured: 1 recorded figures were not measured: wire_length_um
   SIGNOFF FAIL xcf_top (not signed off): 27 passed; failed: mutants, routing, drc, lvs, record; not applicable: antenna, faults

Every other check of the top passed, among them ``PASS lock 3 of 3``, ``PASS rebuilt 4 of 4``, ``PASS frozen 6 of 6`` (placement kept as well), ``PASS grid 7 of 7`` and ``PASS ir 2 of 2``, which run 035 had failed on the new cells' supply pins, and ``PASS levels 1 of 1``. Flat timing passed at +16.8 ps setup at SS and +7.6 ps hold at FF. Every project check passed, and ``make signoff`` ended at 09:28:12 with exit 2, from the top's verdict alone:

* the saturation run on the RTL and on both levels' final netlists, 7,719 cycles each, and its failure on release 1.3's netlists (16 errors);
* ``make check-eco-change`` (both change files are the script's), ``make eco-report`` and the script's and ECO stage's bad-input cases;
* the IR drops added: 0.32% + 0.79% = 1.11% on VDD and 0.31% + 0.81% = 1.12% on VSS, read from this run's sign-off reports;
* scan shift (4 and 9 chains), the four-state runs, SLVT 2.1% and 6.3%, the bump list, the clock arrival report, the budget report and the cell kind report (1,160 and 394 hold buffers, no spare changed).

Once 47 GB were freed (release 1.3's DRC draws, run 032's build, the clean build and the CI clone), the top's sign-off command of ``scripts/signoff.sh`` was started again on the same build at 09:08:31, ``signoff run signoff/xcf_top.toml -j 14 --release`` from the checkout's root. At 10:58 UTC, when this record was last written, the repeat had passed these checks, with none failed: lock, rebuilt, size, structure, design, equiv, rtl, bench, crossings, coverage, frozen, gatesim, mutants, lvs, drc, placement, grid, macros, power, parasitics, electrical, slack, corners, ir. Routing, clocks, constrained, exceptions, sdc, levels, goals and record had not ended, so release 1.3.1 is not recorded as signed off at the top. The machine stopped before the repeat ended, and the build and its logs were lost with it. The run was not made again: release 1.3.2 (runs 037 and 038) changed the partition first, so release 1.3.1 stays signed off under the release bars at the partition only.
