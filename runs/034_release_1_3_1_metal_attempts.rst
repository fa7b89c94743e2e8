034 Release 1.3.1: three metal-only attempts and the incremental placement
=========================================================================

Release 1.3.1 makes eight counters stop at all ones (doc/specification.rst, section Counter ends). The change was first tried in metal and vias alone, with release 1.3's spare cells, on release 1.3's routed databases. No attempt closed, so the release makes the change by an incremental placement instead. Every try ran on 2026-12-25 between 03:10 and 04:25 UTC, on the layouts of run 033's build (01941df, the same GDS as release 1.3's commit ae76a51), with the ECO stage of 44b4c80 to 0821cca. None of the metal-only results goes into a release build.

Each change was written by ``scripts/eco_counters.py LEVEL DEF --method METHOD`` from the level's release 1.3 final DEF and applied by ``make eco LEVEL=... ECO_CHANGE=... ECO_BUILD=... ECO_START=.../final.odb`` (the top: ``8_route.odb``) in a scratch folder. Before it writes a change, the script evaluates the patched cone of every counter against the release 1.3.1 register function, and the unpatched cone against release 1.3's, on 4,096 vectors; every change below passed that evaluation unless it says otherwise. Timing is the ECO stage's report, at SS for setup and FF for hold, on the wires that the stage extracted.

The counters' critical paths
----------------------------

Synthesis built each counter as a ripple carry chain from the event (or, for ``STALL_CYCLES``, from bit 0) up to bit 31. At SS these chains are the partition's near-critical paths: ``PARITY_ERRORS`` from ``u_egress.failed_valid`` through 20 gates to bit 31 arrives at 980.1 ps against 1015.6 ps required, 35.5 ps of slack; ``DROPPED`` bit 31 has 24.0 ps and ``UNCORRECTABLE`` bit 30 29.7 ps. Any saturating logic either sits at the head of such a chain, at its tail, or cuts it, so it adds at least one gate and its wire to a path with about 25 to 35 ps in hand. The top's two counters had 180 ps of slack at bit 31.

Attempt 1: the addend gated at the head of the chain
----------------------------------------------------

``--method head``: a tree of spare NOR and NAND gates makes "all ones" from the 32 flops' QN outputs (30 for the counters that add a two-bit word), and the counter's own logic reads the event, or bit 0, or the word cut to the room left, through one more spare gate.

.. list-table::
   :header-rows: 1

   * - level
     - spares used
     - farthest spare from its logic
     - nets rerouted, router violations
     - setup at SS, before / after
   * - ``xcf_partition``
     - 115 of 576 (all 24 NOR4 and all 24 NOR3)
     - 136.7 um
     - 341, 0
     - +3.6 / -2,458.9 ps
   * - ``xcf_top``
     - 28 of 1,776
     - 168.7 um
     - 110, 0
     - +23.5 / -1,165.1 ps

The partition's 24 groups hold one NOR4 and one NOR3 each, so six trees of 30 to 32 inputs took both kinds from every group, up to 137 um away, and the weak xp25 and xp33 gates drive those wires. Even a tree at the counters would put three gate levels at the head of a chain with 35 ps of slack.

Attempt 2: all ones forced into every D pin
-------------------------------------------

``--method force``: a full flag (all ones and out of reset; for the word counters, a carry out of bit 31) is ORed into each of the 32 D pins, through an AO22 with doubled inputs or a spare inverter and NAND2. This keeps the tree off the chain and adds one gate at its tail.

* The partition ran out of spares after two of its six counters: ``--counters STALL_CYCLES,DROPPED`` used 133 spares, with all 24 AO22, 45 of 48 INVx1 and 40 of 48 NAND2. The ECO stage rerouted 288 nets with no router violation, and setup at SS went from +3.6 to -5,049.0 ps (``STALL_CYCLES`` bit 0: +481.2 to -3,447.3 ps), since one weak spare drives the flag to 16 D pins across the counter.
* The six counters need 192 two-input ORs; the mix offers 24 one-cell ORs (AO22) and at most 72 inverter and NAND pairs.

Attempt 3: the chain cut above bit k
------------------------------------

``--method cut --cut-bit K`` (event counters): every net of the counter's own logic that carries into bit K or above is gated with "not all ones", and all ones is forced into the D pins below K, fewer cells than attempt 2 at the tail. On the top's ``OPEN_ERRORS`` the script's evaluation refused the change at K = 12, 16, 20 and 24: 29, 26, 22 and 34 of the 4,096 vectors gave a wrong next count. The chain passes the low bits' state upward through group terms that mix the event with the count's bits, so no set of single carry nets cuts it; at K = 8 no carry net was found at all. No change was written and none was routed.

As a fourth try of the tail forcing, the top's change (``--method force``, 90 spares) routed with no violation but took AO22s from groups up to 607.9 um away: setup at SS went from +23.5 to -7,631.9 ps.

What ran short, and the mix that would have covered it
-------------------------------------------------------

* Short: two-input OR cells at the partition, 192 needed against 24 AO22 and the inverter and NAND pairs; NOR4 and NOR3 for six all-ones trees at the partition (48 and more needed, 24 of each there); and at both levels, timing on the chains, which no spare mix can give back.
* A partition mix that would have carried the cells of attempt 2: eight OR2 of x2 drive, three NOR4 and one NAND4 a group more (264 cells more, about 0.7% of the cell area). The tail OR then costs about 75 ps on the chains' 25 to 35 ps: the same change on new OR2x2 cells placed beside the flops ended at -47.2 ps before any repair (below). So no spare mix closes the partition in metal alone; it needs the chains' cells sized up as well, or counters whose full flag was built in from the start (doc/design_review.rst, R51).
* The top's counters had the slack, but its 74 AO22 stand one a group over the spine and strips, so the nearest 64 spread over hundreds of microns.

The incremental placement
-------------------------

``--method force --new-cells`` writes the same forcing with new cells of stronger drive: NOR4xp75 and NAND4xp75 trees, two BUFx4f on each full flag and an OR2x2 at every D pin, each given a place in um beside the logic it serves. ``ECO_MODE=place`` (44b4c80) legalizes them onto free sites with every cell of the start locked.

* Partition: 298 cells, moved at most 13.6 um from their places (21 of them more than one row); 691 nets rerouted with no router violation; setup at SS +3.6 to -47.2 ps (``UNCORRECTABLE[30]``), hold +13.1 ps unchanged. The flow's own timing repair on the extracted wires (stages 6_2 and 6_3, the steps of stages 5_3 and 5_4) then removed 69 buffers, inserted 59 and sized 371 cells up, and the final stage put the fillers in again: setup +10.2 ps and hold +12.9 ps in the flow's own report.
* Top: 94 cells, moved at most 1.0 um; 223 nets rerouted with no violation; setup at SS +23.5 ps, unchanged at the level's worst path, and 338.2 ps at ``OPEN_ERRORS[0]`` (376.6 before); hold at FF 6.4 / 6.3 ps. No repair was needed.

On the main build of aa4dea9, sign-off's frozen check (``--only frozen``, its own output folder) passed 5 of 5 at the partition, keeping ports, clock tree, pins, pin order and outline against release 1.3's final DEF, with 386 cells added, 69 removed, 254 resized, 208 moved and 2,893 nets rerouted. Sign-off's equiv and rtl checks passed there as well (6 of 6, 7 of 7). ``make checks`` and ``make flat-timing`` passed on that build, flat setup +16.8 ps on ``PROTOCOL_ERRORS[31]`` of ``u_partition_4``.
