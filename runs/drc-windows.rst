drc-windows: windows of the released layouts that the DRC draws checked
=========================================================================

On ASAP7 the sign-off command's drc check divides the die into a grid of windows of about 10 um and runs the flow's KLayout deck on a draw of them, 36 of a partition's 72 and 105 of a top's 522. Each seed (``--seed``) gives another draw, and the default draw is seed 0. The draw favours windows with more wiring, so the draws of one layout overlap, and the windows of the released layouts that had been checked at least once had not been counted before this run.

Layouts
-------

The four released layouts were read in the clean clone of release-1.2 (commit 8119398, ``/var/cache/cpb-release12/repo``), where every run below was made. Its GDS files are those of the hand-off sets: ``sha256sum -c`` printed OK for both GDS files of ``build/handoff/SHA256SUMS`` and of ``build/handoff_1250/SHA256SUMS``, and the GDS that each configuration names has the same hash.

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

Each run was ``signoff run CONFIG --only drc --seed N -j 3 --out FOLDER``, one at a time, with each folder under ``/var/cache/cpb-drc-cover/``. The times are the wall time of the whole run, on a machine shared with other jobs. Nearly all of it is the deck, at about 40 s a window on each of the three threads. Before the deck starts, a top run spends three to four minutes exporting its database and holding the GDS to it.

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
