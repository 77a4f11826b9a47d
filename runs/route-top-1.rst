route-top-1: first routed top and its whole sign-off
====================================================

The top was built with the routed partition's views: a balanced CK_ROOT trunk from the west pin to the four partition pins and the top's own registers, the macro clock gate's tree, routing on M1 to M7 over partitions that block M1 to M5, an ECO, fill and a GDS merged with the partition's GDS. The macros have no layout and stand as their LEF pins.

The whole sign-off of cpb_top judged timing, layout, decks, the bench, gate-level simulation, coverage and mutants. Setup slack is +60.0 ps and hold +4.1 ps over both modes and all corners, clock skew 25 ps, 0 router violations, DRC and LVS clean, 21,901 placed cells of the top's own and 80,479 cells over both levels. Power in the workload is 138.8 mW, each partition counting with its own 8.499 mW, and figures that touch the macros are estimates from their typical-only view.

Every failing line of that run was a pending row left from before layout, except four items that stay open in signoff/pending: the static drop on VDD of 2.28% against the top's 2% share (16 mV at the macros of port 2), two constant AHB outputs and 24 unread AHB input bits that need an allowance with their reason, scan chain ends on HCLK registers that the crossing search finds in functional mode, and the record of the top's figures. The project's flat timing, clock-tree, cross-ratio and summed-IR checks were not run on this layout.

    SIGNOFF FAIL cpb_top (not signed off): 7 passed; failed: gatesim, equiv, rtl, ... levels (each on a stale pending row); open: structure, crossings, ir, record
    fail drop/VDD: 2.2807 % (at most 2), 16 mV at u_buffer2.u_sram2.u_macro (193.292, 153.024)

Two further whole runs followed. For run 2 the M8 and M9 straps were widened to 2.0 um every 6.0 um and every top chain was made to end on a CK_ROOT register that is neither a synchronizer's first stage nor a divider: IR on VDD fell to 1.60% (11.2 mV) and the crossings check passed, but fast-corner hold missed by 1.2 ps on 43 macro write-data inputs. For run 3 the ECO's hold margin was raised from 5 to 10 ps.

.. list-table:: Whole runs of cpb_top
   :header-rows: 1

   * - run
     - setup, func SS
     - hold, func FF
     - IR on VDD
     - crossings
     - DRC, router
   * - 1
     - +60.0 ps
     - +4.1 ps
     - 2.28%
     - 4 failing items
     - 0, 0
   * - 2
     - +86.9 ps
     - -1.2 ps
     - 1.60%
     - pass
     - 0, 0
   * - 3
     - +80.9 ps
     - +3.3 ps
     - 1.60%
     - pass
     - 0, 0

Run 3 passes slack, clocks, routing, DRC, LVS, IR and levels. It stays open on ``structure`` (the constant ``ahb_hreadyout`` and ``ahb_hresp`` and 24 unread AHB input bits need allowances with their reason) and ``record``, and its verdict read FAIL only because the pending rows for crossings and IR had nothing left under them; those rows are now removed. Clock skew 45 ps, port skew 25 ps, clock-pin slew 39.4 ps, hold cells 3.0% of the top's cell area, 138.8 mW. The project's own checks were run on this layout: trunk 120.7 to 152.7 ps against 155, flat insertion 407 to 418 ps, flat skew CK_ROOT 40.6, CK_D2 96.0, CK_D4 38.0 ps against 100, macro CK_D2 lead 65.6 ps at SS (about 20 ps at FF), worst cross-ratio skew 98.2 ps across the levels, summed IR 1.87% on VDD. Several of these pass by only a few picoseconds, and flat fast-corner hold is +0.3 ps. The layout files of this run were not rebuilt after the last comment edit of the ECO script.
