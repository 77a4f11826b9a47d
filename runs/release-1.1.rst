release-1.1: make signoff from a clean clone
=============================================

Commit de8a389 was cloned into a new folder outside the working copy, its ``build/`` linked to an empty folder, and ``make signoff THREADS=8 SIGNOFF_JOBS=8`` was run once. It rebuilt release 1.0, made the change of release 1.1 on the routed 1.0 top (run eco1-top), proved the 1.1 top equal to the patched RTL, ran the sign-off command on ``cpb_port``, ``cpb_top`` and ``cpb_top-eco1``, ran the own checks on the 1.1 layout and gathered the 1.1 hand-off set. The run took 48 min 38 s and ended with exit status 0. Step times are taken from the times of the files that each step wrote last.

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - synthesis, layout, GDS, views and written constraints of ``cpb_port``
     - 1 min 25 s
     - byte for byte the files of route-port-3
   * - the same for the 1.0 ``cpb_top``
     - 2 min 59 s
     - byte for byte the files of route-top-4
   * - synthesis of the patched top, the change, repair, GDS, views, written constraints and pictures
     - 6 min 35 s
     - byte for byte the files of eco1-top-4
   * - equivalence of the 1.1 top with the patched RTL
     - 39 s
     - EQUIVALENT (exit 0)
   * - sign-off of ``cpb_port``
     - 8 min 14 s
     - SIGNOFF PASS, 27 passed
   * - sign-off of ``cpb_top``
     - 12 min 35 s
     - SIGNOFF PASS, 29 passed
   * - sign-off of ``cpb_top-eco1``
     - 15 min 9 s
     - SIGNOFF PASS, 31 passed
   * - own checks on the 1.1 layout
     - 1 min 1 s
     - all 14 reports pass
   * - hand-off set of release 1.1
     - 1 s
     - 26 files and ``SHA256SUMS`` in ``build/handoff/``

::

    SIGNOFF PASS cpb_port: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS cpb_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS cpb_top-eco1: 31 passed; not applicable: lock, antenna, faults

In ``cpb_top-eco1`` the frozen check passed with the committed list of what the change alters (4 clock tree, 238 placement and 157 logic changes allowed), the rebuilt check found that list equal to the one the build wrote, and the goals check passed its ten goals (1,817 cells added, 238 removed, none moved or resized, 3,803 nets rerouted, setup +42.2 ps and hold +10.3 ps). The bench of the patched testbench passed its twelve runs, and the mutants of the patched RTL were all caught (30 of 30, and 20 of 20 in control logic), with 99.7% of lines and 99.3% of branches reached. The partition's mutants were all caught as well (30 of 30), the three in the counters' upper halves by the extra bench ``counter_wrap``. The record check passed in all three configurations. The lock check had nothing to compare, because the clone lies outside the project's working folder.

The DRC deck of the sign-off command checks a draw of 10 um windows, not the whole die, here 36 of the partition's 72 and 105 of the top's 522 in each top configuration. No draw found a violation.

Functional margins of the top
-----------------------------

The top's sign-off setup figure is a scan input held to one CK_ROOT period. The worst functional path of each interface group of the 1.1 top, from ``make report-interface-paths CHECK_TOP_RUN=cpb_top-eco1`` on this run's sign-off netlist and extraction, with the partition's views::

    check     group               slack (ps)  startpoint                                       endpoint
    setup SS  die_in              +131.4      die0_flit_data[17]                               u_port0/die_flit_data[17]
    setup SS  die_out             +71.9       u_port3/die_flit_ready                           die3_flit_ready
    setup SS  pcs_far_in          +1035.3     pcs3_tx_ready                                    u_port3/pcs_tx_ready
    setup SS  pcs_out             +1446.0     u_port3/pcs_tx_data[4]                           pcs3_tx_data[4]
    setup SS  macro_write         +356.7      u_port0/buf_wr_data[105]                         u_buffer0.u_sram1.u_macro/wdata_in[41]
    setup SS  macro_read_data     +427.2      u_buffer0.u_sram2.u_macro/rdata_out[35]          u_port0/buf_rd_data[163]
    setup SS  macro_read_address  +402.0      u_port0/buf_rd_addr[6]                           u_buffer0.u_sram0.u_macro/raddr_in[6]
    setup SS  configuration       +132.4      u_cfg_cdc.cfg_q[140]/QN                          u_port2/cfg_credit_init[2]
    setup SS  status              +177.9      u_port3/sts_flits_in[6]                          u_cfg_cdc.snap_hold_q[102]/D
    setup SS  registers           +1874.4     u_regs.addr_q[2]/QN                              ahb_hrdata[2]
    setup SS  pass_in             +94.4       lt_in[70]                                        u_lt_pipe.north_q[70]/D
    setup SS  pass_stages         +281.6      u_lt_pipe.north_q[114]/QN                        u_lt_pipe.south_q[114]/D
    setup SS  pass_out            +99.3       u_lt_pipe.south_q[16]/QN                         lt_out[16]
    setup SS  scan                +44.5       scan_in[33]                                      u_cfg_cdc.cfg_hold_q[109]/SI
    setup SS  rest (CK_ROOT)      +111.5      rst_n                                            u_clock_ctrl.rst_in_q/D
    hold FF   die_in              +66.6       die3_flit_data[4]                                u_port3/die_flit_data[4]
    hold FF   die_out             +64.6       u_port0/die_retry_seq[7]                         die0_retry_seq[7]
    hold FF   pcs_far_in          +68.9       far3_ack_word[33]                                u_port3/far_ack_word[33]
    hold FF   pcs_out             +24.2       u_port0/pcs_tx_data[379]                         pcs0_tx_data[379]
    hold FF   macro_write         +17.4       u_port2/buf_wr_data[196]                         u_buffer2.u_sram3.u_macro/wdata_in[4]
    hold FF   macro_read_data     +184.6      u_buffer3.u_sram3.u_macro/rdata_out[49]          u_port3/buf_rd_data[241]
    hold FF   macro_read_address  +23.1       u_port1/buf_rd_addr[1]                           u_buffer1.u_sram2.u_macro/raddr_in[1]
    hold FF   configuration       +86.6       u_cfg_cdc.cfg_q[70]/QN                           u_port0/cfg_region_size[6]
    hold FF   status              +18.9       u_port0/sts_crc_errors[31]                       u_cfg_cdc.snap_hold_q[287]/D
    hold FF   registers           +23.6       u_clock_ctrl.u_ahb_reset_sync.reset_stage1_q/QN  u_clock_ctrl.u_ahb_reset_sync.reset_stage2_q/D
    hold FF   pass_in             +44.7       lt_in[23]                                        u_lt_pipe.north_q[23]/D
    hold FF   pass_stages         +86.3       u_lt_pipe.north_q[210]/QN                        u_lt_pipe.south_q[210]/D
    hold FF   pass_out            +45.6       u_lt_pipe.south_q[53]/QN                         lt_out[53]
    hold FF   scan                +17.3       u_cfg_cdc.cfg_q[84]/QN                           u_cfg_cdc.cfg_q[92]/SI
    hold FF   rest (CK_ROOT)      +21.0       u_cfg_cdc.u_snap_req_sync.sync_stage2_q/QN       u_cfg_cdc.snap_ack_q/D

The lowest functional setup margin is the die ready output at +71.9 ps, and the lowest functional hold margin the macro write data at +17.4 ps, both as in 1.0. The buffer buses are timed here as CK_ROOT arcs of the partition's view, and the paths through the macros are estimates on their typical-only view.

Hand-off set
------------

The partition's files are those of release 1.0 (``cpb_port.gds`` is byte for byte the one of run release-1.0), and the top's are those of the 1.1 layout. ``build/handoff/SHA256SUMS`` of this run::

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
    35fd85a9c6673fa830f33dcfac3fc97e9c0bc8de88bd0df9701be0708f0db45b  ./cpb_top/cpb_top.func.sdc
    19d4d01dc7bc87888a388ac57cd781e7353d9f24a359af5af3826ffb2cf555e4  ./cpb_top/cpb_top.gds
    9c4fc159a5eb020facde2a11040c8c55c1a486bf50459858498afca3879e7f23  ./cpb_top/cpb_top.lef
    9ad17a23e02f4419450141338acec657c3d9e46832bebaf3d61bc52ad409861a  ./cpb_top/cpb_top.shift.sdc
    020d1301f3b6afd0de180d88ecefa407cb5bdd159bf85e003ff870ee09b10ce9  ./cpb_top/cpb_top.spef
    ebb8f57f8514d995c880c9bd3deb50d17ef0763034fcc36177c8508832e9425d  ./cpb_top/cpb_top.v
    715460dc648fbf599015cd0c56e9b6e5f9581085aaca84ba42e9c621141505f1  ./cpb_top/cpb_top_fast.lib
    06470169f87831312522c2adc7236bca9c27db724544a555f9bfb04ff9b11345  ./cpb_top/cpb_top_slow.lib
    fbee8b2d45c3b527dff6e778729ed5b72f65ea49dfac985a19b7e691d0cdcd9c  ./cpb_top/cpb_top_typical.lib
    b539c14f97099735c6b9d6524a6c03405f05736530301a282cecd600e79193b0  ./cross_ratio_skew.tsv
    3c1a6ce88d0258b0238bc54cf7d7bcef6bb570947a6b5d89c165dbb0814be387  ./cross_ratio_skew.txt

What was not run
----------------

The DRC deck saw only the windows named above. Scan capture is not constrained, so neither sign-off nor the own checks time it. The protocol models were not part of this run, and were run separately on the same models (run model-2). The partition's extra bench ``counter_wrap`` is simulated on the RTL only, not on the netlists.
