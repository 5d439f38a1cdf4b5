Top ECO: the router stops on a pin without access
==================================================

The first ECO on the routed top (commit 507913e) repaired on the route
stage's extracted parasitics::

    routed          slow setup  -14.1 ps  hold   14.2 ps  fast setup  204.5 ps  hold  -14.9 ps  tns -224.4 ps
    [INFO RSZ-0038] Inserted 21 buffers in 33 nets.
    [INFO RSZ-0051] Resized 13 instances: 2 up, 0 up match, 0 down, 11 VT
    [INFO RSZ-0032] Inserted 459 hold buffers.
    eco: 524 routed nets lose their wires

Unchanged cells were locked through legalization, and only the 524 nets
whose pins changed or moved lost their wires. Detailed routing went from 748
violations to 73 in its first pass and then stopped::

    [ERROR DRT-1231] Pin u_load/parameters\[416\]$_DFF_P_/SE does not have access point

That pin's net (a scan enable branch) had not been touched. The router
computes pin access again around the new cells, and it found none left for
this pin among the old wires. The ECO stage now takes the wires off every
signal net once any net has changed, and routes them all again on their
global-route guides. That costs a full detailed route (36 minutes at the
route stage) in place of about ten.

With every signal net routed again, the ECO stage (commit 1238380) ran
through::

    routed          slow setup  -14.1 ps  hold   14.2 ps  fast setup  204.5 ps  hold  -14.9 ps  tns -224.4 ps
    extracted       slow setup  -11.2 ps  hold   11.8 ps  fast setup  205.1 ps  hold    0.1 ps  tns -22.3 ps
    changed nets         1004, every signal net routed again
    detailed routing     37.7 min on 8 threads

The hold misses into the tiles are gone. Two setup paths remain at the slow
corner, from the collector into the second neighbour-map buffer's write
data (``wd_in[35]``). Each ends in a hold buffer (HB4xp67, 157 ps) that
the memory's 50 ps hold time asked for, so setup and hold meet on the same
pin there. That is the next timing work.
