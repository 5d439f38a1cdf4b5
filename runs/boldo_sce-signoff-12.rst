signoff-22: the closing stage's stalled route at u_tile_3's corner
==================================================================

This run takes signoff-21's top (runs/boldo_sce-signoff-11.rst: 7_1_eco
481f1a76, the register port without reset on its crossing data) into the
closing stage again. It ran in a new clean clone, /work/clean, whose build
folder links the same /var/cache folder as signoff-20 and signoff-21, so
that every database up to 7_1_eco was kept and make found every stamp up
to the ECO current.

The cause
---------

signoff-21's two runs of the closing stage's functional step had stood at
5 or 6 violations from the 39th iteration, and at 12 from the 11th, all
within 1.5 um of (236.54, 55.08) um: the north-east corner of
``u_tile_3``'s blockage. Read from the tile's abstract, from 7_1_eco and
from the database that this run's route left (below):

* The tile's abstract blocks M1 to M6 over x 1.08 to 114.48 um of its
  115.56 um width, and over its whole height. ``u_tile_3`` (R0, the west
  wing's inner tile in the south row) has its pins on its north edge, all
  west of x 225 um, so nothing of the tile's own lies at that corner. Its
  east strip, x 236.544 to 237.624 um, and the 4.32 um channel east of it
  carry the nets between the spine band and the bottom of the centre
  column: 93 nets had wires in that strip in 7_1_eco.
* The kit's tech LEF sets ``USEMINSPACING OBS OFF`` and a spacing of 72 nm
  for wide shapes on M4 to M6 (``SPACINGTABLE``, widths from 25 nm on M4
  and M5, 33 nm on M6). The blockage is one wide shape, so the detailed
  router keeps wires 72 nm off it, and the first two M4 tracks above the
  tile's north edge are of no use there.
* The global router's cells are 570 nm square from the die's origin. The
  cell at x 235.98 to 236.55, y 54.72 to 55.29 um lies two thirds inside
  the blockage, yet the guides of net16635, net17023, u_spine/net10733 and
  others ran down through it on M3 to M5, since the global router counts
  the tracks that the blockage leaves in it and not the 72 nm beside it.
* Each stalled violation lay against the blockage or between two of those
  nets: an M2 wire on the track at y 55.080 (the blockage's north edge)
  ending 7 nm east of the corner, M4 to M6 wires 37 to 53 nm from the east
  edge, an M7 to M6 via of net16635 over the tile whose M6 landing reached
  into the blockage and the tile's VSS pin.

In 7_1_eco, routed in full by the ECO, the same corner was clean. The
closing stage's first round routes again only the 691 nets that it
changed, 148 of them for slew, many of them spine nets through that strip,
with every other wire kept; the router's iterations work inside the
guides, which all lead into that cell.

The flow's change
-----------------

The closing stage's routes now stop after 25 iterations (commit 9686b00),
so a route that stalls ends in about 40 minutes instead of running on at
about 20 minutes an iteration. A step whose route leaves violations writes
its routed database (``$output.unfinished.odb``), the violations and its
report so far, and ends with exit status 3; make runs it again, and that
attempt opens the routed database and goes on from the route. How the
resumed attempt clears the violations took four forms, all tried on this
run's stalled database or on 7_1_eco:

.. list-table::
   :header-rows: 1

   * - form (commit)
     - what it did
     - result
   * - bands (9686b00)
     - a band 0.1 um wide outside each blockage edge that a violation
       touched, 3 um either way along it, on M2 to M6; the nets with a wire
       in a band lost their wires
     - tried on 7_1_eco with signoff-21's twelve violations (22 nets, 4
       threads): 211 violations from the 5th iteration, most against the
       bands, which are wide shapes too; stopped
   * - window, incremental guides (5c8c877)
     - every net with a wire within 2 um of a violation lost its wires,
       and the incremental global router was to give them new guides with
       80% of the window's capacity cut
     - the incremental router of a fresh session rerouted no net (GRT-0014:
       0 routed nets, both after a pin of each net was taken off and put
       back and after ``grt::add_net_to_route``), so the 218 nets kept
       their guides; as the third attempt of this run: 10 violations after
       25 iterations, 39.2 minutes
   * - window, new guides (b66fdf8)
     - the same nets, then a full ``global_route``, which routes only the
       nets without wires (213, 68 s), with the window's capacity cut by 80%
     - as the fourth attempt: 0 violations at the 5th iteration, 11.0
       minutes; but the global router's 50 extra iterations sent the nets
       round the window: 135 nets grew by more than 5 fF, up to 66 fF,
       clknet_3_0_1_clk_regs from 17 to 78 fF and clknet_5_3_0_clk_regs
       from 20 to 83 fF, and the extracted round read -1035.2 ps setup at
       SS and -819.9 ps hold at FF (the hold path's capture clock through
       those two nets, 293 and 283 ps a stage). The step was stopped in
       its second round.
   * - cells, new guides (08ec728)
     - every net other than a clock net with a wire within 1 um of a
       violation (134 nets) loses its wires; the capacity is cut by 90% on
       M2 to M6 only in the five global routing cells that a violation
       touches; a full ``global_route`` gives the 133 nets with pins new
       guides (7 extra iterations, 16,460 um)
     - see below

The run
-------

``make top-close THREADS=14`` at 9686b00, started at 10:18:

* Attempt 1 made round 1's edits (from -57.8 ps setup at SS after taking
  hold cells off five scan input trunks, 3.1 ps after sizing; 148 data nets
  over 305 ps; 175 hold endpoints under 8 ps) and stopped on DRT-1231 at
  ``u_spine/wing[0].tile[1].wgt_data_stage2_q[29]$_DFF_P_/SE``
  (``scan_enable_net013129``), as in signoff-21, after 869 s.
* Attempt 2 made the same edits and routed 694 nets: 5,871 violations
  after the first iteration, 72 by the fifth, 12 from the tenth, 9 at the
  25th, where the route now stops (40.8 minutes). It wrote the routed
  database, and its report of violations put all nine at the same corner
  (M2 to M6 against the blockage, an M3 short between net13796 and
  u_spine/net12785, an M6 short of net16635 with the tile's VSS pin).
* Attempts 3 and 4 ran the second and third forms above, the clone being
  brought to 5c8c877 and b66fdf8 while attempt 2 routed. Attempt 4 was
  stopped in its second round once its timing was read.

The fourth form was then run by hand at 08ec728, from make's own recipe
(``make -n top-close THREADS=14``), with the attempts counted from 3 and
the log appended to, on attempt 2's routed database, violations and report,
which had been copied aside before attempt 3 began. Its round 1 line:

.. code-block:: text

   round 1: 694 nets routed again (691 changed, 3 named by the router), 2 detailed routes, 40.8 min on 14 threads, 9 violations, left for the next attempt; 134 nets routed again beside the violations, 9.2 min on 14 threads, 0 violations
     capacity cut at x 235.99 to 237.11, y 54.73 to 55.28
     capacity cut at x 235.99 to 236.54, y 54.73 to 55.28
     capacity cut at x 235.99 to 237.11, y 54.16 to 54.71
     capacity cut at x 236.56 to 237.11, y 54.73 to 55.28
     capacity cut at x 235.99 to 236.54, y 51.88 to 52.43
     window x 235.41 to 237.79, y 51.22 to 56.28
   round 1, before     slow setup  -78.2 hold   14.7  typical setup  131.0 hold    0.1  fast setup  194.6 hold  -14.7
   round 1, after      slow setup -120.2 hold   -4.2  typical setup   94.2 hold  -32.9  fast setup  194.8 hold  -58.4
   round 2: 587 nets routed again (301 changed, 0 named by the router), 3 detailed routes, 9.7 min on 14 threads, 0 violations
   round 2, after      slow setup    2.2 hold   14.7  typical setup  131.8 hold   14.9  fast setup  195.1 hold    3.9

The route after the cut had 2,827 violations after its 0th iteration and 0 after its 3rd. Set
against 7_1_eco's extraction, 34 nets came out of round 1 more than 5 fF
heavier (135 with the third form), the largest being the new slew
buffers' nets and a split clock leaf, which round 1 changed. Round 1's
hold at -58.4 ps (FF) after the route is of the size close-7 read after its
first round (-59.8 ps, runs/boldo_sce-close-7.rst); round 2 mended it.
After round 2: 1 hold endpoint under 4 ps, 56 data pins over 305 ps at SS,
5 clock pins over 55 ps at TT, no capacitance violation, cell area 8,887.9
um2. 7_2_close_func 187f841d, 1,557 s for the resumed attempt.

The fix, trim and shift steps followed in the same hand run, each as make
runs it, and each route ended with no violation without a resumed attempt:

.. list-table::
   :header-rows: 1

   * - step
     - routed
     - after, setup SS / TT / FF (ps)
     - after, hold SS / TT / FF (ps)
     - database, session
   * - fix
     - 118 nets, 13.9 min, 0 violations
     - -1.3 / 131.7 / 195.0
     - 11.9 / 10.4 / -6.4
     - 609a1a71, 1,144 s
   * - trim
     - 116 nets, 9.3 min, 0 violations
     - 8.2 / 130.7 / 194.0
     - 12.7 / 14.1 / 4.0
     - 6ab6c3b8, 855 s
   * - shift (shift mode)
     - 2 nets, 5.7 min, 0 violations
     - (shift mode)
     - 12.7 / 14.1 / 2.2
     - 7_2_close 49e3f493, 644 s

Left on the final wires (close.shift.rpt): 1 shift-mode hold endpoint under
4 ps, 46 data pins over 305 ps at SS, 2 register clock pins over 55 ps at
TT, no capacitance violation, 8,897.2 um2 of cells.

Slow pins on the final wires
----------------------------

Of the 46 pins, 39 are over the kit's 320 ps at SS in the trim step's own
report (close.trim.timing.rpt): 38 tile pins, up to 1,143 ps at
``u_tile_0/act_data[8]``, and one cell pin,
``u_regs/close_fix_buffer317492/A`` at 545 ps. The closing stage leaves
tile pins alone since signoff-14 flagged none (its comment in close.tcl);
whether sign-off flags them on this design is for the sign-off run below.
Read from the databases:

* ``net9149`` (``place9150`` at x 200 um to ``u_tile_0/act_data[8]`` at x
  15 um) has 386.5 um of wire in 7_route already, 129 um of it on M2, for
  about 193 um between its pins. The route stage made that detour.
* ``u_regs/net10172`` had 184 um of wire, almost all on M6 and M7, in
  7_1_eco. The fix step put a buffer half-way along it (slew 371 ps), and
  the new net from the driver at x 124 um to that buffer at x 198 um was
  routed with 157 um of M2 and 123 um of M3. Its guide, from the closing
  stage's incremental global route, has 47 boxes on M2 and M3 alone: up to
  the die's top edge at y 127 um, east along it to x 237 um, and back down
  and west to x 198 um. So the closing stage's new nets can get guides
  far longer than their pins' distance, on the most resistive layers.
* A trial on 7_2_close_fix.odb, not part of the flow: that net's wires
  taken off and a full ``global_route`` run with the route stage's layer
  adjustment (0.25), which routed that one net (GRT-0014) and gave it 28
  guide boxes over 77 um, along y 68.4 to 69.0 um, mostly on M6. The full
  global route, which routes only the nets without wires, gives a direct
  guide where the closing stage's incremental one did not.

What this run did not do
------------------------

While the hand run's shift step ended at 13:36, a script waiting on it
wrote the closing stage's content stamp by hand (content_stamp.sh, as make
writes it, at 52fe000) and started ``make signoff``. The stamp was then
newer than 7_2_close.odb, so make began the closing stage again; it was
stopped within ten minutes, in its first attempt's edits, but its start had
emptied 7_2_close_func.log and removed its time file: the functional step's
log of this run is lost, and the figures above were read from it before.
No database was touched. 7_2_close.odb's date was then set by hand
(``touch``), and ``make signoff THREADS=14`` was started again at 13:47.

Sign-off of the closed top
--------------------------

``make signoff THREADS=14`` at 52fe000 (the flow files as at 08ec728),
from 13:47. The tile gave SIGNOFF PASS again (28 checks). The finishing
stage ran on 7_2_close 49e3f493 (its report: setup +8.2 ps at SS, hold +4.0
ps at FF, every row filled), the fanout check passed (2,290 flops, at most
24 loads), and the top's sign-off gave:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed
           fail slew/func/SS: 1 pins over; worst u_regs/close_fix_buffer317492/A 0.5449 ns (at most 0.32)
           (the same pin in every mode and corner)
   FAIL  clocks       11 of 16 items passed
           fail port_skew/func/SS/clk: 0.058565 ns (at most 0.04715), u_nbr_in/beat_valid_q$_SDFF_PN0_/CLK at 0.5067, mean 0.4482; 7 of 869 port registers over
           fail slew/func/TT: 71.539 ps (at most 60), u_core_reset/domain_q$_DFF_P__clone212/CLK; 2 of 11093 pins over
           fail port_skew/func/TT/clk: 0.061735 ns (at most 0.04715), ...; 7 of 869 port registers over
           fail port_skew/func/FF/clk: 0.063 ns (at most 0.04715), ...; 7 of 869 port registers over
           fail slew/shift/TT: 71.539 ps (at most 60), u_core_reset/domain_q$_DFF_P__clone212/CLK; 2 of 11093 pins over
   FAIL  ir           1 of 2 items passed
           fail drop/VSS: 2.343 % (at most 2.2), 16.4 mV at clkbuf_5_17_0_clk_regs (322.056, 25.92)
   SIGNOFF FAIL boldo_sce (not signed off): 28 passed; failed: ir, clocks, electrical; not applicable: frozen, antenna, faults

Its figures: setup +8.8 ps and hold +2.2 ps (worst over modes and
corners), 61,264 timed endpoints, 188.2 mW, 849,831 um of wire, 8,776.1
um2 of cells, static drop 1.37% on VDD and 2.34% on VSS. Slack, drc (1,402
s), lvs, routing, macros, gatesim, power, bench, equiv, crossings and the
rest passed. signoff-19's design had 1.88% on VSS and passed the clock
checks; why this layout's VSS drop peaks at that clock buffer, and which
seven port registers are late, was not looked into in this run.

The slow pin is the fix step's half-way buffer of ``u_regs/net10172``
(above). The slow-pin reroute stage (commit 727594b) was added for it; its
first run took all three nets with cell pins over 305 ps, and
``u_regs/net10150``, which ran 229 um on M6 and M7 for 172 um between its
pins, came out of its new guide at 533 ps, with setup at SS from +8.2 to
-42.9 ps; the stage stopped on three pins over 320 ps. Since 6041dc9 it
takes only nets routed more than 1.5 times their pins' half-perimeter plus
10 um: of those three, ``u_regs/net10172`` (282 um for 74 um).

A trial with tile pins
----------------------

Not part of the flow: the slow-pin reroute stage's script, with the line
that leaves tile and memory pins out taken away, run in a scratch folder
on 7_3_slew 7830f001 and its extraction (14 threads). Of the 45 pins over
305 ps at SS, 24 lay on 23 nets routed more than 1.5 times their pins'
half-perimeter plus 10 um, all of them nets from the spine to tile inputs
or from tile outputs (``net9149``, 385 um for 193 um; ``tile_wgt_param[74]``,
321 um for 37 um). Their new guides routed to 0 violations in 13.8
minutes, setup at SS went from +8.2 to +7.2 ps and hold at FF from +4.0 to
+3.6 ps, and the pins over 320 ps went from 39 to 22. Off the list:
``u_tile_0/act_data[8]`` (1,143 ps before) and the tile 1 weight inputs.
Still on it: eight of ``u_tile_0``'s rerouted activation inputs, lower
(``act_data[27]`` from 887 to 423 ps), ``act_data[3]``, which had not been
over 305 ps, at 359 ps, the long direct nets to tile scan inputs and from
tile ``out_word`` outputs (up to 661 ps), and two spine register inputs,
``u_spine/wing[0].tile[2].wgt_data_stage2_q[0]$_DFF_P_/D`` and
``tile[0]``'s, that had not been over 305 ps came out at 342 ps. The flat
timing check was not run on the trial.

Sign-off after the slow-pin reroute
-----------------------------------

``make signoff THREADS=14`` at 2c8e627, from 14:37, on 7_3_slew 7830f001
(finishing again: final.odb 5b155f15). The tile gave SIGNOFF PASS (28
checks). The top:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   FAIL  clocks       11 of 16 items passed
           (the same port skew and clock pin slew items as above)
   FAIL  ir           1 of 2 items passed
           fail drop/VSS: 2.343 % (at most 2.2), 16.4 mV at clkbuf_5_17_0_clk_regs (322.056, 25.92)
   PASS  drc          3 of 3 items passed, 1449 s
   SIGNOFF FAIL boldo_sce (not signed off): 29 passed; failed: ir, clocks; not applicable: frozen, antenna, faults

Figures: setup +8.8 ps, hold +2.2 ps, 188.2 mW, 849,630 um of wire,
8,776.1 um2 of cells.

CI (``.ci/run`` in a fresh clone of 2c8e627, empty HOME) passed in 13.9
minutes, beside this sign-off run.

Own checks on that final: four-state, latency (8 cycles in all eight
tiles), scan shift at both levels (2 and 17 chains), fanout (2,290 flops,
at most 24 loads) and the SLVT share (tile 24.9%, top 9.9%) passed; flat
timing failed again, -101.6 ps setup at SS at 8 endpoints (worst
``u_tile_0/column[0].u_column/act_q[8]$_SDFF_PN0_/D``), hold +13.5 ps at
SS and +3.3 ps at FF, as on the first final: the slow-pin stage leaves
tile pins.

What this run leaves open
-------------------------

The new design is not signed off. The tile passes. The top fails on:

* clock port skew: seven port registers up to 63 ps from the mean against
  47.15 ps (worst ``u_nbr_in/beat_valid_q``);
* clock pin slew: two register clock pins at 71.5 ps at TT against 60
  (``u_core_reset/domain_q$_DFF_P__clone212``);
* VSS drop: 2.343% against 2.2%, peaking at ``clkbuf_5_17_0_clk_regs``.

Flat timing also fails, through tile inputs on nets that the route stage
left about twice their pins' spread. None of these was looked into beyond
what is written above. The closing stage's database was made partly by
hand, as written above, and a rebuild by make has not been seen to give
it. The hand-off was not rebuilt.
