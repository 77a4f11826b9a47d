Integration
===========

Whirlwind-CPB is delivered as one hard block, ``cpb_top``, of 281.232 x 177.66 um. The four die adapters of the chiplet connect on its north edge, and the four PCS lanes with the sources of their far acknowledgements on its south edge. The link-training bus enters on the north edge and leaves on the south edge through two CK_ROOT register stages. Clocks, resets, the register port and the test ports are on the west edge. This chapter gives what the block needs from the chiplet around it. The ports themselves are specified in the chapter on the interface.

Clocks
------

.. list-table:: Clock pins
   :header-rows: 1

   * - pin
     - frequency
     - source
     - use
   * - ``ck_root``
     - 1.125 GHz
     - retimer PLL
     - every functional register, through five dividers for CK_D2 and CK_D4
   * - ``hclk``
     - 200 MHz
     - fabric
     - register block, asynchronous to ``ck_root``
   * - ``tck``
     - 100 MHz
     - test controller
     - every register in scan shift, held low in functional operation

``ck_root`` enters on the west edge at y = 66.1 um, level with the partitions' clock pins. In the routed block at the slow corner the latest CK_ROOT register is clocked 393.5 ps after the pin, and the latest CK_D2 and CK_D4 registers 398.7 ps and 404.0 ps after it, against limits of 595 ps and 714 ps. The earliest CK_ROOT register is clocked 356.6 ps after the pin. The macros are clocked 65 ps ahead of the partitions' CK_D2 registers on average. These figures come from the project's flat clock analysis of both levels (run route-top-4). The figures assume that ``ck_root`` is driven, like every input, by a BUFx4 LVT cell. A weaker driver lengthens the insertion.

Every port budget counts from the mean clock arrival at the block's port registers, not from the ``ck_root`` pin. The die adapters, the PCS and the far acknowledgement logic must therefore be clocked with an arrival that matches the block's registers, or the chiplet must charge the difference to its own side of each budget.

Common divider reset
--------------------

``rst_n`` is the common divider reset of the chiplet. It is synchronous to CK_ROOT, arrives within the 400 ps input budget and must be low for at least 2 CK_ROOT cycles. Let E0 be the CK_ROOT edge at which it is first sampled high. All five dividers of the block restart together, and their first CK_D2 and CK_D4 rising edges are at E3, three CK_ROOT cycles after E0. Further CK_D4 edges follow every four cycles (E7, E11 and so on).

The PCS divides the same PLL under the same ``rst_n``, and it must place its first CK_D4 rising edge on E3 as well. ``pcsN_tx_*`` and ``farN_ack_*`` then change and are sampled on the same edges at both ends. The block cannot see the PCS's divider. A PCS that starts one CK_ROOT cycle late would see the data change 0.889 ns before its edge instead of the 1.6 ns that it needs, and nothing in the block would notice. ``PHASE_ERROR`` in ``STATUS`` flags only a divider of the block that is out of phase with the top's.

After E11 each port fetches its configuration, which takes about 40 CK_ROOT cycles with HCLK at 200 MHz, returns its initial credits and raises ``dieN_flit_ready``. While ``rst_n`` is low ``dieN_flit_ready``, ``dieN_retry_valid``, ``dieN_credit_valid`` and ``pcsN_tx_valid`` are low, and ``farN_ack_*`` and ``pcsN_tx_ready`` are ignored. A reset by ``rst_n`` loses every stored flit and restarts the link numbers at ``LINK_SEQ_INIT``. Because the reset is common with the PCS, it is a reset of the whole link, and the far side must expect the first flit after it to carry ``LINK_SEQ_INIT``.

``hresetn`` resets the register block alone. It may be asserted at any time, must stay low for at least 3 HCLK cycles with HCLK running, and is released through a synchronizer on HCLK. The ports keep running on the configuration that they fetched last.

Port budgets
------------

.. list-table:: Budgets at the block's pins
   :header-rows: 1

   * - ports
     - edge
     - clock
     - budget
   * - ``dieN_flit_data``, ``dieN_flit_valid``
     - north
     - CK_ROOT
     - in 400 ps
   * - ``dieN_flit_ready``, ``dieN_retry_*``, ``dieN_credit_*``
     - north
     - CK_ROOT
     - out 360 ps
   * - ``pcsN_tx_data``, ``pcsN_tx_valid``
     - south
     - CK_D4
     - out 1.6 ns
   * - ``pcsN_tx_ready``
     - south
     - CK_D4
     - in 1.6 ns
   * - ``farN_ack_word``, ``farN_ack_valid``
     - south
     - CK_D4
     - in 1.95 ns
   * - ``lt_in``, ``lt_out``
     - north, south
     - CK_ROOT
     - 420 ps each way
   * - ``rst_n``
     - west
     - CK_ROOT
     - in 400 ps
   * - ``ahb_*``
     - west
     - HCLK
     - 2.0 ns each way
   * - ``hresetn``
     - west
     - none
     - at most 0.8888 ns to the synchronizer
   * - ``scan_*``
     - west
     - TCK
     - 2.0 ns each way, in shift

The budgets assume that each input is driven by a BUFx4 LVT cell and that each output drives 10 fF. The die ports of port N lie over the west half of partition N, its PCS and far ports below the partition, and a third of the pass-through bits over and under each channel between partitions.

Inside the block the PCS and far ports are registers on CK_D4, but at the top the partitions are timing views in which these ports are CK_ROOT arcs. The top's constraints therefore give every path between these pins and the partitions a multicycle of 4 CK_ROOT cycles for setup and 3 for hold. The reason is that the block changes ``pcsN_tx_data`` and ``pcsN_tx_valid``, and samples ``pcsN_tx_ready`` and ``farN_ack_*``, only on CK_ROOT edges that are also CK_D4 edges, and the testbench asserts this at every port. The chiplet must time the same paths on its side as CK_D4 paths. That holds only while its CK_D4 starts on E3.

The far side must answer every flit with ``ACK`` and ``NAK`` words as the chapter on the interface gives them, and repeat its state while it waits, because the block has no replay timer. Full rate holds for a far round trip of up to 204 CK_ROOT cycles (181.3 ns) with all channels in use, as the specification derives.

Scan
----

The block has 36 scan chains from ``scan_in[k]`` to ``scan_out[k]``. Chains 0 to 31 lie in the partitions, eight in each, and chain k enters partition ``u_port(k / 8)`` at its chain ``k mod 8``. Chains 32 to 35 lie in the top. With ``scan_mode`` high every register is clocked by ``tck``, and ``scan_en`` high selects shift. ``scan_mode`` must be low in functional operation. The two registers of the ``hresetn`` synchronizer are not on a chain.

.. list-table:: Scan chains, placed layout
   :header-rows: 1

   * - chains
     - flops
     - output
   * - 0, 1, 3, 4 and 6 of each partition
     - 520
     - true
   * - 2, 5 and 7 of each partition
     - 521
     - inverted
   * - 32 and 34, in the top
     - 613
     - inverted
   * - 33 and 35, in the top
     - 614
     - true

ASAP7's scan flop has only an inverting output, so a chain of odd length returns its input inverted. The lengths and polarities above were found by shifting a sequence through every chain of the final netlists of both levels (run route-top-4). Only shift is a timed mode. Capture with ``scan_en`` low is not constrained, and no test patterns are delivered.

Power
-----

The supply pins of the block are its M9 straps, VDD and VSS. The top's grid is sized for bumps of each supply 43.2 um apart over the whole block, and the static drop is analysed from source points on the M9 straps under those bumps (listed in ``signoff/cpb_top.toml``), taking each buffer macro at 3 mW. Signals use M1 to M7, and M8 and M9 carry the block's supply mesh.

.. list-table:: Static IR drop from the bump points, run route-top-4
   :header-rows: 1

   * - rail
     - partition (share 1%)
     - top (share 2%)
     - sum (limit 3%)
   * - VDD
     - 0.25%
     - 1.59%
     - 1.84%
   * - VSS
     - 0.24%
     - 1.66%
     - 1.90%

The 3% of the specification is used from the bump points down, so the drop in the package, the bumps and the chiplet's grid above the block is not in it. A chiplet that budgets 3% from its supply to every cell has 1.1% of it left for that part, on each rail. Bumps placed farther apart than 43.2 um, or off the listed points, raise the block's own drop and must be analysed again.

Register programming
--------------------

The registers act on a port only at the end of a reset by ``rst_n``, when the port fetches them. Their reset values already give a working port: one reserved slot per channel (``REGION_c`` with ``BASE`` = c and ``SIZE`` = 1), 16 - ``NUM_VC`` shared credits and link numbers from 0. A chiplet that needs other values programs them as follows.

1. Start CK_ROOT and HCLK, and hold ``rst_n`` and ``hresetn`` low for at least 2 CK_ROOT and 3 HCLK cycles.
2. Release ``hresetn`` and keep ``rst_n`` low. Transfers are taken from the second HCLK edge after the first edge at which ``hresetn`` is sampled high.
3. Read ``ID`` (0x43504201) and ``PARAMS``, whose bits 2:0 give ``NUM_VC``.
4. For each port p, write ``REGION_c`` at 0x100 x (p + 1) + 4 x c for every channel c, ``CREDIT_INIT`` at offset 0x20 and ``LINK_SEQ_INIT`` at offset 0x24. Every channel must get at least one slot of its own. A ``CREDIT_INIT`` above the number of slots in no region is cut to that number. Writes must be 32 bits wide, because byte and halfword writes are ignored.
5. Release ``rst_n`` together with the PCS.
6. Poll ``STATUS`` until ``CFG_LOADED`` (bits 3:0) reads 0xF, and check that ``PHASE_ERROR`` (bits 7:4) and ``CFG_REJECTED`` (bits 11:8) are 0. Each port then returns its initial credits and raises ``dieN_flit_ready``.

From release 1.1 a port whose regions leave a channel without a slot of its own is not given them: it runs on its reset regions and ``CREDIT_INIT``, with ``LINK_SEQ_INIT`` as written, and its ``CFG_REJECTED`` bit is set. The die adapter of that port then receives the reset configuration's initial credits (one reserved credit per channel, then 16 - ``NUM_VC`` shared credits), and software must correct the registers and pulse ``rst_n`` again to apply its own configuration. Write 1 to the bit to clear it. Release 1.0 applied such a configuration, and the channel without a slot could deadlock behind the others.

A register written later is held and read back, but it takes effect only at the next ``rst_n``, which resets the link. The counters at offsets 0x40 to 0x50 of each port can be read at any time. They wrap at 32 bits, are cleared by ``rst_n`` and are at most about 45 ns old (six HCLK cycles between copies and the time of the copy).

Hand-off views
--------------

``make signoff`` builds both levels of release 1.0 from the repository and the installed tools, makes the change of release 1.1 on the routed 1.0 top, runs the sign-off command on the partition, the 1.0 top and the 1.1 top, and the project's own checks on the 1.1 layout, and then gathers the hand-off set of release 1.1 in ``build/handoff/`` (``make handoff`` gathers it again from a finished build). The partition's files are those of release 1.0, which release 1.1 does not change, and the top's are those of the 1.1 layout. ``build/`` is never committed. ``build/handoff/SHA256SUMS`` lists every file of the set.

.. list-table:: Hand-off set
   :header-rows: 1

   * - view
     - ``cpb_port/``
     - ``cpb_top/``
   * - layout
     - ``cpb_port.gds``
     - ``cpb_top.gds``, with the partition's layout inside and the buffer macros as empty cells
   * - abstract
     - ``cpb_port.lef``, M1 to M5 closed over the outline, supply pins on M5
     - ``cpb_top.lef``, every layer in use closed over the outline, supply pins on M9
   * - timing views
     - ``cpb_port_slow.lib``, ``cpb_port_typical.lib``, ``cpb_port_fast.lib``
     - ``cpb_top_slow.lib``, ``cpb_top_typical.lib``, ``cpb_top_fast.lib``
   * - netlist and parasitics
     - ``cpb_port.v``, ``cpb_port.spef``
     - ``cpb_top.v``, ``cpb_top.spef``, with the partitions and macros as cells
   * - constraints as written from the routed session, functional and shift modes
     - ``cpb_port.func.sdc``, ``cpb_port.shift.sdc``
     - ``cpb_top.func.sdc``, ``cpb_top.shift.sdc``
   * - source constraints, functional and shift modes
     - ``constraints/cpb_port.func.sdc``, ``cpb_port.shift.sdc``, ``cpb_common.sdc``
     - ``constraints/cpb_top.func.sdc``, ``cpb_top.shift.sdc``, ``cpb_common.sdc``

``cross_ratio_skew.tsv`` beside them gives the clock arrival skew of every flop pair that crosses between CK_ROOT, CK_D2 and CK_D4 (110,996 pairs), at the slow and the fast corner, and ``cross_ratio_skew.txt`` its summary per clock pair.

Each timing view was written in a session of its own corner with the routed parasitics, propagated clocks and no port drivers, derates or uncertainty, so that the chiplet's constraints apply to its arcs. The top's views take every clock of both modes (``ck_root``, ``hclk``, ``tck``) without case analysis. The buffer macro has a typical view only, which stands in at every corner, so the top's arcs through the macros are estimates.

The source constraints take the mean clock arrival at the port registers from an SDC procedure of the sign-off command, which must be installed wherever they are read, and they read ``cpb_common.sdc`` by a path relative to the repository. The written constraints stand alone. They hold the clocks, case analysis, derates, uncertainty, exceptions, port drivers and loads of the source files, and refer every port delay to the register pin that lies nearest the mean clock arrival at the slow and the fast corner together (``-reference_pin``). Read with both corners in one session they give the same slack as the source files at every port. Read one corner a session, as the sign-off command reads the source files, a port's slack can differ from sign-off's by the distance of that register from the mean at that corner, together with its clock reconvergence credit. The largest such difference on the released layouts, and the check that compares the two forms, are given in the project's own checks.

The 1,250 MHz grade has the outline, pins, supply pins and macro placement of release 1.1, so its LEF views take the place of those of 1.1 unchanged in the chiplet's floorplan, while its Liberty views carry the arcs of the grade's own layout. Its source constraints (``cpb_port_1250.*.sdc``, ``cpb_top_1250.*.sdc``) give CK_ROOT a period of 0.8 ns and bound the HCLK crossings and ``hresetn`` to 0.8 ns, and keep every port delay of 1.1. The hand-off set of the grade (``make handoff-1250``, in ``build/handoff_1250/``) carries its written constraints per corner. Each level has one file for each mode and corner (``cpb_port.func.slow.sdc`` to ``cpb_port.shift.fast.sdc`` and the same six for ``cpb_top``, at the slow, typical and fast corners), written from a session that loaded that corner alone. In each file the port delays name the register that lies nearest the mean arrival at that corner, as the source constraints choose it there. Read in a session of its own corner, each file gives the slack of the source files at every clock and port to within 0.01 ps, and it must not be read at another corner.

The 32-flit derivative is a block of its own, ``cpb_top_d32`` of 322.596 x 199.26 um, with the ports, pin edges, clocks, resets, port budgets and supply pins of ``cpb_top``. Its static drop is analysed for bumps 43.2 um apart as well, but with the map centred on its die, so that the first row and column lie 13.23 um and 10.10 um in from its south-west corner, at the points listed in ``signoff/cpb_top_d32.toml``. Bumps placed as for ``cpb_top``, from half a pitch in, leave the east end of its second macro row 42 um beyond the last column, where VSS dropped 2.60% against the top's 2.25% (doc/design_review.rst, D10). Its partition ``cpb_port_d32`` (64.26 x 105.03 um) and its top are new layouts, so its views do not take the place of those of 1.1. Its hand-off set (``make handoff-d32``, in ``build/handoff_d32/``) has the files of the grade's set, named after ``cpb_port_d32`` and ``cpb_top_d32``, with the written constraints one file for each level, mode and corner. Software tells the two apart by ``PARAMS`` (doc/interface.rst, 32-flit derivative). The derivative is not a release.

The written constraints refer each port delay to a register of the top, the one nearest the mean clock arrival at the top's own registers in the layout tool's session of that corner. A chiplet that reads them flat, with the partitions' netlists in place of their views, gets port slack as the sign-off command reads it, not as the flat check of the project's own checks reads it with a register chosen from both levels, and the two can differ by more than 50 ps (doc/own_checks.rst, Reference registers of the port budgets). The sign-off command's own timer may also choose another register near the mean than the layout tool does: for ``die3_flit_data[31]`` of the grade, in functional mode at the slow corner, it chose ``u_lt_pipe.south_q[271]``, where the written file names ``u_cfg_cdc.cfg_q[166]``.

Known gaps
----------

* Full rate holds to a far round trip of 181.3 ns, not 220 ns, and to 163.2 ns in the 1,250 MHz grade.
* Figures that involve the buffer macros rest on the macro's typical-only timing view and are estimates. The macros have no layout in the platform, so their cells in ``cpb_top.gds`` are empty.
* Capture in scan mode is not timed, and no test patterns exist.
* The block does not check that the PCS's CK_D4 starts on E3.
