037 Release 1.3.2: the partition's figures recorded
====================================================

Release 1.3.2 makes ``STALL_CYCLES`` count while any line is held (README, section Release 1.3.2). The scoreboard change moved the partition's synthesized cell count by 3%, beyond the record check's 2%, so the partition's figures were recorded again before the release run. The top's RTL and layout are release 1.3.1's, so its recorded figures were kept.

``signoff run signoff/xcf_partition.toml -j 14 --record`` on a clean checkout of a665d47 inside the project's tree, with an empty build folder, on 2026-12-25. The layouts were made first with ``make final-partition views-partition picture-partition`` from 17:53:20 to 18:01:36 UTC, and the sign-off ran from 18:01:45 to 18:23:13 (exit 0). ``make ci`` on another clean clone of a665d47 ran beside it.

Layouts
-------

The build made release 1.3 from commit ae76a51 under build/release-1.3 (``make release-base``), whose partition GDS begins 9ee26221a7600547, as in run 033. The ECO stage then read eco/xcf_partition.eco and eco/xcf_partition_stall.eco as one change on release 1.3's routed partition, and the repair stages 6_2 and 6_3 and the fill followed.

* The partition's GDS begins a4b54370fdb97141, the same as the main build of 8ac2457.
* Its Liberty views at SS, TT and FF begin 70ad9c6946109053, bdba78153f942e99 and 56f9438da0e28c22, and equal those committed in da93183. Its LEF begins 4ad722d0e5b8ac7e, release 1.3's.

On the main build, the ECO stage's own timing after the change, before the repair, was -106.3 ps at SS on the D pin of ``u_scoreboard.any_waiting``, against +257.4 ps before it. The new OR's two NOR gates sit beside the ``held_lines`` flops, 43 um from the flop. After the repair the router's final report gave +12.6 ps setup and +8.5 ps hold.

Sign-off
--------

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 3 s
   PASS  frozen       5 of 5 items passed, 227 s
   PASS  routing      6 of 6 items passed, 592 s
   PASS  bench        16 of 16 items passed, 609 s
   PASS  equiv        6 of 6 items passed, 626 s
   PASS  rtl          7 of 7 items passed, 706 s
   PASS  drc          3 of 3 items passed, 797 s
   PASS  gatesim      24 of 24 items passed, 1151 s
   PASS  power        4 of 4 items passed, 1222 s
   PASS  mutants      2 of 2 items passed, 1264 s
   PASS  ir           2 of 2 items passed, 1281 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS xcf_partition: 30 passed; not applicable: antenna, levels, faults, record

Every other check passed too. The equiv check proved the final netlist against the resynthesized RTL of 26c99f0's scoreboard (scan_en held at 0), and the rtl check left 149 of 11,682 compare points to 20,000 random cycles, as in earlier runs. The bench check ran the twelve runs with the held-fill case in ``backpressure``.

.. list-table::
   :header-rows: 1

   * - figure
     - run 037
     - run 035 (release 1.3.1)
   * - setup / hold
     - +13.3 / +8.3 ps
     - +11.1 / +8.5 ps
   * - power
     - 36.50 mW
     - 36.48 mW
   * - static IR drop
     - 0.32% (2.24 mV), the worse rail
     - 0.32%
   * - cell area, routed cells
     - 3,551.5 um², 25,410
     - 3,546.3 um², 25,410
   * - wire length
     - 230,697 um
     - 230,185 um
   * - synthesized cells
     - 20,121
     - 20,753
   * - frozen: cells added, removed, resized, moved; nets rerouted
     - 346, 29, 306, 183; 3,239
     - 386, 69, 254, 208; 2,893
   * - mutants, all and control
     - 28 of 30 (93.3%), 19 of 20 (95%)
     - 27 of 30 (90%), 20 of 20 (100%)

The mutant survivors are 7 and 16 over all modules, as in run 035, and control mutant 100, the reset term of slot 31's tag clock gate enable stuck at 0 (rtl/xcf_scoreboard.v, ``tag_load[slot] | ~reset_n``). Slot 31's tag fields are then not cleared by a core reset. They are read only where the slot's waiting or retire bit is set, which a tag write must set first, and that write loads all three fields, so we expect no port to show it. This was not proven. Mutant 0, which survived in run 035, was caught.

The record check wrote the partition's 16 figures into runs/signoff.csv, committed in 1c6692d: cell_area_um2 3551.53, hold_slack_ns 0.008293, power_mw 36.5036, setup_slack_ns 0.01327, synth_cells 20121 and wire_length_um 230697 changed, and the other ten did not.

CI
--

``.ci/run`` with an empty environment on a clean clone of a665d47, from 18:00:34 to 18:22:45 (22 min 11 s): 15 passed, 0 failed.
