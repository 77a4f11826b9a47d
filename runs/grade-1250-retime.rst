grade-1250-retime: the routed layouts of release 1.1 timed at 1,250 MHz
=======================================================================

Before any layout of the 1,250 MHz grade, the routed partition of route-port-3 and the routed 1.1 top of eco1-top-4 were timed with the grade's constraints (CK_ROOT at 0.8 ns, the top's port delays unchanged, the partition's write budget 1.25 ns), to find which classes of paths the shorter period breaks. Nothing was placed or routed again. The sign-off command ran its timing group on each level, with the layout folders given on the command line::

    signoff run signoff/cpb_port_1250.toml --only timing -D port_dir=build/cpb_port
    signoff run signoff/cpb_top_1250.toml --only timing -D port_dir=build/cpb_port -D top_dir=build/cpb_top_eco1
    make check-flat-timing CHECK_PORT_RUN=retime_port CHECK_TOP_RUN=retime_top CHECK_SDC_SUFFIX=_1250 CHECK_PERIOD=800
    make report-interface-paths CHECK_PORT_RUN=retime_port CHECK_TOP_RUN=retime_top CHECK_SDC_SUFFIX=_1250 CHECK_PORT_VIEWS=build/cpb_port/views

Sign-off
--------

The partition passed all 30 slack items. Its worst setup path moved from +105.1 ps at 1.125 GHz to +16.3 ps, on a different path, since the worst path of 1.1 was not on CK_ROOT::

    +16.3 ps  u_allocator.region_q[36] -> u_credit_ledger.region_count_q[2][3]   (func, SS)
    +21.7 ps  cfg_credit_init[3] -> u_credit_ledger.shared_credits_q[1]          (func, SS)
    +9.2 ps   far_ack_word[45] -> u_credit_ledger.ack_word_q[45]                 (shift, FF hold)

The top failed one item::

    fail setup/func/SS: -0.046625 ns (at least 0), scan_in[33] to u_cfg_cdc.cfg_hold_q[109]$_DFFE_PP_/SI; 3 of 8222 endpoints miss, by 0.1025 ns in all

The three failing paths run from ``scan_in`` 33 to 35 to the first flop of their chains, which are HCLK registers of the configuration crossing. In functional mode ``scan_in`` is an input against CK_ROOT with 240 ps of budget, so its path into an HCLK register is a crossing, bounded by set_max_delay of one period. At 0.8 ns the bound must hold the input's budget, the clock arrival it counts from and the hold cells that the shift mode's repair put on the path. Next came the pass-through inputs, ``lt_in[70]`` at +3.0 ps and ``lt_in[55]`` at +10.5 ps. Hold does not depend on the period, and every hold figure was that of 1.1.

Own checks and interface groups
-------------------------------

The flat timing of both levels failed on the same ``scan_in`` paths (HCLK, -53.2 ps) and on four pass-through outputs (CK_ROOT, -22.6 ps at ``lt_out[16]``). The top's sign-off read ``lt_out[16]`` at +26.4 ps and the interface report at +10.5 ps. The three sessions choose the register that a port budget counts from among different sets of registers (the flat session holds the partitions' flops as well), so port paths differ between them by up to about 50 ps while paths between registers agree.

.. list-table:: Worst functional setup path of each interface group of the re-timed 1.1 top, slow corner (make report-interface-paths)
   :header-rows: 1

   * - group
     - slack (ps)
     - path
   * - die inputs
     - +42.6
     - ``die0_flit_data[17]`` to ``u_port0``
   * - die outputs
     - -16.9 (sign-off +36.1)
     - ``u_port3/die_flit_ready`` to ``die3_flit_ready``
   * - PCS and far inputs, PCS outputs
     - +680.1, +1,090.8
     - multicycle of a CK_D4 cycle
   * - macro write, read data, read address
     - +267.9, +338.4, +313.2
     - ``u_port0`` to ``u_buffer0``, estimates
   * - configuration, status
     - +43.6, +89.1
     - ``cfg_q`` to ``u_port2``, ``u_port3`` to ``snap_hold_q``
   * - pass-through in, stages, out
     - +5.6, +192.8, +10.5
     -
   * - scan
     - -44.3
     - ``scan_in[33]`` to ``cfg_hold_q[109]``

Result
------

Two classes needed work in the grade's layout: the heads of the top's chains, and the pass-through's input and output stages, whose port budgets are absolute. The partition needed only synthesis at the grade's period, and no path needed an RTL change. The grade's plan (doc/specification.rst, Speed grade 1,250 MHz) keeps the 1.1 floorplan, fences and clock budgets, starts every top chain on a CK_ROOT register, and builds both levels again at 0.8 ns.
