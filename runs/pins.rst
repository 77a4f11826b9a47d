pins: every level held to its release's pins, and make signoff on a clean clone
===============================================================================

The layouts of run fix carry the paired freeing and the reset minimum, but their tops missed limits that their releases met: hold cells of 13.25% (1.1) and 15.61% (grade) against 10%, the grade's die inputs 61.2 ps short of setup at sign-off, the flat hold of 1.1's outputs in scan shift, and a macro lead of 36.3 ps in the derivative. Their pins had also moved. This record gives the cause, the pin files that hold every level of 1.1, the grade and the derivative to its release, the repair settings that those layouts need, and the ``make signoff`` run on a clean clone that followed. Runs were made with ``THREADS=3`` to ``8`` in the working tree, with results that do not depend on the thread count, unless the clean clone is named.

Cause
-----

``fix/rtl.patch`` changes only the partition, and its ports are unchanged, but the stage scripts laid out every level afresh, and the pin placer placed the pins of a changed netlist anew. The partition's pins moved (1,333 of 1,480 in 1.1, 1,382 of 1,491 in the derivative), the top's pins followed them, and the tops then needed the scan-shift hold pads on the die inputs that run fix chased through five repair settings.

``make check-release-pins`` (below) on the hand-off sets of run fix, before the change::

    cpb_port: die_pins: FAIL (1 of 4 figures over their limit)
    cpb_top: die_pins: FAIL (1 of 4 figures over their limit)
    ...
    cpb_top_d32: die_pins: FAIL (1 of 4 figures over their limit)
    check-release-pins: FAIL

with 2,704 of the 1.1 top's 3,640 pins, 2,704 of the grade's and 2,708 of the derivative's off their place, and every partition's as above.

Pin files
---------

Release 1.4 (commit 04241a3, whose build files are those of dd0879e) was built again in a folder of its own, through the 1.0 top's views and both levels of the derivative. Its hand-off LEFs came out byte for byte as the release records give them (``cpb_port.lef`` 40d40748, ``cpb_top.lef`` 9c4fc159, ``cpb_port_d32.lef`` f2b505d0, ``cpb_top_d32.lef`` dba1a64f; runs release-1.1 and release-1.3). ``make release-pins RELEASE_BUILD=FOLDER`` derives from them ``flow/cpb_port/release_pins.def`` and ``flow/cpb_top/release_pins.def``, which 1.1 and the grade read, and ``flow/d32/port_pins.def`` and ``flow/d32/top_pins.def`` for the derivative. Each floorplan places every signal pin from its file (``flow/pin_map.tcl``), as the power-recovered derivative's top already did.

``make check-release-pins`` compares the hand-off LEF of each level of the three builds with its file, pin by pin (layer, shape, place), and first sees a copy of the 1.1 top's file with ``die1_flit_data[5]`` moved by 0.192 um fail. ``make signoff`` runs it.

Layouts
-------

Every level of the three builds was laid out again with its pin file. Two repair settings of each top were tried: those of run fix (a second round in both modes, shift pads of SLVT buffers alone, the repair's own shift constraints) and those of the releases (one round in each mode for 1.1, as release 1.0 had, and two for the grade). The sign-off figures are from ``signoff run --only timing``, the flat timing and cell counts from the own checks on the same layouts.

.. list-table:: Tops with the pins of their releases
   :header-rows: 1

   * - run
     - repair
     - setup, hold at sign-off
     - hold cells
     - flat timing: CK_ROOT setup, shift hold
   * - top-11-7
     - run fix's
     - +70.3, +15.5 ps
     - 5.70%
     - +98.1, +8.6 ps
   * - top-11-8
     - 1.0's
     - +70.3, +15.5 ps
     - 5.77%
     - +98.2, +8.6 ps
   * - top-1250-10
     - run fix's
     - +6.7, +12.6 ps
     - 7.13%
     - not run
   * - top-1250-11
     - the grade's release
     - +17.9, +12.6 ps
     - 7.38%
     - +3.9, +9.6 ps
   * - top-d32-6
     - the derivative's release
     - +108.0, +6.2 ps
     - 5.96%
     - +73.5, +10.5 ps

Before the change the same tops read -61.2 ps of setup at sign-off (grade) and hold cells of 13.25% and 15.61% (run fix). The derivative's macro lead came out at 60.4 ps in the flat check, against 36.3 ps. With the pins back, the settings of run fix gain nothing, so the builds take those of their releases again. ``constraints/cpb_top.shift_eco.sdc`` and ``constraints/cpb_top_1250.shift_eco.sdc`` stay in the tree outside the build, and run with the second round and its SLVT pads at commit a116d63.

Both 1.1 tops failed sign-off's electrical check on one net::

    fail slew/func/SS: 2 pins over; worst u_clock_ctrl.u_root_mux.u_ao/B2 0.3258 ns (at most 0.32), u_clock_ctrl.u_d2_gate.u_icg/SE 0.3258 ns (at most 0.32)

The net is ``scan_mode`` behind a BUFx3 near the west edge, which also drives the HCLK mux there and runs 150 um to the clock controller. Both modes hold ``scan_mode`` constant by case analysis, and the repair session then reports no slew on it, while sign-off judges the net all the same. With the case analysis lifted the session read 339 ps. ``flow/cpb_top/eco.tcl`` now looks for slew and capacitance misses with the test controls free and gives each buffer that drives one the strongest size of its Vt: in top-11-9, the layout of top-11-8 repaired again, the buffer became a BUFx12f and the net read 221 ps. ``repair_design`` with the controls free was tried first and rebuffered 641 nets, so it was not kept.

Testbench reset length
----------------------

The locked testbench now holds ``rst_n`` low for at least its stated minimum, 17 CK_ROOT cycles or 19 below 0.85 ns, whatever length a case asks for, where every reset case of the design bench had asked for 2 cycles. The fetch sweep of the ``registers`` run reads ``STATUS`` 16 times instead of 12, so that its reads still reach the edge at which ``CFG_LOADED`` rises. ``tb/cpb_tb.sv`` and ``eco/tb.patch`` were copied in from the lock, ``signoff lock`` passed, and every patch still applied. ``signoff run --only lock,design,bench`` then passed on the RTL of the four configurations of 1.1 and the grade, and left only the listed ``die_errors`` stop in the four of the derivatives::

    fail run/test=die_errors,seed=1,rt=460: BENCH FAIL at 5911.416 ns, CK_ROOT edge 6657: port 0: ack to credit took 12 CK_ROOT cycles (ack sampled at edge 6645)

The ``registers`` run simulates 41,977 CK_ROOT edges (37.3 us of its 40 us watchdog) at the default period and 44,957 (36.0 us) at 0.8 ns.

Record of the figures
---------------------

The record check compares a run's main figures with ``runs/signoff.csv``, and the new layouts moved them (the 1.1 top's setup by 20.1 ps and its cell area by 8.5%), so a whole run would have failed it. A first ``make signoff`` on a clean clone of 7e68bc3 was stopped once its layouts were built. On that build, each configuration was run with ``--only bench,size,placement,routing,power,slack,constrained,exceptions --record``, each in a copy of the checkout of its own, and each configuration's rows were taken into ``runs/signoff.csv``. The tops' runs had no partition run beside them, so they counted the partitions at their Liberty power (104.96 mW for the 1.1 top against 140.93 mW in run fix). Their power rows were therefore left at the figures of run fix, which lie within 2% of the new tops' own power plus four times the new partitions' (138.75 mW for 1.1). The record check of the whole run below compares them.

Clean clone
-----------

Commit a338ed9 was cloned into a new folder, with its ``build/`` linked to an empty folder and a copy of the locked limits beside the clone, and ``make signoff THREADS=8 SIGNOFF_JOBS=8`` was run once under ``/usr/bin/time -v``, with no other layout or whole sign-off beside it. Own checks on the layouts of the stopped clone ran beside it for about 25 minutes. It ended with exit 0 after 3 h 28 min 58 s of wall clock, with 9.1 GB of peak memory in one process.

.. list-table:: Sign-off in the clean-clone run (setup at SS, hold at FF)
   :header-rows: 1

   * - level
     - verdict
     - setup
     - hold
     - power
   * - ``cpb_port`` (port-11-2)
     - PASS
     - +107.7 ps
     - +6.5 ps
     - 8.45 mW
   * - ``cpb_top`` (top-11-9)
     - PASS
     - +71.7 ps
     - +15.5 ps
     - 138.8 mW
   * - ``cpb_port_1250`` (port-1250-4)
     - PASS
     - +28.3 ps
     - +8.3 ps
     - 9.54 mW
   * - ``cpb_top_1250`` (top-1250-11)
     - PASS
     - +17.9 ps
     - +12.6 ps
     - 149.1 mW
   * - ``cpb_port_d32`` (port-d32-4)
     - OPEN
     - +71.8 ps
     - +7.6 ps
     - 8.53 mW
   * - ``cpb_top_d32`` (top-d32-6)
     - OPEN
     - +108.0 ps
     - +6.2 ps
     - 239.8 mW
   * - ``cpb_port_d32lp`` (port-d32lp-8)
     - OPEN
     - +73.7 ps
     - +9.5 ps
     - 6.21 mW
   * - ``cpb_top_d32lp`` (top-d32lp-7)
     - OPEN
     - +55.7 ps
     - +12.0 ps
     - 173.5 mW

Each OPEN verdict rests only on the listed ``die_errors`` items of the derivatives (bench, gate-level runs, coverage, mutants) and, at the tops, on the partition's OPEN verdict (``levels``). The record check passed in every configuration, the tops' power rows among them. The equivalence proofs of every placed partition passed, ``make d32lp-lockstep`` passed, and so did ``make check-cases`` and ``make check-cases-must-fail``. Every own check passed on the layouts of all four builds, ``make check-release-pins`` passed on all six levels and saw its displaced copy fail, and ``make check-d32lp-pins`` passed. The power-recovered derivative's layouts came out byte for byte as in run fix.

.. list-table:: Before and after, from run fix and the clean-clone run
   :header-rows: 1

   * - figure
     - run fix
     - now
   * - 1.1 top, hold cells
     - 13.25%
     - 5.77%
   * - 1.1, flat timing: setup, hold in func and shift
     - +27.7, +11.0, -38.6 ps
     - +61.1, +8.6, +8.6 ps
   * - grade top, setup at sign-off
     - -61.2 ps
     - +17.9 ps
   * - grade, flat timing: setup, hold in func and shift
     - -86.2, +8.6, -40.8 ps
     - +3.9, +9.6, +9.6 ps
   * - grade top, hold cells
     - 15.61%
     - 7.38%
   * - derivative, macro lead
     - 36.3 ps
     - 60.4 ps
   * - top pins off their release's place (1.1, grade, derivative)
     - 2,704, 2,704, 2,708
     - 0, 0, 0

The thinnest margins are the grade's flat setup on the die inputs (+3.9 ps) and hold: +6.2 ps in the derivative top's sign-off and +6.5 ps in the 1.1 partition's.

Not run
-------

DRC windows beyond each run's default draw, mutant draws with seeds other than the default, and the power-recovered derivative's steady full-rate power. The grade's flat timing was not run on top-1250-10, which was not kept.
