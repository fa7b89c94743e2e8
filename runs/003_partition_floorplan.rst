003 Partition floorplan and placement from the first synthesis
==============================================================

This run sized the partition outline from its first synthesis, placed the six macros and the 693 signal pins, built the power grid, swapped the flops for scan flops, stitched the chains and placed the cells at the slow corner. The netlist came from ``make synth-partition`` on the partition RTL as it stood before its first commit, so the figures will move a little with the committed RTL. Clocks are ideal, and wires are placement estimates. Macro timing rests on the kit's typical-only fakeregfile view and is an estimate.

Outline
-------

Synthesis gave 21,087 cells and 2,944.5 um2 of standard cells (14,141 logic, 3,486 flops, 3,378 inverters, 76 clock gates), all flops DFFHQN. The core is sized so that cells, taps and macros fill 53% of it at 1.5:1.

.. list-table::
   :header-rows: 1

   * - item
     - um2
   * - synthesized cells
     - 2,944.5
   * - scan swap, 3,486 flops at 0.0729 um2 each (SDFHx1 over DFFHQNx1)
     - 254.1
   * - taps and end caps (estimate from the plan's outline)
     - 40
   * - four 128x64 and two 64x64 macros (LEF)
     - 1,591.7
   * - total
     - 4,830
   * - core at 53%
     - 9,114

At 1.5:1 that is 116.9 x 77.95 um. Rounded up to whole sites and rows it is 2,167 sites by 289 rows, a core of 117.018 x 78.030 um (9,130.9 um2), and the die adds 1.08 um all round for the pin escapes: 119.178 x 80.190 um. The floorplan measured 52.9% at the start (45.5 um2 of taps) and 54.8% once placed. The height holds the two stacked data macros (67.3 um with their gap) with 5.4 um to spare above and below.

Floorplan
---------

* The spine buses sit on every second M5 track of the south edge, in bus order: ``xbar_out`` from x = 36.2 to 59.1 um, ``clk`` at 59.68 um (die centre 59.59 um), ``xbar_in`` from 60.2 to 83.5 um, then retire, clear, ``rst_n``, ring and scan pins up to 91.5 um. Tracks under a grid strap pair are skipped.
* The slice pins sit on the north edge: ``slice_out`` over the data macros, its bits 63 and 64 on the line between the two lanes, and ``slice_in`` just west of it, over the ingress logic, 35.1 to 83.7 um in all.
* The data macros are grouped by lane from the ``xbar_in_data`` bit that their write data holds, found by tracing their fan-in. The two lanes stand back to back on the line between ``xbar_in_data[63]`` and ``[64]``: lane 0 (``u_data_0_0``, ``u_data_1_0``) at x = 61.32 um with its pins to the west, lane 1 at 69.74 um with its pins to the east. The check-bit and header macros stand flush with the east core edge at 109.70 um, pins to the west. The channel in front of each pin edge is 60.2 um (lane 0) or 31.6 um shared by two pin edges (lane 1 and the side column), against the 10 um that five hold buffers an input and the register banks need.
* In each column the lower macro is flipped, so both read ports meet at the column's middle. Every macro pin lies on an M4 track and midway between two M5 tracks.

Power grid and IR drop
----------------------

The first grid had core M5 straps every 2.16 um. The run's static drop, with cells at the slow corner's default activity and each macro charged its full-load power, was over the 0.5% limit in one spot: 50 cells of the ingress logic under the ``slice_in`` pins, where each M2 to M5 via stack (three single cuts, about 50 ohm) carried 90 to 94 uA. Straps every 1.08 um, the pitch already used over the macros, halve that current.

.. list-table::
   :header-rows: 1

   * - core M5 pitch
     - VDD drop
     - VSS drop
     - total power
   * - 2.16 um
     - 0.65%
     - 0.75%
     - 31.2 mW
   * - 1.08 um
     - 0.46%
     - 0.42%
     - 31 mW

Pins moved from every third to every second M5 track to keep the spine about as narrow. The figures are the flow's own analysis, fed at the M6 pins. Sign-off's analysis, with the workload's activity, was not run.

Placement
---------

Global placement is timing and routability driven at a target density of 0.60. The chains were stitched after it (1,126, 1,126 and 1,126 clk flops, 108 ring_clk flops), then repair_design and detailed placement ran.

.. list-table::
   :header-rows: 1

   * - figure (slow corner, ideal clocks)
     - value
   * - WNS / TNS
     - -800.3 / -800.3 ps, one endpoint (``scan_out[3]``)
   * - worst slack of the other endpoints
     - +13.7 ps
   * - hold (slow corner)
     - -3.6 ps
   * - cells (without taps) / area
     - 23,416 / 3,369.4 um2
   * - utilization
     - 54.8%
   * - Vt mix of the cells
     - LVT 18.5%, RVT 75.9%, SLVT 5.6%
   * - routing estimate at global placement
     - top 1% of bins at 1.163 of the target

The one failing endpoint is a constraint, not the layout. Chain 3 holds the ring_clk flops, so its last flop drives ``scan_out[3]`` from ring_clk, while the functional SDC gives ``scan_out*`` the spine's 620 ps budget against clk. The two clocks have no common period, and the path fails by whatever edges the timer pairs. The port wants a budget on ring_clk, or none in the functional mode.

The next paths meet with little to spare and are logic, not wire: the last bit of the 32-bit ``lines_out`` counter in ``u_registers`` (+13.7 ps) and the scoreboard's ``ready[62]`` compare (+13.8 ps).

A first stitch ran each chain from the south edge upward, so its last flop ended up to 70 um from its ``scan_out`` pin and ``scan_out[0]`` missed by 6.8 ps. The chains now run from the north and end in the south band, at the end nearer their pin.

The flow leaves ``scan_en`` free, so that hold repair sees the chains' QN to SI hops. That also times ``scan_in[3]`` into ring_clk flops against clk (-734 ps), a path that exists only in shift, where both clock pins carry one clock. The flow's timing settings cut that one port, with the reason beside it.

Floorplan check
---------------

``make check-partition-floorplan`` passed on both DEFs of this run: start utilization 52.9%, aspect 1.50, all 693 signal ports on their side and layer in bus order, spine centred within 0.15 um, each pin edge facing at least 31.6 um with over 1,000 cells in its first 10 um, VDD and VSS pins on M6 only, and the four chains traced from ``scan_in`` to ``scan_out`` through the repair buffers.

It was seen to fail twice. On a copy of the placed DEF with ``u_data_0_0`` turned from FS to S, it reported that macro facing east across 0.06 um, less than 10, and 210 of its pins under an M5 track, and exited 1. On an earlier netlist placed in the plan's 108 x 72 um outline it reported a start utilization of 50.1% against 53 +- 2.

Pictures
--------

doc/images/xcf_partition_place.png shows the placed cells, the macros and the M6 supply straps.

Not checked
-----------

* Timing after the clock tree, global routing and sign-off's own timing and IR runs.
* The committed RTL: this netlist is from the working tree before the partition's first commit.
