signoff-21: the ECO's violation beside map buffer 0, and the top of the new design
==================================================================================

This run takes the top of signoff-20's build (runs/boldo_sce-signoff-10.rst:
the register port without reset on its crossing data) on from its timing
ECO. It ran in the same clean clone and build folder, whose databases had
survived the change of session.

The ECO's first attempt
-----------------------

``make signoff THREADS=14`` at bb3a1d6, started at 04:22. The tile's stages
were up to date, and its sign-off gave SIGNOFF PASS again (28 checks, the
figures of signoff-20). The top's ECO ran from its shift step, which gave
7_1_eco_shift 3cb502f2 again. The functional step's first attempt took the
wires off the three nets that router_stops.tcl lists and met no DRT-1231
stop. Its route went the way eco-8's had: 1,076 violations after the first
iteration, 93 by the tenth, 18 from the seventeenth to past the 34th, and 1
at the end. It took 70.9 minutes on 14 threads (4,568 s for the session),
and left the same violation as signoff-20's third attempt:

.. code-block:: text

   violation type: Metal Spacing
     srcs: inst:neighbor\[0\].u_buffer/u_ram net:u_spine/_1446_
     bbox = (278.7350, 103.5180) - (278.7500, 103.5360) on Layer M2
   Error: eco.tcl, 505 eco: 1 violations remain after detailed routing in attempt 1

Since ``u_spine/_1446_`` was one of the listed nets, the retry of 9fecb9e
had no new net to name and the stage stopped, writing the routed database
as 7_1_eco.failed.odb. make's second phase then began the ECO again from
its shift step; it was stopped within a minute. That restart emptied the
shift step's log and time file but did not reach its database, which is
still 3cb502f2.

What the router does there
--------------------------

Read from the failed database (a Python session over its wire shapes and
guides, and the memory's LEF):

* fakeram7_64x256 blocks M1 to M4 over its whole outline. Map buffer 0 is
  mirrored (MY) at x 278.750 to 312.000, y 80.640 to 127.440, so its pins
  face east and its west edge faces a column of logic.
* The net runs from a repeater that the ECO's repair_design added at
  (275.0, 105.6), west of the memory, to a flop and an inverter at
  (289.6, 68.6), below it. Its guide comes east on M2 to the last gcell
  before the memory (x 278.16 to 278.73), down that gcell on M3 to y 79.8,
  and east under the memory on M4.
* The router laid the M3 run on the last M3 track before the memory
  (x 278.721, wire 278.712 to 278.730, 20 nm from the memory's M3
  blockage, which M3 spacing allows) and joined it to M2 at y 103.527 with
  a VIA23 there. The via's M2 enclosure reaches x 278.735, 15 nm from the
  memory's M2 blockage: the marker.
* M3 tracks are 36 nm apart here, and the next ones out (278.685, 278.649)
  were free in that window: only six M3 wires lay between x 277 and 278.75
  around y 103.5.

In signoff-20's detailed route (7_route, 0 violations) the net had another
driver, and ran its M3 at x 278.181.

Trials on the failed database
-----------------------------

Each trial read 7_1_eco.failed.odb in a scratch folder, took the wires off
``u_spine/_1446_``, ran ``detailed_route`` with every other wire kept, and
wrote its markers. None of them is part of the flow.

.. list-table::
   :header-rows: 1

   * - trial
     - what else
     - result
   * - fix1 (8 threads)
     - nothing
     - 13 violations after the first iteration, then 1: the same marker at
       the same place, 789 s
   * - fix2 (8 threads)
     - blockages on M3 at x 278.712 to 278.750 and on M2 at x 278.726 to
       278.750, over y 102.5 to 104.5 and 103.3 to 103.75
     - 1 violation: the same via on the same M3 track, moved to y 102.096,
       just below the blocked part, 815 s
   * - fix3 (6 threads)
     - the M3 blockage of fix2 alone
     - stopped unfinished once fix2 had shown where the via went
   * - fix4 (14 threads)
     - an M3 blockage at x 278.712 to 278.750 along the memory's whole west
       edge (y 80.640 to 127.440); no other wire lay on it
     - 0 violations, 448 s

So the router keeps the via on the last track beside the memory, wherever
on that track it is allowed, and a free track one pitch out does not draw
it. With the whole track blocked it used another and left no violation.

``drt::check_drc`` in a box of x 270 to 300, y 70 to 130 um around the
memory, run on the failed database and on fix4's after its blockage was
removed, gave the same ten Corner Spacing markers between pairs of nets in
both, and the Metal Spacing marker only in the first. The router's own
check, which the flow uses, does not count those corner markers, and no
earlier sign-off's drc check has failed on the top's routing.

The fix
-------

Commit 6727ef2 (flow/boldo_sce/eco.tcl, Violations beside a macro). An
attempt of the ECO's functional step that ends with violations writes its
routed database (7_1_eco.routed.odb), the markers and the figures for its
report, and asks make for another attempt (exit status 3). That attempt
resumes from the routed database. For each marker that is a spacing
between one net and one macro, at the macro's west or east edge, it blocks
the last track on the layer above along the macro's whole edge, from the
track's outer wire edge to the macro's edge. The marker's net and any net
with a wire on that layer inside the blockage lose their wires. It routes
them with every other wire kept and removes the blockages; removing a
blockage can add no violation. A marker of another kind, or a violation
left after that route, stops the stage. The repair and its first route are
not run again, which saves about 85 minutes an attempt over the retry of
9fecb9e.

The resumed attempt, run by hand
--------------------------------

The failed database is what 6727ef2's first attempt writes as its routed
database: the first attempt runs the same script up to that point, on the
same inputs and thread count, and the old script wrote it at the same
place. So the second attempt was run by hand, at 06:28, from make's own
recipe at 6727ef2 (``make -n top-eco THREADS=14``), with the attempt count
starting at 2 and the log appended to. Before it, the failed database was
copied to 7_1_eco.routed.odb and the first attempt's markers to
7_1_eco.markers.rpt, and the content stamp of the ECO's scripts was
written as make writes it, so that make takes the result as current.

The figures that the first attempt writes for the report were written by
hand into 7_1_eco.resume, from that attempt's log and from the two
databases: the line before repair, 174 cells added and 61 resized in the
functional session, 1,499 nets changed in both, 1,011 of them by the shift
step (the database's own count), no stranded legalization, 1,477 nets
without wires before the route, three named nets, one route of 70.9
minutes (the router's elapsed time). The fifteen clock buffers that the
first attempt upsized were found by comparing their cells in the two
databases; their slews were not recomputed, and the report says so on
each line. A rebuild by make writes that file itself.

The resumed attempt gave:

.. code-block:: text

   beside macros        1 violations left by the route in attempt 1, 1 nets routed again with the last track blocked, 8.0 min, 0 violations
     u_spine/_1446_: M3 blocked at x 278.712 to 278.750, y 80.640 to 127.440, beside neighbor\[0\].u_buffer/u_ram
   func, routed    slow setup  -42.1 ps  hold   17.6 ps  fast setup  195.3 ps  hold  -10.3 ps  tns -769.1 ps
   func, extracted  slow setup  -78.2 ps  hold   14.7 ps  fast setup  194.6 ps  hold  -14.7 ps  tns -262.5 ps

7_1_eco 481f1a76, 663 s. The worst path on extracted wires (eco.timing.rpt)
runs from the register port's address register through the register
file's read mux to ``answer_data_q[9]``, with slews of 208 to 226 ps on
three long nets. The route's own extraction (route.timing.rpt) had read
-78.0 ps on another path, from a spine stage-1 activation register to tile
1's stage-2 register, and -42.1 ps from ``scan_in[8]`` to its head
register. The functional step's line before its repair reads -42.1 ps, so
it did not see the spine path at -78 ps; the shift step had changed 1,011
nets, whose parasitics are estimates in that session, but why that path
read better there was not looked into. The closing stage repairs on the
ECO's extraction.

The closing stage
-----------------

``make signoff THREADS=14`` at 6727ef2, started at 06:38 on the same build.
The tile's sign-off gave SIGNOFF PASS again (28 checks). The ECO's stamp
matched, so make took 7_1_eco 481f1a76 as current and began the closing
stage's functional step at 06:40. Its first round started from -57.8 ps
setup at SS (through ``scan_in[12]`` after one hold cell came off that
port's trunk; 3.1 ps after sizing), with 148 data nets over 305 ps and 175
hold endpoints under 8 ps. Both listed nets of that round lost their wires
(the names happen to exist in this netlist too). The first attempt's
route stopped on a pin without an access point after two iterations:

.. code-block:: text

   [ERROR DRT-1231] Pin u_spine/wing\[0\].tile\[1\].wgt_data_stage2_q\[29\]$_DFF_P_/SE does not have access point
   close: detailed routing stopped (DRT-1231) in round 1, 1 nets named there; the step runs again (exit status 3)

The second attempt (from 06:53) made the same edits and routed with that
net's wires off too. Its route went from 5,871 violations to 72 by the
fifth iteration, 12 by about the fifteenth, 9 at the 23rd, 6 from the 39th
and 5 from the 46th. The first 45 iterations took about 70 minutes; from
the fiftieth each took about 20 minutes, since the router's last
iterations work on larger windows around the few violations left. At
08:40 it was in its 52nd iteration with 5 violations, and at that rate it
could not end before the session did. The run was stopped then, with no
report of its violations.

What this run leaves open
-------------------------

The new design is not signed off. The tile gave SIGNOFF PASS (28 checks)
twice in this run. The top has its ECO database (481f1a76) with no routing
violation, but the closing stage's first round did not finish, so the top
has no final database, and none of its sign-off checks or the own checks on
its final netlist ran.

* The closing stage stops on any violation left after a route
  (flow/boldo_sce/close.tcl, route_changes), and has no resumed attempt
  like the ECO's. If its violations lie beside a macro, the ECO's fix
  would serve there too; the closing stage's rounds would then need their
  state carried across attempts, which the ECO's single route does not.
* The ECO database of this run was made by the resumed attempt run by
  hand, with its report's figures written by hand (above). A rebuild by
  make runs the first attempt itself; that the two give the same database
  was reasoned from the script and not shown by a run.
* The closing stage's DRT-1231 net of this run is not yet in
  router_stops.tcl: adding it changes the ECO's stamp too, since that file
  is one of the ECO's inputs, and make would then redo the ECO.
* The closing stage's routes now write their violations every fifth
  iteration too (close.tcl, route_unrouted), so that the next run's can be
  read while it is still routing. The router's file names were seen in a
  short trial on the ECO's failed database (``-drc_report_iter_step 1
  -droute_end_iter 2``: ``fix5.drc.rpt-1.rpt`` and ``-2.rpt`` beside the
  final report). This changes the closing stage's stamp, not its routes.

Where the closing stage's route stalls
--------------------------------------

``make top-close THREADS=14`` at 81d8fb3, started at 08:56 on the same
build, repeated the first attempt's DRT-1231 stop and began the second
attempt's route, which now writes its violations every fifth iteration.
Its violation counts followed the earlier run's (5,871 after the first
iteration, 12 by the fifteenth). The report of the fifteenth iteration
(close.drc.1.rpt-15.rpt), read at 09:35 while the route went on, has 12
markers, and every one lies within 1.5 um of one point, (236.54, 55.08):
six Metal Spacing markers between ``u_tile_3`` and five nets on M2 to M6,
an end-of-line keep-out on M2 against ``u_tile_3``, three shorts with
``u_tile_3`` or between nets on M3 and M4, and one short with the clock
net ``clknet_3_0_1_clk_regs`` on M4. ``u_tile_3`` stands at x 122.064 to
237.624, y 2.16 to 55.08, so the point is on its north edge, 1.08 um in
from its north-east corner: the markers' x of 236.544 is where the tile's
blockage ends, and the nets that the route lays there crowd into the strip
between that blockage and the tile's outline, at the corner. This is the
closing stage's counterpart of the ECO's violation beside map buffer 0:
a macro's blockage edge that the router crowds and then cannot repair, but
at a tile corner with several nets, not on one track. The tile's abstract LEF
(build/boldo_tile/views/boldo_tile.lef of this build) blocks M1 to M6 over
x 1.08 to 114.48 and y 0.949 to 52.92 of its 115.56 x 52.92 um outline,
leaving 1.08 um strips open on its west and east edges, where its pins
are, and the markers lie in the east strip's north end. Which of the
tile's pins stand there, and why the nets crowd into the strip, was not
looked into. The run was still routing when this record
was written.
