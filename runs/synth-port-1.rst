synth-port-1
============

Both levels were synthesized by ``make synth`` at the slow corner with ``NUM_VC`` = 4, LVT, SLVT and RVT cells mixed and every register kept under its RTL name. The partition is synthesized alone, and the top with the partition as a black box and the macro's timing view. Slack is the synthesis estimate with ideal clocks and wires taken from fan-out, before any repair.

From ``build/synth/cpb_port/results.txt``::

  cells 18263
  registers 4163
  area 2757.953
  worst slack -26.7097
  total negative slack -76.5956

The top's own logic came to 7,383 cells, 1,115 um2 and 2,456 registers, with an estimated worst slack of +273.6 ps. Its results count 7,403 cells and 5,518 um2 because they include the four partition instances and the sixteen macros (4,403 um2).

The partition's area set the floorplan. With every flop swapped for its scan twin the cells take 3,061 um2, and at 58% after a fifth of growth they need a core of 6,334 um2. That gave the 56 x 119.88 um outline of the specification in place of the 52 x 112 um first estimated, which had assumed about 2,800 um2. The top's logic is less than half of the 16,000 cells estimated for it, and no logic was added. Together with synth-vc the run kept ``NUM_VC`` at 4.

.. list-table:: Partition, synthesis estimate and placed layout (place-port-1)
   :header-rows: 1

   * - figure
     - synthesis
     - placed
   * - cells without taps
     - 18,263
     - 21,882
   * - cell area (um2)
     - 2,758
     - 3,330
   * - worst setup slack (ps)
     - -26.7
     - +55.9
   * - total negative slack (ps)
     - -76.6
     - 0

The estimate does not time hold or the fast corner. The synthesized netlists were not proved equal to the RTL on their own. The placed partition was (see place-port-1), and the top has not been proved yet.
