Sign-off of both levels after close-6 (signoff-16)
==================================================

``make top-final`` and then ``make signoff THREADS=14`` ran at commit
3f854df (the flow's files as at c14b257; the commits after it change only
records and documents) on the build of signoff-15. make ran the closing
stage again in full, since its script had changed, and the finishing stage
after it; every stage before it was up to date by content. The closing
stage's databases came out equal by checksum to those of the trial in
runs/boldo_sce-close-6.rst: 7_2_close_func a302035f (equal to close-4's),
7_2_close_fix b65b8cfd, 7_2_close_trim 75dcc91a, 7_2_close 5091b1d3. The
finishing stage wrote final.odb a03f0858. The stage times were 55.6, 13.7,
13.2, 2.7 and 3.7 minutes; ``make signoff`` took 36 minutes, with
``make handoff`` beside it.

Both levels gave SIGNOFF PASS: ``boldo_tile`` with 28 checks passing
(frozen, macros, antenna, rebuilt, levels and faults not applicable),
``boldo_sce`` with 31 (frozen, antenna and faults not applicable). Every own
check on the final netlists passed. The pending list was empty.

.. list-table::
   :header-rows: 1

   * - Check of the top
     - signoff-15 (close-5)
     - signoff-16 (close-6)
   * - slack, setup (worst at SS)
     - pass, +4.3 ps
     - pass, +8.0 ps (TT +133.8, FF +197.6)
   * - slack, hold (worst at FF, both modes)
     - pass, +2.0 ps
     - pass, +3.1 ps (SS +14.4, TT +13.2)
   * - clocks, port registers' largest offset from their mean (``clk``,
       func), against 47.2 ps
     - 93.0 ps at SS, 12 of 869 over
     - 37.5 ps at SS, 32.6 at TT, 32.1 at FF, none over (worst
       ``u_sorter/mask_rows[0].row_q[174]`` early, and
       ``u_load/beat_q[79]`` late at FF)
   * - clocks, clock pin slew at TT, against 60 ps
     - 1 pin over, 87.3 ps
     - 53.2 ps at most (``u_core_reset/domain_q`` clone 10), none over
   * - electrical
     - 1 pin, 326.6 ps at SS
     - pass, 13 of 13 items
   * - ir
     - pass, VSS 1.88%, VDD 1.35%
     - pass, VSS 1.88%, VDD 1.35%
   * - record
     - pass
     - pass, 20 of 20 items within 2% of runs/signoff.csv
   * - every other check
     - pass
     - pass

.. list-table::
   :header-rows: 1

   * - Own check on the final netlists
     - signoff-16
   * - four-state reset
     - FOUR-STATE PASS
   * - latency
     - 8 cycles in all eight tiles, as the model (runs/latency-final.txt)
   * - scan shift
     - both chains of the tile and all 17 of the top
   * - fanout
     - 2,290 flops drive at most 24 loads (runs/fanout-final.txt)
   * - SLVT share
     - tile 24.9%, top 10.0%
   * - flat timing across both levels
     - pass: func setup +6.8 ps at SS, hold +2.4 ps at FF inside a tile
       (``u_tile_2/column[0].u_column/lane_weights[23]``), port hold
       +13.5 ps at FF; shift hold +2.4 ps at FF

The top's cell area is 8,691.2 um2 and its power 187.9 mW at TT, both as
the run gives them.

What this run is not: its build was not made from an empty build folder.
The top's stages up to the ECO are those of the build of signoff-13 in
the same checkout, matched by checksum, and the tile's are those of
signoff-12's rebuild. A rebuild from a clean clone at another path into
an empty folder did not reach the closing stage (runs/build-repeat-3.rst).

``make handoff`` and ``make handoff-readback`` ran on these databases: the
manifests name commit 3f854df with a clean tree, and the twelve read-back
sessions (three corners each in OpenROAD and OpenSTA, both levels) passed,
with 891 pins at the top. The clock insertion that the top's views give is
192.6 to 620.0 ps at SS and 127.9 to 396.7 ps at FF for ``clk``.

With nothing pending, ``signoff run signoff/boldo_tile.toml --release`` and
``signoff run signoff/boldo_sce.toml --release`` (14 cores, each with its
own output folder) ran on the same databases at commit 0914770. Both gave
SIGNOFF PASS under the release bars: the tile with 28 checks, the top with
31. No release is tagged, since neither that run nor ``make handoff`` was
made from a clean checkout into an empty build folder.
