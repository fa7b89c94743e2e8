017 Port budgets and the ring clock offset
==========================================

On the release 1.0 layouts (run 012) the routed top took more than the partition's budget at the slice ports (509.0 and 429.9 ps against 390) and at partition 7's ring outputs (2802.4 ps against 2000), every minimum budget was 0, and the shift-mode hold of the ring nodes rested on the top's fixed 12 ps ring clock pin offset. We found why the top padded its slice ports, gave the partition minimum budgets and budgets that the routed top keeps, and made the partition close its ring node's shift hold over a stated range of ring clock offset. ``make budget-report`` now compares maximum and minimum budgets at both corners and the ring clock offset, and fails on a miss. Ten rebuilds of both levels led there, each in a build folder of its own, on four threads, judged with ``make flat-timing`` and ``make budget-report``. A rebuild took 4 to 8 minutes.

Why the top padded its slice inputs
-----------------------------------

The worst slice input of run 012, ``slice6_in_data[115]``, had three hold buffers behind the top's port buffer (39.5 ps at FF, 88.9 ps at SS). Its register, ``u_ingress.port_beat[115]``, is clocked behind the ingress's port clock gate, 38.9 ps after partition 6's mean arrival at FF. The partition's own timing met its hold with a minimum input delay of 0 at +20.7 ps (worst slice input, FF), and flat timing without the three buffers would have read about +19.6 ps. The top's own timing of the same pin, against the partition's fast view, read about -4.7 ps without them, for these reasons (FF, run 012 layout):

* The top's port delays count from the mean of its own registers, which the tree brought 12.8 ps ahead of partition 6's registers at FF and 20.3 ps behind them at SS.
* The fast view's hold arc at that pin is 66.1 ps, where the partition's own timing on the same layout gives 54.5 ps, so the view reads about 12 ps more pessimistic than the netlist it stands for.
* A port path gets no reconvergence credit, so the derates on the top's tree between the reference register and the partition's clock pin (about 230 ps at FF) count in full.
* The top's flow padded against its 10 ps margin plus ``TOP_SLICE_HOLD_EXTRA_PS`` (10 ps).

The top can only pad the port net, which also feeds setup-critical logic. The same pin, ``slice_in_valid``, reaches the skid clock gate's enable, whose clock comes about 170 ps before the mean. In the first rebuild (b11 below) the top's buffer on ``slice2_in_valid`` put that path at -17.5 ps in flat timing. The partition can pad the branch to the port register alone. So the slice ports got negative minimum budgets, which make the partition pad their hold itself, and the top stopped padding against an earlier arrival. Their maximum budgets were raised to 440 ps, which adds the levels' reference offset (20 ps at SS) and the skew between the levels (30 ps, as for the spine) to the first derivation. Both are derived in doc/budgets.rst.

Ring clock offset
-----------------

In shift both partition clock pins carry the top's shift clock from two ports, so the ring node's paths between ``clk`` and ``ring_clk`` are timed across two trees with no common path. The partition's shift SDC now has a clock for each pin and closes those paths for a ``ring_clk`` pin that arrives from 25 ps before to 140 ps after the ``clk`` pin, written as 57.5 ps of source latency and 92.5 ps of hold uncertainty between the two clocks. The report measures what the top brings, ring early less clock late and ring late less clock early, at both corners.

Three flow faults showed up on the way:

* The routed database's setup repair took out the shift stage's hold buffers on the ring node's request path, which the functional SDC leaves without a hold check, and flat shift hold fell to -73.9 ps (b11a). Hold buffers are now kept out of that repair.
* The shift stage padded ends that already met the margin (845 buffers), which put the functional bound of 888 ps on ``request_address`` to ``data_q`` at -285 ps (b11b). It now pads only the ends that miss the margin, as the top does.
* Detailed routing took up to 11 ps of the shift stage's padding, and the ring node's paths ended at -1.6 ps of shift hold at FF (b11h). A shift-mode hold ECO on the routed database (``5_4_shift_eco``) added 45 buffers and left +8.9 ps.

Rebuilds
--------

Figures in ps. Partition and top are the flows' own final reports (setup at SS, hold at FF); flat is ``make flat-timing``, worst of both modes.

.. list-table::
   :header-rows: 1

   * - build
     - change
     - partition setup / hold
     - top setup / hold
     - flat setup / hold
     - budget report
   * - b11
     - minimums 20 ps on spine and ring inputs, ring outputs 3000 ps, two shift clocks over -20 to 120 ps
     - +15.5 / +11.9
     - +23.0 / +5.4
     - -17.5 (``slice2_in_valid``) / -0.7
     - slice in 504.7, slice out 423.1, ring offset -24.4
   * - b11a
     - slice ports 440 ps, minimums -50 and -30 ps
     - +14.6 / +11.1
     - +11.4 / +5.1
     - +11.4 / -73.9 (ring node, shift)
     - ring offset -25.5
   * - b11b
     - hold buffers kept out of the setup ECO, range -40 to 120 ps
     - -285.0 / +10.6
     - +7.2 / +7.0
     - not run
     - not run
   * - b11c
     - shift stage pads missed ends only, range -30 to 110 ps
     - +15.3 / +10.7
     - +24.5 / +2.1
     - +25.3 / +1.2
     - slice in 445.8, ``xbar_out`` minimum -3.4, ring offset -38.6
   * - b11d
     - slice outputs -70 ps, spine outputs -10 ps, no extra slice padding at the top, ring pin offset 27 ps
     - +13.3 / +9.0
     - +24.3 / +2.9
     - +23.3 / +5.1
     - ring offset 125.5
   * - b11e
     - timer correlation of run 016 merged, range -45 to 125 ps, offset 20 ps
     - -72.2 / +9.4
     - +27.2 / +1.0
     - -72.2 (ring node) / +7.6
     - all met
   * - b11f
     - range -25 to 125 ps
     - +11.3 / +9.7
     - +39.5 / +3.2
     - +16.4 / +3.2
     - ``rst_n`` minimum 14.4, ring offset 131.0
   * - b11g
     - spine inputs 10 ps, offset 6 ps
     - +13.1 / +9.7
     - -30.4 / +7.5
     - -31.1 (``hub_open_valid``) / -0.3
     - ring offset -41.3
   * - b11h
     - range -25 to 140 ps, offset 20 ps
     - +4.9 / +8.9
     - +31.1 / +2.6
     - +4.9 / +2.6
     - all met (partition shift hold -1.6, found by its own timing)
   * - b11i
     - shift-mode hold ECO
     - +4.9 / +8.9
     - +20.9 / +3.7
     - +4.9 / +5.5
     - ring offset -25.8
   * - b11j
     - offset 30 ps (commit 333cb79)
     - +4.9 / +8.9
     - +25.2 / +4.6
     - +4.9 / +5.7
     - all met

The top's ring balance moves in coarse steps: the same 10 ps of offset moved the late edge by 50 ps between b11i and b11j, and a new partition alone moved it by 20 ps (b11h to b11i). On b11j the late edge sits 2.1 ps inside the range.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 012 (4029900)
     - b11j (333cb79)
   * - slice inputs, top's share at SS
     - 509.0 against 390
     - 410.5 against 440
   * - slice outputs, top's share at SS
     - 429.9 against 390
     - 393.8 against 440
   * - ring outputs, top's share at SS
     - 2802.4 against 2000
     - 2675.3 against 3000
   * - least minimum margin (group, corner)
     - not compared
     - +4.7 (``xbar_out``, SS)
   * - ring clock offset (both corners)
     - not measured
     - -11.6 to 137.9, range -25 to 140
   * - top hold buffers
     - 6,104 (3,422 on slice inputs, 683 on slice outputs)
     - 1,057 (none on slice ports)
   * - partition hold buffers
     - 1,691
     - 2,716
   * - top cells
     - 54,621
     - 47,937
   * - partition cells
     - 25,863
     - 26,773
   * - flat setup at SS / hold at FF
     - +11.5 / +4.8
     - +4.9 / +5.7

From ``make budget-report`` on b11j::

   slice_in      input  clk          440.0   410.5    29.5    -50.0     7.0    57.0   1304      0
   xbar_out      output clk          620.0   508.1   111.9    -10.0    -5.3     4.7   1280      0
   ring_out      output ring_clk    3000.0  2675.3   324.7      0.0   213.7   213.7     72      0
   PASS  func slow: every port group within its maximum and minimum budget

The report was seen failing on the layouts of run 012. With release 1.0's constraints (4a7c56f) it gave ``MISS  ring_out: the top takes 2802.4 ps against a maximum budget of 2000.0 ps`` at SS and the two slice misses (exit 1), and stopped in shift with ``FAIL  ring clock offset: no source latency of shift_ring or hold uncertainty from shift to shift_ring`` (exit 2), since that shift SDC has no ring range. On b11c it gave ``MISS  xbar_out: the top gives -3.4 ps against a minimum budget of 0.0 ps`` and ``MISS  ring clock offset: u_partition_0 brings ring_clk -37.9 to 66.6 ps after clk, outside -30.0 to 110.0 ps``.

Not done or not checked
-----------------------

* The partition's worst setup fell from +11.4 ps (sign-off, run 012) to +4.9 ps in its flow, on a scoreboard-to-egress path that the port budgets do not touch. It moved with the new synthesis.
* The views' excess hold at the slice pins (about 12 ps) was measured on one pin and not explained.
* The ring offset's late edge is 2.1 ps inside the range on b11j. A top rebuild after a partition change must be checked again with ``make budget-report``.
* Sign-off was run on b11i's partition for the timing group only (``--only sdc,clocks,constrained,exceptions,slack,corners``). The whole sign-off of this commit is run 018.
