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

The ECO then ran through (build/boldo_sce/reports/eco.rpt)::

    shift session        33 cells added, 0 resized, 61 nets changed, not routed
    shift, routed   scan_en 477 buffers, worst slew 265.2 ps, 0 pins over 320 ps, fanout at most 24
    func session         384 cells added, 33 resized, 827 nets changed
    clock buffers        23 upsized
    func, routed    slow setup  -12.7 ps  hold    0.2 ps  fast setup  198.6 ps  hold   -8.8 ps  tns -39.9 ps
    func, extracted  slow setup    7.2 ps  hold   -7.9 ps  fast setup  197.2 ps  hold   -9.0 ps  tns 0.0 ps
    detailed routing     34.8 min on 8 threads

Sign-off of this result is run boldo_sce-signoff-3.

Touch-up
--------

The touch-up stage repaired hold (10 ps margin) and slew on the ECO's
extracted parasitics and routed every data net again, the 1,306 clock nets
keeping their wires (commit 7a986c7)::

    repair               687 cells added, 0 moved or resized
    eco, extracted  slow setup   -5.5 ps  hold   -7.9 ps  fast setup  173.2 ps  hold   -9.0 ps  tns -87.5 ps
    touchup, extracted  slow setup   -7.4 ps  hold    8.3 ps  fast setup  172.9 ps  hold  -19.0 ps  tns -169.4 ps
    detailed routing     40.3 min on 8 threads, 0 violations

The slow corner's hold misses are gone, but a scan path into the loader's
parameter registers came out at -19.0 ps at the fast corner. Its three new
hold buffers were timed on the old net's extracted wire, which still reached
the path's far end, while their own nets had no parasitics, so the repair
saw more delay than routing gave. Its first version, which routed only the
changed nets and those of cells within 2 um, stopped on a scan enable pin
without an access point (DRT-1231) after 11 minutes.

The 8 crossbar pins over 320 ps of slew stayed (341.3 ps worst), as
repair_design with a 5% margin left them. The setup figures in these stage
reports include port paths that sign-off measured +7.2 ps on the ECO's
result.
