d32: the 32-flit derivative through its first full pass
=======================================================

The derivative (doc/specification.rst, Derivative with 32-flit buffers) was built with the stage scripts of release 1.1, the derivative's constraints and the settings of ``flow/d32/d32.mk``, ``make d32-backend THREADS=8``, in ``build/cpb_port_d32`` and ``build/cpb_top_d32``. The runs that decided something are recorded here, the failed ones too.

synth-d32-1
-----------

Synthesis of the patched RTL gave 19,900 cells, 4,440 registers and 2,947.1 um2 for ``cpb_port_d32`` (18,284, 4,163 and 2,736.8 um2 for ``cpb_port``), with 7 ps of setup left on its own estimate of the layout, and 11,007 cells and 10,309.0 um2 for ``cpb_top_d32``, of which 8,988.7 um2 are the 32 macros (8,514 cells and 1,134 um2 of own logic in 1.1). Both lie well under the plan's estimates of about 24,000 and 18,000 cells, because the state that doubles with the depth is a small part of the partition, and the top's growth is its 1,024 read-mux gates. The refinement of the RTL patch made during this pass (a31b594) synthesized to the same netlists byte for byte.

port-d32-1
----------

The first partition, 64.26 x 108 um, placed at 54.6% and routed at 56.4% (3,707 um2 of cells and taps), with +89.5 ps of setup and +5.7 ps of hold on the flow's extraction, 219 overflowed tracks after global route (none on an edge short of tracks) and no DRC violation. It sets the outline: at the same width, 381 rows come nearest 58%.

port-d32-2
----------

At 64.26 x 105.03 um the partition routed at 58.4% with +73.3 ps of setup and +9.2 ps of hold on the flow's extraction and no DRC violation. Its sign-off, run before the derivative's testbench existed, passed every layout, timing and equivalence check::

    PASS  slack        30 of 30 items passed
    PASS  equiv        5 of 5 items passed
    PASS  lvs          7 of 7 items passed
    figures: synth_cells=19900 die_area_um2=6749.2 core_area_um2=6388.2 cell_area_um2=3695.7 ... setup_slack_ns=0.076896 hold_slack_ns=0.007671
    SIGNOFF FAIL cpb_port_d32 (not signed off): 20 passed; failed: bench, coverage, mutants, gatesim, power, ir, record

The failed checks all needed the derivative's bench, which did not yet exist (the 1.1 bench does not compile against ``cpb_top_d32``), and ``record`` a row in ``runs/signoff.csv``.

top-d32-0
---------

A placement of the top on views written from the placed partition showed the read mux in the wrong place. The top's floorplan fences every unnamed cell into the west column, and the bank decode and read-mux gates carry no hierarchical names after synthesis, so 1,052 of them went to the west column and each macro's read data was buffered across the die to reach them. The floorplan now leaves every gate on a macro's signal pins, and the bank-select registers with their data gates, unfenced when the buffers have two banks. At the next placement the AO32 mux gates stood in the pin channels and the bus channel.

top-d32-1
---------

The first whole top met timing on the flow's extraction (+40.6 ps of setup, +17.1 ps of hold) with hold cells at 6.49% of the top's cell area and 3.68% of the partition's. The macro lead was short: 35.6 ps at the tree and 44.8 ps once extracted (flow's clock report), and -9.6 ps and -1.6 ps at the fast corner, against 47.8 and 61.8 ps for 1.1. Three changes of the macro trunk were judged at the tree on a scratch build:

.. list-table:: Macro lead at the tree, slow corner (flow's estimate)
   :header-rows: 1

   * - macro trunk
     - lead
     - note
   * - as in 1.1 (top-d32-1)
     - 35.6 ps
     - groups from 248 to 315 ps before balancing, balanced up to 335 ps
   * - leaves of bank 0 in a strip between the rows
     - 34.3 ps
     - no gain: the leaf wire down the pin channel was not the cause, so the change was dropped
   * - a further stop over each port's macros
     - 24.7 ps
     - the extra stage made the far ends later; dropped
   * - the first round's latest group held as the target
     - 57.1 ps
     - kept, for the macro trunk alone: applied to every trunk it also spread the partitions' trunk over 20 ps

The balancing pads each group towards the latest so far and reroutes the padded nets after each round, and on 32 groups the latest crept about 20 ps over four rounds. ``CTS_BALANCE_FIRST_LATEST`` holds the macro trunk's target at the first round's latest, set by the derivative only.

top-d32-2
---------

With the target held the lead was 57.1 ps at the tree, 59.7 ps after global route and 67.4 ps once extracted (12.3 ps at the fast corner), and the repair inserted 433 hold buffers in its two rounds against 685 in top-d32-1. The flow's extraction gives +52.6 ps of setup and +18.1 ps of hold. Global route's first routes overflowed 88,344 tracks (40,911 on the 1.1 top), its iterations left one, and detailed routing ended with no violation.

top-d32-3
---------

The lead of top-d32-2 put the top's own CK_D2 skew at 84.6 ps against 80 ps, because the bank-select registers are clocked with the partitions' CK_D2 registers and the macros lead them by the whole lead (own check on top-d32-2). The same checks read the flat shift hold of ``lt_out[118]`` at -1.6 ps, while the top's own session gave it +40.7 ps: the flat session refers the pass-through outputs to the mean TCK arrival at the registers of both levels, about 50 ps later. The lead was set to 40 ps at the tree (``CTS_MACRO_LEAD``), and the top's shift repair holds ``lt_out`` 45 ps beyond its own reference (``ECO_SHIFT_SDC``). The lead came out at 38.0 ps at the tree and 47.1 ps on the flow's extraction, and the repair inserted 579 hold buffers. Every own check that needs no testbench then passed:

.. list-table:: Own checks of top-d32-2 and top-d32-3 that moved
   :header-rows: 1

   * - figure
     - limit
     - top-d32-2
     - top-d32-3
   * - top's CK_D2 skew
     - 80 ps
     - 84.6 ps
     - 67.5 ps
   * - flat CK_D2 skew
     - 100 ps
     - 97.9 ps
     - 75.3 ps
   * - flat macro lead
     - 40 to 80 ps
     - 70.2 ps
     - 47.5 ps
   * - flat shift hold, FF
     - at least 0
     - -1.6 ps (``lt_out[118]``)
     - +9.6 ps
   * - flat functional setup, CK_ROOT
     - at least 0
     - +76.9 ps
     - +61.0 ps (``die3_retry_seq[5]``)

Sign-off of the top, run before the bench's last cases, passed every check but the static drop and the two that follow from others (``levels`` needs the partition's PASS, and ``record`` a row)::

    PASS  bench        17 of 17 items passed
    PASS  goals        4 of 4 items passed
    FAIL  ir           1 of 2 items passed
            fail drop/VSS: 2.5967 % (at most 2.25), 18.2 mV at u_buffer3.g_bank[1].u_sram3.u_macro (312.364, 172.08)

VDD dropped 2.08%. The worst point lies at the east end of bank 1's row, 42 um beyond the last bump column, since the bump map of 1.1 starts half a pitch from the die's south-west corner and the derivative's die is 322.6 um wide. Centred on the die, still 43.2 um apart, the bumps gave 1.87% on VDD and 1.82% on VSS (``--only power,ir`` on the same layout). The derivative's supply sources are now those of the centred map (``BUMP_MAP_CENTRED``).

Sign-off
--------

Both levels were signed off with the record option on the final layouts, port-d32-2 and top-d32-3, after the derivative's testbench was complete (``runs/signoff-port-d32.txt``, ``runs/signoff-top-d32.txt``)::

    SIGNOFF PASS cpb_port_d32: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
    PASS  ir           2 of 2 items passed
    PASS  goals        4 of 4 items passed
    PASS  levels       1 of 1 items passed
    SIGNOFF PASS cpb_top_d32: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The goals are the locked throughput, ack-to-credit and the two 220 ns goals: ``rt220_flit_cycles`` and ``rt220_single_vc_flit_cycles`` both read 16.00. The mutants of both levels were all caught in the default draw (30 of 30 and 20 of 20 in control logic each). At the top the design's own runs catch all of them, and in the partition they catch 27 of 30, the other three needing the extra bench ``counter_wrap`` as in release 1.1. Coverage reached 99.7% of lines and 99.3% of branches at the top. The DRC deck checked its draw of windows, 36 of the partition's 77 and 132 of the top's 660, and found no violation. Every own check passed on the two layouts (``make own-checks-d32``), the flat timing of both levels in both modes at SS and FF, the written constraints of each level, mode and corner, the scan shift through all 36 chains and the summed drop among them.

Release 1.1 against the derivative
----------------------------------

The 1.1 figures are those of route-port-3 and eco1-top-4 (run release-1.1 and record grade-1250), the derivative's those of port-d32-2 and top-d32-3. Setup is at SS and hold at FF, from the sign-off command unless an own check is named. Figures through the macros rest on their typical-only view.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - release 1.1
     - derivative
   * - cells synthesized: partition, top's own
     - about 22,000, about 16,000 (derivative about 24,000 and 18,000)
     - 18,284, 8,494
     - 19,900, 10,971
   * - cells routed: partition, top, die (own check)
     - none
     - 23,497, 23,894, 117,882
     - 25,363, 31,147, 132,599
   * - cell area: partition, top's own
     - none
     - 3,446.4 um2, 2,896.7 um2
     - 3,695.7 um2, 3,599.9 um2
   * - partition outline, die
     - 58% routed; about 1.6:1
     - 54 x 118.26 um, 281.232 x 177.66 um (1.58:1)
     - 64.26 x 105.03 um, 322.596 x 199.26 um (1.62:1)
   * - partition utilization, routed
     - 58%
     - 57.9%
     - 58.4% (56.3% placed)
   * - top channels: between partitions, between macro groups, between pairs, below the macros
     - at most 12 um
     - 11.664, 11.816 um, pairs abutting, 9.18 um
     - 11.772, 11.768, 10.808, 9.45 um
   * - partition setup, hold
     - at least 0
     - +105.1 ps, +9.2 ps
     - +76.9 ps, +7.7 ps
   * - top setup, hold
     - at least 0
     - +42.2 ps, +10.3 ps
     - +88.6 ps, +12.1 ps
   * - flat timing: worst setup, hold func and shift (own check)
     - at least 0
     - +35.6 ps (HCLK); +9.7 ps, +7.8 ps
     - +61.0 ps (CK_ROOT, ``die3_retry_seq[5]``); +9.6 ps, +9.6 ps
   * - insertion from the die pin, flat (own check)
     - 595 ps, 714 ps
     - 393.5, 398.7, 404.0 ps
     - 399.5, 403.1, 405.5 ps
   * - trunk to the partition pins (own check)
     - 155 ps (derivative 165 ps)
     - 126.1 to 140.0 ps
     - 125.3 to 141.3 ps
   * - skew within a level: partition, top (own check)
     - 80 ps
     - 8.2 ps, 32.4 ps
     - 9.2 ps, 67.5 ps (CK_D2, the macros against the bank selects)
   * - skew across the hierarchy: CK_ROOT, CK_D2, CK_D4, HCLK (own check)
     - 100 ps
     - 36.9, 89.1, 21.5, 7.0 ps
     - 49.6, 75.3, 22.4, 9.7 ps
   * - cross-ratio pairs within, across (own check)
     - 80 ps, 100 ps
     - 17.1 ps, 92.5 ps
     - 14.7 ps, 72.1 ps
   * - macro lead on the partitions' CK_D2 flops; bank-select lead (own check)
     - 40 to 80 ps; under 40 ps
     - 65.4 ps; none
     - 47.5 ps; 4.0 ps
   * - hold cells: partition, top
     - under 10% of cell area
     - 3.73%, 6.42%
     - 3.68%, 6.09%
   * - SLVT share: partition, top, die
     - at most 32%
     - 0.26%, 0.90%, 0.39%
     - 0.27%, 7.13%, 1.88%
   * - static IR drop, VDD and VSS: partition, top, summed
     - 3% (1.1: 1% and 2%; derivative: 0.75% and 2.25%)
     - 0.25%; 1.66%; 1.84% and 1.90%
     - 0.25% and 0.24%; 1.87% and 1.82%; 2.12% and 2.06%
   * - workload power: partition, top with its partitions and macros
     - none
     - 8.53 mW, 138.9 mW
     - 8.53 mW, 239.9 mW
   * - throughput, ack to credit
     - 16 cycles a flit, 11 cycles
     - 16.00, 3
     - 16.00, 3
   * - far round trip at full rate: all channels, one channel
     - about 220 ns (248 cycles)
     - 204 cycles (181.3 ns), 156 cycles; not met
     - 460 cycles (408.8 ns), 412 cycles (366.2 ns); 16.00 at 248 cycles for both

The top's SLVT share rose from 0.90% to 7.13%, well within its limit; where those cells sit was not analysed. Power is the sign-off command's workload run without glitches, with each macro at the 3 mW of the specification, and the top's figure holds its four partitions at their own run's figure.

.. list-table:: Worst functional path of each interface group of the top (make report-interface-paths), slack in ps
   :header-rows: 1

   * - group
     - 1.1 setup
     - derivative setup
     - 1.1 hold
     - derivative hold
   * - die inputs
     - +131.4
     - +124.6
     - +66.6
     - +57.5
   * - die outputs
     - +71.9
     - +35.1
     - +64.6
     - +84.4
   * - PCS and far inputs
     - +1035.3
     - +1307.2
     - +68.9
     - +48.0
   * - PCS outputs
     - +1446.0
     - +1468.1
     - +24.2
     - +24.1
   * - macro write
     - +356.7
     - +129.6
     - +17.4
     - +14.7
   * - macro read data
     - +427.2
     - +235.4
     - +184.6
     - +211.1
   * - macro read address
     - +402.0
     - +146.6
     - +23.1
     - +14.9
   * - bank select
     - none
     - +159.3
     - none
     - +27.4
   * - configuration
     - +132.4
     - +139.9
     - +86.6
     - +81.1
   * - status
     - +177.9
     - +146.6
     - +18.9
     - +13.2
   * - pass-through in
     - +94.4
     - +130.0
     - +44.7
     - +23.2
   * - pass-through out
     - +99.3
     - +114.2
     - +45.6
     - +63.5
   * - scan, functional mode
     - +44.5
     - +102.1
     - +17.3
     - +16.7

The die groups measured flat, on which their margins rest, are in doc/own_checks.rst (Reference registers of the port budgets): die inputs +86.7 and +42.9 ps, die outputs +61.0 and +88.7 ps, pass-through in +110.5 and +18.1 ps and out +93.9 and +44.0 ps.

CI
--

``make test`` now also runs, for the derivative, lock, design, bench, coverage and mutants of ``cpb_top_d32``, lock, design, bench and mutants of ``cpb_port_d32``, both syntheses, the partition through placement with its floorplan check, and the early sign-off of the placed partition and the synthesized top. It passed on a clean clone of commit e246663 with an empty home folder in 1,346 s, against about 950 s before the derivative.

Releases 1.0 to 1.2
-------------------

The stage scripts that the derivative changed were checked against the releases on a clean clone of commit 3fbda79 with an empty build folder: ``make port-backend``, then ``make top-backend eco1-backend grade-backend``, at ``THREADS=8`` (767 s in all). Every file compared came out byte for byte as in the build of run release-1.2: the GDS, netlist, parasitics, LEF and the three Liberty views of the 1.1 partition and of the grade's partition and top, the written constraints of the 1.1 partition and top and the grade's twelve per-corner files, the 1.0 top's GDS, and the 1.1 top's GDS, netlist, parasitics, LEF and Liberty views. The sign-off command and the own checks were not run again on them.

Not run or not closed
---------------------

* The DRC deck checked one draw of windows on each level; no further seeds were drawn on the derivative.
* The placed partition was proved equal to the derivative's RTL by ``make d32-equivalence`` (with ``scan_en`` held low), and the sign-off command's ``equiv`` check passed at both levels. CI does not run that proof for the derivative.
* ``make handoff-d32`` was not run, because the derivative is not a release.
* Figures through the macros are estimates, and their cells in the GDS are empty, as in 1.1.

Three of these were closed after this record: seeds 1 to 4 of the DRC deck were drawn on both levels (run drc-windows, 72 of 77 and 317 of 660 windows checked at least once), CI runs ``make d32-equivalence`` in its derivative lane (README, Building and testing), and the derivative became release 1.3, whose run rebuilt it from a clean clone with every figure above unchanged and gathered its hand-off set (run release-1.3).
