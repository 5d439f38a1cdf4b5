Top at 52%: what the global router's detours cost, and two router options
=========================================================================

The flow's global-route stage on the 52% top's tree-stage database (cts-12)
came out without overflow after 22 extra rounds, but at -400.4 ps setup and
-167.1 ps hold at SS, against -79.1 and -35.0 ps after five rounds
(groute-5, runs/boldo_sce-place-8.rst). Three sessions of their own, on that
database (build of commit c21fd73 with ``cts.tcl`` of 6871be3), ran the
stage's global-route step as the flow has it (layers M2 to M7, adjustment
0.25 on every layer, up to 50 extra rounds, pin access first) on 4 threads
each, with the parasitics of the global route and the reports of the worst
paths. Only the router's options differed. The sessions were scratch
scripts; the stage itself now carries the options chosen.

.. list-table::
   :header-rows: 1

   * - run
     - router options
     - extra rounds
     - wire
     - SS setup
     - SS hold
     - FF hold
     - TNS
   * - groute-6
     - none, as groute-5
     - 24
     - 1,025,891 um
     - -626.7 ps
     - -214.3 ps
     - -205.6 ps
     - -99,503.4 ps
   * - groute-7
     - ``-critical_nets_percentage 20``
     - 22
     - 1,024,955 um
     - -354.2 ps
     - -115.7 ps
     - -121.2 ps
     - -68,370.3 ps
   * - groute-8
     - ``-critical_nets_percentage 20 -resistance_aware``
     - 22
     - 996,239 um
     - -87.3 ps
     - -13.4 ps
     - -3.3 ps
     - -2,198.3 ps

All three ended with no overflow. groute-6 repeats groute-5's settings, on 4
threads in place of 8 and without address randomization, and came out 226 ps
worse in setup: the detours differ between the two runs, and which of the two
differences made them differ was not tested.

What the worst hold paths show
------------------------------

In groute-6 the worst hold endpoint is
``u_spine/wing[0].tile[2].act_data_stage2_q[29]`` in the west band. Its
capture clock passes ``u_spine/wing[0].tile[2].u_act_gate/gate_clock_delay13413``,
whose line reads 324.2 ps: the leaf net ``clkbuf_leaf_10_clk`` before it was
sent round the crowded band. In groute-7 the worst is
``u_spine/wing[0].wgt_data_stage1_q[13]`` from ``u_issue/wgt_data_q[13]``: its
last clock net, ``clkbuf_4_8_0_u_spine/wing[0].wgt_clk_stage1``, carries
39.3 fF for 17 registers and reaches them at 318.3 ps of slew, 105.6 ps after
its buffer. The critical-net option keeps the data nets with the least slack
short, but clock nets have no slack of their own and were still detoured. The
setup paths of groute-6 show the same on data nets: the worst clk path leaves
``u_spine/wing_data[17]`` into 71.5 fF at 949.3 ps of slew.

With the router weighing each net's resistance as well, long nets keep to
the upper layers and off detours, the wire fell by 29,652 um, and the worst
hold path is an ordinary one inside the sorter (-13.4 ps, a 0.1 ps wire
between two mask rows whose leaves are 100 ps apart).

What changed
------------

``route.tcl`` now runs the global router with
``-critical_nets_percentage 20 -resistance_aware``. The flow's stage on the
tree stage rebuilt from commit b17024a (its placement identical to cts-12's
by checksum) gave the same route as groute-8 within 0.4 ps (groute-11:
-87.0 ps setup, -12.9 ps hold at SS, 22 extra rounds, 995,257 um). Its
repair then stopped: ``repair_design``'s incremental route ended with
GRT-0183 (heap underflow during 3D maze routing) on ``u_regs/net10020``, and
again on the same net with the critical-net share set to 0 for the repair
(groute-12). The cause is not known. The stage now hands the route to
detailed routing without repair (groute-13), and the ECO on the routed
database repairs on extracted wires.

The same message is reported to OpenROAD in its issues 10156 and 10273
("Underflow error after antenna repair"), both in incremental global routing
after an edit, and pull request 10711 changes the router to recover the edge
instead of stopping. Whether the installed 26Q2 build holds that change is
not known; its version string names no commit. The ECO's session on the
routed database later ran repair_design with incremental global routing on
this route without the error (runs/boldo_sce-eco-5.rst), so a repair in a
session of its own after the global route is the next thing to try.
