Closing stage on the 52% top
============================

The closing stage (``flow/boldo_sce/close.tcl``) ran on eco-5's database
at commit 4734daf, with its two rounds, each routing again only what it
changed. It now also takes hold cells off an input port's trunk where setup
misses through them (runs/boldo_sce-eco-5.rst). In round 1 that removed 51
such cells behind 35 ports: ``ld_valid`` (three cells, setup through the
port -156.1 ps before and -32.0 ps after, on the wires of the moment), 26
``ld_data`` bits and 8 scan inputs. The hold repair then put delay cells
at the load pins short of hold, 441 endpoints in round 1 and 397 in round 2.

.. list-table::
   :header-rows: 1

   * -
     - eco-5
     - round 1
     - round 2 (close-3)
   * - setup at SS, TT, FF (ps)
     - -43.3, 116.4, 189.8
     - -17.8, 97.2, 165.0
     - -38.9, 121.7, 181.6
   * - hold at SS, TT, FF (ps)
     - 6.0, -0.3, -23.5
     - -58.1, -57.0, -67.9
     - 13.9, 9.7, -7.9
   * - data nets or pins over 305 ps at SS
     - 140 nets
     - 62 nets
     - 100 pins
   * - nets routed again
     -
     - 1,175, 0 named by the router
     - 3,197 (1,030 changed), 0 named
   * - detailed routing
     -
     - 28.2 min, 14 threads, 0 violations
     - 18.2 min, 14 threads, 0 violations

The stage reads three corners, so its eco-5 figures differ from the ECO's
own report, which reads two. Round 1's hold misses came from its own clock
edits: five clock leaves split, and 48 of the 869 port registers moved up a
branch for being over 40 ps late, judged on the old clock wires. Round 2 mended them, as
on the 40% top (runs/boldo_sce-close-2.rst).

Left after round 2, on the extracted wires: setup -38.9 ps at SS from
``scan_in[6]`` into ``scan_head_q[6]``, whose pins took three delay cells
each in round 2, judged at 98.1 ps of setup before they were routed;
hold -7.9 ps at FF inside the spine (``wgt_param_stage1_q[33]`` to
``wgt_data_stage1_q[21]``), with 6 hold endpoints under the stage's 4 ps
target; 100 data pins over the stage's 305 ps slew target at SS; and 65
register clock pins over its 55 ps target at TT. The stage stops after two
rounds, so these go to the sign-off run and the pending list as they are.
Cell area 8,844.7 um2.
