024 Hold buffers by cause
=========================

Release 1.1.1 carries 8 x 2,716 + 662 = 22,390 hold buffers, 8.6% of its routed cells. We took the classes of ``make hold-report-partition`` and ``make hold-report-top`` one at a time, found each one's cause in the paths, and rebuilt both levels after each fix on the main build (four threads, from the stage that changed), with ``make budget-report`` and ``make flat-timing`` after each top rebuild. None of these builds had a sign-off run.

Causes and fixes
----------------

* Port outputs (843 in each partition). On run 021's layout, with views on extracted wires, the top's timing against the views held every slice output with 105.1 ps of hold slack at FF and 204.6 ps at SS. The flat share was 30.7 ps at FF. The slice output budget of -70 ps came from the faulty views. It is now 20 ps, and the spine outputs go from -10 to -5 ps (doc/budgets.rst, section Minimum budgets).
* Scan shift hops (478 in each partition, 630 at the top). A small report on the partition's final DEF traced every scan input back to its flop. Of 473 padded hops, 448 joined two leaf nets of the clock tree, while 1,762 hops within one leaf net needed no buffer. The chains were stitched by placement before the tree. flow/scan_order.tcl now regroups every run of flops between a chain's fixed links by leaf net, after the tree and before hold repair, at both levels.
* Ring clock offset. Balanced on the mean of the partitions' ring pins, the top left partitions 2, 3, 6 and 7 about 15 ps later than the others, and the first rebuild with the new budgets put their late edge at 141.9 and 142.6 ps, outside the partition's range of 140 ps. The ring branch is now balanced on the latest pin and the others trimmed up to it, which puts every pin 25 to 33 ps after its clk pin at FF.
* ``ring_rst_n`` then gave only 9.3 ps against its 20 ps budget at FF in one rebuild, from the top's ring reset pipeline. It now has a budget of its own, 0 ps, as ``rst_n`` comes from the same kind of pipeline.
* The same rebuild read flat setup at -0.4 ps at SS on ``hub_done_ready`` into the completion tracker, where the top's flow read +5.7 ps. The top's setup repair at global route now keeps a 10 ps margin.

Results
-------

.. list-table::
   :header-rows: 1

   * - build
     - partition hold buffers
     - top hold buffers
     - budget report
     - flat setup / hold
   * - release 1.1.1 (run 021)
     - 2,716
     - 662
     - pass
     - +4.9 / +7.7 ps
   * - slice and spine output budgets
     - 2,133
     - 771
     - ring offset miss at SS
     - +24.0 / +5.1 ps
   * - with the ring branch on the latest pin
     - 2,133
     - 794
     - ``ring_rst_n`` miss at FF (19.3 against 20 ps)
     - +24.0 / +5.9 ps
   * - spine outputs back to -10 ps
     - 2,350
     - 757
     - pass
     - +11.9 / +4.1 ps
   * - spine outputs 0 ps
     - 2,159
     - 815
     - pass
     - +20.9 / +6.6 ps
   * - scan order by leaf net
     - 1,875
     - 392
     - ``ring_rst_n`` miss at FF (9.3 against 10 ps)
     - -0.4 / +3.9 ps
   * - ``ring_rst_n`` at 0 ps, top setup margin
     - 1,779
     - 329
     - pass
     - +15.7 / +9.4 ps
   * - spine outputs -5 ps, with the register polarity of run 025 (9136ae6)
     - 1,799
     - 449
     - pass
     - +19.6 / +7.6 ps
   * - with the delay cells and fractional-drive logic of run 023 (d1fd3dc)
     - 1,176
     - 423
     - pass
     - +13.7 / +6.7 ps

The last build gives 8 x 1,779 + 329 = 14,561 hold buffers, 35% fewer than release 1.1.1 and short of the target of 11,195. Its partition classes are slice inputs 451 to 474, spine inputs 139 to 154, ring node 418 to 464, other internal paths (mostly the register files' write data, which needs 50 ps of hold) 598 to 624, and scan shift hops 80 to 101. Between rebuilds of one class's fix the other classes moved by up to 60 buffers each, so a single build's figure is good to about that much.

The last row is the layout of commit 9136ae6, the constraints and flow as committed with the RTL of run 025. Its partition has 25,573 routed cells (26,773 in release 1.1.1) and its top 44,066 (47,467), counted by ``make cell-kind-report``, which passed at both levels. The flow's own timing read +19.6 / +12.5 ps in the partition and +22.2 / +7.1 ps at the top, with no router markers, and flat timing passed at +19.6 / +7.6 ps. In all it carries 8 x 1,799 + 449 = 14,841 hold buffers. With the hold repair of run 023 added (commit d1fd3dc, the last row) the partition has 1,176 (slice inputs 176, spine inputs 258, ring inputs 10, port outputs 116, ring node 211, scan shift hops 49, other internal paths 356) and 24,993 cells, the top 423 and 43,226 cells, and in all 8 x 1,176 + 423 = 9,831, under the target of 11,195. The flow read +12.8 / +11.5 ps in the partition and +24.8 / +5.7 ps at the top, and the budget report and flat timing (+13.7 / +6.7 ps) passed.

What was not done
-----------------

* No sign-off run was made on any of these builds.
* The ring clock offset range of the partition's shift constraints was not narrowed, although the top now delivers it within about -6 to 125 ps.
* The slice input registers keep their clock, since the sign-off clocks check bounds port registers to 44.4 ps from the mean.
* The partition's hold repair with delay cells (run 023) came in only for the last build.
