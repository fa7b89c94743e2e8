023 Cells barred by the dont-use lists
=====================================

Both flows barred the kit's stock list of cells, ``*x1p*`` and ``*xp*`` among them. That list shuts out the delay cells HB1xp67 to HB4xp67 and every cell of fractional drive. Hold buffers were 8.6% of the routed cells of run 021 (8 x 2,716 in the partition, 662 at the top), and the partition's hold repair inserted BUFx2. The setting ``clock_tree(hold_buffer)`` named BUFx2_ASAP7_75t_R but no script read it, so the repair picked its own buffer among those the list left free.

We tried each barred family in the partition, one placed and routed build at a time, on commit e131bb4 with the trial's edit. Each build started from run 021's synthesized netlist and reran every stage from the floorplan. Builds lie in ``build/trials/NAME`` of that work tree. A build repeats byte for byte with the same settings: a rerun of ``hb_hold`` gave the same ``final.def``.

Delay per cell
--------------

One cell driving 1 fF from a 15 ps slew, RVT, in OpenSTA with the kit's Liberty. Hold delay is the fast corner's early delay and setup delay the slow corner's late one.

.. list-table::
   :header-rows: 1

   * - cell
     - width um
     - hold delay at FF, ps
     - setup delay at SS, ps
     - SS over FF
   * - BUFx2
     - 0.270
     - 14.3
     - 33.4
     - 2.34
   * - HB1xp67
     - 0.216
     - 16.6
     - 38.0
     - 2.29
   * - HB2xp67
     - 0.270
     - 23.9
     - 58.8
     - 2.46
   * - HB3xp67
     - 0.324
     - 31.7
     - 82.0
     - 2.59
   * - HB4xp67
     - 0.378
     - 40.2
     - 107.4
     - 2.67

HB4 gives 2.8 times the hold delay of BUFx2 for 1.4 times its width, but every ps of hold that it pads costs 14% more setup at SS, and it pads in steps of 40 ps.

Trials
------

Figures are the flow's final report (setup at SS, hold at FF, functional SDC), ``make hold-report-partition`` and the router's violations after each detailed route. Every trial ended with no router violation, and no log holds a message about pin access.

.. list-table::
   :header-rows: 1

   * - build
     - change from the build above it, or from base
     - hold buffers
     - cells
     - cell area um2
     - setup / hold ps
   * - ``base``
     - run 021's build, stock list
     - 2,716
     - 26,773
     - 3,721.6
     - +4.9 / +8.9
   * - ``hb``
     - HB freed everywhere
     - 1,643
     - 25,818
     - 3,591.2
     - +4.6 / +10.3
   * - ``hb4_only``
     - HB freed, HB4 the only hold buffer
     - 1,481
     - 25,605
     - 3,615.7
     - -43.3 / +9.7
   * - ``hb_hold``
     - HB free only in hold repair, HB1 to HB4 (base)
     - 1,644
     - 25,814
     - 3,608.6
     - +4.8 / +8.7
   * - ``inv_xp``
     - ``hb_hold`` with INVxp freed
     - 1,681
     - 25,845
     - 3,606.5
     - -31.2 / +11.7
   * - ``logic_xp``
     - ``hb_hold`` with the other fractional logic freed
     - 1,591
     - 25,524
     - 3,492.7
     - -12.4 / +9.7
   * - ``hb_guard_all``
     - ``hb_hold``, placed buffers untouched, HB1 alone in shift
     - 2,210
     - 26,338
     - 3,641.4
     - -1.5 / +7.9
   * - ``hb_guard``
     - as above, hold buffers resizable
     - 2,259
     - 26,376
     - 3,649.4
     - +2.5 / +8.6
   * - ``hb4_guard``
     - ``hb_guard`` with HB4 alone in the functional sessions
     - 1,867
     - 25,915
     - 3,646.0
     - -28.3 / +3.5
   * - ``hb_bound``
     - ``hb_guard``, HB1 to HB4 in shift, ring node bound in shift
     - 1,968
     - 26,014
     - 3,640.0
     - +10.7 / +10.0
   * - ``hb_bound_nohb1``
     - ``hb_bound`` without HB1 in the functional sessions
     - 1,881
     - 25,999
     - 3,633.7
     - +12.0 / +11.1
   * - ``logic_xp_bound``
     - ``hb_bound_nohb1`` with the fractional logic freed (kept)
     - 1,545
     - 25,497
     - 3,506.5
     - +17.2 / +10.2
   * - ``x1p5``
     - ``logic_xp_bound`` with x1p5 freed
     - 1,991
     - 25,916
     - 3,571.4
     - +16.1 / +10.8
   * - ``inv_xp_bound``
     - ``logic_xp_bound`` with INVxp freed
     - 1,715
     - 25,671
     - 3,558.8
     - +5.2 / +9.5
   * - ``synth_xp``
     - ``logic_xp_bound`` with the fractional logic freed in synthesis too
     - 1,865
     - 27,642
     - 3,291.7
     - -62.2 / +9.1

A small change moves the whole layout, so we drew two more placements (``-random_seed`` 2 and 3, seed 1 being the default) of three settings. The stock list gave 2,716, 2,549 and 2,655 hold buffers, and met setup by +4.9, +14.0 and +10.5 ps (``base``, ``A_s2``, ``A_s3``). ``hb_bound_nohb1`` gave 1,881, 1,859 and 1,730, and missed setup by 14.4 and 5.4 ps in two draws (``B_s2``, ``B_s3``). ``logic_xp_bound`` gave 1,545, 1,923 and 1,593, with setup at +17.2, +3.2 and +5.5 ps and cell area from 3,506.5 to 3,527.5 um2 (``C_s2``, ``C_s3``). With HB1 in the functional sessions it gave 1,796, 2,081 and 1,961 (``D_s1`` to ``D_s3``). Differences under about 300 hold buffers between single builds are therefore within the spread of the placement.

What the failures showed
------------------------

* Freed everywhere, HB cells replaced port buffers and repeaters. In ``hb`` 560 port buffers and repeaters were HB1, and in ``hb_hold`` hold repair resized 483 port buffers into HB cells. In ``logic_xp`` an input port buffer resized to HB1xp67 drove 9.1 fF with a 211 ps slew, missed setup by 12.4 ps at ``xbar_in_data[151]``, and six of its kind broke the 320 ps slew limit by up to 99.8 ps. Hold repair now leaves every placed buffer but the hold buffers untouched.
* The shift sessions do not see the functional bound of 888 ps on the ring node's paths between ring_clk and clk. In ``hb4_only`` and ``inv_xp`` they padded ``u_ring_node.request_address[6]`` to ``u_registers.scratch[*]`` with chains of HB3 and HB4 (464 ps at SS on one path), which missed that bound by 25.1 and 31.2 ps. The shift sessions now set the bound, and the routed setup of that group stayed positive before the timing ECO in every later trial.
* HB4 alone steps too coarsely for the slice outputs, whose window between the -70 ps and 440 ps budgets is narrow. ``hb4_guard`` missed setup by 28.3 ps from ``u_egress.slice_out_data[49]`` through two HB4. The same class set the worst path of ``B_s2`` (-14.4 ps, HB3 and two HB2) and of ``C_s2`` (+3.2 ps).
* INVxp33 and INVxp67 are as wide as INVx1 (0.162 um), so they save no area. Placement sized 1,806 inverters down to them in ``inv_xp``, whose worst clk path carried INVxp67 and two INVxp33 and missed by 5.3 ps. In ``inv_xp_bound`` setup fell from +17.2 to +5.2 ps, the router's first pass found 8,722 violations against 5,947, and it tapered a clock net's non-default rule at pins (DRT-9919).
* The x1p5 cells were placed twice in ``x1p5`` (two NOR2x1p5).
* Synthesis with the fractional logic (``synth_xp``) cut the netlist's cell area by 12% (2,573.9 against 2,937.9 um2 without macros) but added 1,239 cells. After the timing ECO the partition missed setup by 62.2 ps, on a path where XNOR2xp5 drove 15.7 fF with a 323 ps slew into NAND4xp25, over the slew limit.

Decisions
---------

.. list-table::
   :header-rows: 1

   * - family
     - decision
     - trial
   * - HB1xp67 to HB4xp67
     - hold buffers only. HB2 to HB4 in the functional sessions, HB1 to HB4 in the shift sessions, placed buffers untouched, ring node bound in shift
     - ``logic_xp_bound``, ``C_s2``, ``C_s3``
   * - INVxp33, INVxp67
     - stay out: no area gain, weaker drive, setup and router findings
     - ``inv_xp``, ``inv_xp_bound``
   * - other fractional logic (``*xp33``, ``*xp5``, ``*xp67``, ``*xp25``, ``*xp2``, ``*xp75``)
     - used in layout, kept out of synthesis
     - ``logic_xp_bound`` and its draws; ``synth_xp``
   * - x1p5 (NAND2x1p5, NOR2x1p5)
     - stay out: placed twice, no gain
     - ``x1p5``

The kept setting is ``logic_xp_bound``. Its hold buffers by class, against run 021:

.. list-table::
   :header-rows: 1

   * - class
     - run 021 (``base``)
     - ``logic_xp_bound``
     - chains
   * - slice inputs
     - 451
     - 237
     - 179
   * - spine inputs
     - 148
     - 161
     - 161
   * - ring inputs
     - 20
     - 10
     - 10
   * - port outputs
     - 843
     - 320
     - 164
   * - ring node, clk and ring_clk
     - 410
     - 158
     - 79
   * - scan shift hops
     - 307
     - 407
     - 389
   * - other internal paths
     - 537
     - 252
     - 244
   * - total
     - 2,716
     - 1,545
     -

``signoff run signoff/xcf_partition.toml --only slack,electrical,routing -j 4`` on ``logic_xp_bound`` passed all three groups, with setup +27.1 ps and hold +9.7 ps (run 021's sign-off: +20.2 and +4.8). The flow of this commit rebuilt the same ``final.def`` byte for byte, its placed netlist proved equivalent to the RTL (``make equivalence-partition-placed``), and ``make eqcheck-partition-layout`` and ``make check-partition-floorplan`` passed.

Most chains now hold one buffer, so the chains set the count. ``logic_xp_bound`` has 1,226 chains for 1,545 buffers, and every build of these trials had 1,212 to 1,433 chains (run 021's build 1,289). Halving run 021's count therefore needs fewer padded ends rather than longer cells. The scan shift hops, one buffer each, are the largest class.

Top
---

We rebuilt the top (``make final-top``) on the views of ``logic_xp_bound``, with the top's own list and hold repair unchanged. It has 699 hold buffers by ``make hold-report-top`` (662 in run 021's build), 47,408 cells, and the flow's final report gives setup +22.0 ps and hold +3.0 ps. Across both levels the hold buffers fell from 8 x 2,716 + 662 = 22,390 to 8 x 1,545 + 699 = 13,059. No sign-off group was run on this top.

What was not run
----------------

* No whole sign-off of the kept layout, and no sign-off group beyond slack, electrical and routing (no DRC, LVS or IR drop). The other trials had the flow's reports alone.
* The top's list and its hold repair were not changed. The top keeps the stock list, and delay cells as its hold buffers were not tried.
* The HB cells of other threshold voltages were not tried as hold buffers, nor ``-hold_missed_only`` in the partition's functional sessions, whose repair pads ends that already meet the margin (run 021's global route stage padded 128 ends with 433 buffers).
* The slice outputs' margin with delay cells stays thin (+3.2 ps in ``C_s2``).
