==============================
Boldo-SCE integration notes
==============================

Boldo-SCE is a hard macro for one of the sixteen engine strips of the die. Its
north edge faces the neighbor-map builder and its south edge the network port.
Its outline is 683.1 x 136.62 um (5:1), derived from the synthesized areas
at 40% top utilization, the figure that the first global routes led to
(runs/boldo_sce-route-1.rst). Inside it are eight copies of the hardened tile and twelve SRAMs,
whose timing rests on typical-only Liberty views, so every figure that depends
on them is an estimate.


Hand-off views
==============

The Makefile builds these views for both levels, ``boldo_tile`` and
``boldo_sce``, from the routed databases.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - view
     - contents
   * - GDS
     - final layout of each level, the top with the tile's layout merged in
   * - LEF
     - abstract with pins and obstructions, for placement in the strip
   * - Liberty
     - timing models at the slow, typical and fast corners, each written in a
       session with one corner
   * - netlist
     - final Verilog netlist after scan stitching and ECOs
   * - SPEF
     - extracted parasitics for each corner
   * - SDC
     - constraints for the ``func`` and ``shift`` modes


Placement, clocks and power
===========================

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - edge
     - ports
     - timing outside the block, each way
   * - north
     - ``nbr_``
     - 330 ps on ``clk``
   * - south
     - ``clk``, ``rst_n``, ``ld_``, ``res_``
     - 425 ps on ``clk``
   * - west
     - ``reg_clk``, ``reg_rst_n``, ``reg_``
     - 2.0 ns on ``reg_clk``
   * - east
     - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - 3.0 ns in ``shift``

Budgets count from the mean clock arrival at the block's port registers. Every
output comes straight from a register and no ready depends on an input in the
same cycle, so there is no path through the block. The constraints take a BUFx4
driver on each input, 5 fF on the north outputs and 10 fF on the others.

``clk`` (943 ps) and ``reg_clk`` (4.0 ns) need no phase relation. In ``shift``
both run at 10 ns. Signals use layers up to M7. M8 and M9 carry the block's
power mesh, which is fed from the bumps above it, each rail on a 50 um pitch and
the two rails 25 um apart. The block takes 2.2% of the 3% static drop per rail
inside itself and its tiles take 0.8%, so the chip's supply must hold the rest.


What a sender must do
=====================

The beat formats and the pass order are in the specification. In short:

* The neighbor-map builder sends 64 beats a map, row 0 first, with 511 for an
  absent neighbor.
* The load sender sends each pass as its first weight chunk, 8 parameter beats,
  256 feature beats and then the rest of its weights. The weight stream holds,
  group by group, only the offsets that each group keeps, in ascending order.
* To know what each group keeps, the sender either repeats the stable sort of
  the specification or reads GROUP_KEEP m g for the map's buffer m once
  MAP_STATUS m is valid with the expected pass number. Map n after the core
  reset is in buffer n mod 2 with pass number n mod 256. The registers stay
  valid until the pass has issued its last step, which cannot happen before
  its weights are sent.
* Weight beats are taken at most every second cycle, and a dense pass needs
  one in every second cycle to keep issue busy. Parameter and feature beats
  are taken one a cycle, and any gap in them lengthens the changeover between
  passes.
* A pass's weights are taken only once its map is sorted, which takes about
  600 cycles after the map's last beat, so the builder should send map n+1
  while pass n computes.
* The result receiver may hold ``res_ready`` low for as long as it likes.
  Results wait in the block and the upstream ports stall in turn.


Resets
======

Each reset input must stay low for at least 8 cycles of its own clock, with the
clock running, because the block's registers reset synchronously. The two
resets may be released in either order. ``scan_mode`` must be low in functional
operation.

A core reset (``rst_n``) loses every map, load and result in flight, and
``res_valid`` may drop before its beat is taken. The builder and the load
sender must start again with a new map (pass number 0) and a pass's first
weight chunk, and the receiver must discard a pass that returned fewer than 64
beats. Resetting those senders together with the block is the simplest way.

A register-port reset (``reg_rst_n``) leaves the core running. A request held
high across it is performed again, and a repeated write to an error counter
clears counts made in between.


Register port
=============

The requester raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
``reg_wdata`` stable, waits for ``reg_ack``, takes ``reg_rdata``, drops
``reg_req`` and waits for ``reg_ack`` to fall before the next request. A write
returns the old value. A request made while the core is in reset is
acknowledged once the core reset ends, without being performed and reading 0,
so a read of ID (0x5CE0_0100) confirms that the core is up. The register map is
in the interface specification.


Scan
====

Test mode holds ``scan_mode`` high, which hands the resets to the ``rst_n`` and
``reg_rst_n`` pins. ``scan_en`` is high during shift and is the test enable of
every clock gate. There are 17 chains, ``scan_in[k]`` to ``scan_out[k]``.
Chains 0 to 15 are on ``clk``, each through one tile chain and a share of the
top's registers, and chain 16 is on ``reg_clk``. Shift and capture run at
10 ns on both clocks. Synchronizer flops are on no chain. The chain lengths
come from the scan insertion of the final netlist. In functional operation
``scan_en`` and ``scan_mode`` must be tied low.
