d32lp-port-power: where the derivative partition's power goes, before clock gating
==================================================================================

The port partition of the 32-flit derivative (``cpb_port_d32``) drew 8.533 mW on the workload in its sign-off run on layout port-d32-2, at the typical corner with the activity of ``+test=workload +rt=460``. The power-recovered derivative (``cpb_port_d32lp``) puts registers that have an enable on gated clocks. This record measures, before its RTL is changed, where the 8.533 mW go and how often each register group loads, so that the registers to gate can be chosen. No layout, RTL, constraint or flow was changed, and no power was computed again.

The sign-off power step writes the power of every cell of the routed netlist (``power/instances.tsv`` in the run's folder), computed at TT with the extracted parasitics and with the activity of the testbench's own run of that netlist, which it annotates per pin (``activity/activity.tcl``). It also lists every register and every cell whose output carries a clock (``power/clocks.log``). ``scripts/port_power_groups.py`` reads these files and the final netlist (``layout/final.v``), and takes pin directions and functions from the Liberty files that the power step read. It sums the cells' own figures, so the split rests on the same netlist, parasitics, corner and activity as sign-off. The script stops when a file is missing or a line cannot be read, when the cells do not add up to the report's total within 0.1%, or when the groups do not add up to the registers' and muxes' totals. It ran in about 5 s::

    python3 scripts/port_power_groups.py build/signoff/cpb_port_d32

Every table below that names the script was copied from its output.

How the figures are formed
--------------------------

The registers are the 4,440 scan flops. The clock tree is the 137 cells that the power step lists as clock cells: 134 clock buffers, the clock gates of the CK_D2 and CK_D4 dividers and the scan clock mux. A register's feedback mux is the cell that drives its D, through buffers and inverters or through one more gate (a synchronous reset gate), and has the register's own QN among its inputs, through buffers and inverters. Every other cell is other logic.

The select of a feedback mux is the one input that, at one of its values, makes the cell pass the register's own value to D whatever its other inputs are. The script finds it by evaluating the cell's Liberty function over all input values. Inputs that come from one net through buffers and inverters count as one, and the outputs of the reset registers (``u_clock_ctrl.func_rst_q`` and ``rst_stage_q``) are held at the value that they have for most of the run. The enable figure is the static probability (SP) that the select pin is at its load value. Where the bits of a group have different selects (arrays and counters) it is the highest of them. A register without a feedback mux takes D on every edge.

The bit change figure is the QN toggle rate divided by the rising edges of the register's own clock pin, which are half its toggle rate. Both divided clocks have 1.1% fewer edges than nominal, because the dividers are held during the bench's resets. The select change figure is the select pin's toggle rate per edge of the group's clock. A select that follows the group's clock changes at most once per edge, so above 1 its SP is a share of time and not of edges.

A group is an RTL register, or one element of a register array whose elements have 16 bits or more (``fifo_q[0]``, ``count_q[0]``), so that arrays of narrow entries such as ``ring_slot_q`` stay whole. Groups under 16 bits are summed as other registers. A group's own clock buffers are the clock cells whose every sink is a flop of that group. There are 20 such leaf buffers, and one buffer that drives seven of the nine leaves of ``odd_word_q``.

Where the power goes
--------------------

.. list-table:: Workload power of cpb_port_d32 by kind of cell (scripts/port_power_groups.py)
   :header-rows: 1

   * - cells
     - count
     - mW
     - share %
   * - registers
     - 4,440
     - 3.644
     - 42.7
   * - clock tree
     - 137
     - 1.167
     - 13.7
   * - feedback muxes
     - 3,484
     - 0.238
     - 2.8
   * - other logic
     - 17,302
     - 3.484
     - 40.8
   * - partition
     - 25,363
     - 8.533
     - 100.0

96,167 fill and tap cells without power are not counted. The sign-off report gives 8.533 mW in all, 3.644 mW sequential and 1.167 mW clock network. Of the 3,484 feedback muxes, 3,436 drive D through buffers and inverters only and 48 through one more gate, and 3,384 have a single select. Other logic holds 0.502 mW in the 4,278 inverters on a register's QN.

.. list-table:: Register groups of cpb_port_d32 (scripts/port_power_groups.py)
   :header-rows: 1

   * - group
     - clock
     - bits
     - flops mW
     - muxes mW
     - own clock buffers mW (cells)
     - sum mW
     - enable high, fraction of edges
     - enable from
     - select changes per edge
     - bits change per edge, mean
     - bits change per edge, max
   * - u_egress_gearbox.tx_data_q
     - CK_D4
     - 512
     - 0.348
     - 0.079
     - 0.000 (0)
     - 0.427
     - 0.628
     - mux select SP, 512 of 512 bits
     - 1.99
     - 0.422
     - 0.467
   * - u_ingress.beat_q
     - CK_ROOT
     - 128
     - 0.317
     - 0.000
     - 0.028 (2)
     - 0.345
     - 1.000
     - no feedback, loads every edge
     - 
     - 0.417
     - 0.432
   * - u_write_gearbox.buf_wr_data
     - CK_D2
     - 256
     - 0.271
     - 0.000
     - 0.051 (8)
     - 0.322
     - 1.000
     - no feedback, loads every edge
     - 
     - 0.422
     - 0.450
   * - u_write_gearbox.high_q
     - CK_ROOT
     - 128
     - 0.262
     - 0.000
     - 0.016 (1)
     - 0.278
     - 1.000
     - no feedback, loads every edge
     - 
     - 0.417
     - 0.432
   * - u_egress_gearbox.odd_word_q
     - CK_D2
     - 256
     - 0.234
     - 0.016
     - 0.061 (9)
     - 0.311
     - 0.417
     - mux select SP, 256 of 256 bits
     - 0.84
     - 0.211
     - 0.233
   * - u_egress_gearbox.fifo_q[0]
     - CK_D4
     - 512
     - 0.226
     - 0.068
     - 0.000 (0)
     - 0.293
     - 0.307
     - mux select SP, 512 of 512 bits
     - 1.65
     - 0.000
     - 0.000
   * - u_write_gearbox.low_q
     - CK_ROOT
     - 128
     - 0.210
     - 0.016
     - 0.000 (0)
     - 0.226
     - 0.417
     - mux select SP, 128 of 128 bits
     - 0.83
     - 0.208
     - 0.219
   * - u_egress_gearbox.fifo_q[1]
     - CK_D4
     - 512
     - 0.172
     - 0.000
     - 0.000 (0)
     - 0.172
     - 0.000
     - mux select SP, 512 of 512 bits
     - 0.00
     - 0.000
     - 0.000
   * - u_egress_gearbox.fifo_q[2]
     - CK_D4
     - 512
     - 0.172
     - 0.000
     - 0.000 (0)
     - 0.172
     - 0.000
     - mux select SP, 512 of 512 bits
     - 0.00
     - 0.000
     - 0.000
   * - u_egress_gearbox.even_word_q
     - CK_D4
     - 256
     - 0.171
     - 0.032
     - 0.000 (0)
     - 0.202
     - 0.833
     - mux select SP, 256 of 256 bits
     - 0.00
     - 0.423
     - 0.462
   * - u_ingress.part_q
     - CK_ROOT
     - 64
     - 0.138
     - 0.000
     - 0.000 (0)
     - 0.138
     - 1.000
     - no feedback, loads every edge
     - 
     - 0.416
     - 0.434
   * - u_read_scheduler.ring_slot_q
     - CK_D2
     - 160
     - 0.106
     - 0.000
     - 0.000 (0)
     - 0.106
     - 0.004
     - mux select SP, 160 of 160 bits, highest of 32 selects
     - 0.01
     - 0.000
     - 0.000
   * - u_allocator.region_q
     - CK_D2
     - 128
     - 0.086
     - 0.000
     - 0.007 (1)
     - 0.093
     - 1.000
     - no feedback, loads every edge
     - 
     - 0.000
     - 0.000
   * - u_ingress.crc_q
     - CK_ROOT
     - 32
     - 0.076
     - 0.008
     - 0.000 (0)
     - 0.084
     - 0.833
     - mux select SP, 32 of 32 bits
     - 0.00
     - 0.416
     - 0.428
   * - u_ingress.term_q
     - CK_ROOT
     - 32
     - 0.071
     - 0.000
     - 0.000 (0)
     - 0.071
     - 1.000
     - no feedback, loads every edge
     - 
     - 0.416
     - 0.429
   * - u_read_scheduler.ring_vc_q
     - CK_D2
     - 96
     - 0.064
     - 0.000
     - 0.000 (0)
     - 0.064
     - 0.004
     - mux select SP, 96 of 96 bits, highest of 32 selects
     - 0.01
     - 0.000
     - 0.000
   * - u_credit_ledger.ack_word_q
     - CK_D4
     - 64
     - 0.044
     - 0.000
     - 0.000 (0)
     - 0.044
     - 1.000
     - no feedback, loads every edge
     - 
     - 0.211
     - 0.422
   * - u_credit_ledger.count_q[1]
     - CK_ROOT
     - 32
     - 0.044
     - 0.000
     - 0.000 (0)
     - 0.044
     - 0.014
     - mux select SP, 31 of 32 bits, highest of 4 selects
     - 0.00
     - 0.000
     - 0.000
   * - u_credit_ledger.count_q[2]
     - CK_ROOT
     - 32
     - 0.044
     - 0.000
     - 0.000 (0)
     - 0.044
     - 0.014
     - mux select SP, 31 of 32 bits, highest of 4 selects
     - 0.00
     - 0.000
     - 0.000
   * - u_ingress.crc_errors_q
     - CK_ROOT
     - 32
     - 0.044
     - 0.000
     - 0.000 (0)
     - 0.044
     - 0.014
     - mux select SP, 22 of 32 bits, highest of 2 selects
     - 0.00
     - 0.000
     - 0.000
   * - u_credit_ledger.count_q[0]
     - CK_ROOT
     - 32
     - 0.043
     - 0.000
     - 0.000 (0)
     - 0.043
     - 0.066
     - mux select SP, 29 of 32 bits, highest of 2 selects
     - 0.10
     - 0.003
     - 0.052
   * - u_ingress.flits_in_q
     - CK_ROOT
     - 32
     - 0.043
     - 0.000
     - 0.000 (0)
     - 0.043
     - 0.066
     - mux select SP, 27 of 32 bits, highest of 3 selects
     - 0.10
     - 0.003
     - 0.052
   * - u_ingress.received_crc_q
     - CK_ROOT
     - 32
     - 0.041
     - 0.001
     - 0.000 (0)
     - 0.042
     - 0.052
     - mux select SP, 32 of 32 bits
     - 0.10
     - 0.026
     - 0.028
   * - u_credit_ledger.region_count_q
     - CK_ROOT
     - 24
     - 0.033
     - 0.000
     - 0.000 (0)
     - 0.033
     - 1.000
     - no feedback, loads every edge
     - 
     - 0.000
     - 0.000
   * - u_allocator.shared_q
     - CK_D2
     - 32
     - 0.021
     - 0.000
     - 0.000 (0)
     - 0.021
     - 1.000
     - no feedback, loads every edge
     - 
     - 0.000
     - 0.001
   * - u_read_scheduler.ring_shared_q
     - CK_D2
     - 32
     - 0.021
     - 0.000
     - 0.000 (0)
     - 0.021
     - 0.004
     - mux select SP, 32 of 32 bits, highest of 32 selects
     - 0.01
     - 0.000
     - 0.000
   * - u_allocator.held_q
     - CK_D2
     - 32
     - 0.021
     - 0.000
     - 0.000 (0)
     - 0.021
     - 
     - feedback on 32 bits, no single select
     - 
     - 0.007
     - 0.007
   * - u_egress_gearbox.crc_q
     - CK_D4
     - 32
     - 0.020
     - 0.008
     - 0.000 (0)
     - 0.028
     - 0.833
     - mux select SP, 32 of 32 bits
     - 0.00
     - 0.423
     - 0.449
   * - u_allocator.base_q
     - CK_D2
     - 20
     - 0.013
     - 0.000
     - 0.000 (0)
     - 0.013
     - 0.021
     - mux select SP, 20 of 20 bits
     - 0.00
     - 0.000
     - 0.000
   * - u_allocator.size_q
     - CK_D2
     - 20
     - 0.013
     - 0.000
     - 0.000 (0)
     - 0.013
     - 0.021
     - mux select SP, 20 of 20 bits
     - 0.00
     - 0.000
     - 0.000
   * - other registers
     - CK_D2, CK_D4, CK_ROOT
     - 280
     - 0.276
     - 0.011
     - 0.000 (0)
     - 0.287
     - 
     - 92 groups under 16 bits
     - 
     - 0.082
     - 0.998
   * - all registers
     - 
     - 4440
     - 3.644
     - 0.238
     - 0.162 (21)
     - 4.045
     - 
     - 
     - 
     - 
     -

The registers and the clock tree draw 4.811 mW, 56% of the partition, and their figures equal the report's sequential and clock network power. The feedback muxes add 0.238 mW. The seven wide registers of the egress gearbox (``tx_data_q``, the three ``fifo_q`` entries, ``even_word_q``, ``odd_word_q`` and ``crc_q``) hold 2,592 of the 4,440 flops and 1.343 mW of the registers' 3.644 mW. Other logic is not split further here.

How often the groups load
-------------------------

The workload's flit data is random, so a register that takes new data changes each bit at about half of its loads. Where the select follows the group's clock, twice the mean bit change agrees with the select's SP: 0.422 against 0.417 for ``odd_word_q``, 0.416 against 0.417 for ``low_q``, 0.846 against 0.833 for ``even_word_q`` and 0.832 against 0.833 for the ingress ``crc_q``. The figure of 0.833 is the share of the 4.42 us run in which the read side runs (``buf_rd_en`` high). It is low before the first flit is committed and in the reset that closes the run, so these registers load at every edge while flits flow. ``odd_word_q`` loads at every other CK_D2 edge (once per CK_D4 cycle) and ``low_q`` at every other CK_ROOT edge (the even beats).

The testbench drives ``pcs_tx_ready``, ``far_ack_valid`` and ``far_ack_word`` with their true values only in the CK_ROOT cycle that ends on a CK_D4 edge, and with random values in the other three (``tb/cpb_tb_pkg.sv``). In the workload the PCS is ready at every CK_D4 edge. A select that takes ``pcs_tx_ready`` therefore changes about twice per CK_D4 edge (1.99 for ``tx_data_q``, 1.65 for ``fifo_q[0]``), and its SP mixes the edge value with the random ones. For ``tx_data_q`` the SP of 0.628 is within 0.003 of (3 x 0.5 + 1) / 4, which is a select high at every edge, and twice its mean bit change is 0.844, as for ``even_word_q``. It thus loads at every CK_D4 edge while flits flow. For ``fifo_q[0]`` the SP of 0.307 comes from the random cycles alone (about 0.833 x 0.5 x 3/4 = 0.312 while the write pointer rests on entry 0). No bit of the three entries changed in the run, because the FIFO is written only when the PCS is not ready at an edge, and the workload never stalls it.

The counters load in the bench's resets, which clear them and take 0.014 of CK_ROOT edges. ``count_q[1]``, ``count_q[2]`` and ``crc_errors_q`` count replays, link errors and CRC errors, none of which occur in the workload, so they load only then. ``count_q[0]`` and ``flits_in_q`` count once per flit, at 1/16 of the CK_ROOT edges while flits flow, like ``received_crc_q`` (0.052), and the resets add 0.014 to their 0.066. ``base_q`` and ``size_q`` load until the configuration is seen (0.021). The entries of ``ring_slot_q``, ``ring_vc_q`` and ``ring_shared_q`` are written together, one entry of 9 bits per committed flit, so each entry loads at 0.004 of CK_D2 edges.

``region_q``, ``region_count_q`` and ``shared_q`` have no feedback, so they load at every edge, but none of their bits changed, since they are recomputed from the configuration on every edge. ``held_q`` has feedback on every bit but no single select, because each slot bit is set and cleared by separate terms, and its bits changed at 0.007 of CK_D2 edges.

Registers to gate
-----------------

The groups of 16 bits or more that load at fewer than about three of four edges are the candidates for a clock gate: the three ``fifo_q`` entries (1,536 flops, 0.637 mW with their muxes, never written in the workload), ``odd_word_q`` (256 flops, 0.417 of CK_D2 edges, 0.311 mW with its nine own clock buffers), ``low_q`` (128 flops, 0.417 of CK_ROOT edges, 0.226 mW), the ring entries of ``ring_slot_q``, ``ring_vc_q`` and ``ring_shared_q`` (288 flops in 32 entries of 9 bits, 0.004 of edges each, 0.191 mW), ``received_crc_q`` (0.052, 0.042 mW), the five 32-bit counters ``count_q[0]``, ``count_q[1]``, ``count_q[2]``, ``flits_in_q`` and ``crc_errors_q`` (0.066 or less, 0.218 mW together), and ``base_q`` and ``size_q`` (0.021, 0.026 mW together). The registers that load at nearly every edge while flits flow are ``tx_data_q`` (its SP of 0.628 notwithstanding, as shown above), ``even_word_q``, both ``crc_q``, and ``beat_q``, ``buf_wr_data``, ``high_q``, ``part_q``, ``term_q`` and ``ack_word_q``, which have no enable. ``region_q``, ``region_count_q`` and ``shared_q`` (184 flops, 0.147 mW with one own clock buffer) never change but have no enable, so gating them needs one in the RTL. The power of the gated registers will be judged after the change, from the gated partition's own sign-off run on the same workload. The figures here rank the groups and do not predict the saving, since a gated register still draws its clock pin power on the edges that its gate passes, and the gates and the rebuilt clock tree draw their own.

Not analysed
------------

* Glitch power, since the activity comes from a simulation without cell delays.
* Corners other than TT, and the shift mode.
* The split within other logic (3.484 mW). It holds the buffers of ``pcs_tx_ready`` and ``far_ack_word``, whose random values between CK_D4 edges charge power that a PCS driving these pins on CK_D4 edges would not, by an amount not measured here. The same holds for the muxes of ``tx_data_q`` and ``fifo_q[0]``.
* The SP figures are shares of the whole run, start-up and the closing reset included, and not of the bench's measurement window.
* The 100 feedback muxes without a single select: the 32 of ``held_q``, upper bits of the counters where the reset and the carry meet in one cell, and small control registers. A group's enable figure rests on its other bits, and ``held_q`` has none.
* A feedback mux more than one gate before D. Its register would count as loading at every edge and the mux as other logic. No group that has an enable in the RTL was left without a mux.
