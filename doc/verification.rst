Pontevedra-XCF verification
===========================

The forwarder is verified at its top level by one self-checking testbench, ``tb/xcf_tb.sv`` (module ``xcf_tb``), written from the interface note and the specification. The design under test stands once as ``dut`` (``xcf_top``) with its eight partitions, and the bench sees only its ports. The partition is signed off where it stands, by the same bench and the same twelve runs (designs/xcf_partition.json names ``dut.u_partition_0``, the instance that sign-off's mutants are placed in). No port can damage a header word inside a partition. The register-file model therefore damages the word of one trap address, which lets one sign-off run reach the header parity error (section Header damage in the sign-off runs), and a second, small bench outside sign-off forces header words directly (section Header parity bench).

The bench builds with the simulator in its two-state mode (``--binary --timing``), as sign-off builds it, and each run is one ``+test=NAME`` with an optional ``+seed=N``. ``+period_ns`` sets the core clock and defaults to 0.888 ns. The ring clock is 4.0 ns in every run.

.. list-table::
   :header-rows: 1

   * - command
     - what it does
   * - ``make sim``
     - builds the bench and runs every entry of design.json's plusargs list, each with its own log under build/tb/runs, then the header parity bench
   * - ``make sim-one TEST=NAME SEED=N``
     - one run, printed to the terminal
   * - ``make sim-parity``
     - builds and runs the header parity bench (section Header parity bench), log in build/tb/parity/run.log
   * - ``make latency``
     - the ``latency`` case with a monitor on the data macro writes, which writes doc/latency.rst
   * - ``make check-cases``
     - the reference model's self-test, then the case files regenerated and compared with tests/cases

Reference model and case files
------------------------------

``model/xcf_model.py`` is a line-level model of the forwarder in Python with the standard library only. It holds the SEC-DED code of the interface note (Hsiao columns, syndrome table), credits of eight lines for each source and destination, in-order release for each copy and destination, the stale, duplicate and clear drops, opens and completions, and every register that counts. Its self-test (``check``) also runs the code test on a column table with a repeated column, which must fail.

The model writes the case files in tests/cases, each marked as generated:

* ``secded.hex``: 256 beats (data and check bits in, the corrected beat out, and the kind of each code word). They hold clean beats, every single data and check bit error, double errors inside one word, errors in both words, and triple errors, some of which the code miscorrects exactly as the table says.
* ``secded_totals.hex``: the beats and the corrected and uncorrectable word counts of that file.
* ``protocol.hex``: the steps of the ``protocol`` run (opens, lines, blocked egress, waits and expected fills), with the outcome of each line and the expected value of every register after it.

Every run first decodes all 256 vectors with the bench's own decoder and fails if it disagrees with the model.

The bench opens the case files by their path from the repository's root, which is where make and the sign-off command start it. The simulator itself only warns on a file that it cannot open and leaves the table at zero. Run from another folder, the ``protocol`` run then ended its steps at once and still printed BENCH PASS. The bench therefore opens each file before it reads it, and a file that it cannot open stops the run with exit 1:

* Seen to fail: the bench of f3d9a60 started from /tmp with ``+test=protocol`` printed ``BENCH FAIL: cannot read case file tests/cases/secded.hex (the bench runs from the repository's root)`` and exited 1. A build without the check had printed three warnings, run 21,038 cycles without a protocol step and ended with BENCH PASS. With tests/cases/protocol.hex renamed, ``smoke`` from the root stopped in the same way on that file.

Testbench
---------

The bench models the eight slices, the command hub and the ring host, and checks every output on every edge where the interface defines it. Inputs are driven on the falling edge and outputs sampled on the rising edge. Every idle input carries random noise, which the forwarder must ignore.

Slice sources keep a queue of lines each and present them in order, one beat a cycle unless a run adds gaps or pauses between beats. A line's data is a hash of its number and the seed, so nothing is stored, and SEC-DED errors are added from the same hash at one of three levels (none, single, single and double). The hub numbers each copy's lines for each destination in issue order, opens a copy before its lines are presented and reuses an ID only after its ``hub_done``.

Slice sinks take fills with ``slice<k>_out_ready`` always high, at random (never low for more than 12 cycles) or blocked by a run. Their ready never depends on their own ingress, as the rules for the slices require.

The scoreboard checks, for every fill:

* beat indices 0 to 3 in order, with no other line between them, and a partial fill restarted only after a core reset;
* valid held and the beat unchanged while ready is low;
* the header (copy, sequence and address) against the line that was sent, the data and check bits against the corrected beat, and the sequence against the next one of its copy at that slice;
* the line's fate: a line the rules drop must never fill, and every other line must fill.

The hub model checks that ``hub_done`` offers only an open copy whose every line has filled, that ``hub_done_error`` is set exactly for a copy with a damaged header word, that a completion is held until taken, and that every completed copy is offered within 200 cycles of its last fill. Every run ends with nothing queued, nothing missing and no copy open.

The ring host sends frames of seven bytes with at least one idle byte between them and checks every frame that comes back: byte 0 with hop count 15 from its target, or decremented nine times when no node takes it, the address, the data of read and write frames unchanged, and a status that the operation allows. ``ring_out_valid`` must come in runs of exactly seven bytes. Reads and writes are followed by a fetch, and a fetch sent eight ring cycles or more after its access must find it done. Register reads against the bench's own counts are made only while nothing moves, many at once with every frame back to back.

Around a core reset the bench follows the port timing of the interface note (Transfers). Counted from the first edge at which ``rst_n`` is sampled low, transfers on edges 0 to 3 are real and the handshakes fall on edge 3, so the slice ready, fill valid and both hub handshakes must be sampled low from edge 4. Counted from the first edge at which ``rst_n`` is sampled high again, they rise on edge 4 at the earliest, so they must be sampled low through edge 4. Fills and completions up to edge 3 are checked as usual, and the bench drops its expectations of the failed copies on edge 4, when the logic clears.

Runs
----

design.json lists twelve runs. With the header damage case of release 1.3.1 they simulate 255,007 core cycles together (section Release 1.3.1). On the bench of 6a43759 they simulated 254,061, against 245,826 at 4a7c56f (section Ring reset length gives each run). At 589f630 they simulated 217,737 cycles and took 20.0 and 22.6 s of wall time in two passes on a loaded machine, against 205,615 cycles and 18.4 and 20.0 s for the bench of b7075d4 in the same passes. The slice reset cases added 5,113 cycles to ``core_reset`` and the held copies 7,009 to ``backpressure``. In the sign-off command's bench check at 589f630 every run passed, and the simulator's own wall times of the twelve runs summed to 12.5 s.

Each run is started from an initial block of its own, which waits for the common power-up and hands back when the run ends. Called from one case statement, every run was inlined into a single function of the simulator's C++, of about 180,000 lines. At b23461a the compiler was still on that function after 25 minutes of the sign-off bench and coverage builds, with the ``-O1`` that sign-off uses. With the runs apart, the largest C++ file fell from 12.7 MB to 2.4 MB, and sign-off's bench check, build and twelve runs, took 188 s in the CI run of d52f48d. ``make sim`` at 0e1d6cf passed all runs with the same 245,826 cycles and the same figures as before (88.35 and 144.14 GB/s).

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - run
     - what it checks
   * - ``smoke``
     - One line for each of the 64 source and destination pairs, all eight sources at once in each of eight rotations. Two sources stream twelve lines each to one slice, and each must get a line every 8 cycles or so (round robin, no gap over 12 cycles). A slice pauses 20 cycles in the middle of a line while another source waits for the same slice (the grant is held). Copies of one line. Path counters on the ring. With ``+damage_header``, as listed, the header damage cases follow (section Header damage in the sign-off runs), the last of them with a damaged line in each of partition 0's slots 0 to 3.
   * - ``random``
     - The 256 case-file beats sent from every source to every slice, then 700 random lines in random copies of up to 32 lines from up to three sources each, with single and double errors. Fills carry the corrected or unchanged beats, and ``CORRECTED``, ``UNCORRECTABLE``, ``LINES_IN`` and ``LINES_OUT`` of every partition match the bench's counts.
   * - ``copies``
     - One source streams 100 lines to an idle slice, and ingress and egress each move 400 beats in 400 cycles. Ten back-to-back copies that reuse one ID as soon as its ``hub_done`` is taken, 24 copies of one line, a copy of 4,096 lines (512 to each slice, from all sources) and a copy of exactly 512 lines to one slice from an unaligned address.
   * - ``backpressure``
     - 900 random lines with fill ready, ``hub_done_ready``, ingress gaps and pauses between beats all at random. Then slice 3's ingress is held off for the whole of 240 lines to slice 3, and its fills must go on. Last, slice 2 copies 24 lines to itself while slices 5 and 6 copy 24 lines each to each other. Their fills are held off until each source's share of its destination is full (``WAITING`` of slices 2, 5 and 6 must read 8) and its ingress has stalled behind it. Each of the three slices then holds its ingress off for 2,000 cycles and takes its fills again. Every line it had started before the hold, at least nine each, must fill during the hold, no copy may complete during it, and every copy completes once the ingress is let go. Then slice 2 sends one to five lines of one copy to slices 5, 6, 7, 0 and 1, whose fills are held off. Egress takes up to four of them ahead of the fill, so at the first four of these slices no held line waits in the scoreboard. ``WAITING`` of each slice must read its held count, and ``STALL_CYCLES`` must be above zero and grow by at least 1,000 between two reads 1,000 cycles apart, and read 0 at slices 2, 3 and 4. Once the fills are let go, both read 0 at every slice.
   * - ``protocol``
     - The model's steps: bad copy IDs at ingress (16, 23 and 31), bad opens and an open of an open copy, a duplicate while the original waits, a stale line, completion and reuse of the ID with the new line 3 checked, the share of a source back to eight after the duplicate (eight lines pass a blocked egress and a ninth holds back the line behind it), duplicates from a second source, beats with the wrong index, a line filled before its open, a missing sequence with ``WAITING`` and a growing ``STALL_CYCLES``, and two sources sharing one copy. Every register of every node against the model. Last, every slice sends 4,096 lines of copy 31 with every beat index 0, which adds four protocol errors a line, and ``PROTOCOL_ERRORS`` must read past 16,384 (bit 14) at every node.
   * - ``core_reset``
     - Core resets alone during random traffic, with the slice and hub models not reset. A slice is stopped after beat 0, 1 and 2 of a line, and offers the next beat after the reset, which must be discarded. A slice is stopped after beat 0, 1 and 2 by its own reset, which withdraws the line, with the core reset 6, 24 and 54 cycles later. One reset meets a slice holding beat 2 of a fill, and one comes with nothing in flight. A slice that was in its own reset starts at the release with beat 0 of a new line to the slice that its partial line went to. That line must fill whole and correct, and the partial line must never fill. After each reset every slice offers a line and the hub an open from the first cycle, every later line is checked, and the registers must have been cleared.
   * - ``reset_sweep``
     - A core reset of four cycles started on each core cycle from 6 before to 27 after a read frame has passed partition 4's node (hop 5), and from 6 before to 21 after at the top's node (hop 0). Each fetch must end with the register's value and status 1, or with status 3 and data 0, and both outcomes must occur. Then a core reset of 500 cycles is held while a read of ``ID`` goes to every node, and each fetch after the release must return status 3 with data 0.
   * - ``ring_reset``
     - A ring reset alone during traffic, with a frame in flight: no line lost, ``SCRATCH`` of every node unchanged, and every counter right after the traffic. Then a ring reset started on each of 14 ring cycles after a read reaches its node, with a read in the first ring cycle after the reset. The fetch that follows returns the right value, status 3 or status 5, never a wrong value with status 1, and the node serves a whole access after it. Last, a read at every node is left to finish, a ring reset follows with no frame in flight, and the fetch at every node must return status 5. Every ring reset lasts 16 ring cycles.
   * - ``ring_access``
     - ``ID`` and ``SCRATCH`` of all nine nodes, written and read back to back, unmapped reads and writes (status 4), fetches with nothing to report (status 5), frames with operation none, hop counts 9 and 14 that no node takes and hop count 15, at every node a read or write sent right behind a read (status 2, nothing changed), ``SCRATCH`` read twice after a write of ``ID`` with other data, ``LINES_IN`` and ``LINES_OUT`` read during traffic within the bench's bounds, and every register of every node afterwards.
   * - ``deep``
     - Three rounds in which every slice's fills are held off while all eight sources fill its 64 line slots with lines of all sixteen copies, four sequences of each copy to each slice a round, in a random order of slots. One source is held back until the others have sent, so the round's lowest sequences land in the top eight slots, and each source also repeats one of its own waiting lines, which must be dropped. ``LINES_IN`` to ``WAITING`` of every partition (all but ``STALL_CYCLES``) are read at 56 and at 64 lines held and compared with the bench's counts, and ``STALL_CYCLES`` must be above zero. In the last round every source queues one more line, which waits for a credit in the crossbar's input queue, before the fills are let go. Once let go, fills are taken with ready high half the time, so beats wait in the egress while the data macros hold them. Every line must fill in order and every copy complete. Last, with every slice's fills held off, 41 lines of copies 0 to 7 take slots 0 to 40, and then sequence 1 of copies 8 to 15 takes slots 41 to 48, copy 15 - d first at slice d. Copies 0 to 7, whose IDs differ from them only in bit 3, then stand at sequence 2. Copies 8 to 15 must complete within 2,000 cycles of the fills being let go, before the last lines of copies 0 to 7 are sent.
   * - ``hashed``
     - 1,000 lines from each source to random destinations. Prints ``FIGURE hashed_throughput_gbps``, which is expected near 0.6 of the port rate and never fails for being low.
   * - ``workload``
     - The sustained workload: in phase p, source s sends 16-line blocks to slice (s + p) mod 8, 2,048 lines from each source in copies of 256 (32 to each slice), each ID reopened as soon as its copy completes. Prints ``FIGURE throughput_gbps`` from the fill bytes between 10% and 90% of the run's beats, over those cycles at the bench's period, and ``FIGURE cycles``. It fails below 99.9% of the port rate.

The ``latency`` case is not a sign-off run. It sends four lines from every source to a different slice in each of eight rotations, for ``make latency``. Nor is the ``saturation`` case, which needs a bench built for it (section Release 1.3.1).

Ring reset length
-----------------

The interface note (Resets) asks for both resets to be held for at least 16 cycles of their own clock at power-up, and for a reset asserted alone to be held for at least 4. Every ring reset of the benches lasts 16 ring cycles, the benches' own choice above that minimum. Each bench takes the length of its ring resets from one parameter, ``RING_RESET_CYCLES`` (16), and counts the ``ring_clk`` edges at which ``ring_rst_n`` is sampled low. When ``ring_rst_n`` rises after fewer, the sign-off bench and the header parity bench fail the run, and the four-state benches end with FOURSTATE FAIL. Up to 4a7c56f the sign-off bench held its power-up ring reset for 6 ring cycles, and ``ring_reset`` applied ring resets of 6, 1 and 3 cycles. The header parity bench released the ring reset with the core reset, after about 9 ring cycles. The four-state benches already held theirs for 16 to 20 cycles.

The sign-off bench takes ``+ring_reset_cycles=N`` to shorten every ring reset, and a run must then fail. At 4a52581, from the repository's root:

.. code-block:: text

   $ build/tb/obj/xcf_tb +test=ring_reset +seed=6 +ring_reset_cycles=6 +period_ns=0.888
   [31.480 ns, cycle 35] ERROR ring reset of 7 ring cycles, shorter than the minimum of 16
   [1079.480 ns, cycle 1216] ERROR ring reset of 6 ring cycles, shorter than the minimum of 16
   ...
   BENCH FAIL: 17 errors

The power-up reset counts one edge more than asked, since ``ring_rst_n`` is low from time zero. The same run without the plusarg passed with 16 ring resets. The other benches were seen to fail on scratch copies that were not committed. The header parity bench with its ring release after 6 counted edges failed with ``ERROR ring reset of 9 ring cycles, shorter than the minimum of 16`` (the core release set the length) and ``BENCH FAIL: 1 errors``. The top's four-state run with its mid-run ring reset cut to 6 cycles ended with ``FOURSTATE FAIL 1 ring resets shorter than 16 ring cycles``. Unchanged, the three four-state runs passed at 4a52581, the partition's netlist run on the synthesized netlist of the frozen RTL.

Core cycles of each run in ``make sim``. The sign-off bench checks of 4a52581 and 6a43759 gave the same counts.

.. list-table::
   :header-rows: 1

   * - run
     - 4a7c56f
     - 4a52581 (16-cycle ring resets)
     - 6a43759 (and the slot case of ``deep``)
   * - ``smoke``
     - 8,183
     - 8,201
     - 8,201
   * - ``random``
     - 4,899
     - 4,930
     - 4,930
   * - ``copies``
     - 9,277
     - 9,228
     - 9,228
   * - ``backpressure``
     - 15,741
     - 15,912
     - 15,912
   * - ``protocol``
     - 31,273
     - 31,318
     - 31,318
   * - ``core_reset``
     - 23,092
     - 22,800
     - 22,800
   * - ``reset_sweep``
     - 24,912
     - 24,921
     - 24,921
   * - ``ring_reset``
     - 27,444
     - 28,484
     - 28,484
   * - ``ring_access``
     - 31,957
     - 31,971
     - 31,971
   * - ``hashed``
     - 10,674
     - 10,588
     - 10,588
   * - ``deep``
     - 46,124
     - 46,124
     - 53,444
   * - ``workload``
     - 12,250
     - 12,264
     - 12,264
   * - total
     - 245,826
     - 246,741
     - 254,061

The longer power-up moves every run's random traffic, so most runs changed by a few dozen cycles. ``hashed`` now reports 89.22 GB/s (88.35 before), and ``workload`` still 144.14 GB/s over 8,265 cycles. The header parity bench runs 4,243 cycles (4,211 before).

Every run and the header parity bench passed in ``make sim`` at 4a7c56f, 4a52581 and 6a43759. The machine was loaded by mutant checks, and the twelve runs took 39.1, 49.9 and 31.6 s of wall time in these passes. In the sign-off command's checks of 4a52581 every run passed at both levels, and the simulator's wall times of the twelve runs summed to 22.8 s (top) and 31.5 s (partition), with two or three checks running at once. At 6a43759 they summed to 22.3 s and 19.3 s.

Header damage in the sign-off runs
----------------------------------

The sign-off mutant check synthesizes the register-file model into the mutated partition's flat netlist, so a hook in the model must be plain logic. A forced wire or hierarchical path does not exist there, and the check's reader stops at ``$value$plusargs`` as an unsupported system task (seen in a trial read of the model). ``tb/macros/fakeregfile_64x64.v`` inverts bit 0 of every read word whose bits 47:14 equal 0x3_DEAD_0BAD. In a header macro these bits hold the line address and bit 0 is bit 0 of the copy ID, so the word fails its parity check. No other word reads differently, and the bench fails a run if a random address ever equals the trap address. The hook is in every simulation that uses the model, at RTL, at gate level and in the mutant checks. In run 011 it ran in both levels' sign-off bench, coverage, gate-level and mutant checks, and in the three four-state runs.

``smoke`` with ``+damage_header`` ends with this case. Copy 14 sends six lines from slice 3 to slice 0, and its sequence 2 carries the trap address. Copy 15 sends four clean lines from slice 6 to slice 0 beside it. Copy 13 then sends three lines from slice 5 to slice 0 with its sequence 1 damaged, so that a second copy's failed count is seen. From the specification (section Errors) the bench expects:

* sequence 2 of copy 14 never fills, and sequences 3 to 5 fill in order after 1, and the same for sequence 1 of copy 13;
* copies 14 and 13 complete with ``hub_done_error``, and no other completion of the run has it set;
* ``PARITY_ERRORS`` of partition 0 (hop 1) and ``FAILED_COPIES`` read 1 after copy 14 and 2 after copy 13;
* the rest of partition 0's counters and the top's copy counters match the bench's counts, with the damaged line counted in ``LINES_IN`` and neither in ``LINES_OUT`` nor in ``WAITING``.

At 26871ae the case adds 1,847 core cycles to ``smoke`` (4,516 to 6,363), and the twelve runs simulate 219,584 cycles together. The copy 13 case of 9959918 adds 1,820 more (8,183).

Each slot's retire has its own term in the partition's error flag, so one damaged line per copy shows a lost term only where the line sits. The last case holds slice 0's fills off, so that copy 11's lines take partition 0's slots from 0 up, and damages sequence 0, 1, 2 and then 3 of four runs of copy 11. Each run must complete with ``hub_done_error``, and ``PARITY_ERRORS`` and ``FAILED_COPIES`` must then read 6. The case was added for release 1.3.1 (section Release 1.3.1) and adds 946 cycles to ``smoke`` (9,147).

The case was seen to fail on two bad inputs at 26871ae, built from scratch copies that were not committed:

* With the model's hook taken out, ``smoke`` with ``+damage_header`` failed with 8 errors. Slice 0 filled copy 14, sequence 2 (address 0x3_DEAD_0BAD), copy 14 completed without ``hub_done_error``, and ``PARITY_ERRORS`` and ``FAILED_COPIES`` read 0.
* With the bench expecting ``PARITY_ERRORS`` to read 0, the run failed with 1 error, at that read.

Header parity bench
-------------------

A header word with bad parity can only arise inside a partition, so the sign-off bench, which sees only the ports, cannot make one. ``tb/xcf_parity_tb.sv`` (module ``xcf_parity_tb``) is a small bench of its own that does. It is not a sign-off run and is not listed in design.json. It builds ``xcf_top`` and damages partition 4's header macro. The bench keeps its own copy of that macro from the macro's write and read pins and forces the wrapper's read word (``u_line_buffer.u_header.read_data``) to the copy. While the copy holds the armed line's word, one bit of it is inverted. The match takes the whole header and the source, so exactly one line is damaged each time.

Every case sends its lines to slice 4:

.. list-table::
   :header-rows: 1
   :widths: 18 34 48

   * - case
     - damaged line
     - checks
   * - copy bit
     - bit 0 (copy ID) of copy 3, sequence 2 of 6, from slice 1, while copy 2, which the damaged word names, runs from slice 5
     - sequence 2 never fills, and 3 to 5 fill in order after 1. One retire comes with ``retire_error`` for source 1 and copy 3. Copy 3 is done with ``hub_done_error`` and copy 2 without it.
   * - source bit
     - bit 49 of copy 6, sequence 1, so the word names source 4 instead of 6
     - as above for source 6. Then, with fills held off, source 6 places exactly eight lines of a new copy (``WAITING`` reads 8) and the ninth does not fill.
   * - parity bit
     - bit 63 of copy 9, sequence 2, the copy's last line
     - the error retire completes the copy, with ``hub_done_error``
   * - shares
     - none
     - with fills held off, sources 1 and 2 send nine lines each and ``WAITING`` reads 16
   * - clean lines
     - none
     - four lines from every source, all filled, copy done without ``hub_done_error``

At the end every undamaged line must have filled exactly once and no damaged line at all. There must be three retires with ``retire_error`` and seven completions, three of them in error. On the ring, partition 4 must read ``PARITY_ERRORS`` 3, ``DROPPED`` 0, ``WAITING`` 0 and ``LINES_OUT`` equal to the lines it filled, partition 0 ``PARITY_ERRORS`` 0, and the top ``FAILED_COPIES`` 3, ``COPIES_DONE`` 7 and ``OPEN_MASK`` 0.

``make sim-parity PARITY_ARGS=+no_damage`` runs the same cases without the force, and the bench must then fail. At 3771ee7 it did, with ``BENCH FAIL: 39 errors``: the damaged lines were filled, no ``retire_error`` came and ``hub_done_error`` stayed low. In that mode the bench also compares its copy of the macro with the real read word on every edge, and they agreed on every edge.

Results
-------

Every run of design.json passed in both levels' sign-off bench checks of run 011 (``make signoff`` at 7c04694), with these figures. The header parity bench is not a sign-off run, and its figure is from ``make sim`` at 589f630.

.. list-table::
   :header-rows: 1

   * - run
     - result
     - figure
   * - ``smoke``
     - pass
     -
   * - ``random``
     - pass
     -
   * - ``copies``
     - pass
     -
   * - ``backpressure``
     - pass
     -
   * - ``protocol``
     - pass
     -
   * - ``core_reset``
     - pass
     -
   * - ``reset_sweep``
     - pass
     -
   * - ``ring_reset``
     - pass
     -
   * - ``ring_access``
     - pass
     -
   * - ``hashed``
     - pass
     - 88.35 GB/s (61.3% of the port rate)
   * - ``deep``
     - pass
     -
   * - ``workload``
     - pass
     - 144.14 GB/s (100.0% of the port rate), 8,265 cycles
   * - header parity bench
     - pass
     - 4,211 cycles, 0.33 s (not a sign-off run)

In run 011 the coverage check passed at both levels with the twelve runs. The last coverage figures in a run record are those of the partition's run 008 at 8346143, on the same RTL with the bench before 9959918, which reached 100% of the lines and 99.4% of the branches. Before the ``deep`` run was added, the sign-off command's coverage check of the top (at 3ec507f) ran the eleven runs of that commit, which all passed, and reached 99.7% of the RTL's lines (620 of 622) and 98.5% of its branches (260 of 264). What was not reached lies in the top's registers, the reset control and the ring node's frame handling, and is listed in the check's uncovered.txt. The partition's whole sign-off run at 4435f13 (run 006) passed the bench and coverage checks with the eleven runs, and its mutant check caught 15 of 30 mutants over all modules (50%) and 14 of 20 in control logic.

``make latency`` measured 6 cycles from ingress to the data macro write for every one of the 64 pairs (doc/latency.rst).

In ``reset_sweep`` the fetch reported status 3 for resets that started 2 to 6 cycles after the read had passed either node, and once at the top's node for a reset 4 cycles before. Every other fetch returned the register's value with status 1:

.. code-block:: text

   fetch status at hop 5 for resets from -6 to 27 cycles after the read passed: 1111111133333111111111111111111111
   fetch status at hop 0 for resets from -6 to 21 cycles after the read passed: 1131111133333111111111111111

Design review findings
----------------------

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - finding
     - covered by
   * - R1
     - ``workload`` (throughput goal) and ``hashed`` (figure only)
   * - R2
     - ``copies`` (100 lines in 400 cycles at ingress and egress) and ``workload``
   * - R3
     - ``core_reset`` (slices stopped mid-line at ingress and one mid-fill at egress, every later line checked, an access in the first cycle after each reset)
   * - R4
     - ``protocol`` (duplicate, completion, reuse of the ID, egress data, the share back to eight)
   * - R5
     - ``reset_sweep`` (core reset across a ring access) and ``ring_reset`` (ring resets of 16 cycles started around the acknowledge, then an access at once). The finding's one-cycle ring reset is below the interface's minimum of 4 ring cycles for a reset alone and is no longer run (section Not covered).
   * - R6, R7, R10, R11
     - not the bench: floorplan, routing and power checks
   * - R8
     - ``ring_access`` (every node, back to back and during traffic), and every run's register reads
   * - R9
     - ``copies`` (copies of 1 and of 4,096 lines)
   * - R12
     - not the bench: the scan shift simulation
   * - R13
     - ``core_reset`` (every slice port and the hub from the first cycle after each reset), and every run after power-up
   * - R14
     - ``core_reset`` (slice queues of failed copies discarded, IDs reused at once with their data checked)
   * - R15
     - ``core_reset`` (a slice stopped after beats 0, 1 and 2, and a slice stopped there by its own reset that starts afresh at beat 0 after the core reset). After beat 3 the line is whole.
   * - R16
     - ``copies`` (512 lines to one slice from an unaligned address)
   * - R17
     - ``backpressure`` (fills go on while a slice's ingress is held off, also for a slice that copies to itself and two that copy to each other), and the sink models in every run
   * - R18
     - ``smoke`` with ``+damage_header`` (one header word damaged by the register-file model's trap address), and the header parity bench, ``make sim-parity``, outside sign-off

Choices the interface leaves open
---------------------------------

The bench makes these choices where the interface leaves room, and a design that keeps the interface must pass with them:

* A slice stopped in the middle of a line by a core reset offers its next beat once the handshakes are down, holds it until it is taken after the release, and then stops. A beat already offered stays offered. A line that has not started is withdrawn.
* A slice in its own reset drops ``valid`` right after a beat has been taken, so no offered beat is withdrawn, offers nothing until the core reset is released, and then starts with beat 0 of a new line.
* Slices and the hub offer nothing new while ``rst_n`` is low, and the hub's queued opens of failed copies are dropped.
* Core resets in the runs last 4 to 7 cycles. The power-up resets last 24 core cycles and 16 ring cycles, and every later ring reset lasts 16 ring cycles.
* ``WAITING`` is compared only while nothing moves, when it equals the lines written and not filled.

Not covered
-----------

* Header parity errors in the sign-off runs other than the one copy-ID bit of ``smoke``. The header parity bench covers a source bit, the parity bit and the last line of a copy, but sign-off's coverage and mutant checks do not run it.
* Counters at their ends in the sign-off runs and on netlists. The ``saturation`` run covers them on the RTL only (section Release 1.3.1).
* Scan shift and ``scan_mode``. The bench holds ``scan_en``, ``scan_mode`` and ``scan_in`` low and does not look at ``scan_out``.
* A hub or slice that breaks the rules: a copy counted past its total, a slice reset with no core reset after it, a line presented twice after its copy completes.
* Unknown values: the runs are two-state. Gate-level runs from random and all-ones starts are made by sign-off.
* Other values of ``OPEN_COPIES`` than 16, other clock periods, and ring frames that break the format.
* Latency under contention. The latency table is measured without it.
* Ring resets shorter than the benches' own 16 ring cycles: none of 4 to 15 cycles, which the interface allows for a ring reset alone, and none below its minimum of 4. Up to 4a7c56f ``ring_reset`` applied one-cycle ring resets around the acknowledge, the failing case of design review finding R5. After 16 ring cycles the core side has long dropped its acknowledge, which takes about three ring cycles from the reset, so we expect that no run now reaches a node that holds off a new access after a ring reset until its previous handshake ends. This was not measured.

Equivalence
-----------

Sign-off's rtl check compares the partition's final netlist with the RTL point by point. We ran it at fc6b4c5 on the partition's layout of the frozen RTL (``signoff run signoff/xcf_partition.toml --only rtl``, 158 s). It passed with the note ``not a full proof: 149 of 11670 compare points rest on 20000 random cycles``. The proof settled 340 of 340 outputs, 3,338 of 3,486 register next states and 871 of 872 macro inputs, and 64 random runs of 20,000 cycles found no difference at the rest:

.. list-table::
   :header-rows: 1

   * - compare points left to random cycles
     - count
   * - ingress beat after correction (``u_ingress.decode_beat``, data and check bits)
     - 144
   * - ingress corrected-word flags (``u_ingress.corrected_words``)
     - 2
   * - ingress uncorrectable-word flags (``u_ingress.uncorrectable_words``)
     - 2
   * - header macro write data, bit 63 (``u_line_buffer.u_header.u_macro/wdata_in[63]``)
     - 1

All of them lie behind the SEC-DED decoder's XOR trees.

The project's own check proves the same netlist at the ports. ``make eqcheck-partition-layout`` compares the netlist written from that layout with the RTL, with ``scan_en`` held at 0, the macros compared at their pins and registers free to correspond in any way. It passed in 8.8 s with 4 threads, so every partition output and every macro pin, the header macro's write data among them, is proved equal to the RTL. It does not compare the decoder's registers one by one, and it lets the RTL start in whichever state matches the netlist. ``make eqcheck-partition`` passed on the synthesized netlist in 5.9 s. A copy of the layout netlist with the AO33 cell in front of ``decode_beat[5]`` replaced by an OA33 was found not equivalent in 73 s, so the check fails on a changed decoder. The checker's lines are kept with the tools (tools/README.rst).

The sign-off verdict rests on sign-off's own check, so its note stands. The project's proof shows that the points it left open cannot change what the partition's ports and macros see with ``scan_en`` at 0.

Mutants
-------

The partition's mutant check at 3ec507f, when its bench ran ``workload`` alone, caught 11 of 30 mutants in the draw over all modules and 14 of 20 in control logic. We re-ran its survivors against the bench with ``deep`` added, with the sign-off's own mutated netlist, one run at a time and stopping at the first failure. With every run in the list the draw over all modules has 25 of 30 caught (the ``deep`` run catches ten of them) and the control draw 16 of 20.

The partition's mutant check at 26871ae (``--only mutants``, 1,494 s) caught 27 of 30 in the draw over all modules (90%, bar 85%) and 18 of 20 in control logic (90%, bar 70%). ``smoke`` with ``+damage_header`` caught the error flag of the picked retire in the scoreboard and the error bit of the egress line register, which no run had reached. One tag clock gate mutant was set aside by rule and redrawn. The check failed then only on the pending row of the partition's mutants, which it asked to remove, and the row was removed.

The survivor with the ring access's register strobe inverted writes the ring side's held words again on every cycle, which does no harm until a core reset clears the registers. ``core_reset`` now writes ``SCRATCH`` at every node just before its idle reset, and its read of every register afterwards must find 0. Built on that run's mutated netlist, ``core_reset`` then failed with ``SCRATCH`` of every partition reading its written value, and passed with no mutant on (23,092 cycles, 747 more). The partition's whole sign-off runs at 8346143 and in run 011 (7c04694) include this change.

Survivors that no short test reaches:

* A tag clock gate's enable without its reset term (slots 31 and 33 of the partition, slot 54 at the top). The tag flops then keep their old values through a core reset, but every read of them is qualified by a waiting bit that the reset clears.
* The release pointer's bit 5 stuck at 1. It moves the round-robin start among lines of different copies, whose release order is free.
* One bit of one slot's copy compare in the scoreboard's next-sequence logic (slot 41, bit 3 stuck at 0). Caught since 6a43759 (section Partition mutant check survivors).
* The ring node's data window extended to position 7, which only a frame without the idle byte after it reaches.

The ``SCRATCH`` reads after a write of ``ID`` catch a write strobe stuck on for ``SCRATCH`` (26 of 30 in the draw over all modules, by the same re-run). The ring node's busy term without its request still survives the frames sent right behind a running access, which come back with status 2 from the mutant too. A frame that meets the access after its acknowledge has fallen in the core but before the ring side has seen it is still to be tried.

In run 011 (``make signoff`` at 7c04694) the partition's mutant check caught 27 of 30 in the draw over all modules and 19 of 20 in control logic, and the top's 26 of 30 and 20 of 20, all above their bars.

Top mutant check survivors
~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's mutant check (``--only mutants``) caught 22 of 30 in the draw over all modules, against a bar of 26. We went through its survivors against the interface note and added checks at 9959918 for those that the ports can show:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - survivor
     - port-visible difference and check
   * - partition 2, data macro read bit 46 forced to 1 when no read is made
     - a beat held in the macro while the fill waits for ready is filled with bit 46 set. No run let fills wait with upper slots in use, so ``deep`` now takes its released fills with ready high half the time
   * - completion tracker, failed count of copy 13 from partition 0 lost
     - copy 13 would complete without ``hub_done_error``. ``smoke`` with ``+damage_header`` now damages sequence 1 of copy 13 at slice 0
   * - ``PROTOCOL_ERRORS`` bit 14 of partition 6 stuck at 0
     - reads wrong from 16,384 errors on. ``protocol`` now sends 4,096 bad lines from every slice, 20,257 cycles
   * - ring reset branch of partition 0 stuck high
     - the node keeps a finished outcome through a ring reset, so a fetch after it returns status 1 and not 5. ``ring_reset`` now fetches at every node after a ring reset
   * - partition 1's ring access without its core reset term (control draw)
     - a read that reaches the node during a core reset is served after the release with status 1. ``reset_sweep`` read only ``ID``, which a late read returns unchanged. It now holds a core reset of 500 cycles while a read reaches every node, and every fetch must return status 3
   * - partition 0's ring node, joined-frame flag held for one cycle only
     - none. The node before it is reset in the same ring cycle and sends nothing during the reset, so a frame joined part-way is at most one byte long at hops 1 to 8
   * - partition 1's ring node, data window extended to position 7
     - none. Position 7 needs eight valid bytes in a row, which the frame format does not allow
   * - partition 6's egress, bit 6 of the header piece's shift amount inverted
     - none that we can find. The shift then points past the 48-bit header, which synthesis treats as a free value, and the mutant survived every run although every fill header at slice 6 is checked
   * - crossbar input queue 0, entry 3 not loaded on a push with a pop
     - none. That needs a push into a full queue, which a source's four credits rule out

The top's mutant check of 9959918 (``--only design,bench,mutants``, 2,603 s for the mutants) then caught 26 of 30 in the draw over all modules (86.7%, bar 85%) and 20 of 20 in control logic (100%, bar 70%). The survivors are the four above for which no port shows a difference. Each new check was seen to fail on its own mutant in that check:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - mutant
     - first failing run and its message
   * - data macro read bit 46
     - ``deep``, cycle 12,653: ``slice2 line 562 (copy 14 seq 2 from slice 7) beat 2 data ...bde14b88..., expected ...bde10b88...``
   * - failed count of copy 13
     - ``smoke`` with ``+damage_header``, cycle 6,360: ``hub_done_error is 0 for copy 13, expected 1``
   * - ``PROTOCOL_ERRORS`` bit 14
     - ``protocol``, cycle 31,234: ``register 00000007 of hop 7 reads 0, expected 16384``
   * - ring reset branch of partition 0
     - ``ring_reset``, cycle 18,891: ``fetch at hop 1 after a ring reset got status 1 data 58430001, expected status 5``, and the same at the other partitions, whose branch flops synthesis merges into one
   * - ring access without its core reset term
     - ``reset_sweep``, cycle 17,193: ``fetch at hop 2 after a read during a core reset got status 1 data 58430001, expected status 3``

That check failed then only on the pending row of the top's mutants, which was then removed.

With every ring reset at 16 cycles, the top's check of 4a52581 (``--only design,bench,coverage,mutants``, 1,054 s for the mutants) caught 26 of 30 in the draw over all modules and 20 of 20 in control logic, with the same four survivors, so the longer ring resets cost no catch. Its coverage check reached 622 of 622 lines and 261 of 262 branches. The branch missed is the ring node's position held at 7, which only eight valid bytes in a row reach.

At 9959918 the twelve runs simulate 245,826 core cycles, 25,495 more than the 220,331 of the bench before. ``protocol`` went from 11,016 to 31,273 cycles, ``smoke`` from 6,363 to 8,183, ``reset_sweep`` from 23,282 to 24,912, ``ring_reset`` from 26,534 to 27,444 and ``deep`` from 45,246 to 46,124. In the sign-off command's bench check of 9959918 (``--only design,bench,mutants``) every run passed, and the simulator's wall times of the twelve runs summed to 10.4 s, against 9.8 s for the bench before in an earlier check.

Partition mutant check survivors
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We ran the partition's mutant check on the bench of 4a7c56f (``signoff run signoff/xcf_partition.toml --only mutants``, 1,068 s). It caught 27 of 30 in the draw over all modules (90%, one set aside by rule and redrawn) and 19 of 20 in control logic (95%), as in run 011. It listed four survivors:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - survivor
     - port-visible difference and check
   * - 17 (all): slot 41's compare of its copy ID with 7, in the lookup of its copy's next sequence, with bit 3 of the ID stuck at 0 (rtl/xcf_scoreboard.v:151)
     - A line of copy 15 in slot 41 then takes the OR of the next sequences of copies 15 and 7. It is held for ever or released early whenever copy 7 is at another sequence. In ``deep`` every copy moved in step, so the two always agreed. ``deep`` now ends with the slot case of section Runs (6a43759).
   * - 7 (all): the ring node's busy term without its request (rtl/xcf_ring_node.v:84)
     - none at the stated clocks. Busy then comes from the synchronized acknowledge alone, which differs only between the rise of the request and the acknowledge's arrival on the ring side. The core raises the acknowledge within four core cycles of the request (3.55 ns), before the next ring edge, and the synchronizer passes it on two ring edges later. The next frame's address byte, where busy is read, comes three ring edges after the request at the earliest (the idle byte and the header), so it always finds the acknowledge high. With a core clock of 1.0 ns or more the difference could show.
   * - 16 (all): release pointer bit 5 stuck at 1 (rtl/xcf_scoreboard.v:260)
     - none. The round-robin search then starts in the upper half of the slots, which changes only which copy's waiting line is released first. Within a copy only the line at the next sequence can be released, and the interface note (Egress and ordering) leaves the order of different copies free. When nothing is eligible after the pointer the lowest eligible slot is taken, so no line is held for ever.
   * - 100 (control): slot 31's tag clock gate enable without its reset term (rtl/xcf_scoreboard.v:131)
     - none. The slot's copy, sequence and source keep their old values through a core reset, but every use of them is qualified by the slot's waiting, candidate or retire bits, which the reset clears. The equivalence run below was left undecided.

Survivor 17 was built by hand into partition 0 of a scratch copy of the repository, which was not committed: a copy of the scoreboard with exactly that compare changed, used by a copy of the partition that only ``u_partition_0`` instantiates. ``deep`` then failed at cycle 48,198 with ``ERROR copy 15 not done 2000 cycles after the fills were let go`` and ``BENCH FAIL: 1 errors``. Unchanged, ``deep`` passed in 53,444 cycles. The case of 527be7f had put copy 8 in slot 41. It caught a broader hand-made fault, the bit stuck in all sixteen compares of slot 41, but not the mutant itself, which the partition's mutant check of 527be7f (1,180 s) still listed.

For survivor 100 we asked the equivalence checker whether the mutated RTL is equal at the partition's ports to the synthesized netlist of the frozen RTL, which CI proves equal to that RTL. Both clocks were free, and both designs started from both resets held for 4 cycles. The run gave up after 681 s without a verdict: it found no relation between the registers, and no trace in which the designs differ. This is no proof, so the survivor stays listed. The same job with the RTL of survivor 17 found the designs unequal in 91 s and pointed at slot 41's ready flop, so the job can fail. The job and the checker's lines are kept with the tools (tools/README.rst). Survivors 7 and 16 were not given to the checker: with free clocks survivor 7 is not equal, and survivor 16 changes an order that the ports show.

The checks of 6a43759 (``--only design,bench,coverage,mutants`` at each level, both at once) passed every run at both levels:

.. list-table::
   :header-rows: 1

   * - level
     - mutants, all modules
     - mutants, control
     - mutant check
     - lines
     - branches
   * - partition
     - 28 of 30 (93.3%), one set aside
     - 19 of 20 (95%)
     - 1,176 s
     - 430 of 430
     - 179 of 180
   * - top
     - 26 of 30 (86.7%)
     - 20 of 20 (100%)
     - 998 s
     - 622 of 622
     - 261 of 262

In the partition's check ``deep`` caught survivor 17, and 7, 16 and 100 survived. The top's survivors are the four of section Top mutant check survivors. At both levels the branch missed is the ring node's position held at 7.

Release 1.2
~~~~~~~~~~~

The RTL of release 1.2 changes register polarity (doc/specification.rst, section Register polarity) and gates the register files' clocks by their enables. The bench under tb/ is unchanged. In run 028 (``SIGNOFF_RECORD=1 make signoff`` of c44ccc2) every bench run passed at both levels, and the mutant checks gave:

.. list-table::
   :header-rows: 1

   * - level
     - mutants, all modules
     - mutants, control
     - lines
     - branches
     - survivors
   * - partition
     - 27 of 30 (90%)
     - 19 of 20 (95%), one set aside
     - 430 of 430
     - 175 of 180
     - 0 (slot 33's tag clock gate enable without its reset term), 7 (busy without its request), 16 (release pointer bit 5), control 110 (one term of the picked retire's error flag)
   * - top
     - 26 of 30 (86.7%)
     - 20 of 20 (100%)
     - 623 of 623
     - 251 of 256
     - 0 (joined-frame flag), 2 (data macro read bit 46 forced to 1 when no read is made), 9 (header piece shift bit 6), 26 (data window to position 7)

Survivors 0, 7 and 16 of the partition and 0, 9 and 26 of the top are the cases discussed above. Partition survivor 110 drops one term of the picked retire's error flag (rtl/xcf_scoreboard.v:248). It is new in this draw and was not examined further, so it stays listed as a weakness of the bench. The bench of release 1.3.1 catches it (section Release 1.3.1). Top survivor 2 is the mutant that ``deep`` caught since 9959918. It changes the value that a data macro keeps when it is clocked with its read enable low. Since c44ccc2 the read clock gate passes no edge while the read enable is low, so that branch of the macro model is never taken and no port can show the mutant. The bench cannot catch it, and it stays listed. The branches missed include the macro models' hold branches for the same reason.

Release 1.3
~~~~~~~~~~~

Release 1.3 changes neither the RTL nor the bench. It adds spare cells to both layouts, whose inputs are tied and whose outputs are open, so the netlists hold cells that no test reaches. In run 032 every bench run passed at both levels, gatesim passed on both final netlists with the spares in, sign-off's structure, equiv and rtl checks passed without any listing for them, and the mutant checks gave the figures and survivors of release 1.2: the partition 90% and 95% with lines 430 of 430 and branches 175 of 180, the top 86.7% and 100% with branches 251 of 256.

Release 1.3.1
-------------

Release 1.3.1 makes the error and stall counters stop at 0xFFFF_FFFF (doc/specification.rst, section Counter ends). The bench counts every register past 32 bits and wraps or saturates the count when it compares a read, so each run expects the new ends.

Saturation run
~~~~~~~~~~~~~~

No port counts 2^32 events in a short run, so ``saturation`` brings each counter near its end by a deposit and then drives the events that count it through the ports. A deposit is a blocking write of the register variable (``dut.u_partition_0.u_registers.corrected`` and the like) at a falling edge of ``clk``, which the counter's next rising edge takes as its old value. Every read is a ring read and fetch, as in the other runs.

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - counter
     - deposit
     - events, then the reads
   * - ``CORRECTED``
     - 0xFFFF_FFFE
     - two lines built from case-file beats 200 to 207, each with one corrected error in both words, so beat 0 adds two. Reads 0xFFFF_FFFF.
   * - ``UNCORRECTABLE``
     - 0xFFFF_FFFE
     - a line whose beat 0 holds a double error in both words, found by the bench's own error hash, and one more line at error level 2. Reads 0xFFFF_FFFF.
   * - ``PROTOCOL_ERRORS``
     - 0xFFFF_FFFE
     - three lines of copy 31 whose beat 0 has index 1, each adding two in one cycle. Reads 0xFFFF_FFFF.
   * - ``DROPPED``
     - 0xFFFF_FFFE
     - three stale copies of a filled sequence 0, from three sources. Reads 0xFFFF_FFFF.
   * - ``PARITY_ERRORS``, ``FAILED_COPIES``
     - 0xFFFF_FFFE
     - two copies with a damaged header word at slice 0. Each reads 0xFFFF_FFFF after the first and after the second.
   * - ``OPEN_ERRORS``
     - 0xFFFF_FFFE
     - opens of copies 16, 20 and 31. Reads 0xFFFF_FFFF.
   * - ``STALL_CYCLES``
     - 0xFFFF_FF9B while sequence 1 of a copy waits for sequence 0
     - reads 0xFFFF_FFFF 300 and 600 cycles later, then 0 after sequence 0 releases both
   * - ``LINES_IN``, ``COPIES_OPENED``
     - 0xFFFF_FFFF
     - one line and one open. Both read 0.

The run then reads all eight saturating counters at 0xFFFF_FFFF together, applies a core reset of 6 cycles without the release burst, and reads every register of hops 0 and 1 against its reset value.

No port can ask for three in one cycle. The 2-bit addends are sums of two 1-bit flags: the two code words of one beat for ``CORRECTED`` and ``UNCORRECTABLE``, and the index error and the bad copy ID of beat 0 for ``PROTOCOL_ERRORS``. The run therefore shows the cut with an addend of two from 0xFFFF_FFFE.

The deposits name registers inside the design, so they build only with ``XCF_DEPOSIT`` defined. Without it the run fails at once with ``the saturation run needs a bench built with XCF_DEPOSIT defined``. The run is not in design.json's list, for two reasons:

* Sign-off's design check allows twelve runs, and the list holds twelve. With ``+test=saturation +seed=10`` added to designs/xcf_partition.json, ``signoff run signoff/xcf_partition.toml --only design`` failed with ``bench/runs: 13 runs (at most 12)``. Its ``bench/inside`` item passed on the bench with the deposits behind the define.
* No deposit can reach a counter in sign-off's gate-level runs. The check flattens each netlist before it simulates it: every flop becomes a variable with a generated name (``_s23091_0`` for ``u_registers.stall_cycles[0]`` in release 1.3's partition), the register's name survives only in a comment, and the top's partitions are renamed (``\u_u_partition_0``). Neither a force nor a define finds them.

The netlists' counters therefore rest on sign-off's rtl check of each level, which compares the final netlist with the RTL that this run checks.

The bench is built with the define and make's own flags, and run from the repository's root. A later ``make sim-one`` in that folder would rebuild it without the define.

.. code-block:: text

   make BUILD=build/deposit TB_FLAGS="--binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
       -Wno-MULTIDRIVEN --x-initial unique --x-assign unique -I$PWD/rtl -DXCF_DEPOSIT" sim-build
   build/deposit/tb/obj/xcf_tb +test=saturation +seed=1 +period_ns=0.888

What ran, all with this bench, not yet committed, and the RTL of release 1.3.1 (d0f157f, which the earliest runs had uncommitted on ae76a51):

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - run
     - result
     - figures
   * - ``saturation`` with ``XCF_DEPOSIT``
     - pass
     - 7,719 cycles and 138 lines with seed 1 (1.2 s), 8,273 cycles and 277 lines with seed 2
   * - ``saturation`` without the define
     - fail, as it must
     - one error, the message above, at cycle 124
   * - ``make sim``, the twelve runs and the header parity bench
     - 13 passed
     - 255,007 cycles together. Only ``smoke`` changed (8,201 to 9,147), and the figures are 89.22 and 144.14 GB/s as before
   * - ``make check-cases``
     - pass
     - model self-test 8 of 8, case files unchanged

Seen failing. The same bench built on the RTL of release 1.3, which wraps (a scratch copy of rtl/ with both register files taken from ae76a51), failed with 16 errors:

.. code-block:: text

   [399.480 ns, cycle 450] ERROR CORRECTED of hop 1 reads 0000000e, expected ffffffff
   [1047.480 ns, cycle 1180] ERROR UNCORRECTABLE of hop 1 reads 00000001, expected ffffffff
   [1319.480 ns, cycle 1486] ERROR PROTOCOL_ERRORS of hop 1 reads 00000004, expected ffffffff
   [1715.480 ns, cycle 1932] ERROR DROPPED of hop 1 reads 00000001, expected ffffffff
   [2523.480 ns, cycle 2842] ERROR PARITY_ERRORS of hop 1 reads 00000000, expected ffffffff
   [2747.480 ns, cycle 3094] ERROR FAILED_COPIES of hop 0 reads 00000000, expected ffffffff
   [2995.480 ns, cycle 3373] ERROR OPEN_ERRORS of hop 0 reads 00000001, expected ffffffff
   [3507.480 ns, cycle 3950] ERROR STALL_CYCLES of hop 1 reads 000000f6, expected ffffffff
   BENCH FAIL: 16 errors

A second scratch copy tests the cut of the addend. Its partition register file stops a count only once it stands at 0xFFFF_FFFF, so an addend of two from 0xFFFF_FFFE wraps to 0. The run failed with 6 errors, all on the three counters that take two in a cycle, and the counters that take one passed:

.. code-block:: text

   [399.480 ns, cycle 450] ERROR CORRECTED of hop 1 reads 0000000e, expected ffffffff
   [1047.480 ns, cycle 1180] ERROR UNCORRECTABLE of hop 1 reads 00000001, expected ffffffff
   [1319.480 ns, cycle 1486] ERROR PROTOCOL_ERRORS of hop 1 reads 00000004, expected ffffffff
   BENCH FAIL: 6 errors

The model (``model/xcf_model.py``) counts every register as the RTL does, with the error counters stopping at 0xFFFF_FFFF and the line and copy counters wrapping. Its self-test has a case that takes ``CORRECTED`` and ``PROTOCOL_ERRORS`` from 0xFFFF_FFFE with an addend of two, ``OPEN_ERRORS`` from 0xFFFF_FFFF and ``LINES_IN`` from 0xFFFF_FFFF. With every counter made to wrap, that case failed (``7 passed, 1 failed``). The model has no cycles and no header damage, so it holds no ``STALL_CYCLES``, ``PARITY_ERRORS`` or ``FAILED_COPIES`` count, and the case files did not change.

The run goes through the netlists outside sign-off. ``make saturation-sim`` builds the bench with ``XCF_DEPOSIT_NETLISTS`` on the top's final netlist with the partition's final netlist in its places, on the scan simulation's cell models, whose flops keep their register names. There a deposit writes each of the counter's 32 flops (their state ``IQN``) in tasks that scripts/saturation_deposits.py writes from the netlists. On the build of 5c744ea the run passed on both netlists with 7,719 cycles, as on the RTL, and ``make check-saturation-cases`` saw it fail on release 1.3's netlists with the same 16 errors as on release 1.3's RTL (doc/checks.rst, section Release 1.3.1). Both are part of ``make checks``.

Not run: the saturation run inside sign-off's gate-level check, for the reasons above.

Mutant check
~~~~~~~~~~~~

We ran both levels' mutant checks on the same tree, both at once (``signoff run signoff/xcf_partition.toml --only mutants -j 4`` and the same with signoff/xcf_top.toml). The RTL change moved no mutant. Both draws are those of release 1.2, and only the line of partition mutant 9 (the ``SCRATCH`` write strobe) moved, from 66 to 83 of rtl/xcf_partition_registers.v. No mutant fell in the saturating additions, so none needs the saturation run.

.. list-table::
   :header-rows: 1

   * - level
     - mutants, all modules
     - mutants, control
     - mutant check
     - survivors
   * - partition
     - 27 of 30 (90%, bar 85%)
     - 20 of 20 (100%, bar 70%), one set aside and redrawn (100)
     - 884 s
     - 0, 7, 16
   * - top
     - 26 of 30 (86.7%, bar 85%)
     - 20 of 20 (100%, bar 70%)
     - 710 s
     - 0, 2, 9, 26

Partition mutant 110 drops slot 2's term of the picked retire's error flag, so a damaged line that retires from slot 2 is counted for its copy without marking it failed, and the copy completes without ``hub_done_error``. The damaged lines of ``smoke`` had sat in other slots. The new header damage case puts a damaged line in each of slots 0 to 3 of partition 0 (section Header damage in the sign-off runs), and the mutant check caught 110 in ``test=smoke,damage_header``. The same fault built by hand into a scratch copy of the scoreboard failed ``smoke`` at cycle 8,440 with ``ERROR hub_done_error is 0 for copy 11, expected 1`` and ``BENCH FAIL: 4 errors``.

No port shows the survivors left, for the reasons given above:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - survivor
     - why no test reaches it
   * - partition 0, slot 33's tag clock gate enable without its reset term
     - the tag flops keep their values through a core reset, but every use of them is qualified by the slot's waiting, candidate or retire bits, which the reset clears (as slot 31's in section Partition mutant check survivors)
   * - partition 7, the ring node's busy without its request
     - the acknowledge arrives at the ring side before the next frame's address byte at the stated clocks, and sign-off applies the stated period to every run
   * - partition 16, release pointer bit 5 stuck at 1
     - it changes only which copy's ready line is released first, and the interface note (Egress and ordering) leaves that order free
   * - top 0, the joined-frame flag held for one cycle
     - a frame joined part-way is at most one byte long at hops 1 to 8
   * - top 2, data macro read bit 46 forced to 1 when no read is made
     - the read clock gate passes no edge while the read enable is low, so that branch of the macro model is never taken
   * - top 9, bit 6 of the header piece's shift amount inverted
     - the shift then points past the 48-bit header, which synthesis treats as a free value, and every fill header at slice 6 was checked
   * - top 26, the ring node's data window extended to position 7
     - position 7 needs eight valid bytes in a row, which the frame format does not allow

Sign-off's gate-level check ran the changed bench, whose twelve runs include the new header damage case, on the synthesized and final netlists of release 1.3 (``signoff run`` of a copy of each level's configuration whose files point at the release 1.3 build of ae76a51, ``--only gatesim -j 4``). Every run passed from all four starts on both netlists:

.. list-table::
   :header-rows: 1

   * - netlists
     - items
     - check
   * - partition, release 1.3
     - 24 of 24 passed
     - 560 s
   * - top, release 1.3
     - 24 of 24 passed
     - 395 s
   * - partition, release 1.3.1 (the change of eco/xcf_partition.eco on release 1.3's layout)
     - 24 of 24 passed
     - 654 s

None of these runs takes a counter near its end, so they show that the bench still passes on gates and say nothing of saturation.

Release 1.3.2
-------------

Release 1.3.2 makes ``STALL_CYCLES`` count while any line is held in the buffer, as ``WAITING`` counts them (doc/interface.rst, section Registers). Before it the count ran only while a line waited in the scoreboard. Egress takes up to four lines ahead of the fill, so with one to four lines held behind a fill that is not taken, ``WAITING`` read 1 to 4 and ``STALL_CYCLES`` read 0.

``backpressure`` ends with the held-fill case of section Runs. Slice 2 sends 4, 5, 1, 2 and 3 lines of copy 0 to slices 0, 1, 5, 6 and 7, whose fills are held off. The five-line slice is a control: its fifth line waits in the scoreboard, so it counts under either rule. The bench of ba6f940 on the RTL before the change (that of 5eb1578), with ``make sim-one TEST=backpressure SEED=4`` in a build folder of its own, failed at the four slices that hold one to four lines:

.. code-block:: text

   [16859.480 ns, cycle 18986] ERROR STALL_CYCLES of slice0 read 0, then 0 1,000 cycles later, with 4 lines held
   [16859.480 ns, cycle 18986] ERROR STALL_CYCLES of slice5 read 0, then 0 1,000 cycles later, with 1 line held
   [16859.480 ns, cycle 18986] ERROR STALL_CYCLES of slice6 read 0, then 0 1,000 cycles later, with 2 lines held
   [16859.480 ns, cycle 18986] ERROR STALL_CYCLES of slice7 read 0, then 0 1,000 cycles later, with 3 lines held
   test backpressure: 1244 lines, 4976 fill beats, 20331 cycles, 0 core and 0 ring resets
   BENCH FAIL: 4 errors

With the change, ``backpressure`` passed with seeds 4, 1 and 11 (20,331, 20,295 and 20,133 cycles), and ``make sim`` passed all twelve runs and the header parity bench. The run grew from 15,912 to 20,331 cycles.

The case leaves these open:

* a release while other lines stay held, which must return the count to 0: every release in the case comes before the first read;
* the stop at 0xFFFF_FFFF with lines held only in egress; the saturation run holds its line in the scoreboard;
* lines dropped or failing their header parity, which ``held_lines`` counts until their retire, so that they can run the count for a few cycles with no fill pending;
* a core reset while the count runs on lines held only in egress;
* 8 open copies: the bench runs with 16 only (section Not covered).

Sign-off's mutant check of the partition in run 037 (a665d47) caught 28 of 30 in the draw over all modules (93.3%) and 19 of 20 in control logic (95%). The survivors are 7 and 16, as in release 1.3.1 (section Partition mutant check survivors), and control mutant 100: the reset term of slot 31's tag clock gate enable stuck at 0 (``tag_load[slot] | ~reset_n`` in the scoreboard). Slot 31's copy, sequence and source are then not cleared by a core reset. They are read only where the slot's waiting or retire bit is set, a tag write must set that bit first, and the same write loads all three fields, so we expect no port to show the mutant. No case was added for it, and this was not proven.

Known misses
------------

None: every run passes on the frozen RTL, and no run is listed as a miss. The bench was seen to fail on earlier RTL. Before the interface stated the port timing of a core reset, ``core_reset`` and ``reset_sweep`` found the handshakes up for four to five edges after ``rst_n`` fell, and with resets of three cycles the first line of every slice after the release was taken and lost. Against a port-only stand-in of the top, ``smoke`` fails.

The cases added for R15, R17 and R18 were each seen to fail on a bad input, using scratch copies that were not committed:

* ``core_reset`` with the line buffer's beat position kept through a core reset, and with its first group of resets left out so that only the slice reset cases meet the fault, failed at cycle 4,777, 33 cycles after slice 7 was reset after beat 0 of a line to slice 1. Slices 0, 2 and 3 filled lines that were never sent, with headers of copy 0 and sequence 0.
* ``backpressure`` with the three slices' fills held off through the whole hold, as a slice that takes fills only while its own ingress runs would do, failed at cycle 11,746 with 33 errors. None of the 30 lines started before the hold, ten from each slice, had filled.
* The header parity bench without the force (``PARITY_ARGS=+no_damage``), as in section Header parity bench.
