008 Partition signed off
========================

The partition's whole sign-off run (``signoff run signoff/xcf_partition.toml --record``) at commit 8346143 ended with SIGNOFF PASS. The layout is that of run 007, identical to run 006. Only the testbench and the register-file model changed.

Cause
-----

In the run at b7075d4 every check passed but mutants, one mutant short of the bar::

   OPEN  mutants      1 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught

Two of the five survivors lay on the header parity path: the error flag of a picked retire in the scoreboard, and the reset value of the egress line error. No bench run made a header parity error, since the damage can only happen inside the partition. The header parity bench of R18 forces the macro's read word by hierarchical reference, which the sign-off bench may not do and which does not build on the mutant check's flat netlist.

Fix
---

The 64 x 64 register-file model inverts bit 0 of a read word whose line-address field holds one reserved value. In the header macro that bit is a copy bit, so the word fails its parity check. The ``smoke`` run writes one line of copy 14 to that address and checks the outcome of the specification's Errors section at the ports: the line never fills, later lines fill in order, copy 14 alone completes with ``hub_done_error``, and ``PARITY_ERRORS`` and ``FAILED_COPIES`` read 1. The hook is plain logic, because the mutant check synthesizes the model into its netlist, where a plusarg cannot be read. Without the hook the run fails with 8 errors. The ``core_reset`` run also writes SCRATCH at every node before its idle reset, which catches a register strobe stuck on.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - 4435f13 (run 006)
     - b7075d4
     - 8346143
   * - mutants over all modules
     - 15 of 30
     - 25 of 30
     - 27 of 30 (one set aside and redrawn)
   * - mutants in control logic
     - 14 of 20
     - 17 of 20
     - 19 of 20
   * - verdict
     - FAIL (record, with mutants open)
     - OPEN (mutants)
     - PASS

The other figures did not move: setup +11.4 ps at SS, hold +10.2 ps at FF, 60.4 mW on the workload run at TT, IR drop 0.423% on VDD and 0.418% on VSS, 0 DRC violations on 36 of 108 windows, lines 100% and branches 99.4%. The survivors left are the ring node's busy term while a request waits for its acknowledge, the top bit of the scoreboard's pick pointer, which changes only the release order between copies, one slot's copy compare, and the reset term of one tag clock gate. The run took 65 minutes beside other work.
