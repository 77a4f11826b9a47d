Design review
=============

The plan was reviewed before design work by readers who had no part in it and had only the requirements and the plan. Each finding below is a case that fails on the plan as first written, with the fix that the specification now carries and the test or run that covers it. Findings R10 to R14 come from a second reading of the plan and the requirements; they were worked through the specification before the RTL was written. Finding R15 comes from a review of release 1.0 and is fixed in release 1.1 by a change of the routed top.

.. list-table:: Findings
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Sixteen slots at 16 CK_ROOT cycles each give a credit loop of 256 cycles (227.6 ns). Arrival, CRC verdict, read start, egress and ack to credit take a share of them (about 40 cycles in the plan, 52 as built and measured), so at a 220 ns far round trip a port cannot send a flit every 16 cycles.
     - high
     - The specification derives the largest far round trip at full rate (204 CK_ROOT cycles, 181 ns, with all channels) and the README lists the gap to 220 ns with its cause. Cut-through egress was rejected because it gains about 16 cycles, still short of 220 ns, and would send flits that later fail their CRC.
     - workload run at the derived round trip; a run 16 cycles longer in which the rate falls
   * - R2
     - One reset holds the dividers, so CK_D2 and CK_D4 stop while it is asserted and the synchronously reset logic on them never sees reset.
     - high
     - Dividers are released first and the functional reset stays asserted for two CK_D4 cycles after they start; the minimum reset length counts this.
     - reset runs at the minimum length from a random start state; four-state simulation after reset
   * - R3
     - An asynchronous ``rst_n`` synchronized inside the block lets the block's CK_D4 start one CK_ROOT cycle away from the PCS divider, so PCS data would change 0.889 ns before the PCS edge, which needs 1.6 ns.
     - high
     - ``rst_n`` is the chiplet's common divider reset, synchronous to CK_ROOT, registered through equal depth to all five dividers. The first CK_D4 edge is three CK_ROOT cycles after the release edge.
     - testbench assertion of the CK_D4 phase at every port from the count after ``rst_n`` release
   * - R4
     - A bad flit N is known only after flit N+1 has started, so N+1 would be committed and later sent twice or out of order under new link numbers.
     - high
     - After a bad flit every flit is dropped until the resent one arrives, matched by the adapter's sequence number.
     - protocol model; bad CRC alone and back to back in the testbench
   * - R5
     - The partition's timing view had only ``ck_root`` as a clock pin, so the top's shift mode finds no arcs on the partition's scan pins.
     - high
     - The partition view is written from a session with ``ck_root`` and ``tck`` as clocks and no case analysis on the test clock mux.
     - top sign-off in shift mode
   * - R6
     - With 595 ps and 714 ps of insertion from each partition's own pin plus a 130 to 160 ps trunk, partition flops sit over 100 ps after the top's registers.
     - high
     - Trunk at most 155 ps, partition trees at most 440 ps (CK_ROOT) and 560 ps (CK_D2, CK_D4), top sinks balanced to the partitions' flops.
     - insertion and skew script at each level and flat; cross-ratio skew report
   * - R7
     - With every slot of a channel reserved, traffic on one channel alone gets only 17 - ``NUM_VC`` slots, so full rate holds only to about 130 ns.
     - high
     - One reserved slot per channel and the rest shared. Full rate is claimed with all channels in use, and the single-channel round trip is stated for each ``NUM_VC``.
     - workload run on all channels; single-channel run
   * - R8
     - At 56 x 126 um a partition is only 40 to 48% utilized, and resized to 58% at that width the die becomes 2:1 rather than 1.6:1.
     - high
     - Partitions set again from the first synthesis by cell area, and then from the routed cells of the first layout at 58%: 54 x 118.26 um on a 281.232 x 177.66 um die (1.58:1).
     - first synthesis area report; the floorplan check in CI (57 to 59% on the routed partition); runs route-port-3 and route-top-4 with the area goals of the limits
   * - R9
     - The macros need 50 ps of hold plus uncertainty and OCV against about 35 ps of minimum data delay, which would take hold buffers of 13 to 16% of the top's cell area.
     - medium
     - The top's CK_D2 tree clocks the macros about 60 ps ahead of the partitions' CK_D2 flops, inside the 100 ps skew limit.
     - hold-buffer area script; flat hold at the fast corner
   * - R10
     - Flit 5 fails its CRC and its resend is corrupted so that its number reads as 9. If only a matching flit ends the dropping, every later flit is dropped for ever; if every bad flit raises a request, two resends from 5 follow and the second copies are accepted as new flits.
     - high
     - Only a good flit with the next expected number is accepted. Every bad flit raises a request, also while dropping, and good flits with other numbers are dropped without taking a slot.
     - protocol model; testbench case for a second error during a die-side retry
   * - R11
     - Credits of dropped and resent flits were not defined: returning a credit for each released slot lets the die send 20 flits into 16 slots, and returning none while the die spends credits on resends loses four credits per retry.
     - high
     - A resend spends no credit and a dropped flit returns none. Only a far acknowledgement of a committed flit returns its credit.
     - protocol model; credit totals checked by the testbench's die model
   * - R12
     - Die and allocator could disagree on whether a returned credit is reserved or shared, so the allocator could be asked to store a flit for which only other channels' reserved slots are free.
     - high
     - Each flit carries the kind of credit it spent, the allocator uses a slot of that kind, and each returned credit names its channel and kind.
     - protocol model; testbench case with one channel filling the shared pool
   * - R13
     - After ``rst_n`` alone the configuration copy on CK_ROOT returns to its reset values while the registers keep the programmed ones, and no write occurs to send an update.
     - medium
     - After every ``rst_n`` the port fetches the whole configuration from the register block by handshake, and keeps die ready low and issues no credit until the copy is complete.
     - testbench reset run with programmed registers
   * - R14
     - The CK_D4 valid register keeps its value while the divider is held, so at the first CK_D4 edge after reset the PCS could take a stale beat.
     - medium
     - A CK_ROOT register cleared as reset reaches the partition gates ``pcs_tx_valid`` until the functional reset ends.
     - testbench assertion that ``pcsN_tx_valid`` is low through reset and at the first CK_D4 edge
   * - R15
     - On any port, ``REGION_1`` is written equal to ``REGION_0`` (``BASE`` 0, ``SIZE`` 1), or any ``REGION_c`` inside the union of the regions below it, and ``rst_n`` is pulsed. After the fetch channel c owns no slot and gets no reserved credit, so its flits depend on shared slots that other channels can hold, and it can deadlock behind them. Release 1.0 left the rule to software.
     - high
     - The fetch checks each port on the values that it copies. A port whose regions leave a channel without a slot of its own takes its reset regions and ``CREDIT_INIT``, and its ``CFG_REJECTED`` bit in ``STATUS`` is set (sticky, write 1 to clear). Valid configurations are applied as before. Made as a change of the routed 1.0 top (specification, Release 1.1).
     - ``registers`` run of the 1.1 testbench: a region inside lower ones for every channel index, valid edges, the status bit, writes during the fetch and traffic on every channel after a rejection; sign-off configuration ``cpb_top-eco1`` (run release-1.1)
