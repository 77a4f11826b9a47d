route-top-3: trunks balanced on the capacitance that extraction gives
======================================================================

In route-top-2 the CK_ROOT trunk reached the partition pins between 120.7 ps (``u_port3``, the farthest) and 152.7 ps (``u_port0``, the nearest), against 155 ps, and that spread put the flat CK_D2 skew at 96.0 ps and the worst cross-ratio skew at 98.2 ps, against 100. The trunk is balanced on global routes in the clock-tree stage. The same pins, read in one session from the global routes and from the extracted layout of route-top-2, show where the estimate goes wrong:

.. list-table:: Arrival at the partition pins, slow corner, ps
   :header-rows: 1

   * - parasitics
     - ``u_port0``
     - ``u_port1``
     - ``u_port2``
     - ``u_port3``
   * - extracted
     - 142.6
     - 129.6
     - 122.9
     - 112.4
   * - global routes, platform's layer values
     - 154.0
     - 149.0
     - 150.2
     - 142.3
   * - global routes, resistance of M6 and M7 halved
     - 154.3
     - 144.7
     - 141.9
     - 129.5
   * - global routes, capacitance of M6 and M7 halved
     - 143.7
     - 130.3
     - 124.8
     - 113.5

The platform's layer values are correlated to dense signal routing. The trunks run alone on M6 and M7, where extraction gives them about half that capacitance, and with it the estimate matches extraction within 2 ps. The far branches were therefore balanced as if they were 20 to 30 ps slower than they are.

Three builds followed, judged on the clock report of the final layout (slow corner):

.. list-table::
   :header-rows: 1

   * - build
     - trunk, ps
     - top's CK_ROOT registers against the partitions'
     - macro lead
   * - every clock balanced with half the M6 and M7 capacitance
     - 112.6 to 123.5
     - 17 ps late
     - 49.0 ps (8.6 ps at FF)
   * - trunks and the partitions' arrival with half, macro trunk and tap with the platform's values
     - 113.1 to 124.0
     - 32 ps early
     - 82.8 ps, over the 80 ps bound
   * - trunks with half, everything after them with the platform's values
     - 113.9 to 124.4
     - 19 ps early (2 ps late at FF)
     - 59.2 ps (15.4 ps at FF)

The macro trunk and the top's own tree run among the signals, and there the platform's values come nearer extraction: they put the partitions, the macros and the top's registers 13 to 21 ps late alike, so that the lead and the tap delay, which are differences, come out right when all three are measured with them. The third build was kept.

.. list-table:: Own checks and sign-off, before and after
   :header-rows: 1

   * - figure
     - route-top-2
     - route-top-3
   * - trunk to the partition pins (limit 155 ps)
     - 120.7 to 152.7 ps
     - 122.4 to 132.9 ps
   * - flat skew CK_ROOT, CK_D2, CK_D4 (limit 100 ps)
     - 40.6, 96.0, 38.0 ps
     - 30.7, 75.9, 16.4 ps
   * - worst cross-ratio skew across the levels (limit 100 ps)
     - 98.2 ps
     - 79.5 ps
   * - flat insertion CK_ROOT, CK_D2, CK_D4 from the die pin
     - 407.2, 411.9, 417.8 ps
     - 387.4, 392.1, 398.0 ps
   * - macro lead on the partitions' CK_D2 flops (40 to 80 ps)
     - 65.6 ps
     - 58.0 ps
   * - flat hold at FF, func CK_ROOT and shift TCK
     - +7.1, +1.9 ps
     - +13.1, +6.8 ps
   * - sign-off setup, hold
     - +48.5, +11.1 ps
     - +41.5, +11.9 ps
   * - hold cells of the top (limit 10%)
     - 4.72%
     - 7.14% (2,779 of 22,785 cells)

The hold cells grew because the ECO of the shift mode found 1,005 ends under its margin instead of 256. Most are the partitions' far-acknowledgement inputs and the register block's data inputs, whose hold in scan shift changed with the rebalanced CK_ROOT and TCK trunks. They are data inputs that scan shift does not use, but sign-off times them, so they are repaired.

The whole sign-off of this layout, made with the record option, passes (``runs/signoff-top.txt``)::

    PASS  slack        42 of 42 items passed
    PASS  clocks       13 of 13 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS cpb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup is +41.5 ps at SS (from ``scan_in[34]`` to the scan input of ``u_cfg_cdc.cfg_hold_q[113]``, a one-period maximum delay), hold +11.9 ps at FF on a macro's write data and +17.5 ps in shift. Clock skew is 35 ps, port skew 20 ps, clock-pin slew 37.7 ps, IR drop 1.53% on VDD and 1.60% on VSS, 0 DRC and router violations, 139.0 mW in the workload. Every own check passes on it (``make own-checks``), the summed IR at 1.87% on VDD and 1.89% on VSS.
