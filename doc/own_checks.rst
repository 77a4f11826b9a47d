Own checks
==========

Sign-off of each level is judged by the sign-off command. It times each level on its own, with the partition as a Liberty view at the top, and it does not measure several of the specification's targets. The checks below cover those. ``make own-checks`` runs them all after sign-off, each one even where another fails. Every check prints its figures against their limits, writes ``build/checks/NAME.txt`` and fails where a limit is missed. It also fails where an input is missing or empty, a report cannot be parsed, or a session or simulation does not run to its end, so a check that cannot run is never a pass. ``make own-checks-eco1`` runs the same checks on the top of release 1.1 (the 1.0 partition with the 1.1 top, from the sign-off run of ``cpb_top-eco1``), which is what ``make signoff`` judges for the release. ``make own-checks-1250`` runs them on the 1,250 MHz grade, ``make own-checks-d32`` on the 32-flit derivative (``cpb_port_d32`` and ``cpb_top_d32``) and ``make own-checks-d32lp`` on the power-recovered derivative, each with its own constraints, sign-off runs and report folder (``build/checks_1250``, ``build/checks_d32``, ``build/checks_d32lp``). The interface report of the power-recovered top has one group more, the enables of the bank clock gates (``macro_gate_enable``). ``make report-interface-paths-d32`` gives the worst path of each interface group of the derivative's top, the bank selects among them, in ``build/reports_d32``, and ``make report-interface-paths-flat-d32`` gives the groups with a die port from both levels flat (section Reference registers of the port budgets).

The timing sessions run in the layout tool, one corner a session, with the constraints that sign-off reads and every clock propagated. The judging is done by short Python scripts. Command lines of the tools are kept in ``tools/checks.mk``.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 14 36 26 24

   * - make target
     - what is measured
     - inputs
     - limits
   * - ``check-flat-timing``
     - Worst setup and hold slack and the number of failing endpoints for each capture clock, with both levels linked flat, in the func and shift modes at the slow and the fast corner. Each partition and the top must have their own CK_D2 and CK_D4 in the func mode, and a clock that reaches registers must have paths.
     - sign-off's final netlists and extracted parasitics of both levels, the top's constraints
     - slack at least 0 ps
   * - ``check-clock-tree``
     - Insertion delay per clock from the level's own clock pin, skew per clock domain within each level and across the hierarchy, trunk delay from the die pin to each partition pin, and the lead of the macros' CK_D2 over the partitions' CK_D2 flops. With two banks, also the lead of the bank-select registers.
     - as above, and the partition's timing views for the top alone
     - see the table of clock limits
   * - ``check-cross-ratio-skew``
     - Clock arrival skew of every flop pair that exchanges data between CK_ROOT, CK_D2 and CK_D4, inside each partition and between the partitions' flops and the top's flops and macros, at the slow and the fast corner. The hand-off table is ``build/checks/cross_ratio_skew.tsv``.
     - both netlists, and the flat clock arrivals of ``check-clock-tree``
     - 80 ps within a level, 100 ps across the hierarchy
   * - ``check-hold-buffers``
     - Area of the cells that hold repair added, as a share of the cell area of each level.
     - final DEF of each level, cell and block LEF
     - under 10%
   * - ``check-vt-mix``
     - SLVT cells as a share of all logic cells of each level, and over the die with the partition counted four times.
     - final DEF of each level, cell and block LEF
     - at most 32%
   * - ``check-floorplan-port``, ``check-floorplan-top``
     - Utilization of the partition, channel widths, keep-outs, pin edges and layers, partition and macro placement and orientation, one macro row for each bank, routing layers of the layout and of the layout scripts, and the scan chains traced through the DEF.
     - the level's DEF (placed or final), cell and block LEF, ``flow/cpb_port`` or ``flow/cpb_top``
     - see the table of floorplan rules
   * - ``check-ir-total``
     - Static IR drop of each rail as sign-off gives it for the partition and for the top, added.
     - ``report.json`` of both levels' sign-off runs
     - at most 3% per rail
   * - ``check-bench-figures``
     - ``flit_cycles`` and ``ack_credit_cycles`` as the workload run of the top testbench prints them.
     - the workload run's log from sign-off's bench
     - 16 and 11 CK_ROOT cycles
   * - ``check-fourstate``
     - A four-state simulation of the RTL from X through both resets (``tests/fourstate``). Every control output is checked in every CK_ROOT cycle once its reset has acted, and each port must return its initial credits and raise its ready.
     - RTL, the kit's cell models
     - no unknown cycle
   * - ``check-scan-shift-port``, ``check-scan-shift-top``
     - A pseudo-random sequence is shifted through every chain of the partition alone and of the whole die, and each chain must return it after its length in flops.
     - sign-off's final netlists, the kit's cell models
     - every chain returns its sequence
   * - ``check-clock-slew``
     - Whether the constraints set a slew limit on clock paths.
     - ``constraints/*.sdc``
     - none set
   * - ``check-handoff-sdc``
     - The constraints written from each level's routed timing session for the hand-off set, read in a fresh timing session that never defines the source constraints' procedure, and timed beside the source constraints on the same netlist and parasitics with the corners loaded that the writing session loaded (both corners, or the one corner of a grade's file). The worst slack of every clock and through every data port is compared at each corner.
     - the flow's final netlist and parasitics of each level, the partition's timing views, the written and the source constraints
     - no message while reading, the procedure still undefined after reading, no setup warning beyond the source's, the same clocks, every check timed on both sides, slack within 3 ps, or for a file of one corner no move over 0.05 ps in either direction

Timing sessions
---------------

The flat design is the top's final netlist linked hierarchically with the partition's, so that each ``u_portN`` takes the partition's parasitics at its own path. The top's constraints are read as they stand. They define CK_D2 and CK_D4 at the test clock muxes of each partition's divider and CK_D2 at the top's own divider, and the check fails where one of these clocks is missing. Every driver whose net has a load must carry parasitics, or the session stops. The top alone is read with the partition's Liberty view of the same corner and its LEF, as sign-off reads it.

Cross-ratio pairs are found on a merged copy of both netlists, read without parasitics, because the timer's fanin walk does not cross a partition port in the hierarchical link. The pairs are then matched by name with the clock arrivals of the flat sessions, and a pair whose pin has no arrival stops the check.

Clock arrivals are late rising-edge arrivals at register clock pins and at the macros' ``rclk`` and ``wclk``, with the constraints' 5% derates. Insertion delay is the latest arrival of a domain less the arrival at the level's clock pin. Skew is the spread between the earliest and the latest arrival of a domain. CK_D2 and CK_D4 of all five dividers are one domain each across the hierarchy.

.. list-table:: Clock limits, at the slow corner
   :header-rows: 1

   * - figure
     - where
     - limit
   * - insertion CK_ROOT
     - partition, from its ``ck_root`` pin
     - 440 ps
   * - insertion CK_D2, CK_D4
     - partition, from its ``ck_root`` pin
     - 560 ps
   * - insertion CK_ROOT
     - top's own registers, and every register of the die flat, from the die pin
     - 595 ps
   * - insertion CK_D2, CK_D4
     - top's macros, and every register and macro of the die flat, from the die pin
     - 714 ps
   * - trunk delay
     - die pin to each ``u_portN/ck_root``
     - 155 ps
   * - skew per domain
     - within the partition, within the top
     - 80 ps
   * - skew per domain
     - flat, across the hierarchy
     - 100 ps
   * - macro lead
     - mean arrival of the partitions' CK_D2 flops less that of the macros
     - 40 to 80 ps
   * - bank-select lead (two banks)
     - mean arrival of the partitions' CK_D2 flops less that of the bank-select registers
     - under 40 ps

The partition's 440 ps and 560 ps are its share of the die's 595 ps and 714 ps behind a trunk of at most 155 ps. The macros are clocked about 60 ps ahead of the partitions' CK_D2 flops to give their inputs the hold that they need. Below 40 ps those inputs need rows of hold buffers again, and above 80 ps the write path loses more setup than the plan allows while the pair skew nears the 100 ps limit.

In the derivative the clock pin of ``u_port3`` lies about 36 um farther from the die pin, so its plan gives the trunk 165 ps and each partition's tree 430 ps (CK_ROOT) and 549 ps (CK_D2, CK_D4). ``make own-checks-d32`` holds the derivative to these shares, and the limits from the die pin stay as they are. Its bank-select registers (``u_bufferN.bank_q``) are the top's only registers on the macros' CK_D2. They switch the read mux for the partitions' capture edge, so they take the partitions' CK_D2 timing and must not lead them by as much as the macros do. At the macros' lead the mux would switch inside the hold window of the capture. The hold of the mux paths themselves is judged by the flat timing at the fast corner, and the cross-ratio check fails where a partition has no pair to or from its bank-select register.

A cross-ratio pair is a launch register and a capture register or macro input whose clocks differ in ratio (CK_ROOT, CK_D2, CK_D4), or are of one ratio from different dividers, such as a partition's CK_D2 flop and a macro. Its skew is the capture arrival less the launch arrival. A pair inside one partition is held to 80 ps and any other pair to 100 ps. The hand-off table gives for each pair its launch and capture pins and clocks, whether it lies within a level or across, and its skew at each corner. ``build/checks/cross_ratio_skew.txt`` summarizes it by corner, relation and ratio. The enable of a clock gate is captured at the gate's own clock pin, whose arrival the clock-arrival sessions list apart from the sinks (kind ``gate``), and a pair that ends there has the relation ``gating`` in the table. Its skew is listed in the report's notes and is not held to the limits of register pairs, because a gate stands ahead of its registers in the tree by design, and its setup and hold are timed by sign-off as the gate's own checks.

Reference registers of the port budgets
---------------------------------------

Every port delay of the source constraints counts from a register that the sign-off command's procedure ``at_mean_arrival`` chooses in the session that reads them. The procedure takes the clock pins of the clock's registers, leaves out macros, block views and cells whose output is a clock (dividers, clock gates), takes each pin's arrival midway between its early and late arrival, and chooses the pin whose largest distance from the mean over the loaded corners is least, the lower name first. In the sign-off command's own timer it averages every register that the timer lists, at its active edge, and chooses among those that the clock reaches on a rising edge. In the layout tool, which runs the own sessions, it averages and chooses among the clock's rising-edge-triggered registers alone. The larger difference is the set of registers, which is that of the design as it is linked:

- Sign-off times the top alone, with each partition as its Liberty view, so its mean is that of the top's own registers. In the grade these are 1,422 of the 4,738 registers that the procedure counts for CK_ROOT on the die, and 2,476 of the 19,128 for TCK.
- The flat sessions of ``check-flat-timing`` link both levels as netlists, so their mean is that of every register of the die. The top-alone sessions of ``check-handoff-sdc`` and of the interface path report choose from the top's own registers, as sign-off does.

The flat figures of the die's port groups rest on the flat sessions' choice, and that choice is the one that holds for the chip. The chiplet times the die's ports against the die's register pins, flat across both levels, and every port budget counts from the mean clock arrival at the block's registers (Integration, section Clocks). Most of these registers are in the partitions, which sign-off does not see, among them every register that captures a die input (``u_portN/u_ingress.beat_q``). A reference register inside a partition also shares little or none of its clock path with the top's launch registers (none on the hold path below), so a port check takes little clock reconvergence credit from it, as for a register of the chiplet, which shares none of the die's tree. Sign-off's port figures of the top count from the top's own registers, and they are not used in place of the flat figures. The written constraints of the hand-off set are written from the top alone as well, so a flat read of them refers every port to one of the top's registers (+14.4 ps and +57.2 ps on the two paths below).

.. list-table:: The grade's thinnest port checks, flat, with each reference register (runs port-1250-2 and top-1250-4, sign-off's netlists and parasitics)
   :header-rows: 1

   * - path
     - reference register of the flat session
     - reference register of sign-off
     - flat slack
     - flat slack with sign-off's register
   * - ``die3_flit_data[31]`` to ``u_port3/u_ingress.beat_q[31]``, setup, func, slow corner
     - ``u_port2/u_credit_ledger.count_q[0][18]``, 374.5 ps
     - ``u_lt_pipe.south_q[271]``, 361.7 ps
     - +2.1 ps
     - +14.9 ps
   * - ``u_lt_pipe.south_q[122]`` to ``lt_out[122]``, hold, scan shift, fast corner
     - ``u_port1/u_read_scheduler.ring_slot_q[13][2]``, 257.0 ps
     - ``u_cfg_cdc.snap_hold_q[244]``, 225.2 ps
     - +4.2 ps
     - +57.5 ps

The arrivals are late arrivals at each register's clock pin. The setup check moves by the 12.8 ps between the two arrivals. The hold check moves by the 31.8 ps between them and by the 21.5 ps of reconvergence credit that sign-off's register, on the top's own tree, shares with the launch register, 53.3 ps in all. Over the die's 3,602 data ports the largest move is 61.5 ps in the func mode (``lt_out[271]`` hold, slow corner) and 105.0 ps in scan shift (``pcs0_tx_data[242]`` setup, slow corner, with 7.6 ns of slack). On a port with less than 60 ps of slack either way it is 91.2 ps (``lt_out[105]``, shift hold, slow corner, +44.5 ps flat against +135.7 ps). The moves go both ways. With sign-off's register the thinnest port check of scan shift at the fast corner would be the hold of ``die2_flit_data[34]`` at +23.0 ps, which the flat session gives as +46.9 ps. These figures were taken once, each mode and corner in a flat session of the check, in which a copy of the grade's constraints outside the repository named sign-off's register from its constraints as read in place of the procedure's choice. ``make own-checks-1250`` does not repeat them.

Interface paths of the die's ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make report-interface-paths`` gives the worst setup path at the slow corner and the worst hold path at the fast corner of each interface group in the func mode, with the top alone and the partitions as Liberty views, as sign-off links them. ``make report-interface-paths-flat`` times the groups that have a die port in the flat session of ``check-flat-timing``, from the sign-off netlists and parasitics of both levels, in the func mode and in scan shift. It reads the same group definitions as the top-alone report: die inputs (``die_in``), die outputs (``die_out``), PCS and far inputs (``pcs_far_in``), PCS outputs (``pcs_out``), the pass-through ports (``pass_in``, ``pass_out``) and the scan ports (``scan``). The top-alone report leaves ``rst_n`` among the rest, and the flat report gives it a group of its own (``reset``). The groups between the top and the partitions or macros, the pass-through stages and the AHB register port, whose HCLK registers are all in the top, stay in the top-alone report. Each row gives the slack, startpoint, endpoint and clocks of the path.

The flat report is written to ``build/reports/interface_paths_flat.txt``, a table for each mode. ``make report-interface-paths-flat-d32`` writes the derivative's to ``build/reports_d32``. The grade's is made with its settings on the command line (``CHECK_PORT_RUN=cpb_port_1250 CHECK_TOP_RUN=cpb_top_1250 CHECK_SDC_SUFFIX=_1250 REPORT_DIR=build/reports_1250``). Both reports fail where an input is missing, where a group's pattern matches nothing or a group has no path, and where a pin that a group must end at can end no path. In the flat link the scan group takes the scan inputs of the top's own flops and the chains through the partitions' scan pins, as the top-alone group does, and the chain hops inside the partitions fall in the rest.

The margins of the die's port groups are taken from the flat figures. The top-alone figures are those of sign-off's view of the top and are shown for comparison only. The top-alone report has no shift mode.

.. list-table:: The derivative's die groups, flat and with the top alone (runs port-d32-2 and top-d32-3, sign-off's netlists, parasitics and the partition's views)
   :header-rows: 1

   * - group
     - check
     - func, flat
     - func, top alone
     - shift, flat
   * - ``die_in``
     - setup SS
     - +86.7 (``die0_flit_data[76]``)
     - +124.6 (``die0_flit_data[76]``)
     - +7591.1 (``die3_flit_data[55]``)
   * - ``die_in``
     - hold FF
     - +42.9 (``die3_flit_data[89]``)
     - +57.5 (``die3_flit_data[89]``)
     - +35.2 (``die3_flit_data[89]``)
   * - ``die_out``
     - setup SS
     - +61.0 (``die3_retry_seq[5]``)
     - +35.1 (``die3_retry_seq[5]``)
     - +7536.4 (``die1_flit_ready``)
   * - ``die_out``
     - hold FF
     - +88.7 (``die0_retry_seq[3]``)
     - +84.4 (``die0_retry_seq[4]``)
     - +97.4 (``die0_retry_seq[3]``)
   * - ``pcs_far_in``
     - setup SS
     - +1269.8 (``far3_ack_word[0]``)
     - +1307.2 (``far3_ack_word[0]``)
     - +7319.7 (``pcs2_tx_ready``)
   * - ``pcs_far_in``
     - hold FF
     - +33.5 (``far2_ack_word[63]``)
     - +48.0 (``far3_ack_word[9]``)
     - +23.1 (``far1_ack_word[48]``)
   * - ``pcs_out``
     - setup SS
     - +1496.4 (``pcs3_tx_data[340]``)
     - +1468.1 (``pcs3_tx_data[340]``)
     - +7551.3 (``pcs3_tx_data[340]``)
   * - ``pcs_out``
     - hold FF
     - +30.0 (``pcs0_tx_data[326]``)
     - +24.1 (``pcs0_tx_data[378]``)
     - +38.7 (``pcs0_tx_data[326]``)
   * - ``pass_in``
     - setup SS
     - +110.5 (``lt_in[19]``)
     - +130.0 (``lt_in[19]``)
     - +7605.2 (``lt_in[19]``)
   * - ``pass_in``
     - hold FF
     - +18.1 (``lt_in[237]``)
     - +23.2 (``lt_in[237]``)
     - +31.3 (``lt_in[237]``)
   * - ``pass_out``
     - setup SS
     - +93.9 (``lt_out[250]``)
     - +114.2 (``lt_out[250]``)
     - +7656.1 (``lt_out[250]``)
   * - ``pass_out``
     - hold FF
     - +44.0 (``lt_out[254]``)
     - +63.5 (``lt_out[254]``)
     - +24.8 (``lt_out[254]``)
   * - ``scan``
     - setup SS
     - +82.7 (``scan_in[33]``)
     - +102.1 (``scan_in[33]``)
     - +7427.7 (``scan_in[29]``)
   * - ``scan``
     - hold FF
     - +16.7 (chain hop in ``u_lt_pipe``)
     - +16.7 (the same hop)
     - +16.7 (the same hop)
   * - ``reset``
     - setup SS
     - +156.4 (``rst_n``)
     - +175.9 (``rst_n``, in the rest)
     - +7631.1 (``rst_n``)
   * - ``reset``
     - hold FF
     - +29.3 (``rst_n``)
     - not reported (the rest's worst is +31.7)
     - +42.5 (``rst_n``)

.. list-table:: The grade's die groups, flat and with the top alone (runs port-1250-2 and top-1250-4, sign-off's netlists, parasitics and the partition's views)
   :header-rows: 1

   * - group
     - check
     - func, flat
     - func, top alone
     - shift, flat
   * - ``die_in``
     - setup SS
     - +2.1 (``die3_flit_data[31]``)
     - +31.9 (``die3_flit_data[106]``)
     - +7590.5 (``die3_flit_data[31]``)
   * - ``die_in``
     - hold FF
     - +58.0 (``die3_flit_data[83]``)
     - +70.0 (``die3_flit_data[83]``)
     - +46.8 (``die2_flit_data[34]``)
   * - ``die_out``
     - setup SS
     - +59.7 (``die0_retry_seq[6]``)
     - +41.0 (``die1_retry_seq[6]``)
     - +7615.4 (``die1_retry_seq[6]``)
   * - ``die_out``
     - hold FF
     - +56.9 (``die0_retry_seq[3]``)
     - +52.6 (``die0_retry_seq[3]``)
     - +62.2 (``die0_retry_seq[3]``)
   * - ``pcs_far_in``
     - setup SS
     - +773.6 (``pcs1_tx_ready``)
     - +816.4 (``pcs1_tx_ready``)
     - +7166.1 (``pcs3_tx_ready``)
   * - ``pcs_far_in``
     - hold FF
     - +59.3 (``far3_ack_word[36]``)
     - +71.4 (``far3_ack_word[36]``)
     - +49.1 (``far2_ack_word[35]``)
   * - ``pcs_out``
     - setup SS
     - +1136.1 (``pcs3_tx_data[299]``)
     - +1107.5 (``pcs3_tx_data[299]``)
     - +7531.1 (``pcs3_tx_data[299]``)
   * - ``pcs_out``
     - hold FF
     - +30.2 (``pcs0_tx_data[304]``)
     - +25.9 (``pcs0_tx_data[304]``)
     - +35.4 (``pcs0_tx_data[304]``)
   * - ``pass_in``
     - setup SS
     - +5.4 (``lt_in[68]``)
     - +17.6 (``lt_in[68]``)
     - +7581.8 (``lt_in[68]``)
   * - ``pass_in``
     - hold FF
     - +38.0 (``lt_in[171]``)
     - +40.7 (``lt_in[171]``)
     - +57.1 (``lt_in[171]``)
   * - ``pass_out``
     - setup SS
     - +55.3 (``lt_out[129]``)
     - +84.5 (``lt_out[129]``)
     - +7707.0 (``lt_out[129]``)
   * - ``pass_out``
     - hold FF
     - +28.6 (``lt_out[122]``)
     - +48.9 (``lt_out[122]``)
     - +4.2 (``lt_out[122]``)
   * - ``scan``
     - setup SS
     - +83.4 (``scan_out[27]``)
     - +59.0 (``scan_out[27]``)
     - +7518.4 (``scan_out[27]``)
   * - ``scan``
     - hold FF
     - +16.7 (chain hop in ``u_lt_pipe``)
     - +16.7 (the same hop)
     - +16.7 (the same hop)
   * - ``reset``
     - setup SS
     - +38.9 (``rst_n``)
     - +51.1 (``rst_n``, in the rest)
     - +7595.4 (``rst_n``)
   * - ``reset``
     - hold FF
     - +44.9 (``rst_n``)
     - not reported (the rest's worst is +19.9)
     - +63.9 (``rst_n``)

Slacks are in ps, each with the die port of its path. The grade's flat die-input setup and its flat shift hold at ``lt_out[122]`` are the +2.1 ps and +4.2 ps of the table of the thinnest port checks above. The shift hold of ``die2_flit_data[34]`` is 46.845 ps, which the report prints as +46.8 ps and the paragraph above rounds to +46.9 ps. The worst hold of the scan group is a chain hop between two pass-through flops of the top (``u_lt_pipe.south_q[281]`` to ``u_lt_pipe.south_q[212]`` in the grade, ``u_lt_pipe.north_q[127]`` to ``u_lt_pipe.north_q[206]`` in the derivative), so it reads the same in every session. Its paths from the scan inputs and to the scan outputs have at least that slack. In the flat func mode the PCS and far ports are timed against the partitions' CK_D4 registers, which the partitions' views show as CK_ROOT arcs.

Cell counts
-----------

Hold repair names every cell that it adds ``hold`` followed by a number, and it alone uses the HB delay cells, which synthesis and setup repair are barred from. A cell that carries such a name or is an HB cell counts as a hold cell, so a port buffer that hold repair turned into a delay cell counts with its whole area. Cell area and cell counts leave out taps, fill and decap, and blocks and macros. A cell's threshold is read from its name (``_SL``, ``_L``, ``_R``).

Floorplan rules
---------------

.. list-table::
   :header-rows: 1

   * - rule
     - level
     - limit
   * - utilization (cells, taps and blocks over the core)
     - partition
     - 57 to 59% on a routed layout, 54 to 59% on a placed one
   * - pins of ``buf_*`` on the north edge, ``pcs_tx_*`` on the south edge
     - partition
     - M5
   * - pins of ``die_*``, ``far_ack_*``, ``ck_root`` on the west edge, the rest on the east edge
     - partition
     - M4
   * - pins of ``dieN_*``, ``lt_in`` on the north edge, ``pcsN_*``, ``farN_*``, ``lt_out`` on the south edge
     - top
     - M5 or M7
   * - clock, reset, AHB and scan pins on the west edge
     - top
     - M4 or M6
   * - supply pins
     - partition, top
     - M5, M9
   * - highest layer of signal wires, signal pins and ``set_routing_layers`` in the layout scripts
     - partition, top
     - M5, M7
   * - highest layer of the partition's grid
     - partition
     - M5
   * - standard cells outside the core, or within 1.08 um (x) and 0.54 um (y) of a block
     - both
     - none
   * - partitions ``u_port0`` to ``u_port3`` west to east in one row, in R0
     - top
     -
   * - sixteen macros in one row above the partitions, each ``u_bufferN`` above ``u_portN`` (one bank)
     - top
     -
   * - 32 macros in two rows, bank 0 (``u_bufferN.g_bank[0]``) above the partitions and bank 1 above bank 0, each ``u_bufferN`` above ``u_portN`` (two banks)
     - top
     -
   * - macros 0 and 1, and 2 and 3, of each buffer and bank facing as MY and R0 across a pin channel
     - top
     - 10 um, within 0.1 um
   * - each pin channel of bank 1 over the pin channel of the same pair in bank 0
     - top
     - within 0.1 um
   * - channels between partitions, between the partition row and the macro row, between macro rows, and between macro groups
     - top
     - 12 um
   * - channel between the two pairs of a group, with two banks
     - top
     - 12 um
   * - scan chains from ``scan_in[k]`` to ``scan_out[k]`` through buffers and inverters, every scan flop on one
     - partition, top
     - 8 chains, 4 chains
   * - chains 0 to 31 of the top entering partition ``k / 8`` at its chain ``k mod 8``
     - top
     -
   * - last flop of a chain on a synchronizer's first stage
     - both
     - none

With one bank the report calls the macros of a pair banks, as release 1.1 did. With two banks the pairs of a group are spread over the group's pitch, about 11 um apart, so the channel between them is held to the same 12 um. In one row they abut (0.44 um) and the report lists no such channel. Both banks' pins of a pair face the same channel, so that the decode and read mux below it reach both.

The partition's core is sized from the routed cells and taps of the layout before it, at 58%, so the final layout is held to 58% within one point. A placed layout has no clock tree or hold cells yet, which added about 4% to the cells of the last layout, and may lie up to 4 points lower. This check also runs in CI on the placed partition, with ``CHECK_PORT_LAYOUT`` set to its placed DEF. The power-recovered partition's hold repair adds its scan hops' delay cells after placement, so its CI lane sets the lower bound of a placed layout to 53% (``CHECK_PLACED_LOW``).

Other checks
------------

The IR drops of the two levels are added for each rail, because the partition's own drop comes on top of the drop of the top's grid at the partition's supply pins. Each level's worst point is taken, which can only overstate the sum. Sign-off holds each level to its own share, 1% in the partition and 2% at the top.

The four-state bench leaves every payload, address and unread input unknown and holds every valid, select and transfer input idle. It runs from X for four CK_ROOT cycles, asserts ``rst_n`` and ``hresetn`` together for 16 CK_ROOT cycles and then runs 400 more. ``pcsN_tx_valid`` is checked from the fourth CK_ROOT edge after ``rst_n`` is sampled low, the other die outputs from the fifth, and ``ahb_hreadyout`` and ``ahb_hresp`` from the second HCLK edge after ``hresetn`` falls.

The scan bench holds ``scan_mode`` and ``scan_en`` high, toggles ``tck`` at 100 MHz, and shifts a different 16-bit LFSR sequence into each chain. Because ASAP7's scan flop has only QN, a chain returns the sequence inverted when it holds an odd number of flops, and the check accepts either polarity once the latency is found. At least 256 bits behind the latency must match, and the bench shifts for twice the average chain length of the level plus 512 cycles. The kit models only the RVT cells, and the bench copies those models under the LVT and SLVT names.

The source constraints find the mean clock arrival at the port registers by a procedure of the sign-off command, so that every port budget counts from it. The hand-off set carries, beside them, each level's constraints of each mode written from the routed timing session (``make port-sdc``, ``make top-sdc``), in which each port delay names as its reference pin the register that lies nearest the mean arrival at the slow and the fast corner together. That session reads the parasitics before the constraints, so that the choice rests on extracted arrivals. The check loads both corners in the same way, so that both files name the same registers, and any difference in slack comes from what the written file lost or changed.

One written file serves both corners, while sign-off reads one corner a session and lets the procedure choose a register at each. Read one corner at a time on the route-port-3 and route-top-4 layouts, the written files moved port slack by up to 34.7 ps (partition, shift mode, a hold check with 107 ps of slack) against the source files, through the reference register's clock reconvergence credit. The worst slack of every level, mode and corner stayed within 1.2 ps, and the largest optimistic move on a port with less than 60 ps of slack was 17.5 ps (partition, shift mode, fast corner, ``buf_wr_data[15]`` hold at 48.3 ps). These figures were taken once with a one-corner copy of the check's session and are not repeated by ``make own-checks``.

The 1,250 MHz grade hands off one written file for each level, mode and corner (``cpb_port.MODE.CORNER.sdc`` and ``cpb_top.MODE.CORNER.sdc`` for the slow, typical and fast corners, made by ``make grade-port-sdc-corners`` and ``make grade-top-sdc-corners``). Each is written from a session that loads its corner alone, so that the procedure chooses the reference registers that it chooses whenever the source constraints are read at that corner. With ``CHECK_SDC_CORNERS`` set, as it is by default when ``CHECK_SDC_SUFFIX`` is set, the check reads each of these files in a session of its own corner, beside the grade's source constraints read in the same way, and judges every clock and port check by the sign of its move. A written slack above the source's is optimistic, and the check fails where it exceeds the source's by more than 0.05 ps, which covers the rounding of the two printed slacks. A pessimistic move is held to the same 0.05 ps. It is safe for the chip, but the file names the source's own reference registers, so a larger move can only come from a changed constraint, and it would take margin from the chiplet that sign-off does not take.

.. list-table:: Largest port slack moves on the grade's routed layouts (runs port-1250-1 and top-1250-1), at any of the three corners
   :header-rows: 1

   * - level and mode
     - file of both corners, optimistic
     - file of both corners, pessimistic
     - files of each corner, either direction
   * - partition, func
     - 15.37 ps
     - 15.11 ps
     - 0.00 ps
   * - partition, shift
     - 21.46 ps
     - 32.54 ps
     - 0.00 ps
   * - top, func
     - 10.79 ps
     - 10.16 ps
     - 0.00 ps
   * - top, shift
     - 45.44 ps
     - 43.56 ps
     - 0.00 ps

The files of both corners were written by ``make port-sdc`` and ``make top-sdc`` in the grade's build folders, and each was read at each corner in turn. Their largest optimistic move on a port with less than 60 ps of slack was 13.50 ps (partition, shift mode, typical corner, ``buf_wr_data[134]`` hold at 58.18 ps). The files of each corner moved no clock or port check at any level, mode or corner, and they moved none on the top of run top-1250-3 either (``make own-checks-1250``).

The power-recovered derivative's die pins stand where the derivative's released top has them (Integration, Power-recovered derivative). ``make check-d32lp-pins`` runs after both hand-off sets are gathered. It derives the pin file again from the derivative's hand-off LEF with ``scripts/die_pins.py derive`` and fails unless the result equals the committed ``flow/d32lp/top_pins.def``. It then compares the two hand-off LEFs with ``scripts/die_pins.py compare``, which counts by edge and pin group the pins moved and by how much, and fails on a missing or extra pin, another layer or shape, or a move other than that of the north edge with the die's height and of the west pins above the shorter edge by whole tracks of their layer (``build/checks_d32lp/die_pins.txt``). Last it compares a copy of the pin file with ``die1_flit_data[5]`` moved 0.192 um east, and fails unless that comparison fails.

``make check-release-pins`` holds both levels of 1.1, the grade and the 32-flit derivative to the pins of their releases. It compares each level's hand-off LEF with the pin file that its floorplan reads (``flow/cpb_port/release_pins.def`` and ``flow/cpb_top/release_pins.def`` for 1.1 and the grade, ``flow/d32/port_pins.def`` and ``flow/d32/top_pins.def`` for the derivative) with ``scripts/die_pins.py compare``, and fails on any pin off its place, layer or shape (``build/checks/release_pins/``). ``make release-pins`` writes those files from the hand-off LEFs of a build of release 1.4, whose sums are those of the releases' records. Before the comparisons the check sees a copy of the 1.1 top's file with ``die1_flit_data[5]`` moved 0.192 um east fail.

No constraint limits the slew on clock paths, so no clock slew is measured beyond sign-off's own check. ``check-clock-slew`` fails as soon as a constraint file sets ``set_max_transition -clock_path``, until that measurement is written.

Inputs
------

The checks read sign-off's output under ``build/signoff`` (``CHECK_SIGNOFF``), the final layouts ``build/cpb_port/6_final.def`` and ``build/cpb_top/6_final.def`` (``CHECK_PORT_LAYOUT``, ``CHECK_TOP_LAYOUT``), and the partition's views in ``build/cpb_port`` (``CHECK_PORT_VIEWS``). Each can be set on the make command line, for example to run a check on a placed layout while the routed one is not built. The module names of both levels (``CHECK_PORT_MODULE``, ``CHECK_TOP_MODULE``), the banks of each buffer (``CHECK_BANKS``) and the plan's clock shares (``CHECK_TRUNK``, ``CHECK_PORT_INSERTION``) are settings as well. Files and reports keep the role names ``cpb_port`` and ``cpb_top`` at every setting. Every timing session stops where a ``u_portN`` of the top is not the partition module, and ``make own-checks-d32`` stops before any check, naming the first missing layout, view or sign-off file, until the derivative is built and signed off.

The buffer macro has a typical-only timing view, so flat slack, the macro lead and the skew of pairs with a macro are estimates.

Damaged inputs
--------------

Each check was run once on a damaged input and failed, as listed below. The damaged files were made by hand for that run and are not kept in the repository.

.. list-table::
   :header-rows: 1

   * - check
     - damaged input
     - result
   * - ``check-flat-timing``
     - a row with an empty slack; a session without the CK_D2 of ``u_port2``
     - cannot run (unparsed row; no generated clock for CK_D2 of ``u_port2``)
   * - ``check-clock-tree``
     - partition arrivals with registers that have no clock; top arrivals without the ``ck_root`` pin
     - 2 of 26 figures fail; cannot run (no arrival at the clock pin)
   * - ``check-cross-ratio-skew``
     - pairs without the macros
     - cannot run (no CK_D2 pair between a partition and the macros)
   * - ``check-hold-buffers``, ``check-vt-mix``
     - a missing LEF; the RVT LEF alone
     - cannot run (LEF missing; no LEF gives a filler cell)
   * - ``check-floorplan``
     - the top placed with the macro pairs side by side (run place-top-1)
     - 3 of 35 figures fail (channels of 14.384 um between macro groups)
   * - ``check-ir-total``
     - a sign-off report without a drop figure; a report of an early run
     - cannot run
   * - ``check-bench-figures``
     - a workload log without ``FIGURE ack_credit_cycles``; a log that ends ``BENCH FAIL``
     - cannot run
   * - ``check-fourstate``
     - ``cpb_ingress`` without the reset of its ready register
     - 5 of 23 figures fail
   * - ``check-scan-shift``
     - the partition's final netlist with the scan input of one flop tied low
     - chain 6 returns no sequence, 1 of 8 figures fails
   * - ``check-clock-slew``
     - a constraint file with ``set_max_transition -clock_path``
     - 1 of 1 figures fails
   * - ``check-handoff-sdc``
     - the partition's written functional constraints with ``die_flit_valid`` misspelled in its two input delays; the same file with the source constraints' procedure file sourced on its first line; the same file with the maximum input delay of ``die_flit_valid`` lowered from 460 to 400 ps
     - 3 of 8 figures fail (two messages while reading, one input without a delay, the port timed on one side only); 1 of 8 fails (procedure defined after reading); 1 of 8 fails (port slack 60 ps apart)
   * - ``check-floorplan``, two banks
     - the derivative's routed top with one bank 1 macro moved 1.08 um north; with the eight macros of ``u_buffer3`` moved 0.5 um east; with the two bank 1 macros of one pair moved 0.2 um east; with macros 2 and 3 of one bank 0 group moved 1.5 um east; read as a top of ``cpb_port``, or of one bank
     - 2 of 65 figures fail (bank 1 not in one row, and the keep-outs); 3 of 65 (channels of 12.268 um between ``u_buffer2`` and ``u_buffer3`` in both rows, and the keep-outs); 2 of 65 (pin channel 0.200 um off bank 0's, and the keep-outs); 3 of 65 (12.308 um between the pairs of ``u_buffer1``, pin channel 1.500 um off, and the keep-outs); cannot run (no block ``cpb_port``; a macro not named for one bank)
   * - ``check-flat-timing``, ``check-clock-tree``, ``check-handoff-sdc``, ``check-scan-shift``, ``check-vt-mix``
     - the derivative's netlists read with the partition module ``cpb_port``, or with the top module ``cpb_top``
     - cannot run (``u_port0`` of the flat or the top design is a ``cpb_port_d32``; no top module; no module ``cpb_port`` in the written constraints' session or in the scan netlist; no layout places ``cpb_port``)
   * - ``check-clock-tree``, two banks
     - the derivative's flat arrivals with the four bank-select registers 60 ps earlier; the grade's arrivals judged as two banks; the derivative's judged as one
     - 1 of 28 figures fails (bank-select lead 67.9 ps); cannot run (no bank-select register); cannot run (registers on the macros' CK_D2)
   * - ``check-cross-ratio-skew``, two banks
     - the derivative's pairs without those from ``u_buffer1.bank_q`` into ``u_port1``; the grade's pairs judged as two banks
     - cannot run (no pair for ``u_port1`` from its bank-select register; none for any partition)
   * - ``check-d32lp-pins``
     - a copy of the pin file with ``die1_flit_data[5]`` moved 0.192 um east (in every run of the target); the hand-off LEF of run top-d32lp-4, whose pins the pin placer set
     - 1 of 4 figures fails (1 pin off its place); 1 of 4 fails (2,759 pins off their place, 3,346 moved)
   * - ``check-fourstate``
     - the derivative's RTL with the bench's instance named ``cpb_top``; a list of RTL files with one missing
     - cannot run (the simulator finds no module ``cpb_top``; the missing file named)
   * - ``check-handoff-sdc``, one corner a session
     - the grade partition's written functional file of the slow corner with the maximum input delay of ``die_flit_valid`` lowered from 460 to 459.9 ps; the same file with it raised to 460.1 ps; the grade's files of both corners read at each corner
     - 1 of 120 figures fails (optimistic move of 0.10 ps at ``die_flit_valid`` setup); 1 of 120 fails (pessimistic move of 0.10 ps); 36 of 120 fail
   * - ``report-interface-paths-flat``
     - the grade's sign-off runs without the partition's fast-corner parasitics; the grade's top netlist and both parasitics files with the pass-through output registers renamed (``u_lt_pipe.exit_q``); the scan group, in a copy of the script, ending at the partitions' ``scan_in`` pins as the top-alone group does
     - cannot run (the missing file named); cannot run (no cells match ``u_lt_pipe.south_q*``); fails (a group pin can end no path in the flat link)
