close-7: the closing stage on the rebuilt top
=============================================

The closing stage on eco-7's database (7_1_eco edcba9bc,
runs/boldo_sce-eco-7.rst), in the clean clone of that record, run by
``make top-final``.

First run (commit 3d000bd)
--------------------------

The functional step's first round met DRT-1231 twice on its detailed
route. Each time the step took the wires off the one net named and routed
again in the same session, and the third route ended with 5,248
violations; the step stopped on them
(``close: 5248 violations remain after detailed routing in round 1``).
This is the trap of eco-7: the router keeps a stopped route's state
within a session.

The fix (commit d7a5c63) is the ECO stage's: the step writes the round and
the nets named to 7_2_close_func.stopped_nets (one file a step) and runs
again as a new process, which takes those nets' wires off in that round
before its route, at most three attempts.

Second run (commit d7a5c63)
---------------------------

The functional step's first round stopped on DRT-1231 at
``u_collect/wing[1].assembly_q[180]$_SDFFE_PN0P_/SE`` (net
``scan_enable_net013124``), and the second attempt at
``u_spine/wing[1].act_data_stage1_q[76]$_SDFF_PN0_/SI`` (``u_spine/_0148_``).
The third attempt took both nets' wires off first, and its first round
routed to 0 violations::

    round 1, before     slow setup   -7.8 hold    8.3  typical setup  106.2 hold   -6.2  fast setup  171.7 hold  -29.0
    round 1, after      slow setup    1.4 hold  -48.9  typical setup  109.2 hold  -49.0  fast setup  177.4 hold  -59.8

In its second round the third attempt was killed (``child killed: kill
signal``). Each attempt had been started by the one before it and waited
for it, so three sessions held the top's database at once (about 19 GB
each, on a machine of 47 GB); the kernel's out-of-memory killer is the
likely cause, from the sizes, not from a log of the kernel's. Round 1's
hold at -48.9 ps (SS) to -59.8 ps (FF) after its route, against -29.0 ps
before, is worse than any earlier closing run's first round; it was not
looked into before the run was stopped.

The fix (commit 2600e1f): the step ends with exit status 3 and make runs
it again (flow/flow.mk, run_stage, at most six attempts), so that one
session runs at a time. With it the ECO stage came out as before
(runs/boldo_sce-eco-7.rst); the closing stage's functional step had begun
again and had not ended when this record was written, so the retry by
make is not yet shown on this stage.
