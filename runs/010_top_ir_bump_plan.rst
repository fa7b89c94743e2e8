010 Top IR drop: bump columns from the partitions' centres
==========================================================

The top's whole sign-off run at 0bbed50 read a static drop of 2.81% on VDD and 2.92% on VSS, against the top's 1.5%. Each partition draws 60.4 mW, about 86 mA, and its current enters the top where the top's M7 straps cross the partition's M6 supply pins along its vertical centre line. From there it must reach a bump column of each rail. The widening of M7, M8 and M9 in the runs before (up to M8's 2 um maximum, M7 every 2.7 um over the partitions, and M9 at 12 um, which failed the deck's M9.W.5) were one family of fixes. This run tried two of another kind, each first in the flow's estimate and then together in sign-off.

The estimate
------------

The flow's estimate (``make ir-top``, OpenROAD's analysis of the placed top from its DEF) had used 1 um source nodes at 0.63 V. It now feeds each bump over 12 um square, the area where the pad's V9 array lands on M9, at the typical 0.7 V at which the partitions' power is given. On the layout of 3cf9d61 it then read 8.50 mV on VSS at ``u_partition_6`` (317.973, 45.44), where sign-off (``--only power,ir``) read 8.56 mV (1.22%) at the same point. The router's own analysis read about a quarter of these drops and is not used.

The attempts were judged on the placed top of 3cf9d61 with the grid taken off and drawn again, so that only the grid differs:

.. list-table::
   :header-rows: 1

   * - grid and bumps
     - VDD
     - VSS
     - worst point
   * - one 4 um M9 strap a column, uniform columns every 15 um (eb0a84c)
     - 11.62 mV, 1.66%
     - 11.23 mV, 1.60%
     - centres of partitions 3 and 5
   * - two 4 um straps a column, 2.3 um apart, uniform columns
     - 9.94 mV, 1.42%
     - 9.15 mV, 1.31%
     - centres of partitions 3 and 5
   * - one strap a column, columns from the partitions' centres
     - 9.83 mV, 1.40%
     - 9.91 mV, 1.42%
     - centres of partitions 2 and 5
   * - two straps a column, columns from the partitions' centres
     - 7.37 mV, 1.05%
     - 7.52 mV, 1.07%
     - centres of partitions 0 and 4

Where the current flows
-----------------------

The analysis writes the current of every grid segment. The largest on each of M6, M8 and M9, before (uniform columns, one strap) and after (columns from the centres, two straps)::

   before  M6  4.543 mA  M6,188.8050,190.9240,M6,189.4800,190.9240
   before  M8  6.397 mA  M8,315.0780,251.4520,M8,315.7140,251.4370
   before  M9  6.109 mA  M9,313.3680,254.3400,M9,313.3680,255.1400
   after   M6  3.819 mA  M6,59.5890,190.9240,M6,60.2640,190.9240
   after   M8  4.790 mA  M8,444.5010,65.4520,M8,444.9600,65.4370
   after   M9  5.012 mA  M9,55.2390,254.3400,M9,55.2390,255.1400

Every worst point is a partition's centre, where its current enters. With uniform columns the nearest column of one rail stood up to 16 um to the side of a partition's centre (VDD at partitions 0 and 3), and that rail's current crossed over on M8 before it could rise. With a column of each rail 7.5 um either side of every centre, M8 carries a quarter less, and the second strap halves the current density in M9 under each pad.

Physical changes
----------------

* Bump columns are laid out from the partitions' centres (flow/top/bump_columns.tcl), four a rail over each partition, and the chiplet's bump plan must provide them. The integration note states this as the block's bump requirement.
* Each column is two M9 straps of 4 um, 2.3 um apart. Three straps 1 um apart, which the deck allows, were tried first, and the grid generator kept one in most columns: it drops parallel M9 straps of one net that stand 1.1 or 2.0 um apart, and keeps them at 2.3 um.
* At each bump a 3.6 um bar joins the two straps. Sign-off refused the first layout because a bump point in the gap between the straps lies on no wire (``power.sources: ['M9', 22.089, 8.85] lies on no wire of VDD``), and the bar is also the pad's landing. It stays under 4 um tall, so the joined shape keeps within M9.W.5.
* The columns at the die's left and right edges carry straps but no bumps, and eight grid points at the TSV keep-out carry none, which leaves 131 bumps of each rail (151 and 140 before).

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - flow estimate at 0.7 V (``make ir-top``)
     - 1.66% / 1.60% (eb0a84c grid on the placed top of 3cf9d61)
     - 1.18% / 1.20% (8418a53)
   * - sign-off drop VDD / VSS
     - 2.81% / 2.92% (whole run at 0bbed50)
     - 1.30% / 1.34% (``--only power,ir`` at 8418a53)
   * - worst point VDD / VSS
     - partition centres
     - ``u_partition_1`` (188.805, 227.644) / ``u_partition_4`` (59.589, 45.44)
   * - drop of both levels added (``make check-ir-sum``)
     - about 3.3%
     - 1.73% / 1.76% (partition 0.42% at 8346143)
   * - sign-off power
     - 510.8 mW (3cf9d61)
     - 511.1 mW (8418a53)
   * - sign-off DRC
     - 38 markers of M9.W.5 (12 um straps, 3cf9d61)
     - pass (``--only drc`` at 413337e, two straps without the bars)

Sign-off's largest currents at 8418a53 are 4.28 mA on M6 at a partition's centre, 5.30 mA on M8 and 6.47 mA on M9 beside a bump::

   M6  4.277 mA  M6,447.1410,190.9240,M6,447.8160,190.9240
   M8  5.297 mA  M8,444.5010,251.4520,M8,444.9600,251.4370
   M9  6.466 mA  M9,322.3230,82.0500,M9,322.3230,83.8500

Sign-off reads 0.12% to 0.14% more than the estimate on the routed layout, which the estimate does not see. The DRC run sampled 286 of the die's 1,428 windows, and the bars at the bumps had not yet been drawn in it. The whole run of the final layout checks both.
