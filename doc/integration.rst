============================
Boldo-SCE integration notes
============================

Boldo-SCE is the INT8 sparse 3D convolution engine of the die, a hard macro
in ASAP7 for a 1.06 GHz core clock (943 ps at SS, 0.63 V, 100 C). The chip
places it sixteen times, each copy in a strip between its neighbor-map
builder to the north and its network port to the south. The macro is
``boldo_sce``, which contains eight copies of the hardened tile
``boldo_tile`` and twelve SRAMs. What it computes and what is seen at its
ports and registers are given in the specification and the interface
specification. These notes cover what the chip needs to place, clock,
reset, power and test it.

The memories have typical-only Liberty views, so every timing and power
figure that rests on them is an estimate. The sign-off status of both
levels is given under Open items.


Hand-off
========

``make handoff`` collects each level from its final database into
build/handoff/boldo_sce and build/handoff/boldo_tile. The chip places only
``boldo_sce``. The tile's folder serves a hierarchical timing or LVS run that
goes inside the top.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - contents
   * - ``LEVEL.gds``
     - Final layout. The top's contains the tile's layout. The memories are
       empty cells, because the kit has no layout for them.
   * - ``LEVEL.lef``
     - Abstract with the outline, the signal pins as placed, the supply pins
       as routed, and an obstruction over the occupied area of every layer
       that the layout uses.
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - Timing models at SS 0.63 V 100 C, TT 0.70 V 25 C and FF 0.77 V 0 C,
       each written in a session of its own corner, with the clock tree path
       of each clock pin.
   * - ``LEVEL.v``
     - Final netlist without the physical-only cells and supplies, for
       simulation and timing.
   * - ``LEVEL.physical.v``
     - Final netlist with taps, fill and decaps and every supply connection,
       for LVS.
   * - ``LEVEL.spef``
     - Extracted parasitics. The kit's extraction rules hold one model, so
       this one file serves the slow, typical and fast corners.
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - Constraints of the functional and the scan shift mode.
   * - ``manifest.txt``
     - The level, the commit it was collected at, whether the checkout had
       changes, and the SHA-256 of every file above.

The SDC files are the block's own constraints for timing its netlist with
its SPEF. They take the port budgets from the mean clock arrival at the
block's registers, which they measure with the installed sign-off
command's SDC helper, so a run of them needs that command. In the chip the
block is timed through its Liberty views.

``make handoff-readback`` reads each level's hand-off back. For each corner
in a session of its own, openroad loads the LEF and the Liberty and sta the
Liberty, and each links a wrapper that brings every pin of the block out to
a port of the same name. The run fails if a file is missing, if the LEF and
the Liberty name different pins or directions, if an input has no timing
check or an output no arc, if a clock of the SDC has no clock tree path, or
if any pin of the wrapper is left unconstrained. Its reports in
build/readback/LEVEL give the outline, the pins by edge, the layers of the
pins and obstructions, the slack with no delay outside, and each clock's
insertion. ``make handoff-readback-cases`` shows it failing on four bad
copies of the tile's hand-off (a pin taken out of the LEF, the fast Liberty
missing, one output's arcs taken out, the clock taken out of the SDC), and
the collection failing on extraction rules with two models.

Each corner must be timed in a session of its own. In a session with
several corners, OpenSTA 3.1.0, alone or inside OpenROAD, applies the clock
tree path of the first Liberty read at every corner. The read-back of the
tile's views showed this at the fast corner, where a three-corner session
took the slow view's insertion.

The tile's views list ``wgt_half`` and ``wgt_param[63:54]`` without arcs,
since the four-column tile reads none of them. They also list ``VDD`` and
``VSS`` as plain inputs, without arcs or supply attributes, and the top's
views are written the same way. The read-back takes the supply pins from
the LEF.


Placing the block
=================

The outline is 648.0 x 129.6 um (83,980.8 um2, 5.00:1), within the
specification's limit of 84,000 um2, and the core is 2.16 um inside every
edge. The outline and the pin positions below are taken from the floorplan
of the current flow, commit 3812096.

The block is placed R0, its long edges north and south. The north edge
abuts the neighbor-map builder, which the 330 ps budget of the ``nbr_`` port
assumes. The south edge faces the network port. The west edge carries the
register port and the east edge the scan port. A copy mirrored about its
vertical axis (MY) has the register port on the east edge and the scan port
on the west, with its bump positions mirrored too. Every signal pin is a
shape on the outline, two tracks apart (0.096 um), and the pins of a group
follow one another in the order of their names.

.. list-table:: Pins, in um from the block's lower left corner (the floorplan of the current flow, commit 3812096)
   :header-rows: 1
   :widths: 12 36 10 10 32

   * - edge
     - ports
     - pins
     - layer
     - position
   * - north
     - ``nbr_data``, ``nbr_ready``, ``nbr_valid``
     - 258
     - M5
     - x 311.772 to 336.444
   * - south
     - ``ld_data``, ``ld_ready``, ``ld_type``, ``ld_valid``
     - 260
     - M5
     - x 269.436 to 294.300
   * - south
     - ``clk``, ``rst_n``
     - 2
     - M5
     - x 323.964 and 324.060
   * - south
     - ``res_data``, ``res_ready``, ``res_valid``
     - 258
     - M5
     - x 353.628 to 378.300
   * - west
     - ``reg_`` (``reg_clk`` at y 60.636, ``reg_rst_n`` at y 63.900)
     - 77
     - M4
     - y 59.772 to 67.068
   * - east
     - ``scan_en``, ``scan_in``, ``scan_mode``, ``scan_out``
     - 36
     - M4
     - y 65.532 to 68.892

Nothing of the chip may lie inside the outline. The block's rows stop at its
core edge, so the chip's own cells may stand against the outline. The LEF
obstructs every layer that the layout uses over its occupied area, and the
top uses every routing layer, so the chip routes nothing across the block and
reaches each pin from outside on the pin's own layer.

.. list-table:: Layers
   :header-rows: 1
   :widths: 20 80

   * - layer
     - use in the block
   * - M1, M2
     - cell rails
   * - M2 to M7
     - signals, the clock on M4 to M7. The tiles route up to M6.
   * - M4, M5
     - signal pins on the outline
   * - M5 to M7
     - power straps, M7 landing on the tiles' M6 supply pins
   * - M8, M9
     - power mesh. The M9 straps are the supply pins.
   * - Pad
     - free, for the chip's bumps

The top's LEF of run close-6 obstructs M1 to M9, as the read-back reports,
together with the threshold-voltage implant layers of the cells, which
carry no routing. Its pins are on M4 and M5, and the supply pins on M9.
The tile's LEF obstructs M1 to M6.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 20 16 16 34

   * - clock
     - pin
     - ``func``
     - ``shift``
     - insertion at SS and FF
   * - ``clk``
     - south, x 323.964
     - 943 ps
     - 10 ns
     - 192.6 to 620.0 ps at SS, 127.9 to 396.7 ps at FF
   * - ``reg_clk``
     - west, y 60.636
     - 4.0 ns
     - 10 ns
     - 446.5 to 459.7 ps at SS, 260.7 to 268.2 ps at FF

Each Liberty view gives a clock's insertion as the early and late clock
tree path of its pin, and the read-back prints both at each corner. The
table gives them for the views of run close-6 (commit 3f854df), read back
by ``make handoff-readback``. The mean ``clk`` arrival at the top's 869 port
registers was 475.4 ps at SS, 353.2 ps at TT and 285.5 ps at FF, as
sign-off's clocks check gave it in run signoff-16, with every port register
within 37.5 ps of it. The chip's tree should bring ``clk``
to the pin earlier, by that insertion, than to its own registers that talk to
the block, so that both sides of each port see the same edge.

The port budgets count from the mean clock arrival at the block's port
registers, not from the pin. An input budget is the time the sender may take
from that edge to the block's pin, and an output budget is the time the
receiver needs from the pin to its next edge. Every output comes straight
from a register and no ready depends on an input in the same cycle, so no
path runs through the block.

.. list-table:: Port budgets, each way
   :header-rows: 1
   :widths: 34 16 16 34

   * - ports
     - clock
     - ``func``
     - ``shift``
   * - ``nbr_``
     - ``clk``
     - 330 ps
     - 3.0 ns
   * - ``ld_``, ``res_``
     - ``clk``
     - 425 ps
     - 3.0 ns
   * - ``reg_``
     - ``reg_clk``
     - 2.0 ns
     - 3.0 ns
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - ``clk``
     - 425 ps
     - 3.0 ns
   * - ``scan_in[16]``, ``scan_out[16]``
     - ``reg_clk``
     - 425 ps
     - 3.0 ns
   * - ``scan_en``, ``scan_mode``
     - both
     - held at 0
     - 3.0 ns, ``scan_mode`` at 1
   * - ``rst_n``, ``reg_rst_n``
     - own clock
     - asynchronous
     - 3.0 ns

The constraints take a BUFx4_ASAP7_75t_R driving every input, 5 fF on
``nbr_ready`` and 10 fF on every other output, with 30 ps of setup and 8 ps
of hold uncertainty and 5% on-chip variation. The chip should not load an
output more than that.

``reg_clk`` is asynchronous to ``clk`` and needs no phase relation to it.
Every crossing inside goes through the register port's synchronizers. In
``shift`` both clocks run at 10 ns and the constraints time them as one
clock, so the tester or the chip's test clock must drive them in phase, from
one source.


Resets
======

Each clock domain has its own active-low reset, and either can be used
alone. Each pin enters a synchronizer of its own domain, so the chip may
drive it from any source and change it at any time. The port flags fall at
the third clock edge after the pin falls and the rest of the domain resets
at the fourth. After the pin rises, the domain leaves reset at the fifth
edge, or one later when the synchronizer resolves late (specification,
section Reset). A reset must stay low for at least eight cycles of its own
clock, with that clock running. The two may be released in either order.

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - reset
     - clock
     - what it resets
   * - ``rst_n``
     - ``clk``
     - The core and the tiles. Maps, loads, parameters and results in
       flight are lost, ``nbr_ready`` and ``ld_ready`` go low and
       ``res_valid`` drops, even in the middle of a beat that was not taken.
   * - ``reg_rst_n``
     - ``reg_clk``
     - The register port's own side of the handshake. ``reg_ack`` drops and
       the core goes on.

No port takes a transfer while the logic behind it is in reset, since the
port flags fall one cycle ahead of their domain and rise with it.

After a core reset alone, the builder must start again with a new map, which
is pass 0, and the load sender with a pass's first weight chunk. The
receiver must discard a pass that returned fewer than 64 beats. Resetting
those senders together with the block is the simplest way. A register
request that is pending or raised during a core reset is acknowledged after
it, reading 0 and not performed, so a read of ID (0x5CE0_0100) shows that the
core is up.

After a register-port reset alone, a request that is still held high is
performed, which may repeat an access made before the reset. A repeated write
to an error counter clears what was counted in between. The outcome of every
reset case at the ports is given in the interface specification (section
Outcomes where requests meet).


Power
=====

The block has one supply, ``VDD`` and ``VSS``. Its supply pins are the M9
straps of its mesh, running north to south over the whole block, 1.6 um wide
with the ``VDD`` and ``VSS`` straps 1.1 um apart and a pair every 5.4 um. M8 carries the same straps east to west, M7 straps of
0.544 um at 10.8 um land on the tiles' M6 pins, and M5 and M6 straps run over
the top's own cells as in the tile.

Sign-off fed the mesh from the chip's bumps, modelled as sources on the M9
straps under each bump's 16 um pad, five on each strap along the pad's
length, 3.6 um apart. The chip's pads must join the M9 straps along their
length as this model does; fed at one point on each strap, the drop on
``VSS`` read 2.72% instead of 1.88% (runs/boldo_sce-ir-1.rst). Each rail's bumps stand on a 50 um grid
centred on the block, ``VSS`` 25 um from ``VDD`` in both directions. With
the 648.0 x 129.6 um outline, the ``VDD`` bumps are at x = 24 + 50i (i = 0 to 12)
and y = 14.8, 64.8 and 114.8, and the ``VSS`` bumps at x = 49 + 50i
(i = 0 to 11) and y = 39.8 and 89.8, in um from the lower left corner. The
chip's bumps must stand where these do, or the drop figures below no longer
hold.

The static IR drop limit is 3% per rail for both levels together, because
their drops add. The top has 2.2% of it, from the bumps to the tile pins and
its own cells, and the tile 0.8%, from its M6 pins to its cells. Sign-off
measures from ideal sources at the bumps, at the typical corner (0.7 V), so
the drop of the chip's grid, bumps and package ahead of them comes on top.
The chip's share of each rail is what the block's own figures leave of the
3%, taken below as the top's worst point plus the tile's worst point.

.. list-table:: Static IR drop per rail
   :header-rows: 1
   :widths: 12 20 20 20 28

   * - rail
     - top (2.2%)
     - tile (0.8%)
     - left for the chip
     - final run
   * - ``VDD``
     - 1.35%
     - 0.29%
     - 1.36%
     - to be measured on the final run
   * - ``VSS``
     - 1.88%
     - 0.33%
     - 0.79%
     - to be measured on the final run

The top's figures are from run ir-1 (sign-off's ir check alone on the final
database of run signoff-13) and the tile's from run
boldo_tile-signoff-1. The top's run counts each memory at the requirements'
3 or 6 mW on top of its Liberty power, and each tile at its own measured
power. The block drew 188.0 mW at the typical corner over the workload
(run boldo_sce-signoff-3), an estimate because of the memories. The final
figure is to be measured on the final run.


Scan
====

Full scan runs through 17 chains, ``scan_in[k]`` to ``scan_out[k]``. A test
sets ``scan_mode`` high and holds it there, which hands each domain's reset
to its pin. ``scan_en`` is high while shifting and is also the test enable
of every clock gate. Shift and capture both run at 10 ns (100 MHz) on both
clocks, driven in phase. In functional operation ``scan_en`` and
``scan_mode`` must be tied low. The ``scan_in`` pins then reach only the
chain heads, so they can be tied low too.

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - chain
     - clock
     - contents
   * - 0 to 15
     - ``clk``
     - Chain 2t + i starts with the head register ``scan_head_q[2t+i]``,
       runs through chain i of tile t (1,669 flops each in the tile's final
       netlist, run scan-shift-1) and ends in a stripe of the top's ``clk``
       registers, swept from west to east.
   * - 16
     - ``reg_clk``
     - The register port's registers.

The chain lengths are those that the scan shift check prints on the final
netlist, to be measured on the final run. The longest was 2,336 flops in the
last run on record (run boldo_sce-signoff-2). Every scan flop has only an
inverted output, which feeds the next flop, so a chain inverts once for each
flop, and the test program takes the polarity from the netlist. The
synchronizer flops are on no chain.


Register map
============

The register port is a four-phase request and acknowledge handshake on
``reg_clk``, with 8-bit word addresses and 32-bit data. Its phases, the
register map and the outcome of every access that meets another event are
given in the interface specification (sections Register port, Registers and
Outcomes where requests meet). A write returns the old value, and every
request is acknowledged, unmapped addresses included.


What the senders must do
========================

The beat formats and the pass order are in the specification. In short:

* The builder sends 64 beats a map, row 0 first, with 511 for an absent
  neighbor. It should send map n+1 while pass n computes, because a pass's
  weights are taken only once its map is sorted, about 600 cycles after the
  map's last beat.
* The load sender sends each pass as its first weight chunk, 8 parameter
  beats, 256 feature beats and then the rest of its weights. The weight
  stream holds, group by group, only the offsets that each group keeps, in
  ascending order. The sender repeats the specification's stable sort to know
  them, or reads GROUP_KEEP of the map's buffer once MAP_STATUS shows it
  valid with the expected pass number.
* Weight beats are taken at most every second cycle, and a dense pass needs
  one in every second cycle to keep issue busy. Any gap in the parameter and
  feature beats lengthens the changeover between passes.
* The result receiver may hold ``res_ready`` low as long as it likes. The
  results wait in the block and the ports upstream stall in turn.


Open items
==========

* The current design is not signed off. Its register port changed twice
  after signoff-19 (commits 54a4b96 and 14a41fe), and its top is being
  laid out again from synthesis (run signoff-23). The layout of the first
  change alone failed the top's sign-off on port skew, clock pin slew and
  the VSS drop, and flat timing across both levels missed into
  ``u_tile_0``. The tile is unchanged and gives SIGNOFF PASS. The design
  before those changes gave SIGNOFF PASS for both levels in run signoff-19
  (commit 8538b50), and the figures in these notes that name a run are of
  that design or earlier.
* The top's SDC holds every pin to 320 ps of slew, the tile inputs
  included, because the tile's timing view gives its inputs fixed setup
  and hold. A chip-level flow that times the tile from its view must do
  the same.
* The hand-off was last built from the views of run close-6 (the databases
  of signoff-16), a design before the register port change. It must be
  built again from the current design's final databases.
* The memories' Liberty views are typical-only, and their cells are empty in
  the GDS. Chip-level DRC and LVS must take them as the kit's black boxes.
* The Liberty views carry no supply pin attributes, and list ``VDD`` and
  ``VSS`` as plain inputs.
