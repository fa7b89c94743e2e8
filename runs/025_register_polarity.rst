Register polarity against the inverters behind the flops
========================================================

The kit's flops with a scan twin give only QN, and synthesis keeps every register at the polarity of the RTL, so a register whose true value is read gets an inverter. On the synthesized netlists of run 021 (commit e131bb4) ``make inverter-report`` found 6,665 such inverters of the top's 7,669 and 1,771 of the partition's 3,202 (Project checks, section Inverters behind the flops). The top's class table showed where they sat:

* 4,128 in the crossbar's input queues, each between one entry's QN and the select of the next entry (``to reg``).
* 1,288 between the crossbar's output registers and the partitions' ``xbar_in`` and ``xbar_out_credit`` pins.
* 1,023 in hold selects and counters that read their own register (``own loop``), 370 of them in the completion tracker.

Few of them drive a flop's D pin directly (5 at the top), because a select or a reset gate nearly always stands between.

Synthesis settings first
------------------------

We built the top from the RTL of e131bb4 with two changed copies of the synthesis script in a scratch folder. Without the same-polarity rule the netlist was identical. With the register policy that lets a register hold its complement, and no kept registers, 6,554 inverters remained, because synthesis does not move an inversion across a register. Neither setting can be used anyway, since sign-off's rtl and equiv checks pair registers by name and value. Synthesis does take the inversion into the next gate where a cell fits. The crossbar's data select, for example, already read the queue heads' QN through OA332 cells. The inverters that remain are those where no such cell exists, so the polarity has to change in the RTL.

Experiments
-----------

Each row is one synthesis of the top with the project's settings on a changed copy of the RTL, in under 10 s on 4 threads. Cells are standard cells, area is their Liberty area, and the slack is synthesis's layout estimate at 888 ps.

.. list-table::
   :header-rows: 1

   * - RTL
     - inverters behind flops
     - cells
     - area um²
     - estimate slack
   * - e131bb4 (run 021)
     - 6,665
     - 28,952
     - 4,298.1
     - 3 ps
   * - queue entries 0 and 2 and the crossbar outputs in complement, selects as choices
     - 3,762
     - 30,619
     - 4,391.6
     - 5 ps
   * - the same, with the inverted push word kept as a net
     - 1,201
     - 29,525
     - 4,407.1
     - 0 ps
   * - the same polarity, selects as AND-OR terms
     - 1,229
     - 25,685
     - 4,129.0
     - 4 ps
   * - AND-OR selects with the polarity of e131bb4
     - 7,524
     - 29,894
     - 4,324.0
     - 3 ps
   * - AND-OR selects, and the tracker's retired, count and total in complement
     - 1,134
     - 25,463
     - 4,127.9
     - 2 ps
   * - the same, with the credit pools' counters in complement
     - 1,133
     - 25,556
     - 4,136.1
     - 3 ps
   * - AND-OR selects, the tracker's total clock-gated, retired and count true
     - 1,110
     - 25,362
     - 4,106.5
     - 3 ps
   * - AND-OR selects, the total clock-gated, retired and count in complement (committed)
     - 898
     - 24,901
     - 4,098.3
     - 1 ps

With the selects written as choices, synthesis built the two inverted entries' selects on the true values and inverted both the entry it read and its result, which cost more cells than it saved. Written as AND-OR terms the selects read the next entry's QN and a shared inverted push word. A hold select or a counter keeps its inverter whatever the register's polarity, as the credit pools and the tracker's total showed. The total is loaded once a copy, so a clock gate of its own (16 in all) replaced its 224 hold selects and their inverters.

The partition took the same change on its port and macro registers: the crossbar output register in ingress, the egress port register and the line buffer's input register hold the complement. The reset gates in front of them now take the true inputs and give the complement (NAND2 behind ``xbar_in_data``, OR2 behind the QN of ``decode_beat``), so those inverters went.

Results
-------

Both levels were synthesized with ``make synth-partition`` and ``make synth-top`` from the RTL of the commit that adds this record, in the build copied from run 021. The classes from ``make inverter-report``:

.. list-table::
   :header-rows: 1

   * - level and RTL
     - flop
     - partition
     - macro
     - output
     - logic
     - mix
     - total
     - own loop
     - to reg
   * - top, e131bb4
     - 5
     - 1,319
     - 0
     - 0
     - 5,330
     - 11
     - 6,665
     - 1,023
     - 4,220
   * - top, this change
     - 5
     - 31
     - 0
     - 0
     - 851
     - 11
     - 898
     - 684
     - 72
   * - partition, e131bb4
     - 2
     - 0
     - 148
     - 334
     - 1,210
     - 77
     - 1,771
     - 481
     - 227
   * - partition, this change
     - 2
     - 0
     - 3
     - 19
     - 1,055
     - 63
     - 1,142
     - 485
     - 60

The top's 898 are the credit pools' counters (219), the crossbar's arbiters and queue occupancy (183), the ring node (141), the completion tracker (140), the top registers (130), the retire registers' decoders (58) and the reset pipeline (27). Of them 684 sit in their own register's loop. The partition's remaining 1,142 are mostly the scoreboard's (830).

.. list-table::
   :header-rows: 1

   * - figure
     - partition e131bb4
     - partition now
     - top e131bb4
     - top now
   * - standard cells
     - 20,985
     - 20,536
     - 28,952
     - 24,901
   * - inverters
     - 3,202
     - 2,725
     - 7,669
     - 3,669
   * - logic
     - 14,215
     - 14,243
     - 13,349
     - 13,282
   * - flops
     - 3,486
     - 3,486
     - 7,884
     - 7,884
   * - clock gates
     - 76
     - 76
     - 40
     - 56
   * - standard-cell area
     - 2,937.9 um²
     - 2,926.3 um²
     - 4,298.1 um²
     - 4,098.3 um²
   * - SLVT share
     - 5.3%
     - 4.0%
     - 1.3%
     - 1.3%
   * - estimate at 888 ps
     - met, 4 ps spare
     - met, 1 ps spare
     - met, 3 ps spare
     - met, 1 ps spare

The partition's latest path moved to the scoreboard (``u_scoreboard.clear_copy_q[1]`` to ``g_copy[11].next[7]``), which the change did not touch. The top's runs from a queue's beat counter to another queue's entry gate enable. In run 021 it ran from a credit count to such an enable.

Checks
------

* ``make eqcheck-partition`` and ``make eqcheck-top``: ``Verdict: EQUIVALENT (exit 0)``, mode replace with registers free, in 4 and 6 s.
* The same job with run 021's reference of the old RTL as the golden and the new partition netlist proved the partition equal to its old RTL at the ports (exit 0, 20 s). For the top it ended without an answer (exit 2) after 17 minutes with ``scan_en`` held at 0 and both resets named, having found no run in which the designs part. Without ``scan_en`` held it found a difference, as expected: the new total gate opens in shift mode.
* ``signoff run signoff/xcf_partition.toml --only design,bench -j 4`` and the same for ``xcf_top``: design 14 of 14 and bench 16 of 16 at both levels, 144.14 GB/s sustained and 89.22 GB/s hashed, as in run 021.
* ``signoff run signoff/xcf_top.toml --only mutants -j 4``: 27 of 30 caught (90%, run 021 86.7%) and 20 of 20 in control logic.
* ``signoff run signoff/xcf_partition.toml --only mutants -j 4``: 27 of 30 caught (90%, run 021 93.3%) and 19 of 20 in control logic (95%, as in run 021). The draw follows the RTL, so the changed files drew other mutants. Every mutant in the changed files was caught or hung the bench. The three survivors of the first draw lie in the scoreboard and the ring node, which did not change: the scoreboard's ``pointer[5]`` and the ring node's ``request`` term survived in run 021 too, and the third is the reset term of a slot's tag gate, which survived run 021's control draw at another slot. The bench, which is locked, does not reach them.

The testbench reads no register whose polarity changed. It reads the line buffer's macro pins and header wrapper, partition ports and top-level wires, whose values are unchanged.

Not run
-------

No layout, flat timing, scan simulation or whole sign-off was run on these netlists. The register names that changed are not named by the SDC, the flow scripts or the sign-off configuration. The top gains 16 clock gates, which the next layout has to take into its tree.
