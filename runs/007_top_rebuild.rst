007 Top rebuilt on the frozen RTL
=================================

The grid, the hold repair and the layout of this record were replaced later (runs 009 to 011). Its "final" grid and layout are those of eb0a84c.

The top had last been laid out from the RTL before the reset bypass change (5474c9c). We rebuilt both levels from an empty build folder at commit b7075d4 (``make final-partition views-partition``, then ``make gds-top final-top``). The partition came out identical to run 006: the same synthesis (21,087 cells), the same final database, and a whole sign-off run with the same figures (setup +11.4 ps at SS, hold +10.2 ps at FF, 60.4 mW, IR 0.42%). Both levels took under two minutes each on four threads.

Two checks then failed on the new top, and a third check's configuration no longer matched the command.

Port buffer on ring_rst_n
-------------------------

Sign-off's electrical check (``--only slack,electrical``) found one port without a buffer::

   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 1 ports meet logic with no buffer or pad between: ring_rst_n

The port buffer stage had given the pin its buffer, which the repair after the clock tree then removed for setup. Since the reset bypass, the pin feeds a kit AO22 as well as the synchronizer, and the removal left both on the pin's own net. The repairs after the tree and on the global routes now keep every buffer (``repair_timing -skip_buffer_removal``). The repairs before the tree are as they were. Keeping buffers at the placement repair as well was tried first and added 4,885 buffers (60,133 cells), so it was dropped.

Shift-mode hold at scan_out[8]
------------------------------

Flat timing across both levels failed one endpoint in shift mode at FF::

   FAIL  shift fast: hold -3.6 ps from u_ring_node.joined$_DFF_P_/QN to scan_out[8]

The output delay counts from the registers' mean clock arrival. In flat timing that mean includes the partitions' registers, whose arrival lies 307 to 320 ps against the top's 300 ps, so the reference moves later than in the flow, which sees the partitions as views. Sign-off, which also times the partitions by their views, passed this path. The shift-hold stage now repairs the outputs against a reference 10 ps later (``set_output_delay -min -10`` in that stage only), and the path meets in both.

Scan pins of the partitions
---------------------------

The partitions' ``scan_in`` pins are tied low in the RTL and driven by the stitched chains in the layout. The top's configuration named them among the added ports, which the command now refuses (``u_partition_*/scan_in* matches no port of the final netlist``), since it takes top ports only there. They are held low for the comparison instead, which is what the functional mode sees with ``scan_en`` low, and equiv and rtl pass.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - first rebuild (b7075d4)
     - after the fixes (de81cd4, 16cd309)
   * - flow final setup / hold (views)
     - +21.2 ps / +6.8 ps
     - +13.4 ps / +7.1 ps
   * - cells of the top
     - 55,253
     - 57,358
   * - flat func SS setup / FF hold
     - +9.1 ps / +7.5 ps
     - +6.0 ps / +9.4 ps
   * - flat shift FF hold
     - -3.6 ps
     - +4.1 ps
   * - sign-off slack (views): setup SS / hold FF
     - +26.8 ps / +4.3 ps
     - +18.4 ps / +4.8 ps (whole run at 0bbed50)
   * - port_buffers
     - fail (ring_rst_n)
     - pass

Sign-off checks of the rebuilt top before its whole run (``--only crossings,power,ir,lvs,drc,levels``, at 3177181, and ``--only equiv,rtl``):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - equiv, rtl
     - pass, with the partitions' scan_in pins held low
   * - crossings
     - pass (the reset bypass from kit cells)
   * - lvs
     - pass (partitions traced to their pins)
   * - power
     - 26.77 mW for the top's own cells on the workload run at TT (the partitions count in their own run)
   * - ir
     - 0.371% VDD, 0.409% VSS (at most 1.5%), fed at 151 and 140 bumps
   * - drc
     - 0 violations on 286 of the die's 1,428 windows, and 588,633 markers in 15 rules that stock blocks break too
   * - levels
     - failed: the partition's own run was still running

The project's checks on this layout (``make checks``): every scan chain of both levels shifts (9 at the top, 983 to 4,349 flops each), the three four-state runs pass, SLVT is 1.4% at the top and 5.4% in the partition, and the IR drop of both levels adds to 0.79% on VDD and 0.83% on VSS against 2%. The top's four-state run on RTL had stopped at elaboration since the reset bypass, for want of the kit cells' models, and passes with them.

Top IR drop with the partitions' power
--------------------------------------

The top's whole run at 0bbed50 passed every check but mutants and IR. With each partition charged its own run's 60.4 mW, the top's drop was far over its 1.5%::

   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 2.8061 % (at most 1.5), 19.6 mV at u_partition_0 (59.589, 227.644)
           fail drop/VSS: 2.9191 % (at most 1.5), 20.4 mV at u_partition_6 (317.973, 45.44)

The earlier partial run had read 0.37% and 0.41%, because the partitions carried no power until their own run existed. The flow's estimate at placement had read 0.57% and 0.69% for two reasons: it charged each partition the 32 mW of the plan, and the router's own analysis, with M8 and M9 at a tenth of M7's resistance, spreads a partition's current in a way that sign-off does not. Run in OpenROAD with M7's 0.401 ohm a square on M8 and M9 and the partition's 60.4 mW, the estimate on the same layout read 3.45% and 3.59% at 0.63 V, within a tenth of sign-off's figure, and the top's IR estimate now runs that way.

Sign-off's current file shows where the drop lies. Each partition's current enters its 18 M6 pin stripes of each net at the partition's centre column (4.4 mA a stripe), crosses to the nearest M7 strap, and reaches the bump columns sideways on M8, where single straps carried up to 10 mA. We judged grid changes by the estimate on the power grid stage's DEF, with the partitions alone charged:

.. list-table::
   :header-rows: 1

   * - grid
     - VDD
     - VSS
   * - M9 4 um, M8 1.6 um every 10 um, M7 0.544 um every 5.4 um (before)
     - 21.75 mV
     - 22.62 mV
   * - M9 10 um
     - 17.77 mV
     - 18.93 mV
   * - M9 10 um, M8 2.0 um every 5 um
     - 12.45 mV
     - 14.67 mV
   * - as above, M7 shifted 1.2 um and 2.6 um
     - 14.29 and 15.33 mV
     - 14.29 and 10.44 mV
   * - M9 12 um, M8 2.0 um every 6 um (legal spacing)
     - 12.80 mV
     - 15.23 mV
   * - as above, M7 every 2.7 um over the partitions (kept)
     - 10.85 mV
     - 10.58 mV

M8 allows 2.0 um at most and wants 1.0 um of spacing at that width, and M7 allows only its table of widths up to 0.544 um, so the M8 straps are at their limit. The shifted M7 runs showed that the strap nearest each partition's centre column decides much of the drop, for one net at a time. Over the partitions the top routes no signals, so a macro grid there puts M7 straps every 2.7 um per net, and a strap of each net lies within 0.7 um of every centre column. The wider M9 straps cost four VDD bumps beside the keep-out, whose straps are cut there (147 VDD and 140 VSS bumps). The estimate on the placed top, with its own cells, reads 1.85% and 1.80% at 0.63 V.

Whole runs and the final grid
-----------------------------

.. list-table::
   :header-rows: 1

   * - run
     - layout
     - result
   * - whole, at 0bbed50
     - de81cd4 grid (M9 4 um, M8 1.6 um every 10 um)
     - every check passes but mutants (22 of 30), IR (2.81% and 2.92%) and levels, which read the partition's run as OPEN and the register-file model as changed since it (SIGNOFF FAIL)
   * - whole, at 3cf9d61
     - M9 12 um, M8 2.0 um every 6 um, M7 every 2.7 um over the partitions
     - mutants 22 of 30. DRC failed with 38 markers of M9.W.5 ("Max. width of M9") on the 12 um straps, which the deck flags where 4 um straps passed. Every other check up to the grid passed, and its IR check had not ended when this record was written.
   * - mutants, design and bench only, at 9959918
     - any
     - 26 of 30 and 20 of 20, with the new checks in deep, smoke, protocol, ring_reset and reset_sweep

M9 straps can be no wider than 4 um, so three 4 um straps a bump column were tried next. The grid kept one of the three in most columns, and the estimate read 2.42% and 2.61%. The final grid (eb0a84c) has one 4 um M9 strap a column, with the wider M8 and the denser M7 over the partitions. Its estimate reads 2.49% and 2.54% at 0.63 V, so the top's IR drop stays open: sign-off charges each partition along one column, and the remaining drop sits in the sideways path on M8 from that column to the bump columns, which is at its widest. A bump plan with a column of each rail over each partition's centre, or a partition grid that hands its current to the top at more than one column, are the next steps.

Flat timing on the final layout fails setup at SS by 18.2 ps on ``slice6_in_ready`` and ``slice2_in_ready``. The global route stage added five hold buffers on each of these outputs from the partition's fast view, where the routed top keeps +67 ps of hold, and they take the setup margin that flat timing sees. Hold passes in both modes (+7.5 ps functional, +6.7 ps shift at FF).
