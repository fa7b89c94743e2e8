005 Top flat timing
===================

The routed top met its own timing, with the partitions read as their Liberty views, but flat timing across both levels (both netlists, each with its own extracted wires) failed in two places. Both came from clock arrivals that the top's tree stage estimated differently from the routed layout. We fixed both in the tree stage and reran the top from the clock tree on, on the placement of the earlier layout (detailed placement of the committed RTL and constraints, commit 1088010). Layout and flat runs were made by ``make final-top flat-timing`` from commit b573551, in a build folder of their own.

Setup into the partitions' port clock gates
-------------------------------------------

In the functional mode at SS, eight paths from the slice inputs failed into the enable of a clock gate just inside the partition::

   FAIL  func slow: setup -39.4 ps from slice6_in_valid to u_partition_6/u_ingress.u_skid_gate.u_icg/ENA
     39.1  976.6 v input14453/Y (BUFx4_ASAP7_75t_R)
     41.1 1017.7 v hold25016/Y (BUFx4_ASAP7_75t_R)
     42.8 1060.5 v hold25017/Y (BUFx4_ASAP7_75t_R)

The gate is clocked about 80 ps after the partition's pin, well ahead of the partition's registers, and the view gives only 102 ps of setup at ``slice_in_valid``, so the top saw +7.6 ps where the flat run saw -39.4 ps. The two hold buffers came from hold repair at the clock tree stage, where the wire estimate put partition 6's clock pin 64 ps later than the routed wires do (-41.7 ps of hold on ``slice6_in_data`` before repair). After routing the same inputs had +60 ps of hold at FF.

The clock tree and shift-hold stages now leave hold from the slice inputs to the global route stage, which repairs it on the global routes' wires. On this layout the path keeps one BUFx2 from that stage and meets setup by +23.8 ps in the flat run. The tree stage added 751 hold buffers instead of 5,439, and the global route stage 9,488 instead of 7,269.

Hold inside the partitions in shift mode
----------------------------------------

In shift mode both clock pins carry the shift clock, and 98 endpoints failed hold at FF, all inside partitions, between each partition's clk and ring_clk registers::

   FAIL  shift fast: hold -7.6 ps from u_partition_7/u_ring_node.u_access.acknowledge_q$_DFFE_PP_/QN
         to u_partition_7/u_ring_node.u_acknowledge_sync.stage1$_DFF_P_/D

The tree had brought each partition's ring registers to the top's ring registers, which were balanced to clk. Since ring_clk has 39 ps of latency inside the partition at FF and clk 95 ps, the ring_clk pins arrived 48 to 54 ps after the clk pins. The partition's own layout is timed with both pins at the same time. Measured in the flat run, the clk-to-ring_clk and ring_clk-to-clk paths of each partition share about 45 ps of hold between them, and the pin gap shifts it from one direction to the other:

.. list-table::
   :header-rows: 1

   * - layout
     - ring_clk pin after clk pin (FF)
     - clk to ring_clk
     - ring_clk to clk
   * - before (commit 1088010)
     - 48.3 to 53.6 ps
     - -7.6 ps
     - +48.0 ps
   * - offset 22 ps at the tree stage
     - 30.5 to 36.9 ps
     - +9.9 ps
     - +30.4 ps
   * - offset 12 ps at the tree stage (kept)
     - 7.8 to 28.5 ps
     - +18.8 ps
     - +5.8 ps

The tree stage now places each partition's ring_clk pin ``TOP_RING_PIN_OFFSET_PS`` (12 ps) after the same partition's clk pin at FF, and brings the top's ring registers to the partitions' ring registers. Every ring register then runs ahead of the clk registers, which in the functional mode only the 4 ns ring clock sees. The hops from the top's ring node and reset pipeline into the partitions keep +60.5 ps of hold at FF. In two runs with the same setting, where the tree stage estimated the same gaps, the routed gaps came out up to 19 ps apart (the second run also moved the top's ring registers), so the margin in shift mode is small.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - before (commit 1088010)
     - after (commit b573551)
   * - flat, func SS: setup / failing endpoints
     - -39.4 ps / 8
     - +12.0 ps / 0
   * - flat, func FF: hold
     - +10.5 ps
     - +7.6 ps
   * - flat, shift FF: hold / failing endpoints
     - -7.6 ps / 98
     - +5.8 ps / 0
   * - flat, shift SS: hold
     - +15.6 ps
     - +29.8 ps
   * - flow report: setup SS / hold FF
     - +7.6 / +10.5 ps
     - +9.1 / +6.4 ps
   * - router markers
     - 0
     - 0
   * - global route overflow (gcell edges)
     - 63
     - 57
   * - top cells / cell area
     - 57,281 / 7,416.6 um2
     - 54,054 / 7,159.9 um2

The top's clock report (``make clock-report-top``) passed its 20 checks, with every partition's ring registers within 14.5 ps of the top's at both corners.

Not checked
-----------

- The sign-off slack, electrical and clock checks have not been run on this layout, and neither have DRC, LVS nor IR drop.
- The flow's worst hold is now 6.4 ps (``ring_in_data[2]`` into the top's ring node), under the 10 ps margin that repair aims for.
- The shift-mode window inside the partitions is 5.8 ps at worst, and the gap between the two pins is set from the tree stage's estimate only.
- Hold from the slice inputs in shift mode is not repaired by the flow after the tree stage. The flat run covers it (+6.6 ps across the boundary at FF).
