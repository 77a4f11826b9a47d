drc-windows: windows of the released and derivative layouts that the DRC draws checked
======================================================================================

On ASAP7 the sign-off command's drc check divides the die into a grid of windows of about 10 um and runs the flow's KLayout deck on a draw of them, 36 of a partition's 72 and 105 of a top's 522. Each seed (``--seed``) gives another draw, and the default draw is seed 0. The draw favours windows with more wiring, so the draws of one layout overlap, and the windows of the released layouts that had been checked at least once had not been counted before this run.

Layouts
-------

The four released layouts were read in the clean clone of release-1.2 (commit 8119398, in ``cpb-release12/repo`` beside the build folder), where every run below was made. Its GDS files are those of the hand-off sets: ``sha256sum -c`` printed OK for both GDS files of ``build/handoff/SHA256SUMS`` and of ``build/handoff_1250/SHA256SUMS``, and the GDS that each configuration names has the same hash.

.. list-table::
   :header-rows: 1

   * - layout
     - configuration
     - GDS (SHA-256, first 12 digits)
     - window grid
   * - release 1.1 partition (``cpb_port``)
     - ``signoff/cpb_port.toml``
     - 4b7b06df3a09
     - 6 x 12 windows of 9.000 x 9.855 um
   * - release 1.1 top (``cpb_top-eco1``)
     - ``signoff/cpb_top_eco1.toml``
     - 19d4d01dc7bc, with the partition's 4b7b06df3a09
     - 29 x 18 windows of 9.698 x 9.870 um
   * - grade partition (``cpb_port_1250``)
     - ``signoff/cpb_port_1250.toml``
     - b6fc5101fa65
     - 6 x 12 windows of 9.000 x 9.855 um
   * - grade top (``cpb_top_1250``)
     - ``signoff/cpb_top_1250.toml``
     - 4b402958a1a4, with the partition's b6fc5101fa65
     - 29 x 18 windows of 9.698 x 9.870 um

Runs
----

Each run was ``signoff run CONFIG --only drc --seed N -j 3 --out FOLDER``, one at a time, with each folder under ``cpb-drc-cover/`` beside the build folder. The times are the wall time of the whole run, on a machine shared with other jobs. Nearly all of it is the deck, at about 40 s a window on each of the three threads. Before the deck starts, a top run spends three to four minutes exporting its database and holding the GDS to it.

.. list-table::
   :header-rows: 1

   * - layout
     - seed
     - folder
     - time
     - drc
     - stock markers (rules)
   * - release 1.1 partition
     - 4
     - ``port11-seed4``
     - 8 min 44 s
     - PASS
     - 11,854 (8)
   * - grade partition
     - 4
     - ``port1250-seed4``
     - 9 min 17 s
     - PASS
     - 11,907 (8)
   * - release 1.1 top
     - 4
     - ``top11-seed4``
     - 26 min 3 s
     - PASS
     - 185,630 (14)
   * - grade top
     - 4
     - ``top1250-seed4``
     - 23 min 6 s
     - PASS
     - 179,281 (16)
   * - grade partition
     - 5
     - ``port1250-seed5``
     - 9 min 8 s
     - PASS
     - 12,354 (7)
   * - release 1.1 top
     - 5
     - ``top11-seed5``
     - 22 min 24 s
     - PASS
     - 183,352 (14)
   * - grade top
     - 5
     - ``top1250-seed5``
     - 21 min 0 s
     - PASS
     - 174,441 (16)
   * - release 1.1 partition
     - 5
     - ``port11-seed5``
     - 7 min 14 s
     - PASS
     - 12,356 (8)
   * - grade partition
     - 6
     - ``port1250-seed6``
     - 7 min 36 s
     - PASS
     - 12,496 (8)
   * - release 1.1 partition
     - 6
     - ``port11-seed6``
     - 8 min 0 s
     - PASS
     - 12,576 (8)
   * - grade partition
     - 7
     - ``port1250-seed7``
     - 7 min 57 s
     - PASS
     - 11,623 (7)
   * - release 1.1 partition
     - 7
     - ``port11-seed7``
     - 7 min 4 s
     - PASS
     - 11,562 (7)
   * - grade partition
     - 8
     - ``port1250-seed8``
     - 6 min 40 s
     - PASS
     - 11,944 (8)

Every run ended with ``PASS  drc  3 of 3 items passed`` (the GDS's wires, its cells, and the deck). The first top run printed::

    PASS  drc          3 of 3 items passed, 1560 s
            note: black boxes with no layout, taken as their LEF pins: fakeregfile_128x64
            note: the deck ran on 105 of the die's 522 windows; --seed draws others
            note: 185630 markers lie in 14 rules that stock blocks break too, and are not judged

Earlier draws
-------------

The ``report.json`` of every sign-off run lists the SHA-256 of each file that it read. The earlier runs whose drc folders are still on disk and whose GDS hashes equal the released ones were counted with the new draws:

- release 1.1 partition: the default draw of the clean-clone runs at commits 3f5c1a6, 8a3f6df, c3c46aa (release-1.0), de8a389 (release-1.1) and 8119398 (release-1.2), and seeds 2 and 3 of drc-draws (folders ``port-seed2`` and ``port-seed3``). The five default draws hold the same 36 windows, as they must.
- release 1.1 top: the default draw of release-1.1 and of release-1.2, which hold the same windows.
- grade partition and top: the default draw of release-1.2.

Seed 2 of drc-draws on the top was not counted, because its GDS (fa82a733dbd0) is the 1.0 top, which release 1.1 changed.

Counting
--------

``scripts/drc_windows.py`` takes ``SEED:FOLDER`` for each run. It reads the drc check of ``report.json``, the die of ``layout/final.def`` and the window files of ``drc/``, and groups the folders by layout name and GDS hashes. A window file holds every shape whose box touches the window widened by 0.6 um, and the shapes of one nearby tap cell. The script takes as the file's window the grid square whose widened zone touches all but a hundredth of the shapes, reading every eighth shape, and refuses the file if the zone of another square misses fewer than a tenth of them. For the 36 files of seed 2 on the partition, KLayout's reading of the merged cell outlines gave the same squares.

The script exits 2 with a message on a folder that it cannot read, a missing window file, log or marker database, a log without the deck's last line, and folders of one layout whose die grids differ, and 1 when a rule beyond the stock ones is broken. It was seen to fail on three bad inputs made from the seed 2 folder:

.. list-table::
   :header-rows: 1

   * - input
     - exit
     - message
   * - ``window17.log`` removed
     - 2
     - ``drc_windows: FAIL, .../drc/window17.log does not show the deck finished``
   * - the die widened to 55 um in ``layout/final.def``, given with the true folder
     - 2
     - ``drc_windows: FAIL, .../badgrid has the grid 6 x 12 = 72 windows of 9.167 x 9.855 um over the die (0.0, 0.0, 55.0, 118.26), but .../port-seed2 of the same layout has 6 x 12 = 72 windows of 9.000 x 9.855 um over (0.0, 0.0, 54.0, 118.26)``
   * - a failed ``rule/V2.S.1`` item and one marker planted in the report
     - 1
     - ``VIOLATION V2.S.1 in cpb_port, seed 2, windows row 4: columns 2``

An earlier form of the script voted with the first corner of each shape. On the top it could not tell some windows beside the buffer macros, where the neighbouring square held half as many corners, and it was replaced by the zone test above.

Result
------

The table below was generated by ``scripts/drc_windows.py --rst`` from all the folders above.

.. list-table::
   :header-rows: 1

   * - layout
     - windows
     - checked at least once
     - share
     - seeds
     - rules broken
   * - cpb_port
     - 72
     - 68
     - 94.4%
     - 0, 2, 3, 4, 5, 6, 7
     - none
   * - cpb_top-eco1
     - 522
     - 210
     - 40.2%
     - 0, 4, 5
     - none
   * - cpb_port_1250
     - 72
     - 69
     - 95.8%
     - 0, 4, 5, 6, 7, 8
     - none
   * - cpb_top_1250
     - 522
     - 198
     - 37.9%
     - 0, 4, 5
     - none

Windows are named by column and row, counted from 0 at the lower left corner of the die. The windows never checked are:

.. list-table::
   :header-rows: 1

   * - layout
     - windows never checked
   * - release 1.1 partition
     - (0, 3), (0, 8), (3, 8), (4, 8)
   * - grade partition
     - (0, 8), (3, 8), (4, 8)
   * - release 1.1 top
     - 312, of which 224 overlap a partition and 154 lie wholly inside one
   * - grade top
     - 324, of which 237 overlap a partition and 170 lie wholly inside one

In the partition, column 0 spans x from 0 to 9 um, columns 3 and 4 from 27 to 45 um, row 3 spans y from 29.6 to 39.4 um and row 8 from 78.8 to 88.7 um. Three windows of row 8 were missed in both partitions, which share their floorplan. The top's partitions are placed at x = 24.2, 89.9, 155.5 and 221.2 um and y = 6.5 um, and the top has little wiring of its own over them, so the draw seldom lands there. Their content is the partition's layout, which the partition's own draws check, with the top's wiring above it. The top's windows never checked, as the script prints them::

    cpb_top-eco1
      row 0: columns 0, 1, 2, 5, 12, 17, 18, 19, 23, 24, 25, 27
      row 1: columns 1, 5, 6, 8, 9, 11, 12, 13, 14, 15, 16, 17, 19, 20, 21, 22, 23, 24, 25, 26, 27, 28
      row 2: columns 1, 2, 3, 4, 7, 8, 10, 11, 12, 13, 14, 16, 17, 18, 19, 20, 21, 22, 25, 26, 27, 28
      row 3: columns 0, 1, 3, 4, 5, 6, 8, 10, 11, 12, 13, 14, 15, 16, 17, 19, 20, 21, 22, 23, 24, 25, 26, 27, 28
      row 4: columns 1, 2, 3, 4, 8, 9, 10, 11, 12, 13, 14, 15, 16, 17, 18, 19, 20, 21, 22, 23, 24, 25, 26, 27
      row 5: columns 0, 1, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 16, 17, 18, 19, 20, 21, 22, 23, 24, 26, 27, 28
      row 6: columns 0, 2, 3, 4, 5, 6, 8, 9, 12, 13, 15, 16, 20, 21, 23, 24, 25, 26, 28
      row 7: columns 0, 1, 3, 4, 5, 6, 7, 9, 10, 11, 12, 15, 16, 18, 19, 20, 22, 24, 25, 26, 27, 28
      row 8: columns 0, 3, 4, 5, 6, 7, 9, 10, 11, 12, 13, 14, 16, 17, 18, 19, 20, 21, 24, 26, 27
      row 9: columns 3, 5, 6, 7, 10, 14, 18, 19, 20, 23, 24, 25, 26, 27, 28
      row 10: columns 3, 4, 7, 10, 12, 13, 15, 16, 17, 18, 20, 21, 22, 27, 28
      row 11: columns 3, 4, 5, 7, 10, 13, 14, 16, 17, 18, 19, 20, 22, 23, 24, 25, 26, 28
      row 12: columns 24, 26
      row 13: columns 0, 16, 17, 19, 22, 24, 25, 28
      row 14: columns 0, 4, 16, 17, 18, 19, 20, 23, 24, 25, 28
      row 15: columns 0, 4, 9, 12, 13, 14, 15, 16, 17, 19, 21, 24, 25, 26, 27, 28
      row 16: columns 1, 2, 4, 9, 11, 12, 13, 14, 15, 18, 19, 22, 24, 25, 28
      row 17: columns 0, 1, 2, 3, 4, 5, 6, 11, 12, 13, 14, 17, 18, 19, 20, 25, 26, 27, 28
    cpb_top_1250
      row 0: columns 0, 1, 5, 18, 19, 23, 24, 25, 27
      row 1: columns 0, 1, 3, 5, 6, 7, 8, 9, 11, 12, 13, 14, 15, 16, 17, 18, 19, 20, 21, 23, 24, 25, 26, 27, 28
      row 2: columns 1, 2, 3, 4, 7, 8, 9, 10, 11, 12, 13, 14, 16, 17, 18, 19, 20, 21, 22, 25, 26, 27, 28
      row 3: columns 0, 1, 2, 3, 4, 5, 6, 8, 10, 11, 12, 13, 14, 15, 16, 17, 18, 19, 20, 21, 22, 23, 24, 25, 26, 27, 28
      row 4: columns 1, 2, 3, 4, 5, 8, 9, 10, 11, 12, 13, 14, 15, 16, 17, 18, 19, 20, 21, 22, 23, 24, 25, 26, 27
      row 5: columns 0, 1, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 16, 17, 18, 19, 20, 21, 22, 23, 24, 26, 27, 28
      row 6: columns 0, 2, 3, 4, 5, 6, 7, 8, 9, 12, 13, 15, 16, 18, 19, 20, 21, 23, 24, 25, 26, 28
      row 7: columns 0, 1, 3, 4, 5, 6, 7, 9, 10, 11, 12, 13, 15, 16, 17, 18, 19, 20, 22, 24, 25, 26, 27, 28
      row 8: columns 0, 3, 4, 5, 6, 7, 9, 10, 11, 12, 13, 14, 16, 17, 18, 19, 20, 21, 23, 24, 26, 27
      row 9: columns 3, 5, 6, 7, 10, 13, 14, 18, 19, 20, 23, 24, 25, 26, 27, 28
      row 10: columns 4, 5, 7, 10, 12, 13, 15, 16, 17, 18, 20, 21, 22, 23, 24, 25, 26, 27
      row 11: columns 3, 4, 5, 7, 10, 13, 14, 16, 17, 18, 19, 20, 22, 23, 24, 25, 26, 28
      row 12: columns 24, 26
      row 13: columns 17, 19, 22, 24, 28
      row 14: columns 4, 17, 18, 19, 20, 23, 24, 25, 28
      row 15: columns 0, 4, 9, 12, 13, 14, 15, 16, 17, 19, 21, 24, 25, 26, 27, 28
      row 16: columns 1, 2, 4, 5, 9, 11, 12, 13, 14, 15, 18, 19, 22, 24, 25, 26, 28
      row 17: columns 0, 1, 2, 3, 4, 5, 6, 10, 11, 12, 13, 14, 17, 18, 19, 20, 25, 26, 27, 28

No draw found a violation. Every drc check passed, and the deck's markers lie only in rules that stock blocks break too.

Not run
-------

Two new seeds were run on each top, 1 h 33 min of wall time in all, and the partitions' nine runs took another 1 h 12 min. The time available held no further top draws, where three hours of them had been planned. Each top draw added about 50 windows that no earlier draw had checked, so the remaining 312 and 324 windows would take far more than a few further seeds at about 23 minutes each. Four windows of the 1.1 partition and three of the grade's were not drawn in seven and six draws, and no further partition seed was run.

Only the drc check was run. The markers of the stock rules were counted by the check and not looked at one by one. Seed 2 of drc-draws on the 1.0 top was not counted, as its GDS is not a released one.

32-flit derivative
------------------

The derivative's partition and top had had only the default draw, 36 of the partition's 77 windows and 132 of the top's 660. Seeds 1 to 4 were drawn on both in the project's clone at commit c1ff672 and counted with that default draw.

Layouts
~~~~~~~

The layouts are those of runs port-d32-2 and top-d32-3. The GDS files that the two configurations name were hashed before the first draw and again after the last, with the same result::

    120cf33f081db53bb1ee475355022c4cdea39ac0a539f417b66a551deb0849b8  build/cpb_port_d32/6_final.gds
    d0dd9495031db41167d91081db6e759c6e1021f6f94fc960d90c2fe5422a5a51  build/cpb_top_d32/6_final.gds

``sha256sum -c`` printed OK for both GDS files of ``build/handoff_d32/SHA256SUMS``, and the ``report.json`` of every run below lists the same hashes.

.. list-table::
   :header-rows: 1

   * - layout
     - configuration
     - GDS (SHA-256, first 12 digits)
     - window grid
   * - derivative partition (``cpb_port_d32``)
     - ``signoff/cpb_port_d32.toml``
     - 120cf33f081d
     - 7 x 11 windows of 9.180 x 9.548 um
   * - derivative top (``cpb_top_d32``)
     - ``signoff/cpb_top_d32.toml``
     - d0dd9495031d, with the partition's 120cf33f081d
     - 33 x 20 windows of 9.776 x 9.963 um

Runs
~~~~

Each new draw was ``signoff run CONFIG --only drc --seed N -j 2 --out FOLDER``, with each folder under ``cpb-drc-d32/`` beside the build folder. Two runs went side by side, four threads in all. One queue ran seeds 1 and 2 of the partition and then of the top, and the other seeds 3 and 4. The default draw is the drc check of each level's recorded sign-off, in ``build/signoff/cpb_port_d32`` and ``build/signoff/cpb_top_d32``, and its time is that of the check alone within the full run. The machine was shared with other jobs throughout.

.. list-table::
   :header-rows: 1

   * - layout
     - seed
     - folder
     - time
     - drc
     - stock markers (rules)
   * - derivative partition
     - 0
     - ``build/signoff/cpb_port_d32``
     - 9 min 43 s (check)
     - PASS
     - 11,840 (8)
   * - derivative partition
     - 1
     - ``port-seed1``
     - 12 min 11 s
     - PASS
     - 11,692 (8)
   * - derivative partition
     - 2
     - ``port-seed2``
     - 12 min 27 s
     - PASS
     - 12,029 (8)
   * - derivative partition
     - 3
     - ``port-seed3``
     - 12 min 18 s
     - PASS
     - 11,515 (8)
   * - derivative partition
     - 4
     - ``port-seed4``
     - 12 min 22 s
     - PASS
     - 11,553 (9)
   * - derivative top
     - 0
     - ``build/signoff/cpb_top_d32``
     - 17 min 27 s (check)
     - PASS
     - 228,904 (16)
   * - derivative top
     - 1
     - ``top-seed1``
     - 30 min 42 s
     - PASS
     - 233,011 (16)
   * - derivative top
     - 2
     - ``top-seed2``
     - 33 min 2 s
     - PASS
     - 233,965 (16)
   * - derivative top
     - 3
     - ``top-seed3``
     - 33 min 1 s
     - PASS
     - 228,945 (14)
   * - derivative top
     - 4
     - ``top-seed4``
     - 34 min 14 s
     - PASS
     - 233,374 (16)

A partition draw spent about 40 s before the deck started, then close to 38 s a window on each thread. A top draw spent three to four minutes exporting its database and holding the GDS to it, then 25 to 28 s a window on each thread, because many of its windows hold little more than the top's wiring over the buffer macros. Every new run ended with ``PASS  drc  3 of 3 items passed`` and ``SIGNOFF PARTIAL``, the second because ``--only`` leaves the other checks out. The first top draw printed::

    PASS  drc          3 of 3 items passed, 1840 s
            note: black boxes with no layout, taken as their LEF pins: fakeregfile_128x64
            note: the deck ran on 132 of the die's 660 windows; --seed draws others
            note: 233011 markers lie in 16 rules that stock blocks break too, and are not judged

Seed 4 of the partition is the only draw of it with markers of V0.S.1, two of them at x = 2.96 and 3.71 um near y = 53 um, in window (0, 5). V0.S.1 is among the rules that the check takes as stock, and the top's default draw already marks it, as did six of the nine draws of seeds 4 to 8 on the released partitions. The top draw of seed 3 marked two rules fewer than the others (LIG.SDT.S.8 and V1.S.4). No draw of either layout marked a rule outside those of the top's default draw.

Result
~~~~~~

``scripts/drc_windows.py`` read the ten folders as it stood, and its grids agree with the 77 and 660 windows that the check reports. The table below was generated by its ``--rst`` option, and the script exited 0.

.. list-table::
   :header-rows: 1

   * - layout
     - windows
     - checked at least once
     - share
     - seeds
     - rules broken
   * - cpb_port_d32
     - 77
     - 72
     - 93.5%
     - 0, 1, 2, 3, 4
     - none
   * - cpb_top_d32
     - 660
     - 317
     - 48.0%
     - 0, 1, 2, 3, 4
     - none

The windows that each draw added to those of the earlier seeds were:

.. list-table::
   :header-rows: 1

   * - seed
     - new partition windows
     - partition total
     - new top windows
     - top total
   * - 0
     - 36
     - 36
     - 132
     - 132
   * - 1
     - 20
     - 56
     - 74
     - 206
   * - 2
     - 10
     - 66
     - 49
     - 255
   * - 3
     - 3
     - 69
     - 27
     - 282
   * - 4
     - 3
     - 72
     - 35
     - 317

The partition's windows never checked are (0, 7), (0, 8), (2, 5), (4, 7) and (6, 0), by column and row from the lower left corner of the die. Column 0 spans x from 0 to 9.18 um, column 2 from 18.36 to 27.54 um, column 4 from 36.72 to 45.90 um and column 6 from 55.08 to 64.26 um. Row 0 spans y from 0 to 9.55 um, row 5 from 47.74 to 57.29 um and rows 7 and 8 together from 66.84 to 85.93 um.

Of the top's 343 windows never checked, 216 overlap a partition and 171 lie wholly inside one. The top places its partitions at x = 24.2, 100.2, 176.3 and 252.3 um and y = 6.5 um, and their content is the partition's layout, which the partition's own draws check, with the top's wiring above it. Another 111 lie in rows 12 to 19, north of the partitions, where the buffer macros are placed, and 75 of these overlap a macro. The macros' cells are empty in the GDS. The last 16 lie in the west strip of columns 0 and 1 and in the channel of column 17 between the second and third partitions. The script prints them as::

    cpb_top_d32
      row 0: columns 30, 32
      row 1: columns 0, 1, 3, 4, 5, 6, 7, 9, 10, 11, 12, 13, 14, 15, 16, 17, 19, 21, 22, 23, 24, 26, 27, 28, 29, 30, 32
      row 2: columns 0, 1, 2, 3, 4, 5, 7, 8, 9, 10, 11, 12, 13, 14, 15, 16, 17, 19, 20, 21, 22, 23, 25, 26, 27, 29, 31, 32
      row 3: columns 0, 1, 2, 3, 4, 5, 7, 8, 10, 12, 13, 14, 15, 16, 17, 18, 19, 20, 21, 22, 23, 24, 26, 27, 28, 30, 31, 32
      row 4: columns 0, 1, 2, 3, 4, 5, 6, 7, 8, 11, 12, 13, 14, 15, 18, 20, 21, 22, 24, 28, 30, 31, 32
      row 5: columns 0, 1, 3, 4, 7, 8, 10, 12, 13, 14, 15, 18, 19, 20, 21, 22, 23, 24, 26, 27, 28, 29, 30, 31
      row 6: columns 0, 1, 2, 3, 4, 5, 6, 10, 11, 12, 13, 14, 16, 18, 21, 22, 23, 24, 26, 27, 28, 29, 30, 31, 32
      row 7: columns 3, 7, 10, 14, 15, 17, 18, 19, 20, 21, 22, 23, 24, 25, 26, 27, 29, 30, 31
      row 8: columns 3, 7, 8, 11, 12, 13, 14, 18, 19, 20, 21, 22, 23, 25, 26, 27, 28, 29, 30, 31, 32
      row 9: columns 6, 7, 10, 11, 15, 18, 19, 20, 21, 22, 23, 25, 26, 27, 29, 30, 31, 32
      row 10: columns 3, 7, 8, 11, 14, 18, 19, 21, 22, 23, 26, 27, 28, 29, 30, 31
      row 11: columns 31
      row 12: columns 24, 32
      row 13: columns 8, 10, 13, 20, 21, 24, 28, 29, 30, 32
      row 14: columns 4, 6, 10, 13, 16, 18, 20, 24, 28, 32
      row 15: columns 0, 1, 2, 6, 10, 13, 14, 17, 20, 24, 28, 29, 31, 32
      row 16: columns 0, 1, 4, 5, 6, 7, 8, 9, 12, 16, 19, 20, 21, 29, 32
      row 17: columns 1, 4, 6, 7, 8, 9, 13, 15, 16, 18, 20, 21, 26, 27, 28, 30, 32
      row 18: columns 1, 2, 5, 6, 8, 9, 10, 11, 12, 13, 15, 16, 21, 24, 26, 27, 28, 29, 32
      row 19: columns 0, 1, 2, 5, 6, 7, 8, 10, 11, 12, 13, 14, 15, 18, 19, 20, 21, 23, 26, 27, 28, 29, 31, 32

No draw of the derivative found a violation. Every drc check passed, and the deck's markers lie only in rules that stock blocks break too.

Not run
~~~~~~~

Only the drc check was run, and no seed beyond 4 was drawn on either layout. The new draws ran from the first start to the last end in 1 h 32 min, and their times add up to 49 minutes on the partition and 2 h 11 min on the top. Five windows of the partition and 343 of the top have not been checked by any draw, and the top's last draw still added 35 new windows, so far more seeds would be needed to cover it. The markers of the stock rules were counted by the check and not looked at one by one.
