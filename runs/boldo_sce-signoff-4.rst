Sign-off of the 52% top after its closing stage
===============================================

``make signoff THREADS=10`` ran at commit 2cba61e on the build of this
session: the whole flow from an empty build folder through routing
(runs/build-repeat-2.rst), then the timing ECO (eco-5) and the closing stage
(close-3) at the commits their records give. The tile gave SIGNOFF PASS
again, with the figures of signoff-12. The top gave SIGNOFF FAIL: 25 checks
passed, ir failed, slack, clocks and electrical stayed open, and goals and
record failed only on their own book-keeping (below). Our own scripts on the
final netlists are in the table at the end.

The outline goal now holds: the top's die is 648.0 x 129.6 um, 83,980.8 um2,
against at most 84,000 um2, and the pending row for it is gone. That row is
what failed goals in this run, since sign-off fails a pending row that has
nothing under it. The record check failed because the runs table of
sign-off figures (runs/signoff.csv) still held the 40% top's, which this
run's figures now replace.

.. list-table::
   :header-rows: 1

   * - Check
     - 40% top (boldo_sce-signoff-3)
     - 52% top, this run
   * - die area
     - 93,325 um2
     - 83,981 um2
   * - slack, setup
     - +7.2 ps at SS
     - -46.2 ps at SS (func), 7 endpoints
   * - slack, hold
     - -7.9 ps at SS, -9.0 ps at FF
     - -7.9 ps at FF (func, 1 endpoint), -23.7 ps at FF (shift, 10 endpoints)
   * - slack, pulse width
     - pass
     - -22.1 ps at SS at ``scan_head_q[9]/CLK``
   * - electrical
     - 8 crossbar data pins, 344 ps
     - 55 pins at SS, 615.4 ps worst
   * - clocks
     - 52 pins over 60 ps at TT, port skew 51.8 ps
     - 61 pins over 60 ps at TT (471.2 ps worst), port skew 91.7 ps at SS,
       109.9 ps at FF (47.2 ps allowed)
   * - ir
     - VDD 1.74%, VSS 2.11%
     - VSS 2.72% (2.2% allowed), VDD passes
   * - power at TT on the workload
     - 188.0 mW
     - 187.8 mW
   * - cell area
     - 9,362.6 um2
     - 8,723.6 um2

Causes of what stays open
-------------------------

Slew and slack. The global route stage hands its route on unrepaired since
repair_design's incremental route stops there with GRT-0183
(runs/boldo_sce-groute-6.rst). The routed database so carried 667 slew
misses, and the ECO and the closing stage, which mend at the pins, brought
them down to 55. What is left are long spine nets whose drivers the
closing stage could only size up. The setup miss and the clock slew miss
at the scan head registers come from the closing stage's own edits: it
moved ``scan_head_q`` registers up their clock branch to bring them near
the port registers' mean, and the moved clock pin's new wire gave
``scan_head_q[9]`` 471 ps of clock slew. The delay cells that round 2 put at
``scan_head_q[6]`` then cost setup once routed.

Port skew. The port registers' arrivals spread by more than before:
``u_load/beat_q[49]`` is 91.7 ps after the mean at SS. The loader's
registers hang on leaves of one branch of ``clk_regs``, one of which
(``clknet_5_1_0_clk_regs``) reached its flops over 99 ps of wire at FF
(runs/boldo_sce-eco-5.rst).

IR drop. In the 52% outline the bump grid, 50 um centred on the block,
gives ``VSS`` 24 bumps (78 feed points) where the 40% outline gave 28, and the
worst drop sits under the feature banks in the south half, as before.

Our own scripts on the final netlists
-------------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - four-state reset (``scripts/four_state.sh``)
     - pass, 616 core and 148 register-port cycles checked
   * - latency (``scripts/latency.py``)
     - pass, 8 cycles in all eight tiles, equal to the model
   * - scan shift, tile and top (``scripts/scan_shift.sh``)
     - pass, 2 and 17 chains
   * - fanout (``scripts/fanout.tcl``)
     - pass, 2,290 flops drive at most 24 loads
   * - SLVT share (``scripts/vt_share.py``)
     - pass, tile 24.9%, top 9.9%
   * - flat timing (``scripts/flat_timing.sh``)
     - fail, the top's own misses as sign-off found them: func setup -46.3 ps
       at SS (``scan_head_q[6]``), hold -7.9 ps at FF, shift hold -23.7 ps at
       FF; paths into and out of the tiles pass (setup 50.4 ps at SS, hold
       2.8 ps at FF)

Not run in this session: a second closing round, or any change to the clock
tree, the power grid or the global route stage that the causes above point
to. Figures that rest on the memories' typical-only Liberty are estimates.
