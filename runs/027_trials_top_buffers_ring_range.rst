027 Trials: the top's placement buffers and a narrower ring clock range
=========================================================================

Two trials on copies of the main build of commit c44ccc2, each with four threads, to see whether two more kinds of overhead could be cut. Neither changed the release, and neither had a sign-off check.

The top's buffers from timing-driven placement
----------------------------------------------

The cells by kind report (doc/budgets.rst, section Cells and power by kind) gives the top of commit c44ccc2 15,280 timing repair buffers, and 13,089 of them first appear in ``3_global_place``. Timing-driven global placement runs design repair at its timing iterations and keeps the buffers that this inserts. The log of that build reads ``Total timing-driven delta area: 1811.03 (+33.54%)``. The question was whether these buffers serve the layout or only the placer's estimate.

One top build on a copy of the main build, from ``3_global_place`` on, with four threads and the partition of c44ccc2. The only change was ``-keep_resize_below_overflow 0`` on the top's ``global_placement``, so that the placer reverts every buffer and size of its own repair. The partition and every other setting stayed as committed. No sign-off check was run on the trial.

.. list-table::
   :header-rows: 1

   * - figure
     - c44ccc2 as committed
     - trial
   * - timing repair buffers (``rebuffer``, ``split``, ``clone``)
     - 15,280
     - 7,876
   * - design repair buffers (``load_slew``, ``max_length``, ...)
     - 126
     - 7,859
   * - hold buffers
     - 404
     - 586
   * - routed cells
     - 44,182
     - 44,560
   * - routed cell area, um2
     - 6,251.3
     - 6,406.0
   * - flow setup / hold at the end, ps
     - +7.4 / +4.7
     - +26.7 / +8.1

Without the placer's buffers, design repair at ``4_repair`` found 2,737 slew violations and 3,453 long wires and inserted 8,076 buffers on 3,632 nets. The top's nets are long: each partition's crossbar data and credit buses run from its pins to the crossbar at the die centre, up to about 250 um across a 507 um die, and the spine's ring and hub buses cross the die too. The buffers that the placer keeps are therefore the ones that slew and wire-length repair would add anyway, and leaving them out added 378 cells and 155 um2.

The trial's setup was 19 ps better and it had 182 more hold buffers. No flat timing or budget report was run on it. Longer wire limits or a higher slew limit for the top's repair were not tried, since the slew limit is the specification's and sign-off checks it.

A narrower ring clock range
---------------------------

The partition's shift SDC closes its ring node's hold for a ``ring_clk`` pin from 25 ps before to 140 ps after its ``clk`` pin (doc/budgets.rst, section Ring clock offset). On the build of c44ccc2 the budget report read the offsets as 12.7 to 131.8 ps at SS and 8.7 to 83.2 ps at FF. The trial moved the range to 0 to 140 ps (source latency 70 ps, hold uncertainty between the two clocks 80 ps) and rebuilt the partition from ``5_2_shift_hold`` and the top against its views.

.. list-table::
   :header-rows: 1

   * - build
     - ring node hold buffers in the partition
     - ring offsets at SS, ps
     - ring offsets at FF, ps
     - budget report
   * - c44ccc2, range -25 to 140 ps, top ring pins 30 ps after ``clk``
     - 191
     - 12.7 to 131.8
     - 8.7 to 83.2
     - pass
   * - range 0 to 140 ps, top ring pins 30 ps after ``clk``
     - 144
     - -5.7 to 109.7
     - -3.5 to 69.1
     - miss at the low edge, at SS and FF
   * - range 0 to 140 ps, top ring pins 50 ps after ``clk``
     - 144
     - 13.8 to 144.4
     - 2.5 to 83.1
     - miss at the high edge at SS (partitions 1 and 5)

Each partition's offsets spread over about 110 ps at SS and 70 ps at FF, from the derates on both trees, and over 142 ps across both corners. The rebuilt top also put the pins up to 20 ps earlier against the new views at the same setting. A range of 140 ps therefore leaves no room for the top's coarse balance, and it would save 47 buffers a partition, 376 in all. The range stays at -25 to 140 ps.
