016 Top timer correlation
=========================

A session set up as the top's final report read hold at SS of -0.6 ps through ``u_partition_2/xbar_out_data[151]`` on the layout of run 012, where sign-off's slack check read +5.5 ps on the same path. The flow's hold repair decides against its own timer, so we compared the two timers element by element on that layout (commit 4029900, copied from run 012's build), found what differs, and changed the flow's timing set-up. The partition's views were read as copied and not changed.

Cause
-----

Almost all of the gap is in the wires. The final report timed the router's own extraction, and sign-off extracts the routed DEF afresh with OpenROAD. OpenROAD's extraction, with the platform's via resistances on the cut layers, gives a SPEF equal to sign-off's line for line (the date aside). The router's extraction has no couplings, and about 13% more capacitance on the median signal net, but less on the partitions' long clock branches. On its wires each partition's clock pin arrived 2.3 to 9.6 ps earlier at SS, partitions 2 and 6 the most, against 2.4 ps for the mean of the top's registers. On the path of the report, at SS (hold, ps):

.. list-table::
   :header-rows: 1

   * - element
     - flow before
     - flow after
     - sign-off
   * - ``u_partition_2/clk`` arrival
     - 321.5
     - 329.9
     - 330.0
   * - partition arc to ``xbar_out_data[151]``
     - 215.2
     - 214.5
     - 214.5
   * - data arrival at ``entry_0[151]``
     - 582.8
     - 589.8
     - 589.9
   * - capture clock at the register
     - 590.8
     - 592.8
     - 592.9
   * - reconvergence credit
     - -25.1
     - -25.4
     - -25.4
   * - library hold time
     - 7.7
     - 7.3
     - 6.9
   * - slack
     - -0.6
     - +5.1
     - +5.5

The second difference is the order of reading. The SDC's port delays count from the register that ``at_mean_arrival`` finds nearest the mean clock arrival, and the final report read the SDC before any wires were loaded. The register it picked then lay 10.8 ps after the mean at SS and 3.4 ps after it at FF once the wires were read. Sign-off reads its SPEF first. The order made up the final report's setup of +31.0 ps at SS, on ``hub_done_ready`` into the completion tracker, which equalled sign-off's by chance. The shift hold and global route stages read the SDC the same way, before their wire estimates, and repaired against that reference.

With both corners loaded, the reference register was within 0.12 ps of the mean at each corner. One-corner sessions read every endpoint within 0.16 ps of the two-corner session at SS and within 0.64 ps on hold at FF. Only six setup ends at FF differed by more (up to 9.1 ps), as below. Clock uncertainty, derates (the register files' 10% included) and propagated clocks were the same in both timers. No generated clock is defined in either mode.

Fix
---

* The routed top is extracted by OpenROAD from the final DEF (flow/top/extract.tcl), with each cut layer's resistance from the platform's setRC.tcl. The final report, flat timing, the clock and hold reports and the hand-off read this SPEF (commit 2512a87).
* The final report reads the SPEF before the SDC, and gives hold at SS and setup at FF as well. A second session times the shift mode the same way (9_final.shift.summary).
* The shift hold and global route stages read the SDC again after their wire estimate, so that their port delays count from the register nearest the mean on those wires (commit 2a756a5).

The first change only reports, and was run on run 012's layout with ``make final-top``, which reran no layout stage. The second changes what the flow repairs. Rebuilt from the shift hold stage on the same earlier stages (2 min 26 s on four threads), the top kept 52,176 cells against 54,621: 14,094 buffers from setup repair against 16,222 and 5,789 hold buffers against 6,104. The global route stage's hold repair found 2,372 ends under the margin against 2,403 and added 4,482 buffers against 4,793. Its final DEF and SPEF are new, and its GDS was not written again.

Figures
-------

Both timers on run 012's layout. "Before" is the final report as it was (its own summary gave the SS setup and FF hold), with the other figures from a session set up as it was (the router's SPEF, read after the SDC, both corners). "After" is the changed final report. Sign-off is ``signoff run signoff/xcf_top.toml --only slack`` on the same layout (PASS, 36 of 36 items, 1,936 s).

.. list-table::
   :header-rows: 1

   * - figure (ps)
     - flow before
     - flow after
     - sign-off
   * - func SS setup
     - +31.0
     - +23.0
     - +31.0
   * - func SS hold
     - -0.6
     - +5.1
     - +5.5
   * - func FF setup
     - +203.6
     - +201.0
     - +202.9
   * - func FF hold
     - +4.8
     - +4.8
     - +4.9
   * - shift SS setup
     - +5,864.9
     - +5,895.4
     - +5,961.9
   * - shift SS hold
     - -0.6
     - +5.1
     - +5.5
   * - shift FF setup
     - +6,434.6
     - +6,442.8
     - +6,488.3
   * - shift FF hold, worst of the top (``ring_rst_n`` to ``u_ring_sync.stage1``)
     - +3.7
     - +4.0
     - +3.4

On the layout rebuilt with commit 2a756a5:

.. list-table::
   :header-rows: 1

   * - figure (ps)
     - flow
     - sign-off
   * - func SS setup
     - +15.2 (``hub_open_valid``)
     - +16.1 (``hub_open_valid``)
   * - func SS hold
     - +3.7
     - +3.8
   * - func FF setup
     - +199.2
     - +199.4
   * - func FF hold
     - +3.4 (``ring_in_data[2]``)
     - +3.5 (``ring_in_data[2]``)
   * - shift SS hold
     - +3.7
     - +3.8
   * - shift FF hold
     - +7.0
     - +7.0

Sign-off's slack check passed on the rebuilt layout (36 of 36 items, 1,821 s)::

   PASS  slack        36 of 36 items passed, 1821 s
   figures: period_ns=0.888 setup_slack_ns=0.016075 hold_slack_ns=0.003501

The worst top hold is now +3.5 ps at FF, on a ring input, against +3.4 ps in shift at FF on run 012's layout. Both timers name the same worst paths. Setup at SS fell from +31.0 to +16.1 ps on the command hub inputs. Counted from the register picked on unloaded wires, which on run 012's extracted wires lay 10.8 ps late at SS, those inputs had read worse at global route and were repaired for it. This is the likely reason, but it was not traced path by path.

Tolerance
---------

We compared every endpoint's worst slack of the changed final report with the slack rows of sign-off's timing facts, on run 012's layout. Without output ports, the flow reads at most 0.9 ps better than sign-off in either mode and corner, except setup at FF, where a few ends read up to 9.0 ps better with both corners loaded (the worst behind an RVT XOR2 cell), on paths with over 190 ps of slack. Every other difference is on the flow's safe side:

.. list-table::
   :header-rows: 1

   * - endpoints, func
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - register to register
     - -17.1 to +0.6
     - -18.8 to +0.2
     - -8.2 to +9.0
     - -11.5 to +0.6
   * - from the partitions
     - -7.6 to +0.4
     - -11.3 to +0.2
     - -3.7 to +0.2
     - -3.8 to +0.2
   * - into partition pins
     - -0.3 to +0.3
     - -0.2 to +0.3
     - -0.3 to +0.1
     - -0.1 to +0.2
   * - from input ports
     - -8.1 to 0.0
     - -11.2 to +0.1
     - -2.0 to +0.7
     - -2.7 to +0.9
   * - to output ports
     - -53.5 to -6.8
     - -53.3 to -7.0
     - -30.7 to -3.7
     - -30.9 to -3.8

Differences are the flow's slack less sign-off's. Of the 14,436 endpoints other than outputs that sign-off reads under 50 ps of hold at FF, 32 read more than 3 ps worse in the flow (at most 8.8 ps) and none more than 0.9 ps better. The shift mode gives the same ranges within 1 ps, except output ports, which read 32 to 79 ps worse at SS. On the rebuilt layout, against its own slack check, no endpoint other than an output reads more than 0.5 ps better in the flow, setup at FF aside (+9.1 ps). We take as the tolerance of the flow's final reading against sign-off's +1 ps and -10 ps at every endpoint except output ports, which stay apart as below. The hold margin of 10 ps at the repairs covers the +1 ps.

The rest of the difference is in the timers themselves. At an input port the two timers pick different registers near the mean, whose late arrivals differed by 3 ps at SS, and one AO33x2 stage on the ``hub_done_ready`` path reads 55.2 ps in the flow against 50.2 ps at the same load and input slew. On the report's path the flop's hold time reads 7.3 ps against 6.9 ps.

Not changed or not checked
--------------------------

* Output ports. The router's timer counts an output delay that has a reference pin from the reference register's early arrival for setup and its late arrival for hold, with the reconvergence credit of the shared trunk. Sign-off counts it from the late arrival for setup and the early one for hold. Every output port therefore reads 53 ps worse at SS and 31 ps worse at FF in the flow, for setup and hold. At FF, 221 slice outputs (fill port data, check bits and headers) read under 15 ps of hold in the flow, where sign-off reads 44 ps or more, so their hold buffers pad about 31 ps more than sign-off needs. SDC has no per-corner port delay, so we found no form of the constraints that gives both timers the same reading with both corners loaded, and the flow stays on the safe side there.
* The hold repair of the clock tree stage reads the SDC on placement wires already. The repair stages time placement and global route estimates, and how far those lie from the extracted wires was not measured.
* With both corners loaded, the router passes over the FF arcs of the RVT XOR2 and XNOR2 cells that the SS library lacks (STA-1122), which is where the +9.0 ps of FF setup comes from. One-corner sessions read those ends as sign-off does.
* The partition's views and its SPEF were written from the router's extraction in the partition's flow, which was not changed. Only the top's wires were compared.
* On the rebuilt layout, flat timing, the budget report, the hold buffer report, the GDS and every sign-off check other than the slack check were not run.

Commands
--------

::

   signoff run signoff/xcf_top.toml --only slack --out OUT_012 -j 4
   make final-top FLOW_THREADS=4
   signoff run signoff/xcf_top.toml --only slack --out OUT_REBUILT -j 4

The per-endpoint comparison read the flow's ``report_checks -format end`` at each corner and side against the ``slack`` rows of sign-off's timing facts (timing/MODE/CORNER/sta.tsv).
