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

The plan of the 32-flit derivative was reviewed in one further pass that had no part in writing it, across ordinary operation, limits and mode changes, and budgets. Rows D1 to D5 are that pass's findings, with the fix that the specification carries (Derivative with 32-flit buffers). Rows D6 to D10 are faults of the first layouts of the derivative, found at placement, at the clock tree, by the own checks and by sign-off, and fixed in the flow (run record d32).

.. list-table:: Findings on the 32-flit derivative
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - Partitions about 66 um wide put the macro groups 77.7 um apart, so a group of two facing pairs (53.9 um) leaves 23.8 um between groups, and pairs spread evenly leave 12.1 um, over the 12 um allowed for top channels.
     - high
     - Partitions at most about 65.7 um wide. At 64.26 um the pairs stand 10.81 um apart and the groups and the partitions 11.77 um, on a die of 322.6 x 199.3 um (1.62:1). The 12 um rule stands.
     - CI floorplan check of the placed partition; own floorplan check of the routed top (channels between groups, pairs and rows)
   * - D2
     - A read of slot 15 word 7 (bank 0) is captured by the partition on the CK_D2 edge at which the bank-select register takes bit 7 of slot 16 word 0. Clocked with the macros' lead, the register switches the mux tens of ps after that edge, inside the capture's hold window.
     - medium
     - The bank-select registers hang on a clock tap of their own, delayed to the mean of the partitions' CK_D2 registers, and the lead stays on the macro pins. The decode and mux are unfenced, so that they land between the macros and their partition.
     - hold at FF on the bank-select paths in the interface report; bank-boundary cases of the ``model_cases`` run of the derivative's testbench, a bank change at every flit boundary of a read stream among them
   * - D3
     - Bank 0's 10 um pin channel would carry about 402 nets, 272 of them through to bank 1, on about 208 M5 tracks, beside bank 0's own pin access.
     - medium
     - The buses of bank 1 cross over the bank 0 macros, which block only M1 to M4, on M5 and M7. The specification counts the vertical tracks over a pair (about 775 free against 272 nets).
     - global route of the top (runs top-d32-1 and top-d32-2); the specification's track count
   * - D4
     - The 32 macros draw 96 mW over a band wider than the bump pitch, which puts the top's drop near its 2% share with M8 and M9 already at their widest.
     - medium
     - The 3% per rail is shared as 0.75% in the partition and 2.25% at the top. The mesh of 1.1 already takes M8 and M9 at their widest, so it is kept, and the drop is measured (see D10).
     - sign-off IR at both levels; own summed IR check
   * - D5
     - ``ck_root`` enters level with the partitions' clock pins, so no trunk shape keeps the wire to ``u_port3`` (about 252 um from the west pin) within 155 ps if the delay grows with the wire.
     - low
     - Trunk budgeted at 165 ps and partition trees at 430 ps (CK_ROOT) and 549 ps (CK_D2, CK_D4).
     - own insertion, trunk and skew checks, flat
   * - D6
     - The top's floorplan fences every unnamed cell into the west column. The bank decode and read-mux gates have no hierarchical names after synthesis, so 1,052 of them went there and each macro's read data crossed the die to reach its mux.
     - medium
     - Every gate on a macro's signal pins, and the bank-select registers with their data gates, stay out of the fences when the buffers have two banks.
     - placement of the top (run top-d32-0 and after)
   * - D7
     - The macro trunk's balancing raises its target to the latest group of each round. On 32 groups, with the padded nets rerouted after each round, the target crept about 20 ps and the macros led the partitions' CK_D2 registers by 44.8 ps once extracted (35.6 ps at the tree), near the 40 ps limit.
     - medium
     - For the derivative the macro trunk keeps the first round's latest group as its target (``CTS_BALANCE_FIRST_LATEST``). The lead is then 67.4 ps once extracted.
     - own flat macro-lead check; runs top-d32-1 and top-d32-2
   * - D8
     - The bank-select registers sit with the partitions' CK_D2 registers while the macros lead them, so the top's own CK_D2 skew is the lead plus the macros' spread. With a lead of 70.2 ps it read 84.6 ps against 80 ps.
     - medium
     - The macro lead is aimed at about 50 ps (``CTS_MACRO_LEAD`` of 40 ps at the tree), which leaves it within 40 to 80 ps: 47.5 ps, with the top's CK_D2 skew at 67.5 ps and the die's at 75.3 ps.
     - own clock-tree check (run top-d32-3)
   * - D9
     - The flat timing of both levels refers the pass-through outputs in scan shift to the mean TCK arrival at the registers of both levels, about 50 ps after the top's own, so ``lt_out[118]`` that the top's repair left at +40.7 ps read -1.6 ps flat.
     - low
     - The top's shift repair holds ``lt_out`` 45 ps beyond its own reference (``constraints/cpb_top_d32.shift_eco.sdc``, read by the repair alone). Flat shift hold is then +9.6 ps.
     - own flat timing check (run top-d32-3)
   * - D10
     - With the bump map started half a pitch from the die's south-west corner, the east end of bank 1's row lies 42 um beyond the last bump column, and VSS dropped 2.60% there against the top's 2.25%.
     - medium
     - The bump map, still 43.2 um apart, is centred on the die, which the derivative's supply sources list. The top drops 1.87% on VDD and 1.82% on VSS, and the partition 0.25%.
     - sign-off IR of the top; integration notes on the bump points

The plan of the power-recovered derivative was reviewed in one further pass that had no part in writing it, across ordinary operation, limits and mode changes, and budgets. Rows P1 to P4 are that pass's findings, with the fix that the specification carries (Power-recovered derivative). Rows P5 to P9 are faults of the first layouts of the power-recovered derivative, found at the clock tree, at global route and by a trial sign-off, and fixed in the RTL patch or the flow. Rows P10 to P12 were found when the top was closed again with the derivative's pins (run record d32lp).

.. list-table:: Findings on the power-recovered derivative
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - At 16 cycles a flit each port writes and reads one word every CK_D2 cycle, so a gated bank is clocked half the time and the macros draw 48.4 + 3.4 = 51.8 mW in the model, not the 44 mW of the plan's 42% duty. With every partition at 7.2 mW the die would then reach 186 mW against 185 mW. The 42% holds only over the whole workload run, start and drain included, so the figure depends on the run's length.
     - high
     - The figure is judged over the whole workload run, as the derivative's 239.9 mW was, and the record also gives the steady full-rate figure. The partition's saving is derived group by group from the derivative's sign-off power (run d32lp-port-power).
     - sign-off power of both levels; power by group before and after, whole run and steady full rate (run d32lp)
   * - P2
     - With the gated macro leaves balanced against the bank-select registers, which take the partitions' CK_D2 timing, the macros would arrive with the partitions' flops, the 40 to 80 ps lead would vanish, and the macro inputs' 50 ps hold (55 ps derated) and 8 ps of uncertainty would need hold buffers on up to 272 nets a bank.
     - medium
     - The gated leaves keep their own insertion target 40 to 80 ps ahead of the partitions' CK_D2 registers and the bank-select registers; the gate's delay comes out of the macro trunk's padding.
     - own macro-lead and skew checks at both corners; hold cells at the top
   * - P3
     - In the top's view a partition's ``buf_`` outputs are CK_ROOT arcs, so a macro gate's enable is timed over one CK_ROOT period less the gate's place ahead of the macro, the lead and its setup, not over a CK_D2 period. In the partition three enables cross ratio clocks or come from a port (``odd_word_q`` on CK_D2 with a CK_D4 enable, the FIFO entries with ``pcs_tx_ready``, and ``even_word_q`` on CK_D4 with a CK_D2 enable), against the plan's statement that none did; ``even_word_q`` loads on every CK_D4 edge at full rate and gains nothing.
     - medium
     - The gate's budget is stated and checked against the derivative's worst enable slack at bank 1 (+151.8 ps); the gating checks are reported with the cross-ratio pairs; ``even_word_q`` is left ungated.
     - top sign-off setup on the gates' enables (interface group ``macro gate enables``); cross-ratio skew report
   * - P4
     - Removing about 2,200 feedback muxes takes about 270 um2 of the 4,000 um2 placed in a partition, which would leave it near 54 to 55% in the derivative's outline against the required 58%.
     - medium
     - The partition keeps its width and is made shorter, its height derived again at 58% from its routed runs, and the die is shortened by the same amount; the outlines join the limits after this pass.
     - own floorplan check on utilization; outline goals after this pass
   * - P5
     - Without the feedback muxes a register's only output (``QN``) drives little more than the next flop's scan input, so the scan hops became faster and hold repair at the tree mended 2,229 ends with 3,060 buffers (611 and 1,021 in the derivative). The first routed partition reached 62.1% against the 58% planned, with hold cells at 8.4 to 9.3% of its area.
     - medium
     - The partition's hold repair uses the delay cells, as the top's does (``PORT_HOLD_DELAY_CELLS``), and the outline was derived from the routed layouts that followed: hold cells 5.86%, utilization 57.7%.
     - own hold-cell and floorplan checks (runs port-d32lp-1 to port-d32lp-7)
   * - P6
     - Placement put two bank gates 50 to 80 um from their banks, and a bank gate of the largest kind drove its four macros' clock pins with a 345 ps slew.
     - medium
     - The floorplan holds each bank's gates in the gap between its pairs below the row's north edge, and each gate drives one leaf in each pin channel.
     - own clock-slew and macro-lead checks (run top-d32lp-0 and after)
   * - P7
     - The gates of the top's own registers got no tree below them, and with one gate for the configuration copies of all four ports the configuration outputs missed setup by 186 ps. Balanced as sinks of the root tap, the gated registers came about 90 ps after the tap's others, and moving the gates up the tree put them 57 ps early once routed and broke the port registers' skew.
     - medium
     - The copies and snapshots are split by port in the RTL, each gate stands in the middle of its registers with a tree of its own, and the gates take a tap of their own, padded to the root tap's registers; the gates are LVT, so that they stay aligned at the fast corner.
     - sign-off clocks (port skew) and slack; own clock-tree check (runs top-d32lp-1 and top-d32lp-3)
   * - P8
     - Chain 32 of the top began on an HCLK register, so its scan input carried a crossing bound of one CK_ROOT period together with shift mode's delay cells, -23.1 ps at sign-off; chain 34 had no register on the root clock net to end on, because its band held only gated registers.
     - low
     - The chains start on a CK_ROOT register, as in the grade, and registers behind a gate of the root clock count as CK_ROOT registers for the chain ends.
     - sign-off slack (run top-d32lp-1); own scan shift check
   * - P9
     - The root cells, moved to the middle of the north strip, took their enable and select 261 um from the west column with a 447 ps slew, so the ECO's electrical repair buffered 1,105 long nets and its detailed route left 4,970 violations.
     - medium
     - Those inputs are driven through a buffer for every 80 um of their run (``CTS_BUFFER_ROOT_INPUTS``).
     - sign-off electrical check; ECO routing (run top-d32lp-0)
   * - P10
     - The die's pins, placed afresh by the pin placer, left 3,346 of 3,640 signal pins elsewhere than the derivative's, so the block could not take the derivative's place in a chiplet floorplan. Moved down with the shorter die by 6.48 um, five M6 pins at the north-west corner left the M6 track grid (0.064 um pitch) and detailed routing stopped on them.
     - high
     - The top's pins are derived from the derivative's hand-off LEF (``flow/d32lp/top_pins.def``), each on its edge, layer and shape, and a pin moved off the shorter edge's end moves by whole tracks of its layer.
     - ``make check-d32lp-pins`` (runs top-d32lp-5 and top-d32lp-6)
   * - P11
     - The floorplan fenced the second inverter behind each bank-select register into the west column with the top's other logic, and placement pulled a read-data mux 75 um away from its macro and partition toward it; that bit's read path lost 71 ps of setup against the derivative's worst.
     - medium
     - The bank select's whole chain of inverters and buffers stays free with the read-data muxes (``BANK_SELECT_CHAIN``).
     - interface report, macro read data (+164.2 ps in top-d32lp-4, +260.5 ps in top-d32lp-6)
   * - P12
     - One functional hold repair, on the routes before the shift round, left a macro write-data input at +6.3 ps once the shift round had rerouted around it.
     - low
     - A second repair round in both modes on the extracted routes, as in the grade.
     - interface report, macro write (+13.1 ps in top-d32lp-6)

The paired freeing and the longer minimum of ``rst_n`` were reviewed in one further pass that had no part in them, through the RTL and the documents cycle by cycle and in simulation with monitors of its own (double frees, frees of slots being read, credit order, both credit phases taken together). It found no fault in the freeing. Rows Q1 to Q3 are its findings.

.. list-table:: Findings on the paired freeing and the reset minimum
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - Q1
     - The first derivation of the minimum counted the fetch request as falling at the die pin's edge T+4. On the routed 1.1 top it falls up to 0.38 ns later at its register and takes 120 ps to the synchronizer, and the constraints allow 595 ps of insertion and one CK_ROOT period of crossing delay. With 17 cycles at 1,250 MHz a copy then lands about 25 ps before E0, and with a 0.5 ns delay after it; at 1.125 GHz with 16 cycles and 0.9 ns, 11 points of 2,450 copied after E0. The same delay moves the copy and ``CFG_LOADED`` one HCLK edge later after E11 in 7.6% of the HCLK phases.
     - low
     - The minimum counts the insertion limit and the crossing bound: 17 CK_ROOT cycles, 19 in the grade (Specification, Resets). The fetch timing states that an HCLK edge closer to E11 than that delay is not counted.
     - ``reset_cut_fetch`` at the minimum on every build
   * - Q2
     - ``reset_cut_fetch`` passed at every low time from 10 to 24 cycles, although a copy of the abandoned fetch landed after E0 at 14 and 15 cycles, so nothing showed that the minimum was needed.
     - low
     - The case fails a copy that the HCLK side makes between the second E0 and E11, and ``make check-cases-must-fail`` runs it at 15 cycles, where 11 points fail.
     - ``make check-cases-must-fail``
   * - Q3
     - The design bench fails any word whose first credit takes over 11 cycles outside a replay, while the interface states up to 14 (30 in the 32-flit builds) for a far side that acknowledges many flits at once. A legal far side that coalesces its acknowledgements fails the bench, and the stated figure is checked only by the directed cases.
     - low
     - None in the bench, which is locked. The derivatives' ``die_errors`` run at a round trip of 460 cycles meets such a far side and stops at 12 cycles, and that run, with the coverage and mutant checks that it stops, is listed in ``signoff/pending``.
     - ``ack_window`` on every build; the derivatives' bench runs

