Global route: the routes along the die's margin, and a blockage there
=====================================================================

The global route stage hands its route on unrepaired (runs/boldo_sce-groute-6.rst),
and the ECO's repair then stopped on 33 repeaters that it could not place
(DPL-0036, runs/boldo_sce-eco-5.rst). This record finds where those
repeaters came from and tries one cure at the global route stage.

Cause
-----

We ran repair_design by hand on route-10's global route (7_0_groute.odb,
a scratch session) and listed each new cell with the pins of its nets. All
33 cells that the legalizer could not place are long-wire buffers
(``wire*``) at y = 127.44 um, the core's north edge, over ``u_tile_1``.
Their nets start and end in the spine band: for example, ``wire15667``
stood at x = 182.9 um on a net from ``place7320`` (239, 69) to
``u_spine/wing[0].tile[1].act_data_stage2_q[13]`` (134, 69). The router had
taken such nets up over the north tiles on M7 and along the 2.16 um of die
margin above them on M2 to M6, which the tiles leave free, and back down:
a detour of about 116 um round the crowded band. repair_design places its
buffers along the route, so they landed over the tile.

In the final DEF of signoff-13 (route-10's routes, after the ECO and the
closing stage), 35 signal nets run in the margin above the north tiles and
9 below the south tiles. They include the worst slews of route-10 and
close-3, such as ``tile_wgt_param[74]`` (1,019.6 ps before the closing
stage) and ``tile_act_data[37]`` to ``[42]``.

Trial: the margin blocked (groute-14)
-------------------------------------

The trial put routing obstructions on M2 to M6 in the die margin along each
tile's outer edges (12 strips), left M7 free over the tiles, and re-enabled
the stage's repair (repair_design with a 120 um wire limit, setup and hold
repair) behind it. It ran on place-10's tree (6_cts.odb, the same
database as route-10's), at commit cfac3f0.

.. list-table::
   :header-rows: 1

   * -
     - groute-13 (no blockage)
     - groute-14 (margin blocked)
   * - M2 to M6 resources, original
     - 5,317,905
     - 4,874,780
   * - extra iterations
     - 22
     - 50 (the limit), 45.7 min
   * - overflow, M2 / M3 / M4 / M5 / M6
     - 0
     - 65 / 1 / 73 / 3 / 437 (579)
   * - setup, hold at SS on the global route (ps)
     - -87.3, -13.4
     - -310.1, -164.3
   * - setup, hold at FF (ps)
     - 
     - 75.3, -196.1

The global router counts a blocked strip as the whole row of cells that it
touches, so it lost about 7% of the horizontal resources, most of them over
the tiles where it could not route anyway. What it could use there was the
band's relief: with the detours gone, the band overflowed, mostly on M6,
and the route was far slower. The trial was stopped after the global route,
before its repair finished, and the blockage is not kept: the stage is as
in groute-13. Horizontal capacity in the band (M2, M4 and M6; M7 is
vertical and used at 9%) is what the spine needs, and the die margin is
where the router finds it.

Not tried: a band with more horizontal tracks (a floorplan change that the
84,000 um2 outline leaves no room for), or channels between the tiles
opened to the repeaters (they are placement blockages now).
