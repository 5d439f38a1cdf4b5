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
