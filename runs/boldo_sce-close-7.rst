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

Not finished when this record was written.
