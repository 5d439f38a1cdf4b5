Top rebuilt on a new machine: routing, ECO and a trial of the closing stage
===========================================================================

Both levels were rebuilt from synthesis in an empty build folder at commit
937c9f8. The tile came out as before and signed off with the same figures
(run signoff-10). The top did not repeat the earlier runs of the same
inputs. Its placement, cloning and clock tree already differed slightly
(462 copies against 433, 5,363 hold buffers against 5,015), and routing
then ended 55 ps worse in setup than route-6.

.. list-table::
   :header-rows: 1

   * - top, extracted after routing
     - route-6 (first machine)
     - route-7 (second machine)
     - route-8 (this run)
   * - slow setup
     - -14.1 ps
     - -45.8 ps
     - -69.2 ps
   * - hold (worst corner)
     - -14.9 ps
     - -35.9 ps
     - -20.1 ps at SS, -11.6 ps at FF
   * - detailed routing, 8 threads
     - 35.9 min
     - 37.0 min
     - 79.3 min

Detailed routing took twice as long as on the earlier machines, for the tile
(73 minutes for its route stage) as well as the top.

ECO stops on an incremental global route
-----------------------------------------

The ECO's shift session stopped in its second electrical pass, at the start
of ``repair_design``::

  [ERROR RSZ-0074] Failed to build tree from global routes for pin
  'u_sorter/buffer\[0\].keep_q\[170\]$_SDFF_PN0_/QN' and net
  'u_sorter/_01035_' at grid (298965, 63555): found route to 4 pins, expected 5

The first pass had added 13 repair buffers and 43 hold buffers. A full
global route between the two passes did not help: the second pass then
stopped on another net (``u_nbr_in/_1535_``, a route to 1 pin), and so did
the violation count that was to decide whether the second pass is needed.
The second pass now works on placement estimates and runs only where a slew
or capacitance limit is still missed. Here none was (worst scan enable slew
218.1 ps), so the shift session added 56 cells and changed 106 nets. Its
report line "shift, repaired" is read on placement estimates, clock nets
included, so its hold figures (-51.8 ps at SS, -124.2 ps at FF) say nothing
about the routed design. The shift mode's hold was repaired in the first
pass to +5.0 ps on global-route estimates.

The functional session then added 689 cells (675 of them hold buffers),
upsized 27 clock buffers and routed every signal net again, on 14 threads
(``make top-views ROUTE_THREADS=14``), since nothing else of size ran beside
it:

.. code-block:: text

  func, routed     slow setup -69.2 ps  hold -18.7 ps  fast setup 204.7 ps  hold -11.6 ps  tns -533.0 ps
  func, extracted  slow setup  -1.2 ps  hold  -1.5 ps  fast setup 212.7 ps  hold  -9.6 ps  tns   -1.7 ps
  detailed routing     59.6 min on 14 threads
  cell area            9574.0 um2

These are the misses that the closing stage is meant to mend: setup by
sizing, and a delay cell at each hold endpoint under its target.

Closing stage tried on the routed tile
--------------------------------------

The closing stage had not yet run through anywhere. It was run on the
tile's routed database with tighter targets (hold 8 ps, clock slew 45 ps,
port skew 20 ps, data slew 250 ps), so that it had work to do:

.. code-block:: text

  eco, extracted   slow setup 12.5 hold 25.5  typical setup 131.6 hold 14.0  fast setup 201.1 hold 6.4
  hold endpoints under 12.0 ps: 256
  round 1: 512 nets changed, 25837 nets (the unchanged clock nets kept) routed again,
           173.3 min of detailed routing on 4 threads
  round 1          slow setup 18.9 hold 27.9  typical setup 136.0 hold 17.5  fast setup 203.1 hold 8.1
  round 2: not needed, sign-off's limits are met on the extracted wires

Each of the 256 delay cells was chosen against its pin's slack on the old
wires, which predicted 17 to 26 ps of hold. Once routed and extracted, the
worst endpoint stood at 8.1 ps, just over the trial's target. The stage ran
through round 1, extraction, the round 2 decision and its reports. The
detailed routing, with the clock nets kept, took 173 minutes on 4 threads
while the top's flow ran beside it, about 2.4 times the tile's whole route
stage. On the top, a round is expected to take over an hour at 14 threads,
so the top's closing stage was started last, after the ECO.

Closing stage on the top
------------------------

Round 1 of the closing stage then ran on the ECO's database. Its edits were
the ones it was written for: the four late scan head registers moved one
level up their clock tree (58.7 ps after the port registers' mean), nine
clock leaves split (up to 130.6 ps of slew at TT), 13 data nets sized, setup
brought from -27.8 to +4.5 ps by sizing, and delay cells at 204 hold
endpoints. Every data net was then routed again with the unchanged clock
nets kept (about 49 minutes on 14 threads) and extracted:

.. code-block:: text

  round 1   slow setup -65.9 hold -18.0  typical setup 153.3 hold -28.6  fast setup 217.1 hold -33.7

That is far worse than the ECO's extracted result (-1.2 ps setup, -9.6 ps
hold at FF). The edits were judged pin by pin on the ECO's wires, but the new
route of every data net moves each path by tens of ps, so the next route
decides the result more than the edits. On the tile the method met the trial's
targets, but there too the worst hold (8.1 ps) fell well short of the 17 to
26 ps predicted at the pins. Routing only the changed nets
again is what the edits need. At the top this stopped earlier on a pin
without access (DRT-1231, runs/boldo_sce-eco-1.rst), so the nets named in
such an error must lose their wires too, and the route must run again. Round 2
had not finished when this record was written.

What was not run
----------------

The closing stage's second round, finishing, views, the
top's sign-off run and the own checks on its final netlist were not run on
this build. The top's figures in
signoff/pending are still those of its run on the touch-up stage's
database.
