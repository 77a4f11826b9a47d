Whirlwind-CPB specification
===========================

Whirlwind-CPB is the credit-proxy flit buffer of a four-port UCIe retimer chiplet. Each port takes 256-byte flits from the die adapter as sixteen 128-bit beats on CK_ROOT (1.125 GHz), checks their CRC, stores them in a 16-flit buffer, and sends them to the far PCS as four 512-bit beats on CK_D4 with a new link sequence number and CRC. A flit stays in the buffer until the far side acknowledges it, so that it can be replayed, and only then is its credit returned to the die. The ports, flit format and registers are given in the chapter on the interface.

Levels and units
----------------

The design has two levels. The port partition ``cpb_port`` is hardened once and placed four times as ``u_port0`` to ``u_port3``, all in orientation R0. The top ``cpb_top`` holds the four partitions, the sixteen buffer macros, the register block and the link-training pass-through.

.. list-table:: Units (one module per file)
   :header-rows: 1

   * - level
     - unit
     - clock
     - function
   * - cpb_port
     - ``cpb_ingress``
     - CK_ROOT
     - input registers, beat count, CRC check, header decode, acceptance and retry request
   * - cpb_port
     - ``cpb_write_gearbox``
     - CK_ROOT to CK_D2
     - two 128-bit beats into one 256-bit buffer word, write address
   * - cpb_port
     - ``cpb_allocator``
     - CK_D2
     - slot regions, free slots, slot choice, commit or release on the verdict
   * - cpb_port
     - ``cpb_read_scheduler``
     - CK_D2
     - commit order, read pointer, replay rewind, read address
   * - cpb_port
     - ``cpb_egress_gearbox``
     - CK_D2 to CK_D4
     - two 256-bit words into one 512-bit beat, sequence rewrite, CRC, PCS stream
   * - cpb_port
     - ``cpb_credit_ledger``
     - CK_D4 to CK_ROOT
     - acknowledgement decode, freeing, replay request, initial and returned credits
   * - cpb_port
     - ``cpb_port_clock_ctrl``
     - CK_ROOT
     - divider, functional resets, phase flags, test clock muxes
   * - cpb_top
     - ``cpb_flit_buffer`` (x4)
     - top CK_D2
     - four ``cpb_sram_1r1w_128x64``, 128 words of 256 bits
   * - cpb_top
     - ``cpb_regs``
     - HCLK
     - AHB-Lite slave, configuration and counter registers, ``CFG_REJECTED`` status (release 1.1)
   * - cpb_top
     - ``cpb_cfg_cdc``
     - HCLK and CK_ROOT
     - configuration fetch with the slot ownership check (release 1.1), counter snapshot handshakes
   * - cpb_top
     - ``cpb_lt_pipe``
     - CK_ROOT
     - two 288-bit pass-through stages
   * - cpb_top
     - ``cpb_top_clock_ctrl``
     - CK_ROOT
     - reset register and equal-depth fan-out, top divider, phase monitor, HCLK reset synchronizer, test clock muxes

Cells that the RTL instantiates stand behind wrappers: ``cpb_sram_1r1w_128x64`` (the platform's ``fakeregfile_128x64``), ``cpb_clock_mux`` (an inverter and AO22), ``cpb_clock_gate`` (the kit's ICG cell, which passes the CK_ROOT pulses of CK_D2 and CK_D4 at each divider), ``cpb_sync`` (two-stage synchronizer) and ``cpb_reset_sync`` (two-stage synchronizer with asynchronous clear). No clock gate is used to save power.

``NUM_VC`` in ``cpb_pkg`` sets the number of virtual channels. It is a package constant because a hardened block is instantiated without parameter overrides. It is 4, chosen after the first synthesis as described under Size.

Clocks
------

.. list-table:: Clocks
   :header-rows: 1

   * - clock
     - source
     - period
     - mode
   * - CK_ROOT
     - port ``ck_root``
     - 0.8888 ns
     - func
   * - CK_D2
     - divide by 2 at each of the five dividers
     - 1.7776 ns
     - func
   * - CK_D4
     - divide by 4 at each of the five dividers
     - 3.5552 ns
     - func
   * - HCLK
     - port ``hclk``, asynchronous to the others
     - 5.0 ns
     - func
   * - TCK
     - port ``tck``
     - 10.0 ns
     - shift

Each divider is two CK_ROOT registers, ``div2`` and ``div4``, both 0 in reset. Every cycle ``div2`` toggles and ``div4`` takes ``div4 ^ ~div2``, so both rise together on the first edge after the divider is released and every CK_D4 rising edge is also a CK_D2 and a CK_ROOT rising edge. The registers give the phase only. CK_D2 and CK_D4 are CK_ROOT pulses passed by the clock gates ``u_d2_gate`` and ``u_d4_gate`` on the cycles that the divider selects, so each divided clock is high for half a CK_ROOT period and rises on the same CK_ROOT edge as every CK_ROOT register. The gates pass CK_ROOT whole in scan mode. The constraints define CK_D2 and CK_D4 at the gates' outputs as generated clocks of ``ck_root`` with ``-edges {1 2 5}`` and ``-edges {1 2 9}``. CK_ROOT passes a ``cpb_clock_mux`` that selects ``tck`` in scan mode.

Every path among CK_ROOT, CK_D2 and CK_D4 is a single-edge path that static timing checks at its real launch and capture edges, so the RTL needs no exception inside a partition. A value that crosses from a slower to a faster clock is seen on several edges of the faster one, and a value crossing the other way may be missed, so the logic follows two rules.

* Each clock domain keeps its own phase flag, reset together with the domain: ``root_phase`` (2 bits, CK_ROOT) counts the CK_ROOT cycles since the last CK_D4 rising edge and is 0 in the cycle that starts with one; ``d2_first`` (CK_D2) is 1 in the CK_D2 cycle that starts with a CK_D4 edge. Both are 0 and 1 respectively in the first cycle after the functional reset, which ends on a CK_D4 edge.
* A slow-to-fast event is taken once, on the first edge of the fast clock after the slow edge (``root_phase`` = 0, ``d2_first`` = 1). A fast-to-slow value is held, or set up on the last fast cycle before the slow edge, so that the slow clock takes it once.

HCLK crossings pass ``cpb_sync``. The configuration is held in HCLK registers and copied into CK_ROOT by a four-phase handshake, and the counters are copied into HCLK by another. Each crossing is bounded by set_max_delay of one CK_ROOT period (0.8888 ns).

Resets
------

``rst_n`` is the common divider reset of the chiplet, synchronous to CK_ROOT. The top's clock controller registers it once and sends it through one further register for each of the five dividers (four partition ports ``rst_sync_n`` and its own), and each controller registers its input once more before the divider. All five dividers therefore see the release on the same edge, E2, and start on E3 (see the interface chapter). Each controller then holds the functional reset for eight more CK_ROOT cycles, two CK_D4 cycles in which the CK_D2 and CK_D4 logic, which resets synchronously, sees reset edges. The functional reset is a CK_ROOT register that releases on E10, so that logic of all three clocks first leaves reset on the CK_D4 edge E11. Units get their own copy of the functional reset register to keep fan-out local.

While ``rst_n`` is low the dividers stop, so a CK_D4 register such as ``pcs_tx_valid`` keeps its last value. A CK_ROOT register, cleared by the first stage of the partition's reset, gates ``pcs_tx_valid`` at the partition output from the cycle after reset reaches the partition until the functional reset ends, so the PCS never sees a stale valid at the first CK_D4 edge. The gate falls while the divider is held and rises on E10, when the CK_D4 valid register has been cleared, so ``pcs_tx_valid`` still changes only on CK_D4 edges. Both levels time the gate's path to the port as a multicycle of 4 CK_ROOT cycles for that reason, and the testbench asserts that ``pcsN_tx_valid`` changes on no other edge.

``hresetn`` asserts at once through ``cpb_reset_sync`` and is released on HCLK. The synchronizer's two registers are the only ones with an asynchronous clear and the only ones left out of the scan chains. The HCLK logic resets synchronously.

Minimum lengths: ``rst_n`` must be low for 17 CK_ROOT cycles, 19 in the 1,250 MHz grade. Two cycles carry the low through each reset pipeline register and restart the divider and the functional reset counter. The rest is set by the configuration fetch, whose HCLK side ``rst_n`` does not reset. Let T be the edge at which ``rst_n`` is first sampled low. The fetch request falls on T+4 at its register's clock pin, up to 595 ps (the insertion limit) after the die pin, and reaches the HCLK synchronizer within the crossing's bound of one CK_ROOT period, so an HCLK edge up to T+4 plus 1.48 ns can still sample it high. The HCLK side then copies the registers two HCLK edges later, sets any ``CFG_REJECTED`` bit on the same edge and holds its acknowledge high for one HCLK cycle. With HCLK at 5 ns that copy lands before T + 4 + (1.48 + 10) / 0.8888 = T + 16.9 CK_ROOT cycles, which is before E0 when ``rst_n`` is low for 17 cycles. The acknowledge falls one HCLK period later, before T + 22.6, and the CK_ROOT side sees it low through its synchronizer from T+25 at the latest, before the next request rises at E11 (T + 28 or later). The next fetch then takes only its own copy, and ``dieN_flit_ready`` rises 46 to 52 cycles after E0 as in Release 1.1, Check. At 1,250 MHz the same sum is 4 + (1.40 + 10) / 0.8 = 18.2 cycles and the minimum is 19. A shorter reset can let the copy for the abandoned fetch set ``CFG_REJECTED`` after the reset, or be taken by the next fetch as its own, or hold the next fetch until its acknowledge falls. In simulation without wire delays a copy of the abandoned fetch still lands after E0 with the reset low for 15 cycles, and none with 16. The counter snapshot needs no such time, because ``rst_n`` resets neither of its sides and ``hresetn`` resets only the side that starts it, which waits for the acknowledge to fall before it starts again.

``hresetn`` must be low for 3 HCLK cycles, so that the synchronizer output is low at two HCLK edges and every HCLK register is cleared.

Buffer memory
-------------

Each port's buffer is 128 words of 256 bits in four ``fakeregfile_128x64`` macros. The word address is slot x 8 + word, with slot in bits 6:3. Macro ``k`` holds bits 64k+63 to 64k. The write mask is tied high at the top, so the partition drives one address and enable for its four macros. Both clocks of every macro are the top's CK_D2. A read issued at CK_D2 edge t (``buf_rd_en`` and ``buf_rd_addr`` launched from partition registers) is performed by the macro at edge t+1 and its data is registered by the partition at edge t+2. A write launched at edge t is written at edge t+1. A slot is never read and written in the same cycle, because only committed slots are read and a slot is freed only after its last read.

The platform's model of the macro has the wrong ports, so ``cpb_sram_1r1w_128x64`` wraps a model written for this project (``rtl/fakeregfile_128x64.sv``) with the macro's own pin names. Its typical-only timing view (218 ps clock to output, 50 ps setup and hold) makes every figure that involves the macros an estimate. Sign-off derates it by 10%.

Data path
---------

Ingress
^^^^^^^

The die stream is registered at the partition input. ``cpb_ingress`` counts beats 0 to 15. Beat 0 carries the header: ``SEQ`` is compared with the expected number (plus one while the previous flit waits for its verdict with a matching number and a slot, and is not itself being dropped), and the allocator is asked for a slot of the flit's channel and kind only when the number matches. A flit that gets no slot is not written. The CRC register folds one beat each CK_ROOT cycle. Its data term, a parity of up to 128 input bits for each of the 32 CRC bits, is computed in two pipeline stages ahead of the fold, and only the 32-bit state feedback closes in one cycle. Beat 15 enters with its ``CRC`` field zeroed. The verdict (good and matching, bad, or dropped) is known three cycles after beat 15 arrives.

Write gearbox
^^^^^^^^^^^^^

``cpb_write_gearbox`` pairs beats 2k and 2k+1 into word k and writes it to slot x 8 + k on CK_D2. Beats arrive on CK_ROOT, so the gearbox holds a pair until the next CK_D2 edge; with beats on every cycle it writes one word each CK_D2 cycle with no bubble.

Allocator
^^^^^^^^^

``cpb_allocator`` keeps one bit per slot (free or held) and the region masks, which it computes once from the fetched configuration. It keeps a candidate free slot for each channel's region and one for the shared slots, so a slot is granted in the cycle after the header. On the verdict a good flit is committed to the read scheduler and any other flit's slot is released. When that flit is not committed, the slot of the flit behind it, granted on the assumption that it would be, is released on the same verdict, so that the resend that follows finds it free. A slot freed by the credit ledger returns to the free set.

Regions are reserved. A flit with ``SHARED`` = 0 is stored only in a slot of its own channel's region, and a flit with ``SHARED`` = 1 only in a slot that lies in no region, so a channel never takes another channel's reserved slot. Every channel therefore keeps a slot that the traffic of other channels cannot fill, and it cannot be blocked by a cycle of full buffers. That cycle is the deadlock of "Topological Properties and Routing Algorithm Considering Deadlock of the Static k-ary n-tree Interconnection Network" (M. Tozaki), section 3.2, in which packets stop for good once the buffers of every router on a ring are full.

Read scheduler
^^^^^^^^^^^^^^

``cpb_read_scheduler`` keeps the committed flits in commit order in a 16-entry ring of slot, channel and kind. Three pointers walk the ring: ``head`` (oldest outstanding flit, link number ``head_seq``), ``send`` (next flit to read) and ``tail`` (next commit). Entry ``head`` + i has link number ``head_seq`` + i. It reads the eight words of the flit at ``send``, two per CK_D4 cycle, while the egress has room for them. A replay sets ``send``, once the current flit has been read, to the oldest flit that is not acknowledged at that moment. That is the entry of ``NAK_SEQ``, or a later one when an acknowledgement arrived during the read, so a replay never reads a flit whose slot may already be freed. An acknowledgement moves ``head`` forward by up to two flits a CK_D2 cycle, one for each credit that the ledger can launch in that cycle, and ``send`` with it if it falls behind.

Egress gearbox
^^^^^^^^^^^^^^

``cpb_egress_gearbox`` pairs words 2j and 2j+1, read in the two CK_D2 cycles of one CK_D4 cycle, into beat j. It writes the link number into ``SEQ`` of beat 0 and computes the CRC over the four beats, one a CK_D4 cycle, with the ``CRC`` field zeroed; beat 3 leaves with the result in its ``CRC`` field. Beats pass a small FIFO ahead of the PCS output register, and the read scheduler issues reads only for FIFO entries that are free, so PCS back-pressure never loses a beat. ``pcs_tx_ready`` drives the output register's load enable directly, so a beat leaves on every CK_D4 edge on which the PCS is ready.

Credit ledger
^^^^^^^^^^^^^

``cpb_credit_ledger`` takes the acknowledgement word from its CK_D4 port register into CK_D2 once a CK_D4 cycle, checks ``CHECK``, and tells the read scheduler how far to advance ``head`` or where to replay from. Each flit leaving ``head`` frees its slot and queues a credit of its channel and kind, and the credit leaves on ``die_credit_*`` from a CK_ROOT register. After the configuration is fetched it first sends the initial credits. The counters ``FLITS_IN``, ``FLITS_OUT``, ``CRC_ERRORS``, ``REPLAYS`` and ``LINK_ERRORS`` are kept here and in the ingress, and leave on ``sts_*`` from CK_ROOT registers.

Throughput and latency
----------------------

Credit loop
^^^^^^^^^^^

At full rate a port takes one flit every 16 CK_ROOT cycles. The die holds one credit for each of the 16 slots, spends it when it starts a flit and gets it back when a far acknowledgement frees the flit's slot. Full rate therefore needs every credit to complete its loop within 16 x 16 = 256 CK_ROOT cycles. The loop is the far round trip plus the share of the block and the die adapter, which the workload run of the testbench measures on port 0 as follows.

.. list-table:: Credit loop at full rate (CK_ROOT cycles)
   :header-rows: 1

   * - step
     - ends when
     - cycles
   * - arrival
     - beat 15 of the flit is taken at the die port, counted from beat 0
     - 15
   * - CRC verdict, commit, read start and egress pipeline
     - the PCS takes beat 0
     - 21
   * - egress of beats 1 to 3
     - the PCS takes beat 3
     - 12
   * - far round trip
     - the block samples the ``ACK`` that covers the flit
     - RT
   * - acknowledgement to credit
     - the credit is launched on ``dieN_credit_valid``
     - 3
   * - die adapter
     - the die starts the next flit on that credit
     - 1
   * - total without RT
     -
     - 52

The far round trip RT is counted from the CK_D4 edge at which the PCS takes beat 3 of a flit to the CK_D4 edge at which the block samples the ``ACK`` that covers it. Full rate holds while RT is at most 256 - 52 = 204 CK_ROOT cycles (181.3 ns). The workload run gives 16.00 cycles per flit at RT = 204. The next round trip on the CK_D4 grid, RT = 208, makes a loop of 260 cycles and 16.25 cycles per flit. At RT = 220 it gives 17.03, against (220 + 52) / 16 = 17.0 from the loop.

The credit is launched at the same CK_D4 phase in every loop, so the loop is a whole number of CK_D4 cycles. The figures assume a die adapter that starts a flit in the cycle after its credit returns, as the testbench's adapter does. A slower adapter can lengthen the loop by a whole CK_D4 cycle, because the read of a flit starts only on a CK_D4 edge.

The requirements ask for full rate up to a far round trip of about 220 ns. That is 248 cycles once rounded up to a CK_D4 edge, which makes a loop of 300 cycles and one flit every 18.75 cycles, 85% of full rate. Full rate at 220 ns would need 19 slots, and the four macros of a port hold 16 flits. Cut-through egress gains about 16 cycles, still short of 220 ns, and would send flits that later fail their CRC, so it is not used. The gap is listed under Open items.

Single channel
^^^^^^^^^^^^^^

Traffic on one channel alone can use its own reserved slot and every shared slot. With one reserved slot per channel, as the reset values of ``REGION_c`` and ``CREDIT_INIT`` give, that is 17 - ``NUM_VC`` slots. Its loop may then last (17 - ``NUM_VC``) x 16 cycles, and full rate holds to that less 52. With 13 slots at ``NUM_VC`` = 4 the limit is 208 - 52 = 156 cycles, and the single-channel run gives 16.00 cycles per flit at RT = 156. At the next round trip on the CK_D4 grid, RT = 160, the loop of 212 cycles over 13 slots gives 16.31. The other rows of the table are derived with the same 52 cycles and were not simulated. With traffic on all channels every slot is usable, and the limit is 204 cycles whatever ``NUM_VC`` is.

.. list-table:: Largest far round trip at full rate, one channel
   :header-rows: 1

   * - ``NUM_VC``
     - usable slots
     - loop (cycles)
     - RT (cycles)
     - RT (ns)
     - source
   * - 2
     - 15
     - 240
     - 188
     - 167.1
     - derived
   * - 3
     - 14
     - 224
     - 172
     - 152.9
     - derived
   * - 4
     - 13
     - 208
     - 156
     - 138.7
     - simulated
   * - 5
     - 12
     - 192
     - 140
     - 124.4
     - derived
   * - 6
     - 11
     - 176
     - 124
     - 110.2
     - derived

Acknowledgement to credit
^^^^^^^^^^^^^^^^^^^^^^^^^

An acknowledgement word sampled on CK_D4 edge e is decided in the CK_D2 cycle that starts at e. The decided point reaches the read scheduler through the decision bypass, which frees the first two flits on the CK_D2 edge e+2, and the credit register launches their credits on e+3 and e+4. The workload run measures these 3 CK_ROOT cycles (``ack_credit_cycles``). The scheduler frees two flits per CK_D2 cycle and the ledger launches one credit in each CK_ROOT cycle, which is the rate of the die port. A word therefore waits only for the credits of earlier words: its first credit leaves 3 cycles after it is sampled, or w + 1 cycles when w credits of earlier words are launched after that edge and w is 3 or more. The limit of 11 cycles holds while w is at most 10, and outside a replay. An ``ACK`` of A flits leaves A - 2 credits waiting for a word on the next CK_D4 edge, so a second word there misses the limit after an ``ACK`` of 13 flits or more. The worst case is an ``ACK`` of 15 flits and then one of the last outstanding flit, 14 cycles (30 in the 32-flit builds, after an ``ACK`` of 31). No design of the freeing can do better, because the die port carries one credit a cycle and returns them in link order. The miss is listed under Open items. The chapter on the credit ledger gives the stages in full.

Partition ports
---------------

``cpb_port`` has the die ports without their index (``die_flit_data`` and so on, ``pcs_tx_*``, ``far_ack_*``) and the following. Budgets are the partition's share of the top's, counted from the mean clock arrival at the partition's port registers, and are set in the partition's constraints.

.. list-table:: Partition-only ports
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - budget
   * - ``buf_wr_data``, ``buf_wr_addr``, ``buf_wr_en``
     - out
     - 256, 7, 1
     - CK_D2
     - out 1.43 ns (0.35 ns inside)
   * - ``buf_rd_addr``, ``buf_rd_en``
     - out
     - 7, 1
     - CK_D2
     - out 1.43 ns (0.35 ns inside)
   * - ``buf_rd_data``
     - in
     - 256
     - CK_D2
     - in 0.40 ns
   * - ``cfg_region_base``, ``cfg_region_size``
     - in
     - 4 x ``NUM_VC`` each
     - CK_ROOT
     - in 0.30 ns
   * - ``cfg_credit_init``
     - in
     - 5
     - CK_ROOT
     - in 0.30 ns
   * - ``cfg_link_seq_init``
     - in
     - 8
     - CK_ROOT
     - in 0.30 ns
   * - ``cfg_valid``
     - in
     - 1
     - CK_ROOT
     - in 0.30 ns
   * - ``sts_flits_in``, ``sts_flits_out``, ``sts_crc_errors``, ``sts_replays``, ``sts_link_errors``
     - out
     - 32 each
     - CK_ROOT
     - out 0.30 ns
   * - ``sts_div_phase``
     - out
     - 2
     - CK_ROOT
     - out 0.30 ns
   * - ``rst_sync_n``
     - in
     - 1
     - CK_ROOT
     - in 0.30 ns
   * - ``ck_root``, ``tck``
     - in
     - 1
     - clocks
     -
   * - ``scan_mode``, ``scan_en``
     - in
     - 1
     -
     - in 2.2 ns (TCK)
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - TCK
     - 2.2 ns

``cfg_valid`` is high from the end of the port's configuration fetch until the next ``rst_n``; the other ``cfg_*`` inputs hold while it is high. ``sts_div_phase`` is a registered copy of the divider's ``{div4, div2}``.

Budget split
^^^^^^^^^^^^

Each partition budget is the part of a clock period that the logic outside the partition may use, counted from the mean clock arrival at the partition's port registers. The rest of the period, less the 25 ps setup uncertainty and the register's setup time, is left for the logic inside.

.. list-table:: Budgets of the partition ports
   :header-rows: 1

   * - ports
     - clock
     - top budget at the die pin
     - share of the top
     - partition budget
     - left inside
   * - ``die_flit_data``, ``die_flit_valid``
     - CK_ROOT
     - in 400 ps
     - 60 ps
     - in 460 ps
     - 429 ps
   * - ``die_flit_ready``, ``die_retry_*``, ``die_credit_*``
     - CK_ROOT
     - out 360 ps
     - 60 ps
     - out 420 ps
     - 469 ps
   * - ``pcs_tx_data``, ``pcs_tx_valid``
     - CK_D4
     - out 1.6 ns
     - 60 ps
     - out 1.66 ns
     - 1.90 ns
   * - ``pcs_tx_ready``
     - CK_D4
     - in 1.6 ns
     - 60 ps
     - in 1.66 ns
     - 1.90 ns
   * - ``far_ack_word``, ``far_ack_valid``
     - CK_D4
     - in 1.95 ns
     - 60 ps
     - in 2.01 ns
     - 1.55 ns
   * - ``buf_wr_*``, ``buf_rd_addr``, ``buf_rd_en``
     - CK_D2
     -
     - 1.43 ns
     - out 1.43 ns
     - 0.35 ns
   * - ``buf_rd_data``
     - CK_D2
     -
     - 0.40 ns
     - in 0.40 ns
     - 1.38 ns
   * - ``cfg_*``, ``rst_sync_n``
     - CK_ROOT
     -
     - 0.30 ns
     - in 0.30 ns
     - 0.59 ns
   * - ``sts_*``
     - CK_ROOT
     -
     - 0.30 ns
     - out 0.30 ns
     - 0.59 ns
   * - ``scan_in``, ``scan_out``, functional mode
     - CK_ROOT
     - 240 ps
     - 60 ps
     - 300 ps
     - 589 ps
   * - scan ports, shift mode
     - TCK
     - 2.0 ns
     - 0.2 ns
     - 2.2 ns
     - 7.8 ns

The 60 ps of the top pay for its port buffer and the wire between the die edge and the partition pin. That wire is longest for the die ports, which come from the north edge past the macro row to the partition's north-west corner, up to about 90 um. The PCS and far pins lie on the die's south edge, 6.48 um below the partition. In shift mode the scan wires cross the die from its west edge, so the top keeps 0.2 ns.

The buffer buses have no die pin, and their budgets are split between the partition and the path through the bus channel to the macros. On the write side the partition keeps 0.35 ns for its port register and output buffer. The top's 1.43 ns covers the macro's setup of 50 ps (55 ps with the 10% derate of its typical-only view), the 60 ps by which the macros' clock leads the partition's CK_D2 flops, the uncertainty and the wire. On the read side the macro's clock to output of 218 ps (240 ps derated) starts 60 ps early, so the data leaves the macro about 180 ps after the partition's clock, and the 0.40 ns leave about 220 ps for the wire. The partition registers ``buf_rd_data`` in the egress word registers with no logic ahead of them.

At the top the partition is a timing view whose CK_D2 and CK_D4 ports are CK_ROOT arcs. The top's own timing therefore gives each buffer bus one CK_ROOT cycle, not the CK_D2 cycle of the design. The write side then has about 0.40 ns for its wire (888.8 - 25 - 55 - 60 - 350 ps), and a read-data input of the partition must reach its register within about 0.46 ns of the pin. Only the flat timing of both levels sees the real CK_D2 cycle. The ``cfg_*`` inputs hold while ``cfg_valid`` is high, but they are still timed in one CK_ROOT cycle. The CK_ROOT side registers of the configuration and status crossings are placed near their partition, so the top's 0.30 ns covers their clock to output and a short wire.

Multicycle paths
^^^^^^^^^^^^^^^^

The PCS and far acknowledgement ports are CK_D4 ports inside the partition, but CK_ROOT arcs in its view, and a CK_ROOT path would have to close in 0.8888 ns. ``pcsN_tx_data`` and ``pcsN_tx_valid`` change, and ``pcsN_tx_ready`` and ``farN_ack_*`` are sampled, only on CK_ROOT edges that are also CK_D4 edges. The top's constraints therefore give the paths to and from these ports a multicycle of 4 CK_ROOT cycles for setup and 3 for hold, which is the CK_D4 cycle. The testbench asserts at every port that the outputs change on no other edge, and it drives random values on the inputs in the other three CK_ROOT cycles, so a design that samples them on a wrong edge fails. The second multicycle, on the ``pcs_tx_valid`` gate inside the partition, is described under Resets.

Internal interfaces of the partition
------------------------------------

The partition is built from three groups that meet at the following signals. Every signal is a register output unless stated.

Clock controller (``cpb_port_clock_ctrl``)
  Takes ``ck_root``, ``tck``, ``scan_mode``, ``scan_en`` and ``rst_sync_n``. Gives ``clk_root`` (the output of the test clock mux) and ``clk_d2`` and ``clk_d4`` (the outputs of the clock gates ``u_d2_gate`` and ``u_d4_gate``) to every unit. Let F0 be the edge at which ``rst_sync_n`` is first sampled low at the partition. The input register ``rst_stage_q`` falls at F0, the divider and ``func_rst_n`` (six identical CK_ROOT registers, one for each unit) fall at F1, and the units enter reset at F2. On release ``rst_stage_q`` rises at E2, the divider starts at E3, and ``func_rst_n`` rises at E10, so every unit leaves reset on the CK_D4 edge E11. ``func_rst_n[0]`` also gates ``pcs_tx_valid`` at the partition output. ``root_phase[1:0]`` (CK_ROOT) is 0 in the cycle that starts on a CK_D4 edge and counts up to 3; it is 3 in reset. ``d2_first`` (CK_D2) is 1 in the CK_D2 cycle that starts on a CK_D4 edge, and 0 in reset. ``sts_div_phase`` is ``{div4, div2}`` delayed by one CK_ROOT register.

Write side (``cpb_ingress``, ``cpb_write_gearbox``, ``cpb_allocator``)
  Drives ``die_flit_ready``, ``die_retry_*``, ``buf_wr_*``, ``sts_flits_in`` and ``sts_crc_errors``. Towards the read side, on CK_D2: ``commit_valid`` (high for one CK_D2 cycle for each committed flit, in commit order), ``commit_slot[3:0]``, ``commit_vc[2:0]`` and ``commit_shared``; ``region_mask[NUM_VC*16-1:0]`` (bit 16c + s is 1 when slot s is in channel c's region) and ``shared_mask[15:0]``, valid while ``masks_valid`` is high. ``masks_valid`` rises once after ``cfg_valid`` and stays high until reset. From the read side, up to two freed slots a CK_D2 cycle: ``free_valid`` and ``free_slot[3:0]`` for the older one, and ``free_second_valid`` and ``free_second_slot[3:0]`` for the next one in link order. A slot is committed at most once between two frees, and freed only after it was committed.

Read side (``cpb_read_scheduler``, ``cpb_egress_gearbox``, ``cpb_credit_ledger``)
  Drives ``buf_rd_*``, ``pcs_tx_*``, ``die_credit_*``, ``sts_flits_out``, ``sts_replays`` and ``sts_link_errors``, and takes ``far_ack_*``, ``pcs_tx_ready``, ``buf_rd_data``, ``cfg_credit_init`` and the signals above.

Size
----

Synthesis at the slow corner, with ideal clocks and wires estimated from fan-out, gives the partition below for three values of ``NUM_VC``. Each channel adds about 29 registers and 220 cells, so the number of channels hardly moves the size. It is set by the partition's 4,100 or so registers, most of them on the 256-bit and 512-bit data paths.

.. list-table:: Synthesized partition
   :header-rows: 1

   * - ``NUM_VC``
     - cells
     - area (um2)
     - registers
     - estimated worst slack (ps)
   * - 2
     - 17,841
     - 2,706
     - 4,105
     - -41.7
   * - 4
     - 18,263
     - 2,758
     - 4,163
     - -26.7
   * - 6
     - 18,726
     - 2,812
     - 4,221
     - -52.9

The partition was placed only at ``NUM_VC`` = 4. It then holds 21,882 cells without taps, 4,163 of them scan flops, which is nearest to the 22,000 cells estimated for it. Placement added 3,619 cells, 1,477 of them port buffers and the rest buffers and inverters of timing repair. With the same growth of a fifth, ``NUM_VC`` = 2 and 6 would give about 21,400 and 22,400 placed cells. ``NUM_VC`` therefore stays 4. Fewer channels would lengthen the single-channel round trip but leave the all-channel figure unchanged.

The top's own logic synthesizes to 7,383 cells (1,115 um2, 2,456 registers), far below the estimate of 16,000. Its registers are the configuration and counter crossings (1,664), the two pass-through stages (576), the register block (195) and the clock controller (21). The estimate counted more top logic than the function needs, and no logic is added to reach a size, so the planned size of the top's own logic is about 7,400 cells. Placement adds buffers on the top's long wires, so the placed top holds more cells than it synthesizes to. On the released layouts (runs route-port-3 and route-top-4) the die holds 4 x 21,901 + 19,832 = 107,436 placed cells without taps, against the about 104,000 of the requirements, and 116,303 once the clock trees and hold cells are in.

Floorplan
---------

Partition outline
^^^^^^^^^^^^^^^^^

The partition is 54 x 118.26 um. Its outline is sized from the routed cells of the layout before it (run route-port-2), whose cells and taps took 3,499 um2. At the 58% of the requirements they need a core of 3,499 / 0.58 = 6,033 um2. The core lies 1.08 um inside the outline, so at 54 um wide it is 51.84 um (960 sites) across, and 116.1 um (430 rows) is the even number of rows that comes nearest that area. The core is then 6,018.6 um2 and the outline 6,386 um2.

The first outline, 56 x 119.88 um, had been sized from synthesis, with 3,061 um2 of cells at their scan size grown by a fifth. Layout grew them by 14%, so that partition was only 55.2% utilized once routed.

The width is chosen for the die. A partition 56 um wide would be 114.2 um tall, and the die 289.71 x 173.34 um (1.67:1). At 54 um the die is 281.23 x 177.66 um (1.58:1, 49,964 um2), nearer the 1.6:1 of the requirements and smaller. The 528 buffer pins of the north edge keep two M5 tracks each, 50.7 um of the 54 um edge, so the edge has little left to give. A narrower partition would also be taller and take the die further below 1.6:1.

The placed partition is 55.4% utilized and the routed one 57.9% (cells and taps over the core, run route-port-3).

Die
^^^

The partitions stand in one row, ``u_port0`` to ``u_port3`` from west to east, all in R0, and the sixteen macros in one row above them. Data flows from north to south. Die flits enter on the north edge and reach each partition's west edge past the macro row, words go up to the macros and come back down, and PCS beats leave straight south.

.. list-table:: Die, west to east (um)
   :header-rows: 1

   * - region
     - from x
     - width
     - contents
   * - west column
     - 0
     - 24.192
     - clock entry and top divider, register block, crossings, phase monitor, HCLK reset synchronizer
   * - ``u_port0``
     - 24.192
     - 54
     -
   * - channel
     - 78.192
     - 11.664
     - repeaters of wires crossing between the rows
   * - ``u_port1``
     - 89.856
     - 54
     -
   * - channel
     - 143.856
     - 11.664
     -
   * - ``u_port2``
     - 155.520
     - 54
     -
   * - channel
     - 209.520
     - 11.664
     -
   * - ``u_port3``
     - 221.184
     - 54
     -
   * - east margin
     - 275.184
     - 6.048
     -

.. list-table:: Die, south to north (um)
   :header-rows: 1

   * - region
     - from y
     - height
     - contents
   * - south strip
     - 0
     - 6.48
     - second pass-through stage
   * - partition row
     - 6.48
     - 118.26
     - the four partitions and the channels between them
   * - bus channel
     - 124.74
     - 9.18
     - buffer buses between partitions and macros
   * - macro row
     - 133.92
     - 33.6
     - sixteen ``fakeregfile_128x64``
   * - north strip
     - 167.52
     - 10.14
     - first pass-through stage

Each pass-through stage is fenced into its strip together with the gates on its data pins. The rest of the top's logic is fenced into the west column, so that the channels keep their rows for repeaters. Registers that meet a partition pin within the top's 0.30 ns share are left free to land by their partition: the reset fan-out and the CK_ROOT side of the configuration and status crossings.

The four macros of a port form two facing pairs, banks 0 and 1 (bits 0 to 127) on the west and banks 2 and 3 (bits 128 to 255) on the east. In each pair the even bank is placed MY and the odd bank R0, with a 10 um pin channel between them. A pair is 2 x 8.36 + 10 = 26.72 um wide. Two pairs side by side would leave 12.22 um channels between the groups, over the 12 um limit for top channels, so the pairs of a group stand 0.42 um apart. The group is then 53.86 um wide and centred over its partition, whose buffer pins for each half lie under the pair that stores it, and the channels between groups are 11.816 um wide once each macro is moved to put its pins midway between two M5 tracks.

Pins
^^^^

.. list-table:: Partition pins
   :header-rows: 1

   * - edge
     - layer
     - pins
     - ports
   * - north
     - M5
     - 528
     - ``buf_*``, bits 0 to 127 west of the middle, bits 128 to 255 east of it, addresses and enables in the middle
   * - south
     - M5
     - 514
     - ``pcs_tx_*``
   * - west
     - M4
     - 210
     - ``die_*`` within 16 um of the north corner, ``far_ack_*`` within 9 um of the south corner, ``ck_root`` at mid-height
   * - east
     - M4
     - 228
     - ``cfg_*``, ``sts_*``, ``rst_sync_n``, ``tck``, ``scan_mode``, ``scan_en``, and the ends of chain k in the k-th eighth of the edge

.. list-table:: Top pins
   :header-rows: 1

   * - edge
     - layers
     - pins
     - ports
   * - north
     - M5, M7
     - 864
     - ``dieN_*`` over the west half of partition N, and a third of ``lt_in`` over each channel
   * - south
     - M5, M7
     - 2,604
     - ``farN_*`` below the south-west corner of partition N, ``pcsN_*`` below the rest of it, and a third of ``lt_out`` below each channel
   * - west
     - M4, M6
     - 172
     - ``ck_root`` level with the partitions' clock pins (y = 66.1 um), ``rst_n``, ``hclk``, ``hresetn``, ``ahb_*``, ``tck``, ``scan_mode``, ``scan_en``, ``scan_in``, ``scan_out``

The pass-through bits cross the die over the channels because the south edge under the partitions is full with the PCS streams.

Power grid
----------

The partition routes on M1 to M5 and the top on M1 to M7. M8 and M9 carry only the top's supply mesh.

.. list-table:: Power grid
   :header-rows: 1

   * - level
     - layer
     - width (um)
     - pitch (um)
     - use
   * - partition
     - M1, M2
     - 0.018
     - 0.54
     - rails along the rows
   * - partition
     - M5
     - 0.12
     - 5.4
     - straps, the partition's supply pins
   * - top
     - M1, M2
     - 0.018
     - 0.54
     - rails in the top's own rows
   * - top
     - M5
     - 0.12
     - 5.4, and 2.16 over the macros
     - straps, across the macros' M4 rails
   * - top
     - M6
     - 0.288
     - 5.4
     - straps, landing on the partitions' M5 supply pins
   * - top
     - M7
     - 0.544
     - 5.4
     - straps
   * - top
     - M8, M9
     - 1.8
     - 6.48
     - mesh under the supply bumps, M9 being the top's supply pins

The static drop limit of 3% per rail is shared as 1% in the partition and 2% at the top, because a partition's own drop adds to the drop of the top's grid at its supply pins. Each macro is taken at 3 mW. M7 to M9 are sized for the top's share with the bumps of each supply 43.2 um apart.

Clock tree
----------

The requirements limit the insertion delay from the block's clock pin to 595 ps for CK_ROOT and to 714 ps for CK_D2 and CK_D4, and the skew of a domain to 80 ps within a level and 100 ps across the hierarchy. These limits are shared between the trunk, the partitions' trees and the top's own sinks as follows.

.. list-table:: Clock tree budgets, slow corner
   :header-rows: 1

   * - part
     - budget
     - derived from
   * - trunk, die pin to each ``u_portN/ck_root``
     - at most 155 ps
     - a balanced trunk across the 221 um from the west pin to ``u_port3``
   * - partition tree, CK_ROOT
     - at most 440 ps from its pin
     - 595 - 155
   * - partition trees, CK_D2 and CK_D4
     - at most 560 ps from its pin
     - 714 - 155, rounded up by 1 ps
   * - top's own registers
     - balanced to the partitions' flops
     - the 100 ps skew across the hierarchy
   * - macros' CK_D2
     - 40 to 80 ps ahead of the partitions' CK_D2 flops, about 60 ps
     - the macros' hold
   * - every register and macro of the die
     - at most 595 ps (CK_ROOT) and 714 ps (CK_D2, CK_D4) from the die pin
     - the requirements

CK_ROOT enters at the west pin, level with the partitions' clock pins, and runs east on a balanced trunk. The divided clocks start at each partition's divider at the root of its tree, and the 119 ps by which their limit exceeds that of CK_ROOT pays for the clock gate that passes each divided pulse. The flat check of the chapter on own checks holds every sink to the die's 595 ps and 714 ps, and the partition's 560 ps is a guide within it.

A top register clocked from the trunk alone would arrive about 440 ps before the partitions' flops, far past the 100 ps limit across the hierarchy. The top's own CK_ROOT registers are therefore balanced to the partitions' flops and not to the top's pin.

The macros need 50 ps of hold, 55 ps with the derate, plus 8 ps of uncertainty, while the shortest data path from a partition flop is about 35 ps. Hold buffers on the 1,088 macro inputs of the die would take 13 to 16% of the top's cell area against the limit of 10%. The top's CK_D2 tree therefore clocks the macros about 60 ps ahead of the partitions' CK_D2 flops, and the write path pays for it from its setup slack. Below 40 ps the hold buffers return, and above 80 ps the write path loses too much setup. The lead also uses most of the skew across the hierarchy. The CK_D2 skew of the die is the lead plus the spread of the partitions' flops above their mean and of the macros below theirs, so with a 60 ps lead those two spreads together must stay within 40 ps.

Release 1.1
-----------

Release 1.1 adds the slot ownership check of the chapter on the interface (Registers): a port whose regions would leave a channel without a slot of its own takes its reset configuration, and its ``CFG_REJECTED`` bit is set. The RTL in ``rtl/`` stays that of release 1.0. The RTL and testbench changes are patches in ``eco/``, and the paired freeing of the read scheduler (Acknowledgement to credit) is ``fix/rtl.patch``. The build applies them to a copy in ``build/sources`` and lays out both levels of 1.1 from it.

Check
^^^^^

``cpb_cfg_cdc`` checks the four ports on the HCLK side of the fetch, between the register block and the hold register that the handshake copies into CK_ROOT. For each port and channel c it forms the mask of the slots of ``REGION_c`` and compares it with the union of the masks of channels 0 to c - 1. A channel whose mask lies inside that union owns no slot, and its port is rejected. The hold register then takes the reset values of that port's ``REGION_c`` and ``CREDIT_INIT``, and ``cpb_regs`` sets the port's ``CFG_REJECTED`` bit on the same HCLK edge. The check is combinational within one HCLK cycle, so the fetch keeps its length and ``CFG_LOADED`` its timing. In both releases the fetch copies the registers on the third HCLK edge after E11, raises ``cfg_valid`` on the third CK_ROOT edge after the sixth HCLK edge and sets ``CFG_LOADED`` on the eighth, so with the clocks of this specification ``dieN_flit_ready`` rises 46 to 52 CK_ROOT cycles after E0, depending on the phase of HCLK. The HCLK edges count from the request's arrival at the HCLK synchronizer, so an HCLK edge that follows E11 by less than the request's clock insertion and crossing delay (up to 1.48 ns) is not counted, and the copy and ``CFG_LOADED`` then fall one HCLK edge later after E11 while ``dieN_flit_ready`` keeps its range. This holds after every ``rst_n`` of the minimum length of Resets, also one that cuts an earlier fetch. Times given for reads refer to the HCLK edge that samples the read's address phase. The ``registers`` run of the testbench measures these edges over the whole HCLK cycle and finds the same figures on the RTL of 1.0 and 1.1. Its paths run from HCLK registers to HCLK registers, which had over 1.6 ns of setup slack in 1.0, and the crossing into CK_ROOT is unchanged.

A check that steps through the 16 slots during the fetch would take fewer gates, but it would add some 17 HCLK registers to the clock tree, a fetch 16 HCLK cycles longer and a change to the handshake that the crossing check and the reset tests of 1.0 cover. The combinational check adds four registers, the ``CFG_REJECTED`` bits, and about 1,100 cells in synthesis (8,514 cells against 7,402).

Layout
^^^^^^

Both levels of 1.1 are laid out by the stage scripts of 1.0 from the patched copy, with the configurations ``cpb_port`` and ``cpb_top`` and the limits of 1.0. Every signal pin of both levels stands where release 1.1's hand-off LEFs have it, so that the block takes that release's place in a chiplet floorplan. The floorplans read ``flow/cpb_port/release_pins.def`` and ``flow/cpb_top/release_pins.def``, which ``make release-pins`` derives from those LEFs, and ``make check-release-pins`` compares each new hand-off LEF with its file pin by pin. Left to the pin placer, a changed partition moves most of its pins and the top's with them, and the top then needs scan-shift hold pads on the die inputs that their functional setup cannot spare (run pins). The top takes one repair round in each mode, as release 1.0 did. Each round also gives the strongest size of its Vt to a buffer that breaks a slew or capacitance limit on a net of the test controls. The modes hold those nets constant by case analysis, so the repair finds such misses with the values lifted, as sign-off judges them.

Release 1.1 was first made as a change of the routed 1.0 top, held to goals of its own under the configuration ``cpb_top-eco1``. Its scripts stay in ``flow/cpb_top_eco1``, outside the build, and run at the commit that the README names. So do the shift constraints of the repair (``constraints/cpb_top.shift_eco.sdc``, ``constraints/cpb_top_1250.shift_eco.sdc``) that a top with pins placed afresh needed, with its second round and SLVT-only pads.

Speed grade 1,250 MHz
---------------------

The 1,250 MHz grade runs CK_ROOT at 0.8 ns, CK_D2 at 1.6 ns and CK_D4 at 3.2 ns. HCLK stays at 5 ns and TCK at 10 ns. The grade is the function of release 1.1 (``rtl/`` with ``eco/rtl.patch`` and ``fix/rtl.patch``), with ``NUM_VC`` = 4 and the sixteen ``fakeregfile_128x64`` macros, on the same partition outline, die, pin map of both levels, macro placement and routing layers, so that chip integration can use it in place of release 1.1. It is a new implementation of both levels, ``cpb_port_1250`` and ``cpb_top_1250``, built by the stage scripts of release 1.1 with the grade's own constraints (``constraints/cpb_port_1250.*.sdc``, ``constraints/cpb_top_1250.*.sdc``) in build folders of its own (``make grade-backend``). Module names stay ``cpb_port`` and ``cpb_top``.

The port delays of the top keep their absolute values, because the neighbours' clock-to-output and wire delays do not scale with the grade. So do the uncertainty, skew and insertion limits, the hold cell, Vt, IR drop, utilization and channel limits, the throughput of one flit per 16 CK_ROOT cycles and the far acknowledgement to die credit latency of at most 11 CK_ROOT cycles. The far round trip at full rate is the same 204 CK_ROOT cycles, 163 ns at this grade (see Open items).

Re-timing of release 1.1
^^^^^^^^^^^^^^^^^^^^^^^^

The routed layouts of release 1.1 (route-port-3 and eco1-top-4) were first timed at the grade's periods with the grade's constraints, with no new layout (run grade-1250-retime). The partition met every check of its own sign-off (worst setup +16.3 ps, allocator region to ledger count, hold +9.2 ps), and so did the top except for three of its 8,222 endpoints:

.. list-table:: Classes of paths that the grade's periods break or nearly break on the 1.1 layouts, slow corner
   :header-rows: 1

   * - class
     - worst setup
     - cause
   * - ``scan_in`` to the first flop of a top chain, functional mode
     - -46.6 ps (3 endpoints)
     - the chain starts on an HCLK register, so the path is a crossing bounded by one CK_ROOT period, which must hold the input's 240 ps budget, the clock arrival it counts from and the hold cells of shift mode
   * - pass-through in, ``lt_in`` to the north stage
     - +3.0 ps
     - the input's budget of 420 ps against a period of 800 ps
   * - flat timing of both levels, CK_ROOT
     - -22.6 ps at ``lt_out[16]`` (4 endpoints), own check
     - the output's budget of 420 ps; sign-off of the top alone reads this path with margin
   * - HCLK crossings in flat timing
     - -53.2 ps, the ``scan_in`` paths above
     - as the first row

In the interface report of the re-timed top (``make report-interface-paths``) every other group kept at least 22.7 ps (``rst_n``), except the die outputs, which that report reads at -16.9 ps and sign-off at +36.1 ps (run grade-1250-retime). Hold does not depend on the period and is unchanged.

Port budgets
^^^^^^^^^^^^

The top's budgets at the die pins are absolute, so the partition's share of each keeps its absolute value as well. Only the write side of the buffer buses is split again, because the partition keeps the same 0.35 ns for its port register and output buffer and the CK_D2 period is 177.6 ps shorter.

.. list-table:: Budgets of the partition ports at 1,250 MHz
   :header-rows: 1

   * - ports
     - clock
     - partition budget
     - left inside
     - change from 1.1
   * - ``die_flit_data``, ``die_flit_valid``
     - CK_ROOT
     - in 460 ps
     - 340 ps
     - none
   * - ``die_flit_ready``, ``die_retry_*``, ``die_credit_*``
     - CK_ROOT
     - out 420 ps
     - 380 ps
     - none
   * - ``pcs_tx_data``, ``pcs_tx_valid``, ``pcs_tx_ready``
     - CK_D4
     - out and in 1.66 ns
     - 1.54 ns
     - none
   * - ``far_ack_word``, ``far_ack_valid``
     - CK_D4
     - in 2.01 ns
     - 1.19 ns
     - none
   * - ``buf_wr_*``, ``buf_rd_addr``, ``buf_rd_en``
     - CK_D2
     - out 1.25 ns
     - 0.35 ns
     - 1.43 ns in 1.1
   * - ``buf_rd_data``
     - CK_D2
     - in 0.40 ns
     - 1.20 ns
     - none
   * - ``cfg_*``, ``rst_sync_n``, ``sts_*``, scan ends in functional mode
     - CK_ROOT
     - 0.30 ns
     - 0.50 ns
     - none
   * - scan ports, shift mode
     - TCK
     - 2.2 ns
     - 7.8 ns
     - none

In the top's own timing, where the partition's buffer ports are CK_ROOT arcs, the write wire has 800 - 25 - 55 - 60 - 350 = 310 ps, against 400 ps in 1.1. The re-timed 1.1 top left 268 ps of it unused.

Clock latency
^^^^^^^^^^^^^

The limits of insertion from the block pin (595 ps, 714 ps), skew (80 ps within a level, 100 ps across) and the cross-ratio pairs are absolute, so the budgets of the chapter on the clock tree stand unchanged: the trunk within 155 ps, the partition's trees within 440 ps and 560 ps of its pin, the top's own registers balanced to the partitions' flops, and the macros clocked 40 to 80 ps ahead of the partitions' CK_D2 flops. The write path pays for the macro lead from its setup slack, which is still over 250 ps at this grade, so the lead stays at about 60 ps.

Vt mix
^^^^^^

Synthesis maps to LVT, SLVT and RVT with the same price on leakage as in 1.1, and timing repair may change a cell's Vt, so SLVT goes only where synthesis or repair needs the speed. With re-timing giving at least 16 ps of setup in the partition, the grade was expected to need a few times the SLVT of 1.1 (0.26% of the partition's cells, 0.90% of the top's) and far less than the allowance of 32%, so no share is reserved for any unit and no SLVT is forced anywhere.

Long wires and the pass-through
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The die ports keep the top's 60 ps share for their port buffer and the wire of up to 90 um from the north edge past the macro row, as in 1.1, since neither the budget nor the wire changes. The pass-through's first stage is fenced into the north strip beneath the ``lt_in`` pins, which leaves 800 - 420 - 25 ps, less the flop's setup, for a wire of a few microns. The stage-to-stage path crosses the die on M6 and M7 with repeaters in the channels and had 193 ps to spare at 0.8 ns. The second stage sits in the south strip above the ``lt_out`` pins with 355 ps for its clock to output and wire. The placement and fences of 1.1 are therefore kept.

Four layout settings follow from the grade:

* Every signal pin of both levels is taken from the pin files of release 1.1 (``PORT_PIN_MAP``, ``TOP_PIN_MAP``, read by ``flow/pin_map.tcl``), which 1.1 reads too (Release 1.1, Layout). Given the grade's netlists, the pin placer put 2,705 of the top's 3,640 signal pins elsewhere (runs top-1250-1 to top-1250-3), and the grade must have the pins of 1.1.
* Each of the top's four chains starts on a CK_ROOT register as well as ending on one (``SCAN_FIRST_ROOT``), which removes the ``scan_in`` crossings of the first table.
* Clock tree buffers that the tree builder puts in the macro row are moved to the nearer edge of the row before the tree is balanced on routed wires (``CTS_CLEAR_MACRO_ROW``). Only the rails feed the cells in the macros' pin channels, and one BUFx12f there gave 14.6 mV (2.09%) of drop on VSS against the top's share of 2% (run top-1250-2).
* The top's repair runs a second round of both modes (``TOP_FINAL_INPUT``). With the pins of 1.1, the shift mode's hold repair put a hold cell of the weakest drive at the start of a die input's wire, which left -43.5 ps of functional setup, and the second functional round rebuffers it (run top-1250-4).

RTL
^^^

No path needed an RTL change: every class above closed by layout, so the grade's RTL is the release 1.1 RTL.

Result
^^^^^^

In release 1.2 both levels of the grade ended SIGNOFF PASS, and every own check passed on its layouts (runs port-1250-2 and top-1250-4 in the record grade-1250, with the figures of 1.1 beside those of the grade). The thinnest margins are the flat timing of both levels, +2.1 ps of setup on a die input and +4.2 ps of hold in scan shift at ``lt_out[122]``, the partition's hold at +5.2 ps and the pass-through inputs at +17.6 ps of setup. The written constraints of the grade's hand-off set are one file for each level, mode and corner, each written from a session with that corner alone, and they time exactly as the source constraints do in such a session (doc/own_checks.rst). With the paired freeing and the pins of 1.1 both levels end SIGNOFF PASS and every own check passes, with +3.9 ps of flat setup on the die inputs as the thinnest margin (run pins).

Derivative with 32-flit buffers
-------------------------------

The derivative ``cpb-d32`` doubles each port's buffer to 32 flits so that full rate holds over the far round trip of about 220 ns that the requirements name, which releases 1.0 to 1.2 miss (see Open items). It has the function of release 1.1 otherwise, the slot ownership check included, with ``NUM_VC`` = 4 and one reserved slot per channel, and the clocks, modes, periods, die ports and port delays, uncertainty, skew, insertion, Vt, hold-cell, utilization, channel and layer limits of 1.1. Its hardened levels are ``cpb_port_d32`` and ``cpb_top_d32``, with instances ``u_port0`` to ``u_port3``, so that an integrator can hold both builds in one library. The RTL is that of release 1.1 with ``d32/rtl.patch`` applied after ``eco/rtl.patch``, and the testbench that of 1.1 with ``d32/tb.patch`` after ``eco/tb.patch`` (``make d32-sources``, in ``build/d32``). Both levels are built by the stage scripts of 1.1 with the derivative's constraints and settings in build folders of their own (``make d32-backend``). Releases 1.0 to 1.2 build as before.

Depth
^^^^^

At 1.125 GHz, 220 ns is 247.5 CK_ROOT cycles, 248 once rounded up to a CK_D4 edge. With the 52 cycles that the block and the die adapter add to the loop (see Throughput and latency), the loop is 300 cycles, and full rate needs 300 / 16 = 18.75 credits, so 19 slots. The depth is a power of two, 32, so that the slot number stays a plain field of the word address and the buffer splits into two equal banks of the same macro. The kit's ``fakeregfile_64x64`` (8.36 x 28 um) would hold a third bank of 8 flits in almost the area of a 128-word macro, so it saves nothing.

.. list-table:: Full-rate round trips of the derivative (CK_ROOT cycles, at 0.8888 ns)
   :header-rows: 1

   * - traffic
     - usable slots
     - loop
     - largest round trip at full rate, derived
     - measured
   * - all channels
     - 32
     - 512
     - 460 (408.8 ns)
     - 460 (16.00 cycles a flit; 16.12 at 464)
   * - one channel
     - 29 (28 shared and its own)
     - 464
     - 412 (366.2 ns)
     - 412 (16.00; 16.14 at 416)

Buffer banks and addresses
^^^^^^^^^^^^^^^^^^^^^^^^^^

``SLOTS`` = 32 in ``cpb_pkg`` sets the depth, and every width that depends on it follows: the slot number is 5 bits, the word address 8 bits (slot x 8 + word), the ``REGION_c`` fields 5 bits and ``CREDIT_INIT`` 6 bits. With ``SLOTS`` = 16 the patched units give release 1.1's function and register map. Bank b holds slots 16b to 16b + 15, so bit 7 of the word address selects the bank and bits 6:0 address the macro. Macro k of each bank holds bits 64k + 63 to 64k, as in 1.1. The macros are ``u_bufferP.g_bank[B].u_sramK.u_macro``.

The top decodes bit 7 of ``buf_wr_addr`` into the banks' write enables beside the macros and fans the write data and address out to both banks. Bit 7 of ``buf_rd_addr`` gives the banks' read enables, and a bank-select register per port (``u_bufferP.bank_q``) takes it on the CK_D2 edge on which the macros take the read and holds it while no read is taken, as the macros hold their output. A 2:1 mux of the two banks' read data on that register drives ``buf_rd_data``. The partition's pins therefore grow by two address bits only. 512 read-data pins would not fit its north edge.

.. list-table:: Partition ports of the derivative that differ from 1.1
   :header-rows: 1

   * - port
     - direction
     - width in 1.1
     - width
   * - ``buf_wr_addr``, ``buf_rd_addr``
     - out
     - 7
     - 8 (bit 7 the bank)
   * - ``cfg_region_base``, ``cfg_region_size``
     - in
     - 4 x ``NUM_VC`` each
     - 5 x ``NUM_VC`` each
   * - ``cfg_credit_init``
     - in
     - 5
     - 6

The register map of the derivative is given in the interface chapter (32-flit derivative).

Read path and bank select
^^^^^^^^^^^^^^^^^^^^^^^^^

A read issued at CK_D2 edge t is performed by the macros at edge t+1 and registered by the partition at edge t+2, as in 1.1, and the bank-select register takes its bit at edge t+1 too. On the edge at which the partition registers the word of slot 15 (bank 0), the select register may already take bit 7 of a read of slot 16 (bank 1). Clocked with the macros' lead of about 60 ps, its output would switch the mux some tens of ps after that edge, inside the capture's hold window, while the macro's 218 ps clock to output covers it. The select registers are therefore balanced to the partitions' CK_D2 registers, not to the macros (``select_tap`` in the top's clock-tree script), and the lead stays on the macro pins alone.

The mux and the bank-1 wire lengthen the read path. The partition registers ``buf_rd_data`` with no logic ahead of it and keeps 1.38 ns of the CK_D2 cycle for that, so the read budget is split again: the partition's input delay rises from 0.40 to 0.50 ns, which leaves the top about 320 ps after the macro's data for the second row's wire and the mux, against 220 ps for the wire alone in 1.1. In the top's own timing, with the partition's buffer ports as CK_ROOT arcs, the read path had 427 ps to spare in 1.1.

Size
^^^^

The plan estimated about 24,000 cells a partition and 18,000 of the top's own. Synthesis gave 19,900 cells and 2,947.1 um2 for the partition (18,284 cells and 2,736.8 um2 in 1.1), with 4,440 registers (4,163), because the per-slot state that doubles is a small part of the partition. The top's own logic is 11,007 cells and 1,320 um2 without the macros (8,514 cells and 1,134 um2 in 1.1), and most of the growth is the 1,024 read-mux gates, the bank decode and the buffers of the bank 1 buses. Both estimates are corrected to these counts.

Floorplan and outline
^^^^^^^^^^^^^^^^^^^^^

The layout of the requirements stays: a rectangle about 1.6:1 wide with the partitions in a row and the macros beside them, partitions at 58% and channels of the top at most 12 um wide. The macros form two rows, bank 0 next to the partitions and bank 1 beyond it, each port's eight macros in one group over its partition, with the facing pairs' pin channels lined up through both rows. The second row makes the die 34.56 um taller, so at the width of 1.1's partition the die would be about 1.3:1, and the partitions become wider and shorter.

A group of two facing pairs spread over its partition's pitch must leave no gap over 12 um between pairs or between groups. A pair is 2 x 8.36 + 10 = 26.72 um wide, so with the pitch at the partition's width plus a channel of just under 12 um the partition can be at most about 65.7 um wide. At 64.26 um (1,150 sites) the pairs stand 10.81 um apart and the groups 11.77 um, as do the partitions (run top-d32-3, own floorplan check).

The outline comes from the first routed partition, as for release 1.0. Synthesis gave 2,947.1 um2, which with the growth of 1.1 from synthesis to routing (1.28) asked for a core of about 6,490 um2 at 58%. The first partition, 64.26 x 108 um (run port-d32-1), routed at 56.4% with 3,707 um2 of cells and taps on its 62.1 x 105.84 um core. At the same width 381 rows (102.87 um) come nearest 58%, so the partition is 64.26 x 105.03 um (6,749 um2), and routed at 58.4% (run port-d32-2). The die, built by the top's floorplan script from these sizes, is 322.596 x 199.26 um (64,281 um2), 1.62:1, with the same west column, east margin and strips as 1.1 and a bus channel of 9.45 um.

.. list-table:: Floorplan of the derivative against release 1.1
   :header-rows: 1

   * - figure
     - release 1.1
     - derivative
   * - partition outline
     - 54 x 118.26 um
     - 64.26 x 105.03 um
   * - partition channels, pairs, groups
     - 11.66 um, 10 um pin channels
     - 11.77 um, pairs 10.81 um and groups 11.77 um apart, 10 um pin channels
   * - macro rows
     - one, 33.6 um
     - two at a 34.56 um pitch, 68.16 um
   * - die
     - 281.232 x 177.66 um, 1.58:1
     - 322.596 x 199.26 um, 1.62:1

The top's bank decode, read mux and bank-select registers are left out of the west column's fence, so that placement puts them between the macros and their partition. In a first placement with them fenced, 1,052 mux and decode cells went to the west column and the macros' read data was buffered across the die to reach them.

Tracks over the macro rows
^^^^^^^^^^^^^^^^^^^^^^^^^^

The buses of bank 1 cannot share bank 0's pin channels. M4 is the macros' pin layer and runs east and west, and a 10 um channel holds about 208 M5 tracks, while each pair's bank 1 needs 272 nets (128 bits of write data, 128 of read data, two 7-bit addresses and two enables) beside bank 0's own pin access. They cross over the bank 0 macros instead, which block only M1 to M4. Over one pair (26.72 um) the vertical layers give:

.. list-table:: Vertical tracks over one facing pair of bank 0
   :header-rows: 1

   * - layer
     - pitch
     - tracks
     - left by the straps
   * - M5
     - 0.048 um
     - 556
     - about 460 (macro grid straps 0.12 um every 2.16 um)
   * - M7
     - 0.064 um
     - 417
     - about 315 (core straps 0.544 um every 5.4 um)

Against about 775 free vertical tracks per pair, bank 1's 272 nets and bank 0's pin access use well under half, and the die-port wires and the pass-through run in the 11.77 um channels between the groups (about 245 M5 and 184 M7 tracks each), not over the macros. The top's first global routes overflowed about 88,500 tracks (88,344 and 88,771 in runs top-d32-2 and top-d32-3), against 40,911 on the 1.1 top, and the router's iterations brought that down to 1 and 6 tracks, which detailed routing cleared with no violation, as on 1.1.

Die ports past two macro rows
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The die ports keep the top's 60 ps share of their budget (see Port budgets). Their wires come from the north edge down the channel west of each group, past both macro rows and the bus channel, to the partition's north-west corner, where its die pins lie on M4 within 16 um of the corner. The partitions keep their place at the south edge, so the north edge moves 34.8 um farther from their north-west corners (87.75 um against 52.92 um in 1.1), and the longest die wire grows from about 90 um to about 125 um. The wires run on M6 and M7 with repeaters in the channels, as in 1.1, at about 0.3 ps/um once buffered, so the extra 35 um costs some 10 ps of the margins of 1.1: +131.4 ps on the die inputs and +71.9 ps on the die outputs in the top's own timing (run release-1.1). The flat timing of both levels sees the same paths with the partitions' netlists in place of their views.

Clocks
^^^^^^

``ck_root`` enters at mid-height, level with the partitions' clock pins, so no trunk shape shortens the wire from the west pin to ``u_port3``, whose clock pin moves from about 221 to about 252 um. The trunk took 140.0 ps to ``u_port3`` in 1.1 (own check), which scales to about 163 ps with the wire (design review D5), so it is budgeted at 165 ps, and each partition's tree at 430 ps (CK_ROOT) and 549 ps (CK_D2, CK_D4) from its own pin, so that every register stays within the required 595 ps and 714 ps of the die pin. The trunk is buffered at each channel, so its delay grew far less than the wire: the flow's extraction gives 132.1 ps to ``u_port3``, against 128.7 ps on the 1.1 top (run top-d32-2). The partition's trees take about 240 ps on average (CK_ROOT at SS, run port-d32-2), as in 1.1.

The macro lead of 40 to 80 ps now covers 32 macros in two rows, and the top's CK_D2 now also clocks the four bank-select registers, which sit with the partitions' CK_D2 registers. The top's CK_D2 skew within its level is then the lead plus the spread of the macros, and it must stay within 80 ps, so the lead is aimed at about 50 ps instead of 60. The macro trunk along the north strip has twice the leaves over a die 41 um wider, and its far ends came 65 ps after the leaves beside the root before balancing. Balanced to the latest group of each round, the target crept about 20 ps over the rounds of rerouting and the lead fell to 35.6 ps at the tree (run top-d32-1). The derivative holds the first round's latest group as the target (``CTS_BALANCE_FIRST_LATEST``), which gave 57.1 ps at the tree and 67.4 ps once extracted (run top-d32-2). That lead put the top's CK_D2 skew at 84.6 ps, so the derivative pads the macro trunk to a lead of 40 ps at the tree (``CTS_MACRO_LEAD``), 47.5 ps once extracted in the flat check, with the top's CK_D2 skew at 67.5 ps and the die's at 75.3 ps (run top-d32-3).

Power
^^^^^

The 32 macros draw 96 mW at 3 mW each, twice the 48 mW of 1.1, over a band of two rows (68.16 um) that is wider than the 43.2 um bump pitch, at about three times the partitions' power density. The top's own drop measured 1.66% in 1.1 with one row. Doubling the macro power in the band adds roughly a quarter to a third of that, about 2.0 to 2.2%, within the derivative's share of 2.25% at the top. The partition's share falls to 0.75%, against the 0.25 to 0.33% that it measured in 1.1 and the grade. The M8 and M9 straps of 1.1 already take those layers at their widest (2 um straps with 1 um spacing on a 6 um pitch, two thirds of the layer), so no tighter mesh is possible over the macro rows, and the grid of 1.1 is kept. With the bump map of 1.1, started half a pitch from the die's south-west corner, the east end of bank 1's row lay 42 um beyond the last bump column and VSS dropped 2.60% there (run top-d32-3). The derivative's bumps, still 43.2 um apart, are centred on its die, and the top then drops 1.87% on VDD and 1.82% on VSS, the partition 0.25% and 0.24%, 2.12% and 2.06% summed.

The drop is computed by the sign-off power step, which adds the 3 mW a macro of the IR limit to each macro's own energy in its Liberty model. In the stand-in model that energy is about 3.1 mW a macro on the workload, almost all of it clock, so the figures above rest on about 6.1 mW a macro and are conservative against the 3 mW that the requirements name. The die's workload power of 239.9 mW counts both parts, 96 mW for the IR limit and 100.2 mW of the macros' Liberty energy.

Layout settings
^^^^^^^^^^^^^^^

The stage scripts of 1.1 take the module names, the partition's outline and the number of macro rows as settings, so the derivative runs them unchanged. Two changes of the scripts act only with two banks: the bank decode, read mux and bank-select registers stay out of the west column's fence (run top-d32-0), and the bank-select registers get a clock tap of their own. The rest are settings of the derivative alone (``flow/d32/settings.mk``), and every one of them came from a run that failed or fell short:

.. list-table:: Layout settings of the derivative
   :header-rows: 1

   * - setting
     - value
     - from
   * - ``PORT_OUTLINE``
     - 64.26 x 105.03 um (``flow/d32/port_outline.tcl``)
     - port-d32-1 at 56.4%
   * - ``CTS_CLEAR_MACRO_ROW``
     - tree buffers out of the macro rows
     - the grade's top-1250-2, whose drop on VSS a BUFx12f in a pin channel broke; the derivative's rows carry twice the macro power
   * - ``CTS_BALANCE_FIRST_LATEST``
     - the macro trunk balanced to the first round's latest group
     - top-d32-1, macro lead 44.8 ps once extracted
   * - ``CTS_MACRO_LEAD``
     - 40 ps at the tree
     - top-d32-2, top's CK_D2 skew 84.6 ps
   * - ``ECO_SHIFT_SDC``
     - the shift repair holds ``lt_out`` 45 ps beyond the top's own reference (``constraints/cpb_top_d32.shift_eco.sdc``, read by the repair alone)
     - top-d32-2, flat shift hold of ``lt_out[118]`` at -1.6 ps

In release 1.3 the pin placer set the pins of both levels afresh, since the outline and the die were new. Both levels now keep those pins, from ``flow/d32/port_pins.def`` and ``flow/d32/top_pins.def``, which ``make release-pins`` derives from the release's hand-off LEFs (run pins).

Interface margins
^^^^^^^^^^^^^^^^^

The margins expected of each interface group follow from those of release 1.1 and the changes above: the die ports lose about 10 ps to the longer wire, the macro write side loses part of its large margin to the bank decode on the enables, the read side loses about 100 ps to the mux and the second row, and every group between registers of one level is as in 1.1. The table gives the worst path of each group on the derivative (run top-d32-3 with partition port-d32-2), from the top's own timing as the sign-off command reads it (``make report-interface-paths-d32``) and, for the groups with a die port, from the flat timing of both levels, on which the die's margins rest (doc/own_checks.rst, Reference registers of the port budgets).

.. list-table:: Worst setup (SS) and hold (FF) slack of each interface group, functional mode, ps
   :header-rows: 1

   * - group
     - 1.1, top alone
     - expected
     - derivative, top alone
     - derivative, flat
   * - die inputs
     - +131.4 / +66.6
     - about 10 ps less setup
     - +124.6 / +57.5
     - +86.7 / +42.9
   * - die outputs
     - +71.9 / +64.6
     - about 10 ps less setup
     - +35.1 / +84.4
     - +61.0 / +88.7
   * - PCS and far inputs
     - +1035.3 / +68.9
     - as 1.1
     - +1307.2 / +48.0
     - +1269.8 / +33.5
   * - PCS outputs
     - +1446.0 / +24.2
     - as 1.1
     - +1468.1 / +24.1
     - +1496.4 / +30.0
   * - macro write
     - +356.7 / +17.4
     - less setup for the decode
     - +129.6 / +14.7
     - no die port
   * - macro read data
     - +427.2 / +184.6
     - about 100 ps less setup
     - +235.4 / +211.1
     - no die port
   * - macro read address
     - +402.0 / +23.1
     - less setup for the decode
     - +146.6 / +14.9
     - no die port
   * - bank select
     - none
     - at least the read data's setup
     - +159.3 / +27.4
     - no die port
   * - configuration, status
     - +132.4 / +18.9
     - as 1.1
     - +139.9 / +13.2
     - no die port
   * - pass-through in, out
     - +94.4 / +44.7, +99.3 / +45.6
     - as 1.1
     - +130.0 / +23.2, +114.2 / +63.5
     - +110.5 / +18.1, +93.9 / +44.0
   * - scan ends, functional mode
     - +44.5 / +17.3
     - as 1.1
     - +102.1 / +16.7
     - +82.7 / +16.7

The die outputs fell further than expected in the top's own timing, to +35.1 ps at ``die3_retry_seq[5]``, which the flat timing reads at +61.0 ps. The macro write and read-address setup fell by the decode, as expected, and keep over 120 ps. The thinnest margins of the derivative are hold: the status crossing at +13.2 ps, the macro inputs at +14.7 ps and the scan hops at +16.7 ps at the top, the pass-through inputs at +18.1 ps flat, and the flat shift hold at 9.6 ps (run top-d32-3).

Result and RTL freeze
^^^^^^^^^^^^^^^^^^^^^

In release 1.3 both levels of the derivative ended SIGNOFF PASS with the record option, the partition on run port-d32-2 and the top on run top-d32-3 reading the partition's views, and every own check passes on their layouts (``make own-checks-d32``). Full rate holds at a far round trip of 220 ns with all channels in use and with one channel (``rt220_flit_cycles`` and ``rt220_single_vc_flit_cycles`` both 16.00, the locked goals), and up to 460 and 412 CK_ROOT cycles (408.8 and 366.2 ns). The record d32 gives every run and sets the derivative's figures beside those of release 1.1. With the paired freeing both levels end SIGNOFF OPEN, because the design bench's ``die_errors`` run stops at the ack-to-credit latency that the derivative misses (Acknowledgement to credit), and every own check passes, with a macro lead of 60.4 ps on the release's pins (run pins).

The derivative's RTL is release 1.1's with ``d32/rtl.patch``, and then ``fix/rtl.patch``. A change of it needs a reason from a report, a review or a failing test.

Power-recovered derivative
--------------------------

The derivative draws 239.9 mW for the die and 8.53 mW a partition on the workload (runs top-d32-3 and port-d32-2). Nearly all of it is clock. Both clock pins of every macro take the top's CK_D2 on every edge, and the stand-in macro model charges 1.345 pJ on each edge whether the macro is enabled or not, 95.8 mW for the 32 macros. In the partition nearly every register with an enable is a plain flop with a feedback mux, because ASAP7 has no enable flop, and the registers, their muxes and the clock leaves that serve one register group alone draw 4.0 mW (run d32lp-port-power). The power-recovered derivative ``cpb-d32lp`` gates those clocks and keeps everything else of the derivative: the function at every port cycle for cycle, ``NUM_VC`` = 4 and the register map, the clocks, modes, periods, port names and budgets, and every limit. Its hardened levels are ``cpb_port_d32lp`` and ``cpb_top_d32lp`` with instances ``u_port0`` to ``u_port3``. The RTL is the derivative's with ``lp/rtl.patch`` applied after ``d32/rtl.patch`` (``make d32lp-sources``, in ``build/d32lp``). The testbench is the derivative's, with the module name of the instance under test changed to ``cpb_top_d32lp`` and nothing else, which ``make d32lp-sources`` checks. Both levels are built by the stage scripts of the derivative with settings of their own (``flow/d32lp/settings.mk``, ``make d32lp-backend``).

Clock gates
^^^^^^^^^^^

Every gate is a ``cpb_clock_gate`` (``ICGx1_ASAP7_75t_R``, a latch on the enable while the clock is low), whose test enable is ``scan_en``. In scan shift every gate is open, so the chains shift through every gated register, and capture sees the functional enable. The divider gates keep ``scan_mode`` as their test enable. A register is gated where it loads on a condition in fewer than about three edges of four at full rate and is wide enough to pay for a gate, about 16 bits or more. The macro wrapper takes the write and read clocks apart (``wr_clk`` and ``rd_clk`` of ``cpb_sram_1r1w_128x64``), and the macros keep their enables, so a macro that its gate passes a clock to behaves as before.

.. list-table:: Clock gates of the power-recovered derivative
   :header-rows: 1

   * - gate
     - clock
     - enable
     - registers
     - bits
   * - ``u_bufferP.g_bank[b].u_wr_gate`` (top, 8)
     - CK_D2 of the top
     - ``bank_wr_en``: ``buf_wr_en`` and bit 7 of ``buf_wr_addr`` equal to ``b``
     - write clock of the bank's four macros
     - 4 macros
   * - ``u_bufferP.g_bank[b].u_rd_gate`` (top, 8)
     - CK_D2 of the top
     - ``bank_rd_en``: ``buf_rd_en`` and bit 7 of ``buf_rd_addr`` equal to ``b``
     - read clock of the bank's four macros
     - 4 macros
   * - ``u_cfg_cdc.g_port[P].u_cfg_gate`` (top, 4)
     - CK_ROOT
     - reset, or the fetch handshake's load (``fetch_req_q`` and ``fetch_ack_seen``)
     - ``g_port[P].cfg_q``, port P's copy of the configuration
     - 54
   * - ``u_cfg_cdc.g_port[P].u_snap_gate`` (top, 4)
     - CK_ROOT
     - the snapshot's load (``snap_req_seen`` and not ``snap_ack_q``)
     - ``g_port[P].snap_hold_q``, port P's five counters
     - 160
   * - ``u_egress_gearbox.g_entry[i].u_entry_gate`` (3)
     - CK_D4
     - a push into entry ``i`` (``fifo_push`` and ``fifo_write_q`` equal to ``i``)
     - beat FIFO entry ``i``
     - 512
   * - ``u_egress_gearbox.u_odd_word_gate``
     - CK_D2
     - ``d2_first`` and ``beat_valid_q``
     - ``odd_word_q``
     - 256
   * - ``u_write_gearbox.u_low_gate``
     - CK_ROOT
     - an even beat (``beat_valid`` and not ``beat_odd``)
     - ``low_q``
     - 128
   * - ``u_write_gearbox.u_high_gate``
     - CK_ROOT
     - an odd beat (``beat_valid`` and ``beat_odd``), narrower than before
     - ``high_q``
     - 128
   * - ``u_read_scheduler.u_ring_gate``
     - CK_D2
     - ``commit_valid``; the entry keeps its own enable
     - commit ring (``ring_slot_q``, ``ring_vc_q``, ``ring_shared_q``)
     - 288
   * - ``u_allocator.u_cfg_gate``
     - CK_D2
     - ``cfg_seen_q`` low
     - ``base_q``, ``size_q``
     - 40
   * - ``u_allocator.u_mask_gate``
     - CK_D2
     - ``masks_valid_q`` low, narrower than before
     - ``region_q``, ``shared_q``
     - 160
   * - ``u_ingress.u_received_crc_gate``
     - CK_ROOT
     - ``last_beat``
     - ``received_crc_q``
     - 32
   * - ``u_ingress.u_flits_in_gate``, ``u_crc_errors_gate``
     - CK_ROOT
     - reset, or the counter's event
     - ``flits_in_q``, ``crc_errors_q``
     - 32 each
   * - ``u_credit_ledger.g_count[i].u_count_gate`` (3)
     - CK_ROOT
     - reset, or the counter's event
     - FLITS_OUT, REPLAYS and LINK_ERRORS (``g_count[i].value_q``)
     - 32 each

The partition thus has 15 gates over 2,728 of its 4,440 registers, and the top 24 gates. ``tx_data_q`` and ``even_word_q`` load on every edge at full rate and are left as they were, as are registers under 16 bits and the data path registers that load on every edge.

Two registers load on a narrower condition than in the derivative. ``high_q`` is read only through ``word_high`` while ``late_q`` is set, and ``late_q`` is set exactly in the cycle after an odd beat, in which ``high_q`` holds that beat under either condition. ``region_q`` and ``shared_q`` follow ``base_q`` and ``size_q``, which hold from the edge after ``cfg_seen_q`` rises; ``masks_valid_q`` rises on that edge, on which the masks take their last value. No output changes in any cycle, which the side-by-side run below shows on every run of the testbench.

The top's configuration copy and status snapshot were one register each in the derivative (``cfg_q``, ``snap_hold_q``). They are split into one register a port, each with its own gate and the same enable, because a single gate's tree over 856 registers by four partitions put the configuration outputs 186 ps past their budget in a trial layout. The register map and the handshakes are unchanged.

Enable budgets
^^^^^^^^^^^^^^

A gate's enable is timed against the gate's own clock pin, which lies ahead of the registers that it clocks by the gate and the tree below it. In the top's view a partition's ``buf_`` outputs are CK_ROOT arcs, so a macro gate's enable is timed over one CK_ROOT period (888.8 ps), less the gate's position ahead of the macro pins, the lead and the gate's setup. The derivative timed its macro enables (``wen_in``, ``ren_in``) over the same period at the macro pins, and its worst enable slack at bank 1 was +151.8 ps (+129.6 ps at bank 0, run top-d32-3). The gate and its leaf stand 78 ps ahead of the macro pins at the slow corner, and the gate's setup is 50.8 ps against the macro's 50 ps, so the derivative's slack covers the gate with about 70 ps to spare and the ``buf_`` budget of the partition is kept. The gates' enables are reported as an interface group of their own (``macro gate enables``).

In the partition three enables cross ratio clocks or come from a port. ``u_odd_word_gate`` on CK_D2 takes ``beat_valid_q`` from CK_D4, the FIFO entry gates on CK_D4 take ``pcs_tx_ready`` through ``fifo_push`` with the port's 1.66 ns input delay of the 3.56 ns CK_D4 cycle, and the beat-pair gates on CK_ROOT take ``beat_valid`` and ``beat_odd`` from the ingress's CK_ROOT registers. Their checks are ordinary setup and hold checks between the ratio clocks at the gate's clock pin, and the cross-ratio report lists them with the register pairs. ``even_word_q`` loads on every CK_D4 edge at full rate and is left ungated, so no gate takes a CK_D2 enable on CK_D4.

Clock trees
^^^^^^^^^^^

The top's macro trunk ends at the sixteen bank gates instead of at the macros. Each gate stands in the gap between the two facing pairs of its bank, just below the north edge of the bank's row, where the macros' clock pins lie, and is held there from the floorplan on (``flow/cpb_top/floorplan.tcl``). A gate of the largest kind that ASAP7 offers (``ICGx4``) drove its four macros' clock pins, 108 fF over about 50 um, with a 345 ps slew in a trial layout, so each gate drives one leaf buffer in each of the two pin channels, beside the pins. The gated leaves keep their own insertion target, 40 to 80 ps ahead of the partitions' CK_D2 registers and the bank-select registers, as in the derivative: the trunk is balanced at the gates' clock pins and padded until the macro pins reach the target, so the gate's delay comes out of the trunk's padding and not out of the lead. The bank-select registers keep their tap of their own, balanced to the partitions' CK_D2 registers.

The top's eight gates of its own registers stand in the middle of their registers and take a tap of their own beside the root (``gate_tap``), whose tree reaches the gates, and each gate has a tree of its own below it. The tree builder balances a gate as one more sink, so behind the root tap the gated registers came about 90 ps after the tap's other registers. The gate tap is padded instead until the gated registers meet the root tap's registers at the slow corner. The top's chains start on a CK_ROOT register, as in the grade, because chain 32 began on an HCLK register, whose scan input then carried a crossing bound of one period together with shift mode's hold cells. The root cells' enable and select inputs, which come some 250 um from the west column, are driven through a buffer for every 80 um of their run.

In the partition the gates stay where placement put them, beside their registers, and the tree builder builds and balances the gated branches with the rest. The partition's registers then lie within 7.9, 8.5 and 6.2 ps of each other on CK_ROOT, CK_D2 and CK_D4 at the slow corner, against 9.2, 7.9 and 6.1 ps in the derivative, with 338 to 345 ps of insertion from the partition's pin against 264 to 270 ps (own clock-tree check, run top-d32lp-4).

The feedback muxes loaded each register's only output (``QN``) in the derivative. Without them the scan hops from ``QN`` to the next ``SI`` are faster, and hold repair needed 2,569 buffers on them at the tree stage against 1,021 in the derivative, which took the hold cells to 9.2% of the partition's cell area in run port-d32lp-4. The partition's hold repair therefore uses the delay cells, as the top's does (``PORT_HOLD_DELAY_CELLS``), and hold cells took 6.9% in run port-d32lp-5.

Outline
^^^^^^^

The partition keeps the derivative's width of 64.26 um, and with it the macro groups above it, and its height is derived again at 58% from its routed layouts. The first, at 346 rows estimated from synthesis, routed at 62.1%, because of the scan-hop hold buffers. With the delay cells the partition routed at 57.2% at 367 rows and at 59.0% at 358 rows (3,508.7 um2 of cells and taps on its 62.1 um wide core, run port-d32lp-6), so 361 rows come nearest 58%: the partition is 64.26 x 99.63 um (6,402.2 um2) and routed at 57.7% (run port-d32lp-7). The cell area moved by up to 1% between layouts of one netlist, so the figure lies within a point of 58%, as the floorplan check allows. The die, built by the top's floorplan script from these sizes, is 322.596 x 192.78 um (62,190 um2, 1.67:1), 6.48 um shorter than the derivative's, since the bus channel is rounded to the row grid (8.37 um against 9.45 um). The macro rows, channels and the partitions' places along the south edge are kept, and the supply bumps, still 43.2 um apart, are centred on the new die. The die's signal pins are those of the derivative's released layout, so that the block takes the derivative's place in a chiplet floorplan. Each keeps its edge, layer and shape. The north edge's pins keep their x and move down with the edge, and a west pin keeps its y unless it lies above the shorter edge, where it keeps its distance from the north-west corner in whole tracks of its layer (Integration, Power-recovered derivative). The partition's pins are placed by the pin placer, since the chiplet does not see them. The outlines are goals on ``die_area_um2`` in the limits, at most 6,450 um2 for the partition and 62,800 um2 for the die.

Power
^^^^^

The sign-off power step computes the workload power of each level at the typical corner with the activity of the testbench's run ``+test=workload +rt=460`` on the final netlist, over the whole run, which includes the start and the drain. The die's figure counts each macro's Liberty energy and the 3 mW a macro that the limits add for the IR analysis, and the targets are set on that figure: at most 185.0 mW for the die and 7.2 mW a partition.

Over the whole run each bank's write and read enables are high in about 42% of the CK_D2 cycles (84% of the run at full rate, split between two banks), so the gated macros draw about 0.42 x 95.8 + 4.4 = 44.6 mW in the model. At steady full rate each port writes and reads one word every CK_D2 cycle, so a bank is clocked half the time and the macros draw about 0.5 x 95.8 + 3.4 = 51.3 mW. The stand-in model charges a disabled edge in full, which a real macro would not, so part of this saving rests on the model and would be smaller with a macro that already saves its disabled edges. The partition saves the clock power of the gated registers, the power of their muxes and the clock leaves behind the gates. The table gives each part as derived and as measured.

.. list-table:: Workload power, derivative and power-recovered derivative, mW
   :header-rows: 1

   * - part
     - derivative (top-d32-3, port-d32-2)
     - derived
     - measured
   * - macros' Liberty energy, whole run
     - 100.2
     - 44.6
     - 44.8
   * - macros' Liberty energy, steady full rate
     - 101.4
     - 51.3
     - 52.9
   * - the 3 mW a macro of the IR analysis
     - 96.0
     - 96.0
     - 96.0
   * - four partitions, whole run
     - 34.1
     - 27.3 (6.8 each)
     - 25.9 (6.49 each)
   * - the top's own cells, whole run
     - 9.6
     - 8.3
     - 8.0
   * - die, whole run
     - 239.9
     - 176
     - 174.7
   * - die, steady full rate
     - 245.6
     - 183
     - 187.1

The partition saved more than derived, 2.05 mW instead of 1.7 mW. The commit ring and the received CRC were gated too, and the partition drew 7.05 mW before its hold repair took the delay cells (run port-d32lp-4) and 6.49 mW after (run port-d32lp-7), with fewer cells on the scan hops, whose inputs follow their registers' outputs. Figures are those of runs port-d32-2, top-d32-3, port-d32lp-7 and top-d32lp-6 (run d32lp; top-d32lp-4 gave 174.6 and 187.0 mW), the steady ones over the bench's full-rate window.

Every other figure of the derivative holds. Gating adds 15 gates a partition and 24 at the top and removes about 2,000 feedback muxes a partition, so both cell ceilings hold.

Open items
----------

* Far acknowledgement to die credit takes more than the 11 CK_ROOT cycles of the requirements for a word that finds more than 10 credits of earlier words waiting, at most 14 cycles in the 16-flit builds and 30 in the 32-flit builds (Acknowledgement to credit). The die port carries one credit a cycle, so no freeing can do better.
* Full rate holds to a far round trip of 181.3 ns with all channels in use, not to the 220 ns of the requirements. The limit is set by 16 slots at 16 cycles a flit (see Throughput and latency). At 1,250 MHz the same 204 cycles are 163.2 ns. The 32-flit derivative meets 220 ns, and is release 1.3 (run release-1.3).
* The single-channel round trips for ``NUM_VC`` other than 4 are derived and were not simulated.
* Figures that involve the buffer macros rest on the macro's typical-only timing view and are estimates.
