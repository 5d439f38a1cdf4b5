Top global route at 40%: the west band still overflows
======================================================

The 40% outline (commit 1d2e828, die 683.1 x 136.6 um, bands 26.5 um high)
went through placement, cloning and the clock tree unchanged in method. The
tree stage ended at -171.8 ps setup and +11.4 ps hold at the slow corner,
with the same ``scan_in`` paths into the west tiles worst. A session of five
global-routing rounds on that database gave::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1013962        400124           39.46%             4 /  1 / 5047
    M4              992577        393469           39.64%             6 /  1 / 4801
    M6              752257        317678           42.23%             5 /  0 / 1512
    Total          5834139       1779574           30.50%            17 / 12 / 12812

.. image:: boldo_sce-route-2-congestion.png

This time the east wing was clean. All but 1,453 overflows lay in the west
wing, between x = 140 and 200 um, over the inner west tiles and in the band
beside them. The nets there were mostly the sorter's, the issue unit's, the
register file's and ``map_keep``. Counting the placed cells by region:

.. list-table::
   :header-rows: 1

   * - module
     - west wing
     - center
     - east wing
   * - sorter
     - 440 um2
     - 981 um2
     - 690 um2
   * - issue
     - 179 um2
     - 933 um2
     - 203 um2
   * - register file
     - 131 um2
     - 0 um2
     - 0 um2

The placement script gives one target density to the whole core, the cells'
share of it plus ten points (35%). The center column could not hold its
control logic at that density, so the placer spread it along the bands, and
its wires then had to run back to the center through bands that carry the
spine. The register file sat by the ``reg_`` pins at the west end, and all its
outputs crossed the west band.

The top now has a placement script of its own (``flow/boldo_sce/place.tcl``).
It fences the sorter, issue unit, loader, collector, crossbar, neighbour-map
input and register file into the center column as one region, and sets the
target density from their share of the column's free area (33%, so 43%).
The spine and the buffers that repair adds stay free.

Not done: the flow's own route stage on this database was left running its
extra rounds as a fallback and is recorded with its result in the runs table.
