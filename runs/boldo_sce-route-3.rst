Top global route with the control logic in the center: one pin channel left
============================================================================

With the placement density taken from the center column (commit ebc0781),
the control logic stayed in the center and the bands held little besides
the spine. The clock tree stage ended at +0.6 ps setup and +10.1 ps hold at
the slow corner, with no negative slack. Five global-routing rounds at a
layer adjustment of 0.25 gave::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1013943        338273           33.36%             3 /  1 / 51
    M4              992577        324716           32.71%             3 /  1 / 302
    M6              752257        275584           36.63%             5 /  0 / 806
    Total          5834120       1507838           25.85%            11 / 12 / 1548

.. image:: boldo_sce-route-3-congestion.png

The wings were clean (74 overflows). 1,300 of the rest lay between x = 320
and 360 um and y = 80 and 140 um, the pin channel that the two neighbour-map
buffers share on the north edge. Their read data (``map_read_data``, 256 bits
from each buffer) and the buffers' own nets took most of it. The channel is
8.6 um wide, and its vertical tracks on M3, M5 and M7 (about 555, or 416 after
the adjustment) cannot take every bit out at once.

The flow's route stage was still removing overflow after 19 extra rounds and
was stopped. The stage now runs with an adjustment of 0.15 on M2 to M7. The
lasting fix is a wider channel between the map buffers in the floorplan, which
the center column's 199 um now leaves room for. It was not made in this pass,
because it means placing the top again.
