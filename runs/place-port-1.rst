place-port-1
============

The partition was taken through placement by ``make place``: outline, pins, power grid and taps, every flop swapped for its scan twin, global placement, eight scan chains stitched by location, then detailed placement and repair. Timing was read in both modes at the slow corner with placement parasitics and ideal clocks.

From ``build/cpb_port/3_place.func.timing.txt``::

  u_ingress.crc_q[24]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)  821.53  765.60   55.93 (MET)
  buf_rd_addr[5] (output)               322.60  207.72  114.88 (MET)
  u_egress_gearbox.fifo_q[1][129]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_R)   12.44   20.93    8.48 (MET)

.. list-table:: Worst slack per clock (ps)
   :header-rows: 1

   * - clock
     - setup
     - hold
     - worst setup endpoint
   * - CK_ROOT
     - +55.9
     - +9.5
     - ``u_ingress.crc_q[24]``
   * - CK_D2
     - +114.9
     - +14.1
     - output ``buf_rd_addr[5]``
   * - CK_D4
     - +289.9
     - +8.5
     - ``u_egress_gearbox.tx_data_q[504]``
   * - TCK, shift mode
     - +7,070
     - +8.5
     - ``u_egress_gearbox.fifo_q[2][398]``

The worst CK_ROOT path is the CRC state feedback from ``crc_q[23]`` to ``crc_q[24]`` through 11 cells, the one loop that the ingress cannot pipeline. The partition holds 21,882 cells without taps (4,163 scan flops, 9,309 other logic cells, 6,428 inverters and 1,982 buffers) and 1,310 taps and row ends. Placement added 3,619 cells to the synthesized netlist: 1,477 port buffers and the rest buffers and inverters of timing repair. Cells and taps take 53.1% of the 6,338 um2 core.

The project's checks on the placed partition (``build/checks/placed``) passed: all 15 floorplan figures, with pins on their edges and layers, utilization within the 48 to 61% allowed before the clock tree and 8 chains of 520 or 521 flops, a shift simulation that returned its sequence through every chain, no hold cells, and 0.19% SLVT cells. The equivalence checker proved the placed netlist equal to the RTL with ``scan_en`` held low. Sign-off's early run on the placed DEF passed its lock, placement, constraint and exception checks. It noted that the multicycle on the ``pcs_tx_valid`` gate must be covered by the project, which the testbench's assertion does.

The run confirmed the outline and the pin plan. It leaves unchecked everything after placement: the clock tree, routing (so overflow and DRC do not apply), the fast corner, and hold with real clock arrivals.
