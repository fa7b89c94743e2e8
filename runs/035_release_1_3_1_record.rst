035 Release 1.3.1: the figures recorded
=======================================

Release 1.3.1 makes eight counters stop at all ones as a change on release 1.3's layouts (README, section Release 1.3.1), so most sign-off figures move. This run records them: ``SIGNOFF_RECORD=1 make signoff`` from a clean checkout of bcee3e5 inside the project's tree with an empty build folder, on 2026-12-25 from 05:03:43 to 07:33:37 UTC (exit 2, from the top's sign-off and two project checks). It ran without the release bars, since the sign-off command records in no release run. The lock check applied at both levels. A first try from a clean checkout of 02603b3 at 04:35 stopped in the partition's ECO stage with no log folder, and sign-off found no synthesized netlist; bcee3e5 fixed both, and that try recorded nothing.

Layouts
-------

The build first made release 1.3 from its commit ae76a51 under build/release-1.3 (``make release-base``, 5 min). Its GDS equal release 1.3's of run 033 byte for byte: partition 9ee26221a7600547..., top 2191220cadc210ed.... The partition's change, its repair and its fill, then the top's change, took about 5 min more. The GDS of both levels equal those of the main build and of a clean build of bcee3e5 made beside this run, and every LEF and Liberty view equals the committed one under views/. ``make handoff`` collected 27 views (build/handoff/SHA256SUMS):

.. list-table::
   :header-rows: 1

   * - view
     - SHA-256, first 16 digits
   * - ``xcf_partition.gds``, ``xcf_top.gds``
     - 4e3cb6b06c1de4b3, 86b1adce277f16f3
   * - ``xcf_partition.lef``, ``xcf_top.lef``
     - 4ad722d0e5b8ac7e, 64b99abf09f1ebd8 (release 1.3's)
   * - ``xcf_partition.{ss,tt,ff}.lib``
     - ede0fed9614f14eb, 2b6aaf8659fbee27, fc781883cb3bba5a
   * - ``xcf_top.{ss,tt,ff}.lib``
     - 4cf97eda265635fd, 4e80ac76ec33cf41, bf97d57d66b50df4
   * - ``xcf_partition.v``, ``.spef``
     - c32863f4512fc84e, 3bbc7f422a6f9502
   * - ``xcf_top.v``
     - 77f26650b12e32ce

Sign-off
--------

The partition ended SIGNOFF PASS, and the top SIGNOFF FAIL on two checks::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 3 s
   PASS  frozen       5 of 5 items passed, 161 s
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS xcf_partition: 30 passed; not applicable: antenna, levels, faults, record

   FAIL  grid         6 of 7 items passed, 1129 s
           fail pins: 188 supply pins are on no net of their kind (global_connect ties cells that were added late): eco_failed_copies_48/VDD, ...
   ERROR ir           0 of 1 items passed, 4178 s
           error run: the current of eco_failed_copies_48, eco_failed_copies_49, eco_failed_copies_50 and 91 more cannot be counted, since their supply pins are on no supply net
   SIGNOFF FAIL xcf_top (not signed off): 29 passed; failed: grid, ir; not applicable: antenna, faults, record

In the partition the repair stage after the change runs ``global_connect``, which ties the new cells to VDD and VSS. At the top no stage followed the ECO stage, so its 94 new cells kept their supply pins open. The sign-off's lock, rebuilt, frozen (5 of 5, keeping ports, clock tree, pins, pin order and outline), equiv, rtl, gatesim, mutants, slack, drc and power checks passed at the top. bd46846 runs ``global_connect`` in the ECO stage's incremental placement: on the main build all 188 supply pins of the top's new cells and all 596 of the partition's are then connected, and the top's GDS and views stay byte for byte those of this run. The figures written at the top (runs/signoff.csv, committed in 93163eb) are therefore those of the fixed build as well. This run was not repeated after the fix; the release run (run 036) runs it.

.. list-table::
   :header-rows: 1

   * - figure
     - ``xcf_partition``
     - ``xcf_top``
   * - setup / hold
     - +11.1 / +8.5 ps
     - +27.1 / +6.8 ps
   * - static IR drop
     - 0.32% VDD, 0.31% VSS
     - not counted (above)
   * - power at TT on the workload
     - 36.5 mW
     - 315.4 mW
   * - routed cells, cell area
     - 25,410, 3,546.3 um2
     - 45,599, 6,454.6 um2
   * - synthesized cells (the resynthesized RTL)
     - 20,753
     - 25,095
   * - frozen: cells added / removed / resized / moved, nets rerouted
     - 386 / 69 / 254 / 208, 2,893
     - 94 / 0 / 0 / 0, 224
   * - spare cells, used
     - 600, 0
     - 1,850, 0
   * - hold buffers
     - 1,160
     - 394 (8 x 1,160 + 394 = 9,674 in all)
   * - mutants, all / control
     - 90% / 100%
     - 86.7% / 100%

Flat timing passed at +16.8 ps setup at SS, on ``u_partition_4``'s ``PROTOCOL_ERRORS`` bit 31 from its ingress word register, and +7.6 ps hold at FF in both modes. Throughput on the workload run is 144.14 GB/s and on hashed destinations 89.22 GB/s, as in release 1.3. The project checks all passed but two. ``make check-ir-sum`` failed, since the top's sign-off report held no IR figure (above). ``make saturation-sim`` failed on both of its runs although each ended ``BENCH PASS`` with no error line, 7,719 cycles on the RTL and 7,719 on the netlists: the check read the word ``ERRORS`` of the run's progress lines (``PARITY_ERRORS and FAILED_COPIES from all ones less one``) as an error. fa99bdf reads only the bench's own error lines. ``make check-saturation-cases`` passed (16 errors on release 1.3's netlists), as did the scan shift of 4 and 9 chains, the four-state runs, the SLVT share (2.1% and 6.3%), the bump list, the clock arrival report, the budget report (least margin 5.4 ps, ring clock offsets 5.0 to 123.4 ps), the cell kind report (1,160 and 394 hold buffers, no spare changed), the ECO stage's seven cases, ``make check-eco-change`` and ``make eco-report``.

DRC windows that the change touched
-----------------------------------

``scripts/drc_window_groups.py FINAL_DEF RUN_FOLDER... --changed-from START_DEF`` lists the 10 um windows where a wire or via of the final DEF differs from release 1.3's final DEF, and which of them ran the deck:

* Partition, this run's default draw and ``signoff run signoff/xcf_partition.toml --only drc --seed N -j 2`` for N = 1 to 4 on the main build of the same GDS, every draw passing: 130,663 shapes differ, in 92 of the 108 windows, of which 69 ran the deck (75%): 51 of 54 in the core logic, 15 of 19 at the edges and 3 of 19 over the macros. Over all five draws 71 of the 108 windows ran.
* Top, this run's default draw (286 of 1,428 windows): 3,598 of the top's own shapes differ, in 5 windows, all in the spine, and all 5 ran the deck. With ``--seed 1`` on the main build of the same GDS (passing, 85 min at ``-j 2``), the two top draws ran on 425 distinct windows of the 1,428, and on 49% of the spine's 480. The partitions' insides at the top are the partition's own GDS, covered by the partition's draws.

Times
-----

The run took 2 h 30 min: release 1.3's build 5 min, the change, repair, views and pictures 5 min, the partition's sign-off 19 min, the top's 1 h 39 min, and flat timing and the project checks 21 min. The machine also ran a clean build and the checks of bcee3e5 (``make checks``, ``make latency``), the partition's four DRC seeds, a top DRC seed and ``make ci`` on a clean clone of ef9e574 (15 of 15 steps passed in 17 min 2 s).
