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

What is not covered
-------------------

* The derivation's figures are estimates from the floorplan. The section on the routed top above measures what the top takes, and flat timing with extracted parasitics is the check of both levels together.
* The 30 ps of skew between levels assumes that the top's tree reaches the partitions' clock pins early by their insertion delay. Hold on the ``xbar_in`` hop depends on it, and only flat timing shows it.
* The register files have a typical view only, so paths through them are estimates. No partition port is timed through a macro, because every port has a pin register.
