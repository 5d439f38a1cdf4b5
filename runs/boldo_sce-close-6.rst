Closing stage: the east scan head registers' own leaves, and the trim step
==========================================================================

Sign-off of close-5 (signoff-15, runs/boldo_sce-signoff-6.rst) left the
top's clocks and electrical checks open, both at the east scan head
registers, and flat timing 1.6 ps short of hold at FF on two paths from the
tiles' ``out_data`` into ``u_spine/wing_data[10]``. This record is of the
closing stage at commit c14b257, run as a trial on close-4's functional
database (7_2_close_func.odb, a302035f) in a copy of signoff-15's build,
with the stage's thread counts (8, and 14 for routing).

What the clock tree looked like
-------------------------------

A session of our own on close-5's database (7_2_close.odb with its SPEF,
all three corners) traced each scan head register's clock to the port.
At the typical corner the port registers' mean arrival was 347.9 ps.

- ``scan_head_q[0]`` to ``[3]``, ``[8]`` and ``[9]`` (x 631 to 639 um)
  hung on ``wire13378_split``, and ``[10]`` and ``[12]`` on
  ``wire13378_split2``: copies of a long-wire buffer that the closing
  stage's leaf splits had made and hung, like the buffer itself
  (``wire13378``, x 455 um), on the leaf-level net
  ``clknet_5_29_0_clk_regs``, whose driver stands at x 387 um. The copies
  stood 125 and 250 um from that driver, with 280 and 327 ps of slew at
  their inputs, and the registers arrived 434 to 446 ps at TT (up to
  +100 ps from the mean at SS).
- ``[6]``, ``[7]``, ``[11]``, ``[14]`` and ``[15]`` (x 409 to 434 um) came
  from ``wire13378`` and from a leaf on the same net with 157 ps at its
  input, 45 to 48 ps after the mean.
- East of x 460 um the ungated register tree has no leaf but these; the
  other clock buffers there are the spine's gated stage clocks.

What the stage does now
-----------------------

In the fix step, after the moves to near leaves:

- Late port registers that no near leaf took, grouped by clock source and
  within 30 um of one another, get a leaf of their own at the group's
  centre. It is fed by a chain of BUFx12f buffers from a buffer beside the
  driver of one net on the group's present clock path, up or down to the
  centre's row and along it, a buffer every 60 um at most. The net chosen
  is the one whose driver's arrival plus 22 ps a buffer comes nearest to
  the mean at TT (the tree's own BUFx12f stages take 22 to 23 ps over
  45 um there).
- A clock buffer over the 305 ps target at its input at SS is fed in the
  same way from its net's driver, and a leaf copy that the step's own
  split would put more than 60 um from its parent's driver is fed so too.
- Paths launched by a tile are asked for 6 ps more hold than the 4 ps
  target, to cover the 3.6 ps by which flat timing read the
  ``wing_data[10]`` paths below the top's own timing on the tile's views.

A new trim step, a session of its own on the fix step's wires, takes out
the delay cells in front of a pin whose setup is under 3 ps where hold
stays at its target without them, then sizes setup and mends hold again.
It is a session of its own because, in a first trial that did this after
the fix step's routing in the same session, the detailed router crashed
in pin access (signal 11 in ``FlexPA::genInstRowPattern``), we think on a
cell that had been removed after the router read the design.

Two earlier trials were stopped or discarded: in one the leaf split ran
before the new leaves and moved ``[10]`` and ``[12]`` onto a new far copy
first, so that they were not seen as late and ended at +114 and +121 ps;
in the other the slew of each clock buffer input was read in the wrong
unit, so that every clock buffer took a chain, and it was stopped before
it routed.

Results
-------

Edits of the fix step: four new leaves, for ``scan_head_q[0..3, 8, 9]``
(6 buffers from ``clknet_1_1_2_clk_regs``, 217.0 ps), ``[12, 13]``
(5 buffers from ``clknet_2_3_0_clk_regs``, 235.2 ps), ``[6, 7, 10, 11, 14,
15]`` (3 buffers from ``clknet_3_7_1_clk_regs``, 280.4 ps), and one each for
``u_load/beat_q[49]`` and ``u_sorter/mask_rows[3].row_q[80]``;
``wire13378_split`` (309.8 ps at its input, 250 um from its driver) fed by
5 buffers; 3 leaves split; 10 slow data nets sized; 27 hold endpoints.
The trim step took 3 HB4 cells out in front of a memory's write data pins
(setup -0.3 to +2.4 ps before, 148 to 153 ps after) and gave 63 endpoints
delay cells. The shift session found nothing under 0 ps.

.. list-table::
   :header-rows: 1

   * -
     - close-5 (signoff-15's build)
     - fix step
     - trim step
   * - setup at SS, TT, FF (ps)
     - 7.7, 126.7, 192.8
     - -0.3, 127.5, 194.6
     - 8.5, 134.1, 193.7
   * - hold at SS, TT, FF (ps)
     - 2.4, 5.3, 0.1
     - 9.9, -1.7, -17.0
     - 14.4, 13.2, 3.1
   * - port registers' offset from their mean, worst at any corner (ps)
     - +100.0 (``scan_head_q[10]``), -28.5
     - +33.1 (``u_load/beat_q[79]``), -30.8
     -
   * - register clock pins over 55 ps at TT
     - 1
     - 0
     - 0
   * - pins over the 320 ps slew limit at SS
     - 1 (sign-off's figure)
     - 0
     -
   * - nets routed again
     -
     - 173, 17.7 min on 14 threads, 0 violations
     - 146, 16.7 min, 0 violations
   * - cell area (um2)
     - 8,802.0
     - 8,808.6
     - 8,812.3

The port offsets are our own session's figures (the clock arrival midway
between early and late at each corner, against the mean of the 869 port
registers), not sign-off's.

Sign-off's timing group and flat timing on the trial
----------------------------------------------------

The finishing stage (flow/boldo_sce/finish.tcl, same environment) ran on the
trial's 7_2_close.odb in the copy of signoff-15's build. On its final
database, ``signoff run signoff/boldo_sce.toml --only timing`` passed
slack (setup +8.0 ps, hold +3.1 ps, 45 items), corners, parasitics,
exceptions, constrained and sdc, and failed clocks and electrical only on
their pending rows, which had nothing left under them: every other item of
both checks passed. scripts/flat_timing.sh on the final netlists of the
trial and of the tile printed FLAT-TIMING PASS: in the func mode setup
+6.8 ps at SS (``u_nbr_in/beat_q[141]``) and hold +2.4 ps at FF, inside a
tile (``u_tile_2/column[0].u_column/lane_weights[23]``); the port paths'
hold +13.5 ps at FF; the shift mode's hold +2.4 ps at FF at the same tile
register. The pending rows of
clocks, electrical and flat timing are removed. These are the trial's
figures; the record of ``make signoff`` gives the figures that count.
