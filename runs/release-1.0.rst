release-1.0: make signoff from a clean clone
=============================================

Commit c3c46aa was cloned into a new folder outside the working copy, its ``build/`` linked to an empty folder, and ``make signoff THREADS=8 SIGNOFF_JOBS=8`` was run once. Nothing else was given to it. Every line of its output was stamped with the time. The commit holds the layouts and figures of route-port-3 and route-top-4, and a testbench made stricter after them (the interface's simultaneous requests, and the cases that catch a slot released early).

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - synthesis, layout, GDS, views and written constraints of ``cpb_port``
     - 1 min 34 s
     - 23,497 routed cells, byte for byte the files of route-port-3
   * - the same for ``cpb_top``
     - 3 min 7 s
     - 22,315 routed cells, byte for byte the files of route-top-4
   * - sign-off of ``cpb_port``
     - 9 min 52 s
     - SIGNOFF PASS, 27 passed
   * - sign-off of ``cpb_top``
     - 15 min 28 s
     - SIGNOFF PASS, 29 passed
   * - own checks
     - 1 min 12 s
     - all 14 reports pass
   * - hand-off set
     - under 1 s
     - 26 files and ``SHA256SUMS`` in ``build/handoff/``

::

    SIGNOFF PASS cpb_port: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS cpb_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The goals check passed at both levels, the partition's outline at 6,386 um2 (goal 6,400) and the die at 49,964 um2 (goal 50,500). The record check compared each level's figures with ``runs/signoff.csv`` and passed, 21 items at the partition and 22 at the top. The lock check found no locked limits beside the clone, which lies outside the project's working folder, and had nothing to judge there. In the working copy it passes (runs route-port-3 and route-top-4). The mutant check caught 27 of 30 mutants at the partition, with the three known survivors in the counters' upper halves, and 30 of 30 at the top.

Against the working copy's build of route-port-3 and route-top-4, the DEF, GDS, netlist, parasitics, timing views, abstracts and written constraints of both levels are byte for byte the same, and so are all 26 files of the hand-off set and thirteen of the fourteen own-check reports. The figures of the README's targets table and of the route-port-3 and route-top-4 records are therefore those of this run. What differs comes from the stricter testbench, whose workload run ends 60 ns earlier and gives the activity for power and IR drop:

.. list-table::
   :header-rows: 1

   * - figure
     - route-port-3, route-top-4
     - release-1.0
   * - power in the workload, partition and top
     - 8.461 mW, 138.83 mW
     - 8.526 mW, 139.12 mW
   * - static IR drop of the partition, VDD and VSS
     - 0.247%, 0.240%
     - 0.249%, 0.243%
   * - summed IR drop, VDD and VSS (own check)
     - 1.84%, 1.90%
     - 1.84%, 1.90%

The DRC deck of the sign-off command checks a draw of 10 um windows, not the whole die: 36 of the partition's 72 windows and 105 of the top's 522 in this run. Both draws found no violation. Further draws are recorded in the runs table.

An earlier run of ``make signoff`` on commit 3f5c1a6, before the testbench was made stricter, had given the same layouts, verdicts and own checks. It was repeated on c3c46aa because the bench is part of the sign-off.

Hand-off set
------------

``build/handoff/SHA256SUMS`` of this run, the same as on commit 3f5c1a6::

    ace635cafd6bf92064460fe10a43dc75f19641f14571f91863672627a183727d  ./cpb_port/constraints/cpb_common.sdc
    e71ffe7ab470331c657beae63816498d52666727aa212297818b66e3c40668df  ./cpb_port/constraints/cpb_port.func.sdc
    c3240541837f22f92e7bde26f6a2bcbf493362bfa029abe8772fc4c3724ea7a6  ./cpb_port/constraints/cpb_port.shift.sdc
    39d4070eb1edeae9d9bf1fd14ee209e513a7ab3fd1f772b6b4ca896b867dd30b  ./cpb_port/cpb_port.func.sdc
    4b7b06df3a09e0ab73865805ce684f9d1cd742083034b216f9d74118fc906b33  ./cpb_port/cpb_port.gds
    40d40748ba6f3e29c527afb09c76674cdd5af5928c7a7a7afe06711343f3cab3  ./cpb_port/cpb_port.lef
    d68ada220204fee68954bdc3818b58184974e1177551e2b58846d922bd89d8bf  ./cpb_port/cpb_port.shift.sdc
    1333ccdc1e98c4fc461a679e9bd4c02e26ae8ede53a74edd6b8b78dbecfa5f0e  ./cpb_port/cpb_port.spef
    35f8211e0810e335480e9728bfd9ef127ee20acd1b8660ef60a551eb613983cb  ./cpb_port/cpb_port.v
    5713e212c227adebb78a268e4639dc00a788642f527c1ebf29be230e5ca733dd  ./cpb_port/cpb_port_fast.lib
    49f46efea959a852e7e7623c7e0ee82b86af1880de6e7dedbaf6687644c5719c  ./cpb_port/cpb_port_slow.lib
    b646f2d12f437f100a80958a3afcfe62678ec7c13437d248a20d4ea29bbd2786  ./cpb_port/cpb_port_typical.lib
    ace635cafd6bf92064460fe10a43dc75f19641f14571f91863672627a183727d  ./cpb_top/constraints/cpb_common.sdc
    7930ae0096b093dffdde28629243f57b00e385f53be6b2a34ee512d4102cdecd  ./cpb_top/constraints/cpb_top.func.sdc
    4d5bad795e545455d5ae8512836bc9f19a5df142301b17cd1993391edb0279f4  ./cpb_top/constraints/cpb_top.shift.sdc
    6621432b85ca485e3ef6a56f3411c11ba031ac0fe8fc682933c260c8648f20a1  ./cpb_top/cpb_top.func.sdc
    fa82a733dbd02a8ad3ed8423264bf34b28b88d439d89764b79b8dc4ac8be5bf5  ./cpb_top/cpb_top.gds
    9c4fc159a5eb020facde2a11040c8c55c1a486bf50459858498afca3879e7f23  ./cpb_top/cpb_top.lef
    a2d1a282e6429153c861069daf75c1f20dd769c04fee3d273d5291e1a30dc8eb  ./cpb_top/cpb_top.shift.sdc
    14b7fef88278e4e4eb3a452487183988feb72a31eaee424c521d76fad4880c1a  ./cpb_top/cpb_top.spef
    ca74d372d2ad5d96168ef8de078429cfe02c469a07020f0b5e72a3b8c9b32ecd  ./cpb_top/cpb_top.v
    84ce2cec7886ab072f1df551f53f88887246dc228bbe63268eb1cb90e61cf6d0  ./cpb_top/cpb_top_fast.lib
    6e56bb67b35914341d1ee3aadf8bd8b64df742f3d6255225a609286748ad17fe  ./cpb_top/cpb_top_slow.lib
    f3a68b5a81e675d2add9b33ebbfc78f2bc24b12c6ed7f9c0f330db4ea4242140  ./cpb_top/cpb_top_typical.lib
    25b92bb72df92559bde0a6097c48be256e967b28eb7caafc46e04b3f4c2f328c  ./cross_ratio_skew.tsv
    7a6881be19e6e138b9da101baeb308154d97ef6fb7358a06b285080105899acc  ./cross_ratio_skew.txt

What was not run
----------------

``make model`` (the protocol models) was not part of this run; its last run is model-1. The DRC deck saw only the windows named above. Scan capture is not constrained, so neither sign-off nor the own checks time it.
