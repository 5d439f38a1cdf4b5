Top route with a 24 um map channel
==================================

The floorplan of commit 507913e widens the pin channel between the two
neighbour-map buffers from 8.6 to 24 um. Placement (+29.2 ps), cloning and
the clock tree (+0.6 ps setup, +10.6 ps hold at the slow corner) ended
close to the previous run. From this run on the stages use 8 threads.

Global routing at a layer adjustment of 0.15 needed eight extra rounds and
ended with no overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1147046        354051           30.87%             0 /  0 /  0
    M4             1105939        317840           28.74%             0 /  0 /  0
    M6              860068        249101           28.96%             0 /  0 /  0
    M7              859907         14709            1.71%             0 /  0 /  0
    Total          6546131       1425697           21.78%             0 /  0 /  0

On global-route parasitics the slack fell to -277.5 ps setup and -14.9 ps
hold at the slow corner. The route stage's repair (``repair_design
-max_wire_length 120`` put 1,215 buffers on 1,106 long nets, then setup
repair, then 764 hold buffers) brought it back::

    global route    slow setup -277.5 ps  hold  -14.9 ps  fast setup  -19.8 ps  hold  -21.0 ps  tns -9823.6 ps
    repaired        slow setup    1.3 ps  hold    7.8 ps  fast setup  177.5 ps  hold   -1.1 ps  tns 0.0 ps

The first pass of detailed routing ended with about 14,000 violations, which
the later passes worked down to none.
Detailed routing took 35.9 minutes on 8 threads and ended with no
violation. On the extracted parasitics of the routed top::

    extracted       slow setup  -14.1 ps  hold   14.2 ps  fast setup  204.5 ps  hold  -14.9 ps  tns -224.4 ps
    detailed routing     35.9 min on 8 threads, 0 violations
    cell area            9470.5 um2

.. image:: boldo_sce-route.png

The worst hold paths at the fast corner run from the spine's stage-2
registers into the tiles beside them (``out_select_stage2_q`` into
``u_tile_0``, -14.9 ps). These and the setup misses are left to the ECO
stage, which repairs on the extracted parasitics and reroutes only what it
changes.
