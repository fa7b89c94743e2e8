014 Hand-off views and project checks from a clean checkout
===========================================================

Since run 011, ``make handoff`` writes the SDC views with the timer from the final layouts, and the top's floorplan check and clock report run as plain command sequences. We cloned commit 99b1efe into an empty folder, with build/ linked to an empty folder, and ran the layout, view and hand-off targets of ``make signoff`` on four threads, then ``make flat-timing`` and ``make checks``. The sign-off command was not run on this build, because run 012 had run it under the release bars on the same layouts.

Layouts and views
-----------------

Both levels reached GDS and ``make handoff`` collected 15 views in 9 min 21 s. The GDS, LEF, Liberty, netlist and SPEF views have the same SHA-256 checksums as those of runs 011 and 012 (the top's GDS 247e907a..., the partition's 76cadd23...), so the layouts are unchanged. The four SDC views differ, as intended. Each is written by the timer at the slow corner, with every port delay referred to a register's clock pin, and none sources a file or reads the environment:

.. list-table::
   :header-rows: 1

   * - view
     - lines
   * - ``xcf_partition.func.sdc``
     - 2,274
   * - ``xcf_partition.shift.sdc``
     - 2,099
   * - ``xcf_top.func.sdc``
     - 8,156
   * - ``xcf_top.shift.sdc``
     - 7,975

Read back in a session of their own on the same layouts and wires, each view gave the same worst setup and hold slack at the slow corner as the committed SDC it was written from, and ``make handoff`` with a missing SPEF stopped with ``FAIL handoff: no SDC view``. Those two checks were run on a copy of run 012's build before the change was merged, not on this build.

Flat timing and project checks
------------------------------

``make flat-timing`` passed with the figures of run 011 (ps)::

   mode  corner  setup  hold   setup across  hold across
   func  slow    11.5   18.2   11.5          64.5
   func  fast    189.9  4.8    236.9         16.3
   shift slow    5829.9 18.2   5829.9        64.1
   shift fast    6420.3 4.8    6420.3        15.5

``make checks`` passed the scan shift of all 13 chains, the three four-state runs, the SLVT share (partition 5.4%, top 3.4%, whole forwarder 5.0%), the port-register clock arrival report and the bump list. It failed ``check-ir-sum``, which takes each level's drop from its sign-off report and found none in this build::

   FAIL /work/run014/build/xcf_top/reports/5_place.ir_drop.rpt: missing
   check-ir-sum: FAIL

Given the sign-off reports of run 012, whose layouts are the same, the check passed::

   PASS VDD         0.42%    1.30%    1.73%
   PASS VSS         0.42%    1.34%    1.76%

Not checked
-----------

* The sign-off command, on this build. Runs 011 and 012 ran it on the same layouts.
* The top's clock report (``make clock-report-top``) in its new form ran on run 012's layouts before the merge (20 checks passed, as in the earlier form), and was not part of this run.
