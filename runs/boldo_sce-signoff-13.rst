signoff-23: the register port's answer guard, laid out from synthesis
=====================================================================

The register port's ``reg_clk`` side now takes an answer only after it has
seen the answer level low since it raised the request (commit 14a41fe).
After a core reset the core could answer an acknowledged read once more,
with 0, and with delay on the crossings within the SDC's 943 ps that late
answer was taken by the next request. The register-port check's new
late-answer sweep fails on the earlier RTL and passes on the new one:

.. code-block:: text

   REG-PORT FAIL: read acknowledged ahead of its own answer: CONTROL read
   raised at 3478788.000 ns, acknowledged at 3478794.000 ns with 00000000,
   its answer at 3478793.842 ns reaches reg_clk at 3478794.492 ns
   (crossings 650 ps, clk phase 210 ps, rst_n low 7544 ps from 6500 ps
   after the first read)

   REG-PORT PASS (8000 iterations, 16200 answer loads with 1598 across a
   core reset, 18678 request copies with 194 across a port reset, 21216
   late-answer steps with 3715 answers still high when their acknowledge
   fell)

On the earlier RTL 611 of 7,072 steps failed with 650 ps on each crossing
and 3,104 with 943 ps. The bench's ten tests pass on the new RTL, and CI
(``.ci/run`` in a fresh clone, empty HOME) passed in 12.5 minutes with the
mutants (survivor 16 as before) and coverage.

The top of the design with the earlier register-port change (signoff-20
to signoff-22) had not been signed off, so this change is laid out with
it in one new run from synthesis, not as an ECO. The tile is unchanged.

What else changed before the run
--------------------------------

Three of signoff-22's misses came from the flow's own reading of the
layout, and were mended first:

* The top's SDC set no slew limit, so the tile and memory inputs had none.
  The tile's timing view gives its inputs fixed setup and hold, found with
  BUFx4 drivers, and in signoff-22 39 tile inputs were over 320 ps at SS;
  flat timing missed by 101.6 ps behind a 1,143 ps edge while the top's own
  timing met. Both SDCs now set 320 ps on the design (commit 9a15344).
  OpenSTA refuses the limit on instances and pins (``STA-0100 unsupported
  object type Instance``, and ``Pin``), so it is set on the design, where
  the kit's cells already carry 320 ps.
* The closing stage measured port registers against their own mean
  arrival, 457.5 ps at SS on signoff-22's 7_3_slew, while sign-off counts
  from the mean over all of ``clk``'s registers, 448.15 ps. The seven
  registers on ``clknet_leaf_120_clk_regs`` read 51 ps late to the stage
  and 58.6 ps to sign-off. The stage now takes the mean from
  ``mean_clock_arrival`` (commit c7f6400), which gives sign-off's 448.15 ps
  on that database.
* In signoff-22 the fix step's split copy of a slow clock leaf went 76 um
  from its sinks when legalized, and they read 71.5 ps of clock slew at TT
  against 60. Such a copy is now taken out again. The fix step's slew
  repair and the slow-pin reroute stage now take tile and memory pins too.

Not changed: the VSS drop of signoff-22 (2.343% at
``clkbuf_5_17_0_clk_regs``, 322.1, 25.9 um) sits at the west end of the
5.3 um rows between feature banks 3 and 4. The M5 straps are 5.4 um apart,
and the one west of those rows, at x 321.0 um, stops 0.35 um short of
their rails, so the rails there are fed from their east end alone. A
smaller power-grid halo round the memories did not lengthen the rails,
which end with the rows (a trial of the grid stage on signoff-22's
3_scan.odb). The rows would have to reach the strap, a floorplan change
that this run does not make.

The run
-------

A clean clone, /work/clean, with its build folder a link to
/var/cache/build-s18, a copy of signoff-22's build folder, so the tile's
databases and views stood as they were. ``make top-eco THREADS=14`` began
at 17:17 at the RTL of 14a41fe. It was stopped in the clock tree step at
17:30, when the SDC changed, and started again on the same RTL with the
new SDC; its stages from synthesis on are those below. Each stage's
database, by the first eight digits of its SHA-256, and its time in
seconds:

.. list-table::
   :header-rows: 1

   * - stage
     - database
     - seconds
   * - 1_synth to 4_pdn
     - 02ec1d2f, edd2a3ed, 8f894373, c833b55d
     -
   * - 5_place, 5_1_clone
     - 9154e03b, 3dc94106
     - 636, 119
   * - 6_1_tree, 6_cts
     - 4c21eaf7, a1daabad
     - 278, 71
   * - 7_0_groute, 7_route
     - f0d73e1a, 28229ccd
     - 2,773, 1,677
   * - 7_1_eco_shift
     - a329c1e2
     - 196

Placement met setup (+17.9 ps) at 52.5% utilization. After the clock
tree and its repair the top read -18.2 ps setup at SS (96.2 ps total), all
on the ``nbr_valid`` input's paths, against +9.5 ps in signoff-20. Global
routing needed 50 extra iterations and 43 minutes, and ended with no
overflow and 1,015,795 um of wire, at -19.6 ps (signoff-20: -61.9 ps). The
detailed route took 25.3 minutes on 14 threads to 0 violations, and read
-51.6 ps setup at SS and -12.4 ps hold at FF on extracted wires
(signoff-20: -78.0 ps).

The timing ECO's functional step ran in one attempt. It changed 3,464
nets, and its route took the 3,416 without wires (2 named by the router)
from 1,503 violations to 0 in 36 iterations and 69.3 minutes on 14
threads; 40 violations stood for about ten iterations before they went.
On the extracted wires it read -12.7 ps setup at SS (72.5 ps total) and
-13.1 ps hold at FF, with 8,827.5 um2 of cells (7_1_eco d8838fe7, 4,403 s
in all). ``make signoff THREADS=14`` then began at 20:21 on the same build:
the tile's sign-off gave SIGNOFF PASS again (28 checks, +6.1 ps setup,
+6.4 ps hold), and the top went into the closing stage.

The closing stage
-----------------

The functional step's round 1 began at 20:33 on 7_1_eco. Against the
clock's mean over all its registers (480.0 ps at SS) it found one leaf
with late port registers (``net12945``, 7 of 13 sinks up to 49.7 ps late,
its BUFx16f left for the fix step's feed), split six slow clock leaves,
took hold cells off seven input trunks, repaired 137 data nets over 305 ps
at SS and set setup from -39.5 ps to +3.4 ps by sizing. No split copy was
taken out. Its route has gone much more slowly than signoff-22's, which
had 72 violations after its 5th iteration:

.. list-table::
   :header-rows: 1

   * - iteration
     - 0
     - 3
     - 9
     - 14
     - 15
     - 16
     - 19
   * - violations
     - 8,426
     - 746
     - 587
     - 316
     - 3,726
     - 1,098
     - 746

From the 15th iteration on each took 10 to 12 minutes. After the 24th
the route stopped, as the stage now does, at 23:20 with 3,092 violations
and wrote its routed database, its markers and a resume file:

.. code-block:: text

   close: round 1: 692 nets routed again (614 changed, 1 named by the
   router), 1 detailed routes, 176.3 min on 14 threads, 3092 violations;
   the routed database is written and the step runs again from it

Read from the markers: all 3,092 lie within x 315.2 to 327.4 um and y
104.3 to 127.0 um, the north end of the 24 um channel between the two
neighbor-map buffers (x 312 to 336 um), where the north intake's
``nbr_data`` pins come in. They are EOL keep-out (1,362), shorts (862),
cut spacing (308), end-of-line spacing (266) and metal spacing (223), on
M2 to M5 mostly, among the nets of the intake, the collector, the core
reset's clones and the scan enable. The cells there cover 480 um2 of the
616 um2 box (x 313 to 335, y 100 to 128) in the unfinished database,
478 um2 in this run's 7_1_eco and 483.5 um2 in signoff-22's 7_1_eco, against
361 um2 after placement: the clock tree, hold and scan repairs add about a
third there in both runs, and the closing stage added one cell. signoff-22's
stalled markers lay instead at ``u_tile_3``'s corner.

make's second attempt, from 23:25, took the wires off the 2,701 nets with
shapes in the two windows round those markers, gave them guides from a
full global route (114,028 um) and routed them again. That route went from
16,949 violations to 140 after its 3rd iteration and to 1 after its 7th,
and ended after 11.3 minutes with the 1 left, so make started a third
attempt on the window round it at about 23:54.

The third attempt went on into round 2, which the stage starts only once
round 1's route has left no violation. Round 2's edits then had 2,555
cells legalized (24,870 um of displacement in all, 50.3 um at most), and
the route of the changed nets stopped at once:

.. code-block:: text

   Error: close.tcl, 1705 couldn't open
   "/work/clean/build/boldo_sce/7_2_close_func.stopped_nets": no such file
   or directory

A later attempt read the stopped-nets file without asking whether it
exists, and a resumed attempt that no pin stop came before has none. The
read now asks first (commit after b99aec1). make's second phase, which
runs the checks after the first has failed, then started the closing
stage over from attempt 1, which deletes the earlier attempts' files and
empties the step's log, so the third attempt's own lines, round 2's edits
and attempt 2's routed database are lost; a copy of attempt 1's routed
database, markers and resume file is in /var/cache/s18/a1. It was stopped
at 00:12. Why round 2 legalized so many cells was not read.

What this run leaves open
-------------------------

* The top of the current design has no closed or final database, and no
  sign-off run or own check has judged it.
* The VSS drop's cause is not changed (above).
* The functional step's round 1 stalled in the dense north end of the
  channel between the neighbor-map buffers. The resumed attempts took it
  from 3,092 violations to 1 and then, by the third attempt's going on, to
  none, but the step did not finish (above). A lower placement
  density there is the likely mend at its source, and was not tried.
* Round 2 after the resumed route legalized 2,555 cells; the cause was not
  read, and the step has to run again from 7_1_eco.
