eco-7: the timing ECO of a clean rebuild, stopped by kept violations
====================================================================

``make signoff THREADS=14`` in a clean clone of commit 0719e23, at another
path than the working checkout, into an empty build folder. The tile and
the top up to placement came out equal by checksum to signoff-16's build;
from cloning on (d1b6bc28) the stages are new, since cloning now orders
cells by name (runs/build-repeat-4.rst). A trial of the same stages from
signoff-16's placed top, run outside make at the same thread counts in
another folder, gave the same sums through detailed routing: cloning
d1b6bc28, tree eff3ab50 and 0d77953c, global route 612e7fc2, detailed
route bc5fb456.

Detailed route (7_route): slow setup -82.7 ps, hold -0.8 ps, fast hold
-4.6 ps on extracted wires, 0 violations, 20.6 minutes on 14 threads.

The ECO's shift session added 537 cells and resized 56 (repair_design
found 313 slew violations on global-route estimates with the scan mode's
case analysis lifted, and inserted 486 buffers in 286 nets; 51 hold
buffers), and its legalization stopped once (DPL-0036) and went on within
150 um. The functional session then upsized 13 clock buffers, repaired
setup at 80 endpoints and hold at 48, and left 1,236 nets without wires.

Its detailed route stopped at 90% of the first iteration on two pins
without access (DRT-1231), with 11,672 violations counted so far. The
stage took the wires off the two nets named and routed again in the same
session. That route started from 11,672 violations and ended, after 25
iterations, at 11,672, and the stage stopped on them, as it should
(``eco: 11672 violations remain after detailed routing``). Violation
types: 6,235 shorts, 4,555 end-of-line spacing, 736 metal spacing, 146 cut
shorts, spread over the spine band and the centre column (x 100 to
550 um), M2 to M7.

A first fix (commit c658160) took the wires off every net that the stopped
route was to lay, too, on the reading that its wires had stayed in the
database. Run again, the stage found none: ``the 0 nets that the stopped
route had laid``, and the second route again began at 11,672. The stopped
route's wires never reached the database; the router keeps its own state
from one ``detailed_route`` to the next within a session, and the second
route went on from it. That run was stopped.

The fix (commit 3d000bd): when the functional step's route stops on
DRT-1231 or DRT-0206, the step writes the names of the nets named to
7_1_eco.stopped_nets and runs again as a new process, which takes those
nets' wires off before its first route, at most three attempts. The
closing stage still retries within its session; it has not met DRT-1231
in the runs so far, and the same trap stands there (listed in the README).
The rebuild went on from its routed database with that commit, below and
in runs/boldo_sce-close-7.rst.

With commit 3d000bd, ``make top-final`` in the same clone went on from
the routed database. The shift session gave the same database as before
(a9bbfa1c). The functional step's first route stopped on the same two
pins; the step ran again as a new process, which took the two nets' wires
off first and routed 1,238 nets to 0 violations in 23.1 minutes on 14
threads (7_1_eco edcba9bc)::

    func, routed    slow setup  -82.7 ps  hold    3.2 ps  fast setup  185.3 ps  hold   -1.6 ps  tns -3314.7 ps
    func, extracted  slow setup   -7.2 ps  hold    8.3 ps  fast setup  174.7 ps  hold  -25.9 ps  tns -119.1 ps
    changed nets         1272 in both sessions
    routed again         1240 nets (2 named by the router), 2 detailed routes, 0 violations
    cell area            8760.1 um2

The fast-corner hold miss of -25.9 ps and the setup miss of -7.2 ps are
the closing stage's to mend.

With commit 2600e1f, where the step ends with exit status 3 and make runs
it again, ``make top-final`` redid the stage in the same clone: the shift
session gave a9bbfa1c again, the functional step's first attempt stopped
on the same two pins and asked for another, and the second, started by
make, gave 7_1_eco edcba9bc, equal by checksum to the run of 3d000bd
(15.0 and 36.1 minutes for the two attempts).
