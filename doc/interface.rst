Interface
=========

This chapter gives every port and register of Whirlwind-CPB as seen from outside, and the behaviour that a testbench can check at them. Sizes use the package constants of ``cpb_pkg``: ``NUM_VC`` virtual channels (4 in this build), 16 slots a port, 8-bit sequence numbers.

Flit format
-----------

A flit is 2048 bits (256 bytes). Flit bit ``b`` is bit ``b mod 128`` of ingress beat ``b / 128``, bit ``b mod 256`` of buffer word ``b / 256`` and bit ``b mod 512`` of egress beat ``b / 512``. The block reads three header fields and one trailer field. All other bits are payload and pass unchanged.

.. list-table:: Flit fields
   :header-rows: 1

   * - field
     - flit bits
     - meaning
   * - ``SEQ``
     - 7:0
     - sequence number. From the die it is the adapter's number, and towards the far side the block writes its own link sequence number here.
   * - ``VC``
     - 10:8
     - virtual channel, 0 to ``NUM_VC`` - 1
   * - ``SHARED``
     - 11
     - kind of credit that the die spent on the flit: 0 reserved, 1 shared
   * - ``CRC``
     - 2047:2016
     - flit check value

The check value is a CRC-32 with generator polynomial 0x04C11DB7. The register is preset to all ones, and the message is the 2048-bit flit with the ``CRC`` field read as zero, taken from bit 0 upwards. For each message bit ``d`` the register ``c`` is updated as ``f = c[31] ^ d``, ``c = (c << 1) ^ (f ? 0x04C11DB7 : 0)``. No bit is reflected and the final value is not inverted. The ``CRC`` field holds the final register value.

Ports of the top
----------------

Die ports carry the port index ``N`` (0 to 3). Input and output delays count from the mean clock arrival at the port registers.

.. list-table:: Top-level ports
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - budget
   * - ``ck_root``
     - in
     - 1
     - CK_ROOT source
     - west
     -
   * - ``rst_n``
     - in
     - 1
     - CK_ROOT
     - west
     - in 400 ps
   * - ``dieN_flit_data``
     - in
     - 128
     - CK_ROOT
     - north
     - in 400 ps
   * - ``dieN_flit_valid``
     - in
     - 1
     - CK_ROOT
     - north
     - in 400 ps
   * - ``dieN_flit_ready``
     - out
     - 1
     - CK_ROOT
     - north
     - out 360 ps
   * - ``dieN_retry_valid``
     - out
     - 1
     - CK_ROOT
     - north
     - out 360 ps
   * - ``dieN_retry_seq``
     - out
     - 8
     - CK_ROOT
     - north
     - out 360 ps
   * - ``dieN_credit_valid``
     - out
     - 1
     - CK_ROOT
     - north
     - out 360 ps
   * - ``dieN_credit_vc``
     - out
     - 3
     - CK_ROOT
     - north
     - out 360 ps
   * - ``dieN_credit_shared``
     - out
     - 1
     - CK_ROOT
     - north
     - out 360 ps
   * - ``pcsN_tx_data``
     - out
     - 512
     - CK_D4
     - south
     - out 1.6 ns
   * - ``pcsN_tx_valid``
     - out
     - 1
     - CK_D4
     - south
     - out 1.6 ns
   * - ``pcsN_tx_ready``
     - in
     - 1
     - CK_D4
     - south
     - in 1.6 ns
   * - ``farN_ack_word``
     - in
     - 64
     - CK_D4
     - south
     - in 1.95 ns
   * - ``farN_ack_valid``
     - in
     - 1
     - CK_D4
     - south
     - in 1.95 ns
   * - ``lt_in``
     - in
     - 288
     - CK_ROOT
     - north
     - in 420 ps
   * - ``lt_out``
     - out
     - 288
     - CK_ROOT
     - south
     - out 420 ps
   * - ``hclk``
     - in
     - 1
     - HCLK source
     - west
     -
   * - ``hresetn``
     - in
     - 1
     - asynchronous
     - west
     - set_max_delay 0.8888 ns
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hburst[2:0]``, ``ahb_hprot[3:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     -
     - HCLK
     - west
     - in 2.0 ns
   * - ``ahb_hrdata[31:0]``, ``ahb_hreadyout``, ``ahb_hresp``
     - out
     -
     - HCLK
     - west
     - out 2.0 ns
   * - ``tck``
     - in
     - 1
     - TCK source
     - west
     -
   * - ``scan_mode``, ``scan_en``
     - in
     - 1
     - static, TCK in shift
     - west
     - in 2.0 ns
   * - ``scan_in``
     - in
     - 36
     - TCK
     - west
     - in 2.0 ns
   * - ``scan_out``
     - out
     - 36
     - TCK
     - west
     - out 2.0 ns

``pcsN_tx_*`` and ``farN_ack_*`` change and are sampled only on CK_ROOT edges that are also CK_D4 rising edges. The PCS divides the same PLL under the same ``rst_n``, so both sides agree on which edges those are (see the section on reset).

Die flit stream
---------------

``dieN_flit_data`` and ``dieN_flit_valid`` form a valid/ready stream. A beat is transferred on a CK_ROOT rising edge at which ``valid`` and ``ready`` are both high. Sixteen beats make one flit, beat 0 first, with no framing signal: the block counts beats from reset. Gaps between beats are allowed. ``dieN_flit_ready`` is low while the port is in reset and until its configuration has been fetched (see below). It rises with the region masks, which can be a few cycles before the first initial credit, and the die sends nothing before it holds a credit. Outside reset it stays high, because the die only sends flits for which it holds a credit.

Flit acceptance
^^^^^^^^^^^^^^^

The block keeps the number of the next flit that it expects, ``expected``, which is 0 after reset. A flit is committed, and later sent to the far side, only when its CRC is good and its ``SEQ`` equals ``expected``; ``expected`` then advances by one. Flits are committed in arrival order.

* A flit with a bad CRC is never committed. For each such flit, also while later flits are being dropped, the block raises ``dieN_retry_valid`` for one cycle with ``dieN_retry_seq`` = ``expected`` at that time. The adapter must then resend every flit from ``expected`` onwards.
* A flit with a good CRC and another ``SEQ`` is dropped silently. Such flits are resends that the block already holds, or later flits sent before the adapter saw a retry request.
* A flit that arrives before the verdict on the previous flit is compared with ``expected`` + 1 while that previous flit is waiting to be committed, that is, its ``SEQ`` matched, it got a slot and it is not itself being dropped. Otherwise it is compared with ``expected``. If the previous flit then proves bad, the later flit is dropped whatever its own verdict, its slot is released at once, and it raises a retry request only if its own CRC is also bad.

Retry requests can repeat the same number. Each resend from the same number is handled by the same rules, so extra resends are dropped and a lost or corrupted resend raises another request.

Credits
^^^^^^^

Each port has 16 slots. Each channel ``c`` has a reserved region of slots set by ``REGION_c``, and slots in no region are shared by all channels. The die holds, per channel, a count of reserved credits and, per port, one count of shared credits. It spends one credit for each new flit and marks the kind in the ``SHARED`` bit: a reserved credit of the flit's own channel if it has one, else a shared credit. A resend spends no credit. The block stores a flit with ``SHARED`` = 0 only in a free slot of that channel's region, and one with ``SHARED`` = 1 only in a free shared slot, so no channel ever borrows another channel's reserved slot.

Credits come back on ``dieN_credit_valid`` (one cycle per credit), with ``dieN_credit_vc`` and ``dieN_credit_shared`` naming the channel and kind. They are returned only:

* after reset, once the configuration has been fetched: first the reserved credits, channel 0 first, one for each slot that the channel owns, then ``CREDIT_INIT`` shared credits (at most the number of shared slots); ``dieN_credit_vc`` of a shared initial credit is 0;
* when a far acknowledgement frees a committed flit: one credit of the flit's own kind and channel. These credits come back in commit order, which is the order of the adapter's sequence numbers, so the adapter can retire its retry buffer by them.

A dropped flit and a flit with a bad CRC return no credit; their slot is released inside the block and waits for the resend, which uses the credit already spent. A flit whose ``SEQ`` matched but whose kind has no free slot is not stored, and it is handled as a flit with a bad CRC, which includes its retry request. With a die that keeps to its credits this happens only to a flit that is dropped anyway, behind a bad flit whose corrupted header claimed the slot.

Far link
--------

``pcsN_tx_data``, ``pcsN_tx_valid`` and ``pcsN_tx_ready`` form a valid/ready stream on CK_D4 edges. A flit is four beats, beat 0 first. The PCS may hold ready low for any time; data and valid then hold. ``pcsN_tx_valid`` is low throughout reset and at the first CK_D4 edge after reset.

Each committed flit is sent in commit order. The block replaces ``SEQ`` with its own link sequence number, which is ``LINK_SEQ_INIT`` for the first flit after reset and advances by one for each new flit (not for replays), and replaces ``CRC`` with the value computed over the rewritten flit.

The far side answers on ``farN_ack_word`` with ``farN_ack_valid``, sampled on CK_D4 edges:

.. list-table:: Far acknowledgement word
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 0
     - ``ACK``
     - every flit up to and including ``ACK_SEQ`` is acknowledged
   * - 1
     - ``NAK``
     - every flit before ``NAK_SEQ`` is acknowledged, and flits from ``NAK_SEQ`` on must be sent again
   * - 7:2
     -
     - reserved, ignored
   * - 15:8
     - ``ACK_SEQ``
     - link sequence number
   * - 23:16
     - ``NAK_SEQ``
     - link sequence number
   * - 31:24
     -
     - reserved, ignored
   * - 63:32
     - ``CHECK``
     - bitwise complement of bits 31:0

A word whose ``CHECK`` is wrong is discarded and counted in ``LINK_ERRORS``. With both ``ACK`` and ``NAK`` set, ``NAK`` alone is acted on. Outstanding flits are those sent and not yet acknowledged, at most 16. An ``ACK_SEQ`` that names no outstanding flit is ignored. A ``NAK_SEQ`` that names an outstanding flit acknowledges all older ones and starts a replay from it; a ``NAK_SEQ`` equal to the next new number acknowledges every outstanding flit and replays nothing; any other ``NAK_SEQ`` is ignored. A flit that has started on the PCS stream is always finished. A replay resends the outstanding flits from ``NAK_SEQ`` in order with their original link numbers, then new flits follow. An acknowledgement that arrives during a replay also covers flits waiting to be resent, and those are skipped. After an ``ACK``, at most one flit that it covers and whose beat 0 had not been transferred by the sampling edge is still sent whole. A replay that has not yet rewound when a ``NAK`` of the next new number arrives still rewinds to the oldest flit not acknowledged, so that flit can be sent twice. The far side drops a copy of a link number that it already holds. A slot is freed, and its credit returned, only once no read of it is in progress.

Latency: from the CK_D4 edge at which an ``ACK`` word is sampled to the CK_ROOT edge that launches the first credit that it frees is 3 CK_ROOT cycles, or w + 1 cycles when w, the number of credits of earlier words that are launched after that edge, is 3 or more. Freed credits leave one in each CK_ROOT cycle, in link order. The bound of 11 cycles therefore holds while w is at most 10. A word that finds more credits waiting misses it, because the die port carries one credit a cycle. That takes an earlier word that acknowledged 13 or more flits at once, and the worst case is an ``ACK`` of 15 flits followed on the next CK_D4 edge by an ``ACK`` of one more flit, whose credit leaves 14 cycles after its word is sampled (30 cycles in the 32-flit builds, after an ``ACK`` of 31 flits). The bound applies to acknowledgements of flits whose beat 3 has left. A flit still being read is freed when its read ends. The bound holds outside a replay. A replay lasts from the CK_D4 edge that samples the ``NAK`` word that starts it until beat 3 of the last copy that it resends has left on ``pcsN_tx``, because the flit that an acknowledgement frees can be one that the replay is reading again, and it is freed only when that read ends.

Registers
---------

The register block is an AHB-Lite slave on HCLK with zero wait states. ``ahb_hreadyout`` is always high and ``ahb_hresp`` always OKAY. A transfer is taken when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are high. Reads return the whole 32-bit register whatever ``ahb_hsize``, and a part-word read returns the register of the word that holds its address. Writes with ``ahb_hsize`` below 2 (byte, halfword) are ignored. Bits outside the fields read 0 and ignore writes. Addresses with no register read 0 and ignore writes. ``ahb_hburst`` and ``ahb_hprot`` are not used. A read in the data phase after a write to the same address returns the new value. ``ahb_hrdata`` is defined only in the data phase of a read that was taken, and its value at other times is undefined. Times given for reads refer to the HCLK edge that samples the read's address phase.

.. list-table:: Register map (byte addresses; port ``p`` at 0x100 x (``p`` + 1))
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x43504201
     - constant
   * - 0x004
     - ``STATUS``
     - RO, W1C
     - 0
     - [3:0] ``CFG_LOADED`` per port (RO), [7:4] ``PHASE_ERROR`` per port (sticky, write 1 to clear), [11:8] ``CFG_REJECTED`` per port (sticky, write 1 to clear)
   * - 0x008
     - ``PARAMS``
     - RO
     - ``NUM_VC`` | 16 << 8
     - [2:0] ``NUM_VC``, [12:8] slots per port
   * - 0x100 x (p+1) + 4 x c
     - ``REGION_c``, c < ``NUM_VC``
     - RW
     - ``BASE`` = c, ``SIZE`` = 1
     - [3:0] ``BASE``, [11:8] ``SIZE``
   * - 0x100 x (p+1) + 0x20
     - ``CREDIT_INIT``
     - RW
     - 16 - ``NUM_VC``
     - [4:0] shared credits issued after reset
   * - 0x100 x (p+1) + 0x24
     - ``LINK_SEQ_INIT``
     - RW
     - 0
     - [7:0] link sequence number of the first flit sent after reset
   * - 0x100 x (p+1) + 0x40
     - ``FLITS_IN``
     - RO
     - 0
     - flits committed
   * - 0x100 x (p+1) + 0x44
     - ``FLITS_OUT``
     - RO
     - 0
     - flits sent to the far side, replays included
   * - 0x100 x (p+1) + 0x48
     - ``CRC_ERRORS``
     - RO
     - 0
     - flits from the die with a bad CRC, and matching flits that found no free slot; each flit counts once
   * - 0x100 x (p+1) + 0x4C
     - ``REPLAYS``
     - RO
     - 0
     - ``NAK`` words acted on
   * - 0x100 x (p+1) + 0x50
     - ``LINK_ERRORS``
     - RO
     - 0
     - acknowledgement words discarded for a wrong ``CHECK``

Region ``c`` holds slots ``BASE`` to ``BASE`` + ``SIZE`` - 1 that lie below 16; a ``SIZE`` of 0 counts as 1. A slot claimed by several regions belongs to the lowest channel, and a channel owns the slots of its region that no lower channel claims. Channel 0 always owns slot ``BASE`` of ``REGION_0``.

Every channel must own at least one slot at every port, because a channel without one depends on shared slots that other channels can hold, and can deadlock behind them. The fetch after ``rst_n`` checks this for each port on the values that it copies. A port whose ``REGION_c`` registers leave some channel without a slot of its own is rejected: it takes the reset values of ``REGION_c`` (``BASE`` = c, ``SIZE`` = 1) and of ``CREDIT_INIT`` (16 - ``NUM_VC``) instead, and its ``CFG_REJECTED`` bit is set. ``LINK_SEQ_INIT`` is taken as written, since the far side numbers flits from it. The other ports are not affected, and the registers keep and read back the values written. A rejected port behaves exactly as after a reset with the reset configuration, and every channel of it can send at full rate.

``CFG_REJECTED`` is set on the HCLK edge at which the fetch copies the registers, so it already reads 1 when ``CFG_LOADED`` first reads 1. It stays set until a write of 1 to it or ``hresetn``, and every later fetch that rejects the port sets it again. A fetch that accepts the port leaves the bit as it was. Since ``hresetn`` leaves every port on the configuration that it fetched last, a rejected port keeps its reset configuration after ``hresetn`` while its bit reads 0, until the next ``rst_n``. The check adds no cycle to the fetch.

The configuration registers (``REGION_c``, ``CREDIT_INIT``, ``LINK_SEQ_INIT``) act on a port only at the end of a reset by ``rst_n``: the port then fetches all of them by handshake and uses them until the next ``rst_n``. A write at any other time is held in the register and read back, but takes effect at the next ``rst_n``. A write that lands while a fetch is in progress may or may not be taken by that fetch, and is always taken by the next one. The counters are 32 bits, wrap, are cleared by ``rst_n``, and are copied into the register block by a free-running handshake every 6 HCLK cycles. A read returns the count that the counter held at one CK_ROOT edge less than 9 HCLK periods minus 2 CK_ROOT periods before the end of the read's data phase (43.2 ns with the clocks of the specification, 43.4 ns in the 1,250 MHz grade). ``CFG_LOADED`` is 1 once the port's fetch after ``rst_n`` has completed. The four ports share one fetch, so the four bits always read the same. ``PHASE_ERROR`` is set when a partition's CK_D4 divider is seen out of phase with the top's divider.

Simultaneous requests
---------------------

The table gives the outcome wherever two requests can meet on one register, slot, credit or output in the same or in overlapping cycles. Edges E0 to E11 are those defined under Resets, and the test column names the testbench run that exercises the case.

.. list-table:: Requests that meet
   :header-rows: 1

   * - requests
     - outcome
     - test
   * - Beat 0 of a flit and the verdict on the flit before it
     - A flit whose beat 0 is taken 1 to 3 CK_ROOT edges after beat 15 of the flit before it arrives before that flit's verdict (see Flit acceptance). One whose beat 0 is taken 4 or more edges after, which is on or after the edge that raises ``dieN_retry_valid`` for a bad flit, is compared with ``expected`` as updated by that verdict.
     - ``die_errors``
   * - Beat 0 of a flit taken 4 edges after beat 15 of a flit that held a slot and fails
     - When CK_D2 rises 6 edges after that beat 15, the failed flit's slot is still held when the later flit asks for one. The later flit then takes another free slot of its kind, or with none free it is handled as a flit with a bad CRC. From 5 edges on, the slot is free for it.
     - ``die_errors``
   * - An initial credit and a credit freed by an ``ACK`` in the same cycle
     - This cannot occur, because no flit can be acknowledged before the last initial credit has left. The freed credit has priority.
     - none
   * - Several flits freed together, of one or several channels
     - See Credits and Far link.
     - ``workload``
   * - ``ACK`` and ``NAK`` in one word
     - See Far link.
     - ``far_errors``
   * - An ``ACK`` during a replay, or of a flit that is being read
     - See Far link.
     - ``far_errors``, ``model_cases``
   * - An ``ACK`` or ``NAK`` word sampled on the CK_D4 edge that transfers beat 0 of the first copy of the flit that it names
     - That flit is not yet outstanding for the word. An ``ACK_SEQ`` naming it is ignored, and a ``NAK_SEQ`` naming it acknowledges every older flit and replays nothing.
     - ``far_errors``
   * - A ``NAK`` word that starts a replay while flits are being sent
     - At most one flit whose beat 0 has not been transferred by the sampling edge is still sent whole, before the first copy of the replay.
     - ``far_errors``
   * - An ``ACK`` or ``NAK`` word sampled from E11 until ``dieN_flit_ready`` rises
     - No flit is outstanding, so only ``REPLAYS`` and ``LINK_ERRORS`` can change. The block takes ``LINK_SEQ_INIT`` as 0 until the fetch has loaded it, so a ``NAK`` word whose ``NAK_SEQ`` is 0 or ``LINK_SEQ_INIT`` may or may not be counted.
     - ``resets``
   * - A read and a write of one buffer slot in the same CK_D2 cycle
     - This cannot occur. A flit is read only after it has been written whole and committed, and its slot is written again no earlier than 3 CK_D2 edges after its last read.
     - none
   * - A read in the data phase after a write to the same address
     - See Registers.
     - ``registers``
   * - A write of 1 to a ``PHASE_ERROR`` bit while a phase mismatch is seen
     - The bit stays set. The mismatch sets it again on every HCLK edge while it lasts, so a clear takes effect only once the mismatch has been gone for 3 HCLK cycles.
     - none
   * - Reads of counters while they count
     - Each read returns the count that the counter held at one CK_ROOT edge. All twenty counters are copied together every six HCLK cycles, so reads that fall between the same two copies return counts of the same edge.
     - ``registers``
   * - A counter counting past 0xFFFFFFFF
     - See Registers.
     - none
   * - A write to a configuration register near the fetch after ``rst_n``
     - The fetch copies the configuration registers on one HCLK edge. A write that lands before E9 is taken. A later write, up to the read that first returns ``CFG_LOADED`` = 1, may or may not be taken, and if it is taken, so is every write that landed before it. The slot ownership check judges exactly the values that the fetch copies, so a port takes either those values or its reset configuration, and ``CFG_REJECTED`` agrees with what it took.
     - ``resets``, ``registers``
   * - A write of 1 to a ``CFG_REJECTED`` bit on the HCLK edge at which a fetch rejects that port
     - The bit stays set.
     - ``registers``
   * - Fetches of the four ports after ``rst_n``
     - The four ports share one handshake. They take their registers from the same HCLK edge, and their ``CFG_LOADED`` bits always read the same.
     - ``registers``, ``resets``
   * - Reads of ``STATUS`` or a counter soon after ``rst_n`` falls
     - ``CFG_LOADED`` reads 0 from 3 HCLK cycles, and the counters read their cleared values from 9 HCLK cycles, after the fourth CK_ROOT edge after ``rst_n`` is first sampled low. Earlier reads can return the values from before the reset.
     - ``registers``
   * - ``hresetn`` falling during a bus transfer
     - A write whose data phase ends on an HCLK edge at which ``hresetn`` is low is lost, because every register takes its reset value on that edge.
     - ``resets``
   * - ``rst_n`` falling again during the fetch after ``rst_n``
     - The fetch is abandoned. A copy that the register block makes for it, and the ``CFG_REJECTED`` bit that such a copy sets, land before the next E0 when ``rst_n`` is low for the minimum length of Resets, and the next fetch copies the registers afresh with the timing of ``dieN_flit_ready`` that the specification gives. A shorter low can let that fetch take the abandoned copy or wait for its acknowledge.
     - ``reset_cut_fetch`` (directed)
   * - ``hresetn`` during the fetch, alone or with ``rst_n``
     - See Resets.
     - ``resets``
   * - ``hresetn`` during a fetch that rejects a port
     - Unless the registers are written again between ``hresetn`` and the copy, the port runs on the reset values of ``REGION_c`` and ``CREDIT_INIT`` until the next ``rst_n``, and its ``CFG_REJECTED`` bit reads 0 from the first transfer after ``hresetn``. If the register block is held in reset on the HCLK edge at which the fetch copies the registers or earlier, the fetch copies them after ``hresetn`` instead and finds their reset values. If the copy comes first, it has already taken the reset values in place of the written ones, and ``hresetn`` clears the bit that it set, so the rejection does not show in ``STATUS``.
     - ``registers``

Resets
------

.. list-table:: Resets
   :header-rows: 1

   * - reset
     - kind
     - minimum low time
     - resets
   * - ``rst_n``
     - synchronous to CK_ROOT, 400 ps input budget
     - 17 CK_ROOT cycles (19 in the 1,250 MHz grade)
     - every register of the ports, the dividers, the counters and the configuration copies
   * - ``hresetn``
     - asynchronous assertion, released through a two-stage synchronizer
     - 3 HCLK cycles, with HCLK running
     - the register block and the HCLK side of every crossing

Let E0 be the CK_ROOT rising edge at which ``rst_n`` is first sampled high. Every divider restarts together, and the first CK_D2 and CK_D4 rising edges are at E3 (three CK_ROOT cycles after E0). Further CK_D4 edges follow every four CK_ROOT cycles (E7, E11, ...). The PCS must start its own CK_D4 on the same edge. The functional reset of every port ends at E11: logic of all three clocks leaves reset at that edge. The port then fetches its configuration from the register block, which takes about 40 CK_ROOT cycles with HCLK at 200 MHz, then returns its initial credits and raises ``dieN_flit_ready``.

Let T be the CK_ROOT edge at which ``rst_n`` is first sampled low. ``pcsN_tx_valid`` falls on T+3 and ``dieN_flit_ready``, ``dieN_retry_valid`` and ``dieN_credit_valid`` fall on T+4. Beats, words and credits up to those edges belong to the link that the reset ends. From then until the port leaves reset the dividers stop with CK_D2 and CK_D4 low, those outputs are low, and ``farN_ack_*`` and ``pcsN_tx_ready`` are ignored. A reset of at least the minimum length that cuts a configuration fetch also ends that fetch's handshake, so the next fetch copies the registers afresh and keeps its timing. The pass-through stages have no reset: ``lt_out`` follows ``lt_in`` two CK_ROOT cycles later through every reset. A reset by ``rst_n`` alone loses every stored flit, resets the sequence numbers (the expected die number to 0, the link number to ``LINK_SEQ_INIT``) and the counters, and clears ``CFG_LOADED``; the registers keep their values and are fetched again. A reset by ``hresetn`` alone returns the registers to their reset values and leaves the ports running on the configuration that they fetched last. While ``hresetn`` is low, ``ahb_hreadyout`` is high and no transfer is taken. Let H0 be the first HCLK rising edge at which ``hresetn`` is high. The synchronizer releases the register block at H1, and an address phase sampled on H2 or later is taken normally; one sampled earlier is ignored. After ``hresetn`` alone, ``CFG_LOADED`` reads 1 again from a read whose address phase is on H3 or later, and a counter returns a count again from a read whose address phase is on H5 or later, when the snapshot handshake has loaded its first copy. Earlier counter reads return 0. If a fetch is in progress when ``hresetn`` falls, it completes after ``hresetn`` rises, either with the values that the register block had already captured for it or with the reset values. After ``rst_n`` the first die transfer can be taken as soon as ``dieN_flit_ready`` is high, and an AHB transfer at any time.

Scan
----

With ``scan_mode`` high every register is clocked by ``tck``. ``scan_en`` high selects shift. Chains ``scan_in[8p+7:8p]`` to ``scan_out[8p+7:8p]`` lie in partition ``u_portp``, and chains 32 to 35 in the top. Chains hold no reset synchronizer of ``hresetn``. ``scan_mode`` must be low in functional operation.

32-flit derivative
------------------

The derivative ``cpb_top_d32`` has exactly the die ports, clocks, resets, scan ports and port timing of ``cpb_top``, and the behaviour given above, with 32 slots a port in place of 16. Everything in this chapter that counts slots counts 32 there: a region holds the slots of ``REGION_c`` that lie below 32, at most 32 flits are outstanding on the far link, and a rejected port takes ``CREDIT_INIT`` = 32 - ``NUM_VC`` (28). Its registers differ from those of release 1.1 only in the fields below, and every other register, field, reset value and access rule is as in the register map above.

.. list-table:: Registers of the 32-flit derivative that differ from release 1.1
   :header-rows: 1

   * - address
     - name
     - reset
     - fields
   * - 0x008
     - ``PARAMS``
     - 0x00002004 (``NUM_VC`` | 32 << 8)
     - [2:0] ``NUM_VC``, [13:8] slots per port
   * - 0x100 x (p+1) + 4 x c
     - ``REGION_c``, c < ``NUM_VC``
     - ``BASE`` = c, ``SIZE`` = 1
     - [4:0] ``BASE``, [12:8] ``SIZE``
   * - 0x100 x (p+1) + 0x20
     - ``CREDIT_INIT``
     - 28
     - [5:0] shared credits issued after reset

Software can tell the two builds apart by ``PARAMS``, since ``ID`` is the same. Bits outside the fields read 0 and ignore writes.
