031 ECO stage: a refused change and a throwaway change
======================================================

The ECO stage (``make eco``) was tried twice on the partition, in a scratch build folder that held a copy of the main build of 214d594 (run 030), on 2026-12-24 at about 21:52 UTC. Neither result goes into a release build.

Refused change
--------------

tests/cases/flow/eco/uses_non_spare.eco takes the design's own inverter ``_32443_`` as the first inverter of a pair. The stage stopped before any edit and wrote no database::

   ECO REFUSED: .../uses_non_spare.eco line 6: _32443_ is no spare, so its output Y stays on its net; only a spare_* cell is put to use

``make check-eco-cases`` runs this case and five more (a resize, an added cell, a missing instance, a net with two drivers, and a design cell's input moved onto another design net), and every one stopped with its message.

Throwaway change
----------------

tests/cases/flow/eco/inverter_pair.eco puts the spare inverters ``spare_5_invx1_0`` and ``spare_5_invx1_1`` in series on ``_16019_``, between ``_32443_/Y`` and ``_32445_/A3``, a net with slack to spare. The stage rerouted four nets incrementally, with no router violation, and streamed the GDS again. It took 7 s in the router, 1 s of it in detailed routing::

   timing                           before      after
   setup slack slow (ps)               3.6        3.6
   hold slack fast (ps)               13.1       13.1
   setup slack _32445_/A3 (ps)       385.7      358.1
   hold slack _32445_/A3 (ps)        154.0      164.2

   router violations 0
   nets rerouted 4: _16019_ eco_pair_middle eco_pair_out spare_5_tie_lo

   spare_5_invx1_0              INVx1_ASAP7_75t_R                1.78  _32443_
   spare_5_invx1_1              INVx1_ASAP7_75t_R                0.89  _32445_

Sign-off's frozen check then ran alone (``--only frozen``, its own output folder) on a scratch copy of the partition's configuration, with the scratch layout as its files and the start's final DEF as ``[frozen] start``, keeping ports, clock_tree, placement, base_layers, pins, pin_order and outline::

   PASS  frozen       7 of 7 items passed, 63 s
   cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 4

An earlier try on the first spare build of run 030, whose spare flops had open clocks, gave the same four nets and the same verdict. On a scratch copy of an earlier top build with spares, the same pair on a top net (``_25528_``, spare group 36) rerouted four nets with no router violation in 96 s, GDS included. The frozen check was not run on the top.

Not covered: ``disconnect`` is used by no case, and the stage's retry on a pin without access point was never reached. The cases name synthesis instances and spare groups, so a new synthesis or spare grid makes them stale.
