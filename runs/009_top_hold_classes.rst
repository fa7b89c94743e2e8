009 Top hold buffers by class
=============================

The routed top had grown from 28,952 synthesized cells to 58,600, and 10,327 of them were hold buffers. Flat timing across both levels failed setup at SS by 18.2 ps at ``slice6_in_ready`` and ``slice2_in_ready``, where the global route stage had put five hold buffers on each output. We counted the hold buffers by the paths that they pad, found why each class is padded, and changed the hold repair of the top's flow. The partition and its views were not changed.

All layouts here were built in a build folder of their own with ``make gds-top final-top``, on four threads, and judged with ``make flat-timing`` and the new ``make hold-report-top``. The layout before the change is that of commit 42a0f85, whose flow is the one of b23461a (the report script aside) and which reproduced the flat miss of run 007.

Counting
--------

``scripts/hold_buffer_report.tcl`` reads the routed database with its extracted wires at the fast corner alone, in the functional mode, and takes every cell named ``hold*``. The stage that added a buffer is the first stage DEF that holds its name (tree, shift hold, global route). A chain of hold buffers is classed by its ends: a chain whose loads are all scan inputs is a scan hop, and any other chain by the worst hold path through its first buffer. The skew of a class is the capture clock's arrival minus the launch clock's, each halfway between early and late. It is given twice: with each partition's registers at its pin plus its mean inside latency (94.7 ps for clk at FF), as flat timing sees them, and with a launching partition at its pin, as the top times the partition's view. The report stops with FAIL where an input is missing (seen with ``HOLD_REPORT_DEFS="6_clock_tree /tmp/none.def"``, exit 2) and where its classes do not add up to the database's hold buffers.

A first reading of these figures took the views to time a partition's outputs from its clock pin without the inside latency. A later check does not bear this out. The fast view's clock-to-output arc for ``slice_in_ready`` is 122.2 ps at its smallest slew and load, and the partition's own timing at FF (final database, extracted wires, ``report_checks -to slice_in_ready -path_delay min``) reaches the pin 120.2 ps after its clock pin, 68.3 ps of which is clock latency. The 220.4 ps of the flat run counts from the top's clock port. The views therefore carry the inside latency, and the report's second skew column, which places a launching partition's registers at its clock pin, gives the skew of the clocks at the pins, which the views' arcs make up for. It is not a timing difference between the views and flat timing. Why the flow read +195.6 ps of setup at ``slice6_in_ready`` where flat timing read -23.8 ps was not settled.

Cause of the surplus
--------------------

At the global route stage the worst hold at FF was -16.0 ps, and 1,838 ends were under the 10 ps margin. The repair then added 8,902 buffers, far more than those misses need, because it also pads ends that already meet the margin, to keep slack in hand. ``slice6_in_ready`` had +7.4 ps at FF and +6.4 ps at SS on the global routes, so it missed the margin by 3.6 ps, yet it left the repair with +72.2 ps at FF and +140.0 ps at SS. At SS the five buffers add about 180 ps, which the view's short clock-to-output hid from the flow: the global routes read +195.6 ps of setup after the repair, where flat timing on the routed layout read -23.8 ps. The worst hold at FF after the repair was +12.3 ps.

We first tried other ways of repairing, each on the database that the global route stage reads (the layout of 3cf9d61), with the stage's own commands:

.. list-table::
   :header-rows: 1

   * - hold repair at global route
     - hold buffers
     - slice6_in_ready hold after, FF / SS
   * - both corners, as the flow ran (before)
     - 8,902
     - +72.2 / +140.0 ps
   * - fast corner alone in the session
     - 10,330
     - +53.5 ps / -
   * - both corners, no padding past the margin at failing ends
     - 8,902
     - +72.2 / +140.0 ps
   * - both corners, padding only ends that miss the margin (kept)
     - 3,146
     - +32.3 / +60.3 ps

Repairing with one corner loaded did not help: the fast corner alone read more ends under the margin (2,856 against 1,860) and added more buffers. In that session the port budgets count from another reference register, which put ``slice6_in_ready`` at -0.2 ps where both corners read +7.4 ps.

Fix
---

Each hold repair of the top (tree, shift hold and global route stages) now pads only the ends that miss the margin. The option is the router's own and comes from the tool fragment as ``TOP_HOLD_OPTIONS``. On that layout (30acba2) the whole flow kept 4,697 hold buffers, and flat timing passed in every mode and corner. Sign-off's slack check on it (``signoff run signoff/xcf_top.toml --only slack``) then failed one end by 0.5 ps::

   FAIL  slack        35 of 36 items passed, 1045 s
           fail hold/shift/FF: -0.000491 ns (at least 0), slice5_in_valid to u_partition_5/slice_in_valid

The slice inputs had been left at the margin on the global routes and lost up to 10 ps of it in detailed routing. From the global routes to the routed wires, the register that their budget counts from gains more latency than the partitions' clock pins, and the shift mode counts the budget from a reference a few ps earlier still. On 30acba2, a margin of 15 ps for every end (``TOP_HOLD_MARGIN_PS=15`` on make's command line, 7,013 buffers) still left a slice input at +1.4 ps, and reading the SDC again on the global routes' wires (not kept) left one at -2.9 ps. The global route stage now pads the slice inputs alone against an arrival 10 ps earlier than their budget (``TOP_SLICE_HOLD_EXTRA_PS``, commit 530e67c).

Classes before and after
------------------------

Hold buffers by class from ``make hold-report-top`` (fast corner, extracted wires). Skews are means over the chains of a class, flat and with a launching partition at its clock pin. Slack is the worst hold at FF through a chain of the class, with the partitions as views.

.. list-table::
   :header-rows: 1

   * - class
     - before (42a0f85)
     - after (530e67c)
     - skew flat / at pins
     - worst hold after
   * - scan shift hops
     - 1,825 (708 tree, 20 shift, 1,097 global route)
     - 760 (561, 1, 198)
     - +0.7 / +1.3 ps (-21.5 to +17.6)
     - not timed by the report
   * - slice inputs
     - 2,582 (global route)
     - 2,772
     - +3.7 / +3.7 ps
     - +13.3 ps
   * - slice outputs
     - 2,709 (global route)
     - 340
     - +3.2 / +97.9 ps
     - +15.5 ps
   * - crossbar hops from the partitions
     - 2,378 (301, 10, 2,067)
     - 1,046 (208, 0, 838)
     - +2.0 / +96.7 ps
     - +10.1 ps
   * - crossbar hops into the partitions
     - 0
     - 0
     - -
     - -
   * - ring
     - 21
     - 20
     - -1.4 / -1.4 ps
     - +4.5 ps
   * - other (command hub ports, top registers)
     - 784
     - 257
     - +0.2 / +0.2 ps
     - +10.6 ps
   * - timed in the shift mode only
     - 28
     - 22
     - -
     - -
   * - total
     - 10,327 (1,056, 232, 9,039)
     - 5,217 (810, 194, 4,213)
     -
     -

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - before (42a0f85)
     - after (530e67c)
   * - top cells / cell area
     - 58,600 / 7,456.5 um2
     - 51,496 / 6,862.8 um2
   * - flow final setup SS / hold FF (views)
     - +31.7 / +4.3 ps
     - +7.9 / +4.5 ps
   * - flat func SS: setup / hold
     - -18.2 ps (2 failing) / +22.6 ps
     - +12.0 / +2.6 ps
   * - flat func FF: setup / hold
     - +194.7 / +7.5 ps
     - +183.6 / +4.5 ps
   * - flat shift SS: setup / hold
     - +5,910.4 / +22.6 ps
     - +5,896.3 / +2.6 ps
   * - flat shift FF: setup / hold
     - +6,454.7 / +6.7 ps
     - +6,449.8 / +4.5 ps
   * - flat setup at slice*_in_ready (SS)
     - -18.2 ps
     - +68.5 ps or more
   * - sign-off slack check, setup / hold (views)
     - not run
     - +17.7 / +2.2 ps, PASS
   * - router markers
     - 0
     - 0

The worst flat setup at SS is now inside a partition (``u_ingress.port_beat[125]`` to ``corrected_words[0]``, +12.0 ps), a path that the top does not change. The worst flat hold at SS (+2.6 ps) is a scan hop between two crossbar queues, where it had been +22.6 ps. The flow is repeatable: the layout of 30acba2, built twice, gave the same DEF and the same figures.

Not done or not checked
-----------------------

- The two classes from the partitions (1,386 buffers) pad paths from a partition's output registers to the top's registers and ports, whose hold in flat timing is a few picoseconds. Whether sizing or ordering could remove some of them was not tried.
- The scan hops are padded because a flop's output reaches the next scan input with no logic between, against 10 ps of uncertainty and the derates on branches of the tree that are not shared. Ordering each chain by clock leaf, so that neighbours share a leaf buffer, was not tried.
- The slice inputs are padded for their budget: a minimum input delay of 0 at the mean clock arrival, into partitions clocked at that mean. Their count rose by 190 with the extra 10 ps.
- Hold is thinner than before in flat timing (+2.6 ps at SS, against +22.6 ps), since nothing is padded past the margin any more. The flow's margin of 10 ps now has to cover every change from the global routes to the routed wires.
- The flow's own setup at SS fell from +31.7 to +7.9 ps, on a path from ``hub_done_ready`` into the completion tracker that carries no hold buffer. Why was not looked into.
- Sign-off's slack check (``--only slack``) failed on 30acba2, as above, and passed on 530e67c with +17.7 ps of setup and +2.2 ps of hold, the hold at SS on the same scan hop as flat timing. It was not run on the layout before the change. No other sign-off check was run on either layout, and neither were the project's other checks (``make checks``).
