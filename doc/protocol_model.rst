Protocol models
===============

The credit, acknowledgement and replay rules of a port are checked in two Murphi models, run by the rumur model checker. The message model covers the whole loop among the die adapter, the block and the far side at the level of whole flits, credits and acknowledgement words. The ledger pipeline model covers the acknowledgement path of the read side cycle by cycle, with the tables and clock phases of the chapter on the credit ledger. Both are in ``model/murphi`` and are run by ``make model``, outside CI. The figures in the two Results sections come from one run of ``make model`` with 4 threads per model, on a machine shared with other jobs. The models are small on purpose: two channels and three slots are the smallest port in which a reserved slot, a shared slot and two channels can compete.

Message model
-------------

``model/murphi/cpb_messages.m`` holds three agents joined by four ordered links. Every agent step is one rule, and rules fire in any order, so every interleaving of the agents is explored.

.. list-table:: Agents of the message model
   :header-rows: 1

   * - agent
     - state
     - behaviour
   * - die adapter
     - reserved credits per channel, shared credits, retry buffer (channel and kind of every flit not yet credited back), resend pointer
     - sends a new flit when the resend pointer is at the end of the retry buffer and a credit is held, spending a reserved credit of the flit's channel if it has one, else a shared one. Resends from the retry buffer spend nothing. A retry request moves the resend pointer back to the number it names. A returned credit retires the oldest flit of the retry buffer.
   * - block, write side
     - ``expected``, the flit under reception, the flit waiting for its verdict, slot table with the flit written in each slot
     - compares the header with ``expected`` or ``expected`` + 1, asks for a slot of the header's kind, commits, drops and raises retry requests as the chapter on the interface states
   * - block, read side
     - commit ring, acknowledged point, read pointer, next new flit, read in progress, pending replay, link number of the oldest entry
     - reads flits in ring order onto the far link, acts on ``ACK`` and ``NAK`` words, frees acknowledged flits in order once no read of them is in progress, and returns one credit per freed flit
   * - far side
     - next expected link number, NAK state
     - takes flits in link order, drops duplicates and the flits that follow a corrupted one, enters the NAK state on a corrupted flit, and at any time reports its state as ``NAK`` of its expected number or ``ACK`` of the last flit taken

The links are the die link (flits with a CRC flag), the far link (flits with a CRC flag), the acknowledgement link and the credit link. The credit link starts holding the initial credits, reserved ones in channel order and then the shared ones.

Errors are injected where the interface allows them: a bad CRC on a new flit or a resend from the die, and a corrupted flit on the far link. A flit with a bad CRC from the die can carry any header, so the block may read it as matching or not, and as asking for a slot of any channel and kind. A word with a wrong ``CHECK`` is discarded by the block, which has the same effect on the model as a word that the far side never sent, so it is covered by the far side's freedom to stay silent.

Size
^^^^

.. list-table:: Size of the message model
   :header-rows: 1

   * - constant
     - value
     - reason
   * - channels
     - 2
     - the fewest in which one channel can use the other's reserved slot
   * - slots
     - 3
     - one reserved slot per channel and one shared slot
   * - ``CREDIT_INIT``
     - 1
     - every shared slot is given to the die
   * - adapter sequence numbers
     - modulo 4
     - three flits in the retry buffer plus the next new number, so numbers wrap after four flits
   * - link numbers
     - modulo 8
     - outstanding flits, the stale number below them and the next new number must differ
   * - link depths
     - 1 flit or word each
     - together with the two ingress stages and the read in progress, enough for every collision below
   * - errors
     - 2 in a run
     - two errors of any kind in any order, on the die link or the far link

The model also carries one extra bit above the adapter's sequence number, which only the checks read, so that a flit delivered four numbers too early or too late is still found.

Properties
^^^^^^^^^^

.. list-table:: Properties of the message model
   :header-rows: 1

   * - property
     - check
   * - ownership
     - Every held slot has exactly one holder among the two ingress stages and the commit ring. Every committed flit, and every flit with a good CRC that holds a slot, sits in a slot of its own channel's region or of the shared pool. Per channel, reserved credits at the die plus initial credits on the credit link plus flits in the retry buffer equal 1, and the same holds for shared credits against ``CREDIT_INIT``. While no flit is on its way between the adapter and the commit ring, die credits plus credits on the credit link plus slots in use equal the configured slots of each kind.
   * - data
     - The committed flits are the flits of the retry buffer, in its order, after those whose credits are on their way back. Every flit that the far side takes has the number, channel and kind of the adapter's flit at that position.
   * - order
     - A flit is committed only if it is the adapter's next flit. The far side takes flits in the adapter's order, with no gap and no repeat. Credits come back in the adapter's order, each with the channel and kind of the oldest flit in the retry buffer.
   * - deadlock
     - From every reachable state the adapter can again send a new flit, and a state can be reached in which every flit has been delivered and every credit is back at the die. No reachable state is stuck.
   * - unexpected messages
     - A retry request that names a flit that the adapter has retired, a credit for no flit or beyond the configured count, a ``NAK`` for a flit never sent, an ``ACK`` that is neither outstanding nor the last one acknowledged, a flit on the far link that skips a number outside the NAK state, and a good flit that finds no free slot of its kind while it is not being dropped are all errors.

Cover points make the run fail unless each of the following is reached: a corrupted resend, a bad flit while later flits are dropped, a retry request while a resend is under way, a resend dropped as a duplicate, a later flit dropped until the resend, a speculative flit committed, a dropped flit giving its slot back early, a corrupted header asking for another channel's slot, reserved and shared credits returned, ``NAK`` during a replay and during a read, ``NAK`` of the next new number, ``ACK`` during a replay, an ``ACK`` that skips flits waiting for the replay, a stale ``ACK``, a free that waits for a read of the same slot, every slot in use, and both the adapter numbers and the link numbers wrapping.

Results
^^^^^^^

.. list-table:: Message model run (4 threads)
   :header-rows: 1

   * - states
     - rules fired
     - time
     - memory
     - result
   * - 9,268,847
     - 35,451,434
     - 201 s
     - 0.6 GB
     - no error, every cover point reached

The first version, with links two deep and no limit on errors, had not finished after 15 minutes and 82 million states, and one with separate limits of two die errors and two far errors had not finished after 400 s, so the sizes were cut to the ones above.

What it leaves out
^^^^^^^^^^^^^^^^^^

* Beats, clocks and cycle timing. A flit moves as one message, and the ledger pipeline model covers the timing of the read side.
* Runs with more than two errors, and links deeper than one message.
* Region configurations other than one reserved slot per channel, ``SIZE`` 0, overlapping regions and a channel with no slot of its own.

The slot ownership check of release 1.1 is not modelled. Both models were run again for release 1.1 unchanged (run model-2). The check acts once, in the fetch after ``rst_n``, before any flit, credit or word moves, and it leaves every port with a configuration in which each channel owns a slot: either the registers, which it has then found valid, or the reset configuration, whose one reserved slot per channel is the configuration that the model holds. The protocol that the model checks therefore starts from a configuration of the kind that it already covers. Whether the check judges a configuration correctly is a question of the registers and the fetch, which the ``registers`` run of the testbench tests at the ports.
* A die that overruns its credits, words with both ``ACK`` and ``NAK`` set, and a far side that acknowledges flits it has not received.
* ``LINK_SEQ_INIT``. Link numbers start at 0, which is the same as any start because the ledger subtracts ``LINK_SEQ_INIT`` before it compares.
* Resets and the counters.

The model delivers a retry request to the adapter in the step that raises it. In the block a request takes a few cycles to reach the adapter, while the credit of the flit that it names cannot return before a far round trip, so the adapter always sees a request before any credit that would retire the flit named.

Ledger pipeline model
---------------------

``model/murphi/cpb_ledger_pipe.m`` steps the acknowledgement path of one port one CK_ROOT edge at a time, with the registers and tables of the chapter on the credit ledger. ``phase`` holds ``root_phase`` of the cycle that is running, so the edge that ends phase 3 is a CK_D4 edge and the edges that end phases 1 and 3 are CK_D2 edges. Every register takes its new value from the values before the edge, and the decision bypass is the only path that carries a value within the edge.

.. list-table:: State of the pipeline model
   :header-rows: 1

   * - unit
     - state
     - remark
   * - read scheduler
     - ring of slot, channel and kind, ``head_seq``, ``send_seq``, ``tail_seq``, ``reading_q`` with the index of the last word read, ``replay_pending_q``, the registers of the older and the second freed flit
     - as in the chapter
   * - egress gearbox
     - beats in flight, beat FIFO of three entries, output register, ``sent_seq_q``
     - a beat reaches the FIFO two CK_D4 edges after its even word is read, and the beat credit is taken as three less the beats in flight and in the FIFO
   * - credit ledger
     - ``ack_word_q`` (``ACK`` or ``NAK`` and the number), ``ack_valid_q``, ``ack_sent_q``, ``acked_seq_q``, ``replay_q``, the initial credit engine, the credit output register
     - as in the chapter, without the counters
   * - write side and die
     - the die's credits and the kinds of its flits not yet credited, the allocator's table of free slots, the commit register
     - on a CK_D4 edge a flit of a kind for which the die holds a credit is written into a free slot of that kind and committed
   * - far side
     - next expected flit, NAK state, the beat expected next
     - takes a flit with its beat 3, drops duplicates and the flits after a corrupted one, and on each CK_D4 edge sends nothing, ``ACK`` of the last flit taken, or ``NAK`` of the expected flit while it waits for a replay

On every CK_D2 edge the read scheduler frees the flit at ``head_seq`` when it is acknowledged and not being read, and the flit after it as well when that one is also acknowledged and not being read. The allocator takes both slots on the next CK_D2 edge, so a slot can be written again at the earliest two CK_D2 edges after it was freed, which is sooner than the write side can. The credit register takes the older flit in the first CK_ROOT cycle of the CK_D2 cycle (``root_phase`` 0 or 2) and the second one in the second (``root_phase`` 1 or 3). The initial credit engine sends only in a cycle in which neither is taken.

The environment chooses, on every CK_D4 edge, the commit, ``pcs_tx_ready``, the far word and whether the flit that the far side completes is corrupted.

Flit numbers matter only through their differences, so after every edge all of them are renumbered from the oldest flit in the ring, and states that differ only by a common offset merge. The arithmetic still wraps, because every difference is taken modulo 12. Without this the run took more than 12 minutes, most of it in the liveness proof.

Size
^^^^

One run covers two ports, chosen in the start state.

.. list-table:: Size of the pipeline model
   :header-rows: 1

   * - constant
     - narrow port
     - wide port
   * - channels
     - 2
     - 2
   * - slots
     - 3, one reserved per channel and one shared
     - 4, one reserved per channel and two shared
   * - ``CREDIT_INIT``
     - 1
     - 2
   * - corrupted flits on the far link
     - up to 2
     - none
   * - ring entries, flit numbers
     - 4, modulo 12
     - 4, modulo 12

The narrow port carries the errors, replays and repeated ``NAK`` words. Only the wide port lets an ``ACK`` word find a credit of an earlier word still to leave after its sampling edge, because with three slots every acknowledged flit is freed and its credit launched before the next word can acknowledge a new one. With one error in the wide port as well the run took 847 s (4,885,120 states, no error), so the wide port runs without errors. Flit numbers must span more than twice the ring: with numbers modulo 6 the rule that moves an idle ``send_seq`` to ``acked_seq`` when their difference lies between 1 and the ring size took a read pointer three flits ahead for one three flits behind. The block's 8-bit pointers over a 16-entry ring are wide enough.

Properties
^^^^^^^^^^

.. list-table:: Properties of the pipeline model
   :header-rows: 1

   * - property
     - check
   * - ownership
     - No flit is freed on an edge that reads it, or while its read is in progress. No slot is written while a flit is read from it, on the edge that issues a read of it, or on the edge at which the macro performs such a read. The ring never holds more flits than slots, and the pointers keep their order.
   * - credits
     - Per channel and kind, the die's credits plus the credits of its flits not yet returned plus the initial credits still to come equal the slots of that kind. Every returned credit has the channel and kind of the die's oldest flit not yet credited, so no credit is lost, doubled or given the wrong kind. The initial credits come in the stated order, and no returned credit falls between them.
   * - latency
     - For every ``ACK`` word decided outside a replay that acknowledges a flit, the first credit that it frees leaves at most max(3, w + 1) CK_ROOT cycles after the sampling edge, and within 11, where w is the number of credits of earlier words launched after that edge. Outside a replay a read never holds back a free, of the older flit or of the second.
   * - PCS stream
     - Beats of a flit leave in order and a flit is never interrupted. The far side never sees a gap outside its NAK state.
   * - deadlock
     - From every reachable state a state can be reached in which every committed flit is freed and its credit returned, and one in which the die can commit again.

For the latency check a replay lasts from the ``NAK`` decision until every flit that it resends has been read. The model counts w when the word is decided, as the flits in the two free registers, whose credits leave on the two edges after the sampling edge, plus the acknowledged flits of earlier words still in the ring. A copy of the model that also counted the credits as they were launched found the two counts equal, and the first credit leaving exactly at the bound, in every reachable state.

Cover points make the run fail unless each of the following is reached: returned reserved and shared credits, a ``NAK`` decided during a read, a ``NAK`` of the next new flit, an ``ACK`` during a replay, a stale ``ACK``, a read waiting for a beat credit, a replay waiting for the end of a read, an idle read pointer moved by an acknowledgement, a resend, a free of the older and of the second flit each waiting for the read of the same flit, two flits freed in one CK_D2 cycle, a word decided while a credit of an earlier word is still to leave, and a beat that bypasses the FIFO.

Results
^^^^^^^

.. list-table:: Pipeline model run (4 threads)
   :header-rows: 1

   * - states
     - rules fired
     - time
     - result
   * - 995,706
     - 4,691,125
     - 139 s
     - no error, every cover point reached

The checks were seen to fail on altered copies of the design, which are not kept.

.. list-table:: Altered designs
   :header-rows: 1

   * - change
     - result
   * - free without the check for a read of the same flit
     - "flit freed on the edge that reads it"
   * - second free without the check for a read of the same flit
     - "flit freed on the edge that reads it"
   * - one flit freed per CK_D2 cycle
     - "ACK to credit latency over the larger of 3 and 1 + earlier credits"
   * - free and idle read pointer see ``acked_seq_q`` instead of the decision bypass
     - "ACK to credit latency over the larger of 3 and 1 + earlier credits"
   * - credit register takes the older free only in ``root_phase`` 0, latency watch off
     - "credit returned with another channel or kind than the oldest flit"
   * - read engine waits while the ring is full
     - the cover point of a word decided with an earlier credit still to leave, and with that cover point removed both liveness properties
   * - a replay that arrives during a read is dropped
     - only the cover points of an idle read pointer moved by an acknowledgement and of a second free waiting for a read, because the far side repeats its ``NAK``
   * - a ``NAK`` of the next new flit is ignored
     - no failure, because at this size new traffic always lets the far side leave its NAK state

What it leaves out
^^^^^^^^^^^^^^^^^^

* The counters, words with a wrong ``CHECK`` (the same as no word), words with both ``ACK`` and ``NAK`` set, and ``LINK_SEQ_INIT``.
* A far side that acknowledges less than it has taken, and errors in the wide port.
* An acknowledged flit of an earlier word still in the ring when a word is decided. Outside a replay this needs five acknowledged flits waiting at the decision one CK_D4 cycle earlier and a sixth for the new word, so at least six slots, and the model reaches w of at most 2, where the bound is 3. The term w + 1 rests on the freeing rate. While acknowledged flits wait, two are freed in every CK_D2 cycle, so both free registers are full whenever one is left in the ring and the credits leave one in every CK_ROOT cycle. A copy with a single wide port of six slots and no errors reached such words and met the bound exactly in all of its 51,035,517 states (909 s, liveness not proved). It runs past the time limit and is not kept.
* The write side's own timing and its drops: commits come only on CK_D4 edges, at any rate.
* Resets, the configuration fetch (the masks are valid from the first edge) and the 16-entry ring.

Decisions
---------

The following rules were not settled by the interface as first written and were decided from the model.

* A flit that arrives before the verdict on the previous flit is compared with ``expected`` + 1 only while that previous flit is waiting to be committed: its ``SEQ`` matched, it got a slot and it is not itself being dropped (counterexamples 1 and 2).
* When a flit is not committed, the flit behind it that was taken on the assumption that it would be is dropped and its slot released on the same verdict (counterexample 3). A matched flit that still finds no slot raises a retry request like a flit with a bad CRC. With a die that keeps to its credits this can only happen to a flit that is dropped anyway.
* A replay started while a flit is being read resumes, once the read ends, from the oldest flit not acknowledged at that time (counterexample 4).
* Credits of freed flits return in commit order, and the adapter retires its retry buffer by them. Nothing else tells the adapter that a flit has been delivered.
* The far side is expected to repeat its state (``NAK`` of its expected number while it waits for a replay, else ``ACK`` of its last flit), because the block has no replay timer. A lost or corrupted ``NAK`` is then recovered by the next word.
* The outstanding flits of the interface run up to the next new flit, which during a replay lies beyond the read pointer, so the read side keeps that number as a pointer of its own (``sent_seq`` in the chapter on the credit ledger).
* The latency bound of 11 CK_ROOT cycles holds while at most 10 credits of earlier words are launched after the sampling edge, as the chapter on the credit ledger derives, and the interface says so. A far side that acknowledges flits as they arrive never leaves one waiting, but one good word after a run of discarded words can.
* For the latency bound a replay lasts until the last copy that it resends has left the PCS stream (counterexample 5).
* A far side that repeats ``NAK`` on every CK_D4 edge until the replayed flit reaches it restarts the replay with every word that arrives during a read, so the first flit of the replay is sent again and again, back to back, for one round trip of the far link. This wastes bandwidth but is correct, and the far side can avoid it by repeating a ``NAK`` only after a round trip.
* In the pipeline model a flit that starts on the CK_D4 edge on which a replay takes effect is the first flit of the replay, because the read engine starts from the read pointer that the replay sets on that edge.

Counterexamples
---------------

Each counterexample below was found by the model on the rule as written at the time, and the fix is now in the interface and specification chapters. The testbench cases that follow from them are listed at the end of this chapter.

1. **Speculative compare after a dropped flit.** With every early flit compared with ``expected`` + 1, flits 0 and 1 both fail their CRC. The verdict on 0 raises a retry request for 0, and 1 is dropped. The adapter resends 0 and 1 at once. Resend 0 arrives before the verdict on the dropped flit 1, is compared with 1 and dropped. Resend 1 then arrives before the verdict on resend 0, is compared with 1, matches, and is committed ahead of flit 0 (assertion "flit committed out of the adapter's order"). Fix: compare with ``expected`` + 1 only while the previous flit matched.
2. **Speculative compare against a flit already dropped.** With the first fix alone, flit 0 fails its CRC while flit 1, compared with 1 and given a slot, is dropped at the verdict on 0. The resend of 0 arrives while flit 1 still waits for its own verdict, is compared with 1 and dropped silently. The resend of 1 is then compared with 0 and dropped silently too, no further retry request is raised, and no flit is ever committed again (liveness "every stored flit is delivered and its credit returned" fails). Fix: the previous flit must also hold a slot and not be dropped already.
3. **Slot held by a dropped flit.** Flit 0 fails its CRC with a header that reads as a shared flit, and flit 1, also bad, has a header corrupted to read as channel 0 reserved, so it takes channel 0's only reserved slot. The verdict on 0 drops flit 1, which kept the slot until its own verdict. The resend of flit 0, a good channel 0 flit on a reserved credit, arrives before that verdict, finds no free slot and is handled as bad, so a third retry request and a third resend follow (assertion "a good flit found no free slot of its kind"). No data is lost, but a die that keeps to its credits meets the case that the interface reserved for a die that overran them. Fix: the dropped flit's slot is released on the verdict that drops it.
4. **Replay target behind an acknowledgement.** Flit 0 is corrupted on the far link, and the far side sends ``NAK`` 0 several times before the replayed copy reaches it. The first ``NAK`` starts a replay, a later one arrives while flit 0 is being read again and is held until the read ends, and an ``ACK`` of 0 arrives before that end. When the read ends, the read pointer is set back to flit 0, which is already acknowledged and may be freed at any moment (invariant "ring pointers are ordered", read pointer behind the acknowledged point). Fix: the replay resumes from the oldest flit not acknowledged when the read ends.
5. **Extent of a replay for the latency bound.** In the pipeline model, flit 0 is corrupted on the far link and the far side sends ``NAK`` 0 twice. The first starts a replay and the second arrives while flit 0 is being read again, so the replay restarts when that read ends. The far side then takes the first replayed copy and sends ``ACK`` 0 while the second replayed copy is being read. The free of flit 0 waits for that read, and its credit leaves more than 3 CK_ROOT cycles after the ``ACK``. A second trace shows the same with a flit whose first copy was still in the egress FIFO when the ``NAK`` came, so the replay cannot be taken to end when a new flit first appears on the PCS stream. Fix: the interface now defines a replay as lasting until beat 3 of the last copy that it resends has left, and states the latency bound for acknowledgements outside a replay only.

Three further traces came from mistakes in the pipeline model itself (an odd word read on a CK_D4 edge after a stall, a credit counted twice in an invariant, and a commit register held for two CK_D2 cycles) and were fixed there. The trace from flit numbers modulo 6 is described under the size of the pipeline model.

Testbench cases
---------------

Each case is stated at the ports of one port of the top. Unless a case says otherwise, the registers keep their reset values (with ``NUM_VC`` = 4, channel ``c`` owns slot ``c`` and slots 4 to 15 are shared), the die model starts a resend from the number in ``dieN_retry_seq`` as soon as the flit it is sending ends, and the far model acknowledges every flit it takes and holds ``pcsN_tx_ready`` high.

1. **Two bad flits back to back** (counterexample 1). Stimulus: flits A (``SEQ`` 0) and B (``SEQ`` 1) back to back, both with a bad ``CRC``, then the resends. Expected: two retry requests, both with ``dieN_retry_seq`` = 0, and no third. The far link carries A's payload with link number 0 and then B's with link number 1, each once as a new flit. ``CRC_ERRORS`` = 2 and ``FLITS_IN`` = 2. Credits for A and B come back only after their acknowledgements, in that order.
2. **One bad flit followed by a good one** (counterexample 2). Stimulus: flits A (``SEQ`` 0, bad ``CRC``), B (``SEQ`` 1, good) and C (``SEQ`` 2, good) back to back, then the resends of A, B and C. Expected: one retry request with ``dieN_retry_seq`` = 0. The far link carries A, B and C with link numbers 0, 1 and 2, each once. ``CRC_ERRORS`` = 1 and ``FLITS_IN`` = 3.
3. **Dropped flit holding a reserved slot** (counterexample 3). Stimulus: A1 (``SEQ`` 0, ``VC`` 0, ``SHARED`` 1, bad ``CRC``) and B1 (``SEQ`` 1, ``VC`` 0, ``SHARED`` 0, bad ``CRC``) back to back, then the resends A (``SEQ`` 0, ``VC`` 0, ``SHARED`` 0, good) and B (``SEQ`` 1, ``VC`` 1, ``SHARED`` 0, good). The die spent one reserved credit of channel 0 on A and one of channel 1 on B. Expected: exactly two retry requests, both with ``dieN_retry_seq`` = 0. The far link carries A and then B, each once as a new flit, and their credits come back as channel 0 reserved and channel 1 reserved. ``CRC_ERRORS`` = 2.
4. **Repeated NAK and an ACK during the replay read** (counterexample 4). Stimulus: flit A (``SEQ`` 0, ``VC`` 0, ``SHARED`` 0). The far model treats the first copy of link number 0 as corrupted and, after a round trip of 64 CK_D4 cycles, drives ``NAK`` 0 on every CK_D4 edge until a good copy of link number 0 has reached it, then ``ACK`` 0 on every edge, with the same delay. As soon as A's credit comes back, the die sends flit D (``SEQ`` 1, ``VC`` 0, ``SHARED`` 0), which can only go to slot 0. Expected: one credit for A (channel 0, reserved) and no beat 0 with link number 0 on the PCS stream after it. Every copy of link number 0 carries A's payload and D leaves with link number 1. ``REPLAYS`` counts the ``NAK`` words that were acted on.
5. **ACK during a repeated replay of the same flit** (counterexample 5). Stimulus: flit A. The far model treats the first copy of link number 0 as corrupted and answers with ``NAK`` 0 on two consecutive CK_D4 edges after it, takes the next good copy of link number 0, and sends ``ACK`` 0 on the first CK_D4 edge after that copy's beat 3, with no further delay. Expected: A's credit (channel 0, reserved) comes back once. It may come later than 3 CK_ROOT cycles after the ``ACK``, because the ``ACK`` falls inside the replay, and the measurement of ``ack_credit_cycles`` must leave out every ``ACK`` sampled between a ``NAK`` that names an outstanding flit and beat 3 of the last copy that the replay resends. Every copy of link number 0 carries A's payload.
