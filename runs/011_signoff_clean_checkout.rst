011 Both levels from a clean checkout
=====================================

We cloned commit 7c04694 into an empty folder, with build/ linked to an empty folder, and ran ``make signoff``. It builds both levels to GDS and their views, runs the sign-off command on the partition and then on the top (12 cores each, one at a time, ``--record``), and then flat timing and the project's checks. The commit holds the top's bump columns from the partitions' centres (run 010) and the hold repair that pads only where the margin is missed (run 009).

Layouts
-------

The partition's GDS was written 75 s after the start and the top's at 4 min, on four threads. The partition came out identical to its layout of run 008 (same GDS and views). The top had 54,621 cells in the flow's count (sign-off counts 54,622 placed cells, with the port buffer that the flow's final report leaves out), 6,104 of them hold buffers, with the flow's setup at +31.0 ps (SS) and hold at +4.8 ps (FF) against the partitions' views, no router markers, and 131 bumps on each rail.

Sign-off
--------

Both levels ended SIGNOFF PASS. The partition's run took 14 minutes and the top's 94, most of the top's in the timing audits, the IR drop and the routing check::

   SIGNOFF PASS xcf_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  drc          3 of 3 items passed, 1363 s
           note: the deck ran on 286 of the die's 1428 windows; --seed draws others
   PASS  ir           2 of 2 items passed, 5400 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS xcf_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - xcf_partition
     - xcf_top
   * - setup slack, SS
     - +11.4 ps
     - +31.0 ps (``hub_done_ready`` into the completion tracker)
   * - hold slack, worst corner
     - +10.2 ps
     - +3.4 ps (shift, FF)
   * - static IR drop VDD / VSS
     - 0.42% / 0.42%
     - 1.30% / 1.34% (``u_partition_1`` and ``u_partition_4`` centres)
   * - power, workload at TT
     - 60.4 mW
     - 509.6 mW, 483.5 mW of it in the eight partitions
   * - mutants caught, all / control
     - 27 of 30 / 19 of 20
     - 26 of 30 / 20 of 20
   * - DRC, LVS, routing
     - pass
     - pass (router violations 0)
   * - die area
     - 9,556.9 um2
     - 138,186.9 um2

The top's timing is read against the partitions' views. Flat timing reads both levels' netlists and wires.

Project checks
--------------

``make flat-timing`` and ``make checks`` then passed:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing, func SS / FF
     - setup +11.5 ps (``slice6_in_valid`` into partition 6's skid gate), hold +4.8 ps at FF
   * - flat timing, shift SS / FF
     - hold +18.2 ps / +4.8 ps
   * - scan shift
     - 4 partition chains and 9 top chains, every bit of three windows checked
   * - four-state runs
     - top RTL, partition RTL and partition netlist
   * - SLVT share
     - partition 5.4%, top 3.4%, whole forwarder 5.0% (at most 32%)
   * - both levels' IR drop added
     - 1.73% / 1.76% (at most 2%)
   * - bump list
     - the committed list equals the grid's

Flat timing excerpt (build/xcf_top/flat/ of this run, ``*.summary`` and the worst paths across the boundary in ``*.paths``; slacks in ps)::

   mode  corner  setup  hold   setup across  hold across
   func  slow    11.5   18.2   11.5          64.5
   func  fast    189.9  4.8    236.9         16.3
   shift slow    5829.9 18.2   5829.9        64.1
   shift fast    6420.3 4.8    6420.3        15.5

   func slow   max  11.5  slice6_in_valid -> u_partition_6/u_ingress.u_skid_gate.u_icg/ENA
   func slow   max  16.7  slice2_out_ready -> u_partition_2/u_egress.u_out_gate.u_icg/ENA
   func fast   min  16.3  slice0_out_ready -> u_partition_0/u_egress.skid_valid$_SDFF_PP0_/D
   shift fast  min  15.5  slice0_out_ready -> u_partition_0/u_egress.skid_valid$_SDFF_PP0_/D

The worst hold of both modes at FF (+4.8 ps) is a scan hop between two of the crossbar's queue registers, inside the top. No net that drives a load lacks extracted wires (``unannotated_nets 0``).

``make signoff`` exited 0 after 117 minutes.

Release runs
------------

On the same build, ``signoff run signoff/xcf_partition.toml --release -j 6`` ended ``SIGNOFF PASS xcf_partition: 29 passed`` in 23.5 minutes, with its record check comparing 18 figures with runs/signoff.csv. The top's release run (``-j 12``) was started after it and was stopped before it ended, when the build machine was shut down with its build folder. Run 012 repeats both release runs.

Not checked
-----------

* The DRC deck ran on 286 of the top's 1,428 windows and 36 of the partition's 108, as sign-off draws them. No other draw was run.
* The top's hold is thin: +3.4 ps in sign-off and +4.8 ps in flat timing, both at FF. The flow pads hold only where its 10 ps margin is missed (run 009).
* The commits after 7c04694 add ``make handoff`` (now part of ``make signoff``), ``make budget-report`` and the latency table's commit, and change documents, records and the hold report's labels. They change no flow stage's commands on a build in which every view exists (one of them makes the top stop on a missing fast view of the partition, where it had used the slow one), so the layouts are the same: ``make handoff`` from a clean checkout of dbab7b9 built both levels and gave 15 views with the same checksums as those of this run's layouts (the top's GDS 247e907a...). ``make signoff`` was not run again from them.
