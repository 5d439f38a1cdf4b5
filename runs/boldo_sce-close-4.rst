Closing stage on the 52% top, with the shift-mode session
=========================================================

The closing stage (``flow/boldo_sce/close.tcl``) ran on eco-5's database
(the same as in close-3) at commit 22bce30, with two changes from close-3:

- Late port registers are no longer moved up their clock tree. In close-3
  that hung 40 loader registers on a level-3 net and gave them about 370 ps
  of clock slew, and gave ``scan_head_q[9]`` 471 ps and a pulse-width miss
  (runs/boldo_sce-signoff-4.rst). The late registers of a leaf now get a
  copy of the leaf's buffer at their centre, on the parent net, where that
  centre lies within 30 um of another pin of the parent net; otherwise, or
  where every sink of the leaf is late, the leaf's buffer takes the next
  size.
- A second session (the shift step) reads the shift mode's constraints on
  the functional rounds' database (7_2_close_func.odb) and puts delay cells
  at the load pins that miss the shift mode's hold, then routes those nets.
  On close-3's database, as a trial in a scratch folder, it found the 10
  shift-mode endpoints that sign-off had failed (down to -27.8 ps at FF,
  from ``scan_en`` into spine scan enables and on the register port's
  crossings) and brought the shift mode's hold to +0.4 ps at FF after
  routing 20 nets.

Functional rounds (7_2_close_func)
----------------------------------

.. list-table::
   :header-rows: 1

   * -
     - eco-5
     - round 1
     - round 2
   * - setup at SS, TT, FF (ps)
     - -43.3, 116.4, 189.8
     - 3.3, 127.0, 193.1
     - 3.4, 126.8, 192.8
   * - hold at SS, TT, FF (ps)
     - 6.0, -0.3, -23.5
     - -16.3, -18.9, -38.8
     - 0.9, -2.9, -8.6
   * - data nets or pins over 305 ps at SS
     - 140 nets
     - 61 nets
     - 47 pins
   * - nets routed again
     -
     - 944, 0 named by the router
     - 623 (297 changed), 0 named
   * - detailed routing
     -
     - 28.8 min, 14 threads, 0 violations
     - 9.1 min, 14 threads, 0 violations

Round 1's port register edits: the 38 late loader registers on
``clknet_5_1_0_clk_regs`` (95.1 ps late at worst) and the 8 scan head
registers on ``net13377`` (48.8 ps) got no copy, since their centres lay
more than 30 um from any other pin of the parent net, and their buffers
were at the largest size; two sorter registers went to copies of their
leaf buffers. The slow-leaf split then took both of those leaves, which
were over the clock slew target themselves: ``clknet_5_1_0_clk_regs`` at
337.3 ps at TT gave 24 of its 47 sinks to a copy of its buffer, and
``net13377`` at 146.7 ps 8 of 16. The hold cells of 21 input port trunks
came out (``ld_valid``: setup through the port -99.8 ps before, +24.4 ps
after). Setup went positive in round 1 (3.3 ps at SS); the hold misses of
round 1, from its clock edits judged on the old clock wires, were mended in
round 2 except 3 endpoints under the 4 ps target.

Shift step (7_2_close)
----------------------

Two shift-mode endpoints missed hold on the functional rounds' wires, the
scan head register ``scan_head_q[11]`` (SI -8.2 ps, D -8.6 ps at FF). Each
took two delay cells; 5 nets were routed again in 7.3 min on 14 threads,
with no violation. The shift mode's hold then read 13.1, 11.0 and 3.7 ps at
SS, TT and FF, and the functional mode's, in the finishing stage's report,
3.7 ps at FF (setup 3.4 ps at SS).

Left at the end of the stage, on the extracted wires: 1 hold endpoint under
4 ps, 47 data pins over 305 ps at SS (against sign-off's 320), 41 register
clock pins over 55 ps at TT (against 60), no capacitance miss; cell area
8,797.6 um2. The stage took 45.6 min for the functional rounds and 11.6 min
for the shift step.
