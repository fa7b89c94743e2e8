026 Register file clock gates
=============================

Release 1.1.1 draws 508.6 mW at TT on the workload run, 60.6 mW in each partition, and the specification's target for release 1.2 is at most 483 mW. ``make power-report`` on run 021's build (doc/budgets.rst, section Power by part) put 37.2 of the partition's own 44.7 mW in its six register files. Sign-off adds the register files' full-load figures of its configuration on top (16.0 mW a partition).

Cause
-----

The register files' Liberty gives each clock pin, ``rclk`` and ``wclk``, an internal energy at each rising and each falling edge of 1.345 in the view's units, and no other power of size: an input pin's is 0.013. Every wrapper tied both clock pins to ``clk``, so each macro drew the same power in every cycle, whether it was read, written or idle. The activity of release 1.1.1's sign-off run showed how little of that the workload uses. The read and write enables of the data pair for the upper 32 slots, ``u_data_1_0`` and ``u_data_1_1``, never rose. Those of the lower pair and the check-bit macro were high 66.9% of the time, and the header macro's 16.7%.

Fix
---

Each register file wrapper clocks its read port through a clock gate on its read enable and its write port through one on its write enable, with the gate's test enable on ``scan_en`` (commit c44ccc2, doc/specification.rst, section Clocking). That makes 12 new gates in each partition. A gated read keeps the last read word, as the macro does when it is clocked with its read enable low, and a gated write writes nothing, so the wrappers' ports behave as before. The macros' enable pins stay connected.

Results
-------

On the main build of c44ccc2, rebuilt from synthesis (partition 1 min 47 s, top 3 min 34 s, four threads):

* The partition's flow closed at +11.0 / +11.4 ps and the top's at +7.4 / +4.7 ps. Flat timing passed at +11.0 / +4.7 ps, and the budget report passed in all four sessions.
* ``signoff run signoff/xcf_partition.toml --only power`` gave 36.5 mW for the partition, against 60.6 mW in release 1.1.1. Its macro part fell from 53.2 to 30.0 mW, of which 16.0 mW is the configured full-load figure.
* ``make checks`` passed: every scan chain, the four-state runs, the SLVT share, the bump list, the port budgets and the cells by kind (24,398 and 44,182 routed cells, with 12 and 0 more clock gates).

Run 028, ``SIGNOFF_RECORD=1 make signoff`` of c44ccc2, built the same GDS and measured both levels in sign-off's power check: 36.5 mW for the partition and 315.5 mW for the top with its eight partitions, 38% under release 1.1.1's 508.6 mW and under the target of 483 mW. ``make power-report`` on that activity splits the partition's own 20.6 mW into 1.57 mW of clock network, 3.00 of registers, 1.83 of logic, 0.17 of hold buffers and 14.01 of register files (37.20 in release 1.1.1), and sign-off adds the 16.0 mW of full-load figures to the last (doc/budgets.rst, section Power by part).

Clock gating coverage
---------------------

``make clock-gating-report`` walks each level's clock network from ``clk`` and ``ring_clk`` and gives, on the workload activity of a sign-off run, the share of flops and register file clock pins behind a clock gate, each gate's enable duty, and the share of clock edges that the gates pass. On the main build with the activity of the partition's power check above:

.. list-table::
   :header-rows: 1

   * - partition sinks
     - all
     - behind a gate
     - edges passed on the workload
   * - flops
     - 3,486
     - 2,327 (66.8%)
     - 49.7%
   * - register file clock pins
     - 12
     - 12 (100%)
     - 36.2%

The partition's 1,159 flops behind no gate are 576 in the scoreboard, 288 in the configuration and status registers, 146 in the ring node (107 of them on ``ring_clk``), 70 in the slot allocator, 77 in the ingress, egress and line buffer, and 2 in the partition's own module. Among the gates, the 64 scoreboard slot gates pass 0.2% of the edges (3.6% on the first five slots), the skid buffers' 0.2%, and the datapath's 67.1%, which is the port's load on the workload. Registers take 3.0 mW of the partition's power, so gating the rest of its flops could save at most about 1 mW a partition. That was not tried, since the target was met.

The report fails on a missing input, on a clock load that is neither a clock pin nor a repeater, on a flop that the clock network does not reach, and on a gate without activity. With the gates' ENA and GCLK lines taken out of the activity it gave ``FAIL  88 clock gates have no activity on ENA or GCLK in /tmp/gating/no_gates.tcl``, and with ``POWER_PARTITION_ACTIVITY=/tmp/none/activity.tcl`` it gave ``FAIL  no file /tmp/none/activity.tcl (GATING_ACTIVITY)``.

What was not done
-----------------

* The macros have a typical view only, so their power is what its tables state, and the configured full-load figures stay as they were.
* The flops behind no gate were left as they are.
