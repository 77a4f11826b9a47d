release-1.2: make signoff from a clean clone
=============================================

Commit 8119398 was cloned into a new folder outside the working copy, with its ``build/`` linked to an empty folder and a copy of the locked limits placed beside the clone where the sign-off command looks for them, and ``make signoff THREADS=8 SIGNOFF_JOBS=8`` was run once. It rebuilt release 1.0, made the change of release 1.1 on it, built both levels of the 1,250 MHz grade, proved the 1.1 top equal to the patched RTL, ran the sign-off command on all five configurations, ran the own checks on the 1.1 layout and on the grade's, and gathered a hand-off set for each. The run took 82 min 5 s and ended with exit status 0. Step times are taken from the times of the files that each step wrote last.

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - synthesis, layout, GDS, views and written constraints of ``cpb_port``
     - 1 min 24 s
     - byte for byte the files of route-port-3
   * - the same for the 1.0 ``cpb_top``
     - 2 min 36 s
     - byte for byte the files of route-top-4
   * - the change of release 1.1, with its views, written constraints and pictures
     - 5 min 47 s
     - byte for byte the files of eco1-top-4
   * - both levels of the grade, with views and written constraints of each corner
     - 4 min 17 s
     - byte for byte the layouts of port-1250-2 and top-1250-4
   * - equivalence of the 1.1 top with the patched RTL
     - 37 s
     - EQUIVALENT (exit 0)
   * - sign-off of ``cpb_port``, ``cpb_top``, ``cpb_top-eco1``
     - 8 min 9 s, 15 min 14 s, 15 min 56 s
     - SIGNOFF PASS each
   * - sign-off of ``cpb_port_1250``, ``cpb_top_1250``
     - 9 min 59 s, 14 min 56 s
     - SIGNOFF PASS each
   * - own checks on the 1.1 layout, then its hand-off set
     - 1 min 37 s
     - all 14 reports pass, 26 files
   * - own checks on the grade's layouts, then its hand-off set
     - 1 min 33 s
     - all 14 reports pass, 34 files

::

    SIGNOFF PASS cpb_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS cpb_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS cpb_top-eco1: 32 passed; not applicable: antenna, faults
    SIGNOFF PASS cpb_port_1250: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS cpb_top_1250: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The lock check compared the project with the locked limits, bench and RTL in every configuration and passed (``PASS  lock  3 of 3 items passed``, 2 of 2 in ``cpb_top-eco1``, whose limits are included through the 1.0 top's). The record check passed in all five, so every main figure lies within 2% of ``runs/signoff.csv``, and the grade's sign-off figures are those of port-1250-2 and top-1250-4: partition setup +38.1 ps and hold +5.2 ps, top setup +15.1 ps and hold +15.6 ps. In ``cpb_top-eco1`` the frozen, rebuilt and goals checks passed as in release-1.1. Every configuration's mutants were all caught (100%, and 100% of control mutants), and the benches of the patched testbench reached 99.7% of lines and 99.3% of branches at the top. The bench of the patched testbench printed ``fetch_ready_cycles`` 46 to 52 in ``cpb_top-eco1`` and 50 to 56 in the grade, whose bench runs at 0.8 ns.

The DRC deck of the sign-off command checks a draw of 10 um windows, here 36 of a partition's 72 and 105 of a top's 522 in each configuration. No draw found a violation.

Hand-off sets
-------------

``build/handoff/SHA256SUMS`` of this run lists the same 26 files with the same hashes as in run release-1.1, so the 1.1 hand-off set is unchanged. The grade's set, ``build/handoff_1250/``, carries the written constraints one file for each mode and corner. Its abstracts ``cpb_port.lef`` and ``cpb_top.lef`` are byte for byte those of 1.1, so the grade has exactly the outline and pins of 1.1. ``build/handoff_1250/SHA256SUMS``::

    ace635cafd6bf92064460fe10a43dc75f19641f14571f91863672627a183727d  ./cpb_port/constraints/cpb_common.sdc
    042d3bde1c94f380bb4a32f9f6ff6bd2eea92dff16eb6e3d63373cf2ef6598ba  ./cpb_port/constraints/cpb_port_1250.func.sdc
    c3240541837f22f92e7bde26f6a2bcbf493362bfa029abe8772fc4c3724ea7a6  ./cpb_port/constraints/cpb_port_1250.shift.sdc
    1402a0c2cf1189065840b9e2f48f0451bb0fb35ada49869a5f91e33fae4ce5e9  ./cpb_port/cpb_port.func.fast.sdc
    399e5041f1ce0878ca4f6762e2ef28ed84d8d8df3587be4eef8ceeae78919e30  ./cpb_port/cpb_port.func.slow.sdc
    82e2e51c946b6aacbc66a2aa0e2cfffa2e29b4f259a41d8f9790ed308cc1009d  ./cpb_port/cpb_port.func.typical.sdc
    b6fc5101fa655d996ed9212ff013e9155440711c4ac977da3b7fb7f330aa9b33  ./cpb_port/cpb_port.gds
    40d40748ba6f3e29c527afb09c76674cdd5af5928c7a7a7afe06711343f3cab3  ./cpb_port/cpb_port.lef
    27b07cdf28be03e592b2d66bc0353b1e8488e0f8afde1379b88d367a385ad52b  ./cpb_port/cpb_port.shift.fast.sdc
    f38d5fd6bfee0ee854a4977a5f67dd3a0685d5b12348b57e09f62c344acd7584  ./cpb_port/cpb_port.shift.slow.sdc
    cfc23ff6fdb5c8eef01c837eab589dbdf4d692735272958f75158f3dbce7e0d7  ./cpb_port/cpb_port.shift.typical.sdc
    cb946972ea0da2e939cfae456653bb04f3605fc0eaaad1b5ac0e5605430a20ed  ./cpb_port/cpb_port.spef
    bd80723f887ca3dea56aa480a9343d555545aedd4d97f2bbc4e8edf55fcb20e6  ./cpb_port/cpb_port.v
    417872db1b7ecab6d736daf42b775e321a21b14fbae0e3e565ead4c5ba1c4d26  ./cpb_port/cpb_port_fast.lib
    a5a3f21b76a099e0b36f3e17f47d59e534c334163c37bda2f15f35d851d089e0  ./cpb_port/cpb_port_slow.lib
    9fabbd12e68d63be7a5bb9cb7f290047edf9c1ee507f5348be9ce90f72b56bea  ./cpb_port/cpb_port_typical.lib
    ace635cafd6bf92064460fe10a43dc75f19641f14571f91863672627a183727d  ./cpb_top/constraints/cpb_common.sdc
    0e7cd210ab575b0ad40fb3e4831144a8c01842e1ff197ab7a68d57957035d15b  ./cpb_top/constraints/cpb_top_1250.func.sdc
    456d28854777bba4a72716c4d5b088f990333b487039af4d84775dc891710f16  ./cpb_top/constraints/cpb_top_1250.shift.sdc
    5d4b1e865a14759a788d69624f4ad4ec33ed8a98a47987544b72160517f02884  ./cpb_top/cpb_top.func.fast.sdc
    451442e8b56ca0e6b0daa0b7a2dbfd20790cc700f6abff5eaedcc0b85e49b09d  ./cpb_top/cpb_top.func.slow.sdc
    38956f4f2003c3c6b5fd7d41dce4755a3fc0d53238ceacb25720e1d8ed0ee6b5  ./cpb_top/cpb_top.func.typical.sdc
    4b402958a1a4bee528d1dbd8687e23507b1b9558fd7f6cbaf15f618fbec18542  ./cpb_top/cpb_top.gds
    9c4fc159a5eb020facde2a11040c8c55c1a486bf50459858498afca3879e7f23  ./cpb_top/cpb_top.lef
    6f37777aae97c2a4fdd183e3fdbc4fb0098eb4ac2514d665e9a5b941f2e7b3a8  ./cpb_top/cpb_top.shift.fast.sdc
    70d98a2e63122428671555b373144d05dd25d7bca1af06d7fc5f42ba53bf2359  ./cpb_top/cpb_top.shift.slow.sdc
    8bb7a69f08c106e262fa0bebadf2a8b87088bcaa48d315b9770e94b824412533  ./cpb_top/cpb_top.shift.typical.sdc
    acb0263345cf649b1cdf57130c1163ef61bcc2b65828db002a3811368052abc3  ./cpb_top/cpb_top.spef
    afca17de3ebcc85dba7b768894968a3ad6473b25967996e710c170d3da2118db  ./cpb_top/cpb_top.v
    473def17cd03569e1140ecb9c1eba36bf871b3a21406c648799dff7c1af8d38e  ./cpb_top/cpb_top_fast.lib
    b16e8913a87a530e206c2009536a1e1b0f35c4140e60e730252b9c97ba4fdc80  ./cpb_top/cpb_top_slow.lib
    d89fd6fd999ac492cded043b2da56ea72ab18584047d2f4c1880a7de5aabddd3  ./cpb_top/cpb_top_typical.lib
    9b9624bbff44e06be891bb2e5b03582f70f4c459d535bbcde8a8e0432e142165  ./cross_ratio_skew.tsv
    bf0c4a7f5da328a1d4a55d598313d7320c33cbb7b200a68bb6f947e5e500aa24  ./cross_ratio_skew.txt

What was not run
----------------

The DRC deck saw only the windows named above. Scan capture is not constrained, so neither sign-off nor the own checks time it. The protocol models were not part of this run (run model-2). The partition's extra bench ``counter_wrap`` is simulated on the RTL only, not on the netlists, and the bench has no gate-level run with cell delays.
