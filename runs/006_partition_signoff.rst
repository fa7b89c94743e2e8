006 Partition sign-off
======================

The partition's whole sign-off run (``signoff run signoff/xcf_partition.toml``) was made at commit 4435f13 on the layout of run 004 with the port buffers, shift-hold and timing ECO stages (final database of 07:41). It differs from the run at 3ec507f in one way: the partition's design description now lists every bench run of the top, where it listed ``workload`` alone.

Every check but mutants and record passed::

   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  gatesim      22 of 22 items passed
   OPEN  mutants      1 of 2 items passed
           fail all: 50 % (at least 85), 15 of 30 caught

Mutants stood open under their row in signoff/pending. The record check failed because runs/signoff.csv held no row for the hashed throughput that this run gave (88.35 GB/s), so the run ended SIGNOFF FAIL. That row was then added from this run's report.

.. list-table::
   :header-rows: 1

   * - figure
     - 3ec507f (workload only)
     - 4435f13 (eleven runs)
   * - mutants over all modules
     - 11 of 30
     - 15 of 30
   * - mutants in control logic
     - 14 of 20
     - 14 of 20
   * - setup at SS, hold at FF
     - +11.4 ps, +10.2 ps
     - same layout
   * - IR drop
     - 0.42%
     - same layout

The survivors lie in scoreboard slots that the eleven runs never fill, in the ring node's busy term and in the reset gating of the tag clock gates. The ``deep`` bench run and the stricter ``ring_access`` checks were added afterwards (ce2807a, 4e7cead). Replayed one survivor at a time against the mutated netlist of the earlier check, they catch 26 of 30 over all modules and 16 of 20 in control logic, but the sign-off mutant check has not been rerun on them, so the row stays in signoff/pending.
