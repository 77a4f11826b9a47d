grade-1250: both levels built again at 1,250 MHz
================================================

The 1,250 MHz grade (doc/specification.rst, Speed grade 1,250 MHz) was built with the stage scripts of release 1.1 and the grade's constraints, ``make grade-backend THREADS=8``, in ``build/cpb_port_1250`` and ``build/cpb_top_1250``. Two partition builds and four top builds decided something: port-1250-1 and port-1250-2, top-1250-1 to top-1250-4.

port-1250-1
-----------

Synthesis at 0.8 ns gave 18,326 cells and 2,744.0 um2, against 18,284 cells and 2,736.8 um2 at 0.8888 ns, with 12 ps of setup left on its own estimate of the layout. Placement held 21,809 cells without taps (55.3% utilized). Global route left 178 overflowed tracks, which detailed routing cleared, with +29.4 ps of setup and +10.0 ps of hold on the flow's estimate. The routed partition holds 23,895 cells at 58.2% utilization, and its whole sign-off passed at the first try::

    PASS  slack        30 of 30 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS cpb_port_1250: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The worst setup path is +23.7 ps and the worst hold +7.2 ps (shift mode, FF), against +105.1 ps and +9.2 ps for 1.1.

port-1250-2
-----------

The partition of port-1250-1 had its pins where the pin placer put them for the grade's netlist, and its abstract's pins differed from those of 1.1 (the count was not kept), so it could not take the place of that of 1.1. The tops of top-1250-1 to top-1250-3 likewise had 2,705 of their 3,640 signal pins elsewhere than the 1.1 top. Every signal pin of both levels is now taken from the floorplan of 1.1 (``flow/pin_map.tcl``), and the abstract's pins equal those of 1.1 shape for shape. With those pins the partition met +38.1 ps of setup and +5.2 ps of hold (shift mode, FF), 57.8% utilized with 23,390 cells, and its whole sign-off passed again with the record option::

    SIGNOFF PASS cpb_port_1250: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

top-1250-1
----------

The first top, built on the grade partition's views with the 1.1 scripts unchanged, ended the flow at -55.4 ps of setup in functional mode. The four failing paths were those of run grade-1250-retime: ``scan_in`` into the HCLK register that heads each chain. The shift mode's repair had put two HB3 hold cells on each, so the crossing's bound of 800 ps could not hold them::

    240.00  618.77 v input external delay
     45.58  666.32 v rebuffer642/Y (BUFx2_ASAP7_75t_R)
     86.26  754.38 v hold20695/Y (HB3xp67_ASAP7_75t_R)
     82.33  836.78 v hold20696/Y (HB3xp67_ASAP7_75t_R)
            836.83   data arrival time
    800.00  800.00   max_delay
           -61.76   slack (VIOLATED)

The build was stopped there. Every top chain now starts on a CK_ROOT register as well as ending on one (``SCAN_FIRST_ROOT`` in ``flow/cpb_top/scan_stitch.tcl``, set by the grade only), so that ``scan_in`` meets a CK_ROOT register with the 535 ps that its budget leaves.

top-1250-2
----------

With the new chain heads the top closed timing, and its whole sign-off failed one item::

    FAIL  ir           1 of 2 items passed
            fail drop/VSS: 2.0917 % (at most 2), 14.6 mV at clkbuf_2_3__f_root_tap18194 (172.206, 149.04)

The sign-off's VSS map, taken in 20 um squares, read 14.64 mV in the square of that cell against 11.62 mV in the worst square of the 1.1 top, and only about 0.6 mV more than 1.1 elsewhere. The cell is a BUFx12f of the top's CK_ROOT tree that the tree builder had put in a pin channel of the macro row, where only the M1 and M2 rails feed the cells. No clock buffer of the 1.1 top stands in those channels. The grade's clock tree step now moves every tree buffer that lands in the macro row to the nearer edge of the row before the tree is balanced on routed wires (``CTS_CLEAR_MACRO_ROW`` in ``flow/cpb_top/cts.tcl``, set by the grade only). It moved 11 buffers in top-1250-3.

top-1250-3
----------

The whole sign-off passed, run with the record option::

    PASS  slack        42 of 42 items passed
    PASS  ir           2 of 2 items passed
    PASS  levels       1 of 1 items passed
    SIGNOFF PASS cpb_top_1250: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Every own check passed on the grade's layouts (``make own-checks-1250``), the hand-off constraints of each mode and corner among them, which moved no slack against the source constraints read one corner a session.

Release 1.1 against the grade
-----------------------------

The 1.1 figures are those of route-port-3 and eco1-top-4, the grade's those of port-1250-1 and top-1250-3. Setup is at SS and hold at FF, from the sign-off command unless an own check is named.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - release 1.1 at 1.125 GHz
     - grade at 1.25 GHz
   * - partition setup, hold
     - at least 0
     - +105.1 ps, +9.2 ps
     - +23.7 ps, +7.2 ps
   * - top setup, hold
     - at least 0
     - +42.2 ps, +10.3 ps
     - +13.6 ps, +14.4 ps
   * - flat timing, worst setup (own check)
     - at least 0
     - +35.6 ps (HCLK)
     - +9.5 ps (CK_ROOT)
   * - flat timing, worst hold func and shift (own check)
     - at least 0
     - +9.7 ps, +7.8 ps
     - +10.2 ps, +10.2 ps
   * - throughput, ack to credit
     - 16 cycles a flit, 11 cycles
     - 16.00, 3
     - 16.00, 3
   * - rst_n release to die ready (fetch)
     - none
     - 46 to 52 CK_ROOT cycles
     - 50 to 56 CK_ROOT cycles (HCLK is 5 ns in both)
   * - insertion from the die pin, flat (own check)
     - 595 ps, 714 ps
     - 393.5, 398.7, 404.0 ps
     - 398.8, 399.9, 404.0 ps
   * - trunk to the partition pins (own check)
     - 155 ps
     - 126.1 to 140.0 ps
     - 126.4 to 139.7 ps
   * - skew within a level: partition, top
     - 80 ps
     - 8.2 ps, 32.4 ps
     - 8.3 ps, 39.7 ps
   * - skew across the hierarchy: CK_ROOT, CK_D2, CK_D4, HCLK
     - 100 ps
     - 36.9, 89.1, 21.5, 7.0 ps
     - 39.7, 91.5, 20.9, 5.5 ps
   * - cross-ratio pairs within, across (own check)
     - 80 ps, 100 ps
     - 17.1 ps, 92.5 ps
     - 14.0 ps, 94.0 ps
   * - macro lead on the partitions' CK_D2 flops
     - 40 to 80 ps
     - 65.4 ps
     - 66.3 ps
   * - hold cells: partition, top
     - under 10% of cell area
     - 3.73%, 6.42%
     - 4.54%, 7.30%
   * - SLVT share: partition, top, die
     - at most 32%
     - 0.26%, 0.90%, 0.39%
     - 1.73%, 3.11%, 2.00%
   * - partition utilization, routed
     - 58%
     - 57.9%
     - 58.2%
   * - static IR drop summed, VDD and VSS (own check)
     - 3%
     - 1.84%, 1.90%
     - 1.95%, 2.14%
   * - top's own IR drop, partition's
     - 2%, 1%
     - 1.66%, 0.25%
     - 1.84%, 0.30%
   * - cell area: partition, top's own
     - none
     - 3,446.4 um2, 2,896.7 um2
     - 3,465.5 um2, 2,857.5 um2
   * - cells: partition placed and routed, top routed
     - about 22,000 placed
     - 21,901 and 23,497, 23,894
     - 21,809 and 23,895, 23,475
   * - workload power: partition, top with everything below it
     - none
     - 8.53 mW, 138.9 mW
     - 9.47 mW, 148.8 mW

The power figures come from the sign-off command's workload run of each configuration at its own clock (the grade's bench runs at ``+period_ns=0.8``), without glitches, with each macro at the 3 mW of the specification. They are estimates because of the macros. The top's figure holds the four partitions at their own figure.

.. list-table:: Worst functional path of each interface group of the top (make report-interface-paths), slack in ps, estimates where a macro is on the path
   :header-rows: 1

   * - group
     - 1.1 setup
     - grade setup
     - 1.1 hold
     - grade hold
   * - die inputs
     - +131.4
     - +52.3
     - +66.6
     - +60.4
   * - die outputs
     - +71.9
     - +46.9
     - +64.6
     - +52.2
   * - PCS and far inputs
     - +1,035.3
     - +853.0
     - +68.9
     - +63.7
   * - PCS outputs
     - +1,446.0
     - +1,123.6
     - +24.2
     - +20.4
   * - macro write
     - +356.7
     - +296.2
     - +17.4
     - +16.5
   * - macro read data
     - +427.2
     - +337.1
     - +184.6
     - +182.4
   * - macro read address
     - +402.0
     - +308.7
     - +23.1
     - +17.4
   * - configuration
     - +132.4
     - +102.2
     - +86.6
     - +92.6
   * - status
     - +177.9
     - +112.8
     - +18.9
     - +15.6
   * - registers (HCLK)
     - +1,874.4
     - +2,009.1
     - +23.6
     - +25.5
   * - pass-through in
     - +94.4
     - +16.5
     - +44.7
     - +43.8
   * - pass-through stages
     - +281.6
     - +282.8
     - +86.3
     - +81.6
   * - pass-through out
     - +99.3
     - +106.1
     - +45.6
     - +45.2
   * - scan
     - +44.5
     - +69.6
     - +17.3
     - +14.4
   * - other CK_ROOT paths
     - +111.5
     - +32.6
     - +21.0
     - +28.1

The thinnest margins of the grade are the pass-through inputs (+16.5 ps), whose 420 ps budget takes over half the period, and the flat CK_ROOT setup (+9.5 ps). The own sessions that time port paths choose the register a budget counts from among a different set of registers than the sign-off command does, so their port figures can read up to about 50 ps apart from it (run grade-1250-retime).

What was not run: no gate-level simulation with delays, no capture-mode timing of scan, and the DRC deck ran on the command's draw of windows only (36 of the partition's 72, 105 of the top's 522).
