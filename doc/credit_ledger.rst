Credit ledger
=============

The credit ledger decides every far acknowledgement word, frees the slots of acknowledged flits and returns their credits to the die. It works on state held by three units of the read side. The read scheduler keeps the commit-order ring and the read engine, the egress gearbox counts the flits that have gone out on the PCS stream, and ``cpb_credit_ledger`` keeps the acknowledged point, the decision stage, the initial credit engine, the credit output register and three counters. A word is decided in the CK_D2 cycle after it is sampled, and outside a replay the first credit that it frees leaves on the third CK_ROOT edge after the sampling edge.

Link numbers and pointers
-------------------------

Pointers are 8-bit flit numbers that count committed flits from 0 at reset. The link number of a flit is its flit number plus ``LINK_SEQ_INIT``, modulo 256. Flits are committed in the order in which they get link numbers, so the flit with number ``n`` always sits in ring entry ``n`` mod 16, and the ring is indexed by the low four bits of a pointer. Differences between pointers are taken modulo 256 and never exceed 16.

The egress adds ``LINK_SEQ_INIT`` when it writes ``SEQ``, and the ledger subtracts it from ``ACK_SEQ`` and ``NAK_SEQ`` before it compares them with its pointers, so nothing else depends on the configured start. Each of the two units keeps a register copy of ``cfg_link_seq_init``, which holds while the port is configured.

.. list-table:: Pointers
   :header-rows: 1

   * - pointer
     - unit
     - clock
     - meaning
   * - ``head_seq``
     - read scheduler
     - CK_D2
     - oldest flit whose slot has not been freed
   * - ``acked_seq``
     - credit ledger
     - CK_D2
     - oldest flit not acknowledged
   * - ``sent_seq``
     - egress gearbox
     - CK_D4
     - next new flit number, one past the newest flit whose beat 0 has been transferred
   * - ``send_seq``
     - read scheduler
     - CK_D2
     - flit being read, or the next flit to read
   * - ``tail_seq``
     - read scheduler
     - CK_D2
     - flit number of the next commit

At every edge ``head_seq`` <= ``acked_seq`` <= ``sent_seq`` <= ``tail_seq`` and ``head_seq`` <= ``send_seq`` <= ``tail_seq`` hold, and ``tail_seq`` - ``head_seq`` is at most 16. The outstanding flits of the interface are those from ``acked_seq`` up to ``sent_seq``. A flit counts as sent for a word sampled at CK_D4 edge e when its beat 0 was transferred at an edge before e, so the decision uses the value that ``sent_seq`` had just before e.

Registers and tables
--------------------

.. list-table:: State of the acknowledgement path
   :header-rows: 1

   * - register
     - unit
     - clock
     - reset
     - content
   * - ``ring_slot``, ``ring_vc``, ``ring_shared``
     - scheduler
     - CK_D2
     - none
     - 16 entries of slot, channel and kind, written at ``tail_seq`` on ``commit_valid``
   * - ``head_seq_q``, ``send_seq_q``, ``tail_seq_q``
     - scheduler
     - CK_D2
     - 0
     - pointers
   * - ``reading_q``
     - scheduler
     - CK_D2
     - 0
     - a flit is being read, and the word last read is held in ``buf_rd_addr``
   * - ``replay_pending_q``
     - scheduler
     - CK_D2
     - 0
     - a replay request arrived while a flit was being read
   * - ``beat_credit_q``
     - scheduler
     - CK_D2
     - 3
     - free entries of the egress beat FIFO, less beats in flight
   * - ``free_valid``, ``free_slot``, ``free_vc``, ``free_shared``
     - scheduler
     - CK_D2
     - valid 0
     - the older slot freed in this CK_D2 cycle and its channel and kind
   * - ``free_second_valid``, ``free_second_slot``, ``free_second_vc``, ``free_second_shared``
     - scheduler
     - CK_D2
     - valid 0
     - the next slot in link order freed in the same CK_D2 cycle, and its channel and kind
   * - ``sent_seq_q``, ``tx_beat_q``
     - egress
     - CK_D4
     - 0
     - next new flit number, and the index of the next beat to transfer
   * - ``link_init_q``
     - egress
     - CK_D4
     - none
     - copy of ``cfg_link_seq_init``
   * - ``ack_word_q``, ``ack_valid_q``, ``ack_sent_q``
     - ledger
     - CK_D4
     - valid 0
     - port register of ``far_ack_word`` and ``far_ack_valid``, and ``sent_seq`` as it was before the sampling edge
   * - ``acked_seq_q``
     - ledger
     - CK_D2
     - 0
     - acknowledged point
   * - ``link_init_q``
     - ledger
     - CK_D2
     - none
     - copy of ``cfg_link_seq_init``
   * - ``replay_q``, ``nak_event_q``, ``error_event_q``
     - ledger
     - CK_D2
     - 0
     - one-cycle results of a decision
   * - ``region_count_q``, ``shared_count_q``, ``shared_credits_q``
     - ledger
     - CK_ROOT
     - none
     - slots of each region, shared slots, and min(``CREDIT_INIT``, shared slots)
   * - ``init_state_q``, ``init_vc_q``, ``init_left_q``
     - ledger
     - CK_ROOT
     - waiting
     - initial credit engine: state, channel and credits left for it
   * - ``credit_valid_q``, ``credit_vc_q``, ``credit_shared_q``
     - ledger
     - CK_ROOT
     - valid 0
     - the ``die_credit_*`` outputs
   * - ``count_q``, ``low_full_q``
     - ledger
     - CK_ROOT
     - 0
     - the counters ``FLITS_OUT``, ``REPLAYS`` and ``LINK_ERRORS``, and a flag per counter that its lower 16 bits are all ones

There is no credit queue. At most two slots are freed in each CK_D2 cycle, the credit output sends one credit in each of its two CK_ROOT cycles, and a returned credit always wins the output register, so the older free leaves as a credit on the next CK_ROOT edge and the second one on the edge after.

Acknowledgement pipeline
------------------------

Let e be the CK_D4 edge at which ``far_ack_word`` is sampled. Edges are counted in CK_ROOT cycles after it, so e+2 is the CK_D2 edge in the middle of the CK_D4 cycle and e+4 the next CK_D4 edge.

.. list-table:: Stages
   :header-rows: 1

   * - edge
     - clock
     - action
   * - e
     - CK_D4
     - ``ack_word_q`` and ``ack_valid_q`` take the port, ``ack_sent_q`` takes ``sent_seq_q``
   * - e to e+2
     - CK_D2, ``d2_first`` = 1
     - the decision is computed from ``ack_word_q``, ``ack_sent_q`` and ``acked_seq_q``
   * - e+2
     - CK_D2
     - ``acked_seq_q`` takes the decided point, ``replay_q``, ``nak_event_q`` and ``error_event_q`` are set, and the scheduler frees its first two flits through the bypass below
   * - e+3, e+4
     - CK_ROOT
     - ``credit_valid_q`` launches the credits of the first and the second freed flit
   * - e+4, e+6, ...
     - CK_D2
     - the scheduler frees up to two further acknowledged flits on each edge, whose credits follow on the next two CK_ROOT edges

The decision is made only in the CK_D2 cycle with ``d2_first`` = 1, so each word is decided exactly once. With ``ack_valid_q`` low nothing happens. With a wrong ``CHECK`` the word is discarded and ``error_event_q`` is set. Otherwise, with ``n`` = ``ack_sent_q`` - ``acked_seq_q``, ``ack`` = ``ACK_SEQ`` - ``LINK_SEQ_INIT`` and ``nak`` = ``NAK_SEQ`` - ``LINK_SEQ_INIT``, the rules of the interface become the following.

.. list-table:: Decision
   :header-rows: 1

   * - word
     - condition
     - ``acked_seq_q``
     - ``replay_q``
     - ``nak_event_q``
   * - ``NAK`` set
     - ``nak`` - ``acked_seq_q`` < ``n``
     - ``nak``
     - 1
     - 1
   * - ``NAK`` set
     - ``nak`` - ``acked_seq_q`` = ``n``
     - ``nak``
     - 0
     - 1
   * - ``NAK`` set
     - otherwise
     - unchanged
     - 0
     - 0
   * - ``ACK`` set, ``NAK`` clear
     - ``ack`` - ``acked_seq_q`` < ``n``
     - ``ack`` + 1
     - 0
     - 0
   * - ``ACK`` set, ``NAK`` clear
     - otherwise
     - unchanged
     - 0
     - 0

``REPLAYS`` therefore counts every ``NAK`` word that is not ignored, including one that names the next new number and replays nothing.

Freeing and credits
-------------------

In every CK_D2 cycle the scheduler frees the flit at ``head_seq`` when ``head_seq`` differs from the acknowledged point and that flit is not being read (``reading_q`` and ``send_seq_q`` = ``head_seq_q``). It then sets ``free_valid`` with the slot, channel and kind from the ring entry. In the same cycle it frees the flit at ``head_seq`` + 1 too when that flit is also acknowledged and not being read, and sets ``free_second_valid`` with its entry. ``head_seq_q`` advances by the number of flits freed. Both slots go to the allocator, which returns them to the free set on the same edge, and both channels and kinds go to the ledger.

The ledger's credit register takes ``free_valid`` in the first CK_ROOT cycle of each CK_D2 cycle (``root_phase`` 0 or 2) and ``free_second_valid`` in the second (``root_phase`` 1 or 3). A returned credit has priority, and the initial credit engine sends only in a cycle in which neither is taken. Freed credits therefore leave at one a CK_ROOT cycle, the rate of the die port.

Replay and skip
---------------

The read engine starts a flit only on a CK_D4 edge and issues its eight words in pairs, the even word on a CK_D4 edge and the odd word on the following CK_D2 edge. It needs a committed flit and a beat credit for each pair. A flit, once started, is always read to its end, so it leaves the egress complete.

``replay_q`` reaches the scheduler on e+2. While no flit is being read, ``send_seq_q`` is set to ``acked_seq`` on the next CK_D2 edge. While a flit is being read, ``replay_pending_q`` is set instead, and ``send_seq_q`` is set to ``acked_seq`` on the first CK_D2 edge after the last word of that flit has been issued. That edge is a CK_D4 edge, so the replayed flit can start on it. Because a ``NAK`` sets ``acked_seq`` to the flit named by ``NAK_SEQ`` and later words only move it forward, the replay starts from that flit or from a later one that an ``ACK`` has covered in the meantime.

While no flit is being read, ``send_seq_q`` also follows ``acked_seq`` whenever ``acked_seq`` - ``send_seq_q`` lies between 1 and 16. Flits that an acknowledgement covers before their first read is issued are therefore skipped. Flits already read into the egress beat FIFO are still sent, and the far side must drop them as duplicates.

A flit below ``sent_seq`` is sent again with its own link number, and ``sent_seq_q`` advances only when beat 0 of the flit numbered ``sent_seq_q`` is transferred, which the egress sees from the link number in ``SEQ``.

Initial credits
---------------

The slot count of every region, the number of shared slots and min(``CREDIT_INIT``, shared slots) are registers that follow the masks, so the engine itself only counts down. It waits until ``masks_valid`` is high and loads ``init_left_q`` with the count of channel 0 on the next cycle. In each CK_ROOT cycle that no returned credit takes, it sends one reserved credit of channel ``init_vc_q`` and counts down. At zero it moves to the next channel and loads that channel's count, which costs one cycle per channel, an empty one included. After the last channel it loads min(``CREDIT_INIT``, shared slots) and sends that many shared credits with channel 0, then stops until the next reset. From the first credit to the last it takes at most 16 + ``NUM_VC`` CK_ROOT cycles, plus one for each returned credit that falls in between. No flit can be committed, sent and acknowledged in that time, so in operation returned credits never fall between initial ones.

Counters
--------

.. list-table:: Counters
   :header-rows: 1

   * - counter
     - event
     - source
   * - ``FLITS_OUT``
     - beat 0 of any flit transferred on the PCS stream
     - egress pulse ``flit_sent``, CK_D4, taken at ``root_phase`` 0
   * - ``REPLAYS``
     - ``nak_event_q``
     - CK_D2, taken at ``root_phase`` 0 or 2
   * - ``LINK_ERRORS``
     - ``error_event_q``
     - CK_D2, taken at ``root_phase`` 0 or 2

The counters are 32-bit CK_ROOT registers that wrap, and they drive ``sts_flits_out``, ``sts_replays`` and ``sts_link_errors`` directly. The upper 16 bits of a counter take their carry from ``low_full_q``, registered one cycle after the lower half became all ones. That is exact because no counter sees events on two CK_ROOT cycles in a row.

Stalls and bypasses
-------------------

The acknowledgement path has one bypass. In the CK_D2 cycle in which a word is decided, the ledger's ``acked_seq`` output already carries the decided point, so the scheduler frees the first two flits, and moves an idle ``send_seq_q`` past acknowledged flits, on the same edge that writes ``acked_seq_q``. ``acked_seq`` is therefore not a register output. In every other CK_D2 cycle it equals ``acked_seq_q``. Flits start only on CK_D4 edges, which are never decision edges, so a flit start never sees the bypass.

It has three stalls:

* A flit is not freed while it is being read.
* The initial credit engine waits in a CK_ROOT cycle in which a returned credit takes the output register.
* The read engine waits for a beat credit and for a committed flit, and a replay waits for the end of the flit being read.

The egress also bypasses its beat FIFO when the FIFO is empty and the PCS is ready, which keeps three FIFO entries enough for full rate.

Latency
-------

From the CK_D4 edge e' that samples an ``ACK`` word to the CK_ROOT edge that launches the first credit that it frees is exactly 3 CK_ROOT cycles when at most two credits of earlier words are launched after e' and the oldest acknowledged flit is not being read. With w such credits and w of 3 or more, it is w + 1 cycles, because freed credits leave one a cycle in link order. The limit of 11 cycles therefore holds while w is at most 10. An ``ACK`` of A flits sampled on e leaves A - 2 of its credits to be launched after e+4, so a word on the next CK_D4 edge misses the limit when A is 13 or more. The largest figure comes after an ``ACK`` of all but one outstanding flit: 14 cycles in the 16-flit builds and 30 in the 32-flit builds. A correct far side acknowledges only flits that it has received whole, whose reads have ended. The limit does not apply during a replay, when the oldest flit can be the one being read again.
