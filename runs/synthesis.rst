First synthesis of both levels
==============================

Both levels were synthesized from the RTL at commit 1925a83, with the functional SDC of each level at the slow corner (SS, 0.63 V, 100 C). The top was built with ``xcf_partition`` as a black box. The synthesis settings are those in tools/, and each run took under 15 s on 4 threads. The partition's RTL at 1925a83 is that of its first commit (c3b5fc3). Run 003 placed a partition netlist synthesized from the working tree just before that commit, which gave the same counts as S1 (21,087 cells, 3,486 flops, 2,944.5 um2).

.. list-table::
   :header-rows: 1

   * - run
     - command
     - what it shows
   * - S1
     - ``make synth-partition``
     - partition size and timing estimate, no floorplan
   * - S2
     - ``make synth-top``
     - top size and timing estimate, no floorplan
   * - S3
     - S1 with the floorplan of run 003 read for the wire estimate
     - partition estimate with the macros and pins placed
   * - S4
     - S2 with the floorplan of run 001, and the partition abstract and slow view of run 003
     - top estimate with the partitions and ports placed
   * - S5, S6
     - S1 on a copy of the RTL with ``XCF_OPEN_COPIES`` set to 8 and to 20
     - how the partition's size follows the number of open copies

Cell counts
-----------

Inverters are counted apart from logic. ASAP7's flops that have a scan twin (DFFHQN, swapped for SDFH in layout) give only QN, and every register keeps the polarity of the RTL, so nearly every flop drives an inverter. Area is the cells' Liberty area.

.. list-table::
   :header-rows: 1

   * - figure
     - partition (S1)
     - top (S2)
   * - standard cells
     - 21,087
     - 28,187
   * - logic
     - 14,141
     - 13,321
   * - flops
     - 3,486
     - 7,572
   * - inverters
     - 3,378
     - 7,244
   * - buffers
     - 4
     - 9
   * - clock gates (instantiated)
     - 76
     - 40
   * - tie cells
     - 2
     - 1
   * - standard-cell area
     - 2,944.5 um2
     - 4,195.8 um2
   * - macros
     - 6 (1,559.4 um2 of Liberty area, 1,591.7 um2 by their LEF outlines as in run 003)
     - 8 partitions
   * - LVT, RVT, SLVT cells
     - 2,264, 17,634, 1,189
     - 1,194, 26,220, 773
   * - SLVT share (limit 32%)
     - 5.6%
     - 2.7%
   * - estimate at 888 ps
     - met, 4 ps spare
     - met, 2 ps spare

The partition is 0.4% over the estimate of 21,000 cells at ``OPEN_COPIES`` = 16. The top is 57% over its estimate of 18,000. Its flops match the plan (the crossbar's input queues alone hold 8 x 4 x 159 = 5,088 bits, a 156-bit beat and its 3-bit destination an entry, and its output registers 1,280 more), so the excess is mostly the 7,244 inverters behind the flops. Without them the top would have about 20,900 cells. Both levels stay under the cell counts in the sign-off limits (42,000 and 36,000), which are twice the planned 21,000 and 18,000.

The synthesis builds each path only as fast as the clock needs and trades the rest for area, so every level ends a few picoseconds inside the estimate. These figures say that the RTL fits the clock, and not how much slack the layout will have.

.. list-table::
   :header-rows: 1

   * - ``OPEN_COPIES``
     - run
     - cells
     - flops
     - standard-cell area
   * - 8
     - S5
     - 17,531
     - 3,406
     - 2,508.1 um2
   * - 16
     - S1
     - 21,087
     - 3,486
     - 2,944.5 um2
   * - 20
     - S6
     - 21,940
     - 3,526
     - 3,114.2 um2

Latest paths at the floorplan estimate
--------------------------------------

The estimate lists the four latest paths of each kind (register to register, register to output, input to register). These are the register-to-register and register-to-output paths of S3 and S4, with their slack by the estimate.

.. list-table::
   :header-rows: 1

   * - level
     - from
     - to
     - slack
   * - partition
     - ``u_ingress.xbar_out_data[69]``
     - port ``xbar_out_data[69]``, and three more bits
     - 1.4 to 3.7 ps
   * - partition
     - ``u_registers.corrected[0]``
     - ``u_registers.corrected[31]`` (32-bit counter)
     - 5.1 ps
   * - partition
     - ``u_line_buffer.g_piece[0].header_piece[3]``
     - ``u_scoreboard.retire_as_error[29]``
     - 5.5 ps
   * - partition
     - ``core_reset_n``
     - ``u_ring_node.u_access.data_q[10]``
     - 5.5 ps
   * - partition
     - ``u_scoreboard.candidate[50]``
     - ``u_scoreboard.g_copy[5].next[7]``
     - 5.5 ps
   * - top
     - ``u_completion_tracker.done_copy[0]``
     - port ``hub_done_copy[0]``, and three more bits
     - -1.6 to 4.1 ps
   * - top
     - ``u_completion_tracker.opened[8]``
     - ``u_completion_tracker.copy_count[8].remaining[13]``
     - 1.7 ps
   * - top
     - ``u_crossbar.source_queue[3].u_queue.beat[0]``
     - clock-gate enables of ``source_queue[7]`` and ``source_queue[3]``
     - 2.6, 5.3 ps
   * - top
     - ``u_top_registers.copies_done[0]``
     - ``u_top_registers.copies_done[31]`` (32-bit counter)
     - 3.3 ps

S4 misses the clock by 2 ps on ``hub_done_copy[0]``. The register sits with the completion tracker near the die centre, about 230 um from the west edge where the hub ports are. The estimate also charges the whole depth of the clock tree (about 130 to 150 ps) against every output, whereas sign-off counts the budget from the registers' mean clock arrival, so every register-to-output slack above is pessimistic by about that much. The same holds for ``xbar_out_data`` in S3.

Without the layout's repair, the timing report of S1 (ideal clocks, wires by fan-out) shows -362 ps on the write address of the data macros, which one inverter drives into 22 loads from ``u_line_buffer.write_beat[0]``. The estimate counts the buffers that layout adds there, so this is not a fault of the RTL, but it is the net to watch in placement.

Equivalence
-----------

The equivalence check of each level proved S1 and S2 equal to their RTL (exit 0, equivalent), in 9 s each. Registers were compared free, not paired one to one, and with two clocks the guard against pulses on clocks and resets was off. The six register files and the eight partitions were compared at their pins. The check was seen to fail on a bad input: S1 with one AND2 changed to an OR2 was found not equivalent (exit 1), and the checker named that gate.

Constraints and crossings
-------------------------

The early sign-off run (constraints, exceptions and taps, with ideal clocks) was made on each level, first with drafts of the design descriptions and then with the project's own, where the lock check passed as well. The table gives the second set, on netlists synthesized again after the change of the scan ports below.

.. list-table::
   :header-rows: 1

   * - level
     - input
     - verdict
   * - partition
     - its synthesized netlist
     - PARTIAL: lock, sdc, constrained, exceptions pass (8,860 endpoints, 12 exceptions on 206 endpoints)
   * - partition
     - placed DEF with stitched scan chains (layout of 06:13)
     - PARTIAL: the same four and the tap rule pass (15,840 endpoints)
   * - top
     - its synthesized netlist, with the partition's views as configured
     - FAIL: the partition has a slow timing view only, and the run stops at the typical corner for want of the other two
   * - top
     - the same, with the views pointed at an empty folder (``-D partition_views=...``)
     - PARTIAL: lock, sdc, constrained and exceptions pass, and paths into the partitions are not judged
   * - top (drafts)
     - the same, with the slow view standing in for all three corners
     - FAIL on one item: sign-off wants 10% of derate on a block with a typical view only. Every other item passed, with the partitions' arcs (23,274 endpoints).

The crossings check on the placed partition first failed on one path: the last flop of scan chain 3, which holds the ring's flops, drives ``scan_out[3]``, and the SDC timed that port against ``clk``. Chain 3's ports now take ``ring_clk`` (and chain 8's at the top), after which all four items passed, the handshake entries included. We also timed every path between the two clocks of S1 in OpenSTA: the 67 endpoints reached from ``ring_clk`` in ``clk`` and the 36 reached the other way all lie under the ring node's ``set_max_delay`` exceptions, so no crossing is left unbounded.

The placed partition's netlist (views of run 003, with scan flops and stitched chains) was proved equal to the RTL of the working tree it was built from, with ``scan_en`` held at 0 and ``scan_out`` taken off both sides, in 11 s. The same job failed (exit 1) on a copy with one gate changed.

What was not run
----------------

* No layout of these netlists is covered here. Runs 001 and 003 record the first floorplans and placements.
* The four-state behaviour before reset was not simulated. Synthesis warns that in a run from power-up the clock-gate enables of two crossbar outputs are unknown until the credit counters are reset, where the RTL gives a value through a choice whose arms agree. This does not matter after reset.
* The top's scan netlist has not been proved, and the top's crossings are not checked until the partition has views at all three corners.
