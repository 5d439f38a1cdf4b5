signoff-17: make signoff of a clean clone into an empty build folder
====================================================================

``make signoff THREADS=14`` ran at commit 52741dc in a clean clone placed
beside the working checkout (so that sign-off's ``lock`` check applies),
with its build folder a link to an empty folder, on a new machine. It
started at 19:53 and ran alone but for one CI trial, which ran beside the
top's placement and clock tree (runs of 8 threads each).

The tile
--------

Every stage of the tile ran from synthesis: 1_synth beb2de6f, 2_floorplan
dbcb31b2, 3_scan c551c453, 4_pdn e88640fc, 5_place 784fbd81, 6_cts
b889af9a, 7_route f6cef240, and final.odb 0595c615, equal by checksum to
signoff-12's rebuild (runs.csv). Detailed routing took 52.7 minutes on 8
threads, every other stage under 4. ``signoff run`` gave SIGNOFF PASS for
``boldo_tile``, 28 checks passing, ``lock`` and ``goals`` among them
(frozen, macros, antenna, rebuilt, levels and faults not applicable), with
the figures of signoff-12: setup +6.1 ps, hold +6.4 ps, 3,669.7 um2 of
cells, 8.26 mW. The tile's stages and its sign-off run took 82 minutes.

The top up to its ECO
---------------------

Each stage's database, by the first eight digits of its SHA-256, against
the rebuild of eco-7 (runs/boldo_sce-eco-7.rst), which ran at commit
0719e23 and later with the same scripts for these stages:

.. list-table::
   :header-rows: 1

   * - stage
     - this run
     - eco-7's rebuild
     - minutes
   * - placement (5_place)
     - 08c2976e
     - 08c2976e
     - 27.1
   * - placed-timing cloning (5_1_clone)
     - d1b6bc28
     - d1b6bc28
     - 5.5
   * - clock tree (6_1_tree, 6_cts)
     - eff3ab50, 0d77953c
     - eff3ab50, 0d77953c
     - 12.5, 3.3
   * - global route (7_0_groute)
     - 612e7fc2
     - 612e7fc2
     - 37.7
   * - detailed route (7_route)
     - bc5fb456
     - bc5fb456
     - 48.8
   * - ECO, shift session (7_1_eco_shift)
     - a9bbfa1c
     - a9bbfa1c
     - 7.0
   * - ECO, functional session (7_1_eco)
     - edcba9bc
     - edcba9bc
     - 14.4 and 57.9 (two attempts)

The functional session's first attempt stopped on a pin without access
(DRT-1231) and asked for another, as in eco-7; the second, started by
make, gave eco-7's database. So the top repeats, stage by stage, from an
empty folder on another machine, through its ECO.
