Top sign-off, first run: the routed top before its ECO
======================================================

The routed top of commit 507913e was finished (fill, final files, GDS with
the tile's layout) straight from the route stage, without the ECO, and
given a whole ``signoff run`` while the ECO stage was still routing. The
pending list then still held the rows written before routing, so every
check that passed under such a row reported "nothing fails under the
pending row": structure, crossings, placement, grid, parasitics, corners,
power, macros, lvs and routing. Those rows are gone.

The real misses:

.. list-table::
   :header-rows: 1

   * - check
     - result
     - cause
   * - gatesim
     - every run fails at time 0
     - The tile is simulated from its RTL, whose overrun assertion
       (``boldo_tile.sv:254``) fires on a random start before reset has
       acted.
   * - equiv
     - 16 of 3,112 macro inputs differ
     - The tiles' ``scan_in`` pins now come from the chain head flops that
       the layout adds.
   * - slack
     - setup -13.1 ps at SS (14 endpoints), hold -14.9 ps at FF (222)
     - Left for the ECO, which repairs on extracted parasitics.
   * - electrical
     - 133 pins over 320 ps slew, 3.8 ns worst
     - The scan enable tree. The flow repairs under the functional
       constraints, where ``scan_en`` is a constant.
   * - clocks
     - 34 clock pins over 60 ps at TT, 107 ps worst
     - Leaves in the collector.
   * - ir
     - 2.96% on VDD, 5.27% on VSS (limit 2.2%)
     - The worst points are under clock buffers in the center column,
       which now holds nearly all the control logic over the same grid.

Passed in this run: design, bench, coverage, size, rebuilt, exceptions,
constrained, sdc and the checks listed above under the old rows. The
lock check had nothing to compare in the scratch checkout it ran from.
