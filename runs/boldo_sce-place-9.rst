Top at 52%: M6 over the tiles opened to the top (fourth attempt, not kept)
==========================================================================

The tile routes its signals on M2 to M6, but at its own global route it used
0.81% of its M6 tracks (807 of 99,621), and its abstract blocked M6 over the
whole tile. The 52% top's east-west wires then have only the spine bands
between the tile rows. This attempt wrote the tile's abstract with M1 to M5
blocked whole, as before, and M6 blocked only by the tile's own 132 M6 wire
shapes, the supply straps staying as its pins (``flow/views.tcl`` in a
trial worktree of commit b17024a). The top was then built again from
synthesis to the tree stage; the placement gave the same timing as before
(+9.6 ps at SS).

Five rounds at 0.25, in a session of its own (the same test as in
runs/boldo_sce-place-8.rst)::

    Layer      Resources (before adjustment)
    M6         Horizontal    1220030        847163   (589,347 with M6 blocked)
    M7         Vertical      1774610       1198988   (598,584)

    M2              758105        302992           39.97%             2 /  0 / 80
    M3              968828        287348           29.66%             0 /  1 /  2
    M4              743463        290087           39.02%             3 /  0 / 184
    M5              803044        158619           19.75%             1 /  1 /  6
    M6              847163        288091           34.01%             1 /  0 / 162
    M7             1198988         34582            2.88%             0 /  3 / 129
    Total          5319591       1361719           25.60%             7 /  5 / 563

against 722 with M6 blocked (groute-3). The flow's global-route stage on it
(with the resistance-aware router of runs/boldo_sce-groute-6.rst) needed 34
extra rounds and 70 minutes to reach no overflow, against 22 rounds and 33
minutes with M6 blocked (groute-11), at the same timing: -87.5 ps setup and
-13.1 ps hold at SS, against -87.0 and -12.9 ps. Its converged route used
264,532 of M6's 847,163 tracks, about what it used with M6 blocked
(253,158).

So the remaining overflow is not the through traffic between the wings but
the crowding of M2 and M4 next to the cells in the bands and the center,
which the extra M6 tracks over the tiles do not relieve. The tile's
abstract stays as it was, blocking M1 to M6 whole.
