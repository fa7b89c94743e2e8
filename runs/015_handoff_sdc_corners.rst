015 Hand-off SDC views per corner
=================================

The committed SDC refers every port delay to the clock pin of the register nearest the registers' mean clock arrival. ``make handoff`` wrote its SDC views in one session per mode with the slow corner's libraries alone, so each view carried the slow corner's pin, and the other corners had no view of their own. We measured on run 011's layouts whether that pin also sits at the mean at TT and FF, and then wrote a view for each corner.

We worked on a copy of a build folder that holds run 011's layouts (the top's GDS 247e907a..., the partition's 76cadd23...), and every session ran on four threads. No layout stage ran. The flow is that of commit ed093ba.

Reference pins
--------------

Each measuring session, a short script that is not kept in the project, read one corner's Liberty, the final database, the extracted wires (the partition's SPEF of that corner, the top's one SPEF at every corner) and the committed SDC, as the hand-off does, and listed the register arrivals that the SDC's procedure takes the mean of. In every mode, clock and level another register lies nearest the mean at each corner, and the slow corner's pin drifts from the mean as the corner gets faster (ps):

.. list-table::
   :header-rows: 1

   * - level, mode, clock
     - mean arrival SS / TT / FF
     - slow pin from the mean at TT / FF
   * - partition, func, ``clk``
     - 196.4 / 142.3 / 111.6
     - +0.55 / +0.84
   * - partition, func, ``ring_clk``
     - 95.7 / 68.9 / 54.0
     - -0.38 / -0.55
   * - partition, shift, ``shift``
     - 193.3 / 140.0 / 109.8
     - -1.25 / -1.50
   * - top, func, ``clk``
     - 544.1 / 405.4 / 326.6
     - +0.78 / +1.50
   * - top, func, ``ring_clk``
     - 471.1 / 359.8 / 296.1
     - +0.17 / +0.33
   * - top, shift, ``shift``
     - 543.0 / 404.7 / 326.1
     - +3.52 / +5.11

The pin chosen at each corner lies within 0.33 ps of that corner's mean.

Views
-----

``make handoff`` now writes twelve SDC views, one for each level, mode and corner, and collects 23 views in all. The slow views are byte-identical to those that ``make handoff`` of 4a7c56f writes on the same build. Each view names its own reference pins, for example for the top's ``clk`` in ``func``::

   xcf_top.func.ss.sdc  u_crossbar.source_queue[1].u_queue.entry_2[56]$_DFF_P_/CLK
   xcf_top.func.tt.sdc  u_crossbar.source_queue[1].u_queue.entry_0[53]$_DFF_P_/CLK
   xcf_top.func.ff.sdc  u_crossbar.source_queue[2].u_queue.entry_0[5]$_DFF_P_/CLK

Read back in a session of their own at their own corner, on the same layout and wires, all twelve views gave the worst setup and hold slack of the session that wrote them. Read at FF, the slow view and the FF view gave these worst slacks:

.. list-table::
   :header-rows: 1

   * - worst slack at FF (ps)
     - slow view
     - FF view
   * - partition, func, setup / hold
     - 114.7 / 10.8
     - 115.2 / 10.8
   * - top, func, setup / hold
     - 198.5 / 4.8
     - 199.6 / 4.8
   * - top, shift, setup / hold
     - 6441.7 / 4.8
     - 6435.4 / 4.4

With the partition's typical SPEF named as a missing file, the typical functional view stopped, as the slow view did in run 014::

   FAIL handoff: no SDC view .../build/xcf_partition/sdc/xcf_partition.func.typical.sdc

Written again with the right file, the view had its earlier checksum.

Not checked
-----------

* The sign-off command and flat timing were not run, since no layout changed.
* The top's slow sessions report a worst hold of -0.6 ps in both modes, with the committed SDC and with the view alike, and so did the hand-off of 4a7c56f. Sign-off gave the top +3.4 ps (run 011). We did not trace the difference between the two sessions.
