Release notes
=============

Every build of Whirlwind-CPB starts from the RTL of release 1.0 in ``rtl/``, which is locked. Later changes are patches that make applies to a copy, those of release 1.1 in ``eco/``, those of the 32-flit derivative in ``d32/`` on top of them and those of the power-recovered derivative (release 1.4) in ``lp/`` on top of those. Since release 1.4 every build also carries the paired freeing of ``fix/`` (Paired freeing and the reset minimum, below). Each release is a commit on which ``make signoff``, run once on a clean clone, ended SIGNOFF PASS at every level.

Timing is at SS (0.63 V, 100 C) for setup and FF for hold, with 5% OCV and the specification's uncertainty. Figures that involve the buffer macros rest on their typical-only timing view and are estimates. The own checks are described in Own checks.

Release 1.0
-----------

Release 1.0 is commit c3c46aa (run release-1.0), and ``make`` still builds its databases. The partition is routed at 57.9% utilization on a 54 x 118.26 um outline, and the die is 281.232 x 177.66 um.

Release 1.1
-----------

Release 1.1 is commit de8a389. It adds the slot ownership check. A port whose ``REGION_c`` registers would leave a channel without a slot of its own runs on its reset configuration instead, and the new ``CFG_REJECTED`` bits of ``STATUS`` say so (Interface, Registers). In release 1.0 such a channel got no reserved credit and could deadlock behind the others (Design review, R15).

The check was made as a change of the routed 1.0 top. The RTL and testbench changes are patches in ``eco/``, which make applies to a copy. The partitions, their views and hand-off files, the macros, the clock tree's cells and wires and the pass-through stages are those of 1.0, with four registers added on one HCLK leaf net. The change has its own sign-off configuration, ``cpb_top-eco1``, with the 1.0 top's limits, a frozen check against the routed 1.0 top and goals of its own (Specification, Release 1.1).

``make signoff`` on a clean clone rebuilt release 1.0 byte for byte, made the change on it, proved the 1.1 top equal to the patched RTL, and ended SIGNOFF PASS for ``cpb_port``, ``cpb_top`` and ``cpb_top-eco1``. Every own check passed on the 1.1 layout, and the 1.1 hand-off set was gathered (run release-1.1, and eco1-top for the change). CI passed on a clean clone of that commit in 13 min.

Top and die figures below are those of release 1.1 (run eco1-top-4, with the partition of route-port-3).

.. list-table::
   :header-rows: 1
   :widths: 34 22 26 18

   * - target
     - limit
     - measured
     - run
   * - CK_ROOT period, every mode and corner
     - 0.8888 ns
     - partition setup +105.1 ps, hold +9.2 ps; top setup +42.2 ps, hold +10.3 ps (1.0: +41.3, +9.1 ps)
     - route-port-3, eco1-top-4
   * - timing across both levels, flat (own check)
     - slack at least 0
     - worst setup +35.6 ps (HCLK), hold +9.7 ps func and +7.8 ps shift at FF
     - eco1-top-4
   * - throughput per port, all four ports
     - one flit per 16 CK_ROOT cycles
     - 16.00 cycles per flit
     - bench-1
   * - full rate over a far round trip
     - about 220 ns
     - 181 ns (204 CK_ROOT cycles) with all channels, 139 ns (156) with one; not met
     - bench-rt
   * - far ack to die credit, outside retry
     - 11 CK_ROOT cycles
     - 3 cycles for a word that finds no earlier credit waiting, 13 and 19 cycles for an ``ACK`` of one flit after an ``ACK`` of 7 or 10 flits; not met (run fix, on the sources of the release)
     - bench-1
   * - insertion from the block pin
     - 595 ps CK_ROOT, 714 ps CK_D2 and CK_D4
     - partition 259.5 to 270.0 ps from its own pin; flat 393.5, 398.7 and 404.0 ps from the die pin
     - route-port-3, eco1-top-4
   * - CK_ROOT trunk to the partition pins
     - 155 ps
     - 126.1 to 140.0 ps
     - eco1-top-4
   * - skew per domain within a level, across the hierarchy
     - 80 ps, 100 ps
     - partition 8.2 ps, top 32.4 ps; flat 36.9 ps CK_ROOT, 89.1 ps CK_D2, 21.5 ps CK_D4, 7.0 ps HCLK
     - route-port-3, eco1-top-4
   * - clock arrival skew of cross-ratio flop pairs (hand-off report)
     - 80 ps within a level, 100 ps across
     - 17.1 ps within, 92.5 ps across (runs/cross-ratio-skew.txt)
     - eco1-top-4
   * - macro lead on the partitions' CK_D2 flops
     - about 60 ps (own check 40 to 80 ps)
     - 65.4 ps at SS
     - eco1-top-4
   * - hold buffers
     - under 10% of cell area
     - partition 3.73%, top 6.42%
     - route-port-3, eco1-top-4
   * - SLVT share of cells
     - at most 32%
     - partition 0.26%, top 0.90%, die 0.39%
     - route-port-3, eco1-top-4
   * - partition utilization
     - 58%
     - 57.9% routed, 55.4% placed
     - route-port-3
   * - partition outline, die (limits' goals)
     - 6,400 um2, 50,500 um2
     - 6,386 um2 (54 x 118.26 um), 49,964 um2 (281.232 x 177.66 um, 1.58:1)
     - route-port-3, route-top-4
   * - top channels
     - at most 12 um
     - 11.664 um between partitions, 11.816 um between macro groups, 9.18 um below the macro row
     - route-top-4
   * - static IR drop
     - 3% per rail (1% partition, 2% top)
     - partition 0.25% VDD, 0.24% VSS; top 1.59% VDD, 1.66% VSS; summed 1.84% and 1.90%
     - route-port-3, eco1-top-4
   * - partition cells, without taps
     - about 22,000 placed
     - 21,901 placed, 23,497 routed
     - route-port-3
   * - top's own cells, without taps
     - about 16,000 in the requirements; about 7,400 in the specification, which is what the function needs
     - 8,494 synthesized in 1.1 (7,382 in 1.0), 19,832 placed in 1.0, 23,894 routed in 1.1
     - route-top-4, eco1-top-4
   * - die cells, without taps
     - about 104,000 placed
     - 107,436 placed in 1.0 (4 x 21,901 + 19,832), 117,882 routed in 1.1 (116,303 in 1.0)
     - route-port-3, route-top-4, eco1-top-4

The change of release 1.1 is held to goals of its own, derived in the specification (Release 1.1, Targets), which the sign-off of ``cpb_top-eco1`` checks.

.. list-table::
   :header-rows: 1
   :widths: 34 22 26 18

   * - goal of the change
     - limit
     - measured
     - run
   * - cells added, removed
     - at most 2,000, 300
     - 1,817, 238
     - eco1-top-4
   * - 1.0 cells moved or resized
     - 0
     - 0
     - eco1-top-4
   * - nets rerouted
     - at most 4,500
     - 3,803
     - eco1-top-4
   * - sign-off setup and hold of the top
     - at least +36 ps and +4 ps (1.0 less 5 ps)
     - +42.2 ps, +10.3 ps
     - eco1-top-4
   * - clock and pass-through wires of 1.0
     - unchanged
     - unchanged (DEF compared net by net)
     - eco1-top-4

Release 1.2
-----------

Release 1.2 is commit 8119398. It adds the 1,250 MHz speed grade, the function of release 1.1 built again at a CK_ROOT period of 0.8 ns on the same partition outline, die, pins, macro placement and routing layers, so that it can take the place of 1.1 in the chiplet. Its configurations are ``cpb_port_1250`` and ``cpb_top_1250``, with the specification's limits for that grade and the same absolute port delays (Specification, Speed grade 1,250 MHz). No RTL change was needed.

``make signoff`` on a clean clone with the locked limits beside it rebuilt 1.0 and 1.1 byte for byte and built the grade, whose abstracts are byte for byte those of 1.1. It ended SIGNOFF PASS for ``cpb_port``, ``cpb_top``, ``cpb_top-eco1``, ``cpb_port_1250`` and ``cpb_top_1250``, with every own check passing on the 1.1 and on the grade's layouts and a hand-off set gathered for each grade, in 82 min (run release-1.2). CI passed in 14 min on a clean clone of commit 39fb674, which differs from it in documents only.

Release 1.2 also closes three points of the testbench: a sweep of 54 fetches in the ``registers`` run that catches the ownership-check mutants which some mutant draws left, the outcome of ``hresetn`` during a fetch that rejects a port, and the length of the fetch, 46 to 52 CK_ROOT cycles from ``rst_n`` to die ready on 1.0 and 1.1 alike (Testbench, Release 1.1). The grade's written constraints are one file for each corner and mode and time exactly as the source constraints (Own checks). The layout of the grade's top is ``runs/cpb_top_routed_1250.png``.

Figures are those of runs port-1250-2 and top-1250-4, which run release-1.2 rebuilt, and run grade-1250 sets them beside those of 1.1.

.. list-table::
   :header-rows: 1
   :widths: 34 22 26 18

   * - target
     - limit
     - measured
     - run
   * - CK_ROOT period, every mode and corner
     - 0.8 ns
     - partition setup +38.1 ps, hold +5.2 ps; top setup +15.1 ps, hold +15.6 ps
     - port-1250-2, top-1250-4
   * - timing across both levels, flat (own check)
     - slack at least 0
     - worst setup +2.1 ps (CK_ROOT, a die input), hold +6.9 ps func and +4.2 ps shift at FF
     - top-1250-4
   * - throughput per port, all four ports
     - one flit per 16 CK_ROOT cycles
     - 16.00 cycles per flit, with the bench at 0.8 ns
     - top-1250-4
   * - full rate over a far round trip
     - about 220 ns
     - 163 ns (204 CK_ROOT cycles) with all channels; not met
     - top-1250-4
   * - far ack to die credit, outside retry
     - 11 CK_ROOT cycles
     - 3 cycles for a word that finds no earlier credit waiting, 13 and 19 cycles for an ``ACK`` of one flit after an ``ACK`` of 7 or 10 flits; not met (run fix, on the sources of the release)
     - top-1250-4
   * - insertion from the block pin
     - 595 ps CK_ROOT, 714 ps CK_D2 and CK_D4
     - partition 258.6 to 266.4 ps from its own pin; flat 393.7, 401.4 and 400.3 ps from the die pin
     - port-1250-2, top-1250-4
   * - CK_ROOT trunk to the partition pins
     - 155 ps
     - 125.5 to 141.2 ps
     - top-1250-4
   * - skew per domain within a level, across the hierarchy
     - 80 ps, 100 ps
     - partition 10.9 ps, top 29.5 ps; flat 46.0 ps CK_ROOT, 88.8 ps CK_D2, 23.5 ps CK_D4, 8.3 ps HCLK
     - port-1250-2, top-1250-4
   * - clock arrival skew of cross-ratio flop pairs (hand-off report)
     - 80 ps within a level, 100 ps across
     - 17.3 ps within, 84.7 ps across
     - top-1250-4
   * - macro lead on the partitions' CK_D2 flops
     - about 60 ps (own check 40 to 80 ps)
     - 71.7 ps at SS
     - top-1250-4
   * - hold buffers
     - under 10% of cell area
     - partition 3.24%, top 7.20%
     - port-1250-2, top-1250-4
   * - SLVT share of cells
     - at most 32%
     - partition 1.56%, top 3.00%, die 1.85%
     - port-1250-2, top-1250-4
   * - partition utilization
     - 58%
     - 57.8% routed, 55.6% placed
     - port-1250-2
   * - partition outline, die (limits' goals)
     - 6,400 um2, 50,500 um2
     - 6,386 um2 and 49,964 um2, those of 1.1
     - port-1250-2, top-1250-4
   * - top channels
     - at most 12 um
     - 11.664 um between partitions, 11.816 um between macro groups, 9.18 um below the macro row
     - top-1250-4
   * - static IR drop
     - 3% per rail (1% partition, 2% top)
     - partition 0.33% VDD, 0.29% VSS; top 1.68% VDD, 1.75% VSS; summed 2.02% and 2.04%
     - port-1250-2, top-1250-4
   * - die cells, without taps
     - about 104,000 placed
     - 108,803 placed (4 x 21,939 + 21,047), 117,235 routed
     - port-1250-2, top-1250-4
   * - workload power, the top with its partitions and macros
     - none
     - 148.5 mW (138.9 mW for 1.1 at 1.125 GHz), an estimate
     - top-1250-4

Release 1.3
-----------

Release 1.3 is commit e610404 (run release-1.3). It adds the 32-flit derivative; releases 1.0 to 1.2 build byte for byte as before, and their hand-off sets are unchanged.

The 32-flit derivative (``cpb-d32``) doubles each port's buffer to 32 flits in eight macros, two banks of four, so that full rate holds over the far round trip of 220 ns that the requirements name. Its function is otherwise that of release 1.1 (Specification, Derivative with 32-flit buffers). Its levels are ``cpb_port_d32`` and ``cpb_top_d32``, with their own configurations, locked limits, constraints and build folders, a patch of the 1.1 RTL and testbench in ``d32/`` (the depth a parameter of the package), and a die of 322.6 x 199.3 um with two macro rows.

Both levels ended SIGNOFF PASS and every own check passed on their layouts (record d32, figures from the sign-off runs of port-d32-2 and top-d32-3 on commit 48cb72e). Its RTL, testbench and layout scripts have not changed since that commit. Full rate holds at 220 ns with all channels and with one (16.00 cycles a flit), and up to 408.8 ns and 366.2 ns. Its RTL is frozen. It is release 1.3: run release-1.3 rebuilt it from a clean clone of commit e610404 beside releases 1.0 to 1.2, signed off both levels again with every figure as in port-d32-2 and top-d32-3, proved the placed partition equal to its RTL, and gathered its hand-off set of 34 files in ``build/handoff_d32/``.

The derivative keeps every limit of release 1.1 except those that its locked limits change. The static drop is shared as 0.75% in the partition and 2.25% at the top, and two goals hold full rate at a far round trip of 248 CK_ROOT cycles (220 ns). Goals on die area (6,800 um2 for the partition, 64,900 um2 for the die) were added to its limits after its sign-off runs, so the goals check of those runs did not judge them; the release run judged and passed them (6,749.2 and 64,280 um2). Figures are those of runs port-d32-2 and top-d32-3, and record d32 sets them beside those of 1.1. The layout of its top is ``runs/cpb_top_routed_d32.png``.

.. list-table::
   :header-rows: 1
   :widths: 34 22 26 18

   * - target
     - limit
     - measured
     - run
   * - CK_ROOT period, every mode and corner
     - 0.8888 ns
     - partition setup +76.9 ps, hold +7.7 ps; top setup +88.6 ps, hold +12.1 ps
     - port-d32-2, top-d32-3
   * - timing across both levels, flat (own check)
     - slack at least 0
     - worst setup +61.0 ps (CK_ROOT, a die output), hold +9.6 ps func and shift at FF
     - top-d32-3
   * - throughput per port, all four ports
     - one flit per 16 CK_ROOT cycles
     - 16.00 cycles per flit
     - top-d32-3
   * - full rate over a far round trip of 220 ns (248 cycles), all channels and one channel
     - 16 cycles per flit
     - 16.00 and 16.00; full rate up to 460 cycles (408.8 ns) and 412 cycles (366.2 ns)
     - top-d32-3
   * - far ack to die credit, outside retry
     - 11 CK_ROOT cycles
     - 3 cycles for a word that finds no earlier credit waiting, 13 and 19 cycles for an ``ACK`` of one flit after an ``ACK`` of 7 or 10 flits; not met (run fix, on the sources of the release)
     - top-d32-3
   * - insertion from the die pin, flat
     - 595 ps CK_ROOT, 714 ps CK_D2 and CK_D4
     - 399.5, 403.1 and 405.5 ps
     - top-d32-3
   * - CK_ROOT trunk to the partition pins
     - 165 ps (the derivative's plan)
     - 125.3 to 141.3 ps
     - top-d32-3
   * - skew per domain within a level, across the hierarchy
     - 80 ps, 100 ps
     - partition 9.2 ps, top 67.5 ps (CK_D2); flat 49.6 ps CK_ROOT, 75.3 ps CK_D2, 22.4 ps CK_D4, 9.7 ps HCLK
     - port-d32-2, top-d32-3
   * - clock arrival skew of cross-ratio flop pairs
     - 80 ps within a level, 100 ps across
     - 14.7 ps within, 72.1 ps across
     - top-d32-3
   * - macro lead on the partitions' CK_D2 flops
     - 40 to 80 ps (own check)
     - 47.5 ps at SS; bank-select registers 4.0 ps from the partitions' flops
     - top-d32-3
   * - hold buffers
     - under 10% of cell area
     - partition 3.68%, top 6.09%
     - port-d32-2, top-d32-3
   * - SLVT share of cells
     - at most 32%
     - partition 0.27%, top 7.13%, die 1.88%
     - port-d32-2, top-d32-3
   * - partition utilization
     - 58%
     - 58.4% routed, 56.3% placed
     - port-d32-2
   * - partition outline, die
     - 58% routed; about 1.6:1
     - 64.26 x 105.03 um (6,749 um2); 322.596 x 199.26 um (64,280 um2), 1.62:1
     - port-d32-2, top-d32-3
   * - top channels
     - at most 12 um
     - 11.772 um between partitions, 11.768 um between macro groups, 10.808 um between pairs, 9.45 um below the macro rows
     - top-d32-3
   * - static IR drop, bumps centred on the die
     - 3% per rail (0.75% partition, 2.25% top)
     - partition 0.25% VDD, 0.24% VSS; top 1.87% VDD, 1.82% VSS; summed 2.12% and 2.06%
     - port-d32-2, top-d32-3
   * - die cells routed, with taps and fill
     - none
     - 132,599 (4 x 25,363 + 31,147)
     - port-d32-2, top-d32-3
   * - workload power, the top with its partitions and macros
     - none
     - 239.9 mW (138.9 mW for 1.1), an estimate
     - top-d32-3

Release 1.4
-----------

Release 1.4 is commit 04241a3 (run release-1.4). It adds the power-recovered derivative (``cpb-d32lp``, levels ``cpb_port_d32lp`` and ``cpb_top_d32lp``), which keeps the 32-flit derivative's function at every port, cycle for cycle, and gates its clocks: each bank's write and read clocks at the top, the top's configuration copies and status snapshots, and fifteen register groups of the partition (Specification, Power-recovered derivative). Its RTL is the derivative's with ``lp/rtl.patch``, and its testbench is the derivative's with only the module name of the instance under test changed. ``make d32lp-lockstep`` shows its outputs equal to the derivative's on every run of that testbench. Releases 1.0 to 1.3 build byte for byte as before, and their hand-off sets are unchanged.

The block takes the derivative's place in a chiplet floorplan. Its signal pins are the derivative's, each on its edge, layer and shape, with the north edge 6.48 um lower because the die is shorter (Integration, Power-recovered derivative). The partition's pins, which the chiplet does not see, are placed for its own outline.

Both levels ended SIGNOFF PASS with the record option on runs port-d32lp-7 and top-d32lp-6, with every goal, the outlines among them, and every own check passes on their layouts (record d32lp). The locked limits are the derivative's with a power goal and an outline goal at each level.

.. list-table::
   :header-rows: 1
   :widths: 34 22 26 18

   * - target
     - limit
     - measured
     - run
   * - workload power over the whole run, partition and die
     - 7.2 mW, 185.0 mW
     - 6.49 mW, 174.7 mW (derivative 8.53, 239.9 mW), estimates; steady full rate 7.34 and 187.1 mW
     - port-d32lp-7, top-d32lp-6
   * - outline, partition and die
     - 6,450 um2, 62,800 um2
     - 64.26 x 99.63 um (6,402 um2, 57.7% routed); 322.596 x 192.78 um (62,190 um2)
     - port-d32lp-7, top-d32lp-6
   * - CK_ROOT period, every mode and corner
     - 0.8888 ns
     - partition setup +68.6 ps, hold +7.5 ps; top setup +26.1 ps, hold +6.0 ps
     - port-d32lp-7, top-d32lp-6
   * - timing across both levels, flat (own check)
     - slack at least 0
     - setup +9.4 ps, hold +7.6 ps in each mode
     - top-d32lp-6
   * - insertion from the die pin, CK_ROOT, CK_D2, CK_D4
     - 595 ps, 714 ps
     - 475.2, 480.4, 481.9 ps
     - top-d32lp-6
   * - skew within the top, across the hierarchy (CK_ROOT, CK_D2)
     - 80 ps, 100 ps
     - 50.3, 54.1 ps; 71.7, 74.6 ps
     - top-d32lp-6
   * - macro lead on the partitions' CK_D2 flops
     - 40 to 80 ps
     - 55.8 ps
     - top-d32lp-6
   * - static IR drop of both levels, VDD and VSS
     - 3% per rail
     - 1.39%, 1.42%
     - top-d32lp-6
   * - throughput, far round trip at full rate, ack to credit
     - 16 cycles a flit, about 220 ns, 11 cycles
     - 16.00, 408.8 ns; ack to credit 3 cycles for a word that finds no earlier credit waiting and 13 and 19 cycles after an ``ACK`` of 7 or 10 flits, not met (run fix)
     - top-d32lp-6

Of the die's saving of 65.2 mW, 55.4 mW is the macros' Liberty energy, which the stand-in model charges on every clock edge and a real macro would largely not. The directed cases ``reset_window_nak`` and ``replays_carry`` of the extra bench ``tests/bench/cpb_lp_cases_tb.sv`` catch the two mutants that the default draws left (Testbench, Power-recovered derivative).

Paired freeing and the reset minimum
------------------------------------

Every build now carries two mends, made after release 1.4 (run fix).

* The read scheduler frees up to two acknowledged flits in each CK_D2 cycle, and the credit ledger launches a credit in each CK_ROOT cycle (``fix/rtl.patch``). A word's first credit leaves 3 cycles after the word is sampled, or w + 1 cycles when w credits of earlier words are still to leave. Before, freed credits left at one every two cycles, and an ``ACK`` of one flit after an ``ACK`` of 7 or 10 took 13 or 19 cycles. It now takes 6 or 9.
* ``rst_n`` must be low for at least 17 CK_ROOT cycles, 19 in the 1,250 MHz grade, so that a reset that cuts the configuration fetch also ends the fetch handshake on HCLK. With the 2 cycles stated before, the next fetch could take the abandoned fetch's copy or wait for its acknowledge, and ``dieN_flit_ready`` rose 22 to 60 cycles after E0 against 46 to 52. The RTL of the crossing is unchanged (Specification, Resets). The testbench holds every ``rst_n`` low for at least that minimum.

Release 1.1 is now laid out afresh from the patched sources, so the change of the routed 1.0 top leaves the build (README, Building and testing). Every level of 1.1, the grade and the derivative keeps the signal pins of its release's hand-off LEFs, and the power-recovered derivative keeps those of the derivative (run pins). The directed cases of ``tests/bench/cpb_cases_tb.sv`` run on all four builds in CI and ``make signoff``, and fail on the sources without the mends.

``make signoff`` on a clean clone of commit a338ed9 (run pins) gave the following. Every own check passed on the layouts of all four builds, ``make check-release-pins`` and ``make check-d32lp-pins`` passed, and no release is declared, because both derivatives end SIGNOFF OPEN.

.. list-table:: Sign-off of each level in that run (setup at SS, hold at FF, from the sign-off command)
   :header-rows: 1

   * - level
     - verdict
     - setup
     - hold
     - open items
   * - ``cpb_port``
     - PASS
     - +107.7 ps
     - +6.5 ps
     - none
   * - ``cpb_top``
     - PASS
     - +71.7 ps
     - +15.5 ps
     - none
   * - ``cpb_port_1250``
     - PASS
     - +28.3 ps
     - +8.3 ps
     - none
   * - ``cpb_top_1250``
     - PASS
     - +17.9 ps
     - +12.6 ps
     - none
   * - ``cpb_port_d32``
     - OPEN
     - +71.8 ps
     - +7.6 ps
     - bench, coverage, mutants, gatesim
   * - ``cpb_top_d32``
     - OPEN
     - +108.0 ps
     - +6.2 ps
     - bench, coverage, mutants, gatesim, levels
   * - ``cpb_port_d32lp``
     - OPEN
     - +73.7 ps
     - +9.5 ps
     - bench, coverage, mutants, gatesim
   * - ``cpb_top_d32lp``
     - OPEN
     - +55.7 ps
     - +12.0 ps
     - bench, coverage, mutants, gatesim, levels

Known misses of the mends:

* A word that finds more than 10 credits of earlier words waiting gets its first credit more than 11 cycles after it is sampled, at most 14 cycles in the 16-flit builds and 30 in the 32-flit builds, after an ``ACK`` of all but one outstanding flit (``ack_window``). The die port carries one credit a cycle in link order, so no freeing can do better. In the derivatives the design bench's ``die_errors`` run at a round trip of 460 cycles meets such a word and stops at 12 cycles, and with it the sign-off command's gate-level runs of that case, coverage and mutant checks of both derivatives are open (``signoff/pending``).
* Only the default DRC windows of each layout were drawn, and the mutant draws with other seeds were not run on the new RTL.

Known weaknesses
----------------

The figures of the points below are those of the release or run that each names. Those of the layouts after the paired freeing are in the section above and in runs fix and pins.

* Full rate holds to a far round trip of 181 ns (204 CK_ROOT cycles), not 220 ns, and to 163 ns in the 1,250 MHz grade. The four macros of a port hold 16 flits, and 220 ns would need 19 (signoff/pending, and the specification, Open items). The 32-flit derivative of release 1.3 meets 220 ns.
* The derivative's thinnest margins are hold, +7.7 ps in its partition's sign-off, +9.6 ps in the flat timing of both levels in both modes, +12.1 ps in the top's sign-off and +13.2 ps on the status crossing. Its top's CK_D2 skew within the level is 67.5 ps against 80 ps, the macros' lead over the bank-select registers, and its macro lead 47.5 ps against the 40 ps floor. Its IR figures assume bumps centred on its die, not placed as for ``cpb_top`` (Integration, 32-flit derivative). The DRC deck has checked 72 of its partition's 77 windows and 317 of its top's 660 at least once, over five draws (run drc-windows).
* The power-recovered derivative's thinnest margins are the pass-through inputs' setup, +26.1 ps in its top's sign-off and +9.4 ps in the flat timing of both levels, which their hold cells of scan shift cost, and its die inputs' hold in scan shift, +6.0 ps. Its die draws 187.1 mW at steady full rate against a goal of 185.0 mW that holds over the whole workload run. Its mutant draws with seeds 2 and 3 leave four survivors each on the top (Testbench, Power-recovered derivative). The DRC deck has checked 132 of its top's 660 windows and 36 of its partition's 70.
* The buffer macro has a typical-only timing view and no layout, so every figure through the macros is an estimate, and the GDS places the macro cell by name without defining it.
* The three partition mutants in the upper halves of the 32-bit counters are caught only by ``counter_wrap``, a run of 932 us that is an extra bench of the partition's configuration and of the 1.1 and derivative tops, and so does not count at a release or run on the netlists (Testbench). The design's runs catch 27 of 30 there.
* Capture in scan mode is not timed, and no test patterns exist. The block does not check that the PCS's CK_D4 starts on the same edge as its own.
* The thinnest margins are hold at FF: +7.8 ps at ``lt_out[53]`` in the flat timing of scan shift (+9.8 ps in 1.0, see run eco1-top), +9.2 ps in the partition's sign-off, +9.7 ps in flat functional timing and +10.3 ps in the 1.1 top's sign-off. The worst cross-ratio pair, a macro against a partition's CK_D4 flop, has 92.5 ps of skew against 100 ps, and ``u_port3``'s trunk ends 11 ps after the others because the finest delay cell adds 16 to 21 ps there (run route-top-4).
* The change of release 1.1 moved the wires of 998 signal nets of 1.0 beside it, which the router needed to make way. No clock or pass-through wire changed (run eco1-top).
* The change's cells were found by simulating the 1.0 and the patched netlists from random values, and only the equivalence proof of the finished 1.1 top shows that the copy is complete. It passes, and it was seen to fail on a netlist with one gate of the change altered.
* The written constraints of the 1.1 hand-off set name one reference register for both corners. Read one corner a session, they move port slack by up to 34.7 ps against the source constraints, 17.5 ps of it optimistic on a hold check with 48 ps of slack (Own checks).
* The thinnest margins of the 1,250 MHz grade are in the flat timing of both levels, +2.1 ps of setup on a die input and +4.2 ps of hold in scan shift at ``lt_out[122]``, then the partition's hold at +5.2 ps in scan shift at FF and the pass-through inputs at +17.6 ps of setup, whose 420 ps budget takes over half the period (run grade-1250). The grade's top needed a second repair round of both modes, because each mode's repair sees only its own constraints.
* The project's own flat sessions and the sign-off command choose the register that a port budget counts from among different registers. The flat sessions choose among those of both levels, and sign-off among the top's own. The die groups' margins rest on the flat figures, which hold for the chip, and the two forms can differ by over 50 ps on one port (Own checks, Reference registers of the port budgets). The grade's thinnest die-input setup reads +2.1 ps flat and +14.9 ps with sign-off's register, and its thinnest shift hold at ``lt_out[122]`` +4.2 ps against +57.5 ps. The written constraints of the hand-off sets refer to a register of the top, so a chiplet that reads them flat gets sign-off's form (Integration, 32-flit derivative).
* ``hresetn`` clears ``CFG_REJECTED`` but leaves every port on the configuration that it fetched last. After an ``hresetn`` that falls during or after a fetch that rejected a port, ``STATUS`` shows no rejection, and software cannot tell whether that port runs on the regions and credits that it wrote or on the reset configuration that the check put in their place until the next ``rst_n``. Software that must know reads ``CFG_REJECTED`` once ``CFG_LOADED`` reads 1 after each ``rst_n`` and before any ``hresetn`` (Interface, Registers).
* Mutant draws with other seeds leave survivors on the patched top in the sign-off command's count: 27 of 30 with seed 2 and 29 of 30 with seed 3 (default draw 30 of 30). The test clock input of the bus clock mux is caught by a scan mode case, and a counter's lower-half compare on port 3 by ``counter_wrap`` on every port, now an extra bench of the 1.1 and derivative tops. ``make mutant-proofs`` proves that the first stage of a phase synchronizer, the ``PHASE_ERROR`` clear decode and the hold path of ``cfg_seen_q`` change no output, the last from an all-zero power-up state only, and that the reset value of ``addr_q`` changes ``ahb_hrdata`` only outside read data phases, where the interface leaves it undefined. One remains undecided, ``init_vc_q`` inverted after the initial credits, which six proof attempts did not settle (Testbench).
* The ``registers`` run takes 37.3 us of its 40 us watchdog, so a further case there needs time saved elsewhere. The bench's clock rounds its half period to 1 ps, so the default CK_ROOT period runs at 0.888 ns (Testbench).
* Ten status nets of ``u_port0`` detour on M7 by up to 3.7 times their pin distance, at no cost in timing (run route-top-4).
* The sign-off command's DRC deck checks a draw of 10 um windows. Counted over every draw of the released layouts, 68 of the 1.1 partition's 72 windows and 210 of the 1.1 top's 522 have been checked at least once, and 69 of 72 and 198 of 522 on the 1,250 MHz grade (run drc-windows). No draw found a violation, but no layout has had every window checked, and the tops less than half.
* Four of the simultaneous requests of the interface (Interface, Simultaneous requests) have no testbench case, and their outcomes were read from the RTL. Three cannot be caused at the ports, and the fourth is the counter wrap above (Testbench).
* The protocol models do not cover the slot ownership check, which acts before any flit moves (Protocol models). They were run again unchanged for release 1.1 (run model-2).
