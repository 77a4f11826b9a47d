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

``rst_n`` is the common divider reset of the chiplet. It is synchronous to CK_ROOT, arrives within the 400 ps input budget and must be low for at least 17 CK_ROOT cycles, 19 in the 1,250 MHz grade, so that a reset that cuts the configuration fetch also ends its handshake with HCLK (Specification, Resets). Let E0 be the CK_ROOT edge at which it is first sampled high. All five dividers of the block restart together, and their first CK_D2 and CK_D4 rising edges are at E3, three CK_ROOT cycles after E0. Further CK_D4 edges follow every four cycles (E7, E11 and so on).

The PCS divides the same PLL under the same ``rst_n``, and it must place its first CK_D4 rising edge on E3 as well. ``pcsN_tx_*`` and ``farN_ack_*`` then change and are sampled on the same edges at both ends. The block cannot see the PCS's divider. A PCS that starts one CK_ROOT cycle late would see the data change 0.889 ns before its edge instead of the 1.6 ns that it needs, and nothing in the block would notice. ``PHASE_ERROR`` in ``STATUS`` flags only a divider of the block that is out of phase with the top's.

After E11 each port fetches its configuration, which takes about 40 CK_ROOT cycles with HCLK at 200 MHz, returns its initial credits and raises ``dieN_flit_ready``. With ``rst_n`` first sampled low on CK_ROOT edge T, ``pcsN_tx_valid`` falls on T+3 and ``dieN_flit_ready``, ``dieN_retry_valid`` and ``dieN_credit_valid`` fall on T+4. Beats, words and credits up to those edges belong to the link that the reset ends. From then until the port leaves reset those outputs are low, and ``farN_ack_*`` and ``pcsN_tx_ready`` are ignored. A reset by ``rst_n`` loses every stored flit and restarts the link numbers at ``LINK_SEQ_INIT``. Because the reset is common with the PCS, it is a reset of the whole link, and the far side must expect the first flit after it to carry ``LINK_SEQ_INIT``.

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

1. Start CK_ROOT and HCLK, and hold ``rst_n`` and ``hresetn`` low for at least 17 CK_ROOT (19 in the 1,250 MHz grade) and 3 HCLK cycles.
2. Release ``hresetn`` and keep ``rst_n`` low. Transfers are taken from the second HCLK edge after the first edge at which ``hresetn`` is sampled high.
3. Read ``ID`` (0x43504201) and ``PARAMS``, whose bits 2:0 give ``NUM_VC``.
4. For each port p, write ``REGION_c`` at 0x100 x (p + 1) + 4 x c for every channel c, ``CREDIT_INIT`` at offset 0x20 and ``LINK_SEQ_INIT`` at offset 0x24. Every channel must get at least one slot of its own. A ``CREDIT_INIT`` above the number of slots in no region is cut to that number. Writes must be 32 bits wide, because byte and halfword writes are ignored.
5. Release ``rst_n`` together with the PCS.
6. Poll ``STATUS`` until ``CFG_LOADED`` (bits 3:0) reads 0xF, and check that ``PHASE_ERROR`` (bits 7:4) and ``CFG_REJECTED`` (bits 11:8) are 0. Each port then returns its initial credits and raises ``dieN_flit_ready``.

From release 1.1 a port whose regions leave a channel without a slot of its own is not given them: it runs on its reset regions and ``CREDIT_INIT``, with ``LINK_SEQ_INIT`` as written, and its ``CFG_REJECTED`` bit is set. The die adapter of that port then receives the reset configuration's initial credits (one reserved credit per channel, then 16 - ``NUM_VC`` shared credits), and software must correct the registers and pulse ``rst_n`` again to apply its own configuration. Write 1 to the bit to clear it. Release 1.0 applied such a configuration, and the channel without a slot could deadlock behind the others.

A register written later is held and read back, but it takes effect only at the next ``rst_n``, which resets the link. The counters at offsets 0x40 to 0x50 of each port can be read at any time. They wrap at 32 bits, are cleared by ``rst_n`` and are copied every six HCLK cycles. A read returns the count held at a CK_ROOT edge less than 9 HCLK periods minus 2 CK_ROOT periods (43.2 ns) before the end of its data phase.

Hand-off views
--------------

``make signoff`` builds both levels of 1.1 from the repository and the installed tools, runs the sign-off command on both, and the project's own checks on their layouts, and then gathers the hand-off set of 1.1 in ``build/handoff/`` (``make handoff`` gathers it again from a finished build). ``build/`` is never committed. ``build/handoff/SHA256SUMS`` lists every file of the set.

.. list-table:: Hand-off set
   :header-rows: 1

   * - view
     - ``cpb_port/``
     - ``cpb_top/``
   * - layout
     - ``cpb_port.gds``
     - ``cpb_top.gds``, with the partition's layout inside and the buffer macros referenced by name only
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

Every signal pin of both levels stands where release 1.1's hand-off LEFs have it (``make check-release-pins``), so a chiplet floorplan made for release 1.1 takes the LEF views of this set unchanged. The same holds for the grade against release 1.1 and for the 32-flit derivative against release 1.3.

``cross_ratio_skew.tsv`` beside them gives the clock arrival skew of every flop pair that crosses between CK_ROOT, CK_D2 and CK_D4 (110,996 pairs), at the slow and the fast corner, and ``cross_ratio_skew.txt`` its summary per clock pair.

Each timing view was written in a session of its own corner with the routed parasitics, propagated clocks and no port drivers, derates or uncertainty, so that the chiplet's constraints apply to its arcs. The top's views take every clock of both modes (``ck_root``, ``hclk``, ``tck``) without case analysis. The buffer macro has a typical view only, which stands in at every corner, so the top's arcs through the macros are estimates.

The source constraints take the mean clock arrival at the port registers from an SDC procedure of the sign-off command, which must be installed wherever they are read, and they read ``cpb_common.sdc`` by a path relative to the repository. The written constraints stand alone. They hold the clocks, case analysis, derates, uncertainty, exceptions, port drivers and loads of the source files, and refer every port delay to the register pin that lies nearest the mean clock arrival at the slow and the fast corner together (``-reference_pin``). Read with both corners in one session they give the same slack as the source files at every port. Read one corner a session, as the sign-off command reads the source files, a port's slack can differ from sign-off's by the distance of that register from the mean at that corner, together with its clock reconvergence credit. The largest such difference on the released layouts, and the check that compares the two forms, are given in the project's own checks.

The 1,250 MHz grade has the outline, pins, supply pins and macro placement of release 1.1, so its LEF views take the place of those of 1.1 unchanged in the chiplet's floorplan, while its Liberty views carry the arcs of the grade's own layout. Its source constraints (``cpb_port_1250.*.sdc``, ``cpb_top_1250.*.sdc``) give CK_ROOT a period of 0.8 ns and bound the HCLK crossings and ``hresetn`` to 0.8 ns, and keep every port delay of 1.1. The hand-off set of the grade (``make handoff-1250``, in ``build/handoff_1250/``) carries its written constraints per corner. Each level has one file for each mode and corner (``cpb_port.func.slow.sdc`` to ``cpb_port.shift.fast.sdc`` and the same six for ``cpb_top``, at the slow, typical and fast corners), written from a session that loaded that corner alone. In each file the port delays name the register that lies nearest the mean arrival at that corner, as the source constraints choose it there. Read in a session of its own corner, each file gives the slack of the source files at every clock and port to within 0.01 ps, and it must not be read at another corner.

The written constraints refer each port delay to a register of the top, the one nearest the mean clock arrival at the top's own registers in the layout tool's session of that corner. A chiplet that reads them flat, with the partitions' netlists in place of their views, gets port slack as the sign-off command reads it, not as the flat check of the project's own checks reads it with a register chosen from both levels, and the two can differ by more than 50 ps (Own checks, Reference registers of the port budgets). The sign-off command's own timer may also choose another register near the mean than the layout tool does: for ``die3_flit_data[31]`` of the grade, in functional mode at the slow corner, it chose ``u_lt_pipe.south_q[271]``, where the written file names ``u_cfg_cdc.cfg_q[166]``.

32-flit derivative
------------------

The derivative ``cpb_top_d32`` doubles the buffer of each port to 32 flits, held in two banks of four ``fakeregfile_128x64`` macros, so that full rate holds up to a far round trip of 460 CK_ROOT cycles (408.8 ns) with all channels in use, against 204 cycles in release 1.1 (Specification, Derivative with 32-flit buffers). It contains four instances, ``u_port0`` to ``u_port3``, of its own partition ``cpb_port_d32``. Its function, clocks, resets, port names, port budgets, scan ports and supply layers are those of release 1.1, and the sections above apply to it except where this section says otherwise. The outline and nearly every pin position are new, so the derivative does not drop into 1.1's place in a chiplet floorplan. The derivative is release 1.3, whose clean-clone run gathered its hand-off set (run release-1.3, with the set's ``SHA256SUMS``).

Its hand-off set is gathered by ``make handoff-d32`` in ``build/handoff_d32/``. It holds the same views as the set of release 1.1, named after ``cpb_port_d32`` and ``cpb_top_d32``, with the written constraints in one file for each level, mode and corner. The comparisons below were made on the two sets as gathered (``build/handoff/`` and ``build/handoff_d32/``), after both had been checked against their ``SHA256SUMS``, and on the sign-off configurations of the two tops. Nothing was rebuilt. LEF pins were compared by name. The edge of a pin is the outline edge that its shape touches, and its position is the centre of the shape along that edge, from the south-west corner. GDS structures were compared by name and by a hash of their records with the dates left out, and the standard cells also by their geometry against the kit's GDS. Library, cell, module and design names were read from the Liberty, Verilog and SPEF files.

Outline and pins
^^^^^^^^^^^^^^^^

.. list-table:: Outline of the two builds (LEF SIZE and the top's layout)
   :header-rows: 1

   * - figure
     - release 1.1
     - derivative
   * - block
     - 281.232 x 177.66 um
     - 322.596 x 199.26 um
   * - partition
     - 54 x 118.26 um
     - 64.26 x 105.03 um
   * - partition origin in the block, port N
     - x = 24.192 + 65.664 N, y = 6.48 um
     - x = 24.192 + 76.032 N, y = 6.48 um
   * - buffer macros
     - 16
     - 32
   * - signal pins
     - 3,640
     - 3,640
   * - supply pins, M9 straps 2 um wide on a 6 um pitch
     - VDD 46, VSS 47
     - VDD 53, VSS 53

Both blocks have the same 3,640 signal pins, with the same names, directions and edges. No pin is new or gone. The pins were placed afresh for the new outline, so 3,424 of them moved, and 622 of these changed layer between M4 and M6 on the west edge or between M5 and M7 on the north and south edges, with the same shapes. The 216 pins that kept their place are the die and far pins of port 0, ``scan_en``, ``scan_in`` bits 0, 8, 16, 24 and 35, and ``pcs1_tx_data[43]``. The supply straps keep their offsets from the west edge and extend over the wider block.

.. list-table:: Pin positions along each edge, in um from the south-west corner
   :header-rows: 1

   * - pins
     - edge
     - count
     - release 1.1
     - derivative
     - move
   * - ``dieN_*``, ``farN_*``
     - north, south
     - 209 a port
     - 20.304 to 28.112 + 65.664 N
     - 20.304 to 28.112 + 76.032 N
     - +10.368 N, alike for all bits
   * - ``pcsN_tx_*``
     - south
     - 514 a port
     - 30.780 to 77.628 + 65.664 N
     - 30.780 to 86.460 + 76.032 N
     - -44.2 to +81.4, bit by bit
   * - ``lt_in``
     - north
     - 288
     - 78.492 to 215.292
     - 88.656 to 246.396
     - +7.4 to +35.0
   * - ``lt_out``
     - south
     - 288
     - 79.740 to 217.788
     - 90.012 to 248.656
     - +7.1 to +35.3
   * - ``ck_root``
     - west
     - 1
     - 66.108
     - 59.484
     - -6.6
   * - ``rst_n``, ``hclk``, ``hresetn``
     - west
     - 3
     - 127.164, 127.312, 131.676
     - 111.824, 113.232, 119.484
     - -15.3, -14.1, -12.2
   * - ``tck``, ``scan_mode``
     - west
     - 2
     - 92.604, 100.944
     - 80.976, 87.420
     - -11.6, -13.5
   * - ``scan_in``, ``scan_out`` (``scan_en`` unmoved at 6.992)
     - west
     - 72
     - 1.104 to 173.264
     - 1.104 to 102.300
     - -172.0 to +15.9
   * - ``ahb_*`` read or driven by the block
     - west
     - 62
     - 83.004 to 156.444
     - 93.180 to 135.228
     - -41.6 to +25.9
   * - ``ahb_hwdata[12]``
     - west
     - 1
     - 175.932
     - 115.408
     - -60.5
   * - ``ahb_hwdata[31:13]``
     - west
     - 19
     - 173.340 to 175.836
     - 1.308 to 2.268
     - -173.6 to -172.0
   * - ``ahb_haddr[1:0]``, ``ahb_hburst``, ``ahb_hprot``, ``ahb_hsize[0]``, ``ahb_htrans[0]``
     - west
     - 11
     - 175.952 to 176.508
     - 197.200 to 198.108
     - +21.2 to +21.6

The partitions stand 76.032 um apart instead of 65.664 um, which moves the die and far pins of port N east by 10.368 N um. The inputs that the block does not read were put in the corners of the west edge, and ``ahb_hwdata[31:13]`` now lies in the south-west corner instead of the north-west. ``ahb_hwdata[12]`` is stored by the derivative and joins the other register pins.

The chiplet sees the partitions only inside the block's GDS, netlist and parasitics, and in flat timing. ``cpb_port_d32`` has the 1,482 pins of ``cpb_port`` and 11 more: ``buf_wr_addr[7]`` and ``buf_rd_addr[7]`` on the north edge, and ``cfg_credit_init[5]``, ``cfg_region_base[19:16]`` and ``cfg_region_size[19:16]`` on the east edge. No pin changed direction, edge or layer, and all but 9 moved with the new outline, by up to 60.4 um (``pcs_tx_data``). The region buses pack 5 bits a channel instead of 4, so a pin of the same name carries a different bit of the configuration in the two partitions.

Supply bumps and static drop
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Both blocks are analysed with supply bumps 20 um wide on a square grid of 43.2 um, VDD and VSS alternating, with VDD at the bump nearest the south-west corner (where column + row is even). Each bump feeds the M9 straps of its supply that lie under it, at the points listed in ``signoff/cpb_top.toml`` and ``signoff/cpb_top_d32.toml``. The derivative's grid is centred on its outline (``BUMP_MAP_CENTRED`` in ``flow/d32/d32.mk``), so its first column and row lie at (W - 43.2 x floor(W / 43.2)) / 2 from the west and south edges, where W is the width or the height of the block.

.. list-table:: Supply bumps assumed by the static drop analysis
   :header-rows: 1

   * - figure
     - release 1.1
     - derivative
   * - pitch
     - 43.2 um
     - 43.2 um
   * - first column, first row (bump centre from the south-west corner)
     - 21.6 um, 21.6 um (half a pitch)
     - 10.098 um, 13.23 um (centred)
   * - columns x rows
     - 7 x 4
     - 8 x 5
   * - bumps, VDD and VSS
     - 14 and 14
     - 20 and 20
   * - feed points on M9, VDD and VSS
     - 46 and 42
     - 62 and 65

The chiplet's bumps over the derivative must lie at these centres relative to the block's origin. A map laid out as for 1.1, from half a pitch in, leaves the east end of bank 1's macro row 42 um beyond the last column, where VSS dropped 2.60% against the top's share of 2.25% (Design review, D10). Bumps farther apart or elsewhere must be analysed again.

The 32 macros are taken at 3 mW each for the IR limit, 96 mW, twice as much as in 1.1, so the top takes a larger share of the 3% limit per rail than in 1.1, and the partition a smaller one. The sign-off power step adds those 3 mW to each macro's own energy in its Liberty model, about 3.1 mW a macro on the workload in the stand-in model, so the drops below rest on about 6.1 mW a macro and are conservative against the 3 mW of the requirements. The same holds for the figures of release 1.1 and the grade.

.. list-table:: Static IR drop from the bump points, runs port-d32-2 and top-d32-3
   :header-rows: 1

   * - rail
     - partition (share 0.75%)
     - top (share 2.25%)
     - sum (limit 3%)
     - left above the bumps
   * - VDD
     - 0.25%
     - 1.87%
     - 2.12%
     - 0.88%
   * - VSS
     - 0.24%
     - 1.82%
     - 2.06%
     - 0.94%

In release 1.1 the shares are 1% and 2%, and 1.16% of VDD and 1.10% of VSS are left above the bumps. The worst VSS point of the derivative is at ``u_buffer3.g_bank[1].u_sram0.u_macro``, and the worst VDD point at a clock buffer of the top.

Registers
^^^^^^^^^

The derivative keeps the register map, the 12-bit AHB address, ``ID`` and the access rules of release 1.1, and the programming sequence above applies unchanged. Only the fields that count slots are wider (Interface, 32-flit derivative). The values below are for ``NUM_VC`` = 4, as built.

.. list-table:: Registers that differ for software
   :header-rows: 1

   * - register
     - release 1.1
     - derivative
   * - ``PARAMS`` (0x008)
     - 0x00001004, slots per port in [12:8]
     - 0x00002004, slots per port in [13:8]
   * - ``REGION_c`` (0x100 x (p+1) + 4 x c)
     - ``BASE`` [3:0], ``SIZE`` [11:8], reset ``BASE`` = c, ``SIZE`` = 1
     - ``BASE`` [4:0], ``SIZE`` [12:8], same reset
   * - ``CREDIT_INIT`` (0x100 x (p+1) + 0x20)
     - [4:0], reset 12
     - [5:0], reset 28

In both builds bits outside the fields read 0 and ignore writes.

Software tells the builds apart by ``PARAMS``, because ``ID`` is the same. A driver written for 1.1 needs three changes on the derivative:

* Read the slot count from ``PARAMS[13:8]``. A mask of [12:8] reads 0 on the derivative, since 32 sets bit 13.
* Write ``BASE`` and ``SIZE`` as 5-bit fields to place regions in slots 16 to 31.
* Leave ``CREDIT_INIT`` at its reset value or set it for 32 slots. The 1.1 value of 12 limits each port to 16 slots and to the round trip of 1.1 (181.3 ns).

Register values written for 1.1 are valid on the derivative and name the same slots. A rejected port takes the reset regions and 28 shared credits.

Scan chains
^^^^^^^^^^^

The derivative has the 36 chains of release 1.1 on the same pins, with more flops in each, so the lengths and polarities change.

.. list-table:: Scan chains of the derivative, placed layout
   :header-rows: 1

   * - chains
     - flops
     - output
   * - 0 to 7 of each partition
     - 555
     - inverted
   * - 32 and 34, in the top
     - 642
     - true
   * - 33 and 35, in the top
     - 643
     - inverted

They were found by shifting a sequence through each chain of the final netlists of both levels (own checks on run top-d32-3).

Timing views and constraints
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table:: Files of the block that replace those of release 1.1
   :header-rows: 1

   * - view
     - release 1.1, ``build/handoff/cpb_top/``
     - derivative, ``build/handoff_d32/cpb_top_d32/``
   * - abstract
     - ``cpb_top.lef``, macro ``cpb_top``
     - ``cpb_top_d32.lef``, macro ``cpb_top_d32``
   * - timing views
     - ``cpb_top_<corner>.lib``, library ``cpb_top_<corner>``, cell ``cpb_top``
     - ``cpb_top_d32_<corner>.lib``, library ``cpb_top_d32_<corner>``, cell ``cpb_top_d32``
   * - written constraints
     - ``cpb_top.func.sdc``, ``cpb_top.shift.sdc``, each for the slow and fast corner in one session
     - ``cpb_top_d32.<mode>.<corner>.sdc``, six files, each for its own corner alone
   * - source constraints
     - ``constraints/cpb_top.func.sdc``, ``cpb_top.shift.sdc``, ``cpb_common.sdc``
     - ``constraints/cpb_top_d32.func.sdc``, ``cpb_top_d32.shift.sdc``, ``cpb_common.sdc``, with the same text as 1.1's
   * - netlist, parasitics
     - ``cpb_top.v``, ``cpb_top.spef``
     - ``cpb_top_d32.v``, ``cpb_top_d32.spef``
   * - layout
     - ``cpb_top.gds``
     - ``cpb_top_d32.gds``

In the file names ``<corner>`` is slow, typical or fast, and ``<mode>`` is func or shift. The partition's files follow the same pattern in ``cpb_port_d32/`` and are needed only to time the block flat. Its source constraints differ from 1.1's only in the input delay of ``buf_rd_data``, which is 500 ps after CK_D2 instead of 400 ps because the read passes the bank mux. Each written file is read only in a session of its own corner, as for the 1,250 MHz grade. The project's own checks found each within 0.05 ps of the source constraints at every clock and port (``handoff_sdc``, 120 figures). The comment at the head of each written file of the top names the partition's views by their build names (``cpb_port_slow.lib``), and no command in the files uses them. The macros are instances ``u_bufferP.g_bank[B].u_sramK.u_macro`` instead of ``u_bufferP.u_sramK.u_macro``, which matters to any chiplet script that names them.

In the routed derivative the latest CK_ROOT, CK_D2 and CK_D4 registers are clocked 399.5 ps, 403.1 ps and 405.5 ps after ``ck_root`` at the slow corner, and the macros lead the partitions' CK_D2 registers by 47.5 ps (run top-d32-3). ``cross_ratio_skew.tsv`` covers 120,144 flop pairs. The largest skew across the hierarchy is 72.1 ps and within a level 14.7 ps, at the slow corner.

Both builds in one library
^^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table:: Names in the two hand-off sets
   :header-rows: 1

   * - view
     - release 1.1
     - derivative
     - shared names
   * - LEF macros
     - ``cpb_top``, ``cpb_port``
     - ``cpb_top_d32``, ``cpb_port_d32``
     - none
   * - Liberty libraries and cells
     - ``cpb_top_<corner>``, ``cpb_port_<corner>``, cells ``cpb_top``, ``cpb_port``
     - ``cpb_top_d32_<corner>``, ``cpb_port_d32_<corner>``, cells ``cpb_top_d32``, ``cpb_port_d32``
     - none
   * - modules defined in the netlists
     - ``cpb_top``, ``cpb_port``
     - ``cpb_top_d32``, ``cpb_port_d32``
     - none, and both instantiate ``fakeregfile_128x64`` and the kit's standard cells
   * - SPEF designs
     - ``cpb_top``, ``cpb_port``
     - ``cpb_top_d32``, ``cpb_port_d32``
     - none
   * - GDS cells of the levels
     - ``cpb_top``, ``cpb_port``
     - ``cpb_top_d32``, ``cpb_port_d32``
     - none
   * - GDS via cells of the top
     - 24, named ``cpb_top_*``
     - 23, named ``cpb_top_d32_*``
     - none
   * - GDS via cells of the partition
     - 8
     - 8
     - 7, identical (``VIA12``, ``VIA23``, ``VIA34``, ``VIA45``, ``VIA23_1_3_36_36``, ``VIA34_1_2_58_52``, ``VIA45_1_2_58_58``)
   * - GDS standard cells
     - 256
     - 279
     - 226, identical
   * - ``fakeregfile_128x64``
     - referenced by 16 instances, not defined
     - referenced by 32 instances, not defined
     - the name only

The two builds can therefore stand in one library and one GDS merge without renaming. Every name that they share has identical content, so a merge can keep either copy. The standard cells named with a ``$1`` suffix are duplicates of the cells without it, and the partition's cell inside the block refers to them. They and the other standard cells of both sets, in the blocks' and the partitions' GDS, have the geometry of the kit's GDS. Neither set defines ``fakeregfile_128x64``, because the platform has no layout of the macro, so the chiplet's merge must supply one definition, which serves both builds.

A later build of either set could change a cell under a shared name. The partition's via cells are the likely case, because their names carry no design name. The chiplet must compare shared names by content before each merge, and rename the cells of one build (with a prefix, for example) wherever they differ, because a merge that keeps one definition per name gives the other block the wrong layout without a message. DRC and LVS of the merged layout must then be run again. No merge of the two blocks into one layout, and no DRC or LVS of such a merge, was run.

Power-recovered derivative
--------------------------

The power-recovered derivative ``cpb_top_d32lp`` has the function of the 32-flit derivative at every port, cycle for cycle, and its register map, clocks, resets, port names, port budgets, scan ports, supply layers and limits (Specification, Power-recovered derivative). It contains four instances, ``u_port0`` to ``u_port3``, of its own partition ``cpb_port_d32lp``, and the 32 macros with the derivative's instance names. Its macros' clocks are gated by bank and most of its enable registers sit on gated clocks, so it draws 174.7 mW on the workload against the derivative's 239.9 mW, each figure with the 3 mW a macro of the IR analysis and the macros' Liberty energy (run top-d32lp-6, record d32lp). It is release 1.4, and its signal pins stand where the derivative's do, so it takes the derivative's place in a chiplet floorplan. ``make handoff-d32lp`` gathers its hand-off set of 34 files in ``build/handoff_d32lp/``, laid out as the derivative's, with every file named after ``cpb_port_d32lp`` and ``cpb_top_d32lp``. The differences from the derivative's views follow. They were read from the two builds' LEF views, layouts and sign-off configurations.

.. list-table:: The power-recovered derivative against the derivative
   :header-rows: 1

   * - figure
     - derivative
     - power-recovered derivative
   * - block
     - 322.596 x 199.26 um
     - 322.596 x 192.78 um
   * - partition
     - 64.26 x 105.03 um
     - 64.26 x 99.63 um
   * - signal pins of the block, partition
     - 3,640, 1,491
     - 3,640, 1,491, with the same names, directions and edges
   * - pins at another place
     -
     - 875 of the block's, every one on its edge, layer and shape (below); 1,483 of the partition's
   * - supply pins of the block, M9 straps
     - VDD 54, VSS 54
     - VDD 54, VSS 54
   * - supply feed points on M9, VDD and VSS
     - 62 and 65
     - 62 and 65, at other places
   * - static drop, partition plus top, VDD and VSS
     - 2.12%, 2.06%
     - 1.39%, 1.42%

The block is 6.48 um shorter and the partitions 5.40 um. The block's signal pins are those of the derivative's released layout, taken from its hand-off LEF (``flow/d32lp/top_pins.def``, written by ``scripts/die_pins.py``). Every pin keeps its edge, layer and shape. The 864 north-edge pins keep their x and lie 6.48 um lower, with the edge. The 2,604 south-edge pins and 161 of the 172 west-edge pins are where the derivative has them. The eleven unread AHB inputs at the north-west corner (``ahb_htrans[0]``, ``ahb_hsize[0]``, ``ahb_hburst[2:0]``, ``ahb_hprot[3:0]``, ``ahb_haddr[1:0]``) keep their distance from that corner in whole tracks, 6.48 um lower on M4 and 6.464 um lower on M6, whose 0.064 um track pitch does not divide 6.48 um. A chiplet floorplan that placed the derivative therefore takes this block with the same south-west corner, and only the nets to the north edge end 6.48 um short. ``make check-d32lp-pins`` compares the two hand-off LEFs pin by pin (run record d32lp). The partition's pins stay where the pin placer put them for its outline, and 1,483 of its 1,491 differ from the derivative partition's. The chiplet sees them only inside the block, so they need no integration step. The bumps are centred on the new outline as for the derivative (``BUMP_MAP_CENTRED``), at the points that ``signoff/cpb_top_d32lp.toml`` lists. The drop fell because the power step gives each macro its Liberty energy plus the 3 mW of the IR analysis, and the gated macros' Liberty energy fell from about 3.1 mW to 1.4 mW a macro; the grid is that of the derivative.

Each macro's ``wclk`` and ``rclk`` are now driven by a leaf buffer behind a clock gate of its bank (``u_bufferP.g_bank[B].u_wr_gate``, ``u_rd_gate``), whose enables are the bank's decoded write and read enables, so a chiplet script that traces the macros' clock nets finds the gates. Every functional gate passes its clock whole while ``scan_en`` is high, so scan shift clocks every register, as before, and capture sees the functional enables. The timing views carry the gates inside the arcs. The top's CK_ROOT registers lie within 50.3 ps of each other and within 453.8 ps of ``ck_root`` (22.9 ps and 372.8 ps in the derivative), every register of the die within 475.2 ps (CK_ROOT) and 481.9 ps (CK_D4) of it, and the macros lead the partitions' CK_D2 registers by 55.8 ps at the slow corner (own checks on run top-d32lp-6). ``cross_ratio_skew.tsv`` holds 118,784 pairs, 48 of them a gate's enable against the gate's clock pin (relation ``gating``), which sign-off times as the gates' setup and hold and which are not held to the skew limits of register pairs.

The block's sign-off (run top-d32lp-6) left +26.1 ps of setup at SS, on the pass-through inputs, and +6.0 ps of hold at FF, in scan shift from ``rst_n``, with +13.0 ps of functional hold. The flat timing of both levels left +9.4 ps of setup on the pass-through inputs and +7.6 ps of hold in each mode, so a chiplet that drives ``lt_in`` later than its 420 ps budget has almost nothing to spare. The die draws 174.7 mW over the whole workload run and 187.1 mW at steady full rate, and the static drop of both levels is 1.39% on VDD and 1.42% on VSS.

The hand-off set carries its own written constraints, one file for each level, mode and corner, which the own checks found equal to the source constraints at every clock and port (``handoff_sdc``, 120 figures). The source constraints are the derivative's with the configuration names changed. The configurations' crossings list the status snapshot by port (``u_cfg_cdc.g_port*.snap_hold_q*``) because the snapshot and the configuration copy are one register a port, each with its own gate.

Known gaps
----------

* A far acknowledgement word that finds more than 10 credits of earlier words waiting gets its first credit more than 11 CK_ROOT cycles after it is sampled: at most 14 cycles in the 16-flit builds and 30 in the 32-flit builds, after an ``ACK`` of all but one outstanding flit (Interface, Far link). The die port carries one credit a cycle.
* Full rate holds to a far round trip of 181.3 ns, not 220 ns, and to 163.2 ns in the 1,250 MHz grade. The 32-flit derivative of release 1.3 holds it to 408.8 ns (below).
* Figures that involve the buffer macros rest on the macro's typical-only timing view and are estimates. The macros have no layout in the platform, so ``cpb_top.gds`` places ``fakeregfile_128x64`` by name without defining it, and the chiplet's layout must supply that cell.
* Capture in scan mode is not timed, and no test patterns exist.
* The block does not check that the PCS's CK_D4 starts on E3.
