A whole rebuild into an empty build folder
==========================================

The machine was replaced between sessions, so every stage of both levels
ran again from the committed files, into an empty build folder, through
``make top-route`` at commit 3812096. That commit differs from the one of
the earlier runs only in the thread count of the top's detailed routing,
now pinned at 14 (``TOP_ROUTE_THREADS`` in ``flow/flow.mk``), the count
route-9 ran with. We compared each stage database's SHA-256 with the
figure that the runs table gives for the same stage.

.. list-table::
   :header-rows: 1

   * - stage
     - threads
     - earlier run
     - this rebuild
     - equal
   * - top placement (52%)
     - 8
     - place-10, 08c2976ef5d0cfd4
     - 08c2976ef5d0cfd4
     - yes
   * - top global route
     - 8
     - groute-13, f5a744c23c581e3d
     - f5a744c23c581e3d
     - yes
   * - top detailed route
     - 14
     - route-9, 0618f7dedc952592
     - 0618f7dedc952592
     - yes

The tile signed off again on its rebuilt database with the same figures
(signoff-12). Its stage sums were not in the runs table before, so they are
given here for the next rebuild: floorplan dbcb31b28f2d048f, placement
784fbd811ba32146, clock tree b889af9aed6dd598, routing f6cef24035b048e1 and
finishing 0595c615911b7809. The top's clock tree stage gave
1c6175243e0f4195; the runs table has no sum for that stage at this commit's
script, since cts-12's was made with an earlier one.

On this machine, with no other run beside it, the top's global route took
19.5 minutes (38.5 for groute-13) and its detailed route 18.3 minutes on
14 threads (54.3 for route-9, on a shared machine). The timing and the
route picture are those of route-9.
