Pontevedra-XCF interface
========================

This note gives what is seen at the ports and registers of ``xcf_top`` and ``xcf_partition``. A testbench or a model of a slice, the command hub or the ring host can be written from it alone. Time is counted in cycles of the named clock, and an edge is a rising edge of that clock.

Transfers
---------

Every valid/ready port moves one word on an edge at which both ``valid`` and ``ready`` are high. A sender that raises ``valid`` keeps it high, with its data unchanged, until that edge. A receiver may raise or drop ``ready`` at any time. The forwarder never makes its ``valid`` wait for ``ready``.

No port accepts a transfer while the logic behind it is in reset. The reset pins are synchronized inside the forwarder and reach every partition and the top's own logic in the same cycle. Take edge 0 as the first ``clk`` edge at which ``rst_n`` is sampled low. Transfers on edges 0 to 3 are taken normally, and whatever they carried is then lost with the reset. ``slice<k>_in_ready``, ``hub_open_ready``, ``slice<k>_out_valid`` and ``hub_done_valid`` fall on edge 3, so they are sampled low from edge 4 on, and the logic clears on edge 4. Take edge 0 as the first edge at which ``rst_n`` is sampled high again. The handshakes can rise on edge 4 at the earliest, so they are sampled low through edge 4, and a transfer offered in the first cycle after the release is taken on edge 5 at the earliest. ``ring_rst_n`` acts on ``ring_clk`` with the same depth. ``ring_out_valid`` is sampled low from ring edge 5. After the release, a frame whose first byte comes on ring edge 3 or later is handled, and an earlier one is dropped whole.

Top ports
---------

Port names of slice ``k`` (0 to 7) carry the prefix ``slice<k>_``, for example ``slice3_in_data``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 888 ps
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low, synchronized inside
   * - ``ring_clk``
     - in
     - 1
     -
     - ring clock, 4.0 ns, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, active low, synchronized inside
   * - ``slice<k>_in_valid``
     - in
     - 1
     - clk
     - ingress beat offered
   * - ``slice<k>_in_ready``
     - out
     - 1
     - clk
     - ingress beat can be taken
   * - ``slice<k>_in_data``
     - in
     - 128
     - clk
     - line data, beat ``b`` holds bytes ``16b`` to ``16b+15``
   * - ``slice<k>_in_check``
     - in
     - 16
     - clk
     - SEC-DED check bits: 7:0 for data 63:0, 15:8 for data 127:64
   * - ``slice<k>_in_header``
     - in
     - 12
     - clk
     - beat ``b`` carries line header bits ``12b+11`` to ``12b``
   * - ``slice<k>_in_beat``
     - in
     - 2
     - clk
     - beat index 0 to 3
   * - ``slice<k>_in_dest``
     - in
     - 3
     - clk
     - destination slice, held for the four beats of a line
   * - ``slice<k>_out_valid``
     - out
     - 1
     - clk
     - egress (fill) beat offered
   * - ``slice<k>_out_ready``
     - in
     - 1
     - clk
     - fill beat can be taken
   * - ``slice<k>_out_data``
     - out
     - 128
     - clk
     - as ``slice<k>_in_data``
   * - ``slice<k>_out_check``
     - out
     - 16
     - clk
     - as ``slice<k>_in_check``
   * - ``slice<k>_out_header``
     - out
     - 12
     - clk
     - as ``slice<k>_in_header``
   * - ``slice<k>_out_beat``
     - out
     - 2
     - clk
     - beat index 0 to 3
   * - ``hub_open_valid``
     - in
     - 1
     - clk
     - copy open offered
   * - ``hub_open_ready``
     - out
     - 1
     - clk
     - copy open can be taken
   * - ``hub_open_copy``
     - in
     - 5
     - clk
     - copy ID
   * - ``hub_open_lines``
     - in
     - 12
     - clk
     - number of lines of the copy minus one (1 to 4,096 lines)
   * - ``hub_done_valid``
     - out
     - 1
     - clk
     - copy completion offered
   * - ``hub_done_ready``
     - in
     - 1
     - clk
     - completion can be taken
   * - ``hub_done_copy``
     - out
     - 5
     - clk
     - copy ID
   * - ``hub_done_error``
     - out
     - 1
     - clk
     - at least one line of the copy had a header parity error and was not filled
   * - ``ring_in_data``, ``ring_in_valid``
     - in
     - 8, 1
     - ring_clk
     - ring bytes from the ring host
   * - ``ring_out_data``, ``ring_out_valid``
     - out
     - 8, 1
     - ring_clk
     - ring bytes back to the ring host
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, and the test enable of every clock gate
   * - ``scan_mode``
     - in
     - 1
     -
     - test mode: reset synchronizers are bypassed
   * - ``scan_in``, ``scan_out``
     - in, out
     - 9, 9
     -
     - scan chains 0 to 8, of which chain 8 holds the ring-domain flops

Line header
-----------

The 48-bit header is sent low piece first, 12 bits a beat, on the ingress and egress ports alike.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - note
   * - 4:0
     - copy ID
     - 0 to ``OPEN_COPIES``-1 (0 to 15)
   * - 13:5
     - sequence
     - per copy and destination slice, from 0, at most 511
   * - 47:14
     - line address
     - physical address bits 39:6 of the destination line, passed to the egress unchanged

SEC-DED code
------------

Each beat carries two (72,64) Hsiao code words: data 63:0 with check 7:0, and data 127:64 with check 15:8. For one word, data bit ``i`` has an 8-bit column ``H[i]``. Bits 0 to 55 take the 56 eight-bit values of weight three in increasing numeric order (``H[0]`` = 0x07, ``H[1]`` = 0x0B, ``H[2]`` = 0x0D, ...). Bits 56 to 63 take the first eight values of weight five in increasing numeric order (0x1F, 0x2F, 0x37, 0x3B, 0x3D, 0x3E, 0x4F, 0x57). Check bit ``j`` is the XOR of every data bit whose column has bit ``j`` set. Check bit ``j`` has the column ``1 << j``.

The syndrome is the received check XOR the check recomputed from the received data.

.. list-table::
   :header-rows: 1

   * - syndrome
     - action at the source partition
   * - zero
     - none
   * - equal to ``H[i]``
     - data bit ``i`` inverted and counted in ``CORRECTED``
   * - weight one
     - that check bit inverted and counted in ``CORRECTED``
   * - any other
     - beat passed on unchanged and counted in ``UNCORRECTABLE``

Counts are per code word, so one beat can add two.

Ingress
-------

A line is four beats with beat indices 0, 1, 2, 3 in that order. The destination is taken from beat 0 (``slice<k>_in_dest``). The partition counts beats itself. A beat whose index is not the one expected is counted in ``PROTOCOL_ERRORS`` and taken as the expected beat. After a core reset the partition discards beats until one with index 0 arrives, and counts nothing for them.

A line whose copy ID (header bits 4:0, in beat 0) is ``OPEN_COPIES`` or more is discarded whole at ingress, never leaves the partition, and is counted in ``PROTOCOL_ERRORS``. Its code words are not counted in ``CORRECTED`` or ``UNCORRECTABLE``.

A source sends beats to the crossbar in the order it takes them, so lines from one slice leave it in order. A line holds its destination in the crossbar from beat 0 to beat 3, including any cycles in which the slice pauses mid-line.

Egress and ordering
-------------------

Each destination slice receives the lines of one copy in sequence order, from 0 up, whatever the source slices. Lines of different copies are released in a free order. Beats of a line are filled with indices 0 to 3, without other lines in between. The header, data and check bits are those that left the source partition, after correction.

A line is dropped, never filled, and retired without being counted when:

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - sequence below the copy's next sequence at this slice (stale)
     - dropped when its last beat is written, counted in ``DROPPED``
   * - same copy and sequence as a line already waiting at this slice (duplicate)
     - the later line is dropped and counted in ``DROPPED``
   * - its copy is cleared before egress takes the line (egress holds up to four lines, the one being filled among them), or in the cycle its last beat is written
     - dropped and counted in ``DROPPED``

A line whose header word fails its parity check when read for egress is not filled. It is retired as counted and marks its copy as failed, so the copy completes and ``hub_done_error`` is set. It is counted in ``PARITY_ERRORS``. The copy, sequence and source of each waiting line are held in flops, so a damaged header word cannot misdirect its credit.

Copy opens and completion
-------------------------

``hub_open`` opens copy ``c`` for ``hub_open_lines``+1 lines over all slices. When that many lines of ``c`` have been filled (or not filled through a parity error), the forwarder clears ``c`` in every partition and then offers ``hub_done`` with ``c``. The next sequence of ``c`` at every slice returns to 0 with the clear, so ``c`` can be opened again as soon as its ``hub_done`` is taken. The line count of ``c`` starts again from zero when the hub takes its ``hub_done``.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - open of a copy ID of ``OPEN_COPIES`` or more
     - taken, ignored and counted in ``OPEN_ERRORS``
   * - open of a copy that is open
     - taken, ignored and counted in ``OPEN_ERRORS``. The open copy is unchanged.
   * - lines of a copy filled before its open
     - counted, and completion follows at the open if the count has reached the total
   * - line total of zero
     - cannot be expressed: ``hub_open_lines`` = 0 means one line
   * - several copies complete in one cycle
     - cleared and reported one a cycle, in a free order
   * - retires of the same copy from several slices in one cycle
     - all counted in that cycle

``hub_done`` offers completed copies in a free order. A copy is reported exactly once for each open.

A copy whose count passes its total without equalling it, which only a hub that breaks the rules of the next section can cause, is never reported and stays open until a core reset. ``OPEN_MASK`` shows it.


Rules for the slices and the hub
--------------------------------

The forwarder depends on these. A slice or hub that breaks one can stall the forwarder or lose data, and the ring's ``STALL_CYCLES`` shows the stall.

* The hub numbers each copy's lines for one destination slice from 0 up, in the order it issues them, and each source slice presents lines in the order it received them.
* A copy sends at most 512 lines to any one slice. The hub splits a copy that would send more, whatever its alignment.
* The hub opens a copy before any of its lines is presented, and reuses a copy ID only after its ``hub_done``.
* A slice accepts every offered fill within a bounded time, even while its own ingress port is held off indefinitely.
* A core reset fails every open copy. The hub treats them as failed and gets no ``hub_done`` for them. Before it presents another beat, each slice discards the lines of copies that were open, and the hub opens no copy until every slice has done so.
* A slice that is reset while copies are open must be accompanied by a core reset of the forwarder, since a line already partly sent cannot be ended otherwise.
* A slice drops a partial fill when a beat with index 0 arrives.
* A slice presents each line once. A repeated line that reaches its destination while its copy is open is dropped there as stale or duplicate, so a repeat cannot corrupt a waiting line. A repeat still in flight when its copy completes cannot be told from a line of the next copy with that ID, and can be filled again or counted for it.

Ring
----

The ring is a byte-wide shift path on ``ring_clk`` through nine nodes: the top's node (hop 0), then partitions 0 to 7 (hops 1 to 8), from ``ring_in`` to ``ring_out``. Each node delays the bytes by two ring cycles. The ring has no backpressure.

A frame is seven bytes with ``valid`` high, and frames are separated by at least one byte with ``valid`` low.

.. list-table::
   :header-rows: 1

   * - byte
     - bits
     - field
   * - 0
     - 7:4
     - hop count, where 15 means already handled
   * - 0
     - 3:2
     - zero
   * - 0
     - 1:0
     - operation: 0 none, 1 write, 2 read, 3 fetch
   * - 1
     - 7:0
     - register address
   * - 2
     - 7:0
     - status, sent as 0
   * - 3 to 6
     - 7:0
     - data bits 7:0, 15:8, 23:16, 31:24

A node that receives a frame with hop count 0 and an operation other than none is its target. It writes its status into byte 2, sets the hop count to 15, and for a fetch puts the data into bytes 3 to 6. A node passes a frame with hop count 15 unchanged, and decrements any other hop count. Frames with operation none pass unchanged.

Reads are split. A read frame starts the access, and a later fetch frame returns its outcome. A write frame starts a write, and a later fetch returns its outcome too. The fetch that follows a read or write gets status 1 with the data once the access has finished. A fetch whose first byte follows the last byte of the read or write frame by 8 ring cycles or more finds the access finished when no core reset intervenes. A read or write frame after a finished access whose outcome was not fetched is taken, and that outcome is lost.

.. list-table::
   :header-rows: 1

   * - status
     - meaning
   * - 0
     - no node took the frame
   * - 1
     - read or write started, or, in a fetch, the access done with its data (0 for a write)
   * - 2
     - busy. A read or write frame met an access that has not finished and was not taken, or a fetch came before the access finished.
   * - 3
     - in a fetch, the access met a core reset and was not done, with data 0
   * - 4
     - in a fetch, an unmapped address. A write did nothing and a read returns 0.
   * - 5
     - in a fetch: no access to report

A fetch that returns status 1, 3 or 4 consumes the outcome, so a second fetch returns 5.

Every ring access ends with the right outcome or with status 3, never with a wrong value and status 1. The core side of each node's handshake is not cleared by a core reset. An access that meets a core reset before it is done reports status 3. One that was done before the reset reports its outcome.

After a ring reset, a node starts no access until its previous handshake has ended, and a read or write frame in that time gets status 2. A node that leaves ring reset in the middle of a frame drops the rest of that frame (``valid`` low on its output) and starts with the next one. A ring reset leaves traffic and configuration untouched.

Registers
---------

Registers are 32 bits, in the core domain, and cleared by a core reset. From release 1.3.1 the error and stall counters stop at 0xFFFF_FFFF, and further events leave them there until a core reset. An event that adds two in one cycle is cut to the room left, so a count never passes 0xFFFF_FFFF. ``LINES_IN``, ``LINES_OUT``, ``COPIES_OPENED`` and ``COPIES_DONE`` wrap from 0xFFFF_FFFF to 0, so the difference of two reads is right across a wrap. The tables give each counter's end. A write to a read-only register does nothing, and its fetch returns status 1 with data 0. Ingress counts a beat's events when it sends the beat to the crossbar, which can wait for a credit.

Partition node (hops 1 to 8):

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - content
   * - 0x00
     - ``ID``
     - RO
     - 0x5843_0001
   * - 0x01
     - ``SCRATCH``
     - RW
     - free for software
   * - 0x02
     - ``LINES_IN``
     - RO
     - lines taken at ingress and sent to the crossbar. Wraps.
   * - 0x03
     - ``LINES_OUT``
     - RO
     - lines filled at egress. Wraps.
   * - 0x04
     - ``CORRECTED``
     - RO
     - code words corrected at ingress, up to two a beat. Stops at 0xFFFF_FFFF.
   * - 0x05
     - ``UNCORRECTABLE``
     - RO
     - code words with an uncorrectable error at ingress, up to two a beat. Stops at 0xFFFF_FFFF.
   * - 0x06
     - ``DROPPED``
     - RO
     - lines dropped as stale, duplicate or cleared. Stops at 0xFFFF_FFFF.
   * - 0x07
     - ``PROTOCOL_ERRORS``
     - RO
     - beats with an unexpected index, and lines with a bad copy ID. Beat 0 of a bad line with an unexpected index adds two. Stops at 0xFFFF_FFFF.
   * - 0x08
     - ``PARITY_ERRORS``
     - RO
     - header words read with bad parity. Stops at 0xFFFF_FFFF.
   * - 0x09
     - ``STALL_CYCLES``
     - RO
     - cycles since the last line release or the last cycle with no line held, while any line is held, 0 when none is held. Stops at 0xFFFF_FFFF.
   * - 0x0A
     - ``WAITING``
     - RO
     - lines held in the buffer

Top node (hop 0):

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - content
   * - 0x00
     - ``ID``
     - RO
     - 0x5843_0100
   * - 0x01
     - ``SCRATCH``
     - RW
     - free for software
   * - 0x02
     - ``COPIES_OPENED``
     - RO
     - opens taken and acted on. Wraps.
   * - 0x03
     - ``COPIES_DONE``
     - RO
     - completions taken by the hub. Wraps.
   * - 0x04
     - ``OPEN_ERRORS``
     - RO
     - opens ignored (bad ID, or copy already open). Stops at 0xFFFF_FFFF.
   * - 0x05
     - ``OPEN_MASK``
     - RO
     - bit ``c`` set from the open of copy ``c`` until the hub takes its ``hub_done``
   * - 0x06
     - ``FAILED_COPIES``
     - RO
     - completions reported with ``hub_done_error``. Stops at 0xFFFF_FFFF.

Other addresses are unmapped.

Partition ports
---------------

``xcf_partition`` is placed eight times, and partition ``k`` serves slice ``k``. Its slice ports have the formats of the top's ``slice<k>_`` ports without the prefix's number (``slice_in_valid`` and so on), and connect to them through the top's port buffers. Every signal port but the clocks is registered next to its pin. Port widths do not change with ``OPEN_COPIES``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``, ``ring_clk``
     - in
     - 1, 1
     - clocks
   * - ``rst_n``, ``ring_rst_n``
     - in
     - 1, 1
     - synchronous resets, active low, from the top's reset pipeline
   * - ``slice_in_*``, ``slice_out_*``
     - in, out
     -
     - as at the top
   * - ``xbar_out_valid``
     - out
     - 1
     - beat to the crossbar
   * - ``xbar_out_dest``
     - out
     - 3
     - its destination slice
   * - ``xbar_out_data``
     - out
     - 156
     - the beat: data 127:0, check 143:128, header piece 155:144
   * - ``xbar_out_credit``
     - in
     - 1
     - one input-queue entry freed in the top
   * - ``xbar_in_valid``
     - in
     - 1
     - beat from the crossbar
   * - ``xbar_in_source``
     - in
     - 3
     - its source slice
   * - ``xbar_in_data``
     - in
     - 156
     - as ``xbar_out_data``
   * - ``retire_valid``
     - out
     - 1
     - a line left the buffer
   * - ``retire_source``
     - out
     - 3
     - the source slice, whose credit returns
   * - ``retire_copy``
     - out
     - 5
     - the line's copy
   * - ``retire_drop``
     - out
     - 1
     - the line was dropped and is not counted
   * - ``retire_error``
     - out
     - 1
     - the line was not filled because of a header parity error, and is counted
   * - ``clear_valid``
     - in
     - 1
     - clear a copy
   * - ``clear_copy``
     - in
     - 5
     - the copy
   * - ``ring_in_data``, ``ring_in_valid``
     - in
     - 8, 1
     - ring bytes from the previous node
   * - ``ring_out_data``, ``ring_out_valid``
     - out
     - 8, 1
     - ring bytes to the next node
   * - ``scan_en``, ``scan_mode``
     - in
     - 1, 1
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - chains 0 to 2 on ``clk``, chain 3 on ``ring_clk``

Crossbar protocol
~~~~~~~~~~~~~~~~~

A partition holds four input-queue credits after reset. It sends a beat on ``xbar_out`` only with a credit, and the top returns one on ``xbar_out_credit`` for each beat it takes from that queue. A credit that arrives on an edge can be spent on the next one, so the loop is four cycles and a source can send a beat every cycle. Beats on ``xbar_out`` come in whole lines of four, in order. ``xbar_in`` also carries whole lines, four beats with no other line in between, possibly with gaps.

The top gives destination ``d`` to source ``s`` for the four beats of a line only while ``s`` holds a line credit for ``d``. Each source has eight line credits for each destination, taken at the grant of beat 0 and returned by ``retire_valid`` from ``d`` with ``retire_source`` = ``s``. Every line written into a partition's buffer is retired exactly once, counted, dropped or in error.

``clear_valid`` is a one-cycle pulse, sent to every partition alike.

Latency
~~~~~~~

A beat registered at ingress is written into the destination's data macro six cycles later when nothing contends, for every source and destination pair.

.. list-table::
   :header-rows: 1

   * - edge
     - level
     - register
   * - 0
     - source partition
     - ingress register
   * - 1
     - source partition
     - syndrome, correction and header decode
   * - 2
     - source partition
     - ``xbar_out`` register
   * - 3
     - top
     - head of the source's input queue
   * - 4
     - top
     - arbitration and 8:1 select into the destination's output register
   * - 5
     - destination partition
     - ``xbar_in`` register
   * - 6
     - destination partition
     - data macro write at {slot, beat}, check-bit macro write under mask

Resets
------

Both resets are asserted together at power-up, with both clocks running, for at least 16 cycles of their own clock. A reset asserted alone is held for at least 4 cycles of its own clock. Each is synchronized to its clock inside the top, then reaches every partition and the top's own logic in the same cycle.

A core reset alone drops every line in the forwarder, returns every credit, forgets every open copy without a ``hub_done``, and clears the core registers. Ingress then discards beats until one with index 0, and egress starts every line at index 0. The ring keeps running.

A ring reset alone resets the ring nodes and their ring-side handshakes. Traffic and the core registers are untouched.

After scan shift both resets are required. ``scan_mode`` bypasses the reset synchronizers, so in test mode the reset ports act directly.

Same-cycle events
-----------------

.. list-table::
   :header-rows: 1

   * - events
     - outcome
   * - two sources with a line for one destination
     - round robin per destination. The loser waits, and its later lines wait behind it.
   * - write and read of one buffer slot
     - cannot occur: a slot is read only after its last beat is written
   * - check-bit writes of one slot
     - one lane a beat under mask, on different cycles
   * - retire and clear of one copy
     - the retire is counted if it is not a drop, and the clear drops the copy's lines that egress has not taken (egress holds up to four lines, the one being filled among them)
   * - a line's last beat written in the cycle its copy is cleared
     - the line is dropped
   * - ring access during a core reset
     - status 3 in the fetch
   * - ring frame joined part-way after a ring reset
     - the rest of the frame is dropped
