A rebuild from a clean checkout at another path
===============================================

A clean clone of commit bd4f79e, laid at another path than the working
checkout of the earlier runs, was built into an empty build folder with
``make top-eco`` (each stage at its pinned thread count, nothing given on
make's command line). We compared each stage database's SHA-256 with the
build of signoff-15 (build-repeat-2 and runs/runs.csv give the same sums
for the stages that it rebuilt).

.. list-table::
   :header-rows: 1

   * - stage
     - signoff-15's build
     - this rebuild
     - equal
   * - tile floorplan, placement, clock tree, routing, finishing
     - dbcb31b2, 784fbd81, b889af9a, f6cef240, 0595c615
     - the same
     - yes
   * - top synthesis (netlist database)
     - 6cef3901
     - 6cef3901
     - yes
   * - top floorplan, scan, power grid
     - 827a389b, fde38a73, 67f233db
     - the same
     - yes
   * - top placement
     - 08c2976e
     - 08c2976e
     - yes
   * - top register cloning
     - e2893f9c
     - 6c6a63d7
     - no
   * - top clock tree (tree session, then repair)
     - 613752dc, 1c617524
     - 6f942b8b, d9b56a4d
     - no
   * - top global route
     - f5a744c2
     - 4c6a3b0b
     - no

The tile's views written from the rebuilt tile are equal byte for byte to
the earlier ones, and the cloning stage's log is the same line for line.
A dump of both cloning databases (every instance with its master,
location and orientation, every net with its pins), sorted, is the same:
the two databases hold the same design, with the cloned cells created in
another order. Every later stage then differs.

The likely cause is in flow/boldo_sce/clone.tcl: it sorts the cells of
a register's old output tree with ``lsort -unique`` on their OpenDB
handles, whose text carries the object's memory address, and destroys
them in that order. The flow turns address randomisation off
(``setarch -R``), so a rebuild at the same path repeats (build-repeat-2),
but the heap's layout follows the lengths of the paths that the session
reads and writes, so a checkout at another path gives other addresses.
This was reasoned from the script and the sums, not shown by a run that
changes only the path. It is not fixed here: a change to the cloning
stage changes every top stage after it, and takes the five hours of a
whole top build to close again.

The rebuild then stopped in the timing ECO stage (``make top-eco``). Its
detailed route (``make top-route``) ended at -73.8 ps setup at SS and
-6.1 ps hold at FF on extracted wires (route-9's database, which
signoff-15's build carries: -81.2 ps and -3.8 ps). The ECO's first session, on
the shift mode's constraints, ran the electrical repair on estimated
wires, which inserted 552 buffers on 323 nets; the build of signoff-15 had
nothing to repair there. 89 of the new buffers, most of them named
``wire*`` (long-wire repeaters), could not be legalized, and the session
stopped with DPL-0036 (flow/boldo_sce/eco.tcl, line 273). That is the
failure that the global route stage's repair met before it was taken out
(runs/boldo_sce-groute-7.rst): repeaters for spine nets whose routes run
over the tiles, where no row is free. The ECO stage does not guard
against it. Neither cause was mended in this session, so a build from an
empty folder at another path than the working checkout does not reach
the closing stage.

A second rebuild, this time at the working checkout's own path, into
another empty build folder, at commit dbe6fe3 (``make signoff``, started
after signoff-16), gave the tile's stages and the top's up to placement
equal by checksum again, and the tile SIGNOFF PASS with 28 checks. Its
cloning database came out as 6bc77476, unlike both earlier ones. So the
cloning stage does not repeat even at the same path. That weakens the
reading above: the path is not the whole cause, and whatever else sets
the heap's layout (the environment that make passes on, for one) may move
it too. The handle sort in clone.tcl is still the one place in that
stage where we know that the order follows memory addresses. This rebuild
was still running when this record was written, and its later stages are
not recorded here.
