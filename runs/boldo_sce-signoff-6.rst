Sign-off of both levels after close-5 (signoff-15)
==================================================

``make signoff THREADS=14`` ran at commit 78cf2f1 on the build of
signoff-14 (runs/boldo_sce-signoff-5.rst), whose closing stage had since run
its fix step and its shift session again (close-5,
runs/boldo_sce-close-5.rst). Everything before the closing stage is the
database of signoff-14, the same by checksum; the finishing stage wrote
final.odb cfc7b18f.

The tile gave SIGNOFF PASS (28 checks). The top gave SIGNOFF FAIL with 28
checks passing. slack failed only on its pending row, which had nothing
left under it and is now removed; clocks and electrical are open.

.. list-table::
   :header-rows: 1

   * - Check
     - signoff-14 (close-4)
     - signoff-15 (close-5)
   * - slack, setup (worst at SS)
     - -0.9 ps, 3 endpoints
     - pass, +4.3 ps (TT +130.4, FF +195.1)
   * - slack, hold (worst at FF, both modes)
     - pass, +3.7 ps
     - pass, +2.0 ps (SS +4.8, TT +6.9)
   * - clocks, port skew
     - 92.0 ps at SS, 13 of 869 over
     - 93.0 ps at SS, 12 of 869 over (94.9 TT, 97.3 FF), worst
       ``scan_head_q[10]``
   * - clocks, clock pin slew at TT
     - 37 pins, 159.6 ps worst
     - 1 pin, 87.3 ps (``scan_head_q[10]/CLK``)
   * - electrical
     - 8 data pins, 620.2 ps worst
     - 1 pin, ``wire13378_split/A`` at 326.6 ps at SS
   * - ir
     - pass, VSS 1.88%
     - pass, VSS 1.88%, VDD 1.35%
   * - record
     - fail (new slack figures)
     - pass
   * - cell area
     - 8,676.5 um2
     - 8,681.2 um2
   * - power at TT on the workload
     - 187.7 mW
     - 187.7 mW

What is left is one place: the scan head registers beside the east scan
pins. Sign-off's clock arrivals at SS put nine of them at 554 to 566 ps
against the port registers' mean of 473.3 ps, with ``scan_head_q[14]``
(522.3 ps) and ``u_load/beat_q[49]`` (524.7 ps) also over the 47.2 ps
bound. The leaves within 30 um of them arrive more than 35 ps after the
mean as well, so the fix step found no leaf to move them to, and the leaf
splits on their branch gave the slew miss at the copy's input
(``wire13378_split/A``, 326.6 ps) and at ``scan_head_q[10]/CLK``. Ways on:
a leaf buffer of their own at the east edge fed from a branch that arrives
early, or the scan head registers placed nearer the tree (their scan-in
paths from the east pins then grow); neither was tried.

Our own scripts on the final netlists
-------------------------------------

Four-state reset (73 s), latency (8 cycles in all eight tiles), scan shift
(2 chains of the tile, 17 of the top), fanout (2,290 flops, at most 24
loads) and SLVT share (tile 24.9%, top 10.0%) pass. Flat timing fails at
one place: hold -1.6 ps at FF, in both modes, at 2 endpoints into
``u_spine/wing_data[10]``, the OR of the tiles' ``out_data``. The top's own
sign-off run, on the tile's Liberty view, reads that path as met. Setup
passes flat (4.2 ps at SS), and so do the other paths into and out of the
tiles (hold 2.6 ps at FF).
