release-1.3: make signoff from a clean clone, with the 32-flit derivative
=========================================================================

Commit e610404 was cloned into a new folder outside the working copy, with its ``build/`` linked to an empty folder and a copy of the locked limits placed beside the clone where the sign-off command looks for them, and ``make signoff THREADS=8 SIGNOFF_JOBS=8`` was run once under ``/usr/bin/time -v``. It rebuilt release 1.0, made the change of release 1.1 on it, built both levels of the 1,250 MHz grade and of the 32-flit derivative, proved the 1.1 top equal to the patched RTL and the placed derivative partition equal to its RTL, ran the sign-off command on all seven configurations, ran the own checks on the 1.1, grade and derivative layouts, and gathered a hand-off set for each. The run took 100 min 25 s (``Elapsed 1:40:25``, 632% of a CPU, 9.4 GB peak resident) and ended with exit status 0.

Commit e610404 holds the build inputs of commit ba57dc9, where the extra bench ``counter_wrap +wrap_all_ports`` joined the configurations of the 1.1 and derivative tops; the commits between them change records and documents only. The commits after e610404 change documents, records and the CI target ``test``, which ``make signoff`` does not use.

Step times are taken from the times of the files that each step wrote last, counted from the start. During the first 11 min 6 s a build of the layouts of commit 8119398 (release 1.2) ran beside it at lower priority (``nice -n 10``, also 8 threads) for the comparison below, so the first five steps ran on a shared machine.

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - synthesis, layout, GDS, views and written constraints of ``cpb_port``
     - 1 min 3 s
     - byte for byte the files of release 1.2
   * - the same for the 1.0 ``cpb_top``
     - 1 min 52 s
     - byte for byte the files of release 1.2
   * - the change of release 1.1, with its views, written constraints and pictures
     - 4 min 31 s
     - byte for byte the files of release 1.2
   * - both levels of the grade, with views and written constraints of each corner
     - 3 min 16 s
     - byte for byte the files of release 1.2
   * - both levels of the derivative, with views and written constraints of each corner
     - 3 min 37 s
     - GDS as in runs port-d32-2 and top-d32-3 (hashes of run drc-windows)
   * - equivalence of the 1.1 top with the patched RTL, then of the placed derivative partition with its RTL
     - 37 s
     - EQUIVALENT (exit 0) both
   * - sign-off of ``cpb_port``, ``cpb_top``, ``cpb_top-eco1``
     - 7 min 16 s, 11 min 47 s, 12 min 50 s
     - SIGNOFF PASS each
   * - sign-off of ``cpb_port_1250``, ``cpb_top_1250``
     - 8 min 49 s, 12 min 35 s
     - SIGNOFF PASS each
   * - sign-off of ``cpb_port_d32``, ``cpb_top_d32``
     - 10 min 11 s, 17 min 59 s
     - SIGNOFF PASS each
   * - own checks on the 1.1 layout, then its hand-off set
     - 1 min 16 s
     - all 14 reports pass, 26 files
   * - own checks on the grade's layouts, then its hand-off set
     - 1 min 8 s
     - all 14 reports pass, 34 files
   * - own checks on the derivative's layouts, then its hand-off set
     - 1 min 39 s
     - all 14 reports pass, 34 files

::

    SIGNOFF PASS cpb_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS cpb_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS cpb_top-eco1: 32 passed; not applicable: antenna, faults
    SIGNOFF PASS cpb_port_1250: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS cpb_top_1250: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS cpb_port_d32: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS cpb_top_d32: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both equivalence proofs ended equivalent with exit status 0: the 1.1 top against the patched RTL with ``scan_en`` and ``scan_mode`` held at 0 (``make eco1-equivalence``), and the placed derivative partition against its RTL with ``scan_en`` held at 0 (``make d32-equivalence``).

Checks of the sign-off command
------------------------------

The lock check passed in every configuration: 0 of 31 locked files missing or changed, no pending row off the locked list, and every locked limits file of the configuration's name included (two items in ``cpb_top-eco1``, whose limits come through the 1.0 top's). The record check passed in all seven, so every recorded figure lies within 2% of ``runs/signoff.csv``. The goals check passed in all seven. Those of the derivative, judged here for the first time with the outline goals of its locked limits:

::

    cpb_port_d32  die_area_um2 6749.2 (at most 6800)
    cpb_top_d32   bench_flit_cycles 16 (at most 16); bench_ack_credit_cycles 3 (at most 11);
                  bench_rt220_flit_cycles 16 (at most 16); bench_rt220_single_vc_flit_cycles 16 (at most 16);
                  die_area_um2 64280 (at most 64900)

In ``cpb_top-eco1`` the frozen, rebuilt and goals checks passed as in release-1.1 (1,817 cells added, 238 removed, none moved or resized, 3,803 nets rerouted, setup +42.2 ps, hold +10.3 ps). Every configuration's default mutant draw was caught in full, 30 of 30 and 20 of 20 control mutants. The benches reached 100% of lines at the partitions, the 1.1 top and the derivative top, and 99.6% and 99.7% at the 1.0 top and the grade's top; branches 99.3% to 99.6%.

The DRC deck of the sign-off command checked its default draw of 10 um windows: 36 of 72 windows of each 1.0-outline partition, 105 of 522 of each 1.0-outline top, 36 of the derivative partition's 77 and 132 of the derivative top's 660. No draw found a violation. Counted over every draw so far, 72 of 77 and 317 of 660 of the derivative's windows have been checked at least once (run drc-windows, on the same GDS).

Figures of the derivative
-------------------------

Every figure that the record check compares came out equal, to the digits recorded, to those of runs port-d32-2 and top-d32-3; the derivative's GDS of this run has the hashes that run drc-windows lists for those runs. Nothing moved. The main ones:

.. list-table::
   :header-rows: 1

   * - figure
     - port-d32-2, top-d32-3
     - release-1.3
   * - setup slack, partition and top (func SS)
     - +76.9, +88.6 ps
     - +76.9, +88.6 ps
   * - hold slack, partition and top (FF)
     - +7.7, +12.1 ps
     - +7.7, +12.1 ps
   * - die area, partition and top
     - 6,749.2, 64,280.5 um2
     - 6,749.2, 64,280.5 um2
   * - cell area, partition and the top's own
     - 3,695.65, 3,599.95 um2
     - 3,695.65, 3,599.95 um2
   * - placed cells, partition and top
     - 25,363, 31,147
     - 25,363, 31,147
   * - wire length, partition and top
     - 160,739, 666,172 um
     - 160,739, 666,172 um
   * - workload power, partition and die
     - 8.533, 239.904 mW (estimates)
     - 8.533, 239.904 mW (estimates)
   * - flits at a far round trip of 220 ns, all channels and one
     - 16.00, 16.00 cycles
     - 16.00, 16.00 cycles
   * - flat timing of both levels (own check): setup, hold in func and shift
     - +61.0, +9.6, +9.6 ps
     - +61.0, +9.6, +9.6 ps
   * - skew of the top's CK_D2, across the hierarchy, macro lead (own check)
     - 67.5, 75.3, 47.5 ps
     - 67.5, 75.3, 47.5 ps
   * - worst cross-ratio pair, within and across (own check)
     - 14.7, 72.1 ps
     - 14.7, 72.1 ps
   * - static IR drop summed, VDD and VSS (own check)
     - 2.12%, 2.06%
     - 2.12%, 2.06%
   * - SLVT share, top's own cells and die (own check)
     - 7.13%, 1.88%
     - 7.13%, 1.88%

Releases 1.0 to 1.2
-------------------

Commit 8119398 (release 1.2) was cloned into another new folder, and ``make port-backend top-backend eco1-backend grade-backend THREADS=8`` was run there on an empty build folder. Of the 425 files that it wrote other than logs, every one that holds a layout, a netlist, a view or constraints is byte for byte the same in this run's build at the same path: 42 ODB and 42 DEF files, 103 Verilog netlists (stages and results), 5 GDS, 19 SPEF, 15 Liberty, 5 LEF and 22 SDC files, the 6 pictures, and the reports, equivalence inputs and tables of synthesis and layout, 386 files in all. The other 39 differ as expected:

* 32 stage input hashes (``*.sha``), which list the stage scripts by content. The scripts were generalised for the derivative's module names, outline and macro rows after release 1.2, and these lists name the new contents; the files that the stages wrote did not change.
* 5 synthesis summaries (``results.txt``), which differ only in CPU seconds and peak memory.
* ``eco1/tb/cpb_tb.sv`` and ``eco1/tb/README.rst``, the testbench of release 1.1 patched with ``eco/tb.patch``, which gained the ``+wrap_all_ports`` option of ``counter_wrap`` and its description.

``build/handoff/SHA256SUMS`` of this run lists the same 26 files with the same hashes as in run release-1.1, and ``build/handoff_1250/SHA256SUMS`` the same 34 as in run release-1.2, so the 1.1 and grade hand-off sets are unchanged.

Hand-off set of the derivative
------------------------------

``build/handoff_d32/`` holds for each level, under the derivative's module names, the GDS, LEF, Liberty of the slow, typical and fast corners, netlist and SPEF, the source constraints of both modes with ``cpb_common.sdc``, and the written constraints of each mode and corner, with the cross-ratio skew report of the derivative. Integration, 32-flit derivative, says how it takes the place of 1.1's. ``build/handoff_d32/SHA256SUMS``::

    ace635cafd6bf92064460fe10a43dc75f19641f14571f91863672627a183727d  ./cpb_port_d32/constraints/cpb_common.sdc
    ad23523376fafeffe36ba30d2d195272146812d65772429af75f35bf1d6135b6  ./cpb_port_d32/constraints/cpb_port_d32.func.sdc
    c3240541837f22f92e7bde26f6a2bcbf493362bfa029abe8772fc4c3724ea7a6  ./cpb_port_d32/constraints/cpb_port_d32.shift.sdc
    443b45150486d3f187c8147679d52f30808e57f188406bbdee3d580b62a5e691  ./cpb_port_d32/cpb_port_d32.func.fast.sdc
    606fe87583f0171ede3d485754bc62f519006548858016350e6ee8a1705b5b75  ./cpb_port_d32/cpb_port_d32.func.slow.sdc
    d35f606456a958b57f8293197b230ed79256fd90bf21ca776f9a03eb895d8a41  ./cpb_port_d32/cpb_port_d32.func.typical.sdc
    120cf33f081db53bb1ee475355022c4cdea39ac0a539f417b66a551deb0849b8  ./cpb_port_d32/cpb_port_d32.gds
    f2b505d0fc6b84f767b8be9b8e907f04209ce50cf33e39a4ab3eb6fa41801a5f  ./cpb_port_d32/cpb_port_d32.lef
    dbf65c8948e3969e10aeae068e3b4d3e413c36c058fc1a739cbfe17d7422a0df  ./cpb_port_d32/cpb_port_d32.shift.fast.sdc
    07bdb24ba2e40ce0f119fc127e9ae3ddadecd49434febba07086c4901163f915  ./cpb_port_d32/cpb_port_d32.shift.slow.sdc
    c50dc5b92b83765c3f20950b31d5ca8ee100d44af39029843bfe3f9724ab26d3  ./cpb_port_d32/cpb_port_d32.shift.typical.sdc
    9c09e7df64f0bd48db33c9274a492291ec2609f07435ef1e06646ab137874c7e  ./cpb_port_d32/cpb_port_d32.spef
    ffdd5add87b805c0e9934636bfb05a71814c766608a37309cab130e4d618f357  ./cpb_port_d32/cpb_port_d32.v
    aee9790dfd068dfb5c82de1ed9fea42880d24e590e3ca3c46b6e861318f37aec  ./cpb_port_d32/cpb_port_d32_fast.lib
    8bb8b011647f568cd359fe150e9427237306e4e74e4598e1262b165b0e457fa6  ./cpb_port_d32/cpb_port_d32_slow.lib
    ff85b1b356bc0eca4d6a4fc7c11fd250648d0031912c4bac8de7eddebce10298  ./cpb_port_d32/cpb_port_d32_typical.lib
    ace635cafd6bf92064460fe10a43dc75f19641f14571f91863672627a183727d  ./cpb_top_d32/constraints/cpb_common.sdc
    7930ae0096b093dffdde28629243f57b00e385f53be6b2a34ee512d4102cdecd  ./cpb_top_d32/constraints/cpb_top_d32.func.sdc
    4d5bad795e545455d5ae8512836bc9f19a5df142301b17cd1993391edb0279f4  ./cpb_top_d32/constraints/cpb_top_d32.shift.sdc
    5725b38cac99cc697d2f8762a947eecdef53de98c0ca5b385f187a88b82eb7cd  ./cpb_top_d32/cpb_top_d32.func.fast.sdc
    3ed19d3e4b2b7a129ba8cf78d6396c530fa7c559e9213f67b2dffa2655919537  ./cpb_top_d32/cpb_top_d32.func.slow.sdc
    48256af1dda16e6f7a4f249ebeb65ee85d6975e49d7677d942611527e4f43198  ./cpb_top_d32/cpb_top_d32.func.typical.sdc
    d0dd9495031db41167d91081db6e759c6e1021f6f94fc960d90c2fe5422a5a51  ./cpb_top_d32/cpb_top_d32.gds
    dba1a64fe1ae5f3e3252022be2cb5d4af6d8fca6a30bad3041c52148d8a04eea  ./cpb_top_d32/cpb_top_d32.lef
    3a7948a42d54f6996fad5a1d3bffc9bee46c5c4dabe7b7d66d1893c06aabaa05  ./cpb_top_d32/cpb_top_d32.shift.fast.sdc
    f505157fe11c1f154f264fbbf7698760a92874b680f62fe47b9f0f5ef84fcb53  ./cpb_top_d32/cpb_top_d32.shift.slow.sdc
    6f547f8ad1be0131c685551ac540fe57e1102206718544ef63ea0140a39ab888  ./cpb_top_d32/cpb_top_d32.shift.typical.sdc
    0b1d365ac630f705ab8c5e0a8b405913fa73cf86c378bea28bb1a8021e46d03b  ./cpb_top_d32/cpb_top_d32.spef
    42d323b9887a64e47245394ccf25d10ac0a7a329c6561e704e0f9c98ffc9daee  ./cpb_top_d32/cpb_top_d32.v
    ba16f4c1ca88ef73e8c4653327c352c0c1e7d53fd6d585b1ab46a9b0b26f1da5  ./cpb_top_d32/cpb_top_d32_fast.lib
    99de853705460d41b36cc208ad3577103b0e7fd3736f0062d45e35f3aaaac7c3  ./cpb_top_d32/cpb_top_d32_slow.lib
    396231a34aee1663f9d4ac200212dd1a4e7688f57f28046d71fd1d85571fd5f8  ./cpb_top_d32/cpb_top_d32_typical.lib
    47560a1371ef8f1eea87b0120cefcb64d731cf2e818272ceb46d0b86954cdf10  ./cross_ratio_skew.tsv
    d907c5411b223b034ac1b5e4bd7f4090639ecf091a008efa7f884ea16d977bf3  ./cross_ratio_skew.txt

The GDS names the buffer macro's cell ``fakeregfile_128x64`` without defining it; the chiplet supplies its layout (Integration, Known gaps). The written constraints of the derivative's top begin with a comment that lists the Liberty files read when they were written, and it names the partition's view ``cpb_port_<corner>.lib``, its file name in the layout's build folder, where the hand-off set names it ``cpb_port_d32_<corner>.lib``. The comment has no effect, and it is left as it is.

CI
--

After the release run, the CI target ``test`` was split into lanes that run side by side, and the proof that the placed derivative partition equals its RTL (``make d32-equivalence``) joined it. Each form was run once through ``.ci/run`` on a clean clone with an empty home folder (``env -i`` with only ``PATH``, ``HOME`` and ``CI`` set), one at a time on the same machine as the release run, and each passed:

.. list-table::
   :header-rows: 1

   * - form of ``make test``
     - time
     - longest lane
   * - serial, as on commit e610404, without the derivative partition's proof
     - 1,447 s
     - n/a
   * - five lanes, the derivative's partition bench and mutants in the derivative's bench lane
     - 1,025 s
     - that lane, 1,024 s
   * - five lanes, the derivative's partition bench and mutants after the derivative's flow (the committed form)
     - 631 s
     - the derivative top's bench, coverage and mutants, 630 s

The lanes run the same commands with the same output folders as the serial form, each sign-off command with three jobs in place of eight, so every check of the serial form still runs; the lanes add ``make d32-equivalence``, which ended equivalent. The committed form printed 14 partial sign-off summaries (the bench group and the early group of each of the seven configurations), the three floorplan checks and the four-state check passed, and the three equivalence proofs of placed partitions were equivalent. The CI host may be slower than this machine; the serial form had taken 1,346 s and 1,236 s on an earlier one.

What was not run
----------------

The DRC deck saw only the windows named above. Scan capture is not constrained, so neither sign-off nor the own checks time it. The protocol models were not part of this run (run model-2). The extra benches (``counter_wrap`` at the three partitions and at the 1.1 and derivative tops) run on the RTL only, not on the netlists, and the bench has no gate-level run with cell delays. Mutant draws with other seeds were not part of this run (Testbench). The 1.2 build used for the comparison ran its backends only; its sign-off, own checks and hand-off were not run again.
