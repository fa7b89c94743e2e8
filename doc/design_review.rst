Pontevedra-XCF design review
============================

The plan was reviewed before any design work, from the requirements and the plan alone. Each finding below is a concrete case worked through the plan step by step, with the plan's budgets recomputed where the case needed it. R1 to R13 come from the first review, and R14 to R18 from a second review of the same kind after the first fixes. R19 is a hazard of the rules for the slices, which the message model shows. R20 and R21 were found while closing the top's layout, from its sign-off and flat timing runs, R22 to R31 are weaknesses that the records of release 1.0 listed or that a clean-checkout sign-off of it showed, R32 was found while explaining one of them after release 1.1, R33 in the records of runs 019 and 021, R34 to R42 in the reports of cells, hold buffers, inverters and power on the layout of release 1.1.1, and R43 to R50 in the work on spare cells and hand-off views for release 1.3. The fixes are part of the specification and the interface note.

The state of each finding names the run that covers it and its result. The runs are these:

* Bench runs are ``+test=NAME`` of the one top-level testbench (doc/verification.rst). The eleven runs of design.json at the time passed in the sign-off command's coverage check of ``xcf_top`` on the inputs of commit 3ec507f, with ``BENCH PASS`` in every run's log, and the states below that cite 3ec507f come from that check. All twelve runs of the frozen RTL (``deep`` added) passed again in both levels' sign-off bench checks of run 011 at 7c04694 and of the release runs (run 012), where the top's coverage check reached 100% of the RTL's lines and 99.6% of its branches.
* The partition's whole sign-off run on its routed layout, at commit 8346143 with all twelve bench runs, ended SIGNOFF PASS: 27 of 30 mutants caught over all modules and 19 of 20 in control logic. The earlier run at 3ec507f had caught 11 of 30. Run 011 gave the same figures as 8346143 (run 008).
* ``make model`` runs the Murphi models (doc/models.rst, section Results).
* Runs 003 to 011 are the run records in runs/, and the project checks are in doc/checks.rst. Run 011 is ``make signoff`` from a clean checkout of 7c04694, which ended SIGNOFF PASS at both levels, with flat timing and every project check passing.

.. list-table::
   :header-rows: 1
   :widths: 4 22 6 24 18 26

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - test or run
     - state
   * - R1
     - Destinations hashed at random. A source whose head line waits for a busy slice holds back the lines behind it, and a line-level model of the plan gave 0.60 to 0.62 of line rate (about 89 GB/s).
     - high
     - None in the design. One ingress queue per slice and per-destination round robin are required, and the memory plan has no room for per-destination queues (a look-ahead of eight lines in flops reached 83% in the same model). The port rate holds whenever concurrent lines go to different slices, so the sustained workload rotates destinations. The hashed case is measured and reported.
     - ``workload`` (``FIGURE throughput_gbps``, goal 144.0), ``hashed`` (``FIGURE hashed_throughput_gbps``)
     - pass: ``workload`` at 144.14 GB/s and ``hashed`` at 88.35 GB/s (61.3% of the port rate) in the sign-off bench checks of run 011, as first at 3ec507f. The README reports both figures.
   * - R2
     - A three-beat input queue in the top against a registered credit loop of four cycles. Each source sends three beats in four cycles, 108 GB/s even without contention.
     - high
     - Four-beat input queue. The partition counts a returned credit at the next edge.
     - ``copies`` (one source streams 100 lines to an idle slice, and ingress and egress each move 400 beats in 400 cycles), ``workload``
     - pass: ``copies`` and ``workload`` in the sign-off bench checks of run 011 (first at 3ec507f)
   * - R3
     - A core reset alone after beat 1 of a line. The slice, which was not reset, offers beat 2 and it is taken as beat 0, so framing is lost for good at ingress and egress, and the hub waits for copies that were dropped.
     - high
     - Beat index on both slice ports. Ingress discards beats until index 0, egress starts every line at index 0, and a slice drops a partial fill on index 0. The hub treats copies open at a core reset as failed.
     - ``core_reset`` (mid-line at one ingress and one egress with the slice and hub models not reset, every later line checked, an access in the first cycle after the reset)
     - pass: ``core_reset`` in the sign-off bench checks of run 011 (first at 3ec507f). Its core resets come with slices stopped after beats 0, 1 and 2 of a line, with a slice holding beat 2 of a fill, and with nothing in flight.
   * - R4
     - A duplicate line 3 of copy 2 stays in the buffer after copy 2 completes. When ID 2 is reused it leaves as the new copy's line 3, the real line 3 never leaves, and the count still completes. Freeing the slot instead would leak its credit.
     - high
     - A line whose sequence is below its copy's next sequence, or equal to a waiting line's, is dropped when written, and a clear drops every line of its copy that egress has not taken. Both retire with ``retire_drop``, which returns the credit and counts nothing. Drops are counted in ``DROPPED``.
     - ``protocol`` (duplicate, completion, reuse of the ID, egress data checked, the source's share back to eight), the duplicate message in ``make model``
     - pass: ``protocol`` in the sign-off bench checks of run 011 (first at 3ec507f). Model run ``messages`` passed with its duplicate message (3,901,832 states).
   * - R5
     - A core reset while a ring read's acknowledge is in flight clears the hold register, and the ring returns 0 with good status. A one-cycle ring reset while the acknowledge is high lets the next access complete on the stale acknowledge.
     - medium
     - The core side of each node's handshake lies outside the core reset and reports status 3 when an access meets a core reset. After a ring reset a node waits for the synchronized acknowledge to be low before its first request.
     - ``reset_sweep`` (core reset start swept over every core cycle of a ring read), ``ring_reset`` (ring resets of 16 cycles, the bench's own choice, started around the acknowledge, then an access in the first cycle after each). The one-cycle reset of the failing case is below the interface's minimum of 4 cycles for a reset asserted alone and has not been run since 4a52581.
     - pass: ``reset_sweep`` and ``ring_reset`` in the sign-off bench checks of run 011. At 3ec507f ``reset_sweep`` made 62 core resets, with both status 1 and status 3 seen at hops 0 and 5, and ``ring_reset`` 15 ring resets.
   * - R6
     - Three abutted macro columns leave only the front column's pins facing the cells. The rear columns' 540 or so nets must cross the front column on M6 alone, 62% to 96% of its free tracks, with no room for hold buffers.
     - medium
     - Every macro's pin edge faces standard cells across a channel sized for about five hold buffers an input.
     - partition global route with its congestion map, floorplan check in CI (macro orientation and pin-edge channels)
     - pass: floorplan check of run 004 (every pin edge faces at least 22.0 um), global route of run 004 with all overflowing edges still holding free tracks, and the partition's sign-off routing and DRC checks in run 011
   * - R7
     - Partitions flush with the die edge. Each of the top's 2,552 slice ports (2,584 once the beat index was added) sits on a partition pin, with no room for the port buffer that sign-off's electrical check wants.
     - high
     - A 4 um strip of top rows along each outer edge, which makes the die about 256 um high (272.7 um as built, run 003 of the top).
     - top sign-off of electrical checks at the port buffers, floorplan check in CI (the strip)
     - pass: floorplan check of the top (run 004, 3.24 um of rows in each strip), and the top's sign-off electrical check (13 of 13 items, port buffers included) in the whole run of run 011 at 7c04694.
   * - R8
     - The ring has no ready signal and a read's handshake takes several ring cycles, so a node cannot put read data into the frame that passes it.
     - medium
     - Split ring access. A read or write frame starts the access and a later fetch frame returns its outcome, with the frame format and the gap stated in the interface note.
     - ``ring_access`` (every node's registers, back to back and during traffic)
     - pass: ``ring_access`` in the sign-off bench checks of run 011 (first at 3ec507f)
   * - R9
     - A 10-bit ``hub_open_lines`` cannot open a copy of 1,024 lines or more, while a copy may send up to 512 lines to each of eight slices.
     - medium
     - A 12-bit field that holds the line count minus one (1 to 4,096 lines).
     - ``copies`` (copies of 1 and of 4,096 lines)
     - pass: ``copies`` (24 copies of one line and one of 4,096) in the sign-off bench checks of run 011 (first at 3ec507f)
   * - R10
     - The top's M8 and M9 cannot reach the partitions' M6 supply pins without M7, and the IR split of 0.6% and 1.4% was not derived. Scaling the kit's figure to 50 um bumps gave about 2.2% for the top.
     - medium
     - M7 straps over the partitions, micro-bumps on a 30 um pitch for each rail, and a split of 0.5% in the partition and 1.5% in the top, with the bump pitch derived in the specification (Power grid and IR drop).
     - sign-off power and IR at both levels with the bump sources
     - pass: partition 0.42% against 0.5%, top 1.30% and 1.34% against 1.5%, both levels added 1.73% and 1.76% against 2%, in the sign-off runs and ``make check-ir-sum`` of run 011 at 7c04694. The top first read 2.81% and 2.92% (R20).
   * - R11
     - The gap above the keep-out carries all of partition 3's spine wires and half of partition 2's, up to 670 wires against about 740 tracks at half use with the first spine height.
     - medium
     - Spine of 104 um, so each gap is 27 um (about 870 tracks at half use in the built floorplan, run 003 of the top).
     - top global route with its congestion map around the keep-out
     - pass: global route of run 004 of the top, 364 nets above and 387 below the keep-out against 1,740 tracks each, no gcell edge over its full capacity
   * - R12
     - No scan chain holds the top's own core flops, and the partition's three core chains meet a single top chain.
     - low
     - Top chain ``k`` joins partition ``k``'s three core chains and an eighth of the top's core flops. Chain 8 holds every ring-domain flop.
     - scan shift simulation through every chain
     - pass: scan check of the top's routed netlist in run 011 (chains 0 to 7 of 4,347 to 4,349 flops, chain 8 of 983, doc/checks.rst), as first at cdd12d6
   * - R13
     - When the top's own logic leaves reset relative to the partitions is not stated, so a source could send to a crossbar still in reset.
     - low
     - The top's logic and every partition get the same reset pipeline depth.
     - ``core_reset`` and ``ring_reset`` (an access in the first cycle after each reset, on every slice port)
     - pass: ``core_reset`` (every slice offers two lines and the hub an open on the first edge after each release) and ``ring_reset`` (a read in the first ring cycle after each of its 14 one-cycle ring resets) in the sign-off bench checks of run 011 (first at 3ec507f)
   * - R14
     - After a core reset, a slice still holds unsent lines of a copy that failed. The hub reuses the ID, and those leftover lines are taken as lines of the new copy with that ID.
     - high
     - Interface rule. At a core reset every slice discards its unsent lines of open copies before it presents another beat, and the hub opens no copy until every slice has done so.
     - ``core_reset`` (the slice models discard their queued lines at the reset, the freed IDs are opened again at once, and their fills are checked)
     - pass: ``core_reset`` in the sign-off bench checks of run 011 (first at 3ec507f). The bench keeps the rule, so it shows that the rule suffices, not what a slice that breaks it would cause.
   * - R15
     - A slice reset in the middle of a line leaves a partial line in the crossbar, holding its destination, and nothing can end it.
     - high
     - Interface rule. A slice reset while copies are open must come with a core reset of the forwarder, since the crossbar buses carry no beat index or abort.
     - ``core_reset`` (a slice stopped after each of beats 0, 1 and 2, then the core reset. After beat 3 the line is whole. Also a slice stopped there by its own reset, with the core reset 6 to 54 cycles later, that starts at beat 0 after the release)
     - pass: ``core_reset`` in the sign-off bench checks of run 011 (first at 3ec507f). The stopped slice then offers its next beat, which must be discarded. The case of a slice in its own reset was added at 589f630, where it passed in ``make sim`` and the sign-off command's bench check: its first line after each release, sent to the slice that its partial line went to, filled whole and correct, and no partial line filled.
   * - R16
     - An unaligned copy of 4,096 lines can send 513 lines to one slice and overflow the 9-bit sequence.
     - high
     - Hub rule. A copy sends at most 512 lines to any slice, and the hub splits a copy that would send more, whatever its alignment.
     - ``copies`` (exactly 512 lines to one slice from an unaligned start)
     - pass: ``copies`` (512 lines to slice 6 from line address 0x1_0000_01F3, and 512 to each slice in the copy of 4,096) in the sign-off bench checks of run 011 (first at 3ec507f)
   * - R17
     - The ordering rules do not prevent deadlock if a slice's fills wait behind its own copy reads. Two slices whose fills each wait for their own ingress, and whose ingress waits for credits held at the other's egress, stop for good.
     - high
     - Interface rule. A slice accepts every offered fill within a bounded time, even while its ingress is held off indefinitely. The message model includes this dependency, with a switch that removes the independence and must show the deadlock.
     - ``make model``, and ``backpressure`` (fills go on while a slice's ingress is held off, also for a slice that copies to itself and two slices that copy to each other)
     - pass: model run ``messages`` finds no deadlock, and ``messages_fill_rule_off`` and ``messages_fill_rule_off_mutual`` find the expected deadlocks. ``backpressure`` passed in the sign-off bench checks of run 011, as at 3ec507f (240 lines filled at slice 3 while its ingress was held). From 589f630 it also covers slice 2 copying to itself and slices 5 and 6 copying to each other. At 589f630, with each source's share of its destination full, each slice held its ingress off for 2,000 cycles, the ten lines each had started filled during the hold, and all three copies completed after it (``make sim`` and the sign-off command's bench check).
   * - R18
     - A header parity error has no defined outcome, and the credit's owner is in the damaged word.
     - medium
     - Copy, sequence and source of each waiting line are kept in flops beside its tag. On a parity error the fill is suppressed, the sequence advances, the credit returns, the line is counted, ``retire_error`` is raised, and the hub sees the copy's completion with ``hub_done_error`` set.
     - The header parity bench, ``make sim-parity`` (doc/verification.rst), which forces one bit of the header macro's read word on one line at a time, and the reasoning over the slot's four states in the specification (Errors)
     - pass: ``make sim-parity`` at 3771ee7 and 589f630, with a copy bit, a source bit and the parity bit damaged. The fill was suppressed, later sequences filled in order, the credit came back to the right source, ``retire_error``, ``PARITY_ERRORS``, ``FAILED_COPIES`` and ``hub_done_error`` showed each error, and later lines were unaffected. Without the force the bench fails. That bench is not part of sign-off, whose bench may not reach inside the design. The ``smoke`` run of the sign-off bench damages one header word of copy 14 through the register-file model's read error hook (doc/verification.rst), and checks the same outcome at the ports. It passed in the partition's whole sign-off run at 8346143 (run 008), whose mutant check then caught the error flag of a picked retire and the reset of the egress line error, and it passed again in run 011. The models leave header parity out.
   * - R19
     - A late repeat of a line. A slice presents a line again after its copy has completed, and the ID has been reused. The repeat cannot be told from a line of the new copy, so it can be filled again or counted for that copy. A repeat from another slice can also overtake its original, which then arrives late.
     - medium
     - Interface rule. A slice presents each line once. A repeat that arrives while its copy is open is dropped as stale or duplicate, so it cannot corrupt a waiting line. An open flag in each partition, a hold on opens while lines are in flight, and a stricter rule for reusing an ID would close the hazard in the forwarder, and were not built (doc/models.rst, Considered and not adopted).
     - ``make model`` (``messages_late_repeat``, ``messages_late_original``, ``messages_no_repeat``), and ``protocol`` for repeats that arrive while the copy is open
     - Model runs ``messages_late_repeat`` and ``messages_late_original`` show the hazard (data, as expected), and ``messages_no_repeat`` passes. ``protocol`` passed with repeats inside the copy in the sign-off bench checks of run 011 (first at 3ec507f). Open: a repeat from another slice that overtakes its original while the copy is open has no bench case. A late repeat breaks the rules and has no case.
   * - R20
     - The top's static drop read 2.81% on VDD and 2.92% on VSS in its whole sign-off run at 0bbed50, against 1.5%. A partition's 60.4 mW enters the top along its centre line, and with uniform bump columns the nearest column of one rail stood up to 16 um to the side, so that rail's current crossed over on M8 before it rose to M9. Wider M7, M8 and M9 brought the flow's estimate to 1.66% and 1.60% at the widths that the deck allows (run 010, the grid of eb0a84c on the placed top of 3cf9d61).
     - high
     - Bump columns placed from the partitions' centres, a column of each rail 7.5 um either side of each centre, each column two 4 um M9 straps joined under every bump. The chiplet's bump plan must provide these columns (integration note, Bump requirement).
     - sign-off ``--only power,ir`` on the layout, ``make check-ir-sum``, ``make check-top-bumps`` in ``make checks``
     - pass: 1.30% and 1.34% at 8418a53 (run 010), and the same in the whole sign-off run of run 011 at 7c04694, both levels added 1.73% and 1.76% against 2%
   * - R21
     - The top grew from 28,952 synthesized cells to 58,600 routed at 42a0f85, 10,327 of them hold buffers. Hold repair at global route also padded ends that already met its margin, and five buffers on each of ``slice6_in_ready`` and ``slice2_in_ready`` left flat setup at SS at -18.2 ps.
     - medium
     - Hold is padded only at ends that miss the margin, in the tree, shift-hold and global route stages, and the slice inputs are padded 10 ps past their budget at global route, since detailed routing took up to 10 ps of their hold. ``make hold-report-top`` counts the hold buffers by the paths they pad.
     - ``make flat-timing``, sign-off ``--only slack``, ``make hold-report-top``
     - pass: 5,217 hold buffers and flat setup +12.0 ps at SS, sign-off slack +17.7 ps setup and +2.2 ps hold at 530e67c (run 009). On the layout of 7c04694 in run 011, 6,104 hold buffers and flat timing +11.5 ps setup at SS and +4.8 ps hold at FF. On the same layout before run 011 (a1f913b), 1,515 of them pad paths from the partitions' output registers (683 at the slice outputs, 832 on crossbar hops), whose hold in flat timing is a few picoseconds.
   * - R22
     - Slice port budgets. On run 012's layouts the top took 509.0 ps of the slice inputs against 390 (three hold buffers, 88.9 ps at SS, behind the port buffer) and 429.9 ps of the slice outputs, and every minimum budget was 0. The top's timing of a partition pin reads about 25 ps more pessimistic at FF than flat timing (reference offset, the fast view's hold arcs, derates without reconvergence credit), and it can only pad the port net, which also feeds the skid clock gate's enable. A rebuild with the slice budgets of release 1.0 missed flat setup by 17.5 ps there (run 017, b11).
     - high
     - Slice budgets of 440 ps with the levels' reference offset and skew added, and minimum budgets for every port group (slice -50 and -70 ps, so that the partition pads its slice ports' hold on the port registers' branches). The top no longer pads slice inputs against an earlier arrival. ``make budget-report`` compares maximum and minimum budgets at SS and FF and fails on a miss, in ``make checks``.
     - ``make budget-report``, ``make hold-report-top``, ``make hold-report-partition``, ``make flat-timing``
     - pass on b11j (333cb79, run 017): every group within both budgets at both corners, least margin 4.7 ps (``xbar_out`` minimum at SS). The top's hold buffers fell from 6,104 to 1,057, none on slice ports. The same layouts from a clean checkout passed the report in ``make signoff`` (runs 018 and 019).
   * - R23
     - Ring budget and ring node shift hold. Partition 7's ring outputs took 2802.4 ps against 2000, since they drive the top's port with its own 2.0 ns. A 3000 ps budget changed synthesis and flat shift hold missed by 43.4 ps in the ring nodes (run 013), because that hold rested on the top's fixed 12 ps ring clock pin offset.
     - high
     - The partition's shift SDC has a clock for each clock pin and closes the ring node's hold for a ring pin from 25 ps before to 140 ps after its core clock pin. The top places its ring pins 30 ps after, and the budget report checks every partition's offset at both corners. Ring outputs 3000 ps, ring inputs 2000 ps. A shift-mode hold ECO on the partition's routed database and hold buffers kept out of its setup repair hold that padding through routing.
     - ``make budget-report`` (ring offset), ``make flat-timing`` in shift
     - pass on b11j (run 017): offsets -11.6 to 137.9 ps, ring outputs 2675.3 ps against 3000, flat shift hold +5.7 ps at FF, after three flow faults that rebuilds showed (run 017). The late edge is 2.1 ps inside the range.
   * - R24
     - Timer correlation. A top-alone session of the flow read hold at SS of -0.56 ps at ``u_partition_2/xbar_out_data[151]``, where sign-off read +5.5 ps on the same layout.
     - medium
     - The flow's final timing reads wires that OpenROAD extracts from the routed DEF, as sign-off does, and the shift-hold and global route stages read the SDC again on their estimated wires, so that the port delays' reference register is picked on wires.
     - run 016, sign-off ``--only slack``
     - pass: +5.1 ps against sign-off's +5.5 ps on the same layout, and within +1 to -10 ps at every endpoint but output ports, which the router's timer reads 31 to 53 ps worse (run 016).
   * - R25
     - The bench's power-up ring reset lasted 6 ring cycles against the interface's minimum of 16 at power-up.
     - low
     - Every ring reset of the four benches lasts 16 ring cycles, the benches' own choice (the interface asks for 16 at power-up and 4 for a reset asserted alone), and a counter fails a run on a shorter one. ``ring_reset`` no longer runs one-cycle resets, which were R5's case.
     - every bench run, ``+ring_reset_cycles=6`` (seen failing)
     - pass in the sign-off bench checks at 6a43759 (doc/verification.rst, section Ring reset length). R5's short-reset case is no longer run.
   * - R26
     - Mutant survivors: top 4 of 30, partition 3 of 30 and 1 of 20 in control. Slot 41's copy compare survivor had not been analysed.
     - medium
     - A ``deep`` case with slot 41 holding a copy whose ID differs only in bit 3 catches slot 41's survivor. The partition's other survivors and the top's four stay listed with their reasons, and an equivalence run of one mutated partition against the netlist ended without an answer after 682 s.
     - sign-off mutant checks at 6a43759
     - partition 28 of 30 and 19 of 20, top 26 of 30 and 20 of 20 (doc/verification.rst, section Partition mutant check survivors). Open: three partition survivors and four top survivors.
   * - R27
     - Sign-off's rtl check of the partition rests 149 of 11,670 compare points on 20,000 random cycles.
     - low
     - The project's own equivalence check proves the partition's outputs and macro pins equal to the RTL, those points' cones among them, but not register by register.
     - ``make eqcheck-partition-layout``
     - pass in 8.8 s (doc/verification.rst, section Equivalence). Sign-off's note stands.
   * - R28
     - ``make signoff`` passed ``--record``, so its record check never compared the figures with runs/signoff.csv.
     - medium
     - The record check compares by default, and ``SIGNOFF_RECORD=1`` writes the file after a change that moves the figures.
     - ``make signoff``
     - pass: ``SIGNOFF_RECORD=1 make signoff`` recorded release 1.1's figures in a run of its own, since the layouts changed (run 018), and ``SIGNOFF_RELEASE=1 make signoff`` on the same GDS compared all 18 items of each level with them (run 019). The sign-off command refuses ``--record`` with ``--release``, and ``make signoff`` now stops at once on that pair.
   * - R29
     - The DRC deck runs on a sample of windows (286 of the top's 1,428).
     - low
     - Further ``--seed`` draws on the released GDS, each recorded with its windows.
     - sign-off ``--only drc --seed N``
     - pass in every draw on release 1.1's GDS: the partition's four draws covered 70 of its 108 windows (run 018) and the top's four draws 589 of its 1,428 (run 019). That is the command's sampling, and no draw checks the whole die.
   * - R30
     - The hand-off SDC views took their port delays' reference pins at the slow corner only.
     - low
     - An SDC view for each level, mode and corner, written with that corner's Liberty alone.
     - ``make handoff``
     - pass: the reference pin differs at each corner, up to 5.1 ps from the mean at FF for the slow one (run 015).
   * - R31
     - ``make signoff`` rewrote the committed layout pictures with other bytes, which left a clean checkout modified.
     - low
     - Pictures are drawn under build/ without time chunks and copied to doc/images by ``make pictures`` alone.
     - ``make pictures``
     - pass: two renders are byte-identical, and the layout targets left ``git status`` clean.
   * - R32
     - The partition's timing views were timed with no wires, since their sessions wrote the extraction's SPEF and never read it back. At FF ``slice_in_data[0]``'s hold arc read 32.4 ps where the partition's own timing gives -1.7 ps, and at SS the slice outputs' clock to output read up to 154 ps early.
     - high
     - Each view session reads its SPEF back before it writes the view, and the top is rebuilt against the new views.
     - ``make views-partition``, top sign-off ``--only timing``, ``make flat-timing``, ``make budget-report``, ``make signoff``
     - pass on commit 4d335bf's rebuild: a view arc equals the partition's own timing, the top's timing against the views passes at +24.7 / +5.2 ps, flat timing at +4.9 / +7.7 ps (run 020). ``SIGNOFF_RECORD=1 make signoff`` of 2b23ee3 then ended SIGNOFF PASS at both levels (run 021). Releases 1.0 and 1.1 were signed off with the faulty views.

   * - R33
     - The lock check, which compares the project with the locked limits and testbench, was reported as not applicable in runs 019 and 021. Their clean checkouts lay outside the project's tree, where the sign-off command finds no locked files, so a release was signed off without it.
     - medium
     - The clean checkout of a release run is placed inside the project's tree, beside the locked files, and the run's record quotes the lock check's line.
     - ``SIGNOFF_RELEASE=1 make signoff``
     - pass: ``PASS  lock  3 of 3 items passed`` at both levels of run 022 (release 1.1.1).

   * - R34
     - The top grows from 28,952 synthesized cells to 47,467 routed ones in release 1.1.1, and no document says which kinds of cell make up the 17,853 beside its 662 hold buffers.
     - low
     - ``make cell-kind-report``, one of the project checks, counts each level's routed cells by kind and area and by the stage that added them, and fails when the kinds do not add up to the database's count. Two thirds of the growth are the buffers that timing-driven global placement keeps. A trial that keeps none of them (run 027) needed 7,733 slew and wire-length repair buffers in their place, so they stay.
     - ``make cell-kind-report``, run 027
     - pass: the kinds add up at both levels of release 1.2 (24,398 and 44,182 routed cells, run 028), and the report failed on a cut hold list and on a missing stage DEF (doc/budgets.rst).
   * - R35
     - The slice minimum budgets (-50 / -70 ps) carry about 12 ps of the faulty views' pessimism (R32). On run 021's layout the top's timing against views with wires held every slice output with 105.1 ps of hold slack at FF, while the partition padded its port outputs with 843 buffers.
     - medium
     - The minimum budgets are derived again on views with wires: slice outputs 20 ps, spine outputs -5 ps, and ``ring_rst_n`` in a list of its own at 0 ps (doc/budgets.rst, section Minimum budgets).
     - ``make budget-report``, ``make flat-timing``, run 024
     - pass: the partition's port output class holds no buffer in release 1.2, and the budget report and flat timing pass on its build (run 028).
   * - R36
     - Each slice port register has about 400 ps of setup margin on its port side, while the partition pads hold on those ports (451 slice input buffers in release 1.1.1).
     - low
     - None: the port registers keep their clock. Clocking them apart from the partition's tree would break the bound of 44.4 ps from the mean that the sign-off clocks check puts on port registers, and the project's port-register clock arrival check.
     - sign-off clocks check, ``make clock-arrival-report``
     - open: 288 slice input buffers in release 1.2 (run 028), with the fewer cells of the delay-cell repair.
   * - R37
     - The partition pads its ring node for a ring clock offset of -25 to 140 ps (410 buffers in release 1.1.1). Balanced on the mean of the ring pins, the top left four partitions about 15 ps late, and one rebuild put their late edge at 141.9 ps, outside the range.
     - medium
     - The top balances the ``ring_clk`` branch on its latest partition pin and trims the others up to it, and the budget report checks each offset against the range.
     - ``make budget-report``
     - pass for the offsets: 12.7 to 131.8 ps at SS and 8.7 to 83.2 ps at FF on release 1.2's build (run 028). Open: the class still holds 191 buffers. A range of 0 to 140 ps failed the budget report in two top rebuilds, since each partition's offsets spread over 142 ps across both corners (run 027).
   * - R38
     - The scan chains were stitched by placement before the clock tree, and 448 of the partition's 473 padded shift hops joined two leaf nets of the tree (run 024).
     - medium
     - flow/scan_order.tcl regroups every run of flops between a chain's fixed links by leaf clock net after the tree, at both levels.
     - ``make scan-sim``, sign-off ``--only slack``
     - pass: scan shift hops 307 to 51 in the partition and 490 to 155 at the top, every chain shifts (run 028).
   * - R39
     - Both flows used the kit's stock dont-use list, which shuts out the hold buffer cells HB1xp67 to HB4xp67 and every fractional-drive cell. Hold repair then chose BUFx2, which gives 14.3 ps at FF against HB4's 40.2 ps.
     - medium
     - Each excluded family was tried on a placed and routed trial (run 023). The partition's hold repair uses HB2 to HB4 in func and HB1 to HB4 in shift, and its layout may use the fractional-drive logic. INVxp and the x1p5 cells stay out for the reasons of run 023. The top keeps the stock list.
     - run 023
     - pass in the partition (1,018 hold buffers, run 028). Open at the top, which was not tried.
   * - R40
     - The flow's timer reads output ports 31 to 53 ps worse than sign-off does (run 016), so padding decided on that reading is waste.
     - low
     - None in the timer. With the output budgets of R35 the partition's port output class holds no buffer, so no padding rests on that reading.
     - ``make hold-report-partition``
     - open for the timer; no port output buffer in release 1.2 (run 028).
   * - R41
     - The kit's scan flops give only QN, and synthesis keeps every register at the RTL's polarity, so release 1.1.1's top had 6,665 inverters behind QN-only flops and the partition 1,771.
     - medium
     - Register polarity in the RTL: a register that feeds another holds the inverted value (doc/specification.rst, section Register polarity). Both equivalence checks prove the netlists against the new RTL.
     - ``make inverter-report``, sign-off ``equiv``, bench, mutants
     - pass: 898 at the top and 1,155 in the partition by synthesis at c44ccc2 (1,142 before its register file gates, run 025), and 888 and 1,014 in the routed layouts (run 028).
   * - R42
     - The register files' clock pins draw their energy at every edge, whatever the enables, and every wrapper tied them to ``clk``. 37.2 of the partition's own 44.7 mW went to them in release 1.1.1, although the workload never used one data pair.
     - high
     - Each wrapper gates its read clock by the read enable and its write clock by the write enable (run 026).
     - sign-off ``power``, ``make power-report``, ``make clock-gating-report``
     - pass: the partition's sign-off power fell from 60.6 to 36.5 mW and the top's from 508.6 to 315.5 mW, under the target of 483 mW (run 028). All 12 register file clock pins stand behind a gate.
   * - R43
     - Neither level has a spare cell. A late fix that needs one gate next to a register block, such as an all-ones decode on a counter's enable in the partition's register block, finds every row site near the block taken by logic, taps or fill, so no cell can be connected without new base layers at both levels.
     - high
     - A spare stage between global and detailed placement lays one fixed mix of 25 cells on a grid over each level's rows, so that every row site lies within 25 um of a group (doc/specification.rst, section Spare cells).
     - spare stage's reach check, ``make cell-kind-report``, the ECO stage's throwaway change
     - pass: 24 groups in the partition and 74 in the top, every row site within 14.1 and 21.6 um of a group (run 030); a spare inverter pair connected in metal only, with sign-off's frozen check passing (run 031).
   * - R44
     - The kit's LEF gives a flop's CLK pin the clock use, and the first spare stage tied only the signal pins, so the clocks of all 24 spare flops in the partition floated.
     - medium
     - The stage ties every input of either use to its group's tie net.
     - sign-off ``structure``
     - pass after the fix; the first build failed with 24 undriven pins (run 030).
   * - R45
     - The first spare grid rounded the number of grid cells down, so the partition's core got 5 x 3 cells and 14 groups, 0.89% of its cell area against the 1% that the spares must reach.
     - low
     - The count is rounded up, which gives 6 x 4 cells of at most 20 x 20 um.
     - spare stage log, ``make cell-kind-report``
     - pass: 24 groups, 1.44% of the partition's routed cell area (run 030).
   * - R46
     - The chiplet places four forwarders, but no abstract or timing view of the top was delivered, so integration could only place and time the top from its full layout.
     - high
     - The top's LEF abstract, with the TSV keep-out blocked on every layer, and its Liberty at SS, TT and FF, one session a corner on its extracted wires against the partition's views. Each view is correlated with the top's own timing at every port.
     - ``make view-correlation-top``, its bad-input case
     - pass: every port within 1.1 ps at each corner but the two resets (run 030).
   * - R47
     - The constraints bound ``rst_n`` and ``ring_rst_n`` by a maximum delay that ignores clock latency, which a Liberty setup arc cannot carry, so the top's views differ from its own timing by 300 to 500 ps on those two ports.
     - medium
     - None in the views. The integration note asks the chiplet to constrain both resets with the same bound.
     - ``make view-correlation-top``
     - open: 496.5 ps at SS on ``rst_n`` (run 030).
   * - R48
     - The hand-off collected each build's views, but nothing compared them with a known copy, so a view from a stale or changed build could be handed over unnoticed.
     - medium
     - Both levels' LEF and Liberty are committed under views/, and each level's sign-off configuration names them in its rebuilt table.
     - sign-off ``rebuilt``
     - pass at both levels on the main build (run 030) and in the record run (run 032).
   * - R49
     - With the spares in, the partition's setup margin at sign-off fell from +20.4 ps to +5.9 ps. The worst path is a crossbar input through its port buffer, a NAND2 and two hold buffers, whose padding moves by tens of buffers from one layout to the next.
     - low
     - None yet. The margin is positive at both corners and in flat timing.
     - sign-off ``slack``
     - open: +5.9 ps (run 030).
   * - R50
     - The ECO stage's cases name synthesis instances and spare groups, so a new synthesis or spare grid makes them fail for a reason other than the one they test.
     - low
     - None yet. Release 1.3 changes neither the RTL nor the synthesis.
     - ``make check-eco-cases``
     - open. Release 1.3.1 keeps release 1.3's netlist under its change, so the seven cases still stop with their messages (run 034).
   * - R51
     - The counters were synthesized as ripple carry chains with 25 to 35 ps of setup slack at SS in the partition, and the spare mix holds one cell a group that can serve as a two-input OR. Saturating counters therefore could not be made in metal and vias alone: the three attempts ended at -2,459 ps, out of spares, and refused by the change script's own evaluation.
     - high
     - Release 1.3.1 adds new cells by an incremental placement on release 1.3's layouts (``ECO_MODE=place``), and repairs the partition's timing on the extracted wires. A later metal-only change to a counter would need both more OR-capable spares and slack on its chain; neither is in the design.
     - run 034; sign-off ``frozen`` keeping ports, clock tree, pins, pin order and outline
     - open: the change is not metal-only. The frozen check passed at the partition on the main build (run 034).
   * - R52
     - The partition's repair after the incremental placement works on the whole level: it removed 69 buffers, added 59 and sized 371 cells up, far more than the 12 failing endpoints of the change needed, and every cell it touched moved the routes around it.
     - low
     - None yet. The repair is the flow's own stage 5_3 step, kept as it is so that its result follows the flow.
     - sign-off ``frozen`` figures
     - open: 254 cells resized and 208 moved against release 1.3 (run 034); with release 1.3.2's change as well, 306 resized, 183 moved and 29 removed (run 038).
   * - R53
     - The change files are written from release 1.3's routed DEF by a script, so an edit by hand, or a release 1.3 build that differs, would leave a change that nobody derived.
     - medium
     - ``make check-eco-change`` writes each level's change, and the partition's stall count change, again from the DEF of release 1.3's own build and fails where one differs from eco/. The script evaluates every patched cone against the release 1.3.1 register function before it writes, and sign-off's equiv and rtl checks prove the result.
     - ``make check-eco-change``, ``make check-eco-script-cases``, sign-off ``equiv`` and ``rtl``
     - pass on the main build (run 034), in the record run (run 035) and in the release run of release 1.3.2 (run 038), with the stall count change's file too; the scripts' cases fail as they must.
   * - R54
     - Each build of release 1.3.1 builds release 1.3 from its commit first, which needs the commit in the checkout's history and about six minutes more.
     - low
     - ``make release-base`` builds it once a commit, and CI places the changed RTL with the level's own flow (``RELEASE_ECO=0``), which needs no other commit.
     - the record and release runs from clean checkouts
     - pass: runs 035, 037 and 038 built ae76a51 from their clean clones' history in about 5 minutes, with release 1.3's GDS byte for byte.
   * - R55
     - The incremental placement created cells without joining their supply pins to VDD and VSS. The partition's repair stage ran ``global_connect`` afterwards, but nothing did at the top, so sign-off's grid check found 188 open supply pins and its IR check could not count the cells' current.
     - high
     - The ECO stage runs ``global_connect`` on the database's own rules once the fillers are in (bd46846).
     - sign-off ``grid`` and ``ir``
     - fixed: the record run failed both at the top (run 035); on the main build after the fix, sign-off's grid and ir checks alone (``--only grid,ir``, their own output folder) passed 7 of 7 and 2 of 2, with 0.79% on VDD and 0.81% on VSS at the top. Both passed at the top in run 036's first sign-off and in the release run of release 1.3.2 (run 038: grid 7 of 7, ir 2 of 2).
   * - R56
     - ``STALL_CYCLES`` was cleared whenever no scoreboard waiting bit was set. Egress takes up to four lines ahead of the fill, so with one to four lines held behind a fill that a slice does not take, ``WAITING`` read 1 to 4 and ``STALL_CYCLES`` read 0 for as long as the fill was held, and software could not see the stall that the interface promises to show.
     - high
     - Release 1.3.2: the scoreboard's ``any_waiting`` flop holds the OR of the next ``held_lines`` count (26c99f0), so the count runs while any line is held and none is released. The partition's layout takes it as a change of three new cells on release 1.3's layout after the counters of release 1.3.1 (eco/xcf_partition_stall.eco, scripts/eco_stall.py).
     - ``backpressure`` (held-fill case), ``make check-eco-change``, sign-off ``equiv`` and ``rtl``
     - fixed: the held-fill case failed with 4 errors on the RTL before the change and passes with it; both levels signed off under the release bars with the change, equiv and rtl at the partition among the checks (run 038).

Lesser points
-------------

These points were raised without a worked case and were settled in the specification or the interface note:

* The header and destination fields carry no check bits on the ports. The header word in its macro gets a parity bit (R18).
* A slice that pauses in the middle of a line holds its destination's grant for that time. The interface note states it, and ``smoke`` checks it.
* A missing sequence stalls its sources until a core reset. The ring reports the time since the last release as ``STALL_CYCLES``, which ``protocol`` checks.
* The outcomes for a line total of zero (which cannot be expressed), lines retired before their open (counted) and an open with a bad copy ID (taken, ignored and counted) are in the interface note, section Copy opens and completion.
* The scoreboard's pick loop carries no timing exception and is timed in the flow. Its ``ready`` compare was among the latest paths of run 004, at +11.5 ps after routing.
* Hold on the hop from the crossbar into the partitions depends on the top's clock tree allowing for the partitions' insertion delay. The top's clock tree hangs the partitions' clock pins on branches balanced against the partition's mean insertion delay, measured on its netlist and extracted wires (flow/xcf_top.mk, section Clock tree).
