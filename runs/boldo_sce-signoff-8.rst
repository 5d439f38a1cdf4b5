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

The closing stage and the end of the run
----------------------------------------

The closing stage's functional step ran as in close-7, with make's retry
after two DRT-1231 stops, and ended at -4.7 ps setup at SS and -9.5 ps
hold at FF (7_2_close_func 63c1618b). Its fix step stopped in
legalization (DPL-0036) on a new clock buffer (runs/boldo_sce-close-8.rst),
and make ended at 02:49, 6 hours 56 minutes after it started:

.. code-block:: text

   signoff-tile           PASS  SIGNOFF PASS boldo_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   signoff-top            FAIL  not run, a step that it needs failed
   check-four-state-final FAIL  not run, a step that it needs failed
   check-latency-final    FAIL  not run, a step that it needs failed
   check-scan-tile-final  PASS  SCAN-SHIFT PASS (boldo_tile, 2 chains)
   check-scan-top-final   FAIL  not run, a step that it needs failed
   check-fanout-final     FAIL  not run, a step that it needs failed
   check-vt-tile-final    PASS  vt_share: PASS final.v: 26192 cells (LVT 6272, RVT 13403, SLVT 6517), SLVT 24.9% (limit 35%)
   check-vt-top-final     FAIL  not run, a step that it needs failed
   check-flat-timing      FAIL  not run, a step that it needs failed

So commit 52741dc does not build a signed-off top: the run is a miss for
the top. The closing stage's legalization now falls back as the ECO's
does (commit 5e787bf); the whole closing stage runs again on it, and the
run's build folder holds every database through the ECO for that.
