close-8: the closing stage of signoff-17 on the rebuilt top
===========================================================

The closing stage as run by ``make signoff`` at commit 52741dc in the
clean clone of signoff-17 (runs/boldo_sce-signoff-8.rst), on the ECO's
database 7_1_eco edcba9bc, with the stage's thread counts (8, and 14 for
detailed routing). The figures are the stage log's.

Functional step, round 1
------------------------

On the ECO's extracted wires the step read setup -7.8 ps at SS and hold
-29.0 ps at FF (-6.2 ps at TT). Its edits:

- Late port registers (869 on ``clk``, mean arrival 469.4, 350.5 and
  284.9 ps at SS, TT and FF): the loader's leaf ``clknet_5_1_0_clk_regs``
  had 38 of 47 sinks late by up to 96.3 ps, and the scan head registers'
  leaf ``net13377`` 6 of 16 by up to 42.7 ps; both drivers were at the
  largest size already and no copy was made. Six leaves with one late
  sink each (sorter row and spine weight stage clocks, 40.6 to 64.1 ps)
  got a copy of their buffer.
- Clock leaves over 55 ps at TT: 3, split, among them
  ``clknet_5_1_0_clk_regs`` at 366.0 ps (24 of 47 sinks to a copy) and
  ``net13377`` at 144.1 ps (8 of 16).
- Hold cells came off 24 input port trunks where setup missed through
  them (``ld_valid``: -81.7 ps before, +32.3 ps after); four scan inputs
  (``scan_in[3]``, ``[8]``, ``[9]``, ``[13]``) still missed setup after,
  by 11.9 to 31.2 ps.
- 141 data nets over 305 ps at SS, up to 999.0 ps on
  ``tile_wgt_param[80]`` (a spine inverter driving a tile input), each
  driver one size up or a buffer beside it.
- Setup sized from -67.6 to +3.3 ps (on the edited netlist); 315 hold
  endpoints under 8 ps took delay cells.

The detailed route stopped twice on a pin without access (DRT-1231), at
``u_collect/wing[1].assembly_q[180]$_SDFFE_PN0P_/SE`` and at
``u_spine/wing[1].act_data_stage1_q[76]$_SDFF_PN0_/SI``, as in close-7; each
time the step ended with exit status 3 and make ran it again, and the
third attempt, with both nets' wires taken off first, routed 989 nets
(987 changed) in 21.4 minutes with no violation. The retry by make is
thereby shown on this stage: one session at a time, no memory trouble.

.. list-table::
   :header-rows: 1

   * -
     - setup SS, TT, FF (ps)
     - hold SS, TT, FF (ps)
   * - 7_1_eco, extracted
     - -7.8, 106.2, 171.7
     - 8.3, -6.2, -29.0
   * - after round 1, extracted
     - 1.4, 109.2, 177.4
     - -48.9, -49.0, -59.8

These are close-7's figures again, to the tenth of a picosecond.

Why hold fell in round 1
------------------------

Round 2's list of hold endpoints shows where: the worst are spine stage
registers of wing 1 (``out_word_stage2_q[2]`` -59.8 ps,
``out_select_stage2_q`` -59.0 ps, ``out_valid[7]`` -55.6 ps), the scan head
registers (-27.8 to -53.5 ps at D and SI), whose leaf ``net13377`` was
split, and the weight stage 1 registers of wing 0 (-24.5 to -29.5 ps),
whose leaf was split at 56.3 ps against the 55 ps target. Round 1 judges
its hold repair on the old wires of the clock nets that it changes, with
4 ps more target for it; the splits moved the registers on the new
copies' leaves by tens of picoseconds, more than that allowance. This is
read from the endpoint names and the edits; the clock paths of the new
leaves were not traced, since the round's own database is not kept.

Functional step, round 2
------------------------

Round 2 found 68 data nets over 305 ps at SS, sized setup from 1.4 to
4.0 ps, and gave delay cells to the 156 endpoints under the 4 ps hold
target. It routed 1,121 nets (466 changed) in 19.5 minutes with no
violation. The step's three attempts took 17.2, 24.5 and 56.6 minutes.

.. list-table::
   :header-rows: 1

   * -
     - setup SS, TT, FF (ps)
     - hold SS, TT, FF (ps)
   * - after round 2 (7_2_close_func 63c1618b)
     - -4.7, 111.1, 179.1
     - 1.2, -2.1, -9.5

Left on its wires: 9 hold endpoints under 4 ps, 50 data pins over 305 ps
at SS, 46 register clock pins over 55 ps at TT, no capacitance miss;
8,799.4 um2 of cells. On signoff-16's design the functional step had
ended at +3.4 ps setup, -8.6 ps hold, 47 slow data pins and 41 slow clock
pins (runs/boldo_sce-close-4.rst), and the fix, trim and shift steps
took it to sign-off.

Fix step: stopped in legalization
---------------------------------

The fix step read the functional step's wires and made its edits, as on
signoff-16's design (runs/boldo_sce-close-6.rst): 18 late loader
registers moved to nearby ``clk_regs`` leaves; 25 late port registers in 9
groups got leaves of their own, fed by 2 to 6 buffers from earlier tree
nets (the scan head registers among them, up to 124.4 ps late); 2 clock
leaves split, ``clknet_leaf_187_clk_regs`` at 70.3 ps and round 1's copy
``clknet_5_1_0_clk_regs_split`` at 87.3 ps, whose new copy
``clkbuf_5_1_0_clk_regs_split_split`` was fed by 3 buffers over 125.5 um;
``wire13378_split`` (385.5 ps at its input, 254.4 um from its driver) fed
by 5 buffers; 12 slow data nets; setup sized from -175.4 to +8.4 ps on
the edited netlist; 28 hold endpoints.

Its legalization then stopped (``DPL-0036``): the copy
``clkbuf_5_1_0_clk_regs_split_split``, put at the centre of its 12 sinks,
found no free site within the legalizer's default reach. The step failed
after 4.0 minutes, and with it the closing stage and every check of the
top in signoff-17. The ECO stage's legalization has fallen back to
150 um of reach on this stop since 0719e23; the closing stage's had not.

The fix (commit 5e787bf) gives the closing stage's legalization the same
fallback. A change to the stage's script makes make run the whole stage
again, its functional step included, which gives 63c1618b again at the
cost of about 98 minutes.

A trial of the fix (outside make, on the functional step's database
63c1618b, with the stage's environment and thread counts): the fix step
made the same edits, its legalization stopped on the same cell and went
on within 150 um (``close: legalization stopped (DPL-0036), legalized
again within 150 um``), and its detailed route then stopped on a pin
without access, ``u_crossbar/bank_q[235]$_SDFF_PN0_/SE`` (net
``scan_enable_net013244``), and asked for another attempt, as make would.
The second attempt took that net's wires off first and stopped on another
pin without access, on net ``scan_enable_net013124`` (the net of close-7's
and this stage's first stop in the functional step), and asked for a third;
the session ended before a third attempt could run, so the fix step's
result on this design is not known.
