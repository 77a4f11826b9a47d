eco1-top: the change of release 1.1 on the routed 1.0 top
==========================================================

The slot ownership check of release 1.1 (specification, Release 1.1) was made on the routed top of route-top-4 in four builds, eco1-top-1 to eco1-top-4. The patched RTL synthesized to 8,514 cells against 7,402 for 1.0. The cone copy found 160 changed endpoints: the 148 bits of ``u_cfg_cdc.cfg_hold_q`` that carry regions and ``CREDIT_INIT``, the D and clock pins of the four ``u_regs.cfg_rejected_q`` registers and ``ahb_hrdata[11:8]``. It copied 1,343 cells (1,339 gates and the four registers as SDFHx1 scan flops) into the routed database and took every other function from the cells that 1.0 already holds. The layout stage then removed 238 cells of 1.0 that drove nothing after the change (219 synthesized gates, 15 repair buffers and 4 remapped cells), and the detailed placer put the new cells in the west strip beside the register block, 974 of them more than 12 rows from their start and the farthest 15.8 um away (``runs/cpb_top_eco1.png``, which shows the partitions, the macros and the change's cells alone).

.. image:: cpb_top_eco1.png
   :width: 320
   :alt: the cells of the change in the west strip beside u_port0, below the first macros

First build
-----------

eco1-top-1 repaired the change with the 1.0 top's repair script. Electrical repair ran, because the two reused enable nets of the hold register had gained 150 and 190 loads (60 slew and 1 capacitance violations), and it then worked on the whole top::

    [INFO RSZ-0037] Found 775 long wires.
    [INFO RSZ-0039] Resized 716 instances.
    [INFO RSZ-0038] Inserted 1260 buffers in 1082 nets.

That touches 1.0 cells and nets far from the change, so the build was stopped in detailed routing. In eco1-top-2 repair was held to the change: every 1.0 cell and every 1.0 net whose pins the edits did not change is dont_touch during repair (``flow/cpb_top_eco1/repair.tcl``), with the margins and rules of 1.0.

Frozen check
------------

eco1-top-2 failed the frozen check::

    fail clock_tree: 5 changes: tck_trunk18312 (was BUFx16f_ASAP7_75t_SL on tck at 21.168 92.34 R0, is ... at 21.222 92.34 R0), u_regs.cfg_rejected_q[0]$_SDFF_PP0_ (added), ...
    fail placement: 381 changes: _10135_ (was 9.936 108.0 R0, is 9.882 108.0 R0), ... and 376 more

Comparing the DEFs of each stage showed the moves in the repair stage, before its locked detailed placement: the repair legalizes the cells that it inserts itself and moved 143 held neighbours by one or two sites, a clock trunk buffer among them. The fix locks every held cell before repair starts. The 238 removed cells, the four added registers and the 157 registers and outputs whose logic changes are named in ``signoff/cpb_top_eco1.except.toml``, which ``flow/cpb_top_eco1/except.py`` writes from the cone copy and the layout stage and which the rebuilt check holds to the build.

Port buffers and clock wires
----------------------------

The whole sign-off of eco1-top-3 failed one item::

    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 4 ports meet logic with no buffer or pad between: ahb_hwdata[10], ahb_hwdata[11], ahb_hwdata[8], ahb_hwdata[9]

The copy joined new logic to an input port behind its port buffer, but on these four bits the port drives a hold cell first, so the logic met the pin. ``cones.py`` now follows the port buffer and any hold cells in line with it.

The DEFs of 1.0 and eco1-top-3 were also compared net by net. Beside the 2,093 nets whose pins the edits changed and the nets that repair made, the router had moved the wires of 920 other nets of 1.0 to make way, nine of them clock nets: the HCLK tree (``clknet_0__05219_`` and five leaf nets), ``tck`` and two TCK trunk nets. dont_touch did not stop it (a trial with every such net dont_touch moved 671). The router keeps to a net's wires only while the net is special, so ``flow/cpb_top_eco1/hold.tcl`` gives every clock net (those marked as clocks, and every net from ``ck_root``, ``hclk`` and ``tck`` through buffers, muxes and gates to the clock pins) and every pass-through chain a special copy of its wires for each detailed route of the change, 4,340 nets in all, and the rules are checked once the copies are gone. In eco1-top-4 no clock or pass-through net of 1.0 has a changed wire. 998 other signal nets of 1.0 near the change still have.

Result
------

The whole sign-off of eco1-top-4, run with the record option, passed::

    PASS  frozen       8 of 8 items passed
            note: clock_tree: frozen.except allows 4 changes
            note: placement: frozen.except allows 238 changes
            note: logic: frozen.except allows 157 changes
    PASS  equiv        6 of 6 items passed
    PASS  slack        42 of 42 items passed
    PASS  goals        10 of 10 items passed
    SIGNOFF PASS cpb_top-eco1: 31 passed; not applicable: antenna, faults, record

The routed 1.1 top was proved equal to the patched RTL (``make eco1-equivalence``, EQUIVALENT, under two minutes), and the same job on a copy of the netlist with one AND2 of the change made an OR2 ended NOT-EQUIVALENT in 12 s. Every own check passes on the 1.1 top with the 1.0 partition (``make own-checks-eco1``).

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - 1.0 (route-top-4)
     - 1.1 (eco1-top-4)
     - goal or limit
   * - cells added, removed, resized, moved
     - n/a
     - 1,817, 238, 0, 0
     - at most 2,000, 300, 0, 0
   * - nets rerouted
     - n/a
     - 3,803
     - at most 4,500
   * - sign-off setup SS
     - +41.3 ps
     - +42.2 ps
     - at least +36 ps
   * - sign-off hold FF, func and shift
     - +17.0, +9.1 ps
     - +17.0, +10.3 ps
     - at least +4 ps
   * - flat worst setup SS
     - +34.9 ps (HCLK)
     - +35.6 ps (HCLK)
     - at least 0
   * - flat hold FF, func and shift
     - +9.7, +9.7 ps
     - +9.7, +7.8 ps (``lt_out[53]``, +9.8 ps in 1.0)
     - at least 0
   * - flat skew CK_ROOT, CK_D2, CK_D4, HCLK
     - 36.9, 89.1, 21.5, 4.3 ps
     - 36.9, 89.1, 21.5, 7.0 ps
     - 100 ps
   * - macro lead, trunk to the partition pins
     - 65.4 ps, 126.1 to 140.0 ps
     - 65.4 ps, 126.1 to 140.0 ps
     - 40 to 80 ps, 155 ps
   * - cross-ratio skew across and within the levels
     - 92.5, 17.1 ps
     - 92.5, 17.1 ps
     - 100, 80 ps
   * - static IR drop of the top, summed with the partition
     - 1.59%, 1.66%; 1.84%, 1.90%
     - 1.59%, 1.66%; 1.84%, 1.90%
     - 2%; 3%
   * - top hold cells
     - 6.76% (2,473 of 22,315 cells)
     - 6.42% (2,473 of 23,894 cells)
     - under 10%
   * - SLVT share, top and die
     - 0.78%, 0.36%
     - 0.90%, 0.39%
     - at most 32%
   * - top cells routed, cell area, wire
     - 22,315, 2,751.3 um2, 460,365 um
     - 23,894, 2,896.7 um2, 483,200 um
     -
   * - workload power
     - 138.8 mW
     - 138.9 mW
     -

The worst functional path of each interface group of the top (``make report-interface-paths``) is within 0.5 ps of 1.0 in every group but the HCLK registers, whose worst setup path fell from +1,964.9 to +1,874.4 ps, which is the read data path to ``ahb_hrdata`` (run release-1.1 gives the table). The wire report (``make report-wire-detours``) gives the same figures as on 1.0.

Still open
----------

* The change moved the wires of 998 signal nets of 1.0 near it, which the router needed to make way. None is a clock or pass-through net, all are counted in the rerouted nets, and timing and sign-off pass with them.
* Flat hold at FF in scan shift is 7.8 ps at ``lt_out[53]``, against 9.8 ps at the same port in 1.0. The TCK trunk runs through the west strip beside the change. Its wires are those of 1.0, but the new wires beside them add capacitance in extraction, so the pass-through registers' shift clock arrives 2.5 ps later, and the register to which the output ports' delays are referred moves by 4.5 ps. The flow's repair cannot act on it, because every 1.0 cell and net is held.
* HCLK skew rose from 4.3 to 7.0 ps, because the leaf net that takes the four new registers was routed again.
* The change's cells sit up to 15.8 um from where their connections pulled them, since the strip had no closer room. Their paths are HCLK paths with over 1.8 ns of slack.
