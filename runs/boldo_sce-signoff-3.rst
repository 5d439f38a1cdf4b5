Top sign-off after the rebuild: equivalence, RTL match and IR pass
==================================================================

A whole run of ``signoff run signoff/boldo_sce.toml`` on the rebuilt top
(run boldo_sce-route-5, ECO at commit 6f952fb) ended in SIGNOFF FAIL with 24
checks passing. Four checks failed only because their pending rows no longer
had anything under them (equiv, rtl, ir, levels), and those rows are gone.
Three stay open: slack, clocks and electrical.

.. list-table::
   :header-rows: 1

   * - Check
     - Run boldo_sce-signoff-2
     - This run
   * - equiv
     - 16 tile ``scan_in`` pins differ
     - pass
   * - rtl
     - 4 loader registers unmatched
     - pass
   * - ir
     - VDD 2.97%, VSS 5.27%
     - VDD 1.74%, VSS 2.11% (2.2% allowed)
   * - levels
     - read an older tile run
     - pass
   * - electrical
     - 51 scan enable pins, 3.86 ns
     - 8 crossbar data pins, 344 ps (320 ps allowed)
   * - slack, setup
     - -11.2 ps at SS
     - +7.2 ps at SS
   * - slack, hold
     - -8.3 ps in shift at FF
     - -7.9 ps at SS, -9.0 ps at FF (both modes)
   * - clocks
     - 34 pins over 60 ps at TT
     - 52 pins over 60 ps at TT (110.9 ps), and port skew 51.8 ps (47.2 ps
       allowed) at four scan head registers

The drop fell with the denser M8 and M9 mesh, and its worst points are now
the feature banks in the south half (``feature[4].u_bank/u_ram`` on VSS).
Power was 188.0 mW at TT on the workload.

Causes of what stays open
-------------------------

The hold misses come from the ECO's method. It repairs on global-route
estimates with a 5 ps margin and then routes every signal net, clock nets
included, again. The clock arrivals at the spine's gated first stage moved,
and hold there came out 13 to 14 ps worse than repaired. The touch-up stage
(commit 7a986c7, flow/boldo_sce/touchup.tcl) repairs on the ECO's
extracted wires with a 10 ps margin and keeps the clock nets' wires.

The clock slew misses sit on leaves of the spine's gated branches, whose
flops stretch along the spine band. Upsizing their buffers in the ECO (23
buffers) did not help, since the slew comes from the wire. The scan head
registers were placed by the tiles and hang on leaves 52 ps after the mean.
Both stay open; the attempt below did not fix them.

Not judged here: DRC ran on 194 of 966 windows, as the command chooses.

A clock touch-up stage was written for the last two (late port registers
moved onto their leaf buffer's input net, slow leaves split by a copy of
their buffer) and tried on the touch-up's database. It did not run through:
its first try stopped at EST-0005 (estimates from global routes before a
global route), and its second at RSZ-0074 (a global route that reached one
of a net's two pins) after it had found 303 port registers, mean arrival
402.1 ps at the slow corner, none more than 35 ps late, and split 5 leaves.
Its port register set is not sign-off's (869 registers, mean 428.1 ps), so
the four late scan head registers were not among those it would move. The
stage was taken out of the flow again.
