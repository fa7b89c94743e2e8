Pontevedra-XCF integration notes
================================

The forwarder is handed to chip integration as one hardened top level, ``xcf_top``, that contains eight placements of the hardened partition ``xcf_partition``. The chiplet places one forwarder in each of its four cache clusters. Its ports, protocols and registers are defined in the interface note (doc/interface.rst), and its plan, targets and floorplan in the specification (doc/specification.rst).

Deliverables
------------

``make handoff`` builds every view from a clean checkout and collects it under build/handoff/, with a list of checksums (SHA256SUMS). The layout, timing and SDC views come from the final databases of both levels. It stops when a view is missing. The views of release 1.3.2 come from the release run at 1c6692d (run 038), whose ``make handoff`` collected 27 views. The LEF and Liberty views of both levels are also committed under views/, and they equal the built ones byte for byte. Their SHA-256 checksums begin as follows, and runs/038_release_1_3_2.rst lists the rest.

.. list-table::
   :header-rows: 1

   * - view
     - SHA-256, first 16 digits
   * - ``xcf_partition/xcf_partition.gds``
     - a4b54370fdb97141
   * - ``xcf_top/xcf_top.gds``
     - def4ce31ef9ea27e
   * - ``xcf_partition/xcf_partition.lef``
     - 4ad722d0e5b8ac7e (release 1.3's)
   * - ``xcf_partition/xcf_partition.ss.lib``
     - bdba78153f942e99
   * - ``xcf_partition/xcf_partition.tt.lib``
     - 56f9438da0e28c22
   * - ``xcf_partition/xcf_partition.ff.lib``
     - 70ad9c6946109053
   * - ``xcf_top/xcf_top.lef``
     - 64b99abf09f1ebd8 (release 1.3's)
   * - ``xcf_top/xcf_top.ss.lib``
     - 20b9083f3d2b7a72
   * - ``xcf_top/xcf_top.tt.lib``
     - 9c5bf613421267ac
   * - ``xcf_top/xcf_top.ff.lib``
     - 68702d4484a57327
   * - ``xcf_partition/xcf_partition.v``
     - ee4c3e215942460d
   * - ``xcf_top/xcf_top.v``
     - 77f26650b12e32ce (release 1.3.1's)
   * - ``xcf_partition/xcf_partition.spef``
     - 3f597d39d1ae4778

Release 1.3.1's views (run 035, partition GDS 4e3cb6b0..., top GDS 86b1adce...) are superseded by release 1.3.2's: the partition's layout carries the stall count change, and the top's Liberty is timed against the new partition views. Release 1.3.1 was never signed off at the top under the release bars. Release 1.3's views (run 033, partition GDS 9ee26221..., top GDS 2191220c...) are superseded by release 1.3.1's, whose layouts carry the counters. Release 1.3's LEF abstracts are those of releases 1.3.1 and 1.3.2 unchanged. Release 1.2's views (run 029, partition GDS 2f7b6749..., top GDS 78e0dbb7...) are superseded by release 1.3's, whose partition has other cells and wires although its pins and outline are unchanged. The partition's LEF of release 1.2 differs from release 1.3's only in the writer's stamp on its first line. Release 1.1.1's views (run 022, top GDS 8341895f...) belong to release 1.1.1's layout and are superseded: a top built against them does not match release 1.2's partition. The partition's LEF is unchanged, since the outline and pins are. Release 1.1's views (run 019, top GDS 64371f2d...) are withdrawn, because the partition's Liberty views among them were timed with no wires (run 020). At SS they gave the slice outputs' clock to output up to 154 ps early and the slice inputs' hold arcs up to 85 ps high, so a top timed against them is wrong. Those of release 1.0 are the layouts of run 011 (the top's GDS 247e907a...).

.. list-table::
   :header-rows: 1

   * - view
     - level
     - file under build/handoff/
   * - GDS (register files as empty cells)
     - partition, and the top merged with its eight partitions
     - ``xcf_partition/xcf_partition.gds``, ``xcf_top/xcf_top.gds``
   * - LEF abstract (supply pins on M6, obstructions up to M6)
     - partition
     - ``xcf_partition/xcf_partition.lef``
   * - LEF abstract (obstructions up to M9, the TSV keep-out on every layer)
     - top
     - ``xcf_top/xcf_top.lef``
   * - Liberty at SS, TT and FF
     - partition, top
     - ``xcf_partition/xcf_partition.{ss,tt,ff}.lib``, ``xcf_top/xcf_top.{ss,tt,ff}.lib``
   * - netlist
     - partition, top
     - ``xcf_partition/xcf_partition.v``, ``xcf_top/xcf_top.v``
   * - SPEF
     - partition, top
     - ``xcf_partition/xcf_partition.spef``, ``xcf_top/xcf_top.spef``
   * - SDC by mode and corner (SS, TT, FF)
     - partition, top
     - ``xcf_partition/xcf_partition.{func,shift}.{ss,tt,ff}.sdc``, ``xcf_top/xcf_top.{func,shift}.{ss,tt,ff}.sdc``
   * - bump points that the top's IR drop was run with
     - top
     - ``xcf_top/xcf_top.bumps.toml``

The register files appear in both GDS files as empty cells with their LEF names (``fakeregfile_128x64``, ``fakeregfile_64x64``), because the kit's register-file models have no layout. Integration merges the memories' own layouts into those cells.

The flat timing excerpt of the released layout is in runs/029_release_1_2.rst, and the latency table of all 64 source and destination pairs in doc/latency.rst (``make latency``). The SDC views are written by the timer from the committed constraints on each level's final layout, in one session for each mode and corner with that corner's Liberty alone and the level's extracted wires (the partition's SPEF of the same corner, and the top's one SPEF at every corner). Every port delay refers to the clock pin of the register closest to the registers' mean clock arrival at that corner, and the clocks are propagated, so the views need no other files. That register is a different one at each corner. At FF the slow view's pin lies up to 1.5 ps from the mean in the partition and 5.1 ps in the top's shift mode (run 015), so each view must be used at its own corner. Each timing exception's reason stands in the committed constraints in sdc/.

The kit's corners are SS at 0.63 V and 100 C, TT at 0.7 V and 25 C, and FF at 0.77 V and 0 C. The register files have a typical timing model only, so every Liberty arc through a macro at SS and FF is an estimate.

The partition's budgets follow from the top floorplan. Every partition port but the clocks is registered next to its pin, so most of each spine hop's cycle is given to the top's side. The derivation is in doc/budgets.rst.

Rules for the slices and the hub
--------------------------------

The forwarder relies on the rules in the interface note, section Rules for the slices and the hub. Three of them reach beyond the slice and hub logic into the chip's own sequencing:

* A slice that is reset while copies are open needs a core reset of the forwarder with it. The chip's reset control must assert ``rst_n`` in that case.
* After a core reset the hub opens no copy until every slice has discarded its unsent lines of the copies that were open. The chip must give the hub a way to learn that from each slice.
* A slice accepts offered fills within a bounded time even while its own ingress is held off. A slice design whose fill path waits on its copy reads can deadlock the cluster.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - in ``func``
     - in ``shift``
   * - ``clk``
     - 888 ps core clock
     - 10 ns shift clock
   * - ``ring_clk``
     - 4.0 ns, asynchronous to ``clk``
     - 10 ns shift clock
   * - ``rst_n``
     - core reset, active low
     - acts directly on the core flops
   * - ``ring_rst_n``
     - ring reset, active low
     - acts directly on the ring flops

Both clocks and both resets enter on the west edge. Neither clock is divided or generated inside, and every partition receives ``clk`` and ``ring_clk`` as pins at the center of its spine edge. The chip's test clock control must drive the shift clock onto both clock pins in ``shift``.

In ``func`` each reset passes a two-stage synchronizer on its own clock and then a reset pipeline of the same depth to every partition and to the top's own logic. The resets act only through clocked stages, so each clock must run while its reset is asserted. Both resets are asserted together at power-up. Either can be asserted alone later, with the outcome given in the specification, section Resets.

The top's clock tree drives the partitions' clock pins ahead of its own registers by the partitions' insertion delay, so the chip sees the top's insertion delay at ``clk`` and ``ring_clk``. In flat timing of run 011 at SS the top's registers are clocked 583.4 ps after ``clk`` on average, and sign-off gives a ``clk`` latency of 546.5 ps at SS, 407.8 ps at TT and 328.9 ps at FF.

Scan
----

The top has nine scan chains, each on one clock domain:

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - contents
   * - 0 to 7
     - ``clk``
     - chain ``k`` joins partition ``k``'s three core chains (its ``scan_in[2:0]`` to ``scan_out[2:0]``) and an eighth of the top's core flops
   * - 8
     - ``ring_clk``
     - every ring-domain flop, the top's ring node and chain 3 of each partition

The scan ports are ``scan_en``, ``scan_mode``, ``scan_in[8:0]`` and ``scan_out[8:0]``, all on the west edge, with 3.0 ns of input and output delay in ``shift``. In ``func`` both ``scan_en`` and ``scan_mode`` must be held low.

* ``scan_en`` selects the shift path of every scan flop and is the test enable of every clock gate.
* ``scan_mode`` bypasses the reset synchronizers, so the reset ports act directly on the flops in test mode.
* Shifting overwrites the handshake state between the two domains. After ``shift`` both resets must be asserted before functional traffic.

The order of the flops along each chain follows their placement and is given by the netlist.

TSV keep-out
------------

The stacking team's 40 x 40 um TSV field lands in the spine. A 5 um ring of via drivers and pre-bond test circuits surrounds it, so the keep-out is 50 x 50 um. It is centered vertically in the spine and its center lies at 68% of the die width, which on the 506.736 x 272.700 um die puts it at x = 319.58 to 369.58 um and y = 111.35 to 161.35 um from the die's lower left corner.

* The forwarder places no cells and routes no wires on M1 to M9 in the keep-out. Its DEF carries a placement and routing blockage over the area on every layer, and the top's abstract blocks it on every metal and cut layer (M1 to M9, V0 to V9).
* The power grid of every layer ends at the keep-out's edge, and no bump source of the forwarder's grid lies inside it.
* The ring's circuits belong to the stacking team's views. They must stay within a short wire of each via, and their supply and test connections are made at chip level.

IR drop
-------

Each rail may drop 2% in all. The drops of the two levels add, so the partition keeps 0.5% from its M6 supply pins to its cells and the top keeps 1.5% from the bumps to the partitions' pins and its own cells. The partition abstract carries its supply pins on M6, which the top's M7 straps cross.

The power figures assume 3 mW for each 128x64 macro and 2 mW for each 64x64 macro at full load, with the logic's activity taken from the bench's sustained workload.

Bump requirement
~~~~~~~~~~~~~~~~

Each partition drew about 86 mA in release 1.1.1 (60.4 mW at 0.7 V in the workload run of run 011), and the bump plan below was laid out for that current. Release 1.2 draws 36.5 mW a partition, about 52 mA (run 028), and keeps the plan. Each partition's current enters the top's grid along the partition's vertical centre line, where the top's M7 straps meet the partition's M6 supply pins. From there it must reach a bump of each rail. With a uniform bump plan some partitions had their nearest bump column of one rail 15 um or more to the side, and that current crossed over on M8 before it could rise to M9. The forwarder therefore needs its bump columns placed from the partitions' centres, and the chiplet's bump plan must provide them:

* micro-bumps with 15 um pads on a 30 um pitch for each rail, in columns that alternate between VDD and VSS every 15 um
* over each partition, a VDD column 7.5 um left of its centre and a VSS column 7.5 um right of it, then alternating every 15 um out to four columns a rail
* rows that alternate between the rails every 15 um, so each bump's nearest neighbour of the other rail stands 21.2 um away diagonally
* VDD rows at y = 8.85 + 30k um and VSS rows at y = 23.85 + 30k um (k = 0 to 8) from the die's lower left corner

.. list-table:: Bump columns, x from the die's lower left corner
   :header-rows: 1

   * - partition centre (um)
     - VDD columns (um)
     - VSS columns (um)
   * - 59.589
     - 22.089, 52.089, 82.089, 112.089
     - 37.089, 67.089, 97.089 (7.089 carries straps only)
   * - 188.805
     - 151.305, 181.305, 211.305, 241.305
     - 136.305, 166.305, 196.305, 226.305
   * - 317.973
     - 280.473, 310.473, 340.473, 370.473
     - 265.473, 295.473, 325.473, 355.473
   * - 447.141
     - 409.641, 439.641, 469.641 (499.641 carries straps only)
     - 394.641, 424.641, 454.641, 484.641

The columns at 7.089 and 499.641 um have no bumps, since their pads would cross the die's edge. Six grid points fall inside the TSV keep-out (VDD at x = 340.473 um, VSS at x = 325.473 and 355.473 um, in the spine's middle rows) and carry no bump. No legal place is left for them nearby, because each column already holds a bump every 30 um above and below the keep-out. The two VDD grid points at x = 370.473 um beside them carry no bump either, since that column's left strap stops at the keep-out's edge and a pad there would reach 6.6 um into it. This leaves 131 bumps of each rail. The list that sign-off uses is generated from the grid (``make bumps-top``) and held equal to the committed copy by ``make check-top-bumps``.

Under each bump column the top draws two M9 straps of 4 um, 2.3 um apart, and at each bump a bar 3.6 um tall joins them, so that the pad lands on one M9 shape. A chiplet bump plan that moves these columns, widens the pitch or leaves out bumps over the forwarder needs the top's drop run again.

Top abstract and timing views
-----------------------------

The chiplet places four forwarders, so the top is delivered as an abstract with timing views, like the partition. The abstract carries the top's pins and blocks every layer that the top uses over the whole die, with the TSV keep-out added on every metal and cut layer. The Liberty views are written from the routed top, one session for each corner with that corner's libraries and the partition's view of the same corner alone, on the top's extracted wires and under the functional constraints without their input drivers. The abstract and the Liberty views of both levels are also committed under views/, and every sign-off run proves the committed files equal to the ones it builds (its rebuilt check).

``make view-correlation-top`` times each Liberty view in a wrapper with the top's ports against the top itself, at the view's corner and under the same constraints, and compares every port's worst setup and hold slack. On the 2,651 timed ports the views agree with the top to within 1.1 ps at every corner (run 030), except on the two resets:

* ``rst_n`` and ``ring_rst_n`` differ by 300 to 500 ps, because the constraints bound them by a maximum delay that ignores clock latency, which a Liberty setup arc cannot carry. The chiplet must constrain both ports itself, with the same bound of 888 ps from the port.
* The views' clock-to-output arcs carry no derate, while their setup and hold checks include the 5% OCV. The chiplet must apply its own derate to the views, as the correlation does.
* The views are for functional mode, with ``scan_en`` and ``scan_mode`` held low.

Spare cells and metal-only changes
----------------------------------

Both levels carry spare cells for late fixes in metal (doc/specification.rst, section Spare cells). They stand in groups of 25 cells on a grid over each level's standard-cell area: 24 groups in the partition and 74 in the top's spine and port strips, so that every row site lies within 25 um of a group. Each group holds inverters, buffers, delay cells, two- to four-input NAND, NOR, AOI and OAI gates, an AO22 as the 2:1 mux, an XOR, a flop and tie cells. Their instances are ``spare_G_CELL_N``, with every input on the group's net ``spare_G_tie_lo``, and ``make cell-kind-report`` lists them by cell.

A change in metal is made on a level's routed database by the ECO stage (``make eco LEVEL=xcf_partition ECO_CHANGE=FILE ECO_BUILD=FOLDER``, flow/eco.mk). The change is a file of ``create_net``, ``connect`` and ``disconnect`` lines. The stage refuses, before any edit, a change that adds, removes, moves or resizes a cell, that puts a cell other than a spare to use, or that leaves a net with two drivers. It then reroutes the changed nets incrementally and streams the GDS again. A partition's change holds for all eight placements, since they are one cell.

The change is checked by sign-off with a ``[frozen]`` table whose start is the release's routed layout. Its cells_added, cells_removed, cells_resized and cells_moved must all be 0, so that only metal and vias differ, and its equiv check proves the changed netlist against the resynthesized RTL. A spare flop that a change uses must have its clock connected to a leaf of the tree, and it is then on no scan chain.

Release 1.3.1: counters that stop at all ones
---------------------------------------------

Release 1.3.1 changes eight registers and nothing else that software sees (doc/specification.rst, section Counter ends; doc/interface.rst, section Registers). ``CORRECTED``, ``UNCORRECTABLE``, ``DROPPED``, ``PROTOCOL_ERRORS``, ``PARITY_ERRORS`` and ``STALL_CYCLES`` of every partition, and the top's ``OPEN_ERRORS`` and ``FAILED_COPIES``, stop at 0xFFFF_FFFF instead of wrapping to 0. Software that reads an error count as a difference of two reads must treat 0xFFFF_FFFF as "at least this many". ``LINES_IN``, ``LINES_OUT``, ``COPIES_OPENED`` and ``COPIES_DONE`` keep wrapping. A core reset clears every counter as before. Addresses, reset values and access are unchanged.

For integration:

* Ports, pins, outlines, the bump plan, the clock trees and the port budgets are release 1.3's. Sign-off's frozen check keeps ports, clock tree, pins, pin order and outline against release 1.3's final DEF at both levels.
* The change is not metal-only. Release 1.3's spare cells could not carry it (runs/034_release_1_3_1_metal_attempts.rst), so new cells were placed on free sites of release 1.3's routed layouts, with every cell of release 1.3 held in place, and the changed nets were routed again. The partition's timing was then repaired on its extracted wires, which sized and moved cells around the change. The base layers of both levels therefore differ from release 1.3's, and a mask set of release 1.3 cannot be reused.
* Every spare cell of release 1.3 is still unused: 600 in each partition and 1,850 in the top.
* Both levels' GDS, netlists, SPEF and Liberty views are new. Both LEF abstracts are byte for byte release 1.3's, since the outline and pins are unchanged; a chiplet floorplan made with release 1.3's abstracts stands.
* The views must be taken as a set: the top's Liberty is timed against release 1.3.1's partition views.

Release 1.3.2: the stall count over held lines
----------------------------------------------

Release 1.3.2 changes one register that software sees (doc/interface.rst, section Registers). ``STALL_CYCLES`` of every partition counts the cycles since the last line release or the last cycle with no line held, while any line is held, and reads 0 when none is held; it still stops at 0xFFFF_FFFF. In release 1.3.1 it stayed 0 while one to four lines were held behind a fill that the slice did not take, so a slice whose fill path hung with four or fewer lines pending showed no stall. Software that watches ``STALL_CYCLES`` for a hung slice now sees it in that case too. ``WAITING`` and every other register are unchanged.

For integration:

* The top's own layout and netlist are release 1.3.1's. Its GDS is new only in the eight merged partitions, and its Liberty views are new, timed against release 1.3.2's partition views, with which they must be taken as a set.
* The partition's GDS, netlist, SPEF and Liberty views are new. Its LEF abstract is release 1.3's, byte for byte.
* The change is made after release 1.3.1's on release 1.3's routed partition, with three new cells on free sites and every cell of release 1.3 held in place, followed by the partition's timing repair. Ports, pins, outlines, the bump plan, the clock trees and the port budgets are release 1.3's, and every spare cell is still unused.

Status
------

Release 1.3.2 is release 1.3's layout with the changes of sections Release 1.3.1: counters that stop at all ones, and Release 1.3.2: the stall count over held lines. Its ports, pins, outlines, bump plan, port budgets and clock trees are release 1.3's. The figures below come from the release run, ``SIGNOFF_RELEASE=1 make signoff`` from a clean checkout of 1c6692d with an empty build folder (run 038), which ended SIGNOFF PASS at both levels under the release bars, with flat timing and every project check passing. Release 1.3 (run 033) stays signed off for its own layout.

The partition's Liberty views of releases 1.0 and 1.1 were timed with no wires (run 020), so integration must not use them. Release 1.1.1's and release 1.2's views are correct for their own layouts only.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup at SS, partition / top against the views / flat
     - +13.3 ps / +27.1 ps / +17.5 ps (run 038)
   * - hold, partition / top against the views / flat
     - +8.3 ps / +6.8 ps / +7.6 ps at FF in both modes (run 038)
   * - static IR drop, top / partition / added
     - top 0.79% VDD and 0.81% VSS, partition 0.32% and 0.31%, added 1.11% and 1.12% (run 038)
   * - power on the workload run at TT
     - 315.5 mW, 36.5 mW of it in each partition (run 038)
   * - ring clock offset of the partitions' pins
     - 8.4 to 123.3 ps at SS and 5.0 to 75.3 ps at FF, against the partition's range of -25 to 140 ps (``make budget-report``, run 038)
   * - spare cells
     - 600 in each partition (24 groups), 1,850 in the top (74 groups), none used
   * - scan chain lengths
     - top chains 0 to 7: 4,347 to 4,349 flops, chain 8: 983; partition chains 0 to 2: 1,126, chain 3: 108

Known limits:

* With hashed destinations a source's head line holds back the lines behind it, and the ``hashed`` run reaches 89.22 GB/s (61.9% of the port rate). The 144.0 GB/s target holds on the rotating workload.
* The register-file simulation model has a read-error hook: a word whose bits 47 to 14 equal 34'h3_DEAD_0BAD reads back with bit 0 inverted, in every simulation. The real macro has no such behaviour, and a design must not store that pattern in a header word if it simulates with this model.
* Mutants that survive sign-off's checks (run 038): two of 30 and one of 20 in control logic at the partition, four of 30 at the top, discussed in the verification note (sections Mutants and Release 1.3.2). None is proven unreachable.
* Sign-off's rtl check of the partition leaves 149 of its 11,682 compare points, in the ingress SEC-DED decoder's registers and the header macro's write data, to 20,000 random cycles (run 028), while the project's own equivalence check proves the layout netlist equal to the RTL at every output and macro pin (verification note, section Equivalence).
* A repeat of a line from another slice that overtakes its original while the copy is open has no bench case (review finding R19).
* Hold is thin at the top (+6.8 ps in sign-off, run 038) and setup in the partition (+13.3 ps), since hold is padded only where the flow's 10 ps margin is missed. An ECO that lengthens a clock tree or a padded path must check timing again.
* In shift mode the partition closes its ring node's hold for a ``ring_clk`` pin from 25 ps before to 140 ps after its ``clk`` pin (doc/budgets.rst, section Ring clock offset). The released layout's late edge is 16.7 ps inside the range at SS (run 038). The top's ring balance moves in coarse steps, so a rebuild of either level must be checked with ``make budget-report``.
* The DRC deck runs on a sample of windows. On release 1.3.2's GDS, five draws of the partition (run 038's default and seeds 1 to 4 on the main build of the same GDS) covered 71 of its 108 windows, and 70 of the 95 windows where the changes touched a wire or via; the top's default draw covered 286 of its 1,428 windows and all 5 that its own change touched (run 038). The windows of the partitions inside the top are the partition's GDS. The bump plan of section Bump requirement is a requirement on the chiplet.
