fix: paired freeing, the minimum of rst_n, and every level laid out again
=========================================================================

Two faults were found in the RTL that release 1.1, the 1,250 MHz grade and both derivatives share. The first is in the partition: credits of acknowledgements that cover several flits left at half the die port's rate. The second is at the top: an ``rst_n`` of the stated minimum that cut the configuration fetch left the HCLK side of the fetch handshake running. This record gives the cause and the mend of each, the layouts of every level built again from the mended sources, and what sign-off found. Runs were made with ``THREADS=8`` in the working tree, on the committed files named.

Credits of coalesced acknowledgements
-------------------------------------

The read scheduler freed at most one acknowledged flit in each CK_D2 cycle, and the credit ledger took a freed flit only in the first CK_ROOT cycle of each CK_D2 cycle. Freed credits therefore left at one every two CK_ROOT cycles, and each credit of an earlier word still waiting added 2 cycles to a word's latency. The documents turned the requirement into "11 cycles while no more than four such flits wait", and the testbench package measured only such words.

``fix/rtl.patch`` lets the scheduler free the flit after ``head_seq`` in the same CK_D2 cycle when it is also acknowledged and not being read (``free_second_*``). The allocator returns both slots on the same edge, and the ledger launches the second flit's credit in the second CK_ROOT cycle of the CK_D2 cycle. Credits now leave at the die port's rate of one a cycle, and a word's first credit leaves 3 cycles after the word is sampled, or w + 1 when w credits of earlier words are still to leave after that edge. The patch applies after ``eco/`` for 1.1 and the grade, and after ``d32/`` for both derivatives, before ``lp/``.

The locked testbench package now measures every word outside a replay. The directed cases of ``tests/bench/cpb_cases_tb.sv`` give, from the edge that samples the second word to its first credit:

.. list-table:: ``ack_coalesced`` and ``ack_window`` (CK_ROOT cycles, every port, four-state simulator)
   :header-rows: 1

   * - ACK of A flits, then one more on the next CK_D4 edge
     - without the patch
     - with it, every build
   * - A = 7
     - 13
     - 6
   * - A = 10
     - 19
     - 9
   * - A = slots - 1
     - not run
     - 14 (16 slots), 30 (32 slots)

The last row misses 11 cycles, and no freeing can do better, because the die port carries one credit a cycle in link order. It is listed in ``signoff/pending`` (``ack_credit_latency``). The design bench of both derivatives meets the same limit in ``die_errors`` at a round trip of 460 cycles, where a held window of 32 flits is released::

    fail run/test=die_errors,seed=1,rt=460: BENCH FAIL at 5911.416 ns, CK_ROOT edge 6657: port 0: ack to credit took 12 CK_ROOT cycles (ack sampled at edge 6645)

That run stops there on the RTL and on both netlists, and with it the coverage and mutant checks of both derivatives end in an error. All are listed in ``signoff/pending``. It was not run without the patch. In the 16-flit builds every design run passes and ``bench_ack_credit_cycles`` stays 3.

The pipeline model was brought to the paired freeing, with the latency property max(3, w + 1). It passes (995,706 states, 139 s), and a copy that frees one flit a cycle fails that property (Protocol models).

A reset that cuts the fetch
---------------------------

``rst_n`` clears the CK_ROOT side of the fetch handshake four cycles after it is first sampled low, but the HCLK side is reset by ``hresetn`` alone. An HCLK edge that caught the request just before it fell made a copy two HCLK edges later and raised its acknowledge, which the next fetch could take as its own or had to wait for. The interface gave ``rst_n`` a minimum of 2 cycles, which covered the reset pipeline and the divider but not this handshake.

The mend is the stated minimum, derived in the specification (Resets) and given in the interface and integration notes: 17 CK_ROOT cycles, 19 in the 1,250 MHz grade. It counts the request's clock insertion and crossing bound, so that any copy for the abandoned fetch, and the ``CFG_REJECTED`` bit that it sets, lands before E0 and its acknowledge is seen low before E11. The RTL is unchanged, and so is the counter snapshot, which ``rst_n`` does not reset on either side.

``reset_cut_fetch`` sweeps the second reset's offset k from 8 to 56 and the phase of HCLK in 50 steps. Without wire delays it fails 956 of 2,450 points at 2 cycles (die ready 22 to 60 cycles after E0 against 46 to 52), still finds copies of the abandoned fetch after E0 at 15 cycles (11 points) and none from 16 (Testbench). A first form of the minimum, 16 and 17 cycles from the fetch request at the die pin's edge, was raised after a review found that the request falls up to 0.38 ns later on the routed 1.1 top and may fall up to 1.48 ns later within the constraints (design review, Q1).

Layouts
-------

Every build reads the patched sources, and both levels of each were built again. The partitions and both derivatives' tops came out of the stage scripts as before.

.. list-table:: Flow figures after the final stage (flow's extraction, setup at SS, hold at FF)
   :header-rows: 1

   * - level
     - setup
     - hold
     - note
   * - ``cpb_port`` (1.1)
     - +91.1 ps
     - +11.0 ps
     - stage scripts unchanged
   * - ``cpb_port_1250``
     - +34.4 ps
     - +8.3 ps
     - stage scripts unchanged
   * - ``cpb_port_d32``
     - +77.0 ps
     - +8.4 ps
     - stage scripts unchanged
   * - ``cpb_port_d32lp``
     - +65.5 ps
     - +9.6 ps
     - stage scripts unchanged
   * - ``cpb_top_d32``
     - +64.0 ps
     - +18.1 ps
     - stage scripts unchanged
   * - ``cpb_top_d32lp``
     - +45.0 ps
     - +18.1 ps
     - stage scripts unchanged

The same figures came out at 4 and at 8 threads, and the final 1.1 top was byte for byte the same DEF at 6 and 8.

Top of 1.1
^^^^^^^^^^

Release 1.1's top had been a change of the routed 1.0 top. Built afresh from the patched sources with the 1.0 stage scripts, it missed setup on the die inputs. The worst path went through two hold cells of the scan-shift round::

    die0_flit_data[82] (in)                    414.8
    rebuffer132/Y (BUFx2_ASAP7_75t_R)          471.4
    hold20956/Y (HB3xp67_ASAP7_75t_R)          571.7
    hold20957/Y (HB3xp67_ASAP7_75t_R)          676.2
    u_port0/die_flit_data[82] (cpb_port)       -21.8 slack (VIOLATED)

In scan shift TCK reaches the partitions' input registers about 90 ps after the top's reference register at the fast corner, so the shift repair pads every die input with some 60 to 100 ps of delay there. An HB3 cell takes 41 ps at FF and about 100 ps at SS, and a pad sized to an 18 ps margin took two. The fixes were tried in turn, and each was kept:

.. list-table:: Top of 1.1, worst setup after the final stage (flow's extraction)
   :header-rows: 1

   * - run
     - change
     - setup
     - hold cells
   * - top-11-1
     - stage scripts of 1.0, one repair round in each mode
     - -21.8 ps
     -
   * - top-11-2
     - second repair round in both modes, as in the grade
     - +3.9 ps (sign-off +3.3 ps)
     -
   * - top-11-3
     - second shift round with buffers alone
     - +5.3 ps
     -
   * - top-11-4
     - the shift repair holds the die inputs to sign-off's reference register, 11.8 ps after its own (die0_flit_data[82]: +35.6 ps at sign-off, +22.2 ps in the repair's session)
     - +13.0 ps
     -
   * - top-11-5
     - both shift rounds pad with SLVT buffers alone
     - +18.2 ps (sign-off +21.1 ps, SIGNOFF PASS)
     - 17.76% (limit 10%); flat func setup -2.8 ps, flat shift hold -42.2 ps at ``lt_out``
   * - top-11-6
     - the first shift round leaves the die inputs and uses the delay cells, the second pads the die inputs with SLVT buffers, and the pass-through outputs are held 45 ps beyond the repair's reference, as in the derivatives
     - +50.7 ps (sign-off +51.5 ps, SIGNOFF PASS)
     - 13.25%; flat func setup +27.7 ps, flat shift hold -34.8 ps at FF

An SLVT buffer takes under twice its fast-corner delay at the slow corner, against 2 to 2.4 times for an RVT or LVT buffer and 2.5 times for a delay cell. Padding every end with SLVT buffers took the top's hold cells to 17.8% of its cell area, so the delay cells stay on the other ends.

Top of the grade
^^^^^^^^^^^^^^^^

The grade's die inputs have 800 ps, and the same pads do not fit. The grade's top took every setting of 1.1 in turn:

.. list-table:: Top of the 1,250 MHz grade, worst setup after the final stage (flow's extraction)
   :header-rows: 1

   * - run
     - change
     - setup
     - failing ends
   * - top-1250-5
     - stage scripts of release 1.2 (two repair rounds)
     - -123.6 ps
     -
   * - top-1250-6
     - second shift round with buffers alone
     - -102.4 ps
     -
   * - top-1250-7
     - the die inputs held to sign-off's reference
     - -76.8 ps
     -
   * - top-1250-8
     - both shift rounds with SLVT buffers alone
     - -51.2 ps
     - 288 die inputs, 254 of them into ``u_port2`` and ``u_port3``
   * - top-1250-9
     - the settings of top-11-6
     - -53.1 ps (sign-off -61.2 ps, SIGNOFF OPEN with the slack listed)
     - 376 ends at sign-off; hold cells 15.61%

At the fast corner the worst input needs its path from sign-off's reference to reach about 94 ps after it, with the repair's margin about 100 ps, because the partition's view asks for 89.6 to 102.5 ps of hold after its TCK pin, which the trunk reaches 16 to 35 ps before the reference. At the slow corner the same input has about 207 ps from the pin. Its wire and input buffer take about 60 ps there, and the cheapest pads, SLVT buffers, take 1.8 times their fast-corner delay, so the pads alone need some 175 ps against the 150 ps that are left. The die-input setup arcs of the release 1.2 partition's slow view, built again from commit dd0879e, lie about 30 ps lower on average than those of the new partition, and the top of release 1.2 closed with +15.1 ps on them. The cause is the scan clock's arrival at the partitions against the top's reference, which the pin placement of 1.1 that the grade keeps fixes. The grade's top is therefore not signed off, and the miss is listed in ``signoff/pending``. The hand-off set of the grade is gathered from top-1250-9.

Derivative's macro lead
^^^^^^^^^^^^^^^^^^^^^^^

With the derivative's tree setting of 40 ps (``CTS_MACRO_LEAD``), the flat check found the macros 36.3 ps ahead of the partitions' CK_D2 flops, under the plan's floor of 40 ps (47.5 ps in release 1.3). A target of 50 ps took the top's write-data hold to +6.6 ps and its setup to +12.3 ps at the flow's extraction (top-d32-5), against +18.1 and +64.0 ps, so the setting stayed at 40 ps. The macro inputs' hold is judged by sign-off, which passes at +9.1 ps. The miss is listed in ``signoff/pending``.

Pins
^^^^

The tops place their pins with the pin placer inside the regions of ``flow/cpb_top/pins.tcl``, and the new partitions moved their own pins (1,333 of the 1.1 partition's 1,482). Against the floorplan of release 1.1, built again at commit dd0879e, 2,704 of the 1.1 top's 3,640 pins moved along their edges: 2,036 PCS pins, 562 of the pass-through, 62 of the AHB port, 40 scan pins and the west control pins. The die streams and the far acknowledgements stayed. The grade takes the pins of the new 1.1 top, and the derivative's top moved too, so ``make check-d32lp-pins``, which compares the power-recovered derivative's pins with the derivative's hand-off LEF, fails: the power-recovered derivative keeps the pins of release 1.3's derivative from its committed pin file. Holding the tops to the pins of their releases, as the power-recovered derivative is held, was not done in this pass and is listed in ``signoff/pending``.

Sign-off
--------

Each configuration was signed off once with the record option on the final layouts, one whole run at a time, with ``-j 8``: the partitions in runs port-11-1, port-1250-3, port-d32-3 and port-d32lp-8 and the tops in runs top-11-6, top-1250-9, top-d32-4 and top-d32lp-7. ``cpb_port_d32`` was signed off twice, because its first run started before the pending rows of the checks that ``die_errors`` stops were written, and ``cpb_top_d32`` again after it, since a top's level check reads its partition's verdict.

.. list-table:: Sign-off of each level (setup at SS, hold at FF)
   :header-rows: 1

   * - level
     - verdict
     - setup
     - hold
     - open items
   * - ``cpb_port``
     - PASS
     - +101.8 ps
     - +8.1 ps
     - none
   * - ``cpb_top``
     - PASS
     - +51.5 ps
     - +14.7 ps
     - none
   * - ``cpb_port_1250``
     - PASS
     - +38.5 ps
     - +8.5 ps
     - none
   * - ``cpb_top_1250``
     - OPEN
     - -61.2 ps
     - +15.8 ps
     - slack
   * - ``cpb_port_d32``
     - OPEN
     - +80.7 ps
     - +8.3 ps
     - bench, coverage, mutants, gatesim
   * - ``cpb_top_d32``
     - OPEN
     - +80.8 ps
     - +9.1 ps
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

Excerpts of each run's report are in ``runs/signoff-*.txt``. The own checks ran on every build's layouts (``make own-checks-11``, ``own-checks-1250``, ``own-checks-d32``, ``own-checks-d32lp``):

.. list-table:: Own checks that miss
   :header-rows: 1

   * - build
     - check
     - figure
   * - 1.1
     - flat timing, hold in scan shift
     - -34.8 ps at FF (``ahb_hrdata[17]``, 312 ends), -38.6 ps at SS (``lt_out[130]``, 242 ends)
   * - 1.1
     - hold cells of the top
     - 13.25% of its cell area (4,810 of 25,971 cells), against 10%
   * - 1,250 MHz grade
     - flat timing, setup
     - -86.2 ps at SS on 514 ends, and hold in scan shift -40.8 ps at FF; hold cells of the top 15.61%
   * - derivative
     - macro lead
     - 36.3 ps, against 40 to 80 ps
   * - power-recovered derivative
     - ``make check-d32lp-pins``
     - the pins of release 1.3's derivative against the derivative's new LEF

The flat check refers the top's output ports to the mean TCK arrival of the registers of both levels, which in scan shift lies after that of the top's own registers. The shift repair of top-11-6 holds the pass-through outputs 45 ps beyond its reference, as the derivatives' repair does, which adds hold cells on the 288 pass-through outputs, and the flat shift hold still misses on them at SS and on the AHB read data at FF. Neither point was taken further in this pass.

``make equivalence``, ``grade-equivalence``, ``d32-equivalence`` and ``d32lp-equivalence`` proved every placed partition equal to its RTL. ``make d32lp-lockstep`` passed all 15 runs, ``die_errors`` up to the bench's stop at 12 cycles (17,975 equal samples), and the must-fail copy stopped 4 runs at a mismatch. ``make check-cases`` passed on all four builds and ``make check-cases-must-fail`` saw every case fail where its mend is missing. CI (``.ci/run``) passed on a clean clone of commit ebe6808 in 1,653 s beside a whole sign-off, and on a clean clone of commit 252d0bb in 1,451 s on an otherwise idle machine, over the 20 minutes aimed at.

Not run
-------

Mutant draws with seeds other than the default, DRC windows beyond each run's default draw, the steady full-rate power of the power-recovered derivative, the flat figures of the grade's release, and a ``make signoff`` on a clean clone. The derivatives' coverage and mutant checks did not run (listed). No simulation modelled metastability or wire delay in the fetch crossing: the reset minimum rests on the derivation.
