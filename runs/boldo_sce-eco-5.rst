Timing ECO on the 52% top
=========================

The timing ECO (``flow/boldo_sce/eco.tcl``) ran for the first time on the
top in its 52% outline, on route-10's database (the same as route-9's by
checksum), at commit 6b1793c.

Its shift step stopped at first. repair_design put 579 repeaters and hold
cells into the routed database on global-route estimates, and its own
legalizer, which reaches 100 rows (27 um), could not place 33 of them
(DPL-0036). All 33 lay at the core's north edge, y 127.44 um, over
``u_tile_1``, on nets routed across that tile. The step now catches that
stop and legalizes the new cells again within 150 um, every cell that was
there before the repair locked. It needed that once, in the shift step.

.. list-table::
   :header-rows: 1

   * -
     - route-10
     - eco-5
   * - setup at SS (ps)
     - -81.2
     - -51.0
   * - total negative setup slack at SS (ps)
     - -2,788.5
     - -2,947.0
   * - hold at SS, FF (ps)
     - 0.6, -3.8
     - 6.0, -21.6
   * - data pins over the 320 ps slew limit, SS, func
     - 667 (and 25 over their capacitance limit)
     - 85 (none)
   * - cells added, resized
     -
     - 654, 120
   * - nets routed again
     -
     - 6,410 of 6,473 changed, 0 named by the router
   * - detailed routing
     -
     - 40.7 min on 14 threads, 0 violations
   * - cell area (um2)
     - 8,614.0
     - 8,763.7

The timing rows are the stage's own report, on the extracted wires. The slew
counts are from separate OpenSTA sessions on each stage's database and SPEF,
at SS in the functional mode. route-10 carries so many slew misses because
its global route stage had no repair (GRT-0183, runs/boldo_sce-groute-6.rst).
The worst were spine nets into the tiles' weight parameter registers, at
up to 1,193 ps.

Every one of the 115 setup misses left after the ECO starts at ``ld_valid``
and ends at a loader register (``u_load/beat_q``). The port's trunk carried
three hold cells, 118 ps at SS, in front of the input buffer, which every
load of the port then paid. They were there for loads on one slow clock
leaf, ``clknet_5_1_0_clk_regs``, whose registers were 70 to 95 ps later than
the port registers' mean. At FF, 99.4 ps of the clock arrival at
``u_load/beat_q[86]`` was the leaf's wire, and the ECO took that leaf's
buffer up a size for a slew of 196.5 ps. The closing stage now takes such
trunk hold cells out where setup misses through them, and its hold repair
then puts delay cells at the load pins that still need them
(runs/boldo_sce-close-3.rst).

Repair after global routing, in a session of its own
----------------------------------------------------

To see whether the global route stage's GRT-0183 has the same cause, we
ran repair_design by hand in a fresh OpenROAD session on the stage's
database (7_0_groute.odb of this build, 8 threads, a scratch folder, not a
flow stage). Before the repair the global-route estimates showed 590 slew
and 25 capacitance misses. repair_design's legalizer stopped on 33 cells
(DPL-0036), and the global router then stopped with GRT-0183 on
``u_issue/_03627_``. The two errors came together, so the router's stop at
that stage most likely follows from the repeaters that could not be placed.
With those cells legalized again within 150 um, 3 slew misses were left,
but the incremental route that followed ended with congestion (GRT-0116).
Not tried: keeping repeaters off the tiles in the first place, for example
with a row channel between the north tiles and the core edge, which would
change the floorplan.
