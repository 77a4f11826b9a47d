route-top-4: top on the 54 um partitions
========================================

The top was rebuilt on the views of route-port-3. With 54 um partitions and the channels, strips and macro row of route-top-3, the die is 281.232 x 177.66 um (49,964 um2, 1.58:1) instead of 289.71 x 179.82 um (52,095.7 um2). The channels between partitions are 11.664 um, between macro groups 11.816 um, and the bus channel below the macro row 9.18 um. ``ck_root`` enters at y = 66.108 um.

First build
-----------

The first build on the new die, with the clock-tree script of route-top-3, passed the whole sign-off (``SIGNOFF PASS cpb_top: 29 passed``, setup +83.3 ps, hold +11.6 ps), but three own checks failed::

    flat skew CK_D2 (3580 sinks)                      105.4 ps  <= 100 ps      FAIL
    flat macro lead on partition CK_D2 flops (means)  81.8 ps   40 to 80 ps    FAIL
    slow across CK_D2 to CK_D4 (1024 pairs)           102.1 ps  |skew| <= 100 ps  FAIL

The earliest CK_D2 sink was a macro's ``rclk`` and the latest a partition's CK_D4 flop. The flow's clock report at global route gave a lead of 62.1 ps, and its report on the final layout 76.8 ps. Between the two the macros came 22.7 ps earlier and the partitions' trunk only 8.1 ps, so the lead, which the clock-tree script sets on the estimates, grew by 15 ps once extracted. In route-top-3 all three had moved alike. The trunk groups also ended 18.1 ps apart (``u_port1`` at 102.4 ps, ``u_port2`` at 120.5 ps). The balancing loop padded each round towards the first round's latest group, so that when one group overshot it, the loop stopped with the others short.

Fix
---

Two changes went into the clock-tree script, each from the reports above:

* The macro lead is set to 55 ps on the estimates, 15 ps short of the 70 ps wanted, for the difference between the macros' and the trunk's gain in extraction on this floorplan.
* Each balancing round pads towards the latest group so far.

The top was rebuilt from its clock tree. The trunk groups then lay within 9 ps of each other on the estimates and 11 ps once extracted (117.8 to 128.7 ps). One group still ends late, because a delay cell adds 16 to 21 ps at these pins and no finer step is available, so ``u_port3`` stays about 11 ps after the others.

Results
-------

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - route-top-3
     - first build
     - route-top-4
   * - die
     - 52,095.7 um2
     - 49,964 um2
     - 49,964 um2 (area goal 50,500)
   * - sign-off setup SS, hold FF
     - +41.5, +11.9 ps
     - +83.3, +11.6 ps
     - +41.3, +9.1 ps
   * - trunk to the partition pins, extracted (limit 155 ps)
     - 122.4 to 132.9 ps
     - 110.3 to 130.1 ps
     - 126.1 to 140.0 ps
   * - flat skew CK_ROOT, CK_D2, CK_D4 (limit 100 ps)
     - 30.7, 75.9, 16.4 ps
     - 37.3, 105.4, 27.1 ps
     - 36.9, 89.1, 21.5 ps
   * - flat insertion CK_ROOT, CK_D2, CK_D4 from the die pin
     - 387.4, 392.1, 398.0 ps
     - 383.3, 388.5, 393.8 ps
     - 393.5, 398.7, 404.0 ps
   * - macro lead on the partitions' CK_D2 flops (40 to 80 ps)
     - 58.0 ps
     - 81.8 ps
     - 65.4 ps
   * - worst cross-ratio skew across the levels (limit 100 ps)
     - 79.5 ps
     - 102.1 ps
     - 92.5 ps
   * - flat worst setup SS
     - +38.7 ps (HCLK)
     - not recorded
     - +34.9 ps (HCLK)
   * - flat hold FF, func and shift
     - +11.7 ps, +6.8 ps
     - +9.7 ps, +0.9 ps
     - +9.7 ps, +9.7 ps
   * - hold cells of the top (limit 10%)
     - 7.14%
     - 4.21%
     - 6.76% (2,473 of 22,315 cells)
   * - top cells without taps, placed and routed
     - not recorded, 22,785
     - 19,832, 21,292
     - 19,832, 22,315
   * - static IR drop of the top, VDD and VSS (share 2%)
     - 1.53%, 1.60%
     - 1.59%, 1.66%
     - 1.59%, 1.66%
   * - power in the workload
     - 139.0 mW
     - 138.7 mW
     - 138.8 mW

Setup at the top is set by the same path as in route-top-3, from ``scan_in[33]`` to the scan input of ``u_cfg_cdc.cfg_hold_q[109]``, which crosses the die under a one-period maximum delay. It stood at +83.3 ps in the first build, and the cause of the difference was not analysed. The hold cells went up from the first build because the ECO of the shift mode inserted 868 hold buffers instead of 455, after the rebalanced trunks had moved the clock arrivals of that mode. Which ends they went to was not analysed.

Global route left no overflow. 4.1% of the die is above 100% of what detailed routing can fill (3.5% in route-top-3), the tightest spot at 123% at the west end of the macro row, and detailed routing ended with no violation.

Configuration, status and pass-through
--------------------------------------

The worst path of each interface of the top is reported by ``make report-interface-paths`` (``scripts/interface_paths.tcl``), which times the top alone with the partition's timing views in the functional mode. The routed wires are measured against the distance between their pins by ``make report-wire-detours`` (``scripts/wire_detours.py``), which reads the final DEF and states its definitions of length and distance in its report. The figures first given here came from a session on the flow's final netlist and parasitics and from a measurement whose script was not kept. Run on the flow's netlist and parasitics, the timing report gives the same three slacks. On sign-off's netlist and extraction, which are the report's defaults, the same paths have 2 to 14 ps more slack.

.. list-table:: Worst setup paths at the slow corner
   :header-rows: 1

   * - paths
     - route-top-3
     - route-top-4, flow's parasitics
     - route-top-4, sign-off's parasitics
   * - CK_ROOT to the partitions' configuration pins
     - +92.2 ps
     - +130.3 ps
     - +132.4 ps (``u_cfg_cdc.cfg_q[140]`` to ``u_port2/cfg_credit_init[2]``)
   * - partitions' status pins to the top
     - +171.1 ps
     - +164.1 ps
     - +177.8 ps (``u_port3/sts_flits_in[6]`` to ``u_cfg_cdc.snap_hold_q[102]``)
   * - pass-through, first stage to second
     - +276.3 ps
     - +275.5 ps
     - +281.6 ps (``u_lt_pipe.north_q[114]`` to ``u_lt_pipe.south_q[114]``)

None of these paths is critical, so the configuration hold registers were left where the placer put them.

.. list-table:: Routed length against pin distance
   :header-rows: 1

   * - nets
     - first measurement
     - ``report-wire-detours``
   * - configuration nets at a partition pin (184)
     - within 12%, median 5%
     - median +1.6%, 6 more than 20% longer, worst 2.40 times (``u_port0/cfg_region_base[13]``, 84.6 um for 35.3 um)
   * - pass-through chains, first-stage flop to second
     - 285 bits traced, median within 1%, 4 more than 20% longer, worst bit 251 (268 um for 186 um)
     - 288 bits traced, median +1.1%, 4 more than 20% longer, worst bit 251 (267.7 um for 185.7 um)
   * - status nets of ``u_port0``
     - 10 of 109 two-pin nets detour, 1.3 to 3.7 times
     - all 162 have two pins, 13 more than 20% longer (1.25 to 3.74 times), 10 of them more than 1.3 times
   * - ``sts_crc_errors[6]``
     - 106 um for 28 um
     - 106.2 um for 28.4 um

The pass-through chains run from each first-stage flop through its buffers and inverters to the second stage, and each chain has one branch off its nets. In 285 chains it ends at a scan input, and in the other 3 (bits 25, 105 and 130) it starts at a second buffer. Without them the count is the 285 bits of the first measurement, which may have stopped at such a fork. The median is +1.1% with or without them.

Twelve of the 13 status detours end at capture gates placed in the bus channel above ``u_port0`` and are routed partly on M7. The routes leave the pins on the partition's east edge, run down on M7 over the partition and come back up to the gates. The first measurement had found twelve such detours on the first build. Three of the configuration detours to ``u_port0`` end at buffers in the same channel and take the same way (``cfg_region_base[13]`` runs down to y = 86 um on M7 and comes back up in the channel east of the partition). The first measurement's configuration figures and its count of 109 two-pin status nets could not be reproduced, and the cause is unknown because that script was not kept. The paths through these nets meet timing at both corners, so the detours were left.

Sign-off
--------

The whole sign-off of this layout, made with the record option, passed::

    PASS  slack        42 of 42 items passed
    PASS  clocks       13 of 13 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        3 of 3 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS cpb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its check lines are in ``runs/signoff-top.txt`` and its figures in ``runs/signoff.csv``. Every own check passes on route-port-3 and route-top-4 (``make own-checks``), the summed IR drop at 1.84% on VDD and 1.90% on VSS. The thinnest margins are sign-off hold in scan shift at FF (+9.1 ps, ``u_cfg_cdc.counters_q[594]`` to the scan input of ``u_cfg_cdc.snap_hold_q[637]``), flat hold at FF (+9.7 ps in both modes) and the cross-ratio skew of the macros against the partitions' CK_D4 flops (92.5 ps of 100).
