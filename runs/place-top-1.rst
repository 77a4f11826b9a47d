place-top-1
===========

The top was taken through placement by ``make top-place``, with the partition's abstract and slow-corner timing view written from the placed partition of place-port-1 (``make top-views``). The script placed and locked the four partitions and the sixteen macros, then added pins, the power grid and taps, swapped the top's flops for scan flops, placed them, stitched four chains and repaired timing. The partitions' views have ideal clocks, and so does the top, so every figure below is an estimate of the same kind as the macros' typical-only view.

From ``build/cpb_top/3_place.summary.txt``::

  die: 289.710 x 179.820 um, aspect 1.611
  u_port1: (92.016, 6.480) to (148.016, 126.360), R0, LOCKED, channel to the west 11.824 um
  u_buffer0/u_sram1/u_macro: (43.848, 136.080), R0, LOCKED, pin channel 10.000 um

From ``build/cpb_top/3_place.func.timing.txt``::

  scan_out[27] (output)                 623.80  572.23   51.57 (MET)
  u_buffer0/u_sram3/u_macro/raddr_in[2] (fakeregfile_128x64) 1702.60 1190.25  512.35 (MET)
  u_lt_pipe/north_q[43]$_DFF_P_/D (SDFHx2_ASAP7_75t_R)    9.02   27.05   18.02 (MET)

.. list-table:: Worst slack per clock (ps)
   :header-rows: 1

   * - clock
     - setup
     - hold
     - worst setup endpoint
   * - CK_ROOT
     - +51.6
     - +18.0
     - output ``scan_out[27]``, from ``u_port3`` through eight repeaters
   * - CK_D2
     - +512.4, estimated
     - +66.5, estimated
     - macro ``raddr_in[2]``
   * - HCLK
     - +2,019.4
     - +52.0
     - output ``ahb_hrdata[0]``
   * - TCK, shift mode
     - +7,019.4
     - +18.0
     - output ``ahb_hrdata[0]``

The placed top holds 20,049 cells, 8,475 taps and row ends, and 20 blocks. Its cells grew from 7,383 in synthesis mainly by buffers. Of its 11,645 buffers, 3,049 are port buffers, 78 were added for wire length and 8,518 by timing repair. Most of its 1,027 tie cells hold the macros' 1,024 write-mask pins high. The repair buffers lie mostly in the bus channel (3,880) and in the channels between the partitions (2,136), then in the west column (1,104), the macro row (957) and the strips (441).

The project's checks on the placed top passed for the pins, layers, partition and macro placement, the facing macro pairs, the channels between partitions (11.824 um) and under the macros (9.72 um), a shift simulation through all 36 chains of the die, hold cells (none) and SLVT cells (1.76% of the top, 0.48% of the die). The floorplan check failed on the channels between macro groups::

  channel u_buffer0 to u_buffer1 in the macro row                 14.384 um                        <= 12 um            FAIL

Each group is 53.44 um wide and centred on its 56 um partition, so the channels between groups are 2.56 um wider than those between partitions. That is still open.

The run's constraint report listed every input pin of the four partitions (2,024) as an unconstrained endpoint in both modes, and the partitions' ``tck`` pins as unclocked. The figures above therefore cover paths that end at the top's own registers, the macros and the top's outputs, and not the paths into the partitions. Sign-off's early run on the same DEF passed its constraint check, so the two disagree, and the cause has not been found. The top's constraints have also changed since this run, and the current ones no longer read on this database, so the next placement of the top renews every figure here.

The run has no clock trees, so the macro lead and the hold that it buys are untested. It has no routing, so overflow and DRC do not apply, and neither the fast corner nor the static drop was checked.
