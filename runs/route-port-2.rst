route-port-2: partition on gated dividers, whole sign-off
=========================================================

CK_D2 and CK_D4 are now CK_ROOT pulses passed by two ICG clock gates after the root test mux, with generated clocks of edges 1, 2, 5 and 1, 2, 9. The clock-tree script places the root mux, both gates and their enable logic beside the ck_root pin and holds them there, and the tree builder balances the gated branches against CK_ROOT. The delay chains of route-port-1 were removed. TCK takes the same mux and gates in shift mode, so one tree serves both modes.

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - route-port-1
     - route-port-2
   * - func setup, SS
     - +58.9 ps
     - +89.5 ps
   * - func hold, FF
     - +10.0 ps
     - +11.6 ps
   * - shift hold, FF
     - +4.9 ps
     - +8.5 ps
   * - insertion from ck_root, SS
     - 319 to 351 ps
     - 231 to 246 ps
   * - hold buffers
     - 5.9%
     - 4.0%
   * - SLVT share of cells
     - 1.2%
     - 0.18%
   * - gate-level simulation, mutants, power, IR
     - failed or not run
     - pass

All registers of the three domains lie within 15.3 ps of each other at SS and 11.3 ps at FF. Sign-off's figures: clock skew 15.3 ps, port skew 10.2 ps, worst clock-pin slew 37.7 ps (limit 60), power 8.499 mW at TT in the workload, static IR drop 0.34% on VDD and 0.29% on VSS against the partition's 1% share. Lines from the report::

    SIGNOFF OPEN cpb_port (not signed off): 26 passed; open: record
    figures: synth_cells=18284 cell_area_um2=3458.7 power_mw=8.4988 setup_slack_ns=0.089479 hold_slack_ns=0.008473

The only open item was ``record``, since ``runs/signoff.csv`` had no row for the partition. Global route left 311 tracks over the adjusted capacity on 252 edges, all with free tracks, and detailed routing was clean. The mutant check passed at 27 of 30 with three survivors in the upper halves of the 32-bit counters. The figures that involve the macros do not arise here, since the partition holds none. The project's flat timing, clock-tree and cross-ratio checks need the top's layout and were not run.

After the figures were recorded in ``runs/signoff.csv`` and the pending row removed, a second whole run on the same layout ended ``SIGNOFF PASS cpb_port: 27 passed``, with frozen, macros, antenna, rebuilt, levels, goals and faults not applicable. Its check lines are in ``runs/signoff-port.txt``.
