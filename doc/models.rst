Protocol models
===============

The forwarder's ordering, credit and completion protocol is checked with two Murphi models. The message model (model/murphi/messages.m) follows lines, credits and copies through the whole forwarder, one message at a time. The scoreboard model (model/murphi/scoreboard.m) steps one partition's scoreboard cycle by cycle with all of its tables. Both are checked with rumur, Debian's package of that name. ``make model`` runs them outside CI, together with the runs that must fail, and writes build/model/summary.txt.

Both models follow the design as built. A partition drops a line only as stale, as a duplicate or at its copy's clear, and it keeps no open flag. The top counts every counted retire whatever the state of its copy, and it takes an open at once. A repeated line is kept safe by the slices, not by the forwarder (interface note, section Rules for the slices and the hub).

Message model
-------------

The model has two slices, each of which is a source and a destination, and two copy IDs. Each source holds one line credit for each destination, so each destination has two buffer slots. An open asks for one or two lines, each copy ID is opened at most twice in a run, and the hub may give one line to a slice a second time. This repeat is the model's duplicate message. It can come from either slice, for any line already given out, while the hub has the copy open. That is the smallest size at which two sources meet at one destination, lines of two copies share a credit, and a repeat can meet its original, the completion and a reuse of its ID.

A line is one message. Its four beats, the ingress pipeline and the top's four-beat input queue are one queue of one line per source.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - step
     - in the model
   * - open
     - The hub offers copy ``c`` with its line total. The top takes it at once, and the hub starts to give out lines. Nothing is sent to the partitions.
   * - line
     - The hub gives a line (copy, destination, sequence) to a source slice. Sequences count from 0 per copy and destination in the order the hub gives them out.
   * - ingress
     - The slice presents its oldest line, which enters the source's queue when the queue is empty.
   * - grant
     - The crossbar passes the line to its destination when the source holds a credit for it, and takes the credit. The order of grants is free.
   * - tag write
     - The destination drops the line if it is below its copy's next sequence (stale) or equal to a waiting line (duplicate). Otherwise it takes a free slot.
   * - release
     - A waiting line at its copy's next sequence goes to egress, and the next sequence moves on.
   * - fill
     - The destination slice takes the fill, and the partition queues a counted retire.
   * - retire
     - The top returns the credit and, unless the line was dropped, counts it for its copy, open or not.
   * - completion
     - When an open copy's count reaches its total, the top clears the copy in every partition (waiting lines dropped, next sequence 0) and offers ``hub_done``.
   * - done
     - The hub takes ``hub_done``, the top's count of the copy starts again from zero, and the hub may open the ID again.

A message that its receiver cannot expect stops the run: a credited line that finds no free slot, a credit returned twice, a line retired twice, a counted retire beyond its copy's total, a ``hub_done`` that the hub has not asked for, and an open of an open copy.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - class
     - property checked
   * - ownership
     - For every source and destination, the credit plus the lines that hold it (granted, in a slot, or retiring) is one. Each ID's count of lines in flight equals the lines of that ID in the forwarder, so every line is retired exactly once. At most one waiting line per copy and sequence at a destination.
   * - data
     - A filled line is at its own destination, belongs to a copy that is open, and was given out for the current open of its ID.
   * - order
     - Each copy's fills at a slice are in sequence order from 0, without gaps or repeats. No waiting line is below its copy's next sequence.
   * - completion
     - A copy completes only when every line given out for it has been filled. The hub gets one ``hub_done`` for each open.
   * - deadlock
     - rumur's deadlock check (a state with no rule enabled). Every rule but the last moves a line or a copy forward, so every run is finite, and the last rule is enabled only when every open has had its ``hub_done`` and the forwarder is empty.

The slices' rule on repeats
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The interface note requires a slice to present each line once, and a repeated line is harmless only if it reaches its destination while its copy is open. The forwarder has no mechanism that enforces this, so the model states it as an assumption about the slices. rumur's ``assume`` discards every state in which a line that has not yet reached its tag write belongs to an open of its ID that has already completed. The assumption covers both presentations of a repeated line, because a repeat from another slice can overtake its original (``messages_late_original``).

A guard on the tag write alone would not serve. A line that missed it would wait at the tag write for ever, and the deadlock check would report the slices' fault as a deadlock of the forwarder. Discarding states has a weakness of its own, since a state whose every successor is discarded is not reported as a deadlock. Two runs close it:

* ``messages_completion_waits`` drops the assumption and holds each completion instead, until every line of the copy has reached its tag write, and the hub gives a repeat only while the top has its copy open. The design has no such hold. The run reaches as many states as the committed model (3,901,832), with no deadlock, so the slices can always meet the rule and the assumption hides no dead end.
* ``messages_no_repeat`` drops the assumption and the repeat, and passes. A line presented once therefore always reaches its tag write while its copy is open, because the copy cannot complete without it.

Switches
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 64 14

   * - switch
     - when on
     - committed
   * - ``ORDER_RULE``
     - the hub numbers in issue order and each slice presents lines in the order it received them
     - on
   * - ``FILL_RULE``
     - a slice takes every fill, also while its ingress is held (it has a line to present and its queue is full)
     - on
   * - ``SELF_LINES``
     - lines may go from a slice to itself
     - on
   * - ``LATE_REPEAT``
     - any line may reach its tag write after its copy completed
     - off
   * - ``LATE_ORIGINAL``
     - only the first presentation of a repeated line may reach its tag write after its copy completed
     - off
   * - ``COMPLETION_WAITS``
     - the top completes a copy only when all of its lines have reached their tag write, and the hub gives a repeat only while the top has its copy open (a check of the model, not built)
     - off
   * - ``OPEN_FLAG``, ``OPEN_HOLD``, ``REUSE_RULE``
     - the mechanisms considered and not adopted, described under Decisions
     - off

Scoreboard model
----------------

The model is one partition's scoreboard with three slots, two copy IDs and sequences 0 to 2, and one rule firing is one clock cycle. Its tables are those of the specification (section Units): per slot the state (free, waiting, released, retiring), copy, sequence, drop flag and registered ready bit, and per copy the next sequence. It also holds the registered candidate of the pick, the round-robin pointer and the egress's release queue of two lines. A second run uses three copy IDs, so that three lines can be ready at once.

Every cycle the environment chooses its inputs freely within the protocol: a tag write of any copy and sequence into a free slot (the credits ensure one is free), a clear, and the slice taking the oldest released line. A tag write comes at most every other cycle. The top clears a copy once for each open, so the environment also keeps which copies the top has open and chooses the opens, although the scoreboard never sees them. A tag of a copy that the top does not have open stands for a line presented before its open, whose outcome the interface note gives (section Copy opens and completion). The three-copy run leaves such tags out (``CLOSED_WRITES`` off), since with them a trial run took 430 s, beyond the limit.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - step
     - reads (registered state)
     - writes at the edge
   * - compare
     - tags, next sequences
     - ready bits
   * - pick
     - ready bits and pointer, leaving out the candidate and any slot that no longer waits
     - candidate
   * - release
     - candidate, room in the release queue, slot still waiting, no clear of its copy
     - slot to the release queue, next sequence plus one, pointer
   * - tag write
     - next sequence, waiting tags, a clear of the same copy
     - slot waiting, or retiring as a drop
   * - clear
     - waiting slots of the copy
     - those slots retiring as drops, next sequence 0
   * - fill
     - oldest line in the release queue
     - its slot retiring, counted
   * - retire
     - lowest retiring slot
     - that slot free

The only stall is the release waiting for room in the release queue. There is no bypass, so a new tag is compared in the cycle after its write and can be picked in the cycle after that, as the specification states (section Units).

The checks are:

* A line is released only at its copy's next sequence, never twice, and never ahead of a predecessor.
* No line written before its copy's clear is released, and no waiting line is released in its copy's clear cycle.
* At most one waiting line per copy and sequence, none below its copy's next sequence, and none written before its copy's last clear.
* The released lines are exactly those in the release queue, in order.
* A ready line sees at most one release of another slot before its own (``PASS_LIMIT``).
* A retiring line waits at most three cycles for the retire port (``RETIRE_WAIT``).

Results
-------

The figures are from one ``make model`` run of the committed models, with rumur 2025.02.02, two threads and symmetry reduction for the runs that must pass, and one thread without symmetry reduction for the runs that must fail, so that their traces are the shortest. Times are wall-clock times of the check alone, on a machine that was running other jobs.

.. list-table::
   :header-rows: 1
   :widths: 30 34 12 9 15

   * - run
     - change from the committed model
     - states
     - seconds
     - outcome
   * - ``messages``
     - none
     - 3,901,832
     - 153.5
     - pass
   * - ``messages_completion_waits``
     - ``LATE_REPEAT`` and ``COMPLETION_WAITS`` on
     - 3,901,832
     - 127.7
     - pass
   * - ``messages_no_repeat``
     - ``LATE_REPEAT`` on, no repeat
     - 208,635
     - 5.6
     - pass
   * - ``messages_order_rule_off``
     - ``ORDER_RULE`` off
     - 198,701
     - 11.1
     - deadlock, expected
   * - ``messages_fill_rule_off``
     - ``FILL_RULE`` off
     - 171,251
     - 7.2
     - deadlock, expected
   * - ``messages_fill_rule_off_mutual``
     - ``FILL_RULE`` and ``SELF_LINES`` off, three lines an open, one open per ID, no repeat
     - 76,910
     - 5.5
     - deadlock, expected
   * - ``messages_late_repeat``
     - ``LATE_REPEAT`` on
     - 521,987
     - 23.3
     - data, expected
   * - ``messages_late_original``
     - ``LATE_ORIGINAL`` on
     - 709,681
     - 35.3
     - data, expected
   * - ``messages_late_repeat_not_built``
     - ``LATE_REPEAT``, ``OPEN_FLAG``, ``OPEN_HOLD`` and ``REUSE_RULE`` on
     - 3,663,079
     - 108.4
     - pass
   * - ``scoreboard``
     - none
     - 139,439
     - 19.4
     - pass
   * - ``scoreboard_three_copies``
     - three copy IDs, ``CLOSED_WRITES`` off
     - 261,315
     - 82.1
     - pass
   * - ``scoreboard_pick_unmasked``
     - the pick keeps the candidate and slots that no longer wait
     - 182,405
     - 24.9
     - pass
   * - ``scoreboard_next_narrow``
     - next sequence wraps at 3
     - 201,684
     - 35.9
     - order, expected
   * - ``scoreboard_write_kept``
     - a tag written in its copy's clear cycle is kept
     - 23
     - 0.0
     - data, expected
   * - ``scoreboard_clear_release``
     - the candidate is released in its copy's clear cycle
     - 313
     - 0.0
     - data, expected
   * - ``scoreboard_release_unchecked``
     - the release does not check that its slot still waits
     - 362
     - 0.0
     - order, expected
   * - ``scoreboard_retire_wait_2``
     - ``RETIRE_WAIT`` of 2
     - 19,852
     - 2.3
     - ownership, expected

The whole of ``make model``, with rumur's code generation and the C compiles, took 15 minutes 51 seconds. The longest run took 154 s of the 300 s limit, so no model was cut below the sizes above. The three-copy scoreboard run is the one that had to be narrowed, as described under Scoreboard model.

With the ordering rule, the fill rule and the slices' rule on repeats, the message model finds no deadlock, no lost or doubled credit, no line filled out of order, twice or into the wrong copy, and exactly one ``hub_done`` for every open. The message model keeps its duplicate message in every run but the mutual fill run and ``messages_no_repeat``. A repeat that reaches its tag write while its copy is open is dropped, or is filled while its original is dropped, and its credit comes back. A repeat, or the original it overtook, that is still in flight when its copy completes is filled after the clear (``messages_late_repeat``, ``messages_late_original``). That is the hazard the interface note states. Every run that must fail shows that the rule or check it removes is needed, except ``scoreboard_pick_unmasked``, which shows that the pick's masks are not.

Decisions
---------

The models rest on the points below, on which the first specification was silent or short. The specification and the interface note now state each of them.

1. **Repeated lines.** A line may be presented a second time, by any slice, as long as both presentations reach the destination's tag write while the copy is open. One of the two is then filled and the other dropped as stale or as a duplicate. A repeat from another slice can be granted first, be filled and complete the copy, and leave the original in flight (``messages_late_original``). The interface note's rule that a slice presents each line once therefore covers every presentation, and the specification gives the late original as a case that breaks it (section Ordering and deadlock). In the model it is an assumption about the slices, as described above.
2. **The count of a copy.** The top counts every counted retire whether or not its copy is open, and starts the count again from zero when the hub takes ``hub_done``, as the RTL does. A counted line retired after that and before the next open is counted for that open, as the interface note states. A counted retire between the clear and the taking of ``hub_done`` is lost with the restart. Under the rules neither occurs. The interface note states when the count starts again (section Copy opens and completion).
3. **Clear ahead of hub_done.** The clear takes effect in every partition in one cycle and before ``hub_done`` is offered. The message model makes the completion, the clear and the offer one step.
4. **The release checks its candidate.** A candidate is released only if its slot still waits and no clear of its copy arrives in the release cycle. This check is what keeps a released or dropped slot from leaving again (``scoreboard_release_unchecked``, ``scoreboard_clear_release``). The pick's masks only save a wasted pick, since the model passes without them (``scoreboard_pick_unmasked``). The specification keeps its sentence that the released slot is left out of the next cycle's pick as a note on throughput, and states the check as the rule (section Units).
5. **Drops use the registered tables.** A tag write is compared with the next sequence and the waiting tags as they stood at the start of the cycle, before that cycle's release, and with a clear of the same cycle. A tag equal to the line released in the same cycle is therefore a duplicate. A clear in the cycle of a tag write of its copy drops that line, as the interface note states (``scoreboard_write_kept``).
6. **Retire port.** A partition sends one retire a cycle. A filled line, and a line dropped at its tag write or by a clear, keeps its slot and its credit until the port takes it, lowest slot first. In the model a line waited at most three cycles with a tag write every other cycle (``scoreboard_retire_wait_2`` shows that three is reached). At the design's rate of one line in four cycles, a backlog of drops always drains.
7. **Next sequence of 10 bits.** The specification states it. ``scoreboard_next_narrow`` shows the failure that it prevents.
8. **The fill rule covers a slice that copies to itself.** Without the fill rule one slice whose lines go to itself deadlocks alone (``messages_fill_rule_off``). The specification's argument (section Ordering and deadlock) covers one slice alone and two slices, which deadlock in the same way (``messages_fill_rule_off_mutual``).
9. **Lines beyond a copy's total.** They break the hub's rules, and the message model never gives them: its only extra line is the repeat, and a counted retire beyond the total stops the run. The interface note gives their outcome (the copy is never reported). With the rules kept, no line of a copy is waiting when the copy is cleared, since every sequence given out has been filled by then and no waiting line is below its copy's next sequence. The clear's drops, and its rules for the same cycle as a tag write or a release, matter only for lines that break the rules. The scoreboard model reaches those cases because its inputs are free.

Considered and not adopted
~~~~~~~~~~~~~~~~~~~~~~~~~~

The first version of the message model closed the hazard of a late repeat inside the forwarder, with the three mechanisms below. We did not build them. The interface note places the burden on the slices, and a mechanism would need an open broadcast to every partition and an in-flight count that covers the ingress pipelines. They remain in the model as switches, off, and ``messages_late_repeat_not_built`` shows that the three together remove the hazard.

* **Open flag** (``OPEN_FLAG``). Each partition keeps an open flag per copy, set by an open broadcast beside ``clear_valid`` and ``clear_copy`` and reset by the clear, and drops a line whose copy is not open. It would turn the interface row for lines filled before their open from counted to dropped.
* **Open hold** (``OPEN_HOLD``). The top acts on ``hub_open`` for ID ``c`` only when no line of ``c`` is between an ingress and its retire. The count would have to start when the ingress takes beat 0, which the top does not see, so either the source partition reports it or the top holds each open for the three cycles from the ingress register to its input queue. Opens of other IDs wait as well, because the port carries one open at a time.
* **Reuse rule** (``REUSE_RULE``). The hub reopens an ID only after every slice has presented every line it was given of the earlier copy, repeats included.

Counterexamples and bench cases
-------------------------------

Each trace below is shortened to the steps that matter. The bench cases use the design's real sizes, eight credits per source and destination, so they need more lines than the models. A case is named by its bench run (``+test=NAME``) and the comment that heads it in the bench, or for ``protocol`` in the reference model's step list (model/xcf_model.py).

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - run
     - trace
     - bench case
   * - ``messages_order_rule_off``
     - Copy 0 has one line and copy 1 two, all from slice 0 to slice 0. Slice 0 presents copy 1's sequence 1 first, which takes the only credit and waits for sequence 0. Copy 0's line waits in the queue for that credit, and copy 1's sequence 0 stands behind it.
     - ``protocol``, case "a missing sequence holds its successor, and the stall count grows". Slice 2 presents copy 8's sequence 1 for slice 5 before sequence 0, ``WAITING`` reads 1 and ``STALL_CYCLES`` grows until sequence 0 comes. The deadlock itself, a source's eight credits held by lines that wait for a predecessor behind them, has no case.
   * - ``messages_fill_rule_off``
     - Slice 0 sends a line of copy 0 to itself, which waits at egress, then a line of copy 1 to itself, which waits in the queue for the credit, and still has a repeat to present. With its ingress held, slice 0 takes no fill.
     - ``backpressure``, case "slice 3's ingress held off while its fills go on". In it 240 lines from other slices are filled at slice 3 while a line waits at its ingress. Since 589f630 slice 2 also copies to itself while its ingress is held (review finding R17).
   * - ``messages_fill_rule_off_mutual``
     - Copy 0 sends three lines from slice 0 to slice 1, and copy 1 three from slice 1 to slice 0. Each slice's first line waits at the other's egress, its second waits for the credit, and its third is held at ingress. Neither slice takes its fill.
     - ``backpressure`` since 589f630: slices 5 and 6 copy to each other with both ingress ports held for 2,000 cycles, and all their lines fill (review finding R17).
   * - ``messages_late_repeat``
     - Copy 0 has one line from slice 0 to slice 0, and slice 0 presents it twice. The first is filled and completes the copy. The repeat, granted before the clear, is written after it at next sequence 0 and filled for a copy that is no longer open.
     - ``protocol``, cases "duplicate while the original waits, a stale line, completion, reuse of the ID" and "duplicates of a released line, from its own and from another source". Every repeat lands while its copy is open and is dropped, its credit comes back, and the reused ID fills its own line. A late repeat is outside the rules and its outcome is open, so no case checks it.
   * - ``messages_late_original``
     - Copy 0 has one line from slice 0 to slice 0, and slice 1 repeats it. The repeat is granted first, filled, and completes the copy. The original, granted after the repeat's tag write, is written after the clear and filled again.
     - None. No case has a repeat from another slice land before its original while the copy is open, where the original must be dropped as stale.
   * - ``scoreboard_next_narrow``
     - Copy 0's sequences 0, 1 and 2 are written and released, and the next sequence wraps to 0. A repeat of sequence 0 is written as a waiting line and released a second time.
     - ``copies``, case "exactly 512 lines to one slice from an unaligned start", brings slice 6's next sequence to 512. No case repeats a line after the 512th release while the copy is still open.
   * - ``scoreboard_write_kept``
     - Copy 0 is opened. In the next cycle the tag of its sequence 0 is written and the copy is cleared. The tag survives the clear as a waiting line.
     - None. With the rules kept, no line reaches its tag write in its copy's clear cycle.
   * - ``scoreboard_clear_release``
     - Copy 0's sequence 0 is written before the copy is opened and becomes ready. It is picked in the cycle of the open, and the clear arrives in the cycle of its release.
     - None, for the same reason.
   * - ``scoreboard_release_unchecked``
     - Copy 0's sequence 0 is written before its open and becomes ready. It is picked in the cycle in which the clear drops it, and the next cycle releases the dropped slot.
     - None, for the same reason.
   * - ``scoreboard_retire_wait_2``
     - Copy 0's sequences 0 and 1 are written, and sequence 0 is released. In the cycle of its fill a stale repeat of sequence 0 is dropped into slot 2. The clear of copy 0 then drops sequence 1 in slot 1, and a line of copy 1 written in copy 1's clear cycle is dropped into slot 0. Slot 2 waits behind slots 0, 1 and 0 again.
     - None, since the bench does not see the retire port. ``protocol`` checks that the credits of dropped lines come back.

The runs that pass have no bench case of their own. These cases are still to be added to the bench:

* a source's share of one slice filled with lines that wait for a missing sequence behind them, which must stall until a core reset, with ``STALL_CYCLES`` growing,
* a repeat from another slice that reaches the destination before its original while the copy is open, so that the original is dropped as stale,
* a copy of 513 lines with 512 to one slice and one to another held back, and a repeat of sequence 0 after the 512th fill, which must be dropped.

The cases of the same cycle as a clear can only be reached at the ports by a hub or slice that breaks the rules, which the bench does not model. They are checked by the scoreboard model alone.

What the models leave out
-------------------------

The message model leaves out:

* beats, the crossbar's latency and the line rate (a line is one message, and the ingress pipeline and input queue are one queue of one line),
* the design's sizes: one credit instead of eight per source and destination, two slots instead of 64, two copies instead of 16, line totals of one or two, two opens per ID and one repeat a run (the mutual fill run uses three lines, one open and no repeat),
* lines presented before their open, since the hub always opens first (the count before an open is modelled, but only the late runs reach it),
* fairness of the crossbar's round robin, whose order is left free, so starvation is not checked, only deadlock,
* SEC-DED, header parity and the error outcomes (``retire_error``, ``hub_done_error``), bad copy IDs and open errors, and the 512-line limit,
* core and ring resets, the ring, and every counter,
* the top's retire register and its per-cycle sum of retires: several retires or completions in one cycle are taken one at a time.

The scoreboard model leaves out:

* the design's sizes (64 slots, 16 copies, 512 sequences), so the bounds on passes and retire waits hold for the model's sizes only,
* a tag write every fourth cycle, which the model allows every other cycle,
* tags of a copy that the top does not have open, in the three-copy run,
* the egress's beats and macro reads: a released line waits in the two-line release queue until the slice takes it, in one step,
* the header parity outcome of egress (``failed_valid``), the slot allocator's own timing (the model takes the lowest free slot), and the retire output register,
* core reset.

Running the models
------------------

``make model`` needs rumur and a C compiler. Each run copies its model into build/model/, changes its constants, generates C with rumur and compiles it with ``cc -O2 -mcx16``, and runs the checker with a limit of ``MODEL_LIMIT`` seconds (300). A run that must pass has to end with rumur's "No error found". A run that must fail has to end with its own counterexample, a deadlock or the named property, and any other error fails it. A missing rumur, a generation or compile error, a time-out, or a constant that the model does not have, fails ``make model``.

The target was seen to fail on bad inputs, each run with its own ``MODEL_OUT``:

* A copy of the models with the duplicate drop taken out of the message model's tag write, run with ``make model MODEL_SOURCE=<copy>``, stopped at the first run with ``invariant "ownership: one waiting line per copy and sequence" failed``.
* A copy with a syntax error stopped with ``model messages: rumur failed``.
* ``make model`` with rumur not on the path stopped with ``model: rumur is not installed``.
* ``make model MODEL_LIMIT=5`` stopped at the first run, timed out after 5 s.
* A copy whose assumption ignored ``LATE_REPEAT`` stopped at ``messages_late_repeat``. With no counterexample to find, the run explored its whole state space on one thread without symmetry reduction and timed out after 300 s.
