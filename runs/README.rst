Runs
====

Every run below is at ``NUM_VC`` = 4 unless its row says otherwise. Setup is at the slow corner (SS, 0.63 V, 100 C) and hold at the fast corner (FF), with 5% OCV and 25 ps setup and 8 ps hold uncertainty. Runs up to placement have ideal clocks, and routed runs propagated clocks and extracted parasitics. Slack is in ps and area in um2. A figure that involves the buffer macros rests on their typical-only timing view and is marked as an estimate. Overflow and DRC count belong to routing. Runs that decided something have a record of their own.

.. list-table::
   :header-rows: 1
   :widths: 12 14 10 9 8 8 8 13 18

   * - run
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC count
     - area
     - note
   * - `synth-port-1 <synth-port-1.rst>`_
     - synthesis of ``cpb_port``
     - -26.7, estimated
     - -76.6, estimated
     - not timed
     - n/a
     - n/a
     - 2,758 (18,263 cells)
     - estimate before layout with wires from fan-out, which set the floorplan
   * - synth-top-1
     - synthesis of ``cpb_top``
     - +273.6, estimated
     - 0
     - not timed
     - n/a
     - n/a
     - 1,115 own (7,383 cells), plus 4,403 of macros
     - same run as synth-port-1, with the top's logic far below the estimate of 16,000 cells
   * - synth-vc
     - synthesis of ``cpb_port`` at ``NUM_VC`` = 2 and 6
     - -41.7 and -52.9, estimated
     - -191.7 and -150.2, estimated
     - not timed
     - n/a
     - n/a
     - 2,706 and 2,812 (17,841 and 18,726 cells)
     - with synth-port-1, kept ``NUM_VC`` at 4
   * - `place-port-1 <place-port-1.rst>`_
     - placement of ``cpb_port`` with scan, 8 chains
     - +55.9 (CK_ROOT)
     - 0
     - +8.5
     - n/a
     - n/a
     - 3,330 (21,882 cells), 53.1% utilized
     - 56 x 119.88 um, not routed
   * - `place-top-1 <place-top-1.rst>`_
     - placement of ``cpb_top`` with the placed partition's views, 4 chains
     - +51.6 (CK_ROOT), CK_D2 +512 estimated, HCLK +2,019, shift TCK +7,019
     - 0
     - +18.0
     - n/a
     - n/a
     - 2,487 own (20,049 cells, plus 8,475 taps and row ends)
     - die 289.71 x 179.82 um, macro-group channels over 12 um, partition inputs not timed
   * - bench-1
     - testbench on RTL, 12 runs
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``flit_cycles`` 16.00 and ``ack_credit_cycles`` 3, with sign-off's lock, design, bench and mutant checks passed and 4 mutants surviving
   * - `bench-rt <bench-rt.rst>`_
     - testbench on RTL, round trips at and past the limits
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - full rate to 204 cycles on all channels and to 156 on one, and not at 205 and 157
   * - `model-1 <model-1.rst>`_
     - Murphi protocol models
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - messages 9,268,847 states in 163 s, ledger pipeline 1,042,736 states in 87 s, no error
   * - `route-port-1 <route-port-1.rst>`_
     - routed ``cpb_port``, divided clocks from register outputs
     - +58.9 (func SS)
     - 0
     - +4.9 (shift FF)
     - 0 after detailed route
     - 0
     - 3,537 (24,214 cells), 56.4%
     - timing, layout and decks passed; gate-level simulation and the mutant baseline failed on a zero-delay race of the divided clocks
   * - `route-port-2 <route-port-2.rst>`_
     - routed ``cpb_port``, divided clocks from clock gates, GDS and views
     - +89.5 (func SS)
     - 0
     - +8.5 (shift FF)
     - 0 after detailed route
     - 0
     - 3,459 (23,403 cells), 55.2%
     - whole sign-off OPEN with only ``record`` open; IR 0.34%, 8.50 mW, hold buffers 4.0%, SLVT 0.18%
   * - `route-top-1 <route-top-1.rst>`_
     - routed ``cpb_top`` with the routed partition's views, GDS
     - +60.0 (all modes and corners)
     - 0
     - +4.1
     - 0 after detailed route
     - 0
     - 2,690 own (21,901 cells), 80,479 cells over both levels
     - whole sign-off: open on IR 2.28% (top share 2%), AHB constants and unread bits, scan-end crossings, record

   * - `route-top-2 <route-top-2.rst>`_
     - routed ``cpb_top``, ECO hold margin 18 ps
     - +48.5 (func SS)
     - 0
     - +11.1 (func FF)
     - 0 after detailed route
     - 0
     - 2,714 own (21,846 cells)
     - whole sign-off PASS; flat CK_D2 skew 96.0 ps and trunk 152.7 ps unchanged
   * - `route-top-3 <route-top-3.rst>`_
     - routed ``cpb_top``, trunks balanced on extracted capacitance
     - +41.5 (func SS)
     - 0
     - +11.9 (func FF)
     - 0 after detailed route
     - 0
     - 2,778 own (22,785 cells)
     - trunk 122 to 133 ps, flat CK_D2 skew 75.9 ps, cross-ratio 79.5 ps, hold cells 7.1%
   * - `route-port-3 <route-port-3.rst>`_
     - routed ``cpb_port`` on the 54 x 118.26 um outline, GDS and views
     - +105.1 (func SS)
     - 0
     - +9.2 (shift FF)
     - 0 after detailed route
     - 0
     - 3,446 (23,497 cells), 57.9%
     - whole sign-off PASS with the area goal; IR 0.25%, 8.46 mW, hold cells 3.73%
   * - `route-top-4 <route-top-4.rst>`_
     - routed ``cpb_top`` on the 49,964 um2 die, GDS and views
     - +41.3 (func SS)
     - 0
     - +9.1 (shift FF)
     - 0 after detailed route
     - 0
     - 2,751 own (22,315 cells)
     - whole sign-off PASS with the area goal; the first build failed flat CK_D2 skew, the macro lead and one cross-ratio pair, fixed in the clock tree; flat CK_D2 skew 89.1 ps, cross-ratio 92.5 ps, hold cells 6.76%
   * - `release-1 <release-1.rst>`_
     - ``make signoff`` from a clean checkout, both levels to GDS and hand-off
     - +89.5 partition, +41.5 top
     - 0
     - +8.5 partition, +11.9 top
     - 0 after detailed route
     - 0
     - as route-port-2 and route-top-3, byte for byte
     - SIGNOFF PASS at both levels, all own checks pass
   * - `release-1.0 <release-1.0.rst>`_
     - ``make signoff`` from a clean clone of commit c3c46aa, both levels to GDS and hand-off
     - +105.1 partition, +41.3 top
     - 0
     - +9.2 partition, +9.1 top
     - 0 after detailed route
     - 0 (sampled windows)
     - as route-port-3 and route-top-4, byte for byte
     - SIGNOFF PASS at both levels with the area goals, all own checks pass, 26 hand-off files

   * - `model-2 <model-2.rst>`_
     - both protocol models, for release 1.1
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - no error, every cover point reached, the state spaces of model-1
   * - `eco1-top-1 <eco1-top.rst>`_
     - change of release 1.1 on the routed 1.0 top, repaired with the 1.0 top's script
     - not timed
     - not timed
     - not timed
     - n/a
     - stopped in detailed route
     - n/a
     - repair worked on the whole top (716 cells resized, 1,260 buffers); repair held to the change from then on
   * - `eco1-top-2 <eco1-top.rst>`_
     - change of release 1.1, repair held to the change
     - +41.9 (flow, func SS)
     - 0
     - +14.3 (flow, func FF)
     - 0 after detailed route
     - 0
     - not recorded
     - frozen check failed: 143 held cells and a TCK trunk buffer moved by repair; held cells locked before repair
   * - `eco1-top-3 <eco1-top.rst>`_
     - change of release 1.1, whole sign-off of ``cpb_top-eco1``
     - +42.4 (func SS)
     - 0
     - +11.0 (shift FF)
     - 0 after detailed route
     - 0 (sampled windows)
     - 2,893.6 own (23,854 cells)
     - failed port buffers on ``ahb_hwdata[11:8]``; the router had moved nine clock nets of 1.0; both fixed
   * - `eco1-top-4 <eco1-top.rst>`_
     - change of release 1.1, clock and pass-through wires held, whole sign-off with the record option
     - +42.2 (func SS)
     - 0
     - +10.3 (shift FF)
     - 0 after detailed route
     - 0 (sampled windows)
     - 2,896.7 own (23,894 cells)
     - SIGNOFF PASS ``cpb_top-eco1`` with its goals (1,817 cells added, 238 removed, 3,803 nets rerouted), proved equal to the patched RTL, all own checks pass
   * - `release-1.1 <release-1.1.rst>`_
     - ``make signoff`` from a clean clone of commit de8a389: 1.0 rebuilt, the change of 1.1 on it, three sign-offs and the 1.1 hand-off
     - +105.1 partition, +42.2 top of 1.1
     - 0
     - +9.2 partition, +10.3 top of 1.1
     - 0 after detailed route
     - 0 (sampled windows)
     - as route-port-3, route-top-4 and eco1-top-4, byte for byte
     - SIGNOFF PASS for ``cpb_port``, ``cpb_top`` and ``cpb_top-eco1``, 1.1 top proved equal to the patched RTL, all own checks pass on the 1.1 layout, 26 hand-off files
   * - `release-1.2 <release-1.2.rst>`_
     - ``make signoff`` from a clean clone of commit 8119398 with the locked limits beside it: 1.0, the change of 1.1 and both levels of the grade rebuilt, five sign-offs, own checks and hand-off of 1.1 and of the grade
     - +38.1 partition, +15.1 top of the grade
     - 0
     - +5.2 partition, +15.6 top of the grade
     - 0 after detailed route
     - 0 (sampled windows)
     - as route-port-3, route-top-4, eco1-top-4, port-1250-2 and top-1250-4, byte for byte
     - SIGNOFF PASS for all five configurations with the lock check judged, all own checks pass on both layouts, the 1.1 hand-off set unchanged and the grade's of 34 files
   * - `release-1.3 <release-1.3.rst>`_
     - ``make signoff`` from a clean clone of commit e610404 with the locked limits beside it: releases 1.0 to 1.2 and both levels of the derivative rebuilt, seven sign-offs, the derivative partition's equivalence proof, own checks and hand-off of 1.1, the grade and the derivative
     - +76.9 partition, +88.6 top of the derivative
     - 0
     - +7.7 partition, +12.1 top of the derivative
     - 0 after detailed route
     - 0 (sampled windows)
     - releases 1.0 to 1.2 byte for byte as a build of commit 8119398; derivative as port-d32-2 and top-d32-3
     - SIGNOFF PASS for all seven configurations with the lock, record and goals checks passing (die-area goals of the derivative 6,749.2 and 64,280 um2), all own checks pass on three layouts, hand-off sets of 26, 34 and 34 files, the first two unchanged
   * - `grade-1250-retime <grade-1250-retime.rst>`_
     - the 1.1 layouts of route-port-3 and eco1-top-4 timed with the constraints of the 1,250 MHz grade, no new layout
     - +16.3 partition, -46.6 top (func SS)
     - -0.1025 top
     - as 1.1
     - n/a
     - n/a
     - as route-port-3 and eco1-top-4
     - three ``scan_in`` paths into the HCLK registers that head the top's chains fail; pass-through input at +3.0; flat timing also fails ``lt_out[16]`` at -22.6
   * - `port-1250-1 <grade-1250.rst>`_
     - ``cpb_port_1250`` synthesized at 0.8 ns and taken to GDS, whole sign-off with the record option
     - +23.7 (func SS)
     - 0
     - +7.2 (shift FF)
     - 178 tracks at global route, 133 after its repair, 0 after detailed route
     - 0 (sampled windows)
     - 3,465.5 (23,895 cells, 58.2%)
     - SIGNOFF PASS ``cpb_port_1250``
   * - `top-1250-1 <grade-1250.rst>`_
     - ``cpb_top_1250`` on the grade partition's views with the 1.1 scripts, to the flow's final timing
     - -55.4 (flow, func SS)
     - -135.3 (flow)
     - +18.0 (flow)
     - 2 at global route
     - n/a
     - n/a
     - ``scan_in`` to the HCLK heads of the chains through shift-mode hold cells; stopped, and every chain now starts on a CK_ROOT register
   * - `top-1250-2 <grade-1250.rst>`_
     - as top-1250-1 with the new chain heads, whole sign-off
     - +26.0 (func SS)
     - 0
     - +14.7 (func FF)
     - 0 after detailed route
     - 0 (sampled windows)
     - 2,871.0 own (23,597 cells)
     - fails static IR on VSS, 2.09% at a BUFx12f clock buffer in a pin channel of the macro row
   * - `top-1250-3 <grade-1250.rst>`_
     - as top-1250-2 with tree buffers kept out of the macro row, whole sign-off with the record option
     - +13.6 (func SS)
     - 0
     - +14.4 (func and shift FF)
     - 0 after detailed route
     - 0 (sampled windows)
     - 2,857.5 own (23,475 cells)
     - SIGNOFF PASS ``cpb_top_1250``, VSS drop 1.84%, all own checks pass; its pins and the partition's are where the pin placer put them, not those of 1.1
   * - `port-1250-2 <grade-1250.rst>`_
     - as port-1250-1 with every pin taken from the 1.1 floorplan, whole sign-off with the record option
     - +38.1 (func SS)
     - 0
     - +5.2 (shift FF)
     - 450 tracks at global route, 231 after its repair, 0 after detailed route
     - 0 (sampled windows)
     - 3,442.0 (23,390 cells, 57.8%)
     - SIGNOFF PASS ``cpb_port_1250``, abstract pins equal to those of 1.1
   * - `top-1250-4 <grade-1250.rst>`_
     - as top-1250-3 with the pins of 1.1 and a second repair round of both modes, whole sign-off with the record option
     - +15.1 (func SS)
     - 0
     - +15.6 (shift FF)
     - 1 at global route, 0 after detailed route
     - 0 (sampled windows)
     - 2,872.6 own (23,675 cells)
     - SIGNOFF PASS ``cpb_top_1250``, die pins equal to those of 1.1, all own checks pass; before the second round a die input missed by 43.5 ps
   * - `synth-d32-1 <d32.rst>`_
     - synthesis of ``cpb_port_d32`` and ``cpb_top_d32``
     - +7, estimated (partition)
     - not given
     - not timed
     - n/a
     - n/a
     - 2,947.1 (19,900 cells); top 1,320 own (11,007 cells), plus 8,988.7 of macros
     - under the plan's 24,000 and 18,000 cells
   * - `port-d32-1 <d32.rst>`_
     - derivative partition on 64.26 x 108 um, to GDS
     - +89.5 (flow)
     - 0
     - +5.7 (flow)
     - 219 tracks at global route, 0 after detailed route
     - 0
     - 56.4% routed
     - sets the outline: 381 rows at the same width for 58%
   * - `port-d32-2 <d32.rst>`_
     - derivative partition on 64.26 x 105.03 um, whole sign-off with the record option
     - +76.9 (func SS)
     - 0
     - +7.7 (FF)
     - 219 tracks at global route, 0 after detailed route
     - 0 (sampled windows)
     - 3,695.7 (25,363 cells, 58.4%)
     - SIGNOFF PASS ``cpb_port_d32``
   * - `top-d32-1 <d32.rst>`_
     - derivative top to GDS
     - +40.6 (flow)
     - 0
     - +17.1 (flow)
     - 2 at global route, 0 after detailed route
     - 0
     - hold cells 6.49%
     - macro lead 35.6 ps at the tree, 44.8 ps extracted; its balancing target crept 20 ps
   * - `top-d32-2 <d32.rst>`_
     - as top-d32-1 with the macro trunk balanced to the first round's latest group
     - +52.6 (flow)
     - 0
     - +18.1 (flow)
     - 1 at global route, 0 after detailed route
     - 0
     - n/a
     - lead 67.4 ps; top's CK_D2 skew 84.6 ps and flat shift hold -1.6 ps (own checks)
   * - `top-d32-3 <d32.rst>`_
     - as top-d32-2 with a lead of 40 ps at the tree and lt_out held in the shift repair, whole sign-off with the record option
     - +88.6 (func SS)
     - 0
     - +12.1 (FF)
     - 6 at global route, 0 after detailed route
     - 0 (sampled windows)
     - 3,599.9 own (31,147 cells)
     - SIGNOFF PASS ``cpb_top_d32`` with bumps centred on the die (VSS 2.60% before), all own checks pass

   * - drc-draws
     - the sign-off command's DRC alone (``--only drc``) on the layouts of release-1.0, with other seeds
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 in each draw
     - n/a
     - partition seeds 2 and 3 (36 of 72 windows each), top seed 2 (105 of 522 windows); with the draw of release-1.0 the windows overlap at random, and how many were checked at least once was not counted
   * - `drc-windows <drc-windows.rst>`_
     - the sign-off command's DRC alone on the released layouts of 1.1 and of the grade (seeds 4 to 8) and on the derivative's (seeds 1 to 4), counted with the earlier draws of the same GDS
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 in each draw
     - n/a
     - windows checked at least once: 1.1 partition 68 of 72, 1.1 top 210 of 522, grade partition 69 of 72, grade top 198 of 522, derivative partition 72 of 77 and top 317 of 660 (seeds 0 to 4)
   * - `d32-power <d32-power.rst>`_
     - workload power of top-d32-3 and eco1-top-4 split into parts and by group of the top's own cells, read from their sign-off runs, no new layout
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - as top-d32-3 and eco1-top-4
     - top's own cells 9.59 mW against 6.83 mW. Of the 101.0 mW that the total grew, 98.0 mW are the 16 added macros, counted at 3 mW and again through their Liberty model. 797 of the top's 2,222 SLVT cells are on the read mux
   * - `d32lp-port-power <d32lp-port-power.rst>`_
     - workload power of port-d32-2 by kind of cell and register group, with how often each group loads, read from its sign-off run, no new layout
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - as port-d32-2
     - registers 3.64, clock tree 1.17, muxes 0.24, logic 3.48 mW; chose the registers to gate
   * - `port-d32lp-1 <d32lp.rst>`_
     - power-recovered partition on 64.26 x 95.58 um, to GDS
     - +66.4 (flow)
     - 0
     - +11.0 (flow)
     - n/a
     - 0
     - 3,603 (62.1% routed)
     - 3,060 hold buffers at the tree on the scan hops; hold cells 8.43%
   * - `port-d32lp-3 <d32lp.rst>`_
     - as port-d32lp-1 on 64.26 x 101.25 um, then the power step alone
     - n/a
     - 0
     - n/a
     - n/a
     - 0
     - 3,593 (58.9%)
     - 7.19 mW against the goal of 7.2 mW; hold cells 9.17%
   * - `port-d32lp-4 <d32lp.rst>`_
     - as port-d32lp-3 with the commit ring and received CRC gated
     - n/a
     - 0
     - n/a
     - n/a
     - 0
     - 3,590 (58.9%)
     - 7.05 mW; hold cells 9.25%
   * - `port-d32lp-5 <d32lp.rst>`_
     - as port-d32lp-4 with delay cells for hold
     - +20.4 (flow)
     - 0
     - +10.8 (flow)
     - n/a
     - 0
     - 3,485 (57.2%)
     - hold cells 6.90%
   * - `port-d32lp-7 <d32lp.rst>`_
     - power-recovered partition on 64.26 x 99.63 um, whole sign-off with the record option
     - +68.6 (func SS)
     - 0
     - +7.5 (FF)
     - 0 after detailed route
     - 0 (sampled windows)
     - 3,458.5 (23,062 cells, 57.7%)
     - SIGNOFF PASS ``cpb_port_d32lp``, 6.49 mW
   * - `top-d32lp-0 <d32lp.rst>`_
     - trial tops on port-d32lp-1's views
     - n/a
     - n/a
     - n/a
     - n/a
     - 4,970 after one ECO
     - n/a
     - six faults of bank gates, gated trees, chains and root inputs, fixed before top-d32lp-1
   * - `top-d32lp-1 <d32lp.rst>`_
     - power-recovered top on port-d32lp-7, gates moved up the root tap's tree, sign-off
     - -23.1 (func SS)
     - n/a
     - +9.6 (flow)
     - 0 after detailed route
     - not run (sign-off stopped before DRC)
     - n/a
     - SIGNOFF FAIL: scan_in[32] setup, CK_ROOT port skew 49.0 ps
   * - `top-d32lp-3 <d32lp.rst>`_
     - as top-d32lp-1 with chains starting on CK_ROOT and a gate tap, sign-off
     - +102.1 (func SS)
     - 0
     - -2.1 (shift FF)
     - 0 after detailed route
     - 0 (sampled windows)
     - 3,659.7 own
     - SIGNOFF FAIL on lt_in[103] shift hold alone; 174.63 mW
   * - `top-d32lp-4 <d32lp.rst>`_
     - as top-d32lp-3 with LVT gates and lt_in held in the shift repair, whole sign-off with the record option
     - +89.1 (func SS)
     - 0
     - +3.2 (shift FF)
     - 0 after detailed route
     - 0 (sampled windows)
     - 3,652.9 own (31,554 cells)
     - SIGNOFF PASS ``cpb_top_d32lp``, 174.62 mW, all own checks pass
   * - `top-d32lp-5 <d32lp.rst>`_
     - as top-d32lp-4 with the derivative's pins (M6 pins moved by whole tracks after a first build left 5 off-grid violations), sign-off checks slack, clocks, electrical, power and IR
     - +15.7 (func SS)
     - 0
     - +10.0 (func FF)
     - 0 after detailed route
     - not run
     - 3,661.5 own
     - every check run passed; 174.82 mW
   * - `top-d32lp-6 <d32lp.rst>`_
     - as top-d32lp-5 with the bank select's chain kept free and a second repair round in both modes, whole sign-off with the record option
     - +26.1 (func SS)
     - 0
     - +6.0 (shift FF)
     - 0 after detailed route
     - 0 (sampled windows)
     - 3,619.4 own (31,241 cells)
     - SIGNOFF PASS ``cpb_top_d32lp`` with the outline goal, 174.71 mW, all own checks pass, pins as the derivative's

   * - `port-11-1 <fix.rst>`_
     - ``cpb_port`` laid out again from the paired-freeing sources, whole sign-off with the record option
     - +101.8 (func SS)
     - 0
     - +8.1 (shift FF)
     - 0 after detailed route
     - 0 (sampled windows)
     - 3,483.6 (23,802 cells)
     - SIGNOFF PASS ``cpb_port``
   * - `top-11-1 to top-11-5 <fix.rst>`_
     - ``cpb_top`` of 1.1 laid out afresh from the patched sources, with the repair settings of run fix
     - -21.8 to +18.2 (flow)
     - 
     - +18.1 (flow)
     - 0
     - 
     - 
     - die inputs' setup against their scan-shift hold pads; top-11-2 and top-11-5 SIGNOFF PASS at +3.3 and +21.1 ps, top-11-5 with hold cells at 17.76%
   * - `top-11-6 <fix.rst>`_
     - first shift round without the die inputs, second with SLVT pads, pass-through outputs held 45 ps further, whole sign-off with the record option
     - +51.5 (func SS)
     - 0
     - +14.7 (FF)
     - 0 after detailed route
     - 0 (sampled windows)
     - 3,058.1 own (25,971 cells)
     - SIGNOFF PASS ``cpb_top``; own checks miss flat shift hold (-38.6 ps) and hold cells (13.25%)
   * - `port-1250-3 <fix.rst>`_
     - ``cpb_port_1250`` laid out again, whole sign-off with the record option
     - +38.5 (func SS)
     - 0
     - +8.5 (FF)
     - 0 after detailed route
     - 0 (sampled windows)
     - (24,160 cells)
     - SIGNOFF PASS ``cpb_port_1250``
   * - `top-1250-5 to top-1250-9 <fix.rst>`_
     - ``cpb_top_1250`` with the repair settings of run fix in turn, top-1250-9 with those of top-11-6
     - -123.6 to -51.2 (flow)
     - -6,230.9 (top-1250-9, flow)
     - +18.1 (flow)
     - 0
     - 
     - 
     - die inputs miss setup; SIGNOFF OPEN ``cpb_top_1250`` with setup -61.2 ps (func SS) listed; hold cells 15.61%
   * - `port-d32-3 <fix.rst>`_
     - ``cpb_port_d32`` laid out again, whole sign-off with the record option
     - +80.7 (func SS)
     - 0
     - +8.3 (FF)
     - 0 after detailed route
     - 0 (sampled windows)
     - (25,430 cells)
     - SIGNOFF OPEN ``cpb_port_d32``: die_errors stops at 12 cycles of ack to credit
   * - `top-d32-4 <fix.rst>`_
     - ``cpb_top_d32`` laid out again with the derivative's settings, whole sign-off with the record option after port-d32-3
     - +80.8 (func SS)
     - 0
     - +9.1 (FF)
     - 0 after detailed route
     - 0 (sampled windows)
     - (32,870 cells)
     - SIGNOFF OPEN ``cpb_top_d32``; macro lead 36.3 ps against 40 ps
   * - `top-d32-5 <fix.rst>`_
     - as top-d32-4 with a macro lead of 50 ps at the tree
     - +12.3 (flow)
     - 0
     - +6.6 (flow)
     - 0
     - 
     - 
     - not kept
   * - `port-d32lp-8 <fix.rst>`_
     - ``cpb_port_d32lp`` laid out again, whole sign-off with the record option
     - +73.7 (func SS)
     - 0
     - +9.5 (FF)
     - 0 after detailed route
     - 0 (sampled windows)
     - (23,250 cells)
     - SIGNOFF OPEN ``cpb_port_d32lp``, 6.21 mW
   * - `top-d32lp-7 <fix.rst>`_
     - ``cpb_top_d32lp`` laid out again, whole sign-off with the record option
     - +55.7 (func SS)
     - 0
     - +12.0 (FF)
     - 0 after detailed route
     - 0 (sampled windows)
     - (31,440 cells)
     - SIGNOFF OPEN ``cpb_top_d32lp``, 173.5 mW, every own check passes

   * - `port-11-2 <pins.rst>`_
     - ``cpb_port`` laid out again with the pins of release 1.1 (``flow/cpb_port/release_pins.def``)
     - +107.7 (func SS)
     - 0
     - +6.5 (FF)
     - 0 after detailed route
     - 0 (sampled windows)
     - 3,467.3 (23,639 cells)
     - SIGNOFF PASS ``cpb_port`` in the clean-clone run of record pins
   * - `top-11-7, top-11-8 <pins.rst>`_
     - ``cpb_top`` with the pins of release 1.1, with run fix's repair and with 1.0's (one round a mode), timing group only
     - +70.3 (func SS)
     - 0
     - +15.5 (FF)
     - 0 after detailed route
     - 
     - 2,796.7 own (23,293 cells, top-11-8)
     - hold cells 5.70% and 5.77%, flat timing passes; slew of ``scan_mode``'s net 0.3258 ns against 0.32 at sign-off
   * - `top-11-9 <pins.rst>`_
     - top-11-8 repaired again with the test controls' slew misses found with their case analysis lifted
     - +71.7 (func SS)
     - 0
     - +15.5 (FF)
     - 0 after detailed route
     - 0 (sampled windows)
     - 2,796.9 own (23,293 cells)
     - SIGNOFF PASS ``cpb_top`` in the clean-clone run; every own check passes
   * - `port-1250-4 <pins.rst>`_
     - ``cpb_port_1250`` laid out again with the pins of release 1.1
     - +28.3 (func SS)
     - 0
     - +8.3 (FF)
     - 0 after detailed route
     - 
     - 3,506.6 (24,137 cells)
     - SIGNOFF PASS ``cpb_port_1250`` in the clean-clone run
   * - `top-1250-10, top-1250-11 <pins.rst>`_
     - ``cpb_top_1250`` with the pins of release 1.1, with run fix's repair and with the grade's release repair (two rounds a mode)
     - +6.7 and +17.9 (func SS)
     - 0
     - +12.6 (FF)
     - 0 after detailed route
     - 
     - 2,835.5 own (23,849 cells, top-1250-11)
     - hold cells 7.13% and 7.38%; top-1250-11 kept, SIGNOFF PASS ``cpb_top_1250`` in the clean-clone run, every own check passes
   * - `port-d32-4 <pins.rst>`_
     - ``cpb_port_d32`` laid out again with the pins of release 1.3 (``flow/d32/port_pins.def``)
     - +71.8 (func SS)
     - 0
     - +7.6 (FF)
     - 0 after detailed route
     - 
     - 3,730.0 (25,629 cells)
     - SIGNOFF OPEN ``cpb_port_d32`` in the clean-clone run, only the listed die_errors items
   * - `top-d32-6 <pins.rst>`_
     - ``cpb_top_d32`` with the pins of release 1.3 (``flow/d32/top_pins.def``)
     - +108.0 (func SS)
     - 0
     - +6.2 (FF)
     - 0 after detailed route
     - 
     - 3,564.8 own (30,862 cells)
     - macro lead 60.4 ps, hold cells 5.96%; SIGNOFF OPEN ``cpb_top_d32`` in the clean-clone run, only the listed items, every own check passes

``runs/signoff.csv`` is written by the sign-off command's record option. The rows of the eight configurations come from runs of the bench, size, placement, routing, power, slack, constrained and exceptions checks with that option on the layouts of record pins (port-11-2, top-11-9, port-1250-4, top-1250-11, port-d32-4, top-d32-6, port-d32lp-8 and top-d32lp-7, built on a clean clone), except the four tops' power rows, which are those of the whole runs of run fix (record pins says why), and the rows of ``cpb_top-eco1``, from eco1-top-4, which is no longer built. The pictures in ``runs/`` are the flow's routed pictures of those layouts, scaled to 480 and 240 pixels. The bench figures of ``cpb_top-eco1`` were renewed by a run of the bench group alone with the record option after the testbench patch gained the fetch figures.
