030 Spare cells and the top's views
===================================

This run put spare cells into both levels and wrote the top's abstract and Liberty, on the main build of 1e00ec6 to 214d594 (2026-12-24, 21:15 to 21:45 UTC). Both levels were rebuilt from their floorplans with 4 threads, and sign-off ran with ``--only`` on each. The figures here are the main build's. The record run (run 032) built the same commits again from a clean checkout.

Spare stage
-----------

The spare stage lays a grid of groups over each band of touching rows, and fails when a row site lies farther than 25 um from every group::

   xcf_partition  spare cells: 24 groups of 25 cells, 600 cells, 49.7 um2, 1.52% of 3267.3 um2 of cells; 0 grid points without room
   xcf_partition  spare reach: farthest row site 14.1 um from a group, at 79.1 1.2
   xcf_top        spare cells: 74 groups of 25 cells, 1850 cells, 153.2 um2, 2.48% of 6178.0 um2 of cells; 1 grid points without room
   xcf_top        spare reach: farthest row site 21.6 um from a group, at 370.6 119.7

The shares above are of the cell area at global placement. Against the routed cells they are 1.44% in the partition and 2.44% in the top (``make cell-kind-report``).

The first build rounded the number of grid cells down, so the partition's core was divided into 5 x 3 cells of about 23 x 26 um. That gave 14 groups and 0.89% of the cell area, below the 1% that the spares must reach. Rounded up, the 20 x 20 um grid gives 6 x 4 cells and 24 groups. The next build with spares then failed sign-off's structure check on the 24 spare flops' clock pins::

   fail undriven: 24 undriven nets and pins not listed under [[allow]] what = "undriven": spare_0_dffhqnx1_0.CLK, ...

The kit's LEF gives a flop's CLK pin the clock use, so the stage, which tied only signal pins, left it open. The stage now ties every input of either use, and structure passed.

The partition's global placement no longer legalizes, since detailed placement follows the spare stage. The flow's own checks leave the spare flops' tied clock pins out of the unclocked-register warning, and a flow case with a placement blockage over the core's middle sees the reach check fail.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - level
     - checks run
     - result
   * - partition
     - placement, structure, lvs, electrical, slack, routing, clocks, constrained, equiv, rtl, drc, gatesim
     - 12 passed, setup +5.9 ps, hold +8.8 ps
   * - top
     - structure, equiv, placement, lvs
     - 4 passed

The partition's setup fell from +20.4 ps in release 1.2 (run 029) to +5.9 ps. The worst path runs from ``xbar_in_data[36]`` through its port buffer, a NAND2 and two hold buffers into ``u_line_buffer.in_beat_n[36]``, so the loss lies in the hold padding of the crossbar inputs, which moves by some tens of buffers from one layout to the next. The partition's hold buffers rose from 1,018 to 1,131. The top's own flow read +24.2 ps setup and +6.8 ps hold after routing.

Views
-----

The top's views are written one session a corner on the top's extracted wires, against the partition's view of the same corner. Each view was written twice and came out byte-identical. ``make view-correlation-top`` times each view in a wrapper against the top on 2,651 ports::

   slow    setup largest difference, without resets      -0.90 ps at hub_open_lines[11]
   slow    hold  largest difference, without resets      -0.85 ps at hub_done_copy[1]
   typical setup largest difference, without resets      -1.02 ps at ring_in_data[5]
   typical hold  largest difference, without resets      -1.05 ps at ring_out_data[5]
   fast    setup largest difference, without resets      -0.83 ps at ring_in_data[5]
   fast    hold  largest difference, without resets       0.84 ps at ring_in_data[5]

On ``rst_n`` the views differ by 496.5 ps at SS, 375.6 ps at TT and 306.6 ps at FF, and on ``ring_rst_n`` by a similar amount. The constraints bound both resets by a maximum delay that ignores clock latency, which a Liberty setup arc cannot carry, so the chiplet must constrain those two ports itself. The committed views under views/ passed the rebuilt check at both levels on this build.

Not run here: the rest of sign-off at both levels, DRC at the top, and the project checks. The record run ran all of them.
