013 Partition ring output budget of 3000 ps
============================================

The budget report of run 011 found partition 7's ring outputs 802.4 ps over their 2000 ps budget. Those outputs drive the top's ``ring_out`` ports with no register between, and the top's SDC gives those ports 2000 ps of output delay of their own, so the top's share of the path holds the chip's 2000 ps and the wire back to the west edge. No budget of 2000 ps can hold it at any wire length. The other seven partitions' ring outputs feed the next partition's ring input and kept their budget (worst 854.2 ps).

We raised the output delay of ``ring_out_*`` and ``scan_out[3]`` in the partition's functional SDC to 3000 ps (commits ea7a099 and 20f85a1). That keeps 970 ps inside the partition, nine times what a pin register and its port buffer take, and leaves the top 3000 ps against the 2802.4 ps that run 011 measured. Both levels were then built in one build folder from the merged state (9488fc9), with four threads.

Results
-------

Synthesis reads the SDC, and with the looser ring outputs it mapped the partition differently: 21,078 cells against 21,087, with SLVT at 5.8% against 6.3%. Every later stage then differed. The flow's own figures still met, but flat timing did not:

.. list-table::
   :header-rows: 1

   * - figure
     - run 011 (2000 ps)
     - this run (3000 ps)
   * - partition, flow's setup / hold
     - +5.6 ps / +10.8 ps
     - +16.2 ps / +6.2 ps
   * - top, flow's setup / hold
     - +31.0 ps / +4.8 ps
     - +14.9 ps / +2.2 ps
   * - top cells
     - 54,621
     - 52,771
   * - flat, func SS setup
     - +11.5 ps
     - +0.4 ps (``slice6_in_valid`` into partition 6's skid gate)
   * - flat, shift hold SS / FF
     - +18.2 ps / +4.8 ps
     - -43.4 ps / -41.9 ps, 73 endpoints

From ``make flat-timing`` of this build::

   FAIL  shift slow: hold -43.4 ps from u_partition_1/u_ring_node.request_address[3]$_DFFE_PP_/QN to u_partition_1/u_ring_node.u_access.status_q[2]$_DFFE_PP_/D
   FAIL  shift fast: hold -41.9 ps from u_partition_1/u_ring_node.request_address[3]$_DFFE_PP_/QN to u_partition_1/u_ring_node.u_access.status_q[2]$_DFFE_PP_/D

Every failing endpoint is inside a partition, between the ring node's ``ring_clk`` registers and its ``clk`` registers, which shift mode times on one clock. The top places each partition's ``ring_clk`` pin a fixed offset after its ``clk`` pin (``TOP_RING_PIN_OFFSET_PS``, 12 ps), chosen inside the 45 ps window that run 005 measured on the earlier partition layout. The new partition's two trees put the window of these paths elsewhere, and the offset no longer fell inside it.

Decision
--------

We returned the budget to 2000 ps (commit 4fc9d9a), so the layouts stay those of run 011, and partition 7's ring outputs stay listed in signoff/pending. A later change of the budget needs the ring pin offset measured again on the partition that it builds. Sign-off was not run on this build.
