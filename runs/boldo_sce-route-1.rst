Top global route: the spine bands and the center column overflow at 52%
=======================================================================

The first clock tree of ``boldo_sce`` at 52% utilization (die 648.0 x
129.6 um, tree and repair from commit d287511) ended at -69.0 ps setup and
+11.0 ps hold at the slow corner. The cell area grew from 7,750 um2 with scan
flops to 9,051 um2, of which 4,961 hold buffers (mostly for the shift mode's
scan paths) and 433 register copies from cloning.

Global routing with a layer adjustment of 0.25 on M2 to M7 did not converge.
The stage run in the flow was stopped at its 17th extra iteration. A separate
session on the same database, stopped after five rounds, gave::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              758402        336483           44.37%             4 /  1 / 5233
    M4              742861        329830           44.40%             6 /  1 / 6512
    M6              589347        307457           52.17%             5 /  1 / 3757
    M7              598575         50796            8.49%             0 /  4 / 210
    Total          4460481       1602622           35.93%            17 / 16 / 20054

.. image:: boldo_sce-route-1-congestion.png

The congestion map is red along both spine bands and in the center column
between the memories. The tiles block M1 to M6, so over a tile only M7
(vertical) is free, and every horizontal wire of the top must stay in the
19.4 um band or the center. Most of the reported overflow sat in global
cells with no horizontal capacity at all, over the west tiles, on nets of
``u_load``, ``u_regs`` and ``u_issue``: wires pushed out of the full band.
Counting the placed cells by region showed why the band was full. Besides
the spine (713 um2 in the west band) the west band held 495 um2 of the
loader, 392 um2 of the issue unit and 190 um2 of hold buffers, because the
center column could not hold its own logic.

With the adjustment at 0.10 the same session ended at 1,038 overflows, so
the demand was about a fifth over the derated capacity. We did not keep that
setting: the derating leaves the detailed router its room for pin access.
Instead the floorplan now sizes the core for 40% (commit 1d2e828), which
makes the bands 26.5 um high (964 M4 and M6 tracks, 39% used by the band's
wires) and the center column 199.3 um wide. The die is 683.1 x 136.6 um.

.. list-table::
   :header-rows: 1

   * - run
     - die
     - band
     - overflow after five rounds
   * - 52%, adjustment 0.25
     - 648.0 x 129.6 um
     - 19.4 um
     - 20,054
   * - 52%, adjustment 0.10 (trial only)
     - 648.0 x 129.6 um
     - 19.4 um
     - 1,038

Not done in this run: detailed routing, extraction and any timing after the
tree.
