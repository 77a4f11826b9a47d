release-1: make signoff from a clean checkout
=============================================

The repository at the commit that recorded the top's figures of route-top-3 was cloned into a new folder, its ``build/`` linked to an empty folder, and ``make signoff THREADS=8 SIGNOFF_JOBS=8`` was run. Nothing else was given to it.

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - synthesis of both levels
     - under 1 min
     - 18,284 partition cells, 7,382 top cells
   * - partition to GDS, views and picture
     - 1 min
     - DEF, GDS and views byte for byte equal to route-port-2's
   * - top to GDS, views and picture
     - 3 min
     - DEF, GDS and views byte for byte equal to route-top-3's
   * - sign-off of ``cpb_port``
     - 8.5 min
     - SIGNOFF PASS, 26 passed
   * - sign-off of ``cpb_top``
     - 15 min
     - SIGNOFF PASS, 29 passed
   * - own checks
     - 1 min
     - all 13 pass
   * - hand-off set
     - under 1 min
     - 22 files and ``SHA256SUMS`` in ``build/handoff/``

::

    SIGNOFF PASS cpb_port: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS cpb_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The record check of each level compared the run's figures with ``runs/signoff.csv`` and passed. The lock check found no locked limits beside the clone, which lies outside the project's working folder, and had nothing to judge there; in the working copy it passes (runs route-port-2 and route-top-3). This is the run on which the design is signed off: SIGNOFF PASS at both levels and every own check passed, from committed files and the installed tools alone.
