route-top-1: first routed top and its whole sign-off
====================================================

The top was built with the routed partition's views: a balanced CK_ROOT trunk from the west pin to the four partition pins and the top's own registers, the macro clock gate's tree, routing on M1 to M7 over partitions that block M1 to M5, an ECO, fill and a GDS merged with the partition's GDS. The macros have no layout and stand as their LEF pins.

The whole sign-off of cpb_top judged timing, layout, decks, the bench, gate-level simulation, coverage and mutants. Setup slack is +60.0 ps and hold +4.1 ps over both modes and all corners, clock skew 25 ps, 0 router violations, DRC and LVS clean, 21,901 placed cells of the top's own and 80,479 cells over both levels. Power in the workload is 138.8 mW, each partition counting with its own 8.499 mW, and figures that touch the macros are estimates from their typical-only view.

Every failing line of that run was a pending row left from before layout, except four items that stay open in signoff/pending: the static drop on VDD of 2.28% against the top's 2% share (16 mV at the macros of port 2), two constant AHB outputs and 24 unread AHB input bits that need an allowance with their reason, scan chain ends on HCLK registers that the crossing search finds in functional mode, and the record of the top's figures. The project's flat timing, clock-tree, cross-ratio and summed-IR checks were not run on this layout.

    SIGNOFF FAIL cpb_top (not signed off): 7 passed; failed: gatesim, equiv, rtl, ... levels (each on a stale pending row); open: structure, crossings, ir, record
    fail drop/VDD: 2.2807 % (at most 2), 16 mV at u_buffer2.u_sram2.u_macro (193.292, 153.024)
