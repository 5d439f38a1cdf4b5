Closing stage: the fix step after signoff-14
============================================

Sign-off of close-4 (signoff-14, runs/boldo_sce-signoff-5.rst) left setup
-0.9 ps, 8 data pins over the slew limit, and the east scan head and
loader registers late and slow on their clocks. The closing stage got a
third session between its functional rounds and its shift-mode session,
the fix step (``BOLDO_CLOSE_STEP=fix``, commit 0b9989a). It ran on close-4's
functional database (7_2_close_func.odb, a302035f), in the same build; the
functional rounds were not run again for it, as their code path did not
change.

What the step does:

- A port register later than the 40 ps target and more than 50 um from the
  driver of its clock net moves to the output net of the nearest clock
  buffer within 30 um whose register sinks arrive within 35 ps of the port
  registers' mean, provided that buffer comes from the same clock source
  through buffers alone. The first version of the step, stopped before it
  routed, lacked that last condition and chose leaves behind clock gates
  (``u_load/parameter_beat[5].beat_clk``, a spine ``wgt_clk_stage2``
  leaf), which would have clocked free-running registers only while their
  gate was open. We saw it in the step's log.
- Slow clock leaves are split as in the functional rounds.
- Each data net over the 305 ps target at SS, apart from the tiles' and
  memories' pins, gets as many driver sizes as it needs, judged on the
  net's extracted wire; where the largest size is not enough, the loads
  that miss get a buffer half-way between the driver and their centre.
- Setup is sized where it is under 8 ps, to a margin of 8 ps, since
  sign-off had read setup 4.3 ps below the stage's own figure.
- Hold at the load pins, as in the rounds.

Edits: 17 loader registers (42 to 48 ps late, 61 to 74 um from their
driver) moved to three ``clk_regs`` leaves 2 to 10 um away whose sinks are
+11.6 to +14.5 ps from the mean; ``scan_head_q[12]`` and ``[13]`` found no
such leaf. Four slow leaves were split, ``net13377`` (159.5 ps at TT) among
them. Ten data nets were sized, and six of them got a buffer half-way
(``u_spine/net10813``: 620.2 ps, 583.9 ps with a BUFx12 driver). Sizing
took setup from -53.6 ps (with the new buffers' nets not yet routed) to
+8.4 ps, and 18 hold endpoints got delay cells.

.. list-table::
   :header-rows: 1

   * -
     - close-4, functional rounds
     - fix step
   * - setup at SS, TT, FF (ps)
     - 3.4, 126.8, 192.8
     - 7.7, 126.7, 192.8
   * - hold at SS, TT, FF (ps)
     - 0.9, -2.9, -8.6
     - 2.4, 5.3, -15.9
   * - hold endpoints under 4 ps
     - 3
     - 17
   * - data pins over 305 ps at SS (tile and memory pins included)
     - 47
     - 35
   * - register clock pins over 55 ps at TT
     - 41
     - 1
   * - nets routed again
     -
     - 95, 0 named by the router, 9.9 min on 14 threads, 0 violations
   * - cell area (um2)
     - 8,797.3
     - 8,802.0

The worst hold after the step, -15.9 ps at FF, is ``scan_in[12]`` into
``scan_head_q[12]``, whose clock the leaf split moved. The database is
7_2_close_fix.odb (ad8e484d).

Shift session after the fix step
--------------------------------

On the fix step's wires, three shift-mode endpoints missed hold at FF:
``scan_head_q[12]`` SI (-15.9 ps) and D (-13.9 ps), and ``scan_head_q[9]``
D (-0.4 ps). Each took one delay cell; 5 nets were routed again in 8.3 min
on 14 threads, with no violation. The shift mode's hold then read 2.4, 5.3
and 0.1 ps at SS, TT and FF. The finishing stage's report on the result
(final.odb) reads functional setup 7.7 ps at SS and hold 0.1 ps at FF: the
delay cell at ``scan_head_q[12]`` D serves the functional mode's miss on
the same pin too. The database is 7_2_close.odb (see runs/runs.csv).
