Partition port budgets
======================

Every signal port of ``xcf_partition`` but the clocks is registered next to its pin, so a path that crosses the partition's edge has a register at each end, one in each level. The partition's budget for a port is the time that the top takes of that path, given to the partition as input or output delay. The budgets below follow from the top floorplan in the specification (section Floorplan) and from wire and cell figures of the kit at the slow corner. They count from the mean clock arrival at the registers, as every port budget of the top does, so the clock trees of both levels are left out. The partition's limits file holds no port budget, so these are set in sdc/xcf_partition.func.sdc and repeated as ``[[timing.port]]`` entries in signoff/xcf_partition.toml.

Figures of the kit
------------------

We measured the following in OpenSTA at SS (0.63 V, 100 C) with the LVT Liberty. The wire figures are the platform's mean signal wire, 32 ohm and 0.173 fF a micron, which repair also uses, and the M6 figures from the same file (12 ohm and 0.176 fF a micron). A buffer chain of ten stages was loaded with a distributed RC wire between stages, and the stage delay was read from the middle of the chain.

.. list-table::
   :header-rows: 1

   * - item
     - figure at SS
   * - repeated wire, mean signal layer, BUFx6f every 75 to 100 um
     - 0.66 ns/mm
   * - repeated wire, mean signal layer, BUFx4f every 100 um
     - 0.73 ns/mm
   * - repeated wire, M6, BUFx6f every 150 to 200 um
     - 0.45 ns/mm
   * - DFFHQNx1 clock to QN, 2 fF
     - 52 ps
   * - inverter behind QN (every flop keeps its polarity)
     - 9 ps
   * - BUFx2 port buffer into 4 fF
     - 28 ps
   * - DFFHQNx1 setup, 20 ps slew
     - 16 ps

For planning we take 0.70 ns/mm for a repeated wire, which assumes that the long hops stay mostly below M6 and that repair does not reach the best repeater spacing. Paths are then lengthened by the 5% derate of sign-off, and each path that crosses the edge is given 30 ps for the skew between the two levels' clock trees, which flat timing settles. Setup is taken as 25 ps to cover slow slews at the pins.

Distances
---------

Distances are taken from the built floorplan of run 011 (die 506.736 x 272.700 um). The spine pins of each partition are on its inner edge, and the crossbar is at the die center (x = 253.4 um, y = 136.4 um). The longest hop belongs to partitions 0, 3, 4 and 7, whose pin rows are centered 194 um east or west of the crossbar and 52 um above or below it. That gives 246 um of Manhattan wire. The wires of partitions 3 and 7 pass the keep-out through the gaps above and below it, which keeps the path monotone and its length unchanged. Each source's input queue lies at the crossbar's edge nearest that source, which roughly cancels the spread of a 156-bit bus along the pin row, so we keep 246 um for every bit.

The ring runs from the top's node at the west end of the spine through partitions 0 to 7 and back to ``ring_out`` on the west edge. Its longest hops are partition 3 to partition 4 (389 um along the spine and 104 um across it, 493 um) and partition 7 to ``ring_out`` on the west edge (478 um along the spine and 48 um across it, 526 um).

A slice port passes the top's 4 um strip, which holds one port buffer, so its wire in the top is under 10 um.

Top's share of each path
------------------------

.. list-table::
   :header-rows: 1

   * - path
     - top's part
     - top's time
     - partition's part
     - partition's time
   * - ``xbar_out``, retire: partition register to crossbar queue
     - 246 um wire (172 ps), derate (9), queue write select (25), setup (25), skew (30)
     - 261 ps
     - clock to QN, inverter, port buffer, 10 um
     - 100 ps
   * - ``xbar_in``, credit, clear, ``rst_n``: top register to partition register
     - clock to QN and inverter (61), 246 um wire (172), derate (9), skew (30)
     - 272 ps
     - port buffer, 10 um, setup
     - 60 ps
   * - ring: node to node
     - 526 um wire (368 ps), derate (18), skew (30)
     - 416 ps
     - clock to QN, inverter, port buffer
     - 100 ps
   * - slice in: chip's driver, top port, strip
     - 355 ps of the specification, the chip's driver into the port net (20), strip wire (5), reference offset (20), skew (30)
     - 430 ps
     - port buffer (from the driving cell), register
     - 60 ps
   * - slice out: partition register to top port
     - top port buffer into 4 fF (28), strip wire (2), 355 ps of the specification, reference offset (20), skew (30)
     - 435 ps
     - clock to QN, inverter, port buffer
     - 100 ps

The slice ports count from the top's own registers, whose mean the top's tree puts 20 ps after the partitions' at SS (run 012), and they cross the same skew between the levels as the spine. The first derivation left both out.


Budgets
-------

Each spine hop needs 360 to 390 ps of the 888 ps cycle, uncertainty included, so about 500 ps are spare. We give the top 620 ps (70% of the cycle), which is more than twice its estimate. The partition keeps 888 - 620 - 30 = 238 ps, more than twice what a pin register and its port buffer take. The top's larger share covers the unknowns of its floorplan: repeaters that repair places off the best spacing, detours at the crossbar and the keep-out, and the first placement's clock tree. The slice ports get the top's 430 and 435 ps rounded up to 440 ps. A ring hop must fit the 4.0 ns ring period: the sender's clock to output and the receiver's input share stay with the partitions, and the wire with the top. Partition 7's ring outputs drive the top's ``ring_out_*`` ports, whose own output delay is 2.0 ns, and the 526 um return adds about 0.8 ns, so the ring outputs get 3000 ps and the ring inputs 2000 ps. A hop between partitions then adds up to at most 970 ps (sender) + 855 ps (wire, run 012) + 1970 ps (receiver) = 3795 ps, within the ring period.

.. list-table::
   :header-rows: 1

   * - partition ports
     - clock
     - input delay (max, min)
     - output delay (max, min)
     - partition keeps
   * - ``slice_in_*``, ``slice_out_*``
     - ``clk``
     - 440, -50 ps
     - 440, 20 ps
     - 418 ps
   * - ``xbar_in_*``, ``xbar_out_credit``, ``clear_*``, ``rst_n``, ``scan_in[2:0]``
     - ``clk``
     - 620, 10 ps
     - 
     - 238 ps
   * - ``xbar_out_*``, ``retire_*``, ``scan_out[2:0]``
     - ``clk``
     - 
     - 620, -5 ps
     - 238 ps
   * - ``ring_in_*``, ``scan_in[3]``
     - ``ring_clk``
     - 2000, 20 ps
     - 
     - 1970 ps
   * - ``ring_rst_n``
     - ``ring_clk``
     - 2000, 0 ps
     - 
     - 1970 ps
   * - ``ring_out_*``, ``scan_out[3]``
     - ``ring_clk``
     - 
     - 3000, 0 ps
     - 970 ps
   * - every port in ``shift``
     - ``shift`` or ``shift_ring``
     - 3000, 0 ps
     - 3000, 0 ps
     - 6970 ps

Every input is driven by BUFx2_ASAP7_75t_L, which stands for the top's port buffer or repeater, and every output drives 4 fF, as at the top. ``scan_en`` and ``scan_mode`` carry no budget in ``func``, where case analysis holds them at 0.

Minimum budgets
---------------

A minimum budget is the least that the top adds to a port path, from the same reference as the maximum. The partition closes its port hold against it, and the top pads only where it gives less. We derived them at FF, where the delays are shortest, and checked the SS figures too, because the levels' reference offset changes sign between the corners (the top's registers are 12.8 ps ahead of the partitions' at FF and 20.3 ps behind at SS, run 012).

* Spine inputs (10 ps). A top register's clock to output and the hop's wire, less the reference offset. The shortest is ``rst_n`` from the top's reset pipeline, which gives 14.4 ps at FF (run 017, b11f), so the budget is 10 ps.
* Ring inputs (20 ps). The sending partition's clock to output and at least 100 um of wire, both on ``ring_clk``.
* Ring reset (0 ps). ``ring_rst_n`` comes from the top's ring reset pipeline next to the spine edge, like ``rst_n``. The top gave it 9.3 to 27.9 ps at FF over four rebuilds of the top (run 024), so it leaves the ring inputs' group and takes 0 ps.
* Spine outputs (-5 ps). The wire to the crossbar less the reference offset at SS, where the top's capturing registers are later than the partition's. The top gave 4.5 to 7.9 ps at SS and 23.1 to 29.3 ps at FF over three rebuilds (run 024, flat), and its own timing against the views had 29.8 ps of hold slack on these hops with the earlier budget of -10 ps (run 021). At -10 ps the partition padded about 160 of these outputs for hold that the top does not need, and at 0 ps the least margin was 4.5 ps.
* Ring outputs (0 ps). The wire to the next node, on one clock.
* Slice inputs (-50 ps). The top's port buffer and strip give about +12 ps at FF. Against that, the top's timing of a partition pin counts the derates of its whole clock tree (a port path has no reconvergence credit, about 25 ps at FF) and keeps a 10 ps margin. On run 021's layout, with views on extracted wires, the top's timing against the views held the slice inputs with 16.9 ps of hold slack at FF and their flat share was -1.7 ps, so the budget stays. It makes the partition pad its slice inputs' hold itself, on the branch to each port register, where the top could only pad the whole port net, which also feeds the ingress's skid clock gate, whose clock comes about 170 ps early (run 017).
* Slice outputs (20 ps). Release 1.1 set -70 ps from views that were timed with no wires (run 020). On run 021's layout, with views on extracted wires, the top's timing against the views held every slice output with 105.1 ps of hold slack at FF and 204.6 ps at SS, and the flat share was 30.7 ps at FF and 41.9 ps at SS. The budget of 20 ps keeps about 10 ps below the flat share and takes the partition's 843 output hold buffers to none.

The budgets were derived with the partition's own margins unchanged. ``make budget-report`` holds the routed top to each of them at both corners.

Ring clock offset
-----------------

In ``shift`` both of the partition's clock pins carry the top's shift clock, from two ports with no common path. The ring node's paths between its ``clk`` and ``ring_clk`` registers are then timed for hold across both trees. The partition's shift SDC has a clock for each pin (``shift``, ``shift_ring``) and closes those paths for a ``ring_clk`` pin that arrives from 25 ps before to 140 ps after the ``clk`` pin: 57.5 ps of source latency on ``shift_ring`` and 92.5 ps of hold uncertainty between the two clocks, which is the range's half width on top of the common 10 ps. The range is what the top's trees gave over four rebuilds (ring early less clock late down to -25.8 ps, ring late less clock early up to 137.9 ps, both corners), and its width is mostly the derates on two trees of about 400 ps at SS. The top places each ring pin ``TOP_RING_PIN_OFFSET_PS`` (30 ps) after its clock pin at FF, and ``make budget-report`` checks the offsets of every partition against the range.

Budgets against the routed top
------------------------------

``make budget-report`` times the flat design as flat timing does, with both levels' netlists and extracted wires, the top's SDC and the partition's exceptions, in ``func`` and ``shift`` at SS and FF. It writes ``build/budgets/budgets.MODE.CORNER.rpt``. Each group's budgets are read from the partition's SDC, and every port of the group must be in the SDC's list that carries it. For each partition pin the top's share is measured as the budget defines it, from the mean clock arrival at that partition's registers behind the same clock pin:

* An input's maximum share is the late arrival at the partition's first cell behind the pin less the mean late clock arrival, and its minimum share the early arrival less the mean early clock arrival.
* An output's maximum share is the period, less the setup uncertainty and the required time at the partition's driver of the pin, plus the mean early clock arrival. Its minimum share is the output delay that would put the partition's hold check where the top's is: the mean late clock arrival plus the hold uncertainty less the hold required time at the driver.

An input's share runs up to the partition's first cell, so the pin's stub wire inside the partition counts as the top's. A ring input's share contains the sending partition's clock to output. The scan ports are compared in ``shift`` alone. In ``shift`` the report also gives each partition's ring clock offset against the range of the partition's shift SDC. A miss of any budget or of the range fails the report (exit 1), and a group that it cannot measure stops it (exit 2).

The worst pin of each group over all eight copies on the rebuild b11j of run 017 (commit 333cb79), in ps:

.. list-table::
   :header-rows: 1

   * - port group
     - max budget
     - top's share SS / FF
     - min budget
     - top's share SS / FF
   * - slice in (``slice_in_*``, ``slice_out_ready``)
     - 440
     - 410.5 / 375.9
     - -50
     - 7.0 / 2.5
   * - slice out (``slice_out_*``, ``slice_in_ready``)
     - 440
     - 393.8 / 369.6
     - -70
     - 38.3 / 36.2
   * - ``xbar_in_*``
     - 620
     - 540.4 / 243.6
     - 10
     - 140.3 / 55.7
   * - ``xbar_out_*``
     - 620
     - 508.1 / 268.5
     - -10
     - -5.3 / 21.5
   * - ``retire_*``
     - 620
     - 471.0 / 226.8
     - -10
     - 91.5 / 64.1
   * - credit and clear
     - 620
     - 602.2 / 282.2
     - 10
     - 126.6 / 46.4
   * - ``rst_n``
     - 620
     - 243.4 / 104.8
     - 10
     - 83.4 / 31.2
   * - ``ring_in_*``
     - 2000
     - 843.5 / 399.2
     - 20
     - 120.8 / 53.0
   * - ``ring_out_*``
     - 3000
     - 2675.3 / 2321.7
     - 0
     - 213.7 / 106.9
   * - ``ring_rst_n``
     - 2000
     - 168.2 / 75.7
     - 20
     - 103.6 / 41.2
   * - ``scan_in[2:0]``, shift
     - 3000
     - 293.6 / 130.3
     - 0
     - 107.9 / 39.4
   * - ``scan_out[2:0]``, shift
     - 3000
     - 186.7 / 97.5
     - 0
     - 53.0 / 47.6
   * - ``scan_in[3]``, shift
     - 3000
     - 725.6 / 333.9
     - 0
     - 190.6 / 93.5
   * - ``scan_out[3]``, shift
     - 3000
     - 577.6 / 271.2
     - 0
     - 207.3 / 104.6

The least margins are ``xbar_out``'s minimum at SS (4.7 ps) and the credit and clear inputs' maximum at SS (17.8 ps). The ring clock offsets ran from -11.6 to 137.9 ps against the range of -25 to 140 ps. On run 012's layouts, with the budgets of release 1.0, the slice inputs took 509.0 ps and the slice outputs 429.9 ps against 390 ps, and partition 7's ring outputs 2802.4 ps against 2000 ps (runs/017_port_budgets_and_ring_offset.rst).

Hold buffers by class
---------------------

Release 1.2 against release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 adds the spare cells and leaves the RTL, constraints and repair settings as they were. The classes below come from ``make hold-report-partition`` and ``make hold-report-top`` on run 028's build of c44ccc2 (release 1.2) and on the build of 214d594 (runs 030 and 032, the same GDS):

.. list-table::
   :header-rows: 1

   * - level and class
     - release 1.2
     - release 1.3
   * - partition, slice inputs
     - 288
     - 393
   * - partition, spine inputs
     - 163
     - 244
   * - partition, ring inputs
     - 10
     - 10
   * - partition, port outputs
     - 0
     - 0
   * - partition, ring node between ``clk`` and ``ring_clk``
     - 191
     - 217
   * - partition, scan shift hops
     - 51
     - 65
   * - partition, other internal paths
     - 315
     - 202
   * - partition, total
     - 1,018
     - 1,131
   * - top, scan shift hops
     - 155
     - 100
   * - top, crossbar hops from the partitions
     - 8
     - 0
   * - top, ring
     - 26
     - 24
   * - top, other
     - 196
     - 241
   * - top, timed in the shift mode only
     - 19
     - 29
   * - top, total
     - 404
     - 394
   * - both levels, 8 x partition + top
     - 8,548
     - 9,442

No class moved for a cause of its own. The spare groups stand fixed in the rows from global placement on, and the partition's global placement no longer legalizes, so every cell lands elsewhere and each class moves within the rebuild noise of run 023 (60 to 300 buffers a class across seeds). The partition's slice and spine inputs rose by 186 and its other internal paths fell by 113. The total stays under the target of 11,195.

Release 1.1.1 against release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The hold buffers of each class in release 1.1.1 (run 021's build of 2b23ee3, the layout of e131bb4) and in release 1.2 (run 028's build of c44ccc2), from ``make hold-report-partition`` and ``make hold-report-top`` on each build, with the change that moved each class:

.. list-table::
   :header-rows: 1

   * - level and class
     - release 1.1.1
     - release 1.2
     - cause and fix
   * - partition, slice inputs
     - 451
     - 288
     - the delay cells of run 023 pad each path with fewer cells; the port registers keep their clock (section What is not covered)
   * - partition, spine inputs
     - 148
     - 163
     - rebuild noise, within the spread of run 023's seeds
   * - partition, ring inputs
     - 20
     - 10
     - ``ring_rst_n`` in a list of its own at 0 ps (section Minimum budgets)
   * - partition, port outputs
     - 843
     - 0
     - slice output minimum budget -70 to 20 ps and spine outputs -10 to -5 ps, derived again on views with wires
   * - partition, ring node between ``clk`` and ``ring_clk``
     - 410
     - 191
     - delay cells; the shift range of -25 to 140 ps is unchanged, since a range of 0 to 140 ps failed the budget report (run 027)
   * - partition, scan shift hops
     - 307
     - 51
     - chains regrouped by leaf clock net after the tree (run 024)
   * - partition, other internal paths
     - 537
     - 315
     - delay cells on the register files' write data, which needs about 50 ps of hold
   * - partition, total
     - 2,716
     - 1,018
     -
   * - top, scan shift hops
     - 490
     - 155
     - chains regrouped by leaf clock net after the tree
   * - top, crossbar hops from the partitions
     - 0
     - 8
     - rebuild noise
   * - top, ring
     - 25
     - 26
     -
   * - top, other
     - 119
     - 196
     - not traced to a cause; the class's worst path is a hub input into the completion tracker (``hub_open_copy[2]``)
   * - top, timed in the shift mode only
     - 28
     - 19
     -
   * - top, total
     - 662
     - 404
     -
   * - both levels, 8 x partition + top
     - 22,390
     - 8,548
     - target at most 11,195

The earlier tables below come from the builds of release 1.0 (run 012) and of b11j, on the way to release 1.1.

The top's hold buffers from ``make hold-report-top`` (fast corner, extracted wires), before and after, in ps. Skew is the capture clock's arrival less the launch clock's, flat, as the mean over a class's chains.

.. list-table::
   :header-rows: 1

   * - class
     - run 012 (4029900)
     - b11j (333cb79)
     - skew run 012 / b11j
   * - scan shift hops
     - 895
     - 632
     - +1.0 / +1.3
   * - slice inputs
     - 3,422
     - 0
     - +2.5 / -
   * - slice outputs
     - 683
     - 0
     - -1.5 / -
   * - crossbar hops from the partitions
     - 832
     - 266
     - +1.4 / +4.9
   * - ring
     - 26
     - 28
     - -1.4 / +1.4
   * - other
     - 225
     - 114
     - -0.5 / -0.4
   * - timed in the shift mode only
     - 21
     - 17
     - -
   * - total
     - 6,104
     - 1,057
     -

The partition's hold buffers from ``make hold-report-partition``, which reads a build's ``final.odb`` with the wires of its fast view and times the functional and the shift SDC in one session. A chain whose loads are all scan inputs is a scan shift hop, and any other chain is classed by the worst hold path through its first buffer in either mode. Skew is the mean over a class's chains, each clock halfway between early and late, and a port counts from the reference pin of its port delay. The worst hold is at FF through a chain of the class, in func and shift.

.. list-table::
   :header-rows: 1

   * - class
     - run 012 (4029900)
     - b11j (333cb79)
     - skew run 012 / b11j
     - worst hold func / shift, b11j
   * - slice inputs
     - 1
     - 451
     - +6.3 / -6.2
     - +16.8 / +53.8
   * - spine inputs
     - 312
     - 148
     - +5.9 / -5.9
     - +18.7 / +8.7
   * - ring inputs
     - 23
     - 20
     - +2.5 / -0.2
     - +35.3 / +15.3
   * - port outputs
     - 35
     - 843
     - +53.0 / +3.6
     - +22.9 / +32.9
   * - ring node, between ``clk`` and ``ring_clk``
     - 122
     - 410
     - +50.3 / +0.4
     - +61.5 / +14.6
   * - scan shift hops
     - 443
     - 307
     - +3.3 / +2.1
     - +11.4 / +11.3
   * - other internal paths
     - 755
     - 537
     - +3.1 / +7.7
     - +18.7 / +18.7
   * - total
     - 1,691
     - 2,716
     -
     -

The run 012 column is that of the report on that build with its own SDC and with the stage DEFs it has (``PARTITION_HOLD_DEFS`` without ``5_4_shift_eco``). Across both levels the hold buffers fell from 6,104 + 8 x 1,691 = 19,632 to 1,057 + 8 x 2,716 = 22,785. The count rose, because each of the eight copies now pads its slice ports, where the top padded only the inputs that its own timing missed. What was padded at the top against the views' pessimism is now padded where the partition's own timing needs it, on branches that leave the port clock gates' enables alone. The ring node's class grew because its shift hold now covers the whole range of ring clock offset.

Both reports stop with ``FAIL`` and make exits 2 on a missing input, and when the classes do not add up to the database's hold buffers. The partition's report was seen failing both ways: with ``PARTITION_HOLD_DEFS="4_cts /tmp/none.def"`` it reported ``FAIL  no DEF /tmp/none.def of stage 4_cts``, and with the clock tree and global route DEFs alone ``FAIL  classes hold 949 buffers, the database 1770, 821 in no stage DEF (first hold5276)``.

Cells and power by kind
-----------------------

Release 1.2 against release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Cells of release 1.2 (run 028's build of c44ccc2) and release 1.3 (run 032's build of 214d594, whose GDS the main build of run 030 repeated), and power by part with each release's own sign-off activity (run 028, run 032), from ``make cell-kind-report`` and ``make power-report``:

.. list-table::
   :header-rows: 1

   * - kind or part
     - partition, 1.2
     - partition, 1.3
     - top, 1.2
     - top, 1.3
   * - spare cells and their ties
     - 0
     - 600 (49.7 um2)
     - 0
     - 1,850 (153.2 um2)
   * - clock tree buffers and inverters
     - 364
     - 389
     - 710
     - 604
   * - timing and design repair buffers
     - 2,173
     - 2,256
     - 15,406
     - 15,009
   * - inverters behind QN-only flops
     - 1,014
     - 989
     - 888
     - 884
   * - other buffers and inverters
     - 956
     - 878
     - 2,745
     - 2,746
   * - other logic, remapped logic and ties
     - 14,609
     - 14,586
     - 13,462
     - 13,451
   * - hold buffers
     - 1,018
     - 1,131
     - 404
     - 394
   * - routed cells
     - 24,398
     - 25,093
     - 44,182
     - 45,505
   * - routed cell area, um2
     - 3,458.9
     - 3,507.5
     - 6,251.3
     - 6,444.0
   * - power: clock network, mW
     - 1.574
     - 1.527
     - 3.35
     - 3.155
   * - power: registers, mW
     - 3.002
     - 3.005
     - 6.43
     - 6.402
   * - power: combinational logic, mW
     - 1.833
     - 1.830
     - 13.77
     - 13.921
   * - power: hold buffers, mW
     - 0.169
     - 0.191
     - 0.02
     - 0.029
   * - power at sign-off, mW
     - 36.5
     - 36.5
     - 315.5
     - 315.2
   * - setup / hold at sign-off, ps
     - +20.4 / +6.2
     - +5.9 / +8.8
     - +11.2 / +4.7
     - +27.1 / +6.4
   * - static IR drop, VDD / VSS
     - 0.32% / 0.31%
     - 0.32% / 0.31%
     - 0.79% / 0.81%
     - 0.79% / 0.81%

The spares are counted among the routed cells, since they are placed and routed like any cell. Their combinational part draws leakage only, because their inputs are tied. Flat timing across both levels reads +17.7 ps setup at SS and +7.6 ps hold at FF in both modes (run 032), against +11.0 and +4.7 ps in release 1.2.

``make cell-kind-report``, one of the project checks, counts each level's routed cells by kind, with their area by the LEF outlines, and by the stage that added them. It reads the final DEF and every stage DEF in OpenROAD and writes ``build/checks/cell_kinds/LEVEL.rpt``. Routed cells are counted as in the run table and in sign-off, so fill, taps and macros (the partitions, at the top) are left out. The hold buffers take their classes from the level's hold report, which writes each buffer with its class beside its report (``hold_buffers.list``). The target runs that report first when its list is missing or older than the database.

A cell's kind is the first of these rules that it matches:

* Clock tree buffers and inverters are found by connectivity: every buffer or inverter reached from ``clk`` and ``ring_clk`` through buffers, inverters and the clock pins of clock gates. On run 021's build these are exactly the tree builder's ``clkbuf_*`` cells in the partition (415), and at the top its 475 ``clkbuf_*`` cells with the 80 branch buffers that the top's clock tree script places by hand (``clk_branch_*``, ``ring_clk_branch_*``).
* Clock gates are ICG masters, flops are DFF and SDF masters (every flop is an SDFH after the scan swap), and latches are DHL and DLL masters. There are no latches.
* Hold buffers are named ``hold<N>`` by the router's hold repair.
* Port buffers are the ``input<N>`` and ``output<N>`` cells of ``buffer_ports``, and the top's ``input_<port>`` buffers for the inputs under case analysis.
* Timing repair buffers are the buffers and inverters named ``rebuffer<N>``, ``split<N>`` or ``clone<N>``. Setup repair names them so, and so does timing-driven global placement, which keeps the buffers of its own design repair. Design repair buffers are named ``load_slew<N>``, ``max_length<N>``, ``max_cap<N>``, ``wire<N>`` or ``fanout<N>``.
* An inverter behind a flop takes its input from a flop's QN, directly or through buffers that repair put on the QN net.
* Logic rebuilt by setup repair is named ``remap<N>``.
* Tie cells are TIEHI and TIELO masters. The partition's 330 tie cells at the register files' pins come from design repair at placement and are named after the macro.
* Other buffers and inverters are the synthesized ones left, nearly all inverters behind logic gates, and other logic is the rest of the synthesized gates.

A cell's stage is the first stage DEF whose components hold its name. The floorplan DEF holds the synthesized netlist after the scan swap, which keeps every flop's name.

Cells of release 1.1.1 (run 021's build of 2b23ee3, the layout of e131bb4):

.. list-table::
   :header-rows: 1

   * - kind
     - partition, cells
     - partition, um2
     - top, cells
     - top, um2
   * - clock tree buffers and inverters
     - 415
     - 63.6
     - 555
     - 110.0
   * - clock gates
     - 76
     - 19.9
     - 40
     - 10.5
   * - flops
     - 3,486
     - 1,280.2
     - 7,884
     - 2,873.8
   * - hold buffers, slice inputs
     - 451
     - 39.3
     - 0
     - 0
   * - hold buffers, spine inputs
     - 148
     - 10.8
     -
     -
   * - hold buffers, ring inputs (partition) or ring (top)
     - 20
     - 1.5
     - 25
     - 2.1
   * - hold buffers, port outputs
     - 843
     - 71.6
     -
     -
   * - hold buffers, ring node between ``clk`` and ``ring_clk``
     - 410
     - 36.3
     -
     -
   * - hold buffers, scan shift hops
     - 307
     - 23.3
     - 490
     - 36.1
   * - hold buffers, other paths
     - 537
     - 45.0
     - 119
     - 10.6
   * - hold buffers, timed in the shift mode only
     -
     -
     - 28
     - 2.2
   * - port buffers
     - 689
     - 56.6
     - 2,622
     - 191.4
   * - timing repair buffers
     - 1,822
     - 156.2
     - 14,477
     - 1,127.1
   * - design repair buffers
     - 1
     - 0.1
     - 136
     - 11.2
   * - inverters behind flops
     - 1,632
     - 76.4
     - 6,659
     - 294.9
   * - logic rebuilt by setup repair
     - 245
     - 23.7
     - 294
     - 29.6
   * - other buffers and inverters
     - 1,376
     - 63.4
     - 988
     - 45.4
   * - tie cells
     - 332
     - 14.5
     - 1
     - 0.0
   * - other logic
     - 13,983
     - 1,739.2
     - 13,149
     - 1,627.9
   * - routed cells
     - 26,773
     - 3,721.6
     - 47,467
     - 6,372.9
   * - not counted: tap cells
     - 1,451
     - 42.3
     - 5,073
     - 147.9
   * - not counted: macros
     - 6
     - 1,591.7
     - 8
     - 76,455.1

Each level's hold report has classes of its own, and a dash marks a class that the level's report does not have. The top's classes that hold no buffer (slice outputs, crossbar hops) are left out. The routed cells and their areas equal run 021's sign-off figures (26,773 and 3,721.6 um2, 47,467 and 6,372.9 um2). Of the top's 7,669 synthesized inverters, 6,659 stand behind its 7,884 flops in the routed layout, and in the partition 1,632 stand behind its 3,486 flops.

Cells of release 1.2 (run 028's build of c44ccc2) against release 1.1.1, by the same rules:

.. list-table::
   :header-rows: 1

   * - kind
     - partition, 1.1.1
     - partition, 1.2
     - top, 1.1.1
     - top, 1.2
   * - clock tree buffers and inverters
     - 415
     - 364
     - 555
     - 710
   * - clock gates
     - 76
     - 88
     - 40
     - 56
   * - flops
     - 3,486
     - 3,486
     - 7,884
     - 7,884
   * - hold buffers (by class in section Hold buffers by class)
     - 2,716
     - 1,018
     - 662
     - 404
   * - port buffers
     - 689
     - 690
     - 2,622
     - 2,627
   * - timing repair buffers
     - 1,822
     - 2,167
     - 14,477
     - 15,280
   * - design repair buffers
     - 1
     - 6
     - 136
     - 126
   * - inverters behind flops
     - 1,632
     - 1,014
     - 6,659
     - 888
   * - logic rebuilt by setup repair
     - 245
     - 588
     - 294
     - 350
   * - other buffers and inverters
     - 1,376
     - 956
     - 988
     - 2,745
   * - tie cells
     - 332
     - 332
     - 1
     - 17
   * - other logic
     - 13,983
     - 13,689
     - 13,149
     - 13,095
   * - routed cells
     - 26,773
     - 24,398
     - 47,467
     - 44,182
   * - routed area, um2
     - 3,721.6
     - 3,458.9
     - 6,372.9
     - 6,251.3

The partition lost 2,375 routed cells: 1,698 hold buffers, 618 inverters behind flops and 420 other inverters, against 345 more timing repair buffers and 343 more cells rebuilt by setup repair. Its 12 new clock gates are the register files' (section Power by part). The top lost 3,285: 5,771 inverters behind flops and 258 hold buffers, against 803 more timing repair buffers and 1,757 more inverters behind logic gates. The register polarity of run 025 moved those inverters from the flops' outputs into the logic, where synthesis found no gate to take them, so the top's synthesized inverters and buffers left in the layout fell from 7,647 to 3,633. Its 16 new clock gates are the completion tracker's (doc/specification.rst, section Register polarity). The timing repair buffers are mostly those that timing-driven global placement keeps: 13,089 of the top's 15,280 come from ``3_global_place``. A trial that keeps none of them (run 027) replaced 7,404 of them with 7,733 slew repair buffers, since the top's long nets need them either way.


Where the top's cells come from
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 021's synthesis gave the top 28,952 standard cells, and 28,721 of them are still in the routed layout. Repair removed the other 231. The layout added 18,746, and 662 of them are hold buffers:

.. list-table::
   :header-rows: 1

   * - source
     - stage
     - cells
   * - synthesized cells kept
     - floorplan
     - 28,721
   * - timing-driven global placement's buffers
     - ``3_global_place``
     - 11,862
   * - port buffers
     - ``4_repair``
     - 2,622
   * - setup repair buffers
     - ``4_repair``, ``6_clock_tree``
     - 2,615
   * - design repair buffers
     - ``4_repair``
     - 136
   * - logic rebuilt by setup repair
     - ``4_repair`` to ``6_clock_tree``
     - 294
   * - clock tree buffers
     - ``6_clock_tree``
     - 555
   * - hold buffers
     - ``6_clock_tree`` to ``7_global_route``
     - 662
   * - routed cells
     -
     - 47,467

So the growth of 17,853 cells beside the hold buffers is two thirds global placement's buffers. Timing-driven global placement runs design repair at its timing iterations and keeps the buffers and sizes that this inserts, for slew, load and fanout. Its log gives ``Total timing-driven delta area: 1596.64 (+27.93%)``. It left 13,002 buffers, and 11,862 of them are still in the routed layout, after the setup repair of ``4_repair`` had removed 1,160 buffers. The port buffers (2,621 from ``buffer_ports`` and one by hand for ``scan_mode``), setup repair's 2,615 buffers and the clock tree make most of the rest. The partition grew less, from 20,985 synthesized cells to 26,773. It kept 20,555, and global placement added 1,159 buffers, setup repair 663 more, and the other kinds as in the table above.

Power by part
~~~~~~~~~~~~~

``make power-report`` gives each level's power at TT on the workload run, split into clock network, registers, combinational logic, hold buffers and macros, in ``build/checks/power/LEVEL.rpt``. It is not one of the checks, because the activity exists only after a sign-off run. The script (scripts/power_report.tcl) reads the final DEF with the flow's own typical extraction (the partition's view SPEF, the top's final SPEF), the kit's TT Liberty of all three Vt, and the activity that the sign-off command's power check wrote in run 021 from the test ``workload`` (seed 1, ``clk`` at 0.888 ns, ``ring_clk`` at 4 ns, mode func). The partition's activity is that of partition 7 in the top's bench. The ports keep the functional SDC's driver (BUFx2) and 4 fF load. A part's power is the sum over its cells of the timer's instance power, with cells classed by the rules of the cell kinds report: the clock network is the clock tree cells and the clock gates, the registers are the flops, and the combinational logic is every other cell but the hold buffers and macros. The parts must add up to the timer's total within 0.1%. The top counts each partition with the partition's own total, since its timing view carries no power.

The timer carries activity only from its graph's roots, and never across a clock-to-output arc. The outputs of the register files and partitions, and every cell that only they drive, would then have no activity, whatever was annotated on them. The script therefore reads copies of those views in which the arcs are combinational, and defines no clock, so that the annotation at the clock ports spreads through the trees. A first version with the SDC's clocks and the views as they are gave the top's own part as 19.7 mW, 3.9 mW low.

Power of release 1.1.1 (run 021's build) and of release 1.2 (run 028's build of c44ccc2, with the activity of run 028's sign-off), in mW:

.. list-table::
   :header-rows: 1

   * - part
     - partition, 1.1.1
     - partition, 1.2
     - top's own part, 1.1.1
     - top's own part, 1.2
   * - clock network
     - 1.754
     - 1.574
     - 3.100
     - 3.353
   * - registers
     - 3.001
     - 3.002
     - 6.615
     - 6.427
   * - combinational logic
     - 1.839
     - 1.833
     - 13.867
     - 13.765
   * - hold buffers
     - 0.932 (2,716 buffers)
     - 0.169 (1,018 buffers)
     - 0.044 (662 buffers)
     - 0.020 (404 buffers)
   * - macros
     - 37.198 (six register files)
     - 14.008 (six register files)
     - eight partitions, below
     - eight partitions, below
   * - level's own total
     - 44.723
     - 20.587
     - 23.626
     - 23.565
   * - with eight partitions
     -
     -
     - 23.626 + 8 x 44.723 = 381.4
     - 23.565 + 8 x 20.587 = 188.3
   * - sign-off's power check
     - 60.6
     - 36.5
     - 508.6
     - 315.5

In release 1.2 the register files' read and write clocks run only in the cycles that use them (run 026), and their part fell from 37.2 to 14.0 mW a partition. The rest of the partition changed by under 0.2 mW a part, the hold buffers by 0.76 mW. The top's clock network grew by its 16 new clock gates and their branches.

In release 1.1.1 sign-off gave 60.6 mW for the partition and 508.6 mW for the top. The top's own part equals sign-off's (23.63 mW), on the same extraction. The partition is 15.9 mW lower, and the top 127.2 mW, which is eight times that. Sign-off adds the register files' full-load figures of its configuration (``[power] macro_mw``, 3.0 mW for each 128x64 and 2.0 mW for each 64x64, 16.0 mW a partition) to what their Liberty states, and our report counts the Liberty alone. The remaining 0.1 mW a partition is the extraction, since sign-off extracts the partition again and we read the flow's SPEF. The register files have a typical model only, and their power is what its tables give, so every macro figure here is an estimate. The hold buffers took 2.1% of the partition's power and 0.2% of the top's own part. In release 1.2 the same holds: sign-off's 36.49 mW for the partition is the report's 20.59 mW and the 16.0 mW of full-load figures, less 0.1 mW of extraction, and its 315.5 mW for the top is the top's own 23.56 mW and eight times 36.49 mW.

The report stops with ``FAIL`` and make exits 2 on a missing input, on activity for under 95% of the pins, and when the parts do not add up. With ``POWER_PARTITION_ACTIVITY=/tmp/none/activity.tcl`` it gave ``FAIL  no file /tmp/none/activity.tcl (POWER_ACTIVITY)``, and with a copy of the activity without the ``u_*`` instances ``FAIL  activity for 94275 of 113585 pins``.

The cell kinds report stops the same way on a missing DEF, LEF or hold list, and when its kinds do not add up to the database's routed cells. That happens when a hold buffer has no class in the list, or when the list names a buffer that the database lacks. With the partition's list cut to its first 2,000 lines, ``make cell-kind-report-partition KINDS_PARTITION_HOLD_LIST=/tmp/kinds/hold_part.list`` gave ``FAIL  kinds hold 26057 cells, the database 26773, 716 hold buffers in no class of the hold report (first hold3265)``, and with ``KINDS_PARTITION_STAGES="2_floorplan /tmp/none.def"`` it gave ``FAIL  no DEF /tmp/none.def of stage 2_floorplan``.

Both reports were run on run 021's build after ``make hold-report-partition`` and ``make hold-report-top`` on the same build. No layout stage and no sign-off check was run for them.

Clock gating
~~~~~~~~~~~~

``make clock-gating-report`` walks each level's clock network from ``clk`` and ``ring_clk`` through buffers, inverters and the clock pins of clock gates, and gives each clock sink its nearest gate. It reads the final DEF and the workload activity of a sign-off run, and writes ``build/checks/clock_gating/LEVEL.rpt``: the share of flops and register file clock pins behind a gate, the share of their clock edges that pass on the workload, the flops behind no gate by unit, and each gate's enable duty. It is not one of the checks, for the same reason as the power report. On run 028's build of c44ccc2, with run 028's activity:

.. list-table::
   :header-rows: 1

   * - level and sinks
     - all
     - behind a gate
     - clock edges passed on the workload
   * - partition, flops
     - 3,486
     - 2,327 (66.8%)
     - 49.7%
   * - partition, register file clock pins
     - 12
     - 12 (100%)
     - 36.2%
   * - top, flops
     - 7,884
     - 6,584 (83.5%)
     - 38.1%

The same report on run 021's build of release 1.1.1, with the activity of run 022's sign-off, gave the partition's same 2,327 flops behind its 76 gates (49.7% of the edges passed) and none of its 12 register file clock pins, and the top 6,360 of its 7,884 flops behind 40 gates (80.7%, 40.9% of the edges passed). The top's 16 new gates hold the completion tracker's 224 line-total flops and came with the register polarity of run 025.

Enable duty of the gates on the workload, by group:

.. list-table::
   :header-rows: 1

   * - gates
     - flops a gate
     - enable high
   * - partition: ingress port, decode and crossbar registers, egress output, line buffer input (5 gates)
     - 159 to 164
     - 67.1%
   * - partition: ingress and egress skid registers (2)
     - 161, 164
     - 0.2%
   * - partition: egress beat and line registers, line buffer header pieces (5)
     - 12 to 55
     - 67.1% and 17.0%
   * - partition: scoreboard slot tags (64)
     - 17
     - 3.6% on slots 0 to 4, 0.2% on the rest
   * - partition: register file read and write clocks (12)
     - one macro pin
     - 66.9% on the lower data pair and the check bits, 16.7% on the header, 0% on the upper data pair
   * - top: crossbar destination outputs (8)
     - 159
     - 66.9%
   * - top: crossbar source queue entries (32)
     - 159
     - 66.9% on entry 0, 0% on entries 1 to 3
   * - top: completion tracker line totals (16)
     - 14
     - 0.3%

The flops behind no gate are 1,159 in the partition (scoreboard 576, configuration and status registers 288, ring node 146, slot allocator 70, datapath 77, others 2) and 1,300 at the top (completion tracker 411, credit pools 256, crossbar 208, top registers 164, ring node 146, reset control 27, others 88). Registers take 3.0 mW of the partition and 6.4 mW of the top's own part, so gating every free flop could save a few mW in all. That was not done, since the target of 483 mW is met.

The report fails on a missing input, on a clock load that is neither a clock pin nor a repeater, on a flop that the clock network does not reach, and on a gate without activity. With the gates' ENA and GCLK lines taken out of the partition's activity it gave ``FAIL  88 clock gates have no activity on ENA or GCLK in /tmp/gating/no_gates.tcl, first u_scoreboard.g_slot\[43\].u_tag_gate.u_icg``.

What is not covered
-------------------

* The derivation's figures are estimates from the floorplan. The report above measures what the top takes, and flat timing with extracted parasitics is the check of both levels together.
* The slice ports' minimum budgets carry the top's timing pessimism into the partition. They were derived again on views with wires for release 1.2 (section Minimum budgets), and a top timed with less pessimism would still leave the partition padding more than it needs.
* The ring clock offset's late edge was 2.1 ps inside the range on b11j, 8.2 ps inside it on release 1.2's build (131.8 ps at SS, run 028) and 16.6 ps inside it on release 1.3's (123.4 ps at SS, run 032). The top's ring balance moves in coarse steps, and a narrower range failed in two rebuilds (run 027). A top rebuild must be checked with ``make budget-report``.
* The slice port registers keep the partition's clock, so their setup margin on the port side (about 400 ps) is not traded for hold. The sign-off clocks check bounds port registers to 44.4 ps from the mean.
* The register files have a typical view only, so paths through them are estimates. No partition port is timed through a macro, because every port has a pin register.
