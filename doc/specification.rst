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
     - AHB-Lite slave, configuration and counter registers
   * - cpb_top
     - ``cpb_cfg_cdc``
     - HCLK and CK_ROOT
     - configuration fetch and counter snapshot handshakes
   * - cpb_top
     - ``cpb_lt_pipe``
     - CK_ROOT
     - two 288-bit pass-through stages
   * - cpb_top
     - ``cpb_top_clock_ctrl``
     - CK_ROOT
     - reset register and equal-depth fan-out, top divider, phase monitor, HCLK reset synchronizer, test clock muxes

Cells that the RTL instantiates stand behind wrappers: ``cpb_sram_1r1w_128x64`` (the platform's ``fakeregfile_128x64``), ``cpb_clock_gate`` (ICGx1), ``cpb_clock_mux`` (an inverter and AO22), ``cpb_sync`` (two-stage synchronizer) and ``cpb_reset_sync`` (two-stage synchronizer with asynchronous clear).

``NUM_VC`` in ``cpb_pkg`` sets the number of virtual channels. It is a package constant because a hardened block is instantiated without parameter overrides.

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

Each divider is two CK_ROOT registers, ``div2`` and ``div4``, both 0 in reset. Every cycle ``div2`` toggles and ``div4`` takes ``div4 ^ ~div2``, so both rise together on the first edge after the divider is released and every CK_D4 rising edge is also a CK_D2 and a CK_ROOT rising edge. Each register output passes a ``cpb_clock_mux`` that selects ``tck`` in scan mode, and the generated clocks are defined at the mux outputs. CK_ROOT passes a mux of its own.

Every path among CK_ROOT, CK_D2 and CK_D4 is a single-edge path that static timing checks at its real launch and capture edges, so the RTL needs no exception inside a partition. A value that crosses from a slower to a faster clock is seen on several edges of the faster one, and a value crossing the other way may be missed, so the logic follows two rules.

* Each clock domain keeps its own phase flag, reset together with the domain: ``root_phase`` (2 bits, CK_ROOT) counts the CK_ROOT cycles since the last CK_D4 rising edge and is 0 in the cycle that starts with one; ``d2_first`` (CK_D2) is 1 in the CK_D2 cycle that starts with a CK_D4 edge. Both are 0 and 1 respectively in the first cycle after the functional reset, which ends on a CK_D4 edge.
* A slow-to-fast event is taken once, on the first edge of the fast clock after the slow edge (``root_phase`` = 0, ``d2_first`` = 1). A fast-to-slow value is held, or set up on the last fast cycle before the slow edge, so that the slow clock takes it once.

HCLK crossings pass ``cpb_sync``. The configuration is held in HCLK registers and copied into CK_ROOT by a four-phase handshake, and the counters are copied into HCLK by another. Each crossing is bounded by set_max_delay of one CK_ROOT period (0.8888 ns).

Resets
------

``rst_n`` is the common divider reset of the chiplet, synchronous to CK_ROOT. The top's clock controller registers it once and sends it through one further register for each of the five dividers (four partition ports ``rst_sync_n`` and its own), and each controller registers its input once more before the divider. All five dividers therefore see the release on the same edge, E2, and start on E3 (see the interface chapter). Each controller then holds the functional reset for eight more CK_ROOT cycles, two CK_D4 cycles in which the CK_D2 and CK_D4 logic, which resets synchronously, sees reset edges. The functional reset is a CK_ROOT register that releases on E10, so that logic of all three clocks first leaves reset on the CK_D4 edge E11. Units get their own copy of the functional reset register to keep fan-out local.

While ``rst_n`` is low the dividers stop, so a CK_D4 register such as ``pcs_tx_valid`` keeps its last value. A CK_ROOT register, cleared by the first stage of the partition's reset, gates ``pcs_tx_valid`` at the partition output from the cycle after reset reaches the partition until the functional reset ends, so the PCS never sees a stale valid at the first CK_D4 edge. The gate falls while the divider is held and rises on E10, when the CK_D4 valid register has been cleared, so ``pcs_tx_valid`` still changes only on CK_D4 edges. Both levels time the gate's path to the port as a multicycle of 4 CK_ROOT cycles for that reason, and the testbench asserts that ``pcsN_tx_valid`` changes on no other edge.

``hresetn`` asserts at once through ``cpb_reset_sync`` and is released on HCLK. The synchronizer's two registers are the only ones with an asynchronous clear and the only ones left out of the scan chains. The HCLK logic resets synchronously.

Minimum lengths: ``rst_n`` must be low for 2 CK_ROOT cycles, which carries the low through each reset pipeline register and restarts the divider and the functional reset counter. ``hresetn`` must be low for 3 HCLK cycles, so that the synchronizer output is low at two HCLK edges and every HCLK register is cleared.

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

Read scheduler
^^^^^^^^^^^^^^

``cpb_read_scheduler`` keeps the committed flits in commit order in a 16-entry ring of slot, channel and kind. Three pointers walk the ring: ``head`` (oldest outstanding flit, link number ``head_seq``), ``send`` (next flit to read) and ``tail`` (next commit). Entry ``head`` + i has link number ``head_seq`` + i. It reads the eight words of the flit at ``send``, two per CK_D4 cycle, while the egress has room for them. A replay sets ``send``, once the current flit has been read, to the oldest flit that is not acknowledged at that moment. That is the entry of ``NAK_SEQ``, or a later one when an acknowledgement arrived during the read, so a replay never reads a flit whose slot may already be freed. An acknowledgement moves ``head`` forward, and ``send`` with it if it falls behind.

Egress gearbox
^^^^^^^^^^^^^^

``cpb_egress_gearbox`` pairs words 2j and 2j+1, read in the two CK_D2 cycles of one CK_D4 cycle, into beat j. It writes the link number into ``SEQ`` of beat 0 and computes the CRC over the four beats, one a CK_D4 cycle, with the ``CRC`` field zeroed; beat 3 leaves with the result in its ``CRC`` field. Beats pass a small FIFO ahead of the PCS output register, and the read scheduler issues reads only for FIFO entries that are free, so PCS back-pressure never loses a beat. ``pcs_tx_ready`` drives the output register's load enable directly, so a beat leaves on every CK_D4 edge on which the PCS is ready.

Credit ledger
^^^^^^^^^^^^^

``cpb_credit_ledger`` takes the acknowledgement word from its CK_D4 port register into CK_D2 once a CK_D4 cycle, checks ``CHECK``, and tells the read scheduler how far to advance ``head`` or where to replay from. Each flit leaving ``head`` frees its slot and queues a credit of its channel and kind, and the credit leaves on ``die_credit_*`` from a CK_ROOT register. After the configuration is fetched it first sends the initial credits. The counters ``FLITS_IN``, ``FLITS_OUT``, ``CRC_ERRORS``, ``REPLAYS`` and ``LINK_ERRORS`` are kept here and in the ingress, and leave on ``sts_*`` from CK_ROOT registers.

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

The die ports get 460 ps (in) and 420 ps (out), the PCS ports 1.66 ns and the far acknowledgement 2.01 ns, each the top's budget plus 60 ps for the top's wiring between the die edge and the partition pin. ``cfg_valid`` is high from the end of the port's configuration fetch until the next ``rst_n``; the other ``cfg_*`` inputs hold while it is high. ``sts_div_phase`` is a registered copy of the divider's ``{div4, div2}``.

Internal interfaces of the partition
------------------------------------

The partition is built from three groups that meet at the following signals. Every signal is a register output unless stated.

Clock controller (``cpb_port_clock_ctrl``)
  Takes ``ck_root``, ``tck``, ``scan_mode``, ``scan_en`` and ``rst_sync_n``. Gives ``clk_root``, ``clk_d2`` and ``clk_d4`` (the test clock mux outputs) to every unit. Let F0 be the edge at which ``rst_sync_n`` is first sampled low at the partition. The input register ``rst_stage_q`` falls at F0, the divider and ``func_rst_n`` (six identical CK_ROOT registers, one for each unit) fall at F1, and the units enter reset at F2. On release ``rst_stage_q`` rises at E2, the divider starts at E3, and ``func_rst_n`` rises at E10, so every unit leaves reset on the CK_D4 edge E11. ``func_rst_n[0]`` also gates ``pcs_tx_valid`` at the partition output. ``root_phase[1:0]`` (CK_ROOT) is 0 in the cycle that starts on a CK_D4 edge and counts up to 3; it is 3 in reset. ``d2_first`` (CK_D2) is 1 in the CK_D2 cycle that starts on a CK_D4 edge, and 0 in reset. ``sts_div_phase`` is ``{div4, div2}`` delayed by one CK_ROOT register.

Write side (``cpb_ingress``, ``cpb_write_gearbox``, ``cpb_allocator``)
  Drives ``die_flit_ready``, ``die_retry_*``, ``buf_wr_*``, ``sts_flits_in`` and ``sts_crc_errors``. Towards the read side, on CK_D2: ``commit_valid`` (high for one CK_D2 cycle for each committed flit, in commit order), ``commit_slot[3:0]``, ``commit_vc[2:0]`` and ``commit_shared``; ``region_mask[NUM_VC*16-1:0]`` (bit 16c + s is 1 when slot s is in channel c's region) and ``shared_mask[15:0]``, valid while ``masks_valid`` is high. ``masks_valid`` rises once after ``cfg_valid`` and stays high until reset. From the read side: ``free_valid`` (one CK_D2 cycle for each freed slot) and ``free_slot[3:0]``. A slot is committed at most once between two frees, and freed only after it was committed.

Read side (``cpb_read_scheduler``, ``cpb_egress_gearbox``, ``cpb_credit_ledger``)
  Drives ``buf_rd_*``, ``pcs_tx_*``, ``die_credit_*``, ``sts_flits_out``, ``sts_replays`` and ``sts_link_errors``, and takes ``far_ack_*``, ``pcs_tx_ready``, ``buf_rd_data``, ``cfg_credit_init`` and the signals above.
