route-top-2: hold margin of the top's ECO, and the whole sign-off that passes
===========================================================================

Run 3 of route-top-1 left the top with +3.3 ps of fast-corner hold at sign-off, on the write-data inputs of the macros, although its ECO had repaired hold to a margin of 10 ps. The ECO session extracts both corners together and reads these inputs about 7 ps more optimistically than sign-off, which extracts and times each corner in a session of its own. The project's flat timing found +0.3 ps of fast-corner hold on CK_ROOT (from ``scan_in[32]`` to the first flop of top chain 32) and +1.9 ps in scan shift.

The ECO's hold margin was raised from 10 to 18 ps, and nothing else changed. The two ECO rounds (functional, then shift) added 892 hold cells instead of 339. One of them, a delay cell of 81 ps, landed on the path from the functional reset register to the configuration copy (``u_clock_ctrl.func_rst_q`` to ``u_cfg_cdc.cfg_q[45]``), which is now the worst setup path at +48.5 ps instead of +80.9 ps.

A trial with the macros' lead on the partitions' CK_D2 flops set to 60 ps instead of 70 ps built the same clock tree, because the delay cells come in steps of about 24 ps and 16 ps and the lead lands on 66 to 67 ps either way, so that change was dropped.

.. list-table:: Whole sign-off of cpb_top, before and after
   :header-rows: 1

   * - figure
     - route-top-1, run 3
     - route-top-2
   * - setup, func SS
     - +80.9 ps
     - +48.5 ps
   * - hold, func FF
     - +3.3 ps
     - +11.1 ps
   * - hold, shift FF
     - +8.2 ps
     - +14.9 ps
   * - flat hold, func FF (own check)
     - +0.3 ps (CK_ROOT), +3.5 ps (CK_D2)
     - +7.1 ps (CK_ROOT), +11.4 ps (CK_D2)
   * - flat hold, shift FF (own check)
     - +1.9 ps
     - +1.9 ps
   * - hold cells of the top
     - 3.04% of cell area
     - 4.72% (1,795 of 21,846 cells)
   * - cell area of the top
     - 2,679.2 um2
     - 2,713.8 um2
   * - IR drop, VDD and VSS
     - 1.53%, 1.60%
     - 1.53%, 1.60%
   * - verdict
     - open on structure and record
     - SIGNOFF PASS, 29 checks passed

The whole run was made with the record option, after the allowances for the constant ``ahb_hreadyout`` and ``ahb_hresp`` and the 31 unread AHB input bits had been added to the configuration::

    PASS  slack        42 of 42 items passed, 100 s
    PASS  clocks       13 of 13 items passed, 358 s
    PASS  ir           2 of 2 items passed, 464 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS cpb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Clock skew is 45 ps, port skew 12 ps on CK_ROOT and 25 ps on TCK, clock-pin slew 39.4 ps, and power 138.9 mW in the workload, 132.2 mW of it in the macros at their 3 mW each with the partitions' own 8.5 mW. The clock tree is that of route-top-1, so the clock figures of the own checks are unchanged: trunk 120.7 to 152.7 ps against 155, flat CK_D2 skew 96.0 ps against 100, worst cross-ratio skew 98.2 ps across the levels. The trunk is balanced on global-route estimates, which put the long branches to the far partitions up to 20 ps slower than extraction does, so after routing the nearest partition, ``u_port0``, is clocked latest. That spread of 32 ps sets both the trunk figure and most of the CK_D2 skew above the lead. Run route-top-3 corrects it.
