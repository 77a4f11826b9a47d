d32lp: the power-recovered derivative through its first full pass
==================================================================

The power-recovered derivative (doc/specification.rst, Power-recovered derivative) was built with the stage scripts of the derivative, the constraints of ``cpb_port_d32lp`` and ``cpb_top_d32lp`` and the settings of ``flow/d32lp/settings.mk``, ``make d32lp-backend THREADS=8``, in ``build/cpb_port_d32lp`` and ``build/cpb_top_d32lp``. The runs that decided something are recorded here, the failed ones too. The power of the derivative's partition by register group, which chose the registers to gate, is in run d32lp-port-power.

synth-d32lp-1
-------------

Synthesis of the patched RTL gave 16,449 cells, 4,440 registers and 2,644.6 um2 for ``cpb_port_d32lp`` (19,900 cells and 2,947.1 um2 for ``cpb_port_d32``), with 5 ps of setup left on its own estimate of the layout, and 10,369 cells and 10,232.2 um2 for ``cpb_top_d32lp`` (11,007 and 10,309.0 um2). The partition lost 3,451 cells, nearly all of them feedback muxes, and kept every register. The partition holds 17 clock gates (15 new and the two dividers') and the top 25 (24 new and its divider's).

The first form of the patch gated the beat FIFO, the odd word, the beat pair, the region copies and masks and the counters. Its partition drew 7.19 mW in run port-d32lp-3, 0.01 mW under the goal, so the commit ring (288 flops, each entry loaded on 0.4% of the CK_D2 edges, 0.19 mW in the derivative) and the received CRC (32 flops, 5% of the edges) were gated too, which took the partition to 7.05 mW (run port-d32lp-4). The top's configuration copy and status snapshot were one register each in the first form and are split by port since run top-d32lp-0 (below).

Side by side
------------

``make d32lp-lockstep`` simulates the derivative's RTL and the power-recovered RTL side by side under the derivative's testbench, with every module of each copy renamed so that both stand in one simulation, and compares all 37 outputs (2,470 bits) on every falling edge of ``ck_root`` and ``hclk``, with X against a value counted as a mismatch. All 15 runs, the twelve of the design file and the three extra benches of the top's configuration, ``counter_wrap`` among them, passed with every output equal (4,501 to 1,236,041 samples a run, 11 s for the set on four simulations). ``make d32lp-lockstep-must-fail`` runs the same set on a copy whose odd-word gate opens on ``beat_valid_q`` alone; four runs stop at a mismatch (``resets`` with both seeds at 599.4 ns on ``pcs0_tx_data``, ``random`` with both seeds), so the target passes. The other eleven runs do not see that fault, because the odd word loaded one CK_D2 edge early is loaded again before it is used, except across a reset in traffic.

port-d32lp-0 to port-d32lp-7
----------------------------

The partition keeps the derivative's width of 64.26 um, and its height was derived again at 58% over these runs:

.. list-table:: Partition outlines (flow's extraction; own floorplan check)
   :header-rows: 1

   * - run
     - rows, height
     - change
     - routed utilization
     - cells and taps
     - hold cells
   * - port-d32lp-0
     - 350, 96.66 um
     - first patch; outline from the derivative's routed area less the muxes
     - placed at 55.2% (derivative 56.3%), stopped
     -
     -
   * - port-d32lp-1
     - 346, 95.58 um
     - outline from the placement above
     - 62.1%
     - 3,603 um2
     - 3,739 cells, 8.43%
   * - port-d32lp-2
     - 370, 102.06 um
     - outline from port-d32lp-1
     - 57.5%
     - 3,567 um2
     -
   * - port-d32lp-3
     - 367, 101.25 um
     - outline from port-d32lp-2
     - 58.9%
     - 3,593 um2
     - 4,155 cells, 9.17%
   * - port-d32lp-4
     - 367, 101.25 um
     - commit ring and received CRC gated
     - 58.9%
     - 3,590 um2
     - 4,111 cells, 9.25%
   * - port-d32lp-5
     - 367, 101.25 um
     - delay cells for hold (``PORT_HOLD_DELAY_CELLS``)
     - 57.2%
     - 3,485 um2
     - 3,750 cells, 6.90%
   * - port-d32lp-6
     - 358, 98.82 um
     - outline from port-d32lp-5
     - 59.0%
     - 3,509 um2
     - 3,645 cells, 6.67%
   * - port-d32lp-7
     - 361, 99.63 um
     - outline from port-d32lp-6
     - 57.7%
     - 3,459 um2
     - 3,137 cells, 5.86%

The first routed partition came out at 62.1%, four points over its estimate, because hold repair at the tree stage mended 2,229 ends with 3,060 buffers, against 611 ends and 1,021 buffers in the derivative (``4_cts.log``). Nearly all of them were scan hops, from a flop's ``QN`` to the next flop's ``SI``. In the derivative each such ``QN`` also drove its register's feedback mux, whose load slowed it. Without the mux the hop is faster, and it missed hold by up to 57.6 ps before repair. The scan hops are real in shift mode, so the buffers cannot be left out. The partition's hold repair now may use the delay cells, as the top's does, which give the most delay for their area; that took the hold cells from 9.25% to 6.90% of the cell area at the same outline (runs port-d32lp-4 and port-d32lp-5) and their power with them.

The cell area moved by up to 1% from run to run at a fixed netlist as the outline changed, so the outline was set by the last run at each step. At 361 rows (64.26 x 99.63 um, 6,402.2 um2) the partition routed at 57.7%, with +60.0 ps of setup and +8.1 ps of hold on the flow's extraction and no DRC violation. It is the final partition. Built again from scratch at eight threads it came out byte for byte as at seven.

top-d32lp-0
-----------

Trial tops on the views of port-d32lp-1 showed six faults, each fixed before the first top on the final partition:

* Placement put two of the sixteen bank gates 50 to 80 um from their banks, in the next port's group, pulled by the enable logic. The floorplan now holds each bank's two gates in the gap between its facing pairs, just below the north edge of its row.
* A bank gate, ``ICGx4`` (the largest kind), drove its four macros' clock pins with 108 fF, a slew of 345 ps and 137 ps of delay. Each gate now drives one leaf buffer in each of its bank's two pin channels.
* The gate of the 640-flop status snapshot got no tree, because the tree builder builds only the nets that it is given, and its registers were clocked 3.5 ns late. The gates' nets are now given to the tree builder.
* With one configuration gate for registers by all four partitions, the configuration outputs to ``u_port3`` missed setup by 186 ps at global route. The configuration copy and the status snapshot are split by port in the RTL, each with its own gate in the middle of its registers.
* The enable of the top's divider gate, moved with the root cells to the middle of the north strip 261 um from the divider, had a slew of 447 ps, so the ECO's electrical repair ran and buffered 1,105 long nets, and the ECO's detailed route left 4,970 violations. The root cells' enable and select inputs are now driven through a buffer for every 80 um of their run (``CTS_BUFFER_ROOT_INPUTS``).
* Chain 34 of the top had no register on the root clock net to end on, because its band held only gated registers. Registers behind a gate of the root clock now count as CK_ROOT registers for the chain ends, as they are.

top-d32lp-1 to top-d32lp-4
--------------------------

.. list-table:: Tops on the final partition (flow's extraction, slow setup and fast hold; flow's clock report)
   :header-rows: 1

   * - run
     - change
     - setup, hold
     - macro lead, slow and fast
     - result
   * - top-d32lp-1
     - gates of the top's own registers moved up the root tap's tree until their registers met the tap's others
     - -21.9, +9.6 ps
     - 45.1, 3.9 ps
     - sign-off: ``scan_in[32]`` to ``counters_q[617]`` -23.1 ps of setup; CK_ROOT port skew 49.0 to 51.9 ps against 44.4 ps
   * - top-d32lp-2
     - chains start on a CK_ROOT register (``SCAN_FIRST_ROOT``)
     - +14.6, +12.8 ps
     - 47.5, 5.9 ps
     - not signed off: the moved gates' long nets had been priced at placement and came out fast on the trunk layers, and the top's registers read 57 ps early
   * - top-d32lp-3
     - a tap of their own for the top's gates, padded until their registers meet the root tap's
     - +73.4, +18.0 ps
     - 49.1, 6.9 ps
     - sign-off: ``lt_in[103]`` -2.1 ps of shift hold at FF; every other check passed
   * - top-d32lp-4
     - the top's gates in LVT; the shift repair holds ``lt_in`` 20 ps beyond its reference
     - +57.2, +11.3 ps
     - 43.9, 3.6 ps
     - final

The chain of run top-d32lp-1 began on an HCLK register of the register block (``counters_q``), so its scan input, timed against CK_ROOT in functional mode, became a crossing bounded to one period, which the two delay cells of shift mode's hold repair broke; the grade met the same fault and starts its chains on a CK_ROOT register.

The tree builder balanced each gate of the top's own registers as one more sink, so the registers behind it came 70 to 140 ps after the root tap's others. Moving each gate up the root tap's tree balanced them on placement estimates, but the moved gates' nets then reached no register and routed on M6 and M7 as trunks, so the top's registers came out 57 ps early and the port registers' CK_ROOT skew broke its limit. In run top-d32lp-3 the gates take a tap of their own beside the root, whose tree reaches them, and the tap is padded until their registers meet the root tap's at the slow corner (both at 439 ps at the tree). Their RVT gates then put them 57 ps ahead of the root tap's registers at the fast corner, where sign-off took one of them as the reference of the pass-through inputs in scan shift. Run top-d32lp-4 gives those gates LVT and holds the pass-through inputs 20 ps beyond the repair's reference.

top-d32lp-5 and top-d32lp-6: the derivative's pins
--------------------------------------------------

In top-d32lp-4 the pin placer put 3,346 of the top's 3,640 signal pins elsewhere than the derivative's, so the block could not take the derivative's place in a chiplet floorplan. The top's signal pins now come from the derivative's released layout. ``scripts/die_pins.py derive`` reads the derivative's hand-off LEF and writes ``flow/d32lp/top_pins.def``, which the top's floorplan reads through ``TOP_PIN_MAP`` when the configuration names it. Every pin keeps its edge, layer and shape. The north edge pins keep their x and move down 6.48 um with the edge, and the south edge is unchanged. A west pin keeps its y where it still lies on the shorter edge, and otherwise its distance from the north-west corner, which applies to the eleven unread AHB inputs at 197.2 to 198.1 um.

The first build of top-d32lp-5 stopped at detailed routing with five ``RightWayOnGridOnly`` violations, one on each of the five of those inputs that lie on M6. 6.48 um is 135 tracks of M4 (0.048 um) but 101.25 tracks of M6 (0.064 um), so those pins had left the M6 track grid. The derivation now moves such a pin by the whole number of its layer's tracks nearest the height change, 6.464 um on M6, and the build routed with no violation.

``make check-d32lp-pins`` derives the pin file again from the derivative's hand-off LEF and compares it with the committed one, then compares the two hand-off LEFs pin by pin and counts by group the pins moved and by how much. Any pin off its expected place, layer or shape fails the comparison. On a copy of the pin file with ``die1_flit_data[5]`` moved 0.192 um east it failed as it must, with one pin off its place, and on the LEF of top-d32lp-4 it failed with 2,759 pins off their place (3,346 moved). On the hand-off LEF of top-d32lp-6 it passed:

.. list-table:: Pins of top-d32lp-6 against the derivative's hand-off LEF (``build/checks_d32lp/die_pins.txt``)
   :header-rows: 1

   * - edge
     - pins
     - moved
     - move
   * - north (die streams and pass-through inputs, M5 and M7)
     - 864
     - 864
     - 6.48 um down, x kept
   * - south (PCS streams, far acknowledgements and pass-through outputs)
     - 2,604
     - 0
     -
   * - west, eleven unread AHB inputs of ``htrans``, ``hsize``, ``hburst``, ``hprot`` and ``haddr[1:0]`` at the north-west corner
     - 11
     - 11
     - 6.48 um down on M4 (6 pins), 6.464 um on M6 (5 pins)
   * - west, the rest (clock, resets, scan, AHB)
     - 161
     - 0
     -

Two interface groups had fallen in top-d32lp-4 without a traced cause. Their worst paths were read in both builds, with full clock paths, from the sign-off netlists and parasitics.

* Macro write hold, +14.7 ps in top-d32-3 and +6.3 ps in top-d32lp-4, from ``u_port0/buf_wr_data[181]`` into ``wdata_in[53]`` of a bank 0 macro. The bank gate and its leaf buffer bring the macro's ``wclk`` 48.1 ps later than in the derivative, but the partition's register is clocked 38.5 ps later as well and the trunk 8.7 ps, so the clocks moved 8.7 ps in favour of hold on that path. The loss was in its hold cells: the functional repair, with its 18 ps margin on the flow's extraction, placed one ``HB1xp67`` of 16.7 ps where the derivative had 69.3 ps of cells, and the shift round's reroute then took the path to +6.2 ps at sign-off with nothing left to repair it. The next endpoint of the group read +13.6 ps. This is a weakness of a single repair round, not of the clock design. The power-recovered top now takes a second round in both modes on its extracted routes, as the grade does (``TOP_FINAL_INPUT``), and the group reads +13.1 ps in top-d32lp-6.
* Macro read data setup, +235.4 ps in top-d32-3 and +164.2 ps in top-d32lp-4, from bit 62 of a bank 1 macro of port 3. The gate and leaf bring the macro's ``rclk`` 84.5 ps later, the partition's register is clocked 75.8 ps later, and the clocks cost only 5.5 ps; the lead at that macro went from 49.4 to 42.9 ps. The rest was a detour. The read-data mux of that bit lay 74.8 um west of both the macro pin and the partition pin, and its route ran 206.8 um for 57.8 um between the pins, with six repeaters. The mux's select came from the second inverter behind the bank-select register, which the floorplan had fenced into the west column with the top's other logic, because only the gates on the register's own nets were kept free. The derivative's worst path had the same fault in a milder form (a 130 um route, its mux 34.7 um off). This is a fault of the flow. The floorplan now keeps the select's whole chain of inverters and buffers free with the muxes (``BANK_SELECT_CHAIN``, set by the power-recovered build alone, so that the derivative places as before). Eight more cells are kept free (1,076 against 1,068), and the group reads +260.5 ps in top-d32lp-6. Top-d32lp-5, with the fence still in place, read +253.0 ps, because its placement kept that mux near its pins.

.. list-table:: Tops with the derivative's pins (sign-off checks slack, clocks, electrical, power and IR on top-d32lp-5; whole sign-off on top-d32lp-6)
   :header-rows: 1

   * - run
     - change
     - setup, hold
     - result
   * - top-d32lp-5
     - the derivative's pins
     - +15.7 ps (``lt_in[35]``), +10.0 ps (functional, into a bank 0 macro's ``waddr_in[3]``)
     - every check run passed; 174.82 mW
   * - top-d32lp-6
     - the bank select's chain kept free; a second repair round in both modes
     - +26.1 ps (``lt_in[45]``), +6.0 ps (shift, ``rst_n`` into ``rst_in_q``)
     - SIGNOFF PASS with every goal; 174.71 mW, final

The new pins themselves cost little. Within a few ps, the groups with a die port set the same slack as before, except the pass-through inputs, whose setup fell from +105.2 to +26.3 ps. That is the cost of their hold in scan shift. Sign-off refers the shift ports to the register nearest the mean TCK arrival at each corner, and at FF in top-d32lp-6 that is a register of the top's gate tap (``u_cfg_cdc.g_port[1].snap_hold_q[8]``) clocked 72 ps ahead of the pass-through registers on the root tap. The pass-through inputs, with their 0 ps minimum delay, therefore need about 85 ps of delay at FF, and the repair gave ``lt_in[35]`` four delay cells, which take about 300 ps at SS. In top-d32lp-4 sign-off chose a register of the configuration copy, and ``lt_in[35]`` had one. A repair that took the fast corner's reference as sign-off does was tried on the database of top-d32lp-6. It chose a register 17.5 ps after sign-off's, because the tool's own session counts arrivals in another way, and it was left out.

.. list-table:: Worst functional setup (SS) and hold (FF) of each interface group of the top alone, ps (``make report-interface-paths-d32lp``)
   :header-rows: 1

   * - group
     - top-d32lp-4
     - top-d32lp-6
   * - die inputs
     - +105.0 / +62.6
     - +108.5 / +59.4
   * - die outputs
     - +67.6 / +72.5
     - +78.6 / +68.1
   * - PCS and far inputs
     - +1157.9 / +38.8
     - +1163.7 / +38.6
   * - PCS outputs
     - +1449.2 / +14.9
     - +1421.8 / +16.7
   * - macro write
     - +128.7 / +6.3
     - +108.5 / +13.1
   * - macro read data
     - +164.2 / +222.3
     - +260.5 / +221.0
   * - macro read address
     - +112.6 / +14.9
     - +83.7 / +17.1
   * - macro gate enables
     - +126.8 / +85.4
     - +86.7 / +88.4
   * - bank select
     - +151.7 / +68.0
     - +134.2 / +70.5
   * - configuration
     - +153.9 / +61.3
     - +147.8 / +67.9
   * - status
     - +122.0 / +16.7
     - +130.1 / +21.2
   * - registers
     - +1862.8 / +20.5
     - +1820.4 / +15.8
   * - pass-through in
     - +105.2 / +28.7
     - +26.3 / +33.9
   * - pass-through stages
     - +337.1 / +106.1
     - +325.0 / +108.4
   * - pass-through out
     - +83.8 / +69.9
     - +87.1 / +59.9
   * - scan ends, functional mode
     - +56.4 / +16.2
     - +34.5 / +13.5
   * - rest of CK_ROOT
     - +155.8 / +28.8
     - +187.8 / +17.9

.. list-table:: The re-closed top against the first (whole sign-off with the record option, own checks on each layout)
   :header-rows: 1

   * - figure
     - top-d32lp-4
     - top-d32lp-6
   * - top setup, hold (sign-off)
     - +89.1 ps, +3.2 ps (shift, ``far3_ack_valid`` into ``u_port3``)
     - +26.1 ps (``lt_in[45]``), +6.0 ps (shift, ``rst_n`` into ``rst_in_q``)
   * - top hold in functional mode, at FF
     - +6.2 ps, into a bank 0 macro
     - +13.0 ps, into bank 0 macros of ports 0 and 1
   * - flat timing of both levels: setup, hold in func and shift
     - +58.9, +5.2, +6.3 ps
     - +9.4 ps (``lt_in[45]``), +7.6, +7.6 ps
   * - workload power of the die, whole run and steady full rate
     - 174.62 mW, 187.04 mW
     - 174.71 mW, 187.14 mW
   * - insertion from the die pin, CK_ROOT, CK_D2, CK_D4 (flat)
     - 480.2, 485.5, 486.9 ps
     - 475.2, 480.4, 481.9 ps
   * - trunk to the partitions' clock pins
     - 141.7 to 148.5 ps
     - 126.2 to 143.1 ps
   * - skew within the top, CK_ROOT and CK_D2
     - 63.4, 37.7 ps
     - 50.3, 54.1 ps
   * - skew across the hierarchy, CK_ROOT and CK_D2
     - 69.4, 58.3 ps
     - 71.7, 74.6 ps
   * - cross-ratio register pairs, within and across
     - 13.5, 64.7 ps
     - 13.5, 75.7 ps
   * - macro lead on the partitions' CK_D2 registers (means, slow)
     - 45.3 ps
     - 55.8 ps
   * - hold cells of the top, SLVT share of the die
     - 6.66%, 3.02%
     - 6.65%, 2.21%
   * - static drop of both levels, VDD and VSS
     - 1.30%, 1.62%
     - 1.39%, 1.42%
   * - die area (goal 62,800 um2)
     - 62,190 um2, not yet a goal
     - 62,190 um2, goal met

The partition is that of port-d32lp-7 in both, and the die's power moved by 0.09 mW over the whole run and 0.10 mW at steady full rate, where the top's own cells draw 8.85 mW against 8.74 mW. The steady figure is composed as before, from the steady run of the top (183.72 mW, which counts each partition with its whole-run 6.487 mW) and the partition's own steady 7.343 mW, and it stays over the 185.0 mW goal that is judged over the whole run. The thinnest margins are now the pass-through inputs' setup, +26.1 ps on the top alone and +9.4 ps flat, and the shift hold of the die inputs, +6.0 ps from ``rst_n`` and +6.9 ps from ``far3_ack_word[31]``.

Sign-off
--------

Both levels were first signed off with the record option on port-d32lp-7 and top-d32lp-4, as below. They were signed off again on port-d32lp-7 and top-d32lp-6 after the changes of the previous section, with the outline goals and the new extra benches (``runs/signoff-port-d32lp.txt``, ``runs/signoff-top-d32lp.txt``, and the figures of ``runs/signoff.csv``)::

    SIGNOFF PASS cpb_port_d32lp: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    PASS  goals        2 of 2 items passed
    figures: ... die_area_um2=6402.2 ... power_mw=6.4874 ... setup_slack_ns=0.068617 hold_slack_ns=0.007499
    SIGNOFF PASS cpb_top_d32lp: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    PASS  goals        6 of 6 items passed
    figures: ... die_area_um2=62190 ... power_mw=174.71 ... setup_slack_ns=0.026053 hold_slack_ns=0.005956

In those runs the default mutant draws caught 30 of 30 and 20 of 20 at both levels, with ``reset_window_nak`` and ``replays_carry`` among the benches; the design's bench alone catches 30 and 19 at the top, 29 and 18 in the partition, the figures that bind at a release. Coverage with every bench reached 100% of lines and 99.6% of branches at the top, 100% and 99.5% in the partition. The DRC deck again checked 132 of the top's 660 windows. Every own check passed on top-d32lp-6, and ``make check-d32lp-pins`` passed.

The first sign-off, of top-d32lp-4::

    SIGNOFF PASS cpb_port_d32lp: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    PASS  goals        1 of 1 items passed
    figures: ... power_mw=6.48742 ... setup_slack_ns=0.068617 hold_slack_ns=0.007499
    SIGNOFF PASS cpb_top_d32lp: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    PASS  goals        5 of 5 items passed
    figures: ... die_area_um2=62190 ... power_mw=174.62 ... setup_slack_ns=0.089094 hold_slack_ns=0.003188

The goals are the derivative's throughput, ack-to-credit and 220 ns goals, all at 16 cycles a flit and 3 cycles, and the two power goals: 6.49 mW against 7.2 mW for the partition and 174.62 mW against 185.0 mW for the die. The top's hold slack is thin, +3.2 ps in scan shift at FF from ``far3_ack_valid`` into ``u_port3`` and +6.2 ps in functional mode into a bank 0 macro. Coverage reached 99.7% of lines and 99.2% of branches at the top, 99.5% and 98.9% in the partition. The default mutant draws caught 30 of 30 and 19 of 20 in control logic at the top, and 29 of 30 and 20 of 20 in the partition; the survivors and the draws with seeds 2 and 3 are in the testbench's notes (Testbench, Power-recovered derivative). The DRC deck checked its draw of windows, 132 of the top's 660, and found no violation. ``make d32lp-equivalence`` proved the placed partition equal to the power-recovered RTL, and the sign-off command's ``equiv`` and ``rtl`` checks passed at both levels (the partition's ``rtl`` check rests on random cycles for 254 of its 14,284 compare points, the region counts of the ledger, as in the derivative).

Every own check passed on the two layouts (``make own-checks-d32lp``): the flat timing of both levels in both modes at SS and FF, the clock trees, the cross-ratio pairs with the 48 gating pairs among them, the hold cells, the threshold voltages, the floorplans, the summed drop, the scan shift through all 36 chains, the four-state run, the written constraints of each level, mode and corner, and the bench figures. ``make handoff-d32lp`` gathered the hand-off set of 34 files and its ``SHA256SUMS`` in ``build/handoff_d32lp/``. The cross-ratio report lists a gate's enable against the gate's own clock pin as a gating pair: 48 such pairs, from -158.0 ps (``beat_valid_q`` on CK_D4 into the odd word's gate on CK_D2) to -53.0 ps, since a gate stands ahead of its registers in the tree; their setup and hold are the gates' own checks, with at least +406.1 ps of setup and +91.7 ps of hold in the partition and +126.8 ps and +85.4 ps at the top's bank gates.

Derivative against power-recovered derivative
---------------------------------------------

The comparison in this section is of the first closure, top-d32lp-4. The re-closed top-d32lp-6 is set against it in the section top-d32lp-5 and top-d32lp-6.

Power is the sign-off command's workload power at TT, over the whole ``+test=workload +rt=460`` run (4.4 us, start and drain included) and, for the steady figure, over the bench's full-rate window from 838.9 to 3,694.1 ns (``from_ns`` and ``to_ns`` of the power step in configurations written for the purpose under ``build/steady``, not committed). A partition counts once, the die with its four partitions. The die's figure counts each macro's Liberty energy and the 3 mW a macro that the limits add for the IR analysis. Groups come from ``scripts/top_power_groups.py`` and ``scripts/port_power_groups.py``.

.. list-table:: Derivative (port-d32-2, top-d32-3) against power-recovered derivative (port-d32lp-7, top-d32lp-4)
   :header-rows: 1

   * - figure
     - derivative
     - power-recovered
   * - die workload power, whole run and steady full rate
     - 239.90, 245.58 mW
     - 174.62, 187.04 mW
   * - partition workload power, whole run and steady full rate
     - 8.533, 9.437 mW
     - 6.487, 7.343 mW
   * - partition: registers, clock tree, feedback muxes, other logic (whole run)
     - 3.644, 1.167, 0.238, 3.484 mW
     - 2.362, 1.024, 0.135, 2.966 mW
   * - partition, steady full rate, the same parts
     - 3.866, 1.175, 0.284, 4.111 mW
     - 2.620, 1.055, 0.161, 3.507 mW
   * - macros' Liberty energy, 32 macros, whole run and steady
     - 100.18, 101.42 mW
     - 44.79, 52.93 mW
   * - the 3 mW a macro that the limits add
     - 96.0 mW
     - 96.0 mW
   * - the top's own cells, whole run and steady
     - 9.59, 10.41 mW
     - 7.88, 8.74 mW
   * - the top's own registers, whole run
     - 1.49 mW
     - 0.38 mW
   * - partition cells and cell area (final layout)
     - 25,363, 3,695.7 um2
     - 23,062, 3,458.5 um2
   * - top's own cells and cell area
     - 31,147, 3,599.9 um2
     - 31,554, 3,652.9 um2
   * - synthesized cells, partition and top
     - 19,900, 11,007
     - 16,449, 10,369
   * - partition outline, routed utilization
     - 64.26 x 105.03 um (6,749.2 um2), 58.4%
     - 64.26 x 99.63 um (6,402.2 um2), 57.7%
   * - die
     - 322.596 x 199.26 um (64,280 um2), 1.62:1
     - 322.596 x 192.78 um (62,190 um2), 1.67:1
   * - setup and hold slack, partition and top (sign-off)
     - +76.9, +7.7 ps; +88.6, +12.1 ps
     - +68.6, +7.5 ps; +89.1, +3.2 ps
   * - flat timing of both levels: setup, hold in func and shift
     - +61.0, +9.6, +9.6 ps
     - +58.9, +5.2, +6.3 ps
   * - macro gate enables, setup and hold (top alone)
     - none
     - +126.8, +85.4 ps
   * - partition gate enables, setup and hold
     - none
     - +406.1, +91.7 ps
   * - insertion from the die pin, CK_ROOT, CK_D2, CK_D4
     - 399.5, 403.1, 405.5 ps
     - 480.2, 485.5, 486.9 ps
   * - partition insertion from its pin, CK_ROOT, CK_D2, CK_D4
     - 264.2, 267.9, 270.3 ps
     - 338.1, 343.3, 344.7 ps
   * - skew within a level: partition CK_ROOT, CK_D2, CK_D4; top CK_ROOT, CK_D2
     - 9.2, 7.9, 6.1; 22.9, 67.5 ps
     - 7.9, 8.5, 6.2; 63.4, 37.7 ps
   * - skew across the hierarchy, CK_ROOT, CK_D2, CK_D4
     - 49.6, 75.3, 22.4 ps
     - 69.4, 58.3, 13.1 ps
   * - cross-ratio flop pairs, within and across (largest)
     - 14.7, 72.1 ps
     - 13.5, 64.7 ps
   * - macro lead on the partitions' CK_D2 registers, flat at SS; flow's report at FF
     - 47.5; 0.0 ps
     - 45.3; 3.6 ps
   * - hold cells, partition and top
     - 3.68%, 6.09%
     - 5.86%, 6.66%
   * - SLVT share of the die's cells
     - 1.88%
     - 3.02%
   * - static IR drop summed, VDD and VSS (partition + top)
     - 2.12%, 2.06%
     - 1.30%, 1.62% (0.236 + 1.07, 0.217 + 1.41)

The interface groups of the top alone (``make report-interface-paths-d32lp``) are within a few ps of the derivative's except where the gates act. The worst setup and hold of each are given below, the derivative's from the specification (Derivative with 32-flit buffers, Interface margins).

.. list-table:: Worst setup (SS) and hold (FF) slack of each interface group, functional mode, ps
   :header-rows: 1

   * - group
     - derivative, top alone
     - derivative, flat
     - power-recovered, top alone
     - power-recovered, flat
   * - die inputs
     - +124.6 / +57.5
     - +86.7 / +42.9
     - +105.0 / +62.6
     - +73.6 / +42.7
   * - die outputs
     - +35.1 / +84.4
     - +61.0 / +88.7
     - +67.6 / +72.5
     - +82.4 / +81.7
   * - PCS and far inputs
     - +1307.2 / +48.0
     - +1269.8 / +33.5
     - +1157.9 / +38.8
     - +1112.9 / +19.7
   * - PCS outputs
     - +1468.1 / +24.1
     - +1496.4 / +30.0
     - +1449.2 / +14.9
     - +1471.1 / +24.7
   * - macro write
     - +129.6 / +14.7
     - no die port
     - +128.7 / +6.3
     - no die port
   * - macro read data
     - +235.4 / +211.1
     - no die port
     - +164.2 / +222.3
     - no die port
   * - macro read address
     - +146.6 / +14.9
     - no die port
     - +112.6 / +14.9
     - no die port
   * - macro gate enables
     - none
     - none
     - +126.8 / +85.4
     - no die port
   * - bank select
     - +159.3 / +27.4
     - no die port
     - +151.7 / +68.0
     - no die port
   * - configuration, status
     - +139.9 / +13.2
     - no die port
     - +122.0 / +16.7
     - no die port
   * - pass-through in, out
     - +130.0 / +23.2, +114.2 / +63.5
     - +110.5 / +18.1, +93.9 / +44.0
     - +105.2 / +28.7, +83.8 / +69.9
     - +96.2 / +21.3, +92.4 / +62.6
   * - scan ends, functional mode
     - +102.1 / +16.7
     - +82.7 / +16.7
     - +56.4 / +16.2
     - +58.9 / +11.7

The macro write side's hold fell from +14.7 to +6.3 ps, on a write-data input of a bank 0 macro, and the read data's setup from +235.4 to +164.2 ps. Both were traced later, and both were mended in top-d32lp-6 (section top-d32lp-5 and top-d32lp-6). Every group keeps positive slack.

The die saves 65.3 mW over the whole run. Of that, 55.4 mW is the macros' Liberty energy: the stand-in model charges 1.345 pJ on every edge of ``wclk`` and ``rclk`` whether the macro is enabled or not, and the gates stop the edges of a bank that is neither written nor read. A real macro that already saves the energy of its disabled edges would give much less of this, so this part of the saving rests on the stand-in model. The partitions save 8.2 mW (2.05 mW each) and the top's own cells 1.7 mW, 1.1 mW of it in the configuration copies and status snapshots, and those savings do not depend on the macro model. At steady full rate each bank is clocked half the time, and the die draws 187.0 mW, over its 185.0 mW goal, which is judged over the whole run as the derivative's 239.9 mW was (Design review, P1).

The static drop fell from 2.12% to 1.30% on VDD and from 2.06% to 1.62% on VSS, with the same grid and the same bump pitch. The drop follows the power that the power step gives each macro, its Liberty energy plus the 3 mW that the limits add, which fell from about 6.1 mW to about 4.4 mW a macro; the fall comes from that and not from the grid. Against the 3 mW a macro of the requirements both figures are conservative.

Clean clone
-----------

``make signoff THREADS=8 SIGNOFF_JOBS=8`` ran on a clean clone of commit deaeded with an empty build folder and the locked limits beside it. It ended with exit 0 after 7,612 s (126 min 52 s) on this machine, with no other run beside it. All nine configurations ended SIGNOFF PASS, the lock check passing in each, and every own check passed on the layouts of 1.1, the grade and both derivatives. The hand-off sets of 1.1, the grade and the derivative came out with the ``SHA256SUMS`` of run release-1.3, byte for byte, and the power-recovered derivative's figures and hand-off set equal those of port-d32lp-7 and top-d32lp-4 above. Its ``SHA256SUMS``::

    ace635cafd6bf92064460fe10a43dc75f19641f14571f91863672627a183727d  ./cpb_port_d32lp/constraints/cpb_common.sdc
    ad23523376fafeffe36ba30d2d195272146812d65772429af75f35bf1d6135b6  ./cpb_port_d32lp/constraints/cpb_port_d32lp.func.sdc
    c3240541837f22f92e7bde26f6a2bcbf493362bfa029abe8772fc4c3724ea7a6  ./cpb_port_d32lp/constraints/cpb_port_d32lp.shift.sdc
    a8290dda9355b13a3b53c08e314389d686b4c6f05dd302f4780acf0bbb6aded3  ./cpb_port_d32lp/cpb_port_d32lp.func.fast.sdc
    3b8e6d04647c605e20cc8fb04ca11dc5e4814257f48d3a6793ec22a7eb346ed1  ./cpb_port_d32lp/cpb_port_d32lp.func.slow.sdc
    0840bdd686a9fad8f5d574863f7b8ba1578fab60511012b94cb3f6ee344a6ca5  ./cpb_port_d32lp/cpb_port_d32lp.func.typical.sdc
    33a0f0d2de9b24f5769450ce2acde9b5972b176a0d5462d76c647d35d8b07c98  ./cpb_port_d32lp/cpb_port_d32lp.gds
    b40f0f648a9429a68d5d87f9992cc158978a58e9658dd1ccec65baf7f8dd2b5d  ./cpb_port_d32lp/cpb_port_d32lp.lef
    a19c18761bfa75cc0ba3f695093722ec1b4f39b2da803e615b386c489e88fce2  ./cpb_port_d32lp/cpb_port_d32lp.shift.fast.sdc
    d933d72c3e5820c29195934c70ce2dc76bef3ab6a6759349f6b737130b4900b6  ./cpb_port_d32lp/cpb_port_d32lp.shift.slow.sdc
    5fc03cff0acd486fedb894acb2254620b9c1ad28321e4d314161b3c461d1b135  ./cpb_port_d32lp/cpb_port_d32lp.shift.typical.sdc
    46b0cb0f8fca30975e4a7d632c28c505efc4f5e4632f1a569e98d74b63ce8c83  ./cpb_port_d32lp/cpb_port_d32lp.spef
    d3f9b59a7c9411464905d456bdfb5b6837d97aac2188c2d05242074585978832  ./cpb_port_d32lp/cpb_port_d32lp.v
    2038bc46b0085797f9e65002dccba23d0fc649ffea608e132adf12210b2c9eda  ./cpb_port_d32lp/cpb_port_d32lp_fast.lib
    c99de5c0ac7b53f14655eddffef2f4f9e85225dd5bbd99e530f43b83a5784a9d  ./cpb_port_d32lp/cpb_port_d32lp_slow.lib
    5f2673050fe2222e40904bd6f78ef0c2775402e1e7dd00756b22afab4e01f232  ./cpb_port_d32lp/cpb_port_d32lp_typical.lib
    ace635cafd6bf92064460fe10a43dc75f19641f14571f91863672627a183727d  ./cpb_top_d32lp/constraints/cpb_common.sdc
    7930ae0096b093dffdde28629243f57b00e385f53be6b2a34ee512d4102cdecd  ./cpb_top_d32lp/constraints/cpb_top_d32lp.func.sdc
    4d5bad795e545455d5ae8512836bc9f19a5df142301b17cd1993391edb0279f4  ./cpb_top_d32lp/constraints/cpb_top_d32lp.shift.sdc
    599a7ed29fc66516830506d31cde0e199ac964438877e6798aea71723d1ccd8e  ./cpb_top_d32lp/cpb_top_d32lp.func.fast.sdc
    4e2fedd3d8680e4d27c95caed1e16d306de0a6b10d3135c8c760d77437aa1acf  ./cpb_top_d32lp/cpb_top_d32lp.func.slow.sdc
    214c822a87c114e29dee4f66b5e87fe7c3eca1938287b5eb6cace8b28777c9fc  ./cpb_top_d32lp/cpb_top_d32lp.func.typical.sdc
    2de8cdb59104175bac0f0777ac57ccba719b17b31b8f2117cd41c9d9b9d2de03  ./cpb_top_d32lp/cpb_top_d32lp.gds
    34a3663c28595c61b1529f2d4dc46682271e6f18057e01e54232f7261d54ea2e  ./cpb_top_d32lp/cpb_top_d32lp.lef
    0683fd77510cde018aaba70657851399502bb80093d99cf66be9268abd2b537f  ./cpb_top_d32lp/cpb_top_d32lp.shift.fast.sdc
    3526dc6d9b19cef44ca785833399f1970c717db6edf51e106e42a62bf5953fe3  ./cpb_top_d32lp/cpb_top_d32lp.shift.slow.sdc
    0b8f3c39c2d5eeffef89253a60cbc04192055d0faaad9b3511f96cfc65f3b873  ./cpb_top_d32lp/cpb_top_d32lp.shift.typical.sdc
    6aabd261cc5f81be054632f99379452827fa84f8430993935b1ed4491fc4ce2c  ./cpb_top_d32lp/cpb_top_d32lp.spef
    5951d96928c2627055cae451eb9c8cf367aedaa71bce4536c34909643ed76268  ./cpb_top_d32lp/cpb_top_d32lp.v
    7e323988cfa8bf3fe3e62597fb5a7a81d9f83d1a24934d58df38212ddbaa1745  ./cpb_top_d32lp/cpb_top_d32lp_fast.lib
    7bfd4fe170dc287e145dd3bd26e5940faa458464d423e10b535c377e3bb66781  ./cpb_top_d32lp/cpb_top_d32lp_slow.lib
    6a281fd14664abaea6e0962069a81988bcf76c1009d3d9c25cb6c66a4f30f17c  ./cpb_top_d32lp/cpb_top_d32lp_typical.lib
    46eb62dfccff3b35bcd3e81e53682fac9056e00e8e6eb7322a3b5717be6365a6  ./cross_ratio_skew.tsv
    05a0fd92a3b63f710288681b41d671bfa255c635c56c798a1acf36698da286cf  ./cross_ratio_skew.txt

CI
--

``make test`` gained two lanes, one for the power-recovered top's bench, coverage and mutants with the side-by-side run and its must-fail case, and one for its flow through placement with the early sign-off, the proof of the placed partition, the floorplan check and the partition's bench and mutants. No check of release 1.3's CI was dropped. On a clean clone of commit cedfc1d with an empty home folder, ``.ci/run`` passed in 847 s, against 631 s for the five lanes of release 1.3. A first try on commit 999fca8 failed in the new flow lane: the placed partition lay at 53.4% against the floorplan check's lower bound of 54% for a placed layout, because the scan hops' delay cells come after placement. That lane now allows 53%, and the final layout is still held to 57 to 59%.

Not run or not closed
---------------------

* The DRC deck checked one draw of windows on each level (36 of the partition's 70, 132 of the top's 660); no further seeds were drawn.
* The thinnest margins of top-d32lp-6 are the pass-through inputs' setup, +26.1 ps on the top alone and +9.4 ps flat, which their scan-shift hold cells cost, and the shift hold of the die inputs, +6.0 ps. A repair that took sign-off's fast-corner reference was tried and not kept (section top-d32lp-5 and top-d32lp-6).
* The die draws 187.1 mW at steady full rate against the 185.0 mW goal, which is judged over the whole run (174.71 mW).
* The partition's pins stay where the pin placer put them, 1,483 of its 1,491 away from the derivative partition's, since the chiplet sees them only inside the block (Integration, Power-recovered derivative).
* The mutant draws with seeds 2 and 3 were not run again with the new extra bench; their survivors stand as listed in the testbench's notes, and no proof was run on a survivor of the power-recovered derivative.
