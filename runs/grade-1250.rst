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

The partition of port-1250-1 had its pins where the pin placer put them for the grade's netlist, and its abstract's pins differed from those of 1.1 (the count was not kept), so it could not take the place of that of 1.1. The tops of top-1250-1 to top-1250-3 likewise had 2,705 of their 3,640 signal pins elsewhere than the 1.1 top. Every signal pin of both levels is now taken from the floorplan of 1.1 (``flow/pin_map.tcl``), and the abstract's pins equal those of 1.1 shape for shape. Global route left 450 overflowed tracks and 231 after its repair, which detailed routing cleared. With those pins the partition met +38.1 ps of setup and +5.2 ps of hold (shift mode, FF), 57.8% utilized with 23,390 cells, and its whole sign-off passed again with the record option::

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

With the tree buffers out of the macro row, the whole sign-off passed with the record option (SIGNOFF PASS ``cpb_top_1250``, setup +13.6 ps, hold +14.4 ps, VSS drop 1.84%), and every own check passed. This top still had the pins that the pin placer chose, so it was built again as top-1250-4.

top-1250-4
----------

With the pins of 1.1 the shift mode's hold repair put HB1 cells on the die inputs, one of them at the start of the 90 um wire of ``die0_flit_data[72]`` to its partition pin, and the functional setup of that input fell to -43.5 ps::

    hold21017/Y (HB1xp67_ASAP7_75t_R)   fanout 1, 11.54 fF, slew 265.64 ps, delay 135.40 ps
    u_port0/die_flit_data[72] (cpb_port)                  -43.53 (VIOLATED)

The repair of each mode sees only its own constraints. The top now runs a second round of both modes for the grade (stages ``5_5_eco`` and ``5_6_eco``): the functional round rebuffered that wire, and the shift round then added one hold cell elsewhere. The whole sign-off passed with the record option::

    PASS  slack        42 of 42 items passed
    PASS  ir           2 of 2 items passed
    PASS  levels       1 of 1 items passed
    SIGNOFF PASS cpb_top_1250: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Every own check passed on the layouts of port-1250-2 and top-1250-4 (``make own-checks-1250``), the hand-off constraints of each mode and corner among them, which moved no slack against the source constraints read one corner a session.

Release 1.1 against the grade
-----------------------------

The 1.1 figures are those of route-port-3 and eco1-top-4, the grade's those of port-1250-2 and top-1250-4. Setup is at SS and hold at FF, from the sign-off command unless an own check is named.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - release 1.1 at 1.125 GHz
     - grade at 1.25 GHz
   * - partition setup, hold
     - at least 0
     - +105.1 ps, +9.2 ps
     - +38.1 ps, +5.2 ps
   * - top setup, hold
     - at least 0
     - +42.2 ps, +10.3 ps
     - +15.1 ps, +15.6 ps
   * - flat timing, worst setup (own check)
     - at least 0
     - +35.6 ps (HCLK)
     - +2.1 ps (CK_ROOT, a die input)
   * - flat timing, worst hold func and shift (own check)
     - at least 0
     - +9.7 ps, +7.8 ps
     - +6.9 ps, +4.2 ps
   * - throughput, ack to credit
     - 16 cycles a flit, 11 cycles
     - 16.00, 3
     - 16.00, 3
   * - full rate over a far round trip
     - about 220 ns
     - 181 ns (204 cycles), not met
     - 163 ns (204 cycles), not met
   * - rst_n release to die ready (fetch)
     - none
     - 46 to 52 CK_ROOT cycles
     - 50 to 56 CK_ROOT cycles (HCLK is 5 ns in both)
   * - insertion from the die pin, flat (own check)
     - 595 ps, 714 ps
     - 393.5, 398.7, 404.0 ps
     - 393.7, 401.4, 400.3 ps
   * - trunk to the partition pins (own check)
     - 155 ps
     - 126.1 to 140.0 ps
     - 125.5 to 141.2 ps
   * - skew within a level: partition, top
     - 80 ps
     - 8.2 ps, 32.4 ps
     - 10.9 ps, 29.5 ps
   * - skew across the hierarchy: CK_ROOT, CK_D2, CK_D4, HCLK
     - 100 ps
     - 36.9, 89.1, 21.5, 7.0 ps
     - 46.0, 88.8, 23.5, 8.3 ps
   * - cross-ratio pairs within, across (own check)
     - 80 ps, 100 ps
     - 17.1 ps, 92.5 ps
     - 17.3 ps, 84.7 ps
   * - macro lead on the partitions' CK_D2 flops
     - 40 to 80 ps
     - 65.4 ps
     - 71.7 ps
   * - hold cells: partition, top
     - under 10% of cell area
     - 3.73%, 6.42%
     - 3.24%, 7.20%
   * - SLVT share: partition, top, die
     - at most 32%
     - 0.26%, 0.90%, 0.39%
     - 1.56%, 3.00%, 1.85%
   * - partition utilization, routed
     - 58%
     - 57.9%
     - 57.8%
   * - static IR drop summed, VDD and VSS (own check)
     - 3%
     - 1.84%, 1.90%
     - 2.02%, 2.04%
   * - top's own IR drop, partition's
     - 2%, 1%
     - 1.66%, 0.25%
     - 1.75%, 0.33%
   * - cell area: partition, top's own
     - none
     - 3,446.4 um2, 2,896.7 um2
     - 3,442.0 um2, 2,872.6 um2
   * - cells: partition placed and routed, top routed
     - about 22,000 placed
     - 21,901 and 23,497, 23,894
     - 21,939 and 23,390, 23,675
   * - top's own cells synthesized, die cells placed and routed
     - about 16,000; about 104,000 placed
     - 8,494; 107,436 placed in 1.0 and 117,882 routed in 1.1
     - 8,521; 108,803 and 117,235
   * - partition outline, die
     - 6,400 um2, 50,500 um2
     - 6,386 um2, 49,964 um2
     - the same
   * - top channels: between partitions, between macro groups, below the macro row
     - at most 12 um
     - 11.664, 11.816, 9.18 um
     - the same
   * - workload power: partition, top with everything below it
     - none
     - 8.53 mW, 138.9 mW
     - 9.38 mW, 148.5 mW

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
     - +31.9
     - +66.6
     - +70.0
   * - die outputs
     - +71.9
     - +41.0
     - +64.6
     - +52.6
   * - PCS and far inputs
     - +1,035.3
     - +816.4
     - +68.9
     - +71.4
   * - PCS outputs
     - +1,446.0
     - +1,107.5
     - +24.2
     - +25.9
   * - macro write
     - +356.7
     - +288.8
     - +17.4
     - +17.1
   * - macro read data
     - +427.2
     - +351.8
     - +184.6
     - +177.8
   * - macro read address
     - +402.0
     - +298.0
     - +23.1
     - +33.6
   * - configuration
     - +132.4
     - +136.9
     - +86.6
     - +81.1
   * - status
     - +177.9
     - +85.1
     - +18.9
     - +17.7
   * - registers (HCLK)
     - +1,874.4
     - +1,989.2
     - +23.6
     - +21.9
   * - pass-through in
     - +94.4
     - +17.6
     - +44.7
     - +40.7
   * - pass-through stages
     - +281.6
     - +193.0
     - +86.3
     - +83.0
   * - pass-through out
     - +99.3
     - +84.5
     - +45.6
     - +48.9
   * - scan
     - +44.5
     - +59.0
     - +17.3
     - +16.7
   * - other CK_ROOT paths
     - +111.5
     - +51.1
     - +21.0
     - +19.9

The thinnest margins of the grade are the flat CK_ROOT setup (+2.1 ps, ``die3_flit_data[31]`` into ``u_port3``) and the flat hold in scan shift (+4.2 ps at ``lt_out[122]``), both own checks, the partition's hold (+5.2 ps) and the pass-through inputs (+17.6 ps), whose 420 ps budget takes over half the period. The own sessions that time port paths choose the register a budget counts from among a different set of registers than the sign-off command does, so their port figures can read up to about 50 ps apart from it (run grade-1250-retime).

What was not run: no gate-level simulation with delays, no capture-mode timing of scan, and the DRC deck ran on the command's draw of windows only (36 of the partition's 72, 105 of the top's 522).
