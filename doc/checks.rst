Project checks
==============

The sign-off command judges function, timing, layout and the decks of each level. A few targets of the specification are outside it, and we cover them with short checks of our own: a shift of every scan chain through the layout netlists, a four-state run in which no control output may be unknown after reset, the SLVT share of each level, the IR drop of both levels added together, the top's bump list against its grid, a report of the clock arrival at the partition's port registers, the partition's port budgets against the routed top (doc/budgets.rst, ``make budget-report``), and each level's routed cells by kind, which must add up to the database's count and leave every spare cell as the spare stage placed it (doc/budgets.rst, ``make cell-kind-report``). Two more checks see the spare count and the ECO stage fail on bad inputs. For release 1.3.1, four more check the change against release 1.3 and report it, and the bench's saturation run goes through both levels' final netlists (section Release 1.3.1 below). ``make checks`` runs them all, and each has its own target. ``make inverter-report`` classes the inverters behind the flops of the synthesized netlists. It judges no target and is not part of ``make checks``. Nor are ``make power-report`` and ``make clock-gating-report``, which read the workload activity that only a sign-off run writes (doc/budgets.rst, sections Power by part and Clock gating). ``make view-correlation-top`` compares the top's Liberty views with the top's own timing at every port (doc/integration.rst, section Top abstract and timing views), and ``make check-view-cases`` sees it fail on a view with one port's arcs removed. Neither is part of ``make checks``.

Every check fails when an input is missing, when a line it reads cannot be parsed, and when a tool crashes or runs out of time. None of them passes by skipping. Outputs go to build/checks/.

.. list-table::
   :header-rows: 1

   * - target
     - checks
     - inputs by default
   * - ``make scan-sim``
     - every scan chain of both levels shifts a known pattern end to end
     - build/xcf_partition/views/xcf_partition.v, and build/xcf_top/final.v with the partition netlist in build/xcf_top/inputs
   * - ``make fourstate``
     - no control output is unknown once both resets have acted
     - the RTL of design.json and build/xcf_partition/synth/synth.v
   * - ``make check-slvt``
     - SLVT cells are at most 32% of each level's cells
     - the newest stage DEF of each level
   * - ``make check-ir-sum``
     - the partition's and the top's drops add to at most 2.0% on each rail
     - each level's sign-off report when it holds an ir check, else the flow's newest drop estimate
   * - ``make clock-arrival-report``
     - clock arrival at the partition's port registers, slow and fast corners
     - the newest partition DEF with a clock tree, with its SPEF
   * - ``make check-kinds-cases``
     - the cell kind report fails on a spare that moved after the spare stage
     - the partition's spare stage DEF with one spare a site to the east
   * - ``make check-eco-cases``
     - the ECO stage refuses six changes that are not metal-only, before any edit, and in its incremental placement a new cell without a place
     - tests/cases/flow/eco/, on build/xcf_partition/final.odb
   * - ``make check-eco-change``
     - each level's committed change (eco/) is what scripts/eco_counters.py writes from release 1.3's final DEF, whose patched cones it evaluates against the release 1.3.1 register function, and the partition's stall count change is what scripts/eco_stall.py writes from the same DEF
     - build/release-1.3, built from commit ae76a51
   * - ``make eco-report``
     - gathers each level's change report, the ECO stage's report and the shapes changed on each metal and via layer against release 1.3 (scripts/layer_changes.py); fails on a missing or unread report
     - build/checks/eco, build/xcf_partition/eco/reports/eco.rpt, build/xcf_top/reports/eco.rpt
   * - ``make check-eco-script-cases``
     - the change script fails on a DEF without one counter flop and on its own deliberate fault, and the layer count on a DEF without routing
     - release 1.3's top DEF, tests/cases/flow/eco_script/
   * - ``make saturation-sim``
     - the bench's saturation run passes on the RTL and on the top's final netlist with the partition's final netlist in it
     - the RTL of design.json, build/xcf_top/final.v, build/xcf_partition/views/xcf_partition.v
   * - ``make check-saturation-cases``
     - the saturation run fails on release 1.3's netlists, whose counters wrap
     - build/release-1.3

Scan shift simulation
---------------------

``scripts/scan_chains.py`` first traces each chain of a netlist backwards from its ``scan_out`` bit to its ``scan_in`` bit, through SDFH flops, buffers, hold buffers and inverters. It counts the flops and the parity of the inversions, since SDFH has only QN and every flop inverts. At the top a partition counts with its own chains, traced from its own netlist. The trace fails on anything else in a chain (a tie cell, a logic gate, an undriven net, a loop), on a chain that ends at another chain's input, and on a scan flop that no chain reaches.

The bench (tb/xcf_scan_tb.sv) then holds ``scan_mode`` and ``scan_en`` high and drives both clock pins with one 10 ns shift clock. Each chain gets a walking one, a walking zero and a pseudo-random stream, each 16 bits longer than the longest chain. The one sits at a different place in each chain, so swapped chains fail too. At every falling edge the bench compares ``scan_out`` with the bit sent L cycles earlier, inverted when the trace found odd parity, where L is the chain's flop count. Every bit of all three windows is compared.

The netlists run in Verilator on cell models that Yosys reads from the kit's typical Liberty, with a clock gate model of our own, since the Liberty gives the ICG no function. We did not use the kit's Verilog models here: Verilator clocked their flops' table primitives on the new data, and a three-flop chain shifted through all three flops in one edge. The top takes about four minutes, most of it to build.

* Seen to fail: in a copy of the partition netlist with the scan input of one flop of chain 1 tied to 0, the trace stopped (``chain 1 is cut: a constant 1'b0 after 136 flops from scan_out``). The same copy, run against the trace of the intact netlist, failed in simulation with 1,708 of 3,426 bits wrong on chain 1. A copy with the scan enable of one flop tied low traces clean but failed in simulation, with 2,428 of 3,426 bits wrong on chain 1.

Four-state simulation
---------------------

The simulator starts every register unknown and runs three short benches from it: the top's RTL (tb/xcf_fourstate_tb.sv), and the partition's RTL and its synthesized netlist (tb/xcf_fourstate_partition_tb.sv). The netlist runs on the kit's cell models with timing checks off. Both resets are held for 20 ring cycles at power-up, and the checks start on the eighth edge of each clock with its reset low, when the reset has passed the synchronizer and the pipeline. From then on every falling edge must see these values known, to the end of the run:

* the slice ready, fill valid and fill beat index of every slice;
* ``hub_open_ready`` and ``hub_done_valid``, and the copy and error of a completion offered;
* inside the top, ``xbar_out_valid``, ``xbar_out_credit``, ``xbar_in_valid``, ``retire_valid`` and ``clear_valid`` of every partition, and the destination, source, copy and flags that go with each valid;
* ``ring_out_valid`` and the frame byte that it marks, and the ring valid between nodes.

The stimulus is small. At the top, copy 0 of one line to each slice runs to completion, copy 1 is cut off by a core reset alone, and copy 2 completes with a ring reset alone in its middle, while the ring host reads every node. The partition bench sends lines to itself through a model of the crossbar, clears the copies, and takes the same two resets. Every input that carries no transfer is driven unknown (idle data, header, beat index, destination, hub fields and ring bytes), so only the handshakes may make the design take them. ``scan_out`` is not judged.

* Seen to fail: in a copy of the RTL without the reset of the egress skid register, the top's run found ``slice_out_valid`` unknown in five partitions for one or two cycles after the release, and the partition's run in its one partition (``FOURSTATE FAIL 6 unknown control values``, then ``1``). A copy of the synthesized netlist in which that flop holds its value instead of resetting failed from the first checked edge.

SLVT share
----------

``scripts/check_slvt.py`` reads the components of a DEF, or the instances of a netlist, and counts the kit's standard cells by their threshold-voltage suffix. Taps, fill and decap cells carry no logic and are left out, as are the register files and the hardened partitions, which are listed apart. Each level must have at most 32% SLVT cells. The share across the hierarchy, with each partition counted as often as the top places it, is printed as well.

* Seen to fail: with the limit set to 3% the partition failed at 6.8%, and a level whose folder holds no DEF fails.

IR drop of both levels
----------------------

The drops of the two levels add, because the top feeds the partition's supply pins and the partition's grid drops further inside. ``scripts/check_ir_sum.py`` takes the worst partition figure and the top's figure on each rail and holds their sum to 2.0%. It reads a sign-off report.json (the ir check's items where they name a rail, else its ``ir_drop_pct`` on every rail), the partition flow's stage summary, or the top flow's drop report, and says which it read. A source without the ir check or without a rail fails. The flow's figures are estimates: the partition's takes every net switching at half the clock rate and the macros at full load, and the top's charges each partition the 60.4 mW of its sign-off run.

* Seen to fail: with no drop report of the top in the build the check fails (``5_place.ir_drop.rpt: missing``). With the limit set to 1.0%, in the build of cdd12d6, the flow's estimates on VSS of run 004 (partition 0.42%) and run 004 of the top (0.69%) failed at 1.11%.

Clock arrival at the partition's port registers
-----------------------------------------------

``scripts/clock_arrival_report.tcl`` reads the partition's DEF and SPEF with one corner's Liberty and the functional SDC, propagates the clocks, and reports the arrival at every flop that an input port reaches and every flop that reaches an output port, with all flops for comparison. The figures carry the SDC's derates. The sign-off command judges this skew. The report gives the insertion delay and spread that the top's tree and the port budgets have to allow for. It fails when a port register has no tree buffer between it and the clock pin, when a register takes more than one clock, and when no port register is found.

* Seen to fail: on the placed partition (3_place.def), before the tree, 676 port registers were on the clock pin's own net.

Bump list
---------

Sign-off takes the top's bump points from signoff/xcf_top.bumps.toml, a committed copy of what flow/top/bumps.tcl finds on the grid (``make bumps-top``). ``make check-top-bumps`` compares the two and fails when they differ. It failed so on the grid of 8418a53 (run 010) before its list was generated again. The bars under the bumps had been added to the grid and two VDD points beside the keep-out had left it, while the committed list was still that of the grid of 413337e, on which run 010 ran its DRC check (``FAIL bump list: ... differs from build/xcf_top/reports/bumps.toml, regenerate it with make bumps-top``). It passed once the list was generated again, and it passed in run 011.

Inverters behind the flops
--------------------------

The kit's flops that have a scan twin give only an inverted output (QN), and synthesis keeps the polarity of every register of the RTL. ``make inverter-report`` runs scripts/qn_inverter_report.py on each level's synthesized netlist (``INVERTER_NETLISTS``). It reads pin directions, flop functions and inverters from the slow corner's Liberty, finds every inverter whose input is a flop's QN, and classes it by what its output drives:

.. list-table::
   :header-rows: 1

   * - class
     - the inverter's loads
   * - flop
     - data pins of flops (D, and SI once scan flops are in)
   * - partition
     - pins of a hardened partition (a cell that no Liberty defines, at the top)
   * - macro
     - pins of a register file
   * - output
     - an output port of the level
   * - logic
     - any other cell pins
   * - mix
     - loads of more than one class
   * - unread
     - nothing

Two more columns count inverters by what lies within two gates of them. ``own loop`` counts those that reach their own register's data pin, as in a hold select or a counter, and ``to reg`` those that reach another register's data pin, as in a shift between registers through a select. The report gives the classes for each level and for each RTL unit (the first part of the register's instance name), and it writes build/checks/inverter_report.txt.

It stops with a ``FAIL`` line and exit 2 on a missing file, on a netlist it cannot parse, on a cell pin that the Liberty lacks, and on Liberty without inverters or inverting flops.

* Seen to fail: with a missing second netlist it printed ``FAIL  no file /tmp/none.v``, and with the top's netlist cut at 200,000 bytes ``FAIL  .../cut.v: unexpected end of file``. make exited 2 both times.

On the synthesized netlists of run 021 (commit e131bb4), 6,665 of the top's 7,669 inverters and 1,771 of the partition's 3,202 sit behind a flop:

.. list-table::
   :header-rows: 1

   * - level
     - flop
     - partition
     - macro
     - output
     - logic
     - mix
     - total
     - own loop
     - to reg
   * - top
     - 5
     - 1,319
     - 0
     - 0
     - 5,330
     - 11
     - 6,665
     - 1,023
     - 4,220
   * - partition
     - 2
     - 0
     - 148
     - 334
     - 1,210
     - 77
     - 1,771
     - 481
     - 227

At the top the crossbar holds 5,625 of them. Its input queues' shifts from entry to entry give 4,128 (``to reg``), and its output registers 1,288 on the partitions' ``xbar_in`` pins. The completion tracker's line counts and totals hold 449, of which 370 lie in their own loop. In the partition the crossbar output register (156 on ``xbar_out`` pins), the egress port register (156 on the ``slice_out`` pins), the egress skid word (144 into the port register's select) and the line buffer's input register (148 into the macros) are the classes that a register's polarity can remove. The scoreboard's 839 feed its compares and selects.

Flow checks of the partition
----------------------------

The partition's placement stage ends with flow/partition/flow_checks.tcl, and every stage reads the SDC through flow/partition/constraints.tcl. The stage fails, and leaves no database, on any of these:

* an unconstrained endpoint, from ``check_setup`` with ``scan_en`` held at 0 as in the functional mode;
* a query in the SDC that finds no object, or an SDC line that the timer cannot apply. The timer only warns on these, so constraints.tcl captures what it prints while the SDC is read and stops on such a warning;
* an illegal macro: not fixed, turned away from R0, R180, MX or MY, outside the core, overlapping another macro, or standing on a row (the taps cut the rows a halo short of every macro);
* a supply pin of any instance that is on no net or on the wrong one, which ``check_power_grid`` does not see, since it follows the shapes of each net;
* a VDD or VSS shape that is cut off from its grid, from ``check_power_grid``.

The spare flops' clocks are tied low, so the unclocked-register warning leaves out their pins alone. Any other pin under that warning, or a warning with no pin under it, still fails the stage. The spare stage itself fails when a row site lies farther than 25 um from every spare group.

``make check-flow-cases`` takes the partition through placement once for each bad input in tests/cases/flow, in its own folder under build/flow_cases, and passes only when the flow stops with the expected message. An SDC case stands in for the functional SDC and sources it first. A Tcl case runs as a step of the placement stage, just before the flow checks, so that detailed placement's own legality check does not catch it first. The messages below are from the CI run of d52f48d.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - case
     - bad input
     - the flow stopped with
   * - unconstrained_output.sdc
     - ``ring_out_valid`` without its output delay
     - ``constraints leave gaps``, with ``ring_out_valid`` the one unconstrained endpoint in reports/3_place.check_setup.rpt
   * - unmatched_constraint.sdc
     - a false path from the misspelt port ``slice_in_vld``
     - ``2 SDC warnings in tests/cases/flow/unmatched_constraint.sdc``, the first that port ``slice_in_vld`` was not found, in the floorplan stage
   * - macro_outside_core.tcl
     - the easternmost macro (``u_line_buffer.u_check.u_macro``) moved 2 um east
     - ``macro u_line_buffer.u_check.u_macro lies outside the core``
   * - supply_pin_off.tcl
     - the VDD pin of that macro taken off its net
     - ``1 supply pins are not on VDD or VSS, first u_line_buffer.u_check.u_macro/VDD``
   * - strap_cut.tcl
     - the 24 vias of the easternmost VDD strap on M5 (x = 117.796 um) removed
     - ``VDD grid is not connected``, the report naming that strap as an unconnected shape
   * - spare_blockage.tcl
     - a 50 x 50 um placement blockage over the core's centre, run as a step of the spare stage
     - ``spare reach: a row site lies farther than 25.0 um from every group`` (main build of 1e00ec6, run 030)

The target itself fails when a case does not stop the flow. With the ``unset_output_delay`` line taken out of unconstrained_output.sdc, it printed ``FAIL flow case unconstrained_output: the flow passed``, ran the other four cases and exited 2.

Before these checks the flow passed the second and fourth cases. The unmatched port only left a warning in the log, and the grid check reported every shape of VDD connected while the macro's VDD pin was on no net.

Landing checks
--------------

``make ci``, the test command of .ci/run, runs scripts/ci.sh on every landing. It takes both levels through placement and routes neither. The partition is placed with its flow checks, and the top is placed on timing views and an abstract written from the placed partition (``make placed-views-partition``, wires estimated from the placement), which are no hand-off views. The steps run in two lanes side by side: the sign-off command's function checks of the top on four cores, and every other step in order on four more. Every step runs after a failure, each leaves its log in build/ci, a failed step's last lines are printed at the end, and the last line counts the steps.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - step
     - what it runs
   * - function_top
     - ``signoff run signoff/xcf_top.toml --only lock,design,bench,coverage,mutants``
   * - lock, reference_model, parity_bench
     - ``signoff lock``, the reference model's self-test with the case files compared, and the header parity bench
   * - synth_partition, place_partition
     - synthesis, then floorplan, global placement, scan stitching, repair and detailed placement with the flow checks above
   * - flow_cases
     - ``make check-flow-cases``, every bad input of tests/cases/flow
   * - floorplan_partition
     - ``make check-partition-floorplan`` on the floorplan and the placed DEF
   * - equivalence_partition
     - ``make equivalence-partition-placed``, the netlist written from 3_place.def proved against the RTL, with ``scan_en`` held at 0
   * - early_partition
     - ``signoff run signoff/xcf_partition.toml --early build/xcf_partition/3_place.def``
   * - placed_views, synth_top, place_top
     - the placed partition's views, the top's synthesis, and the top through detailed placement on those views
   * - floorplan_top
     - ``make check-top-floorplan`` on the placed top
   * - early_top
     - ``signoff run signoff/xcf_top.toml --early build/xcf_top/5_place.def -D partition_views=build/xcf_partition/placed_views``

The top's early run needs no view of the partition. Without one it passed on the synthesized netlist of b23461a, with a note that the partition's paths, unconstrained endpoints and unclocked registers were not judged, and its constrained check had 12 items. With the placed views it judges them too (19 items), and on the placed top it also judges the taps. CI therefore runs it on the placed top with those views. The routed partition and its hand-off views stay with ``make signoff``.

We timed ``env -i HOME=/tmp/empty-home PATH=$PATH bash .ci/run`` at d52f48d from an empty build folder, on the build machine with other runs going. It took 11 min 19 s and passed all 15 steps, where the scope before (the partition routed to its final database and its views, on the bench of b23461a) had taken about 31 minutes in an earlier run, with 12 steps passed. In a run of the function step alone at b23461a on the same machine, the bench and coverage builds had not ended after 25 minutes, and we stopped it (the verification note, section Runs, gives the cause). The function lane sets the time:

.. list-table::
   :header-rows: 1

   * - lane
     - steps
     - time
   * - function
     - function_top: bench 188 s, coverage 196 s and mutants 675 s, which sign-off runs side by side (86.7% of 30 mutants caught, 100% of 20 in control logic)
     - 677 s
   * - layout
     - lock 1 s, reference_model 1 s, parity_bench 31 s, synth_partition 5 s, place_partition 7 s, flow_cases 31 s, floorplan_partition 8 s, equivalence_partition 5 s, early_partition 71 s, placed_views 13 s, synth_top 5 s, place_top 22 s, floorplan_top 10 s, early_top 118 s
     - 328 s

At 024c3db the same command passed all 15 steps in 20 min 22 s, but with the top's release sign-off run (12 cores) going beside it on the 15-core machine. At bf47675, with nothing else running, it passed all 15 in 17 min 12 s. The function lane took 1,026 s there (bench 374 s, coverage 382 s and mutants 1,023 s, side by side) and the layout lane 789 s. The bench and mutant steps take about half as long again as at d52f48d, although no bench, RTL or model file changed between the two commits. The earlier run was on the machine of an earlier session, and the cause was not looked into.

The early runs passed with these figures: the partition 15,840 timed endpoints and 19 constrained items on 23,901 placed cells, the top 39,748 timed endpoints on 45,655 placed cells. The placed partition's netlist was proved equal to the RTL in 5 s, and a copy of the same netlist from the CI run of bdfaa4f, with one AND2 changed to an OR2, was found not equivalent (exit 1) in 79 s.

The CI environment needs no home folder. .ci/run sets ``TMPDIR``, ``LANG`` and, where they are unset, ``FLOW_HOME`` (/opt/orfs/flow, where the ASAP7 platform is found) and ``PDK_ROOT``, and installs make, Python, g++ and Perl, which the simulator's builds use.

Latest results
--------------

``make signoff`` from a clean checkout of 7c04694 on 2026-12-23 (run 011) ran ``make flat-timing`` and ``make checks`` on the layouts it had just built, after both levels ended SIGNOFF PASS. Together they took 5 minutes.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing, func
     - pass: setup +11.5 ps at SS (``slice6_in_valid`` into partition 6), hold +4.8 ps at FF
   * - flat timing, shift
     - pass: hold +18.2 ps at SS and +4.8 ps at FF
   * - scan, partition
     - pass: chains 0 to 2 of 1,126 flops and chain 3 of 108, none inverting, with 3,426 and 4,444 bits compared
   * - scan, top
     - pass: chains 0 to 7 of 4,347 to 4,349 flops and chain 8 of 983, of which only chain 3 does not invert
   * - four-state, top RTL
     - pass: 534 core and 113 ring checks, two copies completed
   * - four-state, partition RTL and netlist
     - pass: 400 core and 83 ring checks each
   * - SLVT
     - pass: partition 1,393 of 25,863 cells (5.4%), top 1,870 of 54,622 (3.4%), 5.0% across the hierarchy
   * - IR sum
     - pass: 1.73% on VDD and 1.76% on VSS, both levels from sign-off. The check adds the unrounded drops. The partition's read 0.423% on VDD and 0.418% on VSS in run 008, whose layout run 011 rebuilt unchanged, and the top's 1.30% and 1.34% are rounded, so the sums of the rounded figures can differ in the last digit.
   * - bump list
     - pass: the committed list equals the grid's (131 bumps a rail)
   * - clock arrival
     - report below

Clock arrival at the port registers of the partition, in ps, with the SDC's derates (early 0.95, late 1.05). Every port register is four tree buffers from ``clk`` or two from ``ring_clk``.

.. list-table::
   :header-rows: 1

   * - corner
     - clock
     - port registers
     - early mean
     - late mean
     - late max
     - late spread
     - largest from mean
   * - slow
     - clk
     - 338 in, 332 out
     - 180.9, 191.3
     - 212.5, 224.8
     - 233.0
     - 16.6, 35.4
     - 10.5, 27.3
   * - slow
     - ring_clk
     - 11 in, 10 out
     - 91.2, 91.8
     - 105.8, 106.7
     - 106.9
     - 4.8, 0.5
     - 3.8, 0.4
   * - fast
     - clk
     - 338 in, 332 out
     - 103.5, 109.8
     - 120.6, 128.0
     - 131.6
     - 15.8, 20.0
     - 9.2, 16.4
   * - fast
     - ring_clk
     - 11 in, 10 out
     - 52.3, 52.8
     - 60.0, 60.8
     - 60.9
     - 3.3, 0.6
     - 2.4, 0.4

Not checked
-----------

* The scan bench drives both clock pins from one clock, so a chain that mixes clock domains shifts correctly here. The top's floorplan check traces the clock of every chain.
* Capture mode and the reset bypass of ``scan_mode`` are not simulated, and the scan runs have no timing. Shift timing is sign-off's.
* The four-state runs are short and directed, and judge only the listed control signals, not data.
* The top's scan run reads the partition netlist that the top's layout read. That it matches the partition's current layout is not checked.
* The IR sum adds worst figures, which need not lie at the same place.
* The SDC check knows the timer's warnings by their "not found" text and by those that name a line of an SDC file. A query with ``-quiet`` that finds nothing, or a warning worded otherwise, passes it.
* The Tcl bad inputs are applied after detailed placement, just before the flow checks, so they show that the checks catch them, not what the earlier stages do with such a layout. Detailed placement's own legality check stopped an overlapping macro there in a trial.
* The top's flow has none of the partition's flow checks. In CI the top is held to its floorplan check and its early sign-off run, on views of a partition without a clock tree.

Release 1.3.1
-------------

The change of release 1.3.1 is written by scripts/eco_counters.py from release 1.3's routed DEF (runs/034_release_1_3_1_metal_attempts.rst). ``make check-eco-change`` writes it again from the DEF of release 1.3's own build and compares it with eco/ byte for byte. Before it writes anything, the script evaluates each counter's cone with the change against the release 1.3.1 register function, and the cone without it against release 1.3's, on 4,096 vectors that hold every count from 0xFFFF_FFF8 up. ``make check-eco-script-cases`` sees it fail on a DEF without ``u_top_registers.failed_copies[7]`` (``found bits [0, ..., 6, 8, ...], not 0 to 31``) and with the full flag inverted by its ``--fault`` option (4,022 of 4,096 vectors differ; the vectors follow a fixed seed for each counter), and sees scripts/layer_changes.py fail on a DEF without routing.

The partition's change of release 1.3.2, eco/xcf_partition_stall.eco, is written by scripts/eco_stall.py from the same DEF, and ``make check-eco-change`` compares it with eco/ in the same way. Before it writes anything, the script evaluates the seven ``held_lines`` D cones and its three new gates on 4,096 random vectors of their 139 starts and stops if the new D of ``any_waiting`` differs from the OR of the ``held_lines`` D values. On the main build of 8ac2457 it matched on all 4,096 vectors, 2,001 of them with a line held. ``make check-eco-script-cases`` sees it fail on a DEF without ``u_scoreboard.held_lines[5]`` (``found bits [0, 1, 2, 3, 4, 6], not 0 to 6``) and with its ``--fault`` option, which builds the tree from NAND and NOR gates of the wrong kind (1,984 of 4,096 vectors differ). The ECO stage reads both partition change files, in the order of flow/release.mk, as one change.

``make saturation-sim`` builds the bench with ``XCF_DEPOSIT`` on the RTL, and with ``XCF_DEPOSIT_NETLISTS`` on the top's final netlist and the partition's final netlist in its eight places, on the scan simulation's cell models. On the netlists the deposits write each counter flop's state, in tasks that scripts/saturation_deposits.py writes from the register names that both netlists keep. The run must pass in both builds. ``make check-saturation-cases`` builds it on release 1.3's netlists, where it must fail. On the build of 5c744ea both saturation runs passed with 7,719 cycles, and on release 1.3's netlists the run failed with 16 errors, the first ``ERROR CORRECTED of hop 1 reads 0000000e, expected ffffffff``.
