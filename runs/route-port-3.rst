route-port-3: partition outline at 58% utilization
===================================================

The outline of route-port-2, 56 x 119.88 um, had been sized from synthesis with a fifth allowed for growth, and the routed partition came out 55.2% utilized against the 58% of the specification. The new outline is sized from route-port-2's routed cells and taps (3,499 um2) at 58%: a core of 51.84 x 116.1 um (960 sites, 430 rows) in a 1.08 um ring, 54 x 118.26 um in all. The pin plan, the scripts and the RTL are unchanged. The floorplan check now holds the routed partition to 57 to 59% and a placed one to 54 to 59%.

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - route-port-2
     - route-port-3
   * - outline, core
     - 6,713.3 um2, 6,337.8 um2
     - 6,386.0 um2, 6,018.6 um2 (area goal 6,400)
   * - utilization placed, routed
     - 53.1%, 55.2%
     - 55.4%, 57.9%
   * - cells without taps, placed and routed
     - 21,882, 23,403
     - 21,901, 23,497
   * - cell area at sign-off
     - 3,458.7 um2
     - 3,446.4 um2
   * - global route
     - 311 tracks over the adjusted capacity on 252 edges, all with free tracks
     - 261 tracks on 218 edges, all with free tracks; 1.3% of the area above 100%
   * - wire length at sign-off
     - 158,817 um
     - 160,337 um
   * - func setup SS, hold FF
     - +89.5 ps, +11.6 ps
     - +105.1 ps, +9.6 ps
   * - shift hold FF
     - +8.5 ps
     - +9.2 ps
   * - insertion from ck_root, skew (own check, SS)
     - 261 to 271 ps, 9.1 ps
     - 259.5 to 270.0 ps, 8.2 ps
   * - hold cells, SLVT share
     - 4.0%, 0.18%
     - 3.73%, 0.26%
   * - power in the workload, static IR drop VDD and VSS
     - 8.50 mW, 0.34% and 0.29%
     - 8.46 mW, 0.25% and 0.24%

The denser core lost no margin that sign-off measures, except 2 ps of functional hold at FF. The worst setup path now runs from ``u_allocator.region_q[36]`` to ``u_credit_ledger.region_count_q[2][3]``. Where the 16 ps of setup came from was not analysed. Detailed routing ended with no violation and the DRC deck found none.

The whole sign-off, run with the record option, ended::

    PASS  goals        1 of 1 items passed
    SIGNOFF PASS cpb_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    figures: ... die_area_um2=6386 core_area_um2=6018.6 cell_area_um2=3446.4 wire_length_um=1.6034e+05
             power_mw=8.4608 setup_slack_ns=0.10507 hold_slack_ns=0.009197 ...

Its check lines are in ``runs/signoff-port.txt``, and ``runs/signoff.csv`` holds its figures. The thinnest margin is hold in scan shift at FF, +9.2 ps from ``far_ack_word[45]`` to ``u_credit_ledger.ack_word_q[45]``. The project's checks that need the top (flat timing, clock tree, cross-ratio skew) were run with route-top-4 and are given there.
