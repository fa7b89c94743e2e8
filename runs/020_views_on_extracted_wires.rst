020 Partition views on extracted wires
======================================

Run 017 left one weakness unexplained: the partition's fast view read the hold arcs at the slice pins about 12 ps above the partition's own timing of the same layout. We traced it on release 1.1's layouts (the build of run 019, partition GDS d2047b9b...) and found that every arc of the partition's timing views had been timed with no wires at all. The view sessions extracted the routed partition and wrote the SPEF, but never read it back, and the router's timer sees an extraction only through a SPEF that it reads (tools/README.rst, section Router extraction). The views of releases 1.0 and 1.1 are affected. Flat timing, the budget report and the top's clock tree read the partition's netlist with its SPEF, so they are not.

Cause
-----

On ``slice_in_data[0]`` at FF, with no input slew and no clock slew (ps):

.. list-table::
   :header-rows: 1

   * - hold arc to ``u_ingress.port_beat[0]``
     - rise
     - fall
   * - release 1.1's fast view
     - 25.98
     - 32.44
   * - a view written in a session that reads the SPEF back
     - -5.49
     - -1.74
   * - the partition's own timing, same layout and SPEF, clock uncertainty 0
     -
     - -1.74 (worst of rise and fall)

The released arc leaves out the 67.8 ps of the AND gate behind the port buffer, most of which is its wire. Over every arc, the released views minus views on extracted wires (ps, range over the group's pins, at the table's first entry):

.. list-table::
   :header-rows: 1

   * - arc
     - SS
     - FF
   * - ``slice_out_data`` clock to output
     - -154 to -80
     - -74 to -44
   * - ``xbar_out_data`` clock to output
     - -63 to -45
     - -33 to -23
   * - ``slice_in_data`` hold
     - +10 to +85
     - +4 to +42
   * - ``slice_in_data`` setup
     - -101 to -20
     - -55 to -12
   * - ``xbar_in_data`` hold
     - -50 to -7
     - -27 to -8
   * - ``clk`` clock tree, maximum
     - -53
     - -40

So at the top the released views read the partitions' outputs up to 154 ps early at SS, which is optimistic for setup, and the slice inputs' hold up to 85 ps pessimistic. That pessimism is the excess that run 017 measured, and one of the terms from which doc/budgets.rst derived the slice ports' minimum budgets.

Fix
---

flow/partition/views.tcl reads each corner's SPEF back before it writes that corner's view. The partition's layout does not change (GDS d2047b9b... again), but the top's flow times against the new views from its floorplan on, so the top is rebuilt.

The routed repair of the partition (``5_3_timing_eco``, ``5_4_shift_eco``) had the same fault: it extracts but never reads the SPEF back, so it repairs on wires that the timer estimates from the placement. We tried both alternatives on release 1.1's partition:

.. list-table::
   :header-rows: 1

   * - routed repair times
     - repair
     - partition setup after the new routes, extracted
   * - the placement estimate, taken by the timer itself (release 1.1, kept)
     - 376 buffers removed, 333 inserted, 271 cells sized
     - +4.9 ps
   * - the extraction, read back
     - 14 cells sized, then no further move
     - -30.4 ps
   * - the placement estimate, asked for with ``estimate_parasitics -placement``
     - 320 removed, 299 inserted, 236 sized
     - +0.9 ps (new GDS)

On the extracted wires the repair could only size cells, and it stopped 31.9 ps short by its own count. The first way is kept, and flow/partition/timing_eco.tcl now says what it does.

Results
-------

Both levels were built in a folder of their own from commit 4d335bf, seeded with run 019's partition, on four threads. The partition stages from ``5_3_timing_eco`` on ran again and gave the same GDS, and the top was rebuilt in 4 minutes.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (run 019)
     - 4d335bf
   * - top, flow's final report: setup at SS / hold at FF, func
     - +25.2 / +4.6 ps
     - +22.3 / +5.1 ps
   * - top, flow's final report: hold at FF, shift
     - +4.0 ps
     - +7.1 ps
   * - top cells / cell area
     - 47,937 / 6,534.2 um2
     - 47,466 / 6,372.9 um2
   * - top hold buffers (``make hold-report-top``)
     - 1,057
     - 662
   * - flat timing, func: setup at SS / hold at FF
     - +4.9 / +5.7 ps
     - +4.9 / +7.7 ps
   * - budget report: least margin
     - 4.7 ps (``xbar_out`` minimum, SS)
     - 19.7 ps (``ring_in`` minimum, FF)
   * - ring clock offset, late edge against 140 ps
     - 137.9 ps
     - 136.1 ps (partition 6, SS)
   * - router markers after detailed routing
     - 0
     - 0

Sign-off's timing group on the rebuilt top, ``signoff run signoff/xcf_top.toml --only timing -j 3`` in a folder of its own, passed all eight checks in 73 minutes (03:44 to 04:57 on 2026-12-24, beside run 019)::

   PASS  slack        36 of 36 items passed, 1216 s
           note: timed by the project's Liberty views as given, not flat: xcf_partition
   figures: period_ns=0.888 setup_slack_ns=0.024677 hold_slack_ns=0.005192 timed_endpoints=39748 exceptions=16 excepted_endpoints=214 max_delays_ns=0.888
   SIGNOFF PARTIAL xcf_top (not signed off): 8 passed; not run: lock, design, bench, ...

Its worst setup at SS is +24.7 ps (func), and its worst hold +5.2 ps at FF in func and +5.8 ps in shift, against +25.2 and +4.3 ps for release 1.1 on the faulty views.

The logic, layout and function groups passed too, each in a folder of its own at three or four threads:

.. list-table::
   :header-rows: 1

   * - group
     - checks passed
     - time
     - figures
   * - logic
     - size, structure, equiv, rtl, crossings
     - 4 min
     - 28,952 synthesized cells, as in release 1.1
   * - layout
     - placement, grid, macros, power, ir, routing
     - 38 min
     - cell area 6,372.9 um2, wire length 722,240 um (734,767 in release 1.1)
   * - power and ir again, with run 019's partition sign-off beside them
     - power, ir
     - 26 min
     - 508.6 mW; IR drop 1.31% VDD, 1.34% VSS (release 1.1: 508.9 mW, 1.31% and 1.34%)
   * - function
     - design, bench, coverage, gatesim, mutants
     - 27 min
     - coverage 100% of lines and 99.6% of branches; mutants 86.7% of all and 100% of control, the same four survivors

In the first layout run each partition counted only with the power that its Liberty view states, since the folder held no partition sign-off, and its IR drop (0.64% VDD, 0.50% VSS) is not a figure of the design. The second run read the partition's sign-off of run 019, whose layout is the same.

Not run in these partial runs: the top's DRC and LVS, and the checks that only a whole run makes (levels, goals, record). Release 1.1 stays the signed-off release (run 019). Its hand-off Liberty views are the faulty ones, and the next release's run is made on this flow.
