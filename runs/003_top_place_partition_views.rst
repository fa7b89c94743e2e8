003 Top placement on the partition's placed views
=================================================

This is the first run of the top on the partition's own abstract and slow timing view, both written from the placed partition (3_place, ideal clock), and on the top netlist from ``make synth-top``. Everything was built by make from commit b418f22 in a clean export, with ``make global-route-top ir-top picture-top check-top-floorplan``. The partition had grown to 119.178 x 80.190 um after its first synthesis, so the die grew with it.

Two changes came out of runs on the same inputs just before this one, and are in b418f22:

* Timing repair with pin swaps. From one global placement, repair with pins kept ended at -58.8 ps and detailed placement at -83.7 ps. With swaps free, repair reached +15.3 ps. A second, short repair after the first legalisation then took back the 18 ps that legalising cost, for +23.2 ps placed.
* Rows and straps. The floorplan check failed on the strips (``u_partition_0 strip holds 1.890 um of rows across its width`` for all eight) once it learned to measure them. The tap inserter had cut the rows again by its default halo of 2 um, so the upper half of each strip had no rows and no M1-M2 vias, and the port buffers there read 15 mV of drop. Rows now stop one row short of a partition and the strips hold 3.780 um of rows. With M7 straps at 10.8 um the estimated drop was still 1.50% on VDD at the strips, whose VDD rails reach M8 only through the M7 straps over a partition. At 5.4 um it is 1.24%, for about 10% of the M3 to M7 resources, lost to the added via stacks.

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - die (core the same)
     - 506.736 x 272.700 um, 138,187 um2
   * - partitions
     - x = 0, 129.216, 258.384, 387.552 um, with the upper row R0 at y = 188.460 um and the lower row MX at y = 4.050 um
   * - channels
     - 10.038, 9.990, 9.990 um in each row
   * - strips
     - 4.050 um, with 3.780 um of rows across each partition
   * - spine
     - 104.220 um (84.240 to 188.460 um)
   * - keep-out
     - (319.580, 111.350) to (369.580, 161.350) um, centre at 68.0% of the width, with gaps of 27.110 um above and below
   * - bumps
     - 151 VDD from (13.368, 8.850) um and 140 VSS from (28.368, 23.850) um, 30 um apart on each rail

Timing at placement
-------------------

Times are at SS with 5% derate, 30 ps setup uncertainty and ideal clocks, so the partitions' arcs carry no insertion delay yet.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
   * - global placement
     - -85.6
     - -3,226
     -
   * - repair
     - +15.3
     - 0
     -
   * - detailed placement
     - +21.8
     - 0
     - +5.1
   * - global route
     - +14.0
     - 0
     -

The placed top has 43,066 cells (5,547 um2), of which 2,606 are port buffers and about 12,300 repeaters and fan-out buffers, and fills 59.5% of the core with the partitions and taps. Every slice port has its one buffer in its strip. The crossbar's 7,275 registers centre on (246.5, 138.0) um, against a die centre of (253.4, 136.3) um.

Worst paths by unit, from reports/5_place.hops.rpt:

.. list-table::
   :header-rows: 1

   * - path
     - slack (ps)
     - cause
   * - completion tracker, line total and retires into ``remaining``
     - +21.8
     - logic: a 14-bit sum of three operands built as a chain of 13 full adders (580 ps)
   * - crossbar, queue head to arbitration, grant and 8:1 select
     - +37.5
     - logic and fan-out: each grant drives 156 select cells through five buffers (260 ps)
   * - retire of partition 6 into the completion tracker
     - +38.7
     - wire and logic: 174 ps from the partition, four repeaters (280 ps), then the count of up to eight retires
   * - ``xbar_out`` of partition 4 into its input queue
     - +248.4
     - wire: five repeaters, 64 ps each, over 243 um
   * - ``xbar_in`` of partition 3 from the crossbar
     - +287.2
     - wire: six repeaters

The spine hops are not at risk. The repeaters that repair placed are BUFx3 to BUFx5 about every 50 um, at 1.3 ns/mm on the hop of partition 4, which is twice the planning figure of the port budgets. On ``xbar_out`` and ``xbar_in`` the top then takes about 450 ps of its 620 ps share. The retire hop takes 615 ps, because the tracker counts the retires in the same cycle.

The tracker's path is the one to fix. It closes only because repair swaps the adder's pins, and on an earlier placement of the same netlist it missed by 80 ps. We propose two changes in rtl/xcf_completion_tracker.v:

* Count the retired lines of a copy upward from zero and compare the count with the line total, instead of adding the total and subtracting the retires in one 14-bit sum. An open then loads the total, and no cycle carries a three-operand addition.
* Register ``retire_*`` at the top's edge before the count. The credits come back one cycle later, which leaves the line rate unchanged, since a source holds eight line credits for each destination.

We tried the first change in a copy of the RTL, with each copy's retired lines counted from zero, the total loaded at the open, and both cleared one cycle after the copy's ``hub_done`` is taken. From the same floorplan and partition views, placed WNS rose from +21.8 to +33.1 ps, and the tracker's worst path became the retire wire from partition 7 (+47.9 ps). The worst paths were then the credit pools' retire from partition 3 (+33.1 ps) and the crossbar's select (+34.6 ps). The change adds 240 registers (a second 14-bit count per copy). The netlist of this trial was not checked against the bench or for equivalence.

Global route
------------

Global route used 12.1% of the resources on M2 to M7. 57 gcell edges exceed the adjusted capacity by 59 tracks, all within the full capacity, and no part of the die is above 100%. The tightest spot is in the crossbar at (267, 137) um, at 99% of what detailed routing can fill.

.. list-table::
   :header-rows: 1

   * - gap
     - nets on M2
     - M4
     - M6
     - all
     - tracks
     - use
   * - above the keep-out
     - 130
     - 156
     - 80
     - 366
     - 1,740
     - 21.0%
   * - below the keep-out
     - 131
     - 168
     - 79
     - 378
     - 1,740
     - 21.7%

The gaps carry the buses of partitions 3 and 7 with room to spare. The plan allowed for up to 670 wires in each. The busier band in the map below runs along the spine's lower edge, west of the keep-out, where the buses of partitions 6 and 7 reach the crossbar.

.. image:: ../doc/images/xcf_top_congestion.png

Static IR drop
--------------

``make ir-top`` estimates the drop with the slow corner's cell power at the SDC's clocks, each partition charged 32 mW (the macros' 16 mW at full load and as much again for its cells, until the partition's own run gives a figure), and the bumps as 1 um sources:

.. list-table::
   :header-rows: 1

   * - net
     - bumps
     - worst drop
     - share of 0.63 V
   * - VDD
     - 151
     - 7.80 mV
     - 1.24%
   * - VSS
     - 140
     - 5.41 mV
     - 0.86%

The worst points are port buffers in the strips. The partitions' own pins see under 0.6%.

Floorplan check
---------------

All 88 checks of ``make check-top-floorplan`` passed on the placed DEF. The check reads routed wires too, which no layout of the top has yet, so we gave it two DEFs with one wire added by script across the keep-out, on M4 and on M8. It failed on both as it should::

   FAIL  no signal wire in the keep-out (1)
   88 checks, 1 failed

   FAIL  no signal wire in the keep-out (1)
   FAIL  no signal wire above M7 (1)
   88 checks, 2 failed

The early sign-off run (``--early`` on 5_place.def) passed the tap rule on all 43,101 cells. Its constraint checks could not run, since the partition has no typical view yet.

Not checked
-----------

* Flat timing across both levels, and the spine hops with the partitions' clock insertion, which the views from the placed partition do not carry.
* Hold, beyond the ideal-clock figure above. The worst is ``ring_in_data`` into the ring node at -8.5 ps in an earlier run of this floorplan, which the clock tree and hold repair will change.
* Sign-off's own IR drop with the partition's power, and the via stacks of the grid against the DRC deck.
