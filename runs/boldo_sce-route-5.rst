Top rebuilt from synthesis for the sign-off misses
==================================================

The whole run of the routed top (run boldo_sce-signoff-2) left equivalence,
IR drop, the scan trees' slew and a few picoseconds of setup and shift hold
open. Each needed a change ahead of routing, so the top was built again from
synthesis (flow at commit bbfd4a6, tile views of the signed-off tile):

* the RTL registers each tile chain's input (``scan_head_q``), so the tiles'
  ``scan_in`` pins have the same driver in the RTL and the netlist;
* synthesis keeps every flop's RTL register name and recodes no state
  machine;
* the M8 and M9 straps stand at a 5.4 um pitch in place of 10.8 um, which
  doubles the bump feed points (VDD 129, VSS 92);
* the collector's buffer select is cloned (703 loads, 29 copies);
* the clock tree step repairs the scan enable and scan mode trees in the
  shift mode.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Slow setup (ps)
     - Fast hold (ps)
     - Notes
   * - placement
     - +0.6
     -
     - 40.6% utilization, 55,398 cells
   * - clock tree, shift
     -
     - -2.2
     - scan enable tree 5.43 ns worst slew before its repair, 219 ps after
   * - clock tree, func
     - +0.2
     - +6.9
     - 5,363 hold buffers, 1,234 clock buffers
   * - global route, repaired
     - +1.5
     - +3.3
     - 0 overflow
   * - detailed route, extracted
     - -12.7
     - -21.8
     - 0 violations, 37.2 minutes on 8 threads, cell area 9,582.4 um2

The extracted figures are from the route stage's own report
(build/boldo_sce/reports/route.rpt)::

    global route    slow setup -129.0 ps  hold  -43.7 ps  fast setup  194.4 ps  hold  -45.2 ps  tns -9140.7 ps
    repaired        slow setup    1.5 ps  hold   10.2 ps  fast setup  200.7 ps  hold    3.3 ps  tns 0.0 ps
    extracted       slow setup  -12.7 ps  hold    0.2 ps  fast setup  198.6 ps  hold  -21.8 ps  tns -39.9 ps

The worst fast hold there (-21.8 ps) is in the shift mode's scan paths, which
the route stage does not repair. The ECO's shift session takes it up.

ECO
---

The first ECO run on this database stopped in legalization: the functional
session upsizes clock buffers whose sinks see over 70 ps at the slow corner
(23 of them), and those buffers, which the tree leaves firm, were locked with
the unchanged cells and overlapped their neighbours (DPL-0033, 11 overlaps).
Commit 6f952fb legalizes them with the new cells, and the ECO ran again.
