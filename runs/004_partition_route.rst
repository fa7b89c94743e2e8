004 Partition through clock tree and routing, data macros moved east
=====================================================================

This run took the partition of run 003 on through the clock tree, global routing and detailed routing, found that the scoreboard was split across the data macros, and moved the macros east. The netlist is again the synthesis of the partition RTL in the working tree, before its commit (22,974 cells once placed), and the SDC is the functional one as it stood in the working tree, where chain 3's scan ports are timed on ring_clk. Macro timing rests on the typical-only fakeregfile view and is an estimate. Sign-off's own timing, IR, DRC and LVS were not run.

The scoreboard split
--------------------

With the data pair on the line between ``xbar_in_data[63]`` and ``[64]`` (run 003), placement met timing, but global routing did not:

.. code-block:: text

   u_scoreboard.candidate[18]$_SDFF_PP0_/D        -328.83 (VIOLATED)
   u_scoreboard.ready[62]$_SDFF_PP0_/D            -193.54 (VIOLATED)
   u_scoreboard.g_copy[2].next[6]$_SDFFE_PP0P_/D  -190.86 (VIOLATED)
   ...
   _25791_ NAND2x1  fanout 1  36.4 fF  slew 481 ps   (58.4, 34.8) um -> candidate[18] at (80.4, 38.1) um

The pick logic ran from one side of the data macros to the other. Only M6 crosses them, and global routing used 95 to 96% of the horizontal capacity over them. The scoreboard's 1,728 registers lay 1,098 west and 630 east of the pair. Tracing back from their D pins gave the reason: about 12,400 of the partition's 17,000 logic cells sit in front of them, the compare of each of the 64 slots with its copy's next sequence. That is 2,060 um2, too much for the 60 um west of the pair with the ingress logic beside it.

An inclusive placement region that held the scoreboard west of the ingress pins was tried first. The placer treated it as a separate area and squeezed the other 1,140 um2 of cells east of it at 49%, and its routing estimate rose to 9 to 12 times the target in the worst 1% of bins. It was dropped.

The floorplan now stands the data pair as far east as the channel that lane 1 shares with the side column allows (22 um), at x = 70.92 and 79.34 um, and the ``slice_out`` pins follow the pair's back line. The west of the core, 69.8 um wide, takes the scoreboard and the ingress logic. The scoreboard's registers lie 1,594 west, 85 east and 49 beside the pair.

.. list-table::
   :header-rows: 1

   * - first global route of each floorplan (slow corner, propagated clocks)
     - pair on the lane line
     - pair east
   * - worst setup slack, other than ``scan_out[3]``
     - -328.8 ps
     - +12.0 ps
   * - die above what detailed routing can fill
     - 10.5%
     - 4.1%
   * - gcell edges over the adjusted capacity
     - 2,797
     - 1,003
   * - wire
     - 333,181 um
     - 296,921 um

These are the earlier routes that decided the floorplan. The final route of the east floorplan, with the SDC as below, is the one in the table under Figures, and its global route differs from the earlier one (+9.1 ps, 286 gcell edges over the adjusted capacity, 1.5% of the die above what detailed routing can fill). ``scan_out[3]`` still failed by 570 to 610 ps at every stage of the earlier routes, since the SDC timed chain 3's ports against clk while its flops run on ring_clk. With the SDC timing them on ring_clk, as the last table below shows, nothing fails.

Detailed routing
----------------

The first detailed route left six markers, on two tie-high nets to lane 0's ``wmask_in`` pins. The router reached each pin by a via on the M5 track just inside the macro's edge, and that via's M4 came within spacing of the macro's own supply stripes (``Metal Spacing VSS net2142 on M4``). An M5 obstruction over the first 0.12 um inside each macro's pin edge keeps those tracks free, and the route closes with no marker. It takes about two minutes on four threads.

Figures
-------

.. list-table::
   :header-rows: 1

   * - stage
     - setup (SS)
     - hold (FF)
     - cells
     - util
     - SLVT
   * - placement (ideal clocks, hold at SS)
     - +7.1 ps
     - -6.5 ps
     - 22,974
     - 54.4%
     - 4.5%
   * - clock tree
     - +15.4 ps
     - +10.0 ps
     - 24,747
     - 56.3%
     - 3.8%
   * - global route
     - +9.1 ps
     - +5.5 ps
     - 25,296
     - 57.0%
     - 6.0%
   * - detailed route, extracted
     - +13.2 ps
     - +7.1 ps
     - 25,296
     - 57.0%
     - 6.0%

TNS is 0 at every stage. The clk tree has 3,390 sinks, 201 to 235 ps of insertion and 34 ps of skew. The 108 sinks of ring_clk see 78 ps. Hold repair added 1,176 buffers behind the tree and 473 on the global routes, most of them at the port registers, whose budgets count from the registers' mean clock arrival. Global routing leaves 286 gcell edges over the adjusted capacity, all with free tracks, and 1.5% of the die above what detailed routing can fill. Its map is doc/images/xcf_partition_congestion.png. The worst routed paths are the header macro's write data (+8.7 ps) and the scoreboard's ``ready`` compare (+11.5 ps).

Static IR drop
--------------

The placement stage's drop estimate had counted up to 14 transitions a cycle behind the SEC-DED trees, which only glitches could give, and one cell went to 0.51%. It now takes every net at half a transition a cycle, random lines at full rate, with every macro at its full-load power: 0.29% on VDD and 0.42% on VSS, against 0.5%.

Checks
------

The placement stage now fails on an unconstrained endpoint (judged with ``scan_en`` at 0) or a supply net that does not reach every cell. On the placed database with an SDC that lacked the ``slice_out`` output delays it stopped with ``There are 160 unconstrained endpoints`` and exit 1. ``make check-partition-floorplan`` passes on both DEFs: start utilization 52.9%, each pin edge facing at least 22.0 um, chains of 1,126, 1,126, 1,126 and 108 flops.

Not checked
-----------

* Sign-off timing, electrical, IR, DRC and LVS, and the GDS, which the flow does not write yet.
* Shift-mode timing in the flow, which times ``scan_en`` free on the functional clocks instead.
* The committed RTL and SDC: both runs used the working tree before their commits.
