Pontevedra-XCF specification
============================

Pontevedra-XCF moves whole 64-byte lines of a bulk copy between the eight slices of one cache cluster. The system cache hashes line addresses over its slices, so the source line and the destination line of a copy usually sit in different slices. The source slice reads the full line and presents it to the forwarder, which delivers it to the slice that owns the destination address. That slice allocates the line as a fill, without a fetch from memory. Partial lines at the head and tail of a copy stay on the slices' normal path. The chiplet has four clusters, each with its own forwarder.

The forwarder is built as one partition design, ``xcf_partition``, placed eight times (``u_partition_0`` to ``u_partition_7``, where partition ``k`` serves slice ``k``), and a top level, ``xcf_top``, which holds the crossbar and the state that the cluster shares. The kit is ASAP7 and the core clock runs at 1.125 GHz. Ports, protocols and registers are defined in the interface note (doc/interface.rst), which a testbench or a model of the slices, the hub or the ring host can be written from. This document gives the plan behind it.

Targets
-------

.. list-table::
   :header-rows: 1

   * - target
     - value
   * - core clock ``clk``
     - 888 ps at SS, 0.63 V, 100 C with 5% OCV, hold also at FF
   * - clock uncertainty
     - 30 ps for setup, 10 ps for hold
   * - ring clock ``ring_clk``
     - 4.0 ns, asynchronous to ``clk``
   * - scan shift clock
     - 10 ns, asynchronous to both
   * - slice port delay
     - 355 ps in and out
   * - command hub port delay
     - 445 ps in and out
   * - ring port delay
     - 2.0 ns in and out
   * - other ports in ``func``
     - 444 ps in and out
   * - ingress to buffer write
     - within 7 cycles for each of the 64 source and destination pairs, without contention
   * - arbitration and data select of one destination
     - one cycle
   * - throughput
     - one beat a cycle on every port, 144 GB/s per cluster
   * - open copies per partition
     - 16 (the range 8 to 20 is accepted)
   * - partition utilization
     - 53% at the start, aspect near 1.5:1
   * - channels between partitions
     - at most 12 um wide
   * - routing layers
     - M1 to M6 in the partition, M1 to M7 in the top, M8 and M9 for power
   * - SLVT cells
     - at most 32% of cells
   * - static IR drop
     - 2% per rail, split as 0.5% in the partition and 1.5% in the top
   * - macro power at full load
     - 3 mW per 128x64 macro, 2 mW per 64x64 macro

The core clock period is the whole picosecond at or above 1.125 GHz. A period of 889 ps would give 1.1249 GHz, so we use 888 ps (1.126 GHz).

Function
--------

A copy is opened by the cluster's command hub with its copy ID and its number of lines. Its lines then flow as follows:

* The source slice presents the line on its ingress port as four beats, with the destination slice held on its own field for the whole line.
* The source partition checks and corrects each beat and sends it over its spine bus to the top.
* The crossbar gives destination ``d`` to one source for the four beats of a line, by round robin, and only while that source holds a line credit for ``d``.
* Partition ``d`` writes the beats into its line buffer. Its scoreboard releases each copy's lines in sequence order to the egress port, which has the ingress format.
* When the last beat has been taken at egress, partition ``d`` sends a retire message to the top. The top returns the line credit to its source and counts the line for its copy.
* When a copy's count reaches its line total, the top clears the copy in every partition and then reports it done to the hub.

A line that a partition drops (a stale or duplicate sequence, or a line left behind when its copy is cleared) is retired with ``retire_drop`` set. It returns its credit and is not counted.

Each source holds eight line credits for each destination. The eight sources' shares fill exactly the 64 slots of a destination's line buffer, so a granted line always finds a free slot.

Beats, line header and check bits
---------------------------------

Inside the forwarder a beat is 156 bits wide, with 128 data bits, 16 check bits and a 12-bit piece of the line header. That is the width of every crossbar bus. The beat index travels on both slice ports, so either side can find the start of a line after the other side was reset.

The 48-bit line header holds the copy ID, the sequence and the destination line address, and is sent 12 bits a beat, low piece first. The sequence numbers a copy's lines for one destination slice from 0, so each destination's scoreboard can restore the order by itself. Nine sequence bits allow 512 lines of one copy to one slice. An evenly hashed copy of 4,096 lines sends 512 lines to each slice, but an unaligned one can send 513 to a slice and overflow the sequence. The hub therefore splits any copy that would send more than 512 lines to one slice, whatever its alignment. The field layout is in the interface note, section Line header.

The data is protected by SEC-DED. Each beat holds two (72,64) Hsiao code words, one for each 64-bit half. The source partition corrects a single-bit error before the beat leaves it, so that a later fault in the crossbar or the buffer cannot combine with it into a double error. A double-bit error is passed on unchanged and counted, and the destination slice sees it. The check bits travel with the data through the crossbar and the line buffer, so the destination slice's own check covers the whole path. The code's columns and the action for each syndrome are in the interface note, section SEC-DED code.

The header and destination fields have no check bits on the ports. Inside the partition the header word in its macro carries a parity bit, whose outcome is given under Errors.

Throughput
----------

Every port moves one beat a cycle in each direction. A slice port then carries one line every four cycles, which is 16 bytes x 1.125 GHz = 18 GB/s, and the eight slices of a cluster carry 144 GB/s. At the 888 ps period the figure is 8 x 16 bytes / 0.888 ns = 144.1 GB/s. The workload's goal is 144.0 GB/s, so the run may lose at most one cycle in about 1,000 to stalls.

The port rate holds whenever the lines in flight at one time go to different destinations. Two things keep it there in the design:

* Each source's input queue in the top holds four beats. The top registers a queue credit when it pops a beat and the partition counts it at the next edge, so the credit loop is four cycles and a source that is not stalled sends a beat every cycle.
* Each destination buffer drains one line every four cycles at egress, which is the most the crossbar can deliver to it.

The sustained workload therefore rotates destinations. In phase ``p`` source ``s`` sends blocks of 16 lines to slice ``(s + p) mod 8``, so every phase is a permutation and no two sources ask for one destination.

When destinations are hashed at random, a source whose head line waits for a busy destination holds back the lines behind it, even those for idle destinations. This is the head-of-line limit of an input-queued switch with one queue per input. With eight ports and uniform destinations such a switch saturates near 0.6 of line rate, about 86 to 89 GB/s here. Removing the limit would need a queue per destination at every source, which the partition's memory plan has no room for. We accept the limit, and the bench measures the hashed case as its own figure.

Latency pipeline
----------------

A beat registered at ingress is written into the destination's data macro six cycles later when nothing contends:

.. list-table::
   :header-rows: 1

   * - edge
     - where
     - what is registered
   * - 0
     - source partition, slice edge
     - ingress register, on the edge where valid and ready are both high
   * - 1
     - source partition
     - syndrome, correction and header decode
   * - 2
     - source partition, spine edge
     - ``xbar_out`` output register
   * - 3
     - top, crossbar
     - head of the source's input queue
   * - 4
     - top, crossbar
     - arbitration on beat 0 (or the held grant) and the 8:1 data select, into the destination's output register
   * - 5
     - destination partition, spine edge
     - ``xbar_in`` input register
   * - 6
     - destination partition
     - data macro write at address {slot, beat} and check-bit macro write under mask

Six cycles are used of the seven allowed, so the pipeline has one cycle (888 ps) of slack. ``make latency`` measured six cycles for every one of the 64 pairs (doc/latency.rst). Waiting for a busy destination or a credit adds cycles in the source's input queue, which the limit does not cover.

Arbitration and data select for one destination finish in the cycle between edges 3 and 4. A source asks only for the destination of its head line, so the eight arbiters are independent of one another.

Every pair has the same depth, and that includes ``s = d``. A line for the partition's own slice leaves on ``xbar_out`` and comes back on ``xbar_in`` through the crossbar like any other. A short path inside the partition would save three cycles for one pair in eight, but it would give the line buffer a second writer and take part of the destination's arbitration out of the crossbar. Since the eight partitions are one design, their spine pins sit at the same place on each, and the pairs differ only in the length of the two spine hops (edges 2 to 3 and 4 to 5). Both are single register-to-register stages, because every partition port is registered next to its pin. No pair gets a relay stage, so the depth is six for all 64.

The longest hops belong to partitions 0, 3, 4 and 7, whose pin rows are centered 194 um east or west of the die center in the built floorplan. That is about 246 um of Manhattan wire to the crossbar (194 um along the spine and 52 um across it). The keep-out does not make the hops of partitions 3 and 7 longer, since a path through a gap is still monotone, but it packs their wires into the gaps. On M6 the kit's wire figures (about 12 ohm and 0.18 fF a micron) give 2.9 kohm and 44 fF for 246 um, an RC product of about 130 ps. With repeaters a hop takes well under half the cycle. The placed top met the clock at the slow corner with ideal clocks (run 003 of the top, +21.8 ps after detailed placement), so no pair needed a relay stage.

Units
-----

Partition, with ``OPEN_COPIES`` = 16:

.. list-table::
   :header-rows: 1

   * - unit
     - function
     - size
   * - ingress
     - slice port, beat-index framing, SEC-DED check and correction, header capture, protocol checks, ``xbar_out`` register, input-queue credits
     - three 161-bit pipeline registers, a 48-bit header register, a credit count of 0 to 4
   * - line buffer
     - data, check bits and headers of 64 lines
     - four ``fakeregfile_128x64`` for data (two wide and two deep, 256 words of 128 bits at address {slot, beat}), one ``fakeregfile_64x64`` for check bits (one 16-bit lane a beat, under mask), one ``fakeregfile_64x64`` for headers
   * - slot allocator
     - free map, next free slot chosen ahead of beat 0
     - 64 bits and a 6-bit slot register
   * - scoreboard
     - per slot a tag of copy, sequence and source, per copy the next sequence to release, and a round-robin pick among the ready slots
     - 64 tags of 18 bits (valid, copy 5, sequence 9, source 3), 16 next-sequence registers of 10 bits
   * - egress
     - macro reads, skid buffer for ``slice_out_ready``, retire message after the last beat
     - a skid buffer sized to the macros' read latency
   * - registers
     - the partition's counters and scratch register
     - a scratch register, nine 32-bit counts and a constant ID
   * - ring node
     - byte-wide ring stage on ``ring_clk`` and the handshake into the core domain
     - two byte stages, a 32-bit hold register, request and acknowledge synchronizers

Top:

.. list-table::
   :header-rows: 1

   * - unit
     - function
     - size
   * - crossbar
     - eight input queues, eight round-robin arbiters that hold the grant for four beats, eight 8:1 selects and output registers
     - 8 x 4 x 159 bits of queue, 8 x 160 bits of output register, 8-bit pointers
   * - credit pools
     - one counter per source and destination, taken at the grant of beat 0 and returned by a retire
     - 64 counters of 0 to 8
   * - completion tracker
     - per copy an open flag, line total, retired count and failed flag, up to eight retires a cycle, the clear and then ``hub_done``
     - 16 entries of 27 bits and an eight-input add per copy
   * - reset control
     - one synchronizer per clock domain and a reset pipeline of the same depth to every partition and to the top's own logic
     - two synchronizers and the pipeline registers
   * - registers
     - the top's counters, open mask and scratch register
     - a scratch register, four 32-bit counts, the 16-bit open mask and a constant ID
   * - ring node
     - the ring's first node, hop 0
     - as in the partition

The macros hold the bulk of the data. The data buffer is 64 slots x 4 beats x 128 bits (32 kbit), the check-bit macro 64 slots x 64 bits and the header macro 64 slots x 64 bits. A header word holds the 48 header bits, the source slice, the line's flags and the parity bit.

The retire message carries the slot's source and copy, so the top holds no state per line.

The next-sequence registers are 10 bits wide although sequences have 9. After the 512th line of a copy has left a slice the register holds 512, so every later line of that copy is stale and none can match a wrapped value of 0.

``OPEN_COPIES`` moves the partition's size the most. Each cycle every slot compares its sequence with the next sequence of its own copy, so each slot selects one of ``OPEN_COPIES`` registers. Each open copy adds a 10-bit register and 64 more inputs to those 10-bit selects in the scoreboard, and a 27-bit entry in the top. The port widths do not change with it.

The scoreboard registers its ready bits and its picked slot. A slot therefore becomes ready one cycle after its copy's next sequence reaches it, and the slot released in one cycle is left out of the next cycle's pick. Egress takes four cycles a line, so neither costs throughput. The loop from the next-sequence registers through the compares, the pick and the release back to those registers carries no timing exception, and the flow times it like any other path. Its ``ready`` compare was among the latest routed paths of run 004, at +11.5 ps.

The pick's masks only save a wasted pick. What keeps a slot from leaving twice is the release's own check: the candidate is released only if its slot still waits and no clear of its copy arrives in that cycle. A tag write is compared with the next sequences and the waiting tags as they stood at the start of the cycle, and with a clear of the same cycle, so a tag equal to the line released in that cycle is a duplicate and a tag written in its copy's clear cycle is dropped. The partition sends one retire a cycle, lowest slot first, and a dropped or filled line keeps its slot and its credit until its retire is sent. The scoreboard model checks these rules (doc/models.rst, Decisions).

The first synthesis at ``OPEN_COPIES`` = 16 gave 21,087 cells for the partition (3,486 flops, 2,944.5 um² of standard cells) and 28,187 for the top (7,572 flops), against planned estimates of 21,000 and 18,000. The top's excess is mostly the inverter behind nearly every flop, because the kit's scan-capable flops give only an inverted output. Synthesis of the partition at the ends of the accepted range gave 17,531 cells at 8 open copies and 21,940 at 20. These figures are from runs/synthesis.rst (runs S1, S2, S5 and S6). In run 011 the partition's sign-off counted the same 21,087 synthesized cells.

Register polarity
~~~~~~~~~~~~~~~~~

The kit's flops with a scan twin give only an inverted output, and synthesis keeps every register of the RTL at the polarity that the RTL gives it, so that sign-off can pair registers by name. A register whose true value is read then needs an inverter behind it. The registers below hold the complement of the value they carry, written with the suffix ``_n``. The flop's output then gives the true value to the pins, macros and next registers that read it. Every port keeps its polarity, and so does every module port: the complement stays inside the module that holds it.

.. list-table::
   :header-rows: 1

   * - unit
     - registers
     - value in reset
     - read by
   * - crossbar input queue
     - ``entry_0_n``, ``entry_2_n``
     - none (no reset)
     - entries 1 and 3 hold the true value, so each shift between entries inverts once
   * - crossbar outputs
     - ``valid_q_n``, ``source_q_n``, ``data_q_n``, ``queue_credit_n``
     - all ones for ``valid_q_n`` and ``queue_credit_n``
     - the partitions' ``xbar_in`` and ``xbar_out_credit`` pins
   * - completion tracker, each copy
     - ``retired_n``, ``count_n``
     - all ones
     - the line-count adder and the compare with the total
   * - partition ingress
     - ``xbar_out_dest_n``, ``xbar_out_data_n``
     - all ones
     - the ``xbar_out`` pins
   * - partition egress
     - ``out_beat_n``, ``out_header_n``, ``out_check_n``, ``out_data_n``
     - all ones
     - the ``slice_out`` pins
   * - partition line buffer
     - ``in_beat_n``
     - all ones
     - the macros' write data and the header pieces

The queue's selects are written as AND-OR terms, because synthesis built the choice form on the true values and inverted twice. The hold selects and counters that read their own register keep an inverter whatever the polarity, so the completion tracker's line totals are clock-gated instead of held by a select.

On the synthesized netlists the inverters behind flops fell from 6,665 to 898 at the top and from 1,771 to 1,142 in the partition (run record "Register polarity against the inverters behind the flops"). The top's remaining inverters are mostly in the hold selects and counters of the credit pools, arbiters, ring node and registers.

Ordering and deadlock
---------------------

The lines of one copy for one slice can come from several sources. The scoreboard holds a line until its sequence is the next one of its copy at that slice. Credits are given out statically, so a source whose share of ``d`` is full of waiting lines stalls all of its traffic, whatever their destinations. The forwarder can make progress only if the slices and the hub keep this order:

* The hub numbers each copy's lines for one destination from 0 in the order it issues them.
* Each source slice presents lines in the order it received them.

Under that rule we take the oldest line, in the hub's issue order, that has not yet been filled. Every line ahead of it at its source was issued earlier, so each has been filled and has returned its credit. Every line before it in its copy at its destination was issued earlier too and has been filled. The oldest line therefore finds a credit, wins its destination's round robin after at most seven other lines, is written into a free slot and is released as soon as egress is free. By induction every line is filled, so the forwarder cannot deadlock.

The argument needs one more thing of the slices. A slice must accept every offered fill within a bounded time, even while its own ingress port is held off indefinitely. Suppose instead that slices ``d`` and ``e`` each take a fill only after presenting their next copy read. The head line at ``d`` waits for a credit for ``e``, whose share is held by lines waiting at ``e``'s egress. Slice ``e`` takes no fill because its own head line waits for a credit for ``d``, held by lines waiting at ``d``'s egress, and neither side can move. One slice that copies to itself deadlocks alone in the same way. The interface note states the rule (section Rules for the slices and the hub), and the bench's slice models accept fills independently of their ingress.

A slice or hub that breaks the ordering rule can stall the forwarder. A missing sequence stalls its copy at that slice, and with it every source whose share of that slice fills up, until a core reset. The ring's ``STALL_CYCLES`` register shows how long the destination has released nothing while a line is held.

A slice that pauses in the middle of a line keeps its destination's grant for that time, since a line holds its destination from beat 0 to beat 3. Other sources for that destination wait.

The protocol is model-checked with two Murphi models, which follow the design as built. The message model has two slices, each a source and a destination, two copy IDs and one line credit per source and destination, and it may present one line a second time. The scoreboard model steps one partition's scoreboard cycle by cycle with three slots, its tables, and only the stalls and bypasses stated here. ``make model`` runs both, and doc/models.rst gives every run and its figures. The models showed the following:

* With the ordering rule, the fill rule and the rule that a slice presents each line once, the message model finds no deadlock, no lost or doubled credit, no line filled out of order, twice or into the wrong copy, and exactly one ``hub_done`` for each open (run ``messages``, 3,901,832 states).
* Each rule is needed. Without the ordering rule, a slice that presents a copy's sequence 1 ahead of sequence 0 deadlocks the forwarder (``messages_order_rule_off``). Without the fill rule, one slice that copies to itself deadlocks, and so do two slices that copy to each other (``messages_fill_rule_off``, ``messages_fill_rule_off_mutual``).
* A repeated line that reaches its destination while its copy is open is dropped, and its credit comes back. A repeat still in flight when its copy completes is filled after the clear, for a copy that is no longer open (``messages_late_repeat``). A repeat from another slice can overtake its original, which then becomes the late line (``messages_late_original``). The interface therefore requires each line to be presented once, and a repeat of either kind breaks that rule (design review R19).
* The scoreboard passes with its tables as built (``scoreboard``, ``scoreboard_three_copies``). Its failing runs show that a next sequence no wider than the sequence, a release that does not check its slot, and a tag kept when it is written in its copy's clear cycle each break order or data.

The models leave out beats, the design's sizes, SEC-DED, header parity, resets and the ring.

Errors
------

A single-bit error in a beat is corrected at the source and counted in ``CORRECTED``. A double-bit error is passed on and counted in ``UNCORRECTABLE``. A beat with an unexpected index, and a line with a copy ID of ``OPEN_COPIES`` or more, are counted in ``PROTOCOL_ERRORS``, and the bad line is discarded whole at ingress.

Stale and duplicate lines are dropped when their last beat is written, and a clear drops every line of its copy that egress has not taken (egress holds up to four lines, the one being filled among them). The outcomes of opens with a bad or open copy ID, of lines filled before their open, and of a line total of zero (which cannot be expressed) are given in the interface note, section Copy opens and completion.

A header word that fails its parity check when it is read for egress has the following outcome:

* The fill is not sent.
* The copy's next sequence at that slice advances, as for a released line.
* The retire message returns the credit to the line's source, sets ``retire_error`` and counts the line for its copy.
* The line is counted in ``PARITY_ERRORS``.
* When the copy completes it is reported with ``hub_done_error`` set and counted in ``FAILED_COPIES``.

The copy, sequence and source of each waiting line are kept in the scoreboard's flops beside its tag, so a damaged header word can change only its own line's fill. We check this over the four states of a buffer slot:

* Free. The header macro word is not read, and nothing depends on it.
* Being written. The word is written once the fourth beat lands, and nothing reads it in this state.
* Waiting. The pick uses only the tag in flops.
* Being read for egress. The parity decides between the fill and the suppressed fill. The copy that advances, the source that gets the credit and the copy that is counted all come from flops, so both outcomes end in the free state with the slot's credit returned.

A damaged word with an even number of flipped bits passes the parity check and is filled with a wrong header. The slice's own checks are the only protection against that case.

The header word can be damaged only inside the partition, so no port can reach this outcome. The main testbench sees only the ports and injects no parity error. A directed bench of its own (``make sim-parity``) damages one read word of partition 4's header macro in a copy bit, a source bit and the parity bit, and checks this outcome at the ports and the ring registers (design review R18).

Counter ends
~~~~~~~~~~~~

From release 1.3.1 the error and stall counters stop at 0xFFFF_FFFF instead of wrapping. A wrapping error count reads 0 again after 2^32 errors and then looks clean. ``STALL_CYCLES`` wraps after 2^32 cycles, which is 3.8 s at 1.125 GHz, so software that polls every few seconds could read a long stall as a short one.

.. list-table::
   :header-rows: 1

   * - level
     - stop at 0xFFFF_FFFF
     - wrap
   * - partition
     - ``CORRECTED``, ``UNCORRECTABLE``, ``DROPPED``, ``PROTOCOL_ERRORS``, ``PARITY_ERRORS``, ``STALL_CYCLES``
     - ``LINES_IN``, ``LINES_OUT``
   * - top
     - ``OPEN_ERRORS``, ``FAILED_COPIES``
     - ``COPIES_OPENED``, ``COPIES_DONE``

The line and copy counters keep wrapping, because software reads them as the difference of two reads, which a wrap leaves correct.

``CORRECTED``, ``UNCORRECTABLE`` and ``PROTOCOL_ERRORS`` take a two-bit addend, so their adder can be asked for up to three in one cycle. The addend is cut to the room left, and the count stops exactly at 0xFFFF_FFFF and never passes it. The ports make at most two such events in a cycle: the two code words of one beat, or an unexpected index on beat 0 of a line whose copy ID is bad. A core reset clears every counter as before, and ``STALL_CYCLES`` also returns to 0 at the next release or when no line is held.

Resets
------

Each clock domain has its own reset, ``rst_n`` for the core and ``ring_rst_n`` for the ring. Both are asserted together at power-up. Each is synchronized to its clock in the top, with a synchronous release, and then passes through a reset pipeline of the same depth to every partition and to the top's own logic, so all levels enter and leave reset in the same cycle. No port accepts a transfer while the logic behind it is in reset.

A core reset alone has these effects:

* Every line in the forwarder is dropped and every credit returns to its pool.
* Every open copy is forgotten without a ``hub_done``, and the hub must treat it as failed.
* The core registers are cleared.
* Ingress discards beats until one with index 0 arrives, and egress starts every line at index 0.
* The ring keeps running. A ring access that meets the core reset before it is done reports status 3.

The slices and the hub must keep two rules around a core reset. At a core reset every slice discards its unsent lines of the copies that were open, before it presents another beat, and the hub opens no copy until every slice has done so. Otherwise leftover lines of a failed copy would be taken as lines of the next copy with that ID. A slice that holds a partial fill drops it when a beat with index 0 arrives.

A slice reset while copies are open must come with a core reset of the forwarder. A slice stopped in the middle of a line leaves a partial line in the crossbar, and the crossbar buses carry no beat index or abort that could end it.

A ring reset alone resets the ring nodes and their ring-side handshakes. Traffic and the core registers are untouched. The core side of each node's handshake (its acknowledge, hold register and status) lies outside the core reset, and after a ring reset a node starts no access until the synchronized acknowledge is low. A node that leaves reset in the middle of a frame drops the rest of that frame. Every ring access therefore ends with the right outcome or with status 3, never with a wrong value and good status.

Modes
-----

The forwarder has two modes, ``func`` and ``shift``. In ``func``, ``clk`` and ``ring_clk`` run at 888 ps and 4.0 ns. In ``shift`` both clock pins carry the 10 ns shift clock, ``scan_en`` is high and ``scan_mode`` bypasses the reset synchronizers, so the reset ports act directly on the flops. Every flop is a scan flop.

Most flops have a synchronous reset. These have none, and each is safe for the reason given:

* The two-stage reset synchronizers, the reset pipeline's stages in the top, and each partition's register of its two reset pins. They carry the reset itself.
* The ring node's input register and its flag for a frame joined part-way. They keep sampling through a ring reset, so that a frame already running at the release is recognised and dropped.
* The ring node's request fields (write flag, address and data) and its fetched outcome (status and data). The core side can still be reading them when a ring reset drops the request, and they are read only under the request or the outcome flag, which reset.
* The core side of each node's handshake (its issue and acknowledge flops, status and data) and the request and acknowledge synchronizers. They stay outside the core reset on purpose (section Resets), and the acknowledge returns low by itself once the request is low.
* Data registers that are read only under a valid bit that resets: the ring node's output byte, the crossbar's input-queue entries and output data and source, the retire fields registered in the top, and the completion tracker's line total of an open, which is used only in the cycle after the open is taken.

The four-state runs of doc/checks.rst start every register unknown. In run 011 they found every listed control output known after reset, on the top's RTL and on the partition's RTL and synthesized netlist. Sign-off's gate-level check, which runs the bench on the synthesized and final netlists from three random starts and from all ones, passed at both levels in run 011.

Shifting overwrites every flop, including the handshake state between the two domains. After ``shift`` both resets are therefore required before functional traffic. The scan chains are listed in the integration notes, section Scan.

Clocking
--------

``clk`` and ``ring_clk`` enter the top on its west edge and reach every partition as pins. There is no divided or generated clock. Every macro takes its read and write clocks from ``clk``, each through a clock gate of its own.

Signals cross between the domains only in the ring nodes and the reset control:

* Each reset has a two-stage synchronizer on its own clock.
* Each ring node crosses a four-phase request and acknowledge, each through a two-stage synchronizer. Address, data and status sit in hold registers that do not change while the handshake holds them, so they cross without synchronizers.

Synchronizers, clock gates and macros each sit behind a wrapper. Clock gates use one wrapper around the kit's integrated clock-gating cell, with its test enable on ``scan_en``. Pipeline and queue registers are gated by their valid or write enable. Each copy's line total in the completion tracker has a gate of its own, open at the copy's open and in reset. Each register file's read clock is gated by its read enable and its write clock by its write enable, since the macro's clock pins draw their energy at every edge, whatever the enables (doc/budgets.rst, section Power by part). A gated read keeps the last read word, as the macro does with its read enable low, so the gates change no value at the wrapper's ports.

Hold on the hops from the crossbar into the partitions depends on the top's clock tree. The partition's own tree adds its insertion delay after the partition's clock pin, so the capturing ``xbar_in`` register is clocked later than the top's launching register by that delay, unless the top's tree reaches the partition pins early by the same amount. The top's tree therefore hangs the partitions' clock pins on branches of their own, balanced against the insertion delay of the partition's timing view to within 10 ps (flow/xcf_top.mk, section Clock tree).

Floorplan
---------

The plan's outline of 108 x 72 um was redone from the first synthesis at 53% utilization. The figures below are those of the built floorplan.

Partition
~~~~~~~~~

The core holds the synthesized cells (2,944.5 um²), their growth when the flops become scan flops (254.1 um²), about 40 um² of taps and the six macros (1,591.7 um² from their LEF), 4,830 um² in all. At 53% and 1.5:1 that is 116.9 x 77.95 um. Rounded up to 2,167 sites by 289 rows, the core is 117.018 x 78.030 um (9,130.9 um²), and the die adds 1.08 um all round for the pin escapes, 119.178 x 80.190 um. The floorplan measured 52.9% at the start (run 003).

* The slice pins lie on the north edge, ``slice_out`` over the data macros and ``slice_in`` west of it. The spine pins are centered on the south edge in bus order, on every second M5 track, with the clock pin at the center.
* The four data macros stand in two columns of two, back to back, as far east as the channel shared with the side column allows (x = 70.92 and 79.34 um). Lane 0 faces west and lane 1 east. The check-bit and header macros stand flush with the east core edge and face west. In each column the lower macro is flipped, so both read ports meet at the column's middle.
* The west of the core, about 70 um wide, holds the scoreboard and the ingress logic. With the data pair further west, on the line between ``xbar_in_data[63]`` and ``[64]`` (run 003), the scoreboard was split across the macros and global routing failed by 329 ps, so run 004 moved the pair east.
* Every pin edge faces standard cells across at least 22 um (floorplan check of run 004), against the 10 um that about five hold buffers an input need.
* Two stacked data macros take 67.3 um of the 78.03 um core height, with their gap.
* Signals are routed on M2 to M6. The supply pins are on M6.

The slice edge carries 323 pins (163 ingress, 160 egress) and the spine edge 370, counted in the table below, 693 signal pins in all.

.. list-table::
   :header-rows: 1

   * - spine port group
     - wires
   * - ``xbar_out`` (valid, dest, data, credit)
     - 161
   * - ``xbar_in`` (valid, source, data)
     - 160
   * - retire (valid, source, copy, drop, error)
     - 11
   * - clear (valid, copy)
     - 6
   * - ring in and out
     - 18
   * - scan (enable, mode, four chains in and out)
     - 10
   * - resets
     - 2
   * - clocks
     - 2
   * - total
     - 370

Top
~~~

The die is 506.736 x 272.700 um (run 003 of the top). The width is four partitions and three channels, 4 x 119.178 + 3 x 10 um, rounded up to whole sites. The height is two partitions, the spine and two strips, 2 x 80.190 + 104 + 2 x 4 um, rounded up to whole rows.

.. list-table::
   :header-rows: 1

   * - instance
     - origin (x, y) in um
     - orientation
   * - ``u_partition_0``
     - 0, 188.460
     - R0
   * - ``u_partition_1``
     - 129.216, 188.460
     - R0
   * - ``u_partition_2``
     - 258.384, 188.460
     - R0
   * - ``u_partition_3``
     - 387.552, 188.460
     - R0
   * - ``u_partition_4``
     - 0, 4.050
     - MX
   * - ``u_partition_5``
     - 129.216, 4.050
     - MX
   * - ``u_partition_6``
     - 258.384, 4.050
     - MX
   * - ``u_partition_7``
     - 387.552, 4.050
     - MX

* The upper row faces north and the lower row is mirrored, so every slice port lies on the partition's outer edge facing its slice, and the spine pins of both rows face the spine in the same bit order.
* A 4.05 um strip of top rows lies between each partition's outer edge and the die edge. It holds the top's buffers for the slice ports, 323 a partition and 2,584 in all, because sign-off wants a buffer at every top port. The slice pins reach 0.3 um into the die on M5, where the via stacks of the outermost rail would touch them, so the rows start two rows in from the north and south edges and each strip keeps 3.24 um of rows (run 004 of the top).
* The channels between neighbours in a row are 10.038 and 9.990 um wide, under the limit of 12 um. No bus runs along them, since every partition signal port faces the spine or the die edge.
* The spine is 104.220 um high (y = 84.240 to 188.460 um). It holds the top's logic, and the hub and ring ports enter at its west end. Its height is set by the wires in the gaps beside the keep-out, not by the top's cells.
* Signals in the top are routed on M2 to M7.

The TSV keep-out is 50 x 50 um, the stacking team's 40 um field and the 5 um ring of via drivers and pre-bond test circuits around it. It lies from (319.580, 111.350) to (369.580, 161.350) um, centered vertically in the spine, with its center at 68.0% of the die width. No cells and no wires on M1 to M9 may lie in it, and the power grid ends around it. The gaps above and below it are 27.110 um.

The crossbar sits near the die center (x = 253.4 um), west of the keep-out. Free timing-driven placement puts it there (run 002), and the floorplan check holds the mean position of its registers within 40 um of the die center. Partition 2's spine pins are centered at x = 318 um, at the keep-out's west edge, so about the east half of its pins lie over the keep-out. The wires of partition 3 and of the east half of partition 2 therefore run west through the gap above the keep-out, and those of partition 7 and of the east half of partition 6 through the gap below it.

Tracks in a 27.110 um gap on the horizontal layers, at the pitches of the kit's technology LEF, as the top's global route report counts them (run 003 of the top):

.. list-table::
   :header-rows: 1

   * - layer
     - pitch
     - tracks
   * - M2
     - 36 nm
     - 753
   * - M4
     - 48 nm
     - 564
   * - M6
     - 64 nm
     - 423
   * - total
     -
     - 1,740

The router lays its M2 tracks seven to a 0.27 um row, around the rails, so M2 holds somewhat fewer tracks than its pitch gives. At half use the gap has about 870 tracks. It carries the 370 wires of partition 3 and half of partition 2's, 555 wires, about two thirds of the tracks at half use. At half use those wires need about 17 um of gap, so the 27 um gap keeps a third in hand for repeaters and for the turns toward the crossbar. In the global route of run 004 of the top, 364 nets passed above the keep-out and 387 below it, against 1,740 tracks each, and no gcell edge was over its full capacity.

Power grid and IR drop
----------------------

The partition's grid uses M1 to M6. Follow-pin rails on M1 and M2 feed the rows, stripes on M5 and M6 run over the whole partition, and the macros' own M4 straps join the M5 stripes. The supply pins are the M6 stripes.

The top's grid uses M7 straps over the partitions, which cross the partitions' M6 supply pins, and a grid on M8 and M9 over the whole die. In the spine and the strips the top has its own rails and stripes down to M1. Every layer of the grid ends at the keep-out's edge. The sources are micro-bumps on a 30 um pitch for each rail, in columns that the chiplet's bump plan must provide. A partition's current enters the top along its centre line, so the bump columns are placed from the partitions' centres, with a column of each rail 7.5 um either side of each centre. Each column is two 4 um M9 straps, joined under every bump. The built grid has 131 bumps of each rail (run 010), and the integration note gives the bump requirement.

A cell in a partition sees the top's drop from a bump to the partition's M6 pins, plus the partition's own drop from those pins to its rails. The two drops add, so the 2% of each rail is split between the levels:

.. list-table::
   :header-rows: 1

   * - level
     - share
     - at 0.63 V
   * - partition
     - 0.5%
     - 3.15 mV
   * - top
     - 1.5%
     - 9.45 mV
   * - total
     - 2.0%
     - 12.6 mV

The partition's share is small because the top's M7 straps land on its M6 stripes across its whole area, so its current flows only a few microns sideways before it reaches the top's grid. The top's current spreads sideways on M8 and M9 from each bump over half a bump pitch.

The bump pitch follows from the top's share. Each bump feeds an area of one pitch squared, so at a fixed power density its current grows with the pitch squared, while the sideways resistance it sees changes little. The drop in the top therefore grows roughly with the pitch squared. The design review's estimate for bumps on a 50 um pitch was about 2.2% for the top, above its 1.5%. The pitch for 1.5% is 50 x sqrt(1.5 / 2.2) = 41 um. On a 30 um pitch the estimate falls to 2.2 x (30 / 50)² = 0.8%, which leaves about half of the top's share for the missing bumps and grid around the keep-out and for the M7 straps and vias down to the partitions.

The macros draw 4 x 3 + 2 x 2 = 16 mW in each partition at full load, 128 mW in all, which is about 200 mA at 0.63 V. The logic's power comes from the workload's activity. In run 011 the partition's sign-off drop was 0.42% on each rail against its 0.5%, and the top's 1.30% on VDD and 1.34% on VSS against its 1.5%. Both levels add to 1.73% and 1.76% against 2% (``make check-ir-sum``, run 011). The top first read these figures at 8418a53 (run 010). They are estimates, because the macros' power is only what their views and the figures above state.

Spare cells
-----------

Once the base layers of a level are made, a late fix can change only metal and vias. Both levels therefore carry spare cells in their standard-cell area, so that a fix can take its gates from cells already in the base. The spares are laid out on general grounds, before and without regard to any particular change.

Every spare belongs to a group, and every group at both levels holds the same mix. A group is one row of 25 cells, 7.58 um long and 2.05 um² in area:

.. list-table::
   :header-rows: 1

   * - cell
     - count
     - reason
   * - ``INVx1``
     - 2
     - one inversion, or an inverter pair as a small delay or a repeater
   * - ``INVx4``
     - 1
     - an inverter that can drive a longer net or several loads
   * - ``BUFx2``, ``BUFx4``
     - 1 each
     - repeaters of two drives for a net that a fix makes longer
   * - ``HB1xp67``, ``HB4xp67``
     - 1 each
     - the kit's delay cells, for a hold path that a fix makes shorter
   * - ``NAND2xp5``, ``NOR2xp33``
     - 2 each
     - the gates that most fixes need, such as an added enable or qualifier
   * - ``NAND3xp33``, ``NAND4xp25``, ``NOR3xp33``, ``NOR4xp25``
     - 1 each
     - wider decodes and compares, such as a test for all ones
   * - ``AOI21xp5``, ``AOI22xp5``, ``OAI21xp5``, ``OAI22xp5``
     - 1 each
     - and-or terms in one stage
   * - ``AO22x1``
     - 1
     - the 2:1 mux, with one of the group's inverters on the select, since the kit has no mux cell
   * - ``XOR2xp5``
     - 1
     - a compare or a parity term
   * - ``DFFHQNx1``
     - 1
     - a flop, for a fix that needs a held state or a pipeline stage
   * - ``TIEHIx1``, ``TIELOx1``
     - 1 each
     - a constant of either value for a pin that a fix ties off
   * - ``TIELOx1``
     - 1
     - the group's own tie, which holds every spare input of the group low

All cells are RVT, which leaks least of the flavors that the design uses, because spares spend their life idle. Every input of a spare, the flop's clock included, is on its group's tie-low net, and no output is connected, so that no spare switches or floats.

The spare flops sit on no scan chain. Their clock is tied, so they could not shift, and a chain through them would need their clock from the tree, where they would switch at every edge. A fix that uses a spare flop connects its clock to a leaf of the tree. That flop is then not scanned, and the fix must say so.

Grid
~~~~

Every row site lies within 25 um of a group, so that a spare joined to any logic adds a short wire, of the order of a local net. The rows that touch in y form a band. The partition's core is one band, and the top has three (the spine and the two port strips). Each band is divided into equal cells of at most 20 x 20 um in the partition and 36 x 34.7 um in the top, and a group is placed at the free place nearest each cell's centre, no more than 10 um from it. The top's grid is set by the reach, since the far corner of a 36 x 34.7 um cell lies about 21 um from a group at its centre. The partition's is denser than its reach needs, because its spares must come to at least 1% of its cell area, and they serve each of its eight placements.

.. list-table::
   :header-rows: 1

   * - level
     - groups
     - spare cells
     - area
     - share of cell area
     - farthest row site
   * - partition
     - 24
     - 600
     - 49.7 um²
     - 1.4%
     - 14.1 um
   * - top
     - 74
     - 1,850
     - 153.2 um²
     - 2.4%
     - 21.6 um

The figures come from the spare stage and the final reports of run 030. The share is the spares' area against the area of the level's other routed cells. At the top one grid point falls inside the TSV keep-out and takes no group, and the groups around the keep-out still reach every row site beside it.

Spare stage
~~~~~~~~~~~

The spares are inserted by a stage of their own after global placement and before detailed placement (``3_2_spare_cells`` in the partition, ``3_1_spare_cells`` in the top). Each spare is named ``spare_G_CELL_N`` after its group G, and each tie net ``spare_G_tie_lo``. Both are placed FIXED and marked so that no repair buffers, sizes or removes them, and detailed placement moves the logic around them. The stage fails when a row site lies farther than 25 um from every group. ``make cell-kind-report`` counts the spares as a kind of their own, by cell and area, and fails when a spare of the spare stage's DEF was moved, resized, removed or connected to logic in the final database.


What the mix did not carry
~~~~~~~~~~~~~~~~~~~~~~~~~~

The first change that came after the base layers, release 1.3.1's counters that stop at all ones (section Counter ends), could not be made with these spares (runs/034_release_1_3_1_metal_attempts.rst). A counter needs a 32-input test for all ones, and either a gate at the head of its carry chain or an OR at each of its 32 D pins. The partition's six counters need 192 such ORs, where the mix has one AO22 a group, and six all-ones trees, where it has one NOR4 and one NOR3 a group. The counters' ripple chains also had only 25 to 35 ps of setup slack at SS, which any of these gates takes. The change was therefore made with new cells placed on free sites of the routed layouts, and the spares were left unused. A mix for such a change would add two-input ORs and wide NOR and NAND gates of stronger drive, and it would still need slack on the paths it joins (doc/design_review.rst, R51).

Memories
--------

The buffer uses the kit's two-port register files, ``fakeregfile_128x64`` (8.36 x 33.6 um) and ``fakeregfile_64x64`` (8.36 x 28.0 um), behind a wrapper. Their timing model is typical only (0.7 V, 25 C), so every path into or out of a macro at the slow and fast corners is an estimate. The kit's simulation model of these macros has other ports than their timing and layout views (one port and no mask), so the wrapper's simulation model follows the timing view's two ports and write mask.

Verification
------------

One self-checking top-level testbench, written from this document and the interface note, runs every case as ``+test=NAME``. A reference model of the forwarder comes before the RTL. The partition is tested where it stands, by the top's bench. The latency table for the 64 pairs comes from a run of the same bench with a monitor on the buffer writes (``make latency``, written to doc/latency.rst), since the sign-off bench sees only ports. The ``saturation`` case takes every saturating counter to its end by a deposit on its register, so it runs only in a bench built for it and outside sign-off (doc/verification.rst, section Release 1.3.1).

.. list-table::
   :header-rows: 1

   * - run
     - what it covers
   * - ``smoke``
     - one line for each of the 64 pairs
   * - ``random``
     - random traffic with single and double SEC-DED errors
   * - ``copies``
     - back-to-back copies, copy ID reuse, copies of 1 and 4,096 lines, exactly 512 lines to one slice from an unaligned start
   * - ``backpressure``
     - egress ready and ingress valid held off at random, then one slice's ingress held off while its fills go on, and one to five lines held at slices whose fills are held off, with ``WAITING`` and a growing ``STALL_CYCLES``
   * - ``protocol``
     - bad copy ID, stale and duplicate lines, a duplicate followed by completion and reuse of its ID, bad opens
   * - ``core_reset``
     - core reset in mid-traffic and in mid-line at ingress and egress, leftover lines of an open copy discarded, a slice stopped after beat 0, 1 or 2, an access in the first cycle after the reset
   * - ``ring_reset``
     - ring reset in mid-traffic, ring resets of 16 cycles started around the acknowledge, an access in the first cycle after each
   * - ``reset_sweep``
     - core reset start swept over every core cycle of a ring read
   * - ``ring_access``
     - reads and writes of every node, back to back and during traffic
   * - ``hashed``
     - random destinations, ``FIGURE hashed_throughput_gbps``
   * - ``deep``
     - every slice's 64 line slots filled by all eight sources with lines of all sixteen copies while its fills are held off, repeats of waiting lines, a line waiting for a credit in the input queue, and the register counts at 56 and 64 lines held
   * - ``workload``
     - the rotating workload, ``FIGURE throughput_gbps`` with a goal of 144.0, and the activity for power

The design review (doc/design_review.rst) maps each finding to its run.

Figures
-------

Each figure names the run that made it. Run 011 is ``make signoff`` from a clean checkout of 7c04694, in which both levels ended SIGNOFF PASS with the twelve bench runs, and flat timing and the project's checks passed (runs/011_signoff_clean_checkout.rst).

.. list-table::
   :header-rows: 1

   * - figure
     - goal
     - result
     - run
   * - ``throughput_gbps``
     - 144.0 GB/s
     - 144.14 GB/s
     - bench ``workload``, run 011
   * - ``hashed_throughput_gbps``
     - reported, near 0.6 of 144 GB/s
     - 88.35 GB/s (61.3%)
     - bench ``hashed``, run 011
   * - ingress to write latency, 64 pairs
     - 7 cycles or fewer
     - 6 cycles for every pair
     - ``make latency`` on the RTL and bench of 0e1d6cf (doc/latency.rst)
   * - partition setup / hold slack
     - 0 or more
     - +11.4 ps (``func``, SS) / +10.2 ps (FF)
     - run 011
   * - top setup / hold slack, against the partition's views
     - 0 or more
     - +31.0 ps (SS) / +3.4 ps (``shift``, FF)
     - run 011
   * - flat setup / hold across both levels
     - 0 or more
     - +11.5 ps (SS) / +4.8 ps (FF)
     - ``make flat-timing``, run 011
   * - static IR drop, partition / top / both added
     - 0.5% / 1.5% / 2%
     - 0.42% / 1.30% and 1.34% / 1.73% and 1.76%
     - run 011
   * - cells at ``OPEN_COPIES`` = 16, synthesized
     - about 21,000 and 18,000
     - 21,087 and 28,952
     - run 011 (first synthesis of the top: 28,187, run S2 in runs/synthesis.rst)
   * - partition start utilization
     - 53%
     - 52.9%
     - run 003
   * - SLVT share
     - 32% or less
     - 5.4% partition, 3.4% top
     - ``make check-slvt``, run 011

Estimates in this document are the cell areas of the outline, the hop delays, the bump estimate, the IR drop, which rests on stated macro power, and every figure that rests on the macros' typical-only timing model.
