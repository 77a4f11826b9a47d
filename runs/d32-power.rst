d32-power: where the derivative top's power goes
================================================

The sign-off run of ``cpb_top_d32`` on top-d32-3 reported 239.9 mW on the workload at the typical corner (``test=workload``, far round trip of 460 cycles), against 138.9 mW for the 1.1 top ``cpb_top-eco1`` on eco1-top-4 (round trip of 204 cycles). This record splits both figures into their parts and the top's own cells into groups, and finds where the derivative's SLVT cells sit. No layout, RTL, constraint or flow was changed, and no power or timing was computed again.

The sign-off command's power step writes the power of every cell of the final netlist (``power/instances.tsv`` in the run's folder), computed at TT with the extracted parasitics and the activity of its own simulation of that netlist. It also lists every register and every cell whose output carries a clock (``power/clocks.log``). ``scripts/top_power_groups.py`` reads these files, the annotated activity (``activity/activity.tcl``) and the final netlist (``layout/final.v``) of each run, takes pin directions from the Liberty files that the power step read, and sums the cells' own figures by group. The groups therefore rest on the same netlist, parasitics, corner and activity as sign-off, and they add up to the step's total for the top's cells (the script stops if they do not). With the stage DEFs of the derivative's layout it also counts the SLVT cells of each group after each stage. It ran in 17 s::

    python3 scripts/top_power_groups.py d32:build/signoff/cpb_top_d32 1.1:build/signoff/cpb_top-eco1 \
        --stage floorplan:build/cpb_top_d32/1_floorplan.def --stage global-place:build/cpb_top_d32/2_global_place.def \
        --stage place:build/cpb_top_d32/3_place.def --stage cts:build/cpb_top_d32/4_cts.def \
        --stage grt:build/cpb_top_d32/5_1_grt.def --stage final:build/cpb_top_d32/6_final.def

Every table below that names the script was copied from its output.

What the total holds
--------------------

The sign-off total is the timer's sum over the top's netlist, macros included, plus two figures that the configuration adds: each partition at the figure of its own sign-off run, and each macro at the 3 mW of the limits. The report's notes say so::

    note: each cpb_port_d32 counts with the 8.533 mW of its own run
    note: the power of fakeregfile_128x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates

.. list-table:: Parts of the workload power, mW
   :header-rows: 1

   * - part
     - 1.1
     - derivative
     - change
   * - partitions at their own runs (4 x 8.461, 4 x 8.533)
     - 33.84
     - 34.13
     - +0.29
   * - macros at 3 mW each (16, 32)
     - 48.00
     - 96.00
     - +48.00
   * - macros as the timer reads their Liberty model
     - 50.20
     - 100.18
     - +49.99
   * - the top's own cells
     - 6.83
     - 9.59
     - +2.76
   * - total
     - 138.87
     - 239.90
     - +101.04

The 110 mW and 57 mW that are left once the partitions and 3 mW a macro are taken off are therefore not the top's own logic. They are the macros a second time, through their Liberty model, and the top's own cells, which draw 9.59 mW in the derivative and 6.83 mW in 1.1. As the timer reads the stand-in model, each macro takes 1.345 pJ on every edge of ``wclk`` and of ``rclk`` whether it is enabled or not, 2.99 mW at CK_D2, and leaks 0.13 mW. Its data pins add 2 to 22 uW. Each macro thus counts about 6.1 mW in the total, where the specification (Derivative with 32-flit buffers, Power) counts 3 mW. Without the model's share the totals would be 139.7 mW for the derivative and 88.7 mW for 1.1. Whether the model's clock energy should count beside the 3 mW of the limits was not settled here.

.. list-table:: Macros as the timer reads their Liberty model (scripts/top_power_groups.py)
   :header-rows: 1

   * - top
     - macros
     - internal mW
     - switching mW
     - leakage mW
     - total mW
   * - d32
     - 32
     - 95.765
     - 0.294
     - 4.125
     - 100.183
   * - 1.1
     - 16
     - 47.850
     - 0.283
     - 2.062
     - 50.195

Groups of the top's own cells
-----------------------------

Every cell of the top outside the partitions and macros is in exactly one group. Clock cells are taken first and split by the kinds of sink that they reach through other clock cells. Then come the pass-through, the registers, the cells that reach macro inputs (through buffers and the bank decode), the read data cone (every cell that the macros' read data reaches before a partition pin), the bank-select fan-out, and the buffers between ports or the crossing block and the partitions. A write group holds the data, both addresses, the enables and the tie cells of the write masks of its bank.

.. list-table:: Groups of the top's own cells (scripts/top_power_groups.py)
   :header-rows: 1

   * - group
     - formed from
   * - clock, macros
     - clock tree cells whose sinks are macro clock pins only
   * - clock, registers
     - clock tree cells whose sinks are the top's register clock pins only
   * - clock, partitions
     - clock tree cells whose sinks are partition clock pins only
   * - clock, shared
     - clock root, dividers and trunk cells with sinks of more than one kind
   * - bank 0 write data, address
     - cells whose loads are bank 0 macro inputs only
   * - bank 1 write data, address
     - cells whose loads are bank 1 macro inputs only
   * - both banks' write data, address
     - cells whose loads include macro inputs of both banks
   * - bank 0 read data
     - buffers fed by bank 0 read data alone
   * - bank 1 read data
     - buffers fed by bank 1 read data alone
   * - read mux gates
     - the gates of the read data cone that take both banks and the select
   * - read mux to partitions
     - buffers between the read mux and the partitions
   * - bank-select fan-out
     - buffers fed by the bank-select registers
   * - pass-through
     - lt_pipe registers and the cells between them and the lt ports
   * - registers
     - the top's other registers
   * - die inputs
     - buffers between die input ports and the partitions
   * - die outputs
     - buffers between the partitions and die output ports
   * - PCS outputs, far inputs
     - buffers between the partitions and the PCS and far ports
   * - configuration, status
     - buffers between the crossing block and the partitions' cfg and sts pins
   * - scan
     - cells whose loads are scan inputs only
   * - rest
     - register block, crossings, resets and the rest

.. list-table:: Workload power of the top's own cells by group (scripts/top_power_groups.py)
   :header-rows: 1

   * - group
     - d32 cells
     - d32 mW
     - 1.1 cells
     - 1.1 mW
     - change mW
   * - clock, macros
     - 88
     - 0.730
     - 63
     - 0.381
     - +0.349
   * - clock, registers
     - 106
     - 1.135
     - 80
     - 1.033
     - +0.102
   * - clock, partitions
     - 14
     - 0.112
     - 14
     - 0.111
     - +0.001
   * - clock, shared
     - 5
     - 0.072
     - 4
     - 0.059
     - +0.013
   * - bank 0 write data, address
     - 1,464
     - 0.108
     - 3,123
     - 0.842
     - -0.734
   * - bank 1 write data, address
     - 2,280
     - 0.778
     - 0
     - 0.000
     - +0.778
   * - both banks' write data, address
     - 2,359
     - 1.064
     - 0
     - 0.000
     - +1.064
   * - bank 0 read data
     - 0
     - 0.000
     - 0
     - 0.000
     - +0.000
   * - bank 1 read data
     - 13
     - 0.002
     - 0
     - 0.000
     - +0.002
   * - read mux gates
     - 1,024
     - 0.283
     - 0
     - 0.000
     - +0.283
   * - read mux to partitions
     - 319
     - 0.158
     - 0
     - 0.000
     - +0.158
   * - bank-select fan-out
     - 232
     - 0.008
     - 0
     - 0.000
     - +0.008
   * - pass-through
     - 4,001
     - 1.041
     - 3,819
     - 1.005
     - +0.036
   * - registers
     - 1,995
     - 1.490
     - 1,883
     - 1.418
     - +0.072
   * - die inputs
     - 1,022
     - 1.337
     - 769
     - 0.669
     - +0.668
   * - die outputs
     - 183
     - 0.014
     - 127
     - 0.008
     - +0.006
   * - PCS outputs, far inputs
     - 2,429
     - 0.993
     - 2,580
     - 1.085
     - -0.092
   * - configuration, status
     - 2,896
     - 0.166
     - 2,150
     - 0.133
     - +0.033
   * - scan
     - 1,007
     - 0.020
     - 848
     - 0.008
     - +0.012
   * - rest
     - 9,710
     - 0.078
     - 8,434
     - 0.076
     - +0.002
   * - top's own cells
     - 31,147
     - 9.588
     - 23,894
     - 6.827
     - +2.761

.. list-table:: Cells of the bank buses by kind (scripts/top_power_groups.py)
   :header-rows: 1

   * - top
     - group
     - repeaters
     - hold buffers
     - logic
     - ties
   * - d32
     - bank 0 write data, address
     - 288
     - 144
     - 8
     - 1,024
   * - d32
     - bank 1 write data, address
     - 1,178
     - 70
     - 8
     - 1,024
   * - d32
     - both banks' write data, address
     - 1,152
     - 1,207
     - 0
     - 0
   * - d32
     - bank 1 read data
     - 13
     - 0
     - 0
     - 0
   * - 1.1
     - bank 0 write data, address
     - 1,229
     - 870
     - 0
     - 1,024

.. list-table:: Activity at the macro inputs (scripts/top_power_groups.py)
   :header-rows: 1

   * - top
     - bank
     - pin
     - pins
     - transitions per us
     - time high
   * - d32
     - 0
     - ren_in
     - 16
     - 4.1
     - 0.422
   * - d32
     - 0
     - wdata_in
     - 1024
     - 234.9
     - 0.483
   * - d32
     - 0
     - wen_in
     - 16
     - 4.1
     - 0.422
   * - d32
     - 1
     - ren_in
     - 16
     - 3.6
     - 0.412
   * - d32
     - 1
     - wdata_in
     - 1024
     - 234.9
     - 0.483
   * - d32
     - 1
     - wen_in
     - 16
     - 3.6
     - 0.412
   * - 1.1
     - 0
     - ren_in
     - 16
     - 0.5
     - 0.881
   * - 1.1
     - 0
     - wdata_in
     - 1024
     - 248.0
     - 0.479
   * - 1.1
     - 0
     - wen_in
     - 16
     - 0.5
     - 0.881

Causes
------

Of the 101.0 mW by which the total grew, 98.0 mW are the 16 added macros, counted twice as above, and 0.3 mW the partitions. The top's own cells grew by 2.76 mW (40%) with 7,253 more cells, and four groups hold 2.57 mW of that.

The write buses grew by 1.11 mW, from 0.84 to 1.95 mW. The buffer's RTL (``cpb_flit_buffer``) sends ``wr_data`` and the address bits to both banks and decodes only the enables, so every ``wdata_in`` pin of both banks toggles alike, at 234.9 transitions per us, while each bank's write enable is high 42% (bank 0) and 41% (bank 1) of the time. The layout splits each bit once. A stem of 1,152 repeaters and 1,207 hold buffers serves bank 0 and a branch to the second row, and the branch has one repeater per data bit (1,024) and 154 on the addresses and enables, 0.78 mW. In 1.1 one bus of 1,229 repeaters and 870 hold buffers drew 0.84 mW.

The die inputs grew by 0.67 mW, from 0.67 to 1.34 mW. Their wires from the north edge pass both macro rows, 34.8 um farther than in 1.1, and the 512 die data bits now take 1,022 buffers instead of 769, 185 of them SLVT.

The read mux adds 0.45 mW: 1,024 mux gates, one a bit (0.28 mW), 319 buffers from the mux to the partitions (0.16 mW) and 232 buffers of the bank-select fan-out (0.01 mW). The macros drive the mux gates without repeaters, and bank 1's read data has 13 buffers in all.

The clock tree to the macros grew by 0.35 mW, because its leaves drive 32 macros instead of 16 (32 leaf buffers, 0.62 mW against 0.30 mW). The remaining 0.19 mW is spread over the register clock tree (+0.10 mW), the registers (+0.07 mW) and smaller groups.

Changes that would recover power
--------------------------------

None of these changes was made or tried. The savings are estimates from the figures above, and those of the macros rest on the stand-in model.

.. list-table:: Changes that would recover power
   :header-rows: 1

   * - change
     - saving, estimated
     - cost and risk
   * - gate each bank's macro clocks with its enables, one gate for ``wclk`` and one for ``rclk`` per bank
     - 55.8 of the model's 95.8 mW, and about 0.3 mW of the macro leaves
     - the wrapper ties both pins to one clock today. The enables must meet the gate's setup ahead of the macro edge (macro write and read address setup are +129.6 and +146.6 ps), and the gate adds delay to the macro tree, whose lead and the top's CK_D2 skew (67.5 against 80 ps) must hold
   * - hold the write data and address of the bank that is not written, with a gate per bit in the place of bank 1's repeaters
     - about 0.4 mW of the branch's 0.78 mW, before the gates' own power
     - an enable fan-out of 256 per port, like the bank select, and a gate delay on the macro write setup. The stem still toggles for both banks
   * - fewer repeaters on bank 1's buses
     - at most 0.19 mW, their own internal power
     - the branch already has one repeater a bit, and the wire's switching stays
   * - clock gating of the crossing's ``snap_hold_q`` (640 registers, 0.87 mW) and ``cfg_q`` (216, 0.30 mW), which change less than once per us
     - most of 1.2 mW, and part of the register clock tree's 1.14 mW
     - applies to 1.1 alike, so it is no part of the growth
   * - swap SLVT cells back where the final layout has slack (next section)
     - leakage only, under 0.05 mW at TT
     - lowers the Vt share

The clock gating estimate scales each macro's 2.99 mW of clock energy, half on each pin, by the time that the pin's enable is high: 0.422 for bank 0 and 0.412 for bank 1 on both pins, so 39.9 mW for the 32 macros in place of 95.8 mW. The same gating on 1.1, whose enables are high 0.881 of the time, would save 5.7 mW. Each bank of the derivative is idle more than half the time, which is why gating gains far more there. A compiled SRAM charges much less for a disabled cycle than for an access, so with a real macro's model the saving would be smaller and must be measured again. The 3 mW a macro of the limits is a fixed figure, and no change moves it.

Where the SLVT cells sit
------------------------

The top has 2,222 SLVT cells of 31,147 (7.13%, own check vt_mix) against 214 of 23,894 in 1.1 (0.90%). The read path holds 797 of them: 458 of the 1,024 mux gates, 190 of the 319 buffers from the mux to the partitions and 149 of the 232 buffers of the bank-select fan-out, and three of the four bank-select registers are SLVT. The scan chain ends and the ``scan_en`` tree hold 369, the die ports 347 (162 of the 183 buffers of the die outputs and 185 of the 1,022 of the die inputs), and the configuration and status buses between the crossing block and the partitions 331. Bank 1's write buses have none and the shared stem 5. In 1.1 they are mostly on the scan ends (60), in the macro clock tree (56) and in the remaining logic (54), and the derivative's macro clock tree has 60.

.. list-table:: SLVT cells of the top by group (scripts/top_power_groups.py)
   :header-rows: 1

   * - group
     - d32 SLVT
     - d32 cells
     - 1.1 SLVT
     - 1.1 cells
   * - clock, macros
     - 60
     - 88
     - 56
     - 63
   * - clock, registers
     - 11
     - 106
     - 6
     - 80
   * - clock, partitions
     - 11
     - 14
     - 11
     - 14
   * - clock, shared
     - 5
     - 5
     - 4
     - 4
   * - bank 0 write data, address
     - 63
     - 1,464
     - 0
     - 3,123
   * - bank 1 write data, address
     - 0
     - 2,280
     - 0
     - 0
   * - both banks' write data, address
     - 5
     - 2,359
     - 0
     - 0
   * - bank 0 read data
     - 0
     - 0
     - 0
     - 0
   * - bank 1 read data
     - 2
     - 13
     - 0
     - 0
   * - read mux gates
     - 458
     - 1,024
     - 0
     - 0
   * - read mux to partitions
     - 190
     - 319
     - 0
     - 0
   * - bank-select fan-out
     - 149
     - 232
     - 0
     - 0
   * - pass-through
     - 39
     - 4,001
     - 0
     - 3,819
   * - registers
     - 28
     - 1,995
     - 5
     - 1,883
   * - die inputs
     - 185
     - 1,022
     - 0
     - 769
   * - die outputs
     - 162
     - 183
     - 4
     - 127
   * - PCS outputs, far inputs
     - 0
     - 2,429
     - 0
     - 2,580
   * - configuration, status
     - 331
     - 2,896
     - 14
     - 2,150
   * - scan
     - 369
     - 1,007
     - 60
     - 848
   * - rest
     - 154
     - 9,710
     - 54
     - 8,434

.. list-table:: The top's own cells by threshold voltage (scripts/top_power_groups.py)
   :header-rows: 1

   * - top
     - cells
     - count
     - leakage mW
     - total mW
   * - d32
     - SLVT
     - 2,222
     - 0.049
     - 1.808
   * - d32
     - LVT
     - 3,151
     - 0.002
     - 1.435
   * - d32
     - RVT
     - 25,774
     - 0.004
     - 6.346
   * - 1.1
     - SLVT
     - 214
     - 0.008
     - 0.728
   * - 1.1
     - LVT
     - 1,337
     - 0.001
     - 0.899
   * - 1.1
     - RVT
     - 22,343
     - 0.003
     - 5.200

Synthesis left 23 SLVT cells. Timing-driven global placement made 612 of the final cells SLVT, mostly in the read mux and on the scan ends, and placement's own repair brought that to 578. The clock tree stage added 1,443 and the global route stage 202. After the clock tree was built, the setup repair on the routes so far found 426 failing endpoints, the worst at -154.1 ps on ``u_port3/cfg_region_size[18]``, and resized 2,470 cells, 864 of them to another Vt, until none failed. The router's placement log notes that before detailed routing its setup repair sizes all cells together for slack and area once any endpoint fails, so that most of the cells changed lie on paths that met. Thus the read mux took 740 SLVT cells there though its paths end with +235.4 ps (read data) and +159.3 ps (bank select) in the final layout. The die outputs took 112 at the global route stage, and at +35.1 ps theirs is the thinnest setup margin of the top's interface groups, so those are likely needed. In placement the derivative's repair changed 2,430 cells to another Vt, against 787 for the 1.0 top on which 1.1 was built.

.. list-table:: SLVT cells of the d32 top's final cells at each stage (scripts/top_power_groups.py)
   :header-rows: 1

   * - group
     - floorplan
     - global-place
     - place
     - cts
     - grt
     - final
   * - clock, macros
     - 0
     - 0
     - 0
     - 60
     - 60
     - 60
   * - clock, registers
     - 0
     - 0
     - 0
     - 11
     - 11
     - 11
   * - clock, partitions
     - 0
     - 0
     - 0
     - 11
     - 11
     - 11
   * - clock, shared
     - 0
     - 0
     - 0
     - 5
     - 5
     - 5
   * - bank 0 write data, address
     - 0
     - 25
     - 66
     - 63
     - 63
     - 63
   * - bank 1 write data, address
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - both banks' write data, address
     - 0
     - 1
     - 5
     - 5
     - 5
     - 5
   * - bank 0 read data
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - bank 1 read data
     - 0
     - 0
     - 0
     - 0
     - 2
     - 2
   * - read mux gates
     - 0
     - 245
     - 17
     - 522
     - 458
     - 458
   * - read mux to partitions
     - 0
     - 11
     - 0
     - 188
     - 190
     - 190
   * - bank-select fan-out
     - 12
     - 84
     - 93
     - 140
     - 149
     - 149
   * - pass-through
     - 0
     - 3
     - 16
     - 17
     - 39
     - 39
   * - registers
     - 0
     - 11
     - 8
     - 24
     - 28
     - 28
   * - die inputs
     - 0
     - 7
     - 40
     - 145
     - 185
     - 185
   * - die outputs
     - 0
     - 19
     - 17
     - 50
     - 162
     - 162
   * - PCS outputs, far inputs
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - configuration, status
     - 0
     - 19
     - 88
     - 300
     - 331
     - 331
   * - scan
     - 0
     - 149
     - 160
     - 336
     - 370
     - 369
   * - rest
     - 11
     - 38
     - 68
     - 144
     - 154
     - 154
   * - top's own cells
     - 23
     - 612
     - 578
     - 2,021
     - 2,223
     - 2,222

The read path and the configuration and status buses (1,128 SLVT cells) end with at least +139.9 ps of setup (the specification, Derivative with 32-flit buffers, Interface margins), so a Vt recovery after routing could swap most of them back. The SLVT cells leak 0.049 mW of the top cells' 0.055 mW at TT, so they hardly move the workload figure.

Not analysed
------------

* Glitch power, since the activity comes from a simulation without cell delays.
* Nets driven by a partition's output or by a top input port, which the timer charges to no top cell. The first segment of every bus from a partition pin is therefore in neither the partition's nor the top's figure.
* The partitions' own power, taken as their runs' figures, and the slow and fast corners and the shift mode.
* Which of the 426 endpoints that failed after the clock tree lay on the read path. The router's log names only the worst endpoint of each pass.
* How the IR drop check counts the macros.
* Every saving above, which rests on the sign-off activity and the stand-in macro model. No gated or recovered layout was built.
