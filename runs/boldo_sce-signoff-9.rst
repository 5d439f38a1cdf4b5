signoff-18 and signoff-19: make signoff from an empty build folder, and the closing stage again
=================================================================================================

signoff-18: commit 6e6f537, empty build folder
----------------------------------------------

``make signoff THREADS=14`` ran at commit 6e6f537 in a clean clone placed
beside the working checkout (so that sign-off's ``lock`` check applies),
with its build folder a link to an empty folder, on a new machine. It
started at 06:52 and ended at 10:42 (3 hours 50 minutes), with a CI trial
beside the tile's first stages. This machine ran the stages about twice as
fast as signoff-17's (the tile's detailed route 24.7 minutes against 52.7,
on the same 8 threads).

Each stage's database, by the first eight digits of its SHA-256, and its
time:

.. list-table::
   :header-rows: 1

   * - stage
     - signoff-18
     - earlier runs
     - seconds
   * - tile: 1_synth to 6_cts, 7_route, final
     - beb2de6f, dbcb31b2, c551c453, e88640fc, 784fbd81, b889af9a,
       f6cef240, 0595c615
     - equal (signoff-12's rebuild, signoff-17)
     - 7_route 1,481
   * - top: 1_synth to 4_pdn
     - 6cef3901, 827a389b, fde38a73, 67f233db
     - equal (signoff-17)
     -
   * - top: 5_place, 5_1_clone, 6_1_tree, 6_cts
     - 08c2976e, d1b6bc28, eff3ab50, 0d77953c
     - equal (signoff-17)
     - 673, 120, 290, 77
   * - top: 7_0_groute, 7_route
     - 612e7fc2, bc5fb456
     - equal (signoff-17)
     - 1,102, 1,316
   * - top: 7_1_eco_shift, 7_1_eco
     - a9bbfa1c, edcba9bc
     - equal (signoff-17)
     - 202; 418 and 1,667 (two attempts)
   * - top: 7_2_close_func
     - 76330cfe
     - 63c1618b (close-8)
     - 1,783 (one attempt)
   * - top: 7_2_close_fix, 7_2_close_trim, 7_2_close, final
     - ef4d7875, 227d5834, a45c4bd2, c8409b85
     - none: the fix step had not run through before
     - 967, 729, 167, 229

The ECO's functional step stopped once on pins without access (DRT-1231,
at ``u_load/parameter_beat[5].channel_q[51]$_DFF_P_/D`` and
``u_collect/wing[1].assembly_q[180]$_SDFFE_PN0P_/SE``; nets
``u_load/_3550_`` and ``scan_enable_net013124``), and make's second attempt
gave eco-7's database. The closing stage's steps took the wires off the
nets listed in flow/boldo_sce/router_stops.tcl in their first attempt
(new in 6e6f537) and met no stop: the functional step in one attempt of
29.7 minutes, where close-8 needed three (98 minutes); the fix step's route
in one, where the close-8 trial stopped twice and never finished.

The functional step gave the figures of close-8 at every line of its
report, to the tenth of a picosecond (round 2: setup -4.7 ps at SS, hold
-9.5 ps at FF), and 989 and 1,121 nets routed in its two rounds, as
close-8; its database checksum differs (76330cfe against 63c1618b). The
re-run below gave 63c1618b from the same input and scripts, so the
difference is not from the list of stops; its cause was not found (see
the end of this record).

The fix step then gave setup +10.4 ps at SS and hold -6.8 ps at FF, and the
trim step +14.0 ps and +3.8 ps; the shift step found nothing to mend (hold
+4.0 ps at FF).

``signoff run`` gave SIGNOFF PASS for ``boldo_tile`` (28 checks) and
SIGNOFF FAIL for ``boldo_sce``: 30 checks passed and ``clocks`` failed on
port skew alone, 61.3 ps at SS (54.1 at TT, 51.0 at FF) against 47.15 ps,
11 of 869 port registers over, the worst ``u_load/beat_q[80]``. Every own
check on the final netlists passed.

Why the port registers were late
--------------------------------

A script outside the flow (not committed) read the final database with
its SPEF at the three corners and listed the port registers' clock
arrivals. All 11 late registers (``u_load/beat_q`` bits 7, 13 to 17, 72,
73, 75, 77 and 80) sat on one net, ``clknet_5_1_0_clk_regs_split_split``,
the fix step's copy of a slow leaf. The step had put the copy at the
centre of its sinks (y about 9 um), its legalization found no free site
there (DPL-0036) and fell back to a 150 um reach, which put the copy at
(268.3, 46.2), 37 um north of the registers: they arrived 66 to 68 ps
after the mean of the script's port registers at SS. The fix step's
move of late port registers to a near leaf takes only registers over 50 um
from their driver; these were 38 to 46 um from it.

The fix (commit 8538b50): the trim step, which runs on the fix step's
extracted wires, first moves late port registers over 30 um from their
driver to a leaf within 30 um, so that a register moves only to a leaf
nearer than its own driver.

A trial of the trim step outside make (on signoff-18's fix-step database,
with the stage's environment and thread counts) moved the 11 registers to
``clknet_leaf_415_clk_regs`` and ``clknet_leaf_423_clk_regs``, 2.6 to 6.6 um
away, whose sinks were 2.4 and 10.0 ps after the mean; it routed 97 nets
and ended at setup +14.0 ps at SS and hold +3.8 ps at FF. On its database
the same script found no port register more than 38.3 ps from the mean at
SS.

signoff-19: commit 8538b50, the same build folder
-------------------------------------------------

``make signoff THREADS=14`` then ran at commit 8538b50 in the same clone
and build folder (started 10:59, beside the trial above). The closing
stage's script had changed, so make ran the closing stage again from its
functional step, and the finishing stage and every check after it; every
stage before was up to date by content. This run was not made from an
empty build folder: its databases up to the ECO are signoff-18's.

.. list-table::
   :header-rows: 1

   * - step
     - database
     - seconds
   * - 7_2_close_func
     - 63c1618b (close-8's; signoff-18 gave 76330cfe)
     - 2,221
   * - 7_2_close_fix
     - a44ef8f2 (signoff-18: ef4d7875)
     - 887
   * - 7_2_close_trim
     - bce3d670
     - 797
   * - 7_2_close (shift)
     - ce250343
     - 194
   * - final
     - 197e0e38
     - 305

Both levels gave SIGNOFF PASS: ``boldo_tile`` with 28 checks (frozen,
macros, antenna, rebuilt, levels and faults not applicable), ``boldo_sce``
with 31 (frozen, antenna and faults not applicable), ``lock``, ``goals``
and ``record`` among them. The pending list is empty. Every own check
passed:

.. code-block:: text

   signoff-tile           PASS  SIGNOFF PASS boldo_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   signoff-top            PASS  SIGNOFF PASS boldo_sce: 31 passed; not applicable: frozen, antenna, faults
   check-four-state-final PASS  FOUR-STATE PASS (netlist) in 59 s
   check-latency-final    PASS  LATENCY PASS: 8 cycles in all eight tiles, as the model
   check-scan-tile-final  PASS  SCAN-SHIFT PASS (boldo_tile, 2 chains)
   check-scan-top-final   PASS  SCAN-SHIFT PASS (boldo_sce, 17 chains)
   check-fanout-final     PASS  FANOUT PASS: 2290 flops of boldo_sce drive at most 24 loads
   check-vt-tile-final    PASS  vt_share: PASS final.v: 26192 cells (LVT 6272, RVT 13403, SLVT 6517), SLVT 24.9% (limit 35%)
   check-vt-top-final     PASS  vt_share: PASS final.v: 61397 cells (LVT 19877, RVT 35382, SLVT 6138), SLVT 10.0% (limit 35%)
   check-flat-timing      PASS  FLAT-TIMING PASS

The top's figures, as sign-off gave them:

.. list-table::
   :header-rows: 1

   * - check
     - signoff-18 (6e6f537)
     - signoff-19 (8538b50)
   * - setup, worst at SS (func)
     - +11.5 ps
     - +12.9 ps (``ld_data[128]`` to ``u_load/beat_q[128]``)
   * - hold, worst at FF
     - +3.8 ps func, +4.0 ps shift
     - +3.8 ps func, +4.0 ps shift
   * - port registers' largest offset from their mean (``clk``, func),
       against 47.15 ps
     - 61.3 ps at SS, 11 of 869 over
     - 31.2 ps at SS, 28.2 at TT, 26.4 at FF, none over
   * - clock pin slew at TT, against 60 ps
     - 52.2 ps
     - 52.2 ps
   * - static IR drop, against 2.2%
     - VDD 1.36%, VSS 1.88%
     - VDD 1.36%, VSS 1.88%
   * - cell area, power at TT, wire length
     - 8,694.5 um2, 187.9 mW, 836,378 um
     - 8,694.1 um2, 187.9 mW, 836,372 um

What this shows and what it does not
------------------------------------

The committed files at 8538b50 build a top that signs off, but no single
``make signoff`` from an empty folder has yet been made at that commit:
signoff-18 built everything from empty at 6e6f537, and signoff-19 redid
the closing stage onwards at 8538b50 on its build. The stages before the
closing stage are the same in both commits.

The closing stage's functional step does not repeat by checksum: with the
same input database (edcba9bc), the same script for that step, and the same
thread counts, signoff-18 gave 76330cfe and signoff-19 gave 63c1618b (as
close-8 did), with equal figures in every line of the step's report.
signoff-19's step ran beside another OpenROAD session (the trim trial) and
the tile's sign-off run; signoff-18's ran alone. The fix step after it
differs by checksum too. The cause was not looked for in this session; a
full run from empty at 8538b50 is what decides whether its result stands.
