release-1.4: make signoff from a clean clone, with the power-recovered derivative
=================================================================================

Commit 04241a3 was cloned into a new folder outside the working copy, with its ``build/`` linked to an empty folder and a copy of the locked limits placed beside the clone where the sign-off command looks for them, and ``make signoff THREADS=8 SIGNOFF_JOBS=8`` was run once under ``/usr/bin/time -v``, with no other layout or sign-off run beside it. It rebuilt releases 1.0 to 1.3, built both levels of the power-recovered derivative with its pins from the derivative's hand-off LEF, proved the 1.1 top and the placed partitions of both derivatives equal to their RTL, ran the side-by-side simulation against the derivative's RTL, ran the sign-off command on the nine configurations and the own checks on the layouts of 1.1, the grade and both derivatives, gathered the four hand-off sets and compared the power-recovered top's pins with the derivative's.

It ended with exit 0 after 9,019 s (2 h 30 min 19 s of wall clock, 9.4 GB of peak memory in one process). All nine configurations ended SIGNOFF PASS, every own check passed on the layouts of 1.1, the grade and both derivatives, and ``make check-d32lp-pins`` passed. Both equivalence proofs and the proof of the placed power-recovered partition ended equivalent, and the side-by-side run found the outputs of both RTLs equal on all 15 runs.

The commits after 04241a3 change documents and records only.

::

    SIGNOFF PASS cpb_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS cpb_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS cpb_top-eco1: 32 passed; not applicable: antenna, faults
    SIGNOFF PASS cpb_port_1250: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS cpb_top_1250: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS cpb_port_d32: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS cpb_top_d32: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS cpb_port_d32lp: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS cpb_top_d32lp: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Checks of the sign-off command
------------------------------

The lock check passed in every configuration, with no pending row of the testbench left in the lock. The goals check of ``cpb_top_d32lp`` judged six goals, among them the new outline goal (62,190 against 62,800 um2), and that of ``cpb_port_d32lp`` two (6,402.2 against 6,450 um2, and the power goal). The DRC deck checked its default draw of windows in each configuration, 132 of the power-recovered top's 660 and 36 of its partition's 70, with no violation.

Figures of the power-recovered derivative
-----------------------------------------

Every figure of ``cpb_port_d32lp`` and ``cpb_top_d32lp`` in the sign-off reports came out equal to that of runs port-d32lp-7 and top-d32lp-6, and the record check compared them with ``runs/signoff.csv`` and passed: workload power 6.487 and 174.71 mW, setup +68.6 and +26.1 ps, hold +7.5 and +6.0 ps, die area 6,402.2 and 62,190 um2. The own checks gave the figures of record d32lp, and the pin comparison counted 864 north-edge pins moved 6.48 um down, eleven west pins moved with the north-west corner and none other.

Hand-off sets
-------------

``build/handoff/SHA256SUMS``, ``build/handoff_1250/SHA256SUMS`` and ``build/handoff_d32/SHA256SUMS`` of this run are byte for byte those of run release-1.3, so the hand-off sets of 1.1, the grade and the derivative are unchanged. ``build/handoff_d32lp/`` holds the 34 files of the power-recovered derivative, laid out as the derivative's and equal to those gathered in the working build from runs port-d32lp-7 and top-d32lp-6. Its ``SHA256SUMS``::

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
    06c584e09b1211819fe5cfdcf246a34f13d4f450e97d6c600318d15252d73720  ./cpb_top_d32lp/cpb_top_d32lp.func.fast.sdc
    bd72378c8495e2d902c66b13fad293753e173eca417a40d4aef529f361cca506  ./cpb_top_d32lp/cpb_top_d32lp.func.slow.sdc
    75baec637df556971ca34a550d350d62d35c9ecdb55fc3f6f5e61341c15df5f7  ./cpb_top_d32lp/cpb_top_d32lp.func.typical.sdc
    017bd36b17d58da5e71c97863d33c8f43386110d3b336cec905d9406cfa5f9ab  ./cpb_top_d32lp/cpb_top_d32lp.gds
    252d4b3c7b04a52ac4639c4bdb47341448ce227f81f767b7cde1b114c1994be5  ./cpb_top_d32lp/cpb_top_d32lp.lef
    7117cf33475a211f36884b06db243eb4c3834a4aa0e01d7a9b1afbd50cf83135  ./cpb_top_d32lp/cpb_top_d32lp.shift.fast.sdc
    a44fe8427e347ef53bc91b499c276e819b34bfe0dec76eee60e4a9eade819837  ./cpb_top_d32lp/cpb_top_d32lp.shift.slow.sdc
    2800a1171e97f6a4961d69719ad712a7f554ea13fc30ed26cd0474242ee786e8  ./cpb_top_d32lp/cpb_top_d32lp.shift.typical.sdc
    18b17c57a1754e06c0e8e5c0687f133366581685ff157e48715e0c105fb3da39  ./cpb_top_d32lp/cpb_top_d32lp.spef
    858eeac1942edfa80386d04385646c4f507aad6fbaa6a227247233d536c9954c  ./cpb_top_d32lp/cpb_top_d32lp.v
    9cf2b8cfa887951effe2b17f980d4a5d7809e865409f697f142dfe67cbb8aa96  ./cpb_top_d32lp/cpb_top_d32lp_fast.lib
    61e16de370c69a1611fa8a23eba662ff436cc972c9a83b25e46fa9dd81f108df  ./cpb_top_d32lp/cpb_top_d32lp_slow.lib
    8669fb49709acb64cd139c7eed32a5096a07306be2685079b0ac03dc7322284d  ./cpb_top_d32lp/cpb_top_d32lp_typical.lib
    a420b01cf4b6dd3f4592b90b60537a0845d8ae93ed04b809a225b55af3712578  ./cross_ratio_skew.tsv
    329858ca4d5514e292ad5f503debb1c1031dcbf2d9d8c00ebb92bc1660b20b52  ./cross_ratio_skew.txt

The GDS names the buffer macro's cell ``fakeregfile_128x64`` without defining it, as in every earlier set (Integration, Known gaps).

CI
--

``.ci/run`` passed twice on clean clones with an empty home folder and no lane dropped: in 1,130 s on commit 89ad06b, which holds the same build and test inputs as 04241a3, with a whole sign-off of the partition running beside it, and in 1,162 s (19 min 22 s) on commit 1a0fe03 with nothing else running. The seven lanes took 847 s before the extra bench of the power-recovered derivative joined the mutant runs of its top and partition (run d32lp, CI), so CI now lies within a minute of the 20 minutes aimed at; the two timings show a spread of about 30 s between runs.

Not run
-------

* Only the default DRC draw of each configuration was checked.
* The mutant draws with seeds 2 and 3 of the power-recovered top were not run again.

