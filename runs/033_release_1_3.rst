033 Release 1.3 under the release bars
======================================

Run 032 recorded release 1.3's figures at 214d594, and commit 01941df adds them to runs/signoff.csv. This run puts release 1.3 under the release bars: ``SIGNOFF_RELEASE=1 make signoff`` from a clean checkout of 01941df inside the project's tree with an empty build folder, on 2026-12-25 from 00:21:23 to 02:47:39 UTC (exit 0). The lock check ran at both levels, and the rebuilt check compared the committed views of views/ with the ones just built.

Layouts
-------

Both levels were built again and gave run 032's GDS byte for byte (partition 9ee26221..., top 2191220c...), and every other hand-off view but the top's SPEF, whose header carries the time of its extraction (``*DATE``). The LEF and Liberty views of both levels equal the committed files under views/. The build's cell kind report found all 600 and 1,850 spare cells where the spare stage placed them, with none moved, resized, removed or connected to logic.

Sign-off
--------

Both levels ended SIGNOFF PASS under the release bars. The lock and rebuilt checks passed at each level, and the record check compared all 18 items of each level with runs/signoff.csv::

   PASS  lock         3 of 3 items passed, 1 s
   PASS  rebuilt      4 of 4 items passed, 8 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS xcf_partition: 30 passed; not applicable: frozen, antenna, levels, faults
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS xcf_top: 31 passed; not applicable: frozen, antenna, faults

Flat timing and every project check passed, the clock arrival report with the fix of f6b35db among them::

   PASS  func slow: setup 17.7 ps from u_partition_2/u_scoreboard.g_copy[1].next[2]$_SDFFE_PP0P_/QN to u_partition_2/u_scoreboard.ready[47]$_SDFF_PP0_/D, hold 22.3 ps ...
   PASS  func fast: setup 195.9 ps ..., hold 7.6 ps from u_crossbar.dest_port[1].u_arbiter.owner[7]$_DFFE_PP_/QN to u_crossbar.dest_port[4].data_q_n[31]$_DFF_P_/SI
   PASS VDD         0.32%    0.79%    1.11%
   PASS VSS         0.31%    0.81%    1.12%
   PASS  1131 hold buffers in 6 classes, and every kind adds up to the 25093 routed cells
   PASS  394 hold buffers in 4 classes, and every kind adds up to the 45505 routed cells

The figures equal run 032's: partition +5.9 / +8.8 ps and 36.5 mW, top +27.1 / +6.4 ps and 315.2 mW, 9,442 hold buffers across both levels. The run took 2 h 26 min: builds and hand-off views 12 min, the partition's sign-off 20 min, the top's 1 h 56 min and the project checks 6 min, with the DRC seeds below on up to six further cores.

DRC draws
---------

The drc check runs its deck on 36 of the partition's 108 windows and on 286 of the top's 1,428. On the GDS of this run, which equal run 032's, the default draw of run 032 and ``signoff run signoff/LEVEL.toml --only drc --seed N -j 3`` on the main build gave, grouped by ``scripts/drc_window_groups.py``:

.. list-table::
   :header-rows: 1

   * - level
     - draws
     - windows that ran the deck
     - result
   * - partition
     - default, seeds 1 to 4
     - 71 of 108 (66%)
     - every draw passed, 10 to 11 min a seed
   * - top
     - default, seeds 1 to 6
     - 795 of 1,428 (56%)
     - every draw passed, 66 to 73 min a seed

After the default draw and seeds 1 to 4 the top had 679 windows and the spine 333 of its 480 (69%). Seeds 5 and 6 were drawn for the spine and took it to 369 (77%). Where the windows lie, with the signal and clock wire segments that touch them (the top's own wires for the top)::

   xcf_partition  group        windows  run  unrun  covered   wires  per run  per unrun
                  over macros       25    3     22      12%   13744      800        516
                  core logic        56   51      5      91%  242606     4559       2015
                  edge              27   17     10      63%   66865     3485        762

   xcf_top        group                windows  run  unrun  covered  xcf_top wires  per run  per unrun
                  over macros              168   65    103      39%              0        0          0
                  over partitions          696  327    369      47%          46969      132         10
                  spine                    480  369    111      77%         486805     1302         58
                  keep-out                  30   12     18      40%           1934      119         28
                  channels and strips       54   22     32      41%            826       28          7

The draw favours windows with more wires, so the windows left over hold few: the spine's 111 unrun windows hold 6,458 of its 486,805 wire segments (1.3%), and 19 of them none. The windows over the partitions are also run by each partition's own draws, at the partition's level. 77% of the spine's windows ran the deck, short of 90%, and each further seed takes about 70 minutes. The unrun spine windows, by column (9.936 um a column from the die's west edge) and row (9.739 um a row from its south edge, rows 9 to 18 in the spine):

.. list-table::
   :header-rows: 1

   * - place
     - unrun windows
     - wires
   * - west end, columns 0 to 5 (x < 60 um), where the hub and ring ports enter
     - 29
     - 1,245
   * - between x = 60 um and the keep-out, columns 6 to 18
     - 22
     - 3,106
   * - east of the keep-out, columns 37 to 50 (x > 370 um)
     - 60
     - 2,107

By column, the unrun rows are 0: 9-12, 14, 18; 1: 9-12, 14-17; 2: 9, 13, 15, 17, 18; 3: 9, 12, 13, 16, 17; 4: 13, 15, 17, 18; 5: 18; 6: 12; 7: 11, 14; 8: 12; 11: 9; 12: 11, 18; 13: 12; 14: 9-15; 15: 11, 12; 16: 11; 17: 14, 15; 18: 13, 14; 37: 11, 14-16; 38: 11, 14, 15; 39: 12-14, 16; 40: 10, 12; 41: 16; 42: 10, 13-16; 43: 10, 12, 15, 16; 44: 13-15; 45: 10-13, 15, 16; 46: 10, 11, 17, 18; 47: 9-12, 14-16, 18; 48: 9-11, 14-16, 18; 49: 9-12, 15, 18; 50: 12, 13, 15. Every spine window beside the keep-out ran the deck.

``scripts/drc_window_groups.py`` places each window by its routing, and finds 689 distinct windows in release 1.2's five top draws, where ``scripts/drc_windows.py`` counted 671 (runs 028 and 029). The older script sends windows with little routing to one fallback place and merges them, so it undercounts. It is kept unchanged, since the records quote it, and its figures for the top are low by that much.
