Partition port budgets
======================

Every signal port of ``xcf_partition`` but the clocks is registered next to its pin, so a path that crosses the partition's edge has a register at each end, one in each level. The partition's budget for a port is the time that the top takes of that path, given to the partition as input or output delay. The budgets below follow from the top floorplan in the specification (section Floorplan) and from wire and cell figures of the kit at the slow corner. They count from the mean clock arrival at the registers, as every port budget of the top does, so the clock trees of both levels are left out. The partition's limits file holds no port budget, so these are set in sdc/xcf_partition.func.sdc and repeated as ``[[timing.port]]`` entries in signoff/xcf_partition.toml.

Figures of the kit
------------------

We measured the following in OpenSTA at SS (0.63 V, 100 C) with the LVT Liberty. The wire figures are the platform's mean signal wire, 32 ohm and 0.173 fF a micron, which repair also uses, and the M6 figures from the same file (12 ohm and 0.176 fF a micron). A buffer chain of ten stages was loaded with a distributed RC wire between stages, and the stage delay was read from the middle of the chain.

.. list-table::
   :header-rows: 1

   * - item
     - figure at SS
   * - repeated wire, mean signal layer, BUFx6f every 75 to 100 um
     - 0.66 ns/mm
   * - repeated wire, mean signal layer, BUFx4f every 100 um
     - 0.73 ns/mm
   * - repeated wire, M6, BUFx6f every 150 to 200 um
     - 0.45 ns/mm
   * - DFFHQNx1 clock to QN, 2 fF
     - 52 ps
   * - inverter behind QN (every flop keeps its polarity)
     - 9 ps
   * - BUFx2 port buffer into 4 fF
     - 28 ps
   * - DFFHQNx1 setup, 20 ps slew
     - 16 ps

For planning we take 0.70 ns/mm for a repeated wire, which assumes that the long hops stay mostly below M6 and that repair does not reach the best repeater spacing. Paths are then lengthened by the 5% derate of sign-off, and each path that crosses the edge is given 30 ps for the skew between the two levels' clock trees, which flat timing settles. Setup is taken as 25 ps to cover slow slews at the pins.

Distances
---------

Distances are taken from the built floorplan of run 011 (die 506.736 x 272.700 um). The spine pins of each partition are on its inner edge, and the crossbar is at the die center (x = 253.4 um, y = 136.4 um). The longest hop belongs to partitions 0, 3, 4 and 7, whose pin rows are centered 194 um east or west of the crossbar and 52 um above or below it. That gives 246 um of Manhattan wire. The wires of partitions 3 and 7 pass the keep-out through the gaps above and below it, which keeps the path monotone and its length unchanged. Each source's input queue lies at the crossbar's edge nearest that source, which roughly cancels the spread of a 156-bit bus along the pin row, so we keep 246 um for every bit.

The ring runs from the top's node at the west end of the spine through partitions 0 to 7 and back to ``ring_out`` on the west edge. Its longest hops are partition 3 to partition 4 (389 um along the spine and 104 um across it, 493 um) and partition 7 to ``ring_out`` on the west edge (478 um along the spine and 48 um across it, 526 um).

A slice port passes the top's 4 um strip, which holds one port buffer, so its wire in the top is under 10 um.

Top's share of each path
------------------------

.. list-table::
   :header-rows: 1

   * - path
     - top's part
     - top's time
     - partition's part
     - partition's time
   * - ``xbar_out``, retire: partition register to crossbar queue
     - 246 um wire (172 ps), derate (9), queue write select (25), setup (25), skew (30)
     - 261 ps
     - clock to QN, inverter, port buffer, 10 um
     - 100 ps
   * - ``xbar_in``, credit, clear, ``rst_n``: top register to partition register
     - clock to QN and inverter (61), 246 um wire (172), derate (9), skew (30)
     - 272 ps
     - port buffer, 10 um, setup
     - 60 ps
   * - ring: node to node
     - 526 um wire (368 ps), derate (18), skew (30)
     - 416 ps
     - clock to QN, inverter, port buffer
     - 100 ps
   * - slice in: chip's driver, top port, strip
     - 355 ps of the specification, the chip's driver into the port net (20), strip wire (5)
     - 380 ps
     - port buffer (from the driving cell), register
     - 60 ps
   * - slice out: partition register to top port
     - top port buffer into 4 fF (28), strip wire (2), 355 ps of the specification
     - 385 ps
     - clock to QN, inverter, port buffer
     - 100 ps

Budgets
-------

Each spine hop needs 360 to 390 ps of the 888 ps cycle, uncertainty included, so about 500 ps are spare. We give the top 620 ps (70% of the cycle), which is more than twice its estimate. The partition keeps 888 - 620 - 30 = 238 ps, more than twice what a pin register and its port buffer take. The top's larger share covers the unknowns of its floorplan: repeaters that repair places off the best spacing, detours at the crossbar and the keep-out, and the first placement's clock tree. The ring gets half of its 4.0 ns cycle on each side, as at the top's own ring ports. The slice ports follow the specification's 355 ps with the top's strip added, rounded up to 390 ps.

.. list-table::
   :header-rows: 1

   * - partition ports
     - clock
     - input delay (max, min)
     - output delay (max, min)
     - partition keeps
   * - ``slice_in_*``, ``slice_out_*``
     - ``clk``
     - 390, 0 ps
     - 390, 0 ps
     - 468 ps
   * - ``xbar_out_*``, ``xbar_in_*``, ``retire_*``, ``clear_*``, ``rst_n``, ``scan_in[2:0]``, ``scan_out[2:0]``
     - ``clk``
     - 620, 0 ps
     - 620, 0 ps
     - 238 ps
   * - ``ring_in_*``, ``ring_out_*``, ``ring_rst_n``, ``scan_in[3]``, ``scan_out[3]``
     - ``ring_clk``
     - 2000, 0 ps
     - 2000, 0 ps
     - 1970 ps
   * - every port in ``shift``
     - shift clock
     - 3000, 0 ps
     - 3000, 0 ps
     - 6970 ps

Every input is driven by BUFx2_ASAP7_75t_L, which stands for the top's port buffer or repeater, and every output drives 4 fF, as at the top. The minimum delays are 0, so hold at the partition's pin registers is checked as if the top added no delay of its own. The actual minimum is at least a clock-to-output at FF, so this costs at most a few hold buffers at the pins.

``scan_en`` and ``scan_mode`` carry no budget in ``func``, where case analysis holds them at 0.

Budgets against the routed top
------------------------------

We compared every budget with what the routed top takes of the same paths. ``make budget-report`` times the flat design at SS as flat timing does, with both levels' netlists and extracted wires, the top's SDC and the partition's exceptions. It writes ``build/budgets/budgets.func.slow.rpt`` and, for the scan ports, ``budgets.shift.slow.rpt``. The budget of each port group is read from the partition's SDC, and every port of the group must be in the SDC's list that carries it.

For each partition pin the top's share is measured as the budget defines it, from the mean clock arrival at that partition's registers in the flat design:

* An input's share is the late arrival at the partition's first cell behind the pin, less the mean late clock arrival at the partition's registers, since an input delay is added to the late arrival of its reference pin.
* An output's share is the period, less the setup uncertainty and the required time at the partition's driver of the pin, plus the mean early clock arrival at the partition's registers. It covers the wire, the top's cells, the capturing register's setup and the clock skew between the levels.

The worst pin of every group over all eight copies is listed below, from this run on the build folder ``BUILD`` of run 011 (commit 7c04694):

.. code-block:: text

   make budget-report FLAT_TOP_NETLIST=BUILD/xcf_top/final.v FLAT_TOP_SPEF=BUILD/xcf_top/final.spef \
     FLAT_PARTITION_NETLIST=xcf_partition.v FLAT_PARTITION_SPEF=BUILD/xcf_partition/views/xcf_partition.CORNER.spef

The run read a partition netlist written from that build's ``final.odb`` with ``write_verilog``, as the views stage does, in place of its ``views/xcf_partition.v``. The two were not compared. Each session took about 8 s.

.. list-table::
   :header-rows: 1

   * - port group
     - budget (ps)
     - top's share (ps)
     - margin (ps)
     - worst partition and pin
   * - slice in (``slice_in_*``, ``slice_out_ready``)
     - 390
     - 509.0
     - -119.0 (miss)
     - ``u_partition_6/slice_in_data[115]``
   * - slice out (``slice_out_*``, ``slice_in_ready``)
     - 390
     - 429.9
     - -39.9 (miss)
     - ``u_partition_0/slice_in_ready``
   * - ``xbar_in_*``
     - 620
     - 549.9
     - 70.1
     - ``u_partition_3/xbar_in_data[69]``
   * - ``xbar_out_*``
     - 620
     - 555.0
     - 65.0
     - ``u_partition_4/xbar_out_valid``
   * - ``retire_*``
     - 620
     - 558.0
     - 62.0
     - ``u_partition_7/retire_copy[3]``
   * - credit and clear (``xbar_out_credit``, ``clear_*``)
     - 620
     - 552.6
     - 67.4
     - ``u_partition_3/clear_copy[3]``
   * - ``rst_n``
     - 620
     - 277.7
     - 342.3
     - ``u_partition_3/rst_n``
   * - ``ring_in_*``
     - 2000
     - 1006.3
     - 993.7
     - ``u_partition_4/ring_in_data[6]``
   * - ``ring_out_*``
     - 2000
     - 2802.4
     - -802.4 (miss)
     - ``u_partition_7/ring_out_data[5]``
   * - ``ring_rst_n``
     - 2000
     - 158.6
     - 1841.4
     - ``u_partition_3/ring_rst_n``
   * - ``scan_in[*]``, shift
     - 3000
     - 675.4
     - 2324.6
     - ``u_partition_0/scan_in[3]``
   * - ``scan_out[*]``, shift
     - 3000
     - 696.6
     - 2303.4
     - ``u_partition_4/scan_out[3]``

Three budgets are missed by the routed top. Flat timing still passes on every one of these paths (slack 114.5, 51.3 and 818.0 ps), because the partition uses far less than it keeps. The misses are the following:

* Slice inputs. The top pads the hold of its slice inputs with three buffers behind the port buffer (88.9 ps for a rising edge on the worst pin), and its own input delay of 355 ps counts from the top's mean clock arrival, which is 20.3 ps later than that of partition 6. The derivation above assumed a port buffer and a short strip wire.
* Slice outputs. The top adds a hold buffer (37.1 ps) ahead of its port buffer (38.8 ps) on ``slice0_in_ready``, against 30 ps assumed for the strip.
* Ring outputs of partition 7. Its ``ring_out_*`` drive the top's ``ring_out_*`` ports, which carry 2000 ps of output delay in the top's own SDC. With that delay and 855.5 ps of repeaters and port buffer across the spine, the top takes 2802 ps, so this hop cannot fit a 2000 ps budget at any wire length. The hops between partitions keep their budget, and the worst of them is 854.2 ps (partition 3 to partition 4). A budget of 3000 ps for the ring outputs would hold the port's delay, but it changed the partition's synthesis and layout, and flat shift hold then missed by 43.4 ps in the ring nodes (run 013). The budget stays at 2000 ps, and the miss stands.

Note that an input's share is measured up to the partition's first cell, so the pin's stub wire inside the partition is counted as the top's. An output's share starts at the partition's driver, whose delay into the top's load stays with the partition. The common clock path credit goes to the top for outputs and to nobody for inputs. A ring input's share also contains the sending partition's clock to output, since an input delay counts from the receiving partition's clock. The scan ports have no timed path in ``func``, where ``scan_en`` is held at 0, so they are compared in ``shift`` alone. Hold is not compared, because every minimum budget is 0.

The report is no sign-off check. It lists a missed budget as ``MISS`` and exits 0, and it fails only when it cannot measure. With ``FLAT_TOP_SPEF`` naming a file that does not exist, both sessions stopped with ``FAIL  no file '.../final.spef' (BUDGET_TOP_SPEF)`` and make exited 2. With a copy of the script whose ``xbar_in`` group asked for ``xbar_inbound_*`` (``BUDGET_SCRIPT``), the func session reported ``FAIL  xbar_in: the patterns {xbar_inbound_*} match no input pin of xcf_partition`` and make exited 2.

Hold buffers of the partition by class
--------------------------------------

The minimum budgets decide how many hold buffers the partition carries at its pins, so we counted them by the paths that they pad. ``make hold-report-partition`` reads a partition build's ``final.odb`` with the wires of its fast view (``views/xcf_partition.fast.spef``) at the fast corner, and times the functional and the shift SDC in one session, one scene each. Every cell named ``hold*`` belongs to a chain of hold buffers. A chain whose loads are all scan inputs is a scan shift hop. Any other chain is classed by the worst hold path through its first buffer in either mode, by its start port or by the clocks of its two registers. The stage of a buffer is the first stage DEF that holds its name. The skew is the capture clock's arrival minus the launch clock's, each halfway between early and late in the path's own mode, and a port counts from the reference pin of its port delay. The report writes ``build/xcf_partition/reports/hold_buffers.rpt`` unless told otherwise.

We ran it on two builds, each read in place:

* Before is the release 1.0 layout of run 012 (4029900), with the SDC of that commit, whose minimum port delays are all 0 and whose shift mode has one clock on both clock pins.
* After is the rebuild of run 015. Its constraints are not those of this commit. The spine and ring inputs have a minimum input delay of 20 ps, the ring outputs a maximum output delay of 3000 ps, and the shift SDC has a clock for each pin (``shift``, ``shift_ring``), with 50 ps of source latency on ``shift_ring`` and 80 ps of hold uncertainty between the two clocks, which covers the ring clock's offset between the levels.

.. code-block:: text

   make hold-report-partition PARTITION_HOLD_BUILD=BEFORE/xcf_partition PARTITION_HOLD_REPORT=before.rpt
   make hold-report-partition PARTITION_HOLD_BUILD=AFTER/xcf_partition PARTITION_HOLD_REPORT=after.rpt \
     PARTITION_HOLD_FUNC_SDC=AFTER_SDC/xcf_partition.func.sdc PARTITION_HOLD_SHIFT_SDC=AFTER_SDC/xcf_partition.shift.sdc

``BEFORE`` and ``AFTER`` stand for the two build folders, and ``AFTER_SDC`` for the folder that holds the constraints of run 015. Each run took about 4 s. Counts are split by the stage that added them (clock tree, global route, shift hold). No buffer was added by detailed routing, the timing ECO or the final stage. Skew is the mean over a class's chains, and slack the worst hold at FF through a chain of the class, in func and in shift.

.. list-table::
   :header-rows: 1

   * - class
     - buffers, run 012 (4029900)
     - buffers, run 015
     - skew, run 012 / 015
     - worst hold func / shift, run 012
     - worst hold func / shift, run 015
   * - slice inputs
     - 1 (0, 1, 0)
     - 2 (1, 1, 0)
     - +6.3 / +4.3 ps
     - +35.3 / +33.6 ps
     - +28.4 / +28.4 ps
   * - spine inputs (``xbar_in_*``, credit, clear, ``rst_n``)
     - 312 (64, 248, 0)
     - 176 (0, 3, 173)
     - +5.9 / -0.5 ps
     - +17.4 / +15.7 ps
     - +26.6 / +6.6 ps
   * - ring inputs
     - 23 (18, 5, 0)
     - 19 (0, 0, 19)
     - +2.5 / -0.1 ps
     - +18.5 / +69.8 ps
     - +31.4 / +11.4 ps
   * - port outputs
     - 35 (0, 0, 35)
     - 0
     - +53.0 ps / -
     - +107.1 / +42.7 ps
     - -
   * - ring node, between ``clk`` and ``ring_clk``
     - 122 (0, 0, 122)
     - 457 (0, 0, 457)
     - +50.3 / +12.2 ps
     - +64.5 / +32.1 ps
     - +45.4 / +7.8 ps
   * - scan shift hops
     - 443 (180, 191, 72)
     - 460 (165, 214, 81)
     - +3.3 / +1.0 ps
     - +14.9 / +14.9 ps
     - +15.2 / +15.2 ps
   * - other internal paths
     - 755 (368, 271, 116)
     - 656 (529, 36, 91)
     - +3.1 / +6.5 ps
     - +18.0 / +18.0 ps
     - +17.4 / +17.4 ps
   * - total
     - 1,691 (630, 716, 345)
     - 1,770 (695, 254, 821)
     -
     -
     -

No chain was left without a hold path in either mode. The main changes are the following:

* Spine inputs. The 20 ps of minimum input delay removed the functional padding at the clock tree and global route stages (312 buffers down to 3). The shift SDC still gives the core ports a minimum of 0, so the shift hold stage padded the spine inputs with 173 buffers, and their worst hold in shift is +6.6 ps.
* Ring node. In run 012 every chain padded a path from the ring side into the core (44 chains), where the core's registers are clocked about 50 ps after the ring's in shift. In run 015 the 80 ps of hold uncertainty between the two shift clocks pads both directions, 88 chains into the core and 36 out of it, and the class grew from 122 to 457 buffers. Their skew runs from -31.1 to +30.5 ps and does not contain the uncertainty.
* Port outputs. In run 012 the shift mode timed the ring outputs against the shift clock's mean arrival, which the longer ``clk`` tree sets 53 ps after the ring registers. With a clock of its own on ``ring_clk`` that padding is gone.

The report stops with ``FAIL`` and make exits 2 on a missing input and when its classes do not add up to the database's hold buffers. Both were seen on the build of run 015: with ``PARTITION_HOLD_DEFS="4_cts /tmp/none.def"`` it reported ``FAIL  no DEF /tmp/none.def of stage 4_cts``, and with the clock tree and global route DEFs alone it reported ``FAIL  classes hold 949 buffers, the database 1770, 821 in no stage DEF (first hold5276)``.

The counts were not compared with sign-off's hold check, and the flat design was not timed on the layout of run 015. A chain that pads paths of two classes is counted once, under its worst path. Note that the flow's functional repair runs with ``scan_en`` free, while this report holds it at 0 in func as the SDC does.

What is not covered
-------------------

* The derivation's figures are estimates from the floorplan. The section on the routed top above measures what the top takes, and flat timing with extracted parasitics is the check of both levels together.
* The 30 ps of skew between levels assumes that the top's tree reaches the partitions' clock pins early by their insertion delay. Hold on the ``xbar_in`` hop depends on it, and only flat timing shows it.
* The register files have a typical view only, so paths through them are estimates. No partition port is timed through a macro, because every port has a pin register.
