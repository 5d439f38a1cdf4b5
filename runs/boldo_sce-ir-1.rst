Static IR drop of the top: the bump feed along the pad
======================================================

Sign-off run signoff-13 (commit 2cba61e) failed the top's static drop on
``VSS``: 2.72% against the top's share of 2.2%, 19.0 mV at
``feature[4].u_bank/u_ram`` (runs/boldo_sce-signoff-4.rst). ``VDD`` read
1.95%. Each bump fed the rail's M9 straps under its 16 um pad at one point,
on the pad's centre line.

Where the drop is
-----------------

We read sign-off's voltage file of that run (ir/VSS.voltage.csv). The drop
is worst under the feature banks in the south half of the center column, on
both rails. ``VDD`` has a row of bumps at y = 14.8 um right above the banks
and still reads 7 to 10 mV there; ``VSS``, whose nearest row is at y = 39.8
um, reads 15 to 19 mV at the south edge and 6 to 8 mV under its own bumps.
The banks draw 6 mW each in that run (their Liberty power plus the 3 mW the
specification's limits add), 48 mW in about 160 x 37 um.

To find which layers carry the drop, we ran OpenROAD's analyze_power_grid in
sessions of our own on signoff-13's final database, with the instance
powers of sign-off's power report (power/instances.tsv, plus the limits'
macro figures) and the same layer resistances. With the same feed points it
read 2.71% on ``VSS``, against sign-off's 2.72%. Each line below changes one
thing (what-if only, not a design):

.. list-table::
   :header-rows: 1

   * - What-if on ``VSS``
     - Drop
   * - as signed off
     - 2.71%
   * - M9 resistance a tenth
     - 1.55%
   * - M8 resistance a tenth
     - 1.94%
   * - M8, V8 and M9 a tenth
     - 1.31%
   * - M5, V4, V5 and M6 a tenth
     - 1.85%
   * - M7, V6 and V7 a tenth
     - 2.18%
   * - M1 to M4 and V1 to V3 a tenth
     - 2.54%
   * - bump grid 6.8 um further south (``VSS`` rows at 33 and 83 um)
     - 2.63% (``VDD`` 1.86%)
   * - bump grid 12.5 or 25 um east or west
     - 2.63% to 2.75%

So most of the drop is the current of the south half running north along
the M9 straps to the bump rows; moving the grid changes little. The M8 and
M9 straps already take 59% of each layer (1.6 um wide, 1.1 um apart, a pair
every 5.4 um), close to the wide-metal spacing.

The feed model
--------------

A bump's 16 um pad lies on the M9 straps beneath it and joins each of them
along the whole 16 um under the pad, not at one point. The feed points now
follow that: each strap under a pad gets five points on its centre line,
3.6 um apart, the outer ones 0.8 um inside the pad's edge (so a 1.6 um
source square stays within the pad). The points are written by a stage of
their own, ``flow/boldo_sce/bumps.tcl`` (``make top-bumps``), from the power
grid's database, and committed as signoff/boldo_sce.power.toml: 39 ``VDD``
bumps (630 points) and 24 ``VSS`` bumps (390 points). The bump positions
themselves are unchanged.

Sign-off's ir check on signoff-13's final database with these points
(``signoff run signoff/boldo_sce.toml --only ir``, run ir-1, 681 s, with the
feed points of commit cfac3f0):

.. list-table::
   :header-rows: 1

   * - Rail
     - Pad centre line (signoff-13)
     - Pad length (ir-1)
   * - ``VDD``
     - 1.95%, 13.6 mV at ``feature[3].u_bank/u_ram``
     - 1.35%, 9.4 mV at ``u_load/place10049``
   * - ``VSS``
     - 2.72%, 19.0 mV at ``feature[4].u_bank/u_ram``
     - 1.88%, 13.2 mV at ``feature[4].u_bank/u_ram``

Both rails are within the top's 2.2%. The run was ``--only ir``, so it is no
sign-off; it failed only on the pending row for ir, which has nothing under
it now and is removed. The figure a chip can count on stands only if its
bump pads join the M9 straps along their length, as doc/integration.rst now
says.
