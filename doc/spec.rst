=========================
Boldo-SCE specification
=========================

Boldo-SCE computes one layer of a submanifold sparse 3D convolution on a point
cloud, as a mask-sorted implicit GEMM in INT8. It is built in ASAP7 for a
1.06 GHz core clock (943 ps at SS, 0.63 V, 100 C) as two levels: one hardened
tile, ``boldo_tile``, placed eight times (``u_tile_0`` to ``u_tile_7``), and the
top, ``boldo_sce``, which holds the twelve SRAMs, the control and the tiles.
Sixteen engines sit on the die, each in a strip between its neighbor-map
builder (north) and its network port (south).

Figures in this document that rest on the fakeram Liberty views, which are
typical-only, are estimates. So are all cell counts and areas until the first
synthesis replaces them.


The pass
========

A pass is the unit of work. It takes the features of 256 input points, the
neighbor map of 64 output points, the weights of 27 kernel offsets and one set
of requantization parameters, and returns the 64 output points.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - item
     - size
     - derivation
   * - input features
     - 8,192 bytes, 256 beats
     - 256 points x 32 INT8 channels, 8 points x 4 channels a beat
   * - neighbor map
     - 64 beats
     - one output point a beat, 27 indices of 9 bits (243 bits)
   * - weights
     - 27,648 bytes
     - 27 offsets x 32 inputs x 32 outputs, 32 beats an offset
   * - parameters
     - 8 beats
     - 32 channels x 64 bits (bias, scale, shift)
   * - results
     - 64 beats
     - 64 points x 32 INT8 channels, one point a beat
   * - MACs
     - 1,769,472 dense
     - 64 points x 27 offsets x 32 x 32

The weight stream carries each kept offset once for every group of eight output
points that keeps it (see below), so a dense pass sends 8 x 27 x 32 = 6,912
weight beats.

Kernel offset o is numbered from its displacement (dx, dy, dz), each -1, 0 or
+1, as o = 9(dz+1) + 3(dy+1) + (dx+1). Offsets run from 0 to 26 and the centre
is 13.


Structure
=========

The 64 output points of a pass are handled eight at a time. Each group of eight
is spread over the eight tiles, one point a tile, and every tile sees the same
weight word in the same step. A group therefore skips only the offsets that
none of its eight points uses, and the points are sorted by their neighbor masks
first so that points with similar masks share a group.

.. list-table::
   :header-rows: 1
   :widths: 10 22 68

   * - level
     - module
     - job
   * - top
     - ``boldo_nbr_in``
     - north intake, mask builder, index checks
   * - top
     - ``boldo_sorter``
     - stable rank sort, permutation and group masks, one set per map buffer
   * - top
     - ``boldo_load``
     - south intake, feature and weight writes, parameter registers
   * - top
     - ``boldo_issue``
     - group, offset and step sequencing, skips, bank conflicts, weight reads
   * - top
     - ``boldo_crossbar``
     - bank output registers, 8x8 32-bit crossbar, output registers
   * - top
     - ``boldo_spine``
     - two pipeline stages of broadcast and per-tile words, result return
   * - top
     - ``boldo_collect``
     - result collection, write-back and drain to ``res_``
   * - top
     - ``boldo_reg_port``, ``boldo_regs``
     - ``reg_clk`` request/acknowledge port, crossing into the core, registers
   * - tile
     - ``boldo_column``
     - 4 lanes of 8x8 signed multipliers, adder tree, accumulators
   * - tile
     - ``boldo_requant``
     - shared requantization unit
   * - both
     - wrappers
     - ``boldo_feature_bank`` (fakeram7_256x32), ``boldo_weight_buffer``
       (fakeram_256x128), ``boldo_neighbor_map`` (fakeram7_64x256),
       ``boldo_clock_gate`` (ICGx1), ``boldo_sync``, ``boldo_reset_sync``

The memories are all in the top: eight feature banks of 256x32, two weight
buffers of 256x128 and two neighbor-map buffers of 64x256. The kit's simulation
models OR each write into the old word and the 64x256 one is an empty stub, so
every simulation of ours and the sign-off use a plain behavioural model of each
memory. A memory's read data is captured in the cycle after the read.

Tiles 0 to 3 form the west wing and tiles 4 to 7 the east wing. Tile i of a
group is ``u_tile_i``.

In normal operation the north intake fills one neighbor-map buffer and sorts it
while the previous pass computes out of the other. The south port loads the
pass's weights, parameters and features. The issue unit then walks the groups,
their kept offsets and the steps of each offset. Each tile accumulates its
point's 32 output channels, requantizes them and hands them to the collector,
which writes them back into the map buffer at the point's original row. Once all
64 rows hold results, the buffer drains to ``res_`` in row order and is free for
the next map.


Data formats
============

Every data port is 256 bits wide and moves one beat per transfer. Bit positions
below are exact.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - beat
     - layout
   * - neighbor (``nbr_data``)
     - Index of offset o in bits 9o+8:9o, o = 0 to 26. Bits 255:243 are
       ignored. Index 511 marks an absent neighbor, and 256 to 510 are treated
       as absent and counted. Beat r of a map is output point (row) r, 64 beats
       a map.
   * - feature (``ld_type`` 0)
     - Beat q (0 to 255) carries word w = q mod 8 of points 8(q div 8) + i,
       i = 0 to 7. Point 8(q div 8) + i is in bits 32i+31:32i, and its channel
       4w+l in bits 32i+8l+7:32i+8l. The beat writes address q of all eight
       banks, so point p lives in bank p mod 8 at address 8(p div 8) + w.
   * - weight (``ld_type`` 1)
     - Beat j (0 to 31) of an offset carries word 2j in bits 127:0 and word
       2j+1 in bits 255:128. Word n = 8cb + b of an offset holds, in byte 4c+l
       (bits 8(4c+l)+7:8(4c+l)), the weight from input channel 4b+l to output
       channel 4cb+c. Here cb is the output channel block, b the input word,
       c the column and l the lane.
   * - parameter (``ld_type`` 2)
     - Beat k (0 to 7) carries channel 4k+i in bits 64i+63:64i, with the bias
       (signed 32 bits) in 64i+31:64i, the scale (unsigned 16 bits) in
       64i+47:64i+32 and the shift (0 to 63) in 64i+53:64i+48. Bits
       64i+63:64i+54 are ignored.
   * - result (``res_data``)
     - One output point, channel n (signed INT8) in bits 8n+7:8n. A pass
       returns 64 beats in row order.

``ld_type`` 3 is reserved. The register port uses 8-bit word addresses and
32-bit data. The tile ports are listed in the interface specification.


Masks and the sort
==================

The north intake builds one 27-bit mask per output point, in which bit o is set
when the index of offset o is present, that is below 256. The sorter then orders the 64
points by their masks, ascending, taking the mask as an unsigned number. The
sort is stable, so points with equal masks keep their row order. Sorted position
k = 8g + i puts the point in group g on tile i. A sender that wants to know what
each group keeps can repeat this sort exactly, or read the group masks from the
register port.

The sorter ranks the 64 masks with eight comparators over a rotating mask array
while the previous pass computes. Each of eight batches loads eight candidates,
rotates the array once around (64 compare cycles) and places its eight rows in
the buffer's order table, 74 cycles a batch. With 11 cycles for the group masks
a sort takes 603 cycles.

The intake and the sorter share the one mask array, so the intake takes no beat
of the next map from a map's 64th beat until its sort ends. The interface
specification gives the timing at the port. A map's beats and sort take about
670 cycles, less than the shortest pass with its changeover (8 x 64 + 271 = 783
cycles), so the shared array does not limit throughput.

Example. Take a map whose first 16 rows have the masks below and whose rows 16
to 63 all have every neighbor present (mask 0x7FFFFFF).

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - rows
     - mask
     - offsets present
   * - 3, 11
     - 0x0000000
     - none
   * - 0, 2, 5, 9, 14
     - 0x0002000
     - 13
   * - 12
     - 0x0002010
     - 4, 13
   * - 8
     - 0x0003000
     - 12, 13
   * - 4, 10, 15
     - 0x0006000
     - 13, 14
   * - 6, 13
     - 0x0402000
     - 13, 22
   * - 1, 7, 16 to 63
     - 0x7FFFFFF
     - all

The sorted order starts 3, 11, 0, 2, 5, 9, 14, 12 (group 0) and continues 8, 4,
10, 15, 6, 13, 1, 7 (group 1). Groups 2 to 7 hold rows 16 to 63 in order. Group
0 keeps offsets 4 and 13 (mask 0x0002010), and every other group keeps all 27.
Had the rows been taken in their original order, rows 0 to 7 (which include
row 1) would keep all 27 offsets and rows 8 to 15 would keep five, 32 offsets
against 29 after the sort.


Groups, skips and the weight stream
===================================

A group keeps the OR of its eight masks. A group whose OR is zero keeps the
centre offset alone, so that its accumulators clear and it returns the
requantized bias. Every group therefore keeps at least one offset, and a pass
keeps at least eight.

The issue unit takes the groups in order 0 to 7, and within a group its kept
offsets in ascending order. The weight stream of a pass follows the same order:
the kept offsets of group 0, then those of group 1, and so on, 32 beats each.
An offset kept by several groups is sent once for each of them. A skipped offset
costs nothing on ``ld_``.

The stream is cut into chunks of four kept offsets in stream order, the last
chunk of a pass possibly shorter. Chunks alternate between the two weight
buffers and continue across passes, so chunk k after the core reset goes into
buffer k mod 2. Within a buffer the word address is 64 x (the offset's place in
the chunk) + n. A pass has at least two chunks, so its first chunk always goes
into the buffer that is idle during the previous pass's last chunk.

In the example above the pass keeps 2 + 7 x 27 = 191 offsets, which is 6,112
weight beats in 48 chunks (47 of four offsets and one of three). The first chunk
holds group 0's offsets 4 and 13 and group 1's offsets 0 and 1, and word n of
group 1's offset 0 sits at address 128 + n.

A weight beat is written as two 128-bit words, so weight beats are taken at most
every second cycle. Loading one offset (32 beats) then takes 64 cycles, the same
as issuing it. A buffer is free for its next chunk from the edge that takes the
last weight read of the chunk before it in that buffer. The loader may take the
new chunk's first beat earlier and holds it, with ``ld_ready`` low, until the
buffer is free, then writes its first word in the next cycle. Issue starts the
first step of a chunk only once the chunk's last beat is held in the loader,
because nothing can delay that beat's two writes, and the chunk's first weight
read comes after its last write. A buffer is therefore never read and written in
the same cycle. With a sender that keeps the weight beats coming, a four-offset
chunk is complete just in time for its first step to follow the last step of the
chunk before it, so the handover costs no cycle.

The loader turns to a pass's weights only after the previous pass's last weight
beat, and takes them once the pass's map is sorted.


Steps and bank conflicts
========================

For each kept offset o of group g the issue unit runs 64 steps, channel block cb
from 0 to 7 and within it input word b from 0 to 7. A step is 16 MACs a tile
(four columns of four lanes). In a step, tile i reads word b of its neighbor
p = idx[8g+i][o] from bank p mod 8 at address 8(p div 8) + b. A tile whose
neighbor is absent gets a zero word in the step's first cycle with no bank read.

A step lasts as many cycles as the busiest bank has readers, at least one.
Tiles that read the same point count as separate readers. Readers of one bank
are served in increasing tile order, and every tile with a different bank is
served in the first cycle. The weight word and the step
controls are held for all cycles of the step, and each tile's read and
accumulator update happen in the cycle that serves it. The bank pattern depends
only on the neighbors, not on b, so all 64 steps of an offset have the same
length. Nothing stalls after issue.

The issue unit reads the group's eight neighbor rows from the map buffer for
each kept offset, one offset ahead of its steps, and works out from them which
cycle of the step serves each tile. The collector writes results into the same
buffer. When a row read and a result write meet in one cycle, the write goes
first and the read is presented again in the next cycle. The eight reads take
about 15 cycles, well inside an offset's 64 steps, so issue does not wait for
them.

Example. Group g at offset o has neighbors 17, 9, 40, 3, absent, 25, 66 and 12
on tiles 0 to 7. Their banks are 1, 1, 0, 3, none, 1, 2 and 4. Bank 1 has three
readers, so each step takes three cycles. For b = 5:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - cycle of step
     - reads
   * - 0
     - tile 0 bank 1 address 21, tile 2 bank 0 address 45, tile 3 bank 3
       address 5, tile 6 bank 2 address 69, tile 7 bank 4 address 13, tile 4
       zero word
   * - 1
     - tile 1 bank 1 address 13
   * - 2
     - tile 5 bank 1 address 29

The offset takes 3 x 64 = 192 cycles instead of 64. If all eight neighbors were
on one bank (for example points 0, 8, 16, ..., 56, all in bank 0), tile i would
be served in cycle i of every step, each step would take eight cycles and the
offset 512 cycles, 448 more than without the conflict.


Throughput
==========

Each tile has four columns of four lanes, so the eight tiles perform 128 MACs a
cycle. One offset of one group is 8 blocks x 8 input words = 64 steps. Without
bank conflicts a dense output tile is therefore

  8 groups x 27 offsets x 64 steps = 13,824 issue cycles,

and 1,769,472 MACs / 13,824 cycles = 128 MACs a cycle confirms it. Every offset
that a group skips removes 64 cycles, and every conflict adds the cycles given
by the step rule above. In the sort example the pass issues in 64 x 191 = 12,224
cycles, 25 x 64 = 1,600 fewer than a dense one.

``dense_tile_cycles`` counts from the first cycle of an output tile's first
issued step to the last cycle of its last, inclusive. The register PASS_CYCLES
holds it for the last completed pass, and the workload run prints it.

Between passes comes the changeover. The feature banks and the parameter
registers hold one pass, so the next pass's 8 parameter beats and 256 feature
beats are held off until the previous pass is done with them. Issue stays busy
for four cycles after the last cycle of a pass's last step. Counting that last
cycle as cycle 0, ``ld_ready`` can be high for the first parameter beat in cycle
6. By then the last step has read its parameter slice (in cycle 2 of its feature
path) and its feature banks. With one beat a cycle the 264 beats are taken in
cycles 6 to 269, the last feature beat is written in cycle 270, the new pass
starts in cycle 271 and its first step issues in cycle 272. The changeover is
therefore 271 cycles without a step, provided that the next pass's first weight
chunk is already in the idle buffer. The bench run test=workload on the RTL
(commit c8b45ea), with a dense output tile and a sender without gaps, prints
``changeover_cycles 271`` and ``pass_period_cycles 14095``, which is
13,824 + 271.

The next pass's first chunk goes into the buffer that the previous pass's
next-to-last chunk frees, and four offsets take 256 cycles to load. When the
previous pass's last chunk issues in fewer than 256 cycles (for example, fewer
than four offsets without conflicts), the first chunk is not complete in time,
and the changeover grows by about the difference. The south port is busy in
nearly all cycles of a dense pass, because 6,912 weight beats at one every
second cycle fill 13,824 cycles. Any gap in the sender's weight beats therefore
shows up as issue bubbles.

With ``COLUMNS`` = 2 each tile has two columns, a block takes 16 steps (each
weight word twice, once per half), an offset 128 steps and a dense output tile
27,648 cycles. A skipped offset then saves 128 cycles. This would leave the
throughput target open, so 2 is used only if the first synthesis shows that four
columns cannot be built. Three columns cannot split 32 channels equally and are
not used.


Feature path and latency
========================

The feature path from the bank read to the accumulator update is eight cycles,
against the specification's limit of eleven. Every tile has the same stages,
including both spine stages for the tiles near the centre, so the count is equal
in every tile. The weight word is read one cycle behind the bank reads and is
registered at the centre in cycle 2, together with the parameter slice and the
step controls, and held there for all cycles of the step. It then takes the two
spine stages and meets the feature word in the tile's registers in cycle 5. The
crossbar output register holds zero while idle and for an absent neighbor, and
its valid bit is set for a zero word as for a read word.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - cycle
     - level
     - stage
   * - 0
     - top
     - bank read (address and enable captured by the SRAM)
   * - 1
     - top
     - bank output register
   * - 2
     - top
     - crossbar output register, one per tile
   * - 3
     - top
     - spine stage 1, one copy per wing at the centre end of its band
   * - 4
     - top
     - spine stage 2, one copy per tile, beside it
   * - 5
     - tile
     - activation register (one copy per column) and weight register
   * - 6
     - tile
     - product register
   * - 7
     - tile
     - column sum register
   * - 8
     - tile
     - accumulator update

The three spare cycles are kept for timing fixes. A stage added anywhere is
added in every tile's path and in the reference model, and the gate-level
simulation must show the model's count.


Tile arithmetic
===============

Column c of a tile, at step (cb, b), adds the sum over lanes l of act[l] x
wgt[4c+l] (signed 8 x 8 products) into accumulator cb, an INT32 that wraps. The
update replaces the accumulator instead of adding to it when the step belongs to
the group's first kept offset and b = 0. The accumulate is one cycle through one
plain 32-bit adder per column. Its other operand is the accumulator picked by a
one-hot read select, registered in cycle 7 and all zero on a clearing step. Only
the picked accumulator's clock gate opens, so the others hold without a
multiplexer. The update of a block's last step (b = 7 of the group's last kept
offset) is also caught in a result register per column, and the requantizer
reads that register rather than the accumulators. With ``COLUMNS`` = 2 the top
issues each (cb, b) twice,
in the order cb, half, b, and column c in half h accumulates output channel
4cb + 2h + c into one of 16 accumulators.

Each step also carries a 64-bit parameter slice, that of output channel
4cb + (b mod 4). During the group's last kept offset a tile stores the slices
of steps with b < 4 into slice set (cb mod 2), entry b. Two sets alternate with
the block, so block cb's set stays intact while it is requantized and block
cb+1's arrives.

Once block cb's last update is in, its four accumulators pass through the
tile's one requantization unit:

1. x = acc + bias, in 33 bits signed, so the sum never wraps.
2. p = x x scale, with the scale unsigned 16 bits, giving 49 bits signed.
3. r = p when the shift s is 0, otherwise sign(p) x ((abs(p) + 2^(s-1)) >> s),
   which rounds half away from zero.
4. The result is r saturated to -128 to 127.

.. list-table::
   :header-rows: 1
   :widths: 16 14 10 8 18 18 16

   * - acc
     - bias
     - scale
     - shift
     - x, p
     - rounding
     - result
   * - 1,234
     - 100
     - 3
     - 5
     - 1,334, 4,002
     - 4,002 / 32 = 125.06
     - 125
   * - -25
     - 5
     - 2
     - 4
     - -20, -40
     - -40 / 16 = -2.5, away from zero
     - -3
   * - 2,147,483,647
     - 1,000
     - 1
     - 8
     - 2,147,484,647 (33 bits)
     - 8,388,612
     - 127 (saturated)
   * - 37
     - -12
     - 2
     - 0
     - 25, 50
     - none
     - 50

The third row shows why the sum is 33 bits. In 32 bits it would wrap to a large
negative number and saturate to -128. Result byte j of block cb is channel
4cb + j. The unit takes one channel a cycle through six stages. Counted as in
the feature path from the tile's own read in the block's last step, channel j
reaches the output register in cycle 14 + j. When block 7 is written, the tile
copies its 32 results into its 256-bit hold register and sets ``out_valid`` in
cycle 18.


Result collection
=================

The spine registers each tile's ``out_valid``, and the collector starts when all
eight of these are high, two cycles after the group's last hold copy. It then
runs 33 counts, one a cycle. At count 8t + w it selects word w of west tile t
(tiles 0 to 3), and the east wing (tiles 4 to 7) follows one count later, so
each wing's result bus carries one word a cycle. A select reaches its tile
through a collector register and the two spine stages. The tile clears
``out_valid`` when it sees ``out_select`` with ``out_word`` 7, and its words
return through its ``out_data`` register and the wing's bus register. The
collector gathers each tile's eight words into a 256-bit register per wing and
writes it into the current pass's neighbor-map buffer at the point's original
row. That row's indices are no longer needed, because each row belongs to one
group and the group has issued. The group's last row is written 39 cycles after
the collector has seen all eight ``out_valid`` bits, and the collector then
waits for the next group.

The hold register is always read before the next copy, so issue never waits for
the collector. Counted from the edge of a group's last hold copy, the last tile
to be read (tile 7) clears ``out_valid`` 38 cycles later, and the group's last
row is written 41 cycles later, when the collector is ready for the next group.
A tile copies its hold register in cycle 18 of its own read in the group's last
step. The next group has at least one kept offset, 64 steps in which the tile is
served once each, so the tile's next copy comes at least 64 cycles after its
last one. The copies of one group lie within seven cycles of each other, because
a step serves all its tiles within at most eight cycles. The earliest next copy
of any tile is therefore 57 cycles after the group's last copy, which leaves 19
cycles of slack on ``out_valid`` and 16 on the collector. A tile asserts that it
never copies while ``out_valid`` is still set.

When all eight groups of a pass are written and the previous pass has drained,
the buffer drains to ``res_`` in row order, one beat a cycle while ``res_ready``
is high. The drain reads one row ahead. If ``res_ready`` is low while a beat
waits, the row read behind it is dropped and read again, so when ``res_ready``
returns, ``res_valid`` can be low for one cycle before the next row. The buffer
is free for the next map once its last row has been read into ``res_data``, even
if that beat has not yet been taken. While ``res_ready`` is low the results wait
in the buffer. Compute goes on with the other buffer and stops only when it
needs this one for a new map.


Error cases
===========

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - handling
   * - neighbor index 256 to 510
     - Treated as absent (mask bit clear, zero word). INDEX_ERRORS counts one
       for every such index, so a beat with three of them adds three.
   * - ``ld_type`` 3
     - The beat is dropped and BEAT_ERRORS counts one.
   * - beat of the wrong type for the pass's position
     - The beat is dropped and BEAT_ERRORS counts one. The position does not
       move, so the next beat of the right type is taken as if the wrong one
       had not come.
   * - bits 255:243 of a neighbor beat, bits 64i+63:64i+54 of a parameter
     - Ignored, not counted. The parameter bits are not stored, and the tiles
       receive them as 0.

Both counters are 16 bits and saturate at 0xFFFF. A register write clears them.


Reset
=====

Each clock domain has its own active-low reset input, ``rst_n`` for the core
(``clk``) and ``reg_rst_n`` for the register port (``reg_clk``). Every register
uses a synchronous reset taken from its domain's reset pipeline, because ASAP7
has no scan flop with an asynchronous reset. Only the two synchronizer flops of
each ``boldo_reset_sync`` reset asynchronously. The flops of ``boldo_sync``,
the pipeline flops p1 to p3 below, the scan head registers (``scan_head_q``) and
the register port's held request and answer data have no reset.

The pipeline has the two synchronizer flops and then three plain flops, p1, p2
and p3. The port flags (``nbr_ready``, ``ld_ready``, ``res_valid`` and
``reg_ack``) are reset from p2 and the rest of the domain from p3. Counting the
clock edges E1, E2, ... after the reset input changes (one edge more if the
synchronizer resolves late):

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - edge
     - reset input falls
     - reset input rises
   * - E1
     - p1 low
     - first synchronizer flop high
   * - E2
     - p2 low
     - second synchronizer flop high
   * - E3
     - flags low, p3 low. A beat taken at this edge is still stored.
     - p1 high
   * - E4
     - domain registers reset, which clears that beat
     - p2 high
   * - E5
     - 
     - p3 high, last reset edge of the domain registers. The flags may rise
       at this edge.
   * - E6
     - 
     - first normal update of the domain

The flags thus fall one cycle ahead of the domain and rise in the same cycle as
the domain leaves reset. No port accepts a transfer while the logic behind it is
in reset. Every clock gate is enabled while its domain is in reset so that gated
registers take their reset. In ``scan_mode`` both pipeline outputs follow the
reset input directly. A reset input must stay low for at least eight cycles of
its own clock, and the clocks must run during reset.

A core reset alone (``rst_n``) returns the whole core to its reset state,
tiles included. Neighbor maps, loaded features, weights and parameters, results
not yet drained and the position on ``ld_`` are lost. ``nbr_ready`` and
``ld_ready`` are low and ``res_valid`` drops, even in the middle of a beat that
has not been taken. After the reset the next map is pass 0 and goes into map
buffer 0, the next chunk into weight buffer 0, and ``ld_`` expects a pass's first
chunk, with ``ld_ready`` low until map 0 is sorted. The registers return to
their reset values. A register request that is pending when the core reset
starts, or raised while it lasts, is acknowledged with ``reg_rdata`` 0 and
without being performed, unless the core answered it just before the reset
(the table below). The core decides by the cycle in which its synchronized
request arrives, so a request raised from one core cycle before ``rst_n`` rises
until E5 of the release is either answered 0 without being performed or
performed. After the reset the core performs a request only once it has seen
``reg_req`` low.

A register-port reset alone (``reg_rst_n``) drops ``reg_ack`` and returns the
port's own side of the handshake to idle. The core side completes its phase
against the reset levels. The core and its registers are not affected. A
request that is still held high when the register-port reset ends is performed,
which may repeat an access that was performed before the reset.

Every output is driven by a register of one domain, so each reset reaches only
the outputs of its own domain. The table gives what the outputs show in
``func`` (``scan_mode`` 0), with the edges counted on the domain's own clock as
in the table above.

.. list-table::
   :header-rows: 1
   :widths: 18 10 22 28 22

   * - outputs
     - clock
     - while its own reset is asserted
     - after its own reset is released
     - while the other reset is asserted
   * - ``nbr_ready``, ``ld_ready``, ``res_valid``
     - ``clk``
     - 0 from E3
     - 0 until E5, where ``nbr_ready`` rises. ``ld_ready`` stays 0 until
       map 0 is sorted, and ``res_valid`` until the first result.
     - not affected
   * - ``res_data``
     - ``clk``
     - 0 from E4
     - 0 until the first result beat
     - not affected
   * - ``reg_ack``
     - ``reg_clk``
     - 0 from E3
     - 0 until a request is performed
     - The handshake goes on. A request that waits for its answer is
       acknowledged after the core reset ends. One that the core answered
       before E4 is acknowledged within two ``reg_clk`` cycles of E4 if that
       answer was sampled before E4, and otherwise after the reset ends.
   * - ``reg_rdata``
     - ``reg_clk``
     - 0 from E4
     - 0 until the first acknowledge
     - Holds until that acknowledge, which loads 0, or the value read if
       the answer was sampled before E4, always as a whole word.
   * - ``scan_out[0]`` to ``scan_out[15]``
     - ``clk``
     - constant from E4
     - follows the chain's last register
     - not affected
   * - ``scan_out[16]``
     - ``reg_clk``
     - constant from E4
     - follows the chain's last register
     - not affected

With ``scan_en`` low, ``scan_out[n]`` shows the last register of chain n,
which belongs to that chain's clock domain. Its level carries no meaning
outside scan. The stitching picks that register from the layout and never
ends a chain on a register without a reset. Chain 16 thus comes out of reset on
``reg_clk``, four register-port cycles (16 ns) into ``reg_rst_n``, which is
later than eight core cycles.

At power-up every register starts unknown. With a reset input low from
power-up, the edges count from the first clock edge (one edge later in RTL
simulation, which sees the reset level only at a clock edge), so every output
shows the value in the table by E5. Every flag and scan output is therefore 0
or 1 from the eighth edge of its domain's first reset on, which is the shortest
reset allowed. The four-state simulation samples each output on its own clock
from that edge, and checks the levels of the table once a reset has lasted
eight edges. It does not hold the data outputs to 0 or 1 after a reset, since
in simulation they can pass on an unknown that no silicon has. An example is
the old value returned by the first write to CONTROL after power-up, when the
core leaves reset before the register port's request level has been reset
(runs/four-state-2.rst).


Register port
=============

The register port is a four-phase request/acknowledge handshake on ``reg_clk``,
which is asynchronous to ``clk``. The request crosses into the core through a
two-flop synchronizer, the core performs the access in one cycle, and the
acknowledge crosses back through another. Address and write data are held while
the request is up, and the read data while the answer is up, so they cross as
stable data. Neither has a reset. A reset drops its own side's level, but the
other side may have sampled that level already and takes the data two of its
own cycles later, so the data must not change under a reset. After a core
reset the next answer is written at least 11 core cycles (10.4 ns) after E4,
the earliest the reset can end plus the copy and answer cycles, which is more
than two ``reg_clk`` cycles (8.0 ns).

A core reset drops the answer level early, so the ``reg_clk`` side can leave
its release phase while the core, out of reset, still sees the request level
high and answers it once more, with 0. That answer can reach the ``reg_clk``
side after the next request has been raised. The ``reg_clk`` side therefore
takes an answer only once it has seen the answer level low since it raised
the request. With 943 ps on each crossing and a late synchronizer resolution,
a late answer has ended at the ``reg_clk`` side within about 5.7 ns of the
release. The next request's first answer sample comes three ``reg_clk``
cycles (12 ns) after the release at the earliest, so a late answer can be
seen only there, while the answer level has not yet been seen low, and it is
passed over.
The registers live in the core domain. The handshake phases, the register map and the outcome of accesses that
meet other events are given in the interface specification.


Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - clock
     - period
     - use
   * - ``clk``
     - 943 ps (1.06 GHz)
     - core, tiles, memories. Enters at the middle of the south edge.
   * - ``reg_clk``
     - 4.0 ns (250 MHz)
     - register port only, asynchronous to ``clk``. Enters on the west edge.

There are two modes. In ``func`` both clocks run at their own periods. In
``shift`` both clocks run at 10 ns (100 MHz) for scan shift and capture.
Crossings between the two clocks go through the register port's synchronizers
and carry a bound of one core cycle (943 ps), with no hold check.

The ``clk`` trunk runs along the spine band to both wings. Each tile's clock pin
is fed ahead of the nearby top registers by the tile's own insertion delay, as
its timing view states. The SRAM clocks hang on the register tree. Port budgets
count from the mean clock arrival over all of the clock's registers, so the
trunk's delay cancels, but the registers of each port interface must sit on one
balanced branch near their pins, within the clock check's window of that mean.
The closing stage measures them against the same mean.


Scan and clock gating
=====================

Flops are swapped to scan flops and stitched by location by our own scripts,
with 17 chains at the top.

* Each tile has two chains, ``scan_in[i]`` to ``scan_out[i]``.
* Top chain 2t + i (0 to 15) runs from ``scan_in[2t+i]`` through tile t's
  chain i and one sixteenth of the top's ``clk`` registers to
  ``scan_out[2t+i]``. The top registers are taken by location as a
  horizontal stripe, swept from west to east after the tile. Once the clock
  tree is built, the stripes are cut again from whole clock leaves, north to
  south, and each stripe follows the tree depth first with every branch's
  children from west to east, so that neighbours on a chain share their
  clock path. Only the leaves at a stripe's edge are split. Each tile chain
  is entered through a head register, ``scan_head_q[2t+i]``, which takes
  ``scan_in[2t+i]`` on both its data and its scan input and comes first in
  the chain. A west tile's chain head is over 600 um from the scan pins on
  the east edge, and that wire missed the 425 ps ``scan_in`` budget in
  ``func`` by 147 ps at placement. From a register it has a whole cycle.
  The head register stands in the RTL, so the tiles' ``scan_in`` pins have
  the same driver in the RTL and in the netlist.
* Chain 16 holds the ``reg_clk`` registers.
* Every flop of ``boldo_sync`` and ``boldo_reset_sync``, the pipeline flops
  p1 to p3 included, is on no chain, and neither are the copies of the core
  reset register that cloning makes.
* The test enable of every clock gate is ``scan_en``.
* ``scan_mode`` makes the reset pipelines follow their reset inputs, so the
  resets are controlled from the pins during test.

In ``func`` the constraints hold ``scan_mode`` and ``scan_en`` at 0. Both are
static in mission mode, and ``scan_en`` switches only under the 100 MHz shift
clocks, so it is timed there. Timing it at speed would ask one net from the
east pins to reach about 10,600 scan enables across the die within 500 ps,
which the first top placement missed by 465 ps (runs/boldo_sce-place-1.rst).
The scan ports keep their 425 ps budgets in ``func``. In ``shift`` the
constraints hold ``scan_mode`` at 1 and leave ``scan_en`` free, so shift,
capture and the enable's own switching are all timed at 10 ns, every top port
is a tester channel with a 3.0 ns budget, and both clocks are taken as driven
in phase by the tester.

Clock gates (``boldo_clock_gate``) stop registers that have nothing to load.
The top has 42: eight on the sorter's mask rows, eight on the parameter
registers and 26 in the spine (per wing, one on the stage-1 step bundle and four
each on the stage-1 feature words, the stage-2 feature words and the stage-2
step bundles). A tile with four columns has 71. Each column has 12 (its input
registers, products, column sum, eight accumulators and result register), and
the tile adds one on its step controls, eight on the output register words, one
on the hold register and 13 in the requantizer (eight slice entries and five
stages). Each gate's enable is ORed with its domain's reset.


Floorplan
=========

The die is 5:1 with its long edges north and south, facing the neighbor-map
builder and the network port. A full-height centre column holds the memories
and control. A spine band runs east and west from it at mid-height, and each
wing carries four tiles in two rows, the north row mirrored (MX) so that every
tile's pin edge faces the band. Channels between tiles are 4 um and hold no
logic.

::

                                  north: nbr_ pins
  +--------+--------+--+----+-----------------------------+----+--+--------+--------+
  | tile 0 | tile 1 |  |    |  nbr map 0   |  nbr map 1   |    |  | tile 5 | tile 4 |
  |   MX   |   MX   |  | WB |     MY       |     R0       | WB |  |   MX   |   MX   |
  |==== spine band ====| 0  |======= crossbar band =======| 1  |==== spine band ====|
  | tile 2 | tile 3 |  | MY | FB FB  FB FB  FB FB  FB FB  | R0 |  | tile 7 | tile 6 |
  |   R0   |   R0   |  |    | four pairs, MY and R0       |    |  |   R0   |   R0   |
  +--------+--------+--+----+-----------------------------+----+--+--------+--------+
  west: reg_ pins        south: clk, rst_n, ld_, res_ pins          east: scan_ pins

WB marks a weight buffer and FB a feature bank. Tiles 0 and 4 sit in the north
row at the wings' ends, 1 and 5 in the north row next to the centre, 2 and 6 in
the south row at the ends, and 3 and 7 in the south row next to the centre.

Outline
-------

The outline follows from the two utilizations, the 5:1 ratio and the kit's
areas. The average cell is taken as about 0.104 um2 in a tile (simple gates of
0.04 to 0.13 um2 and scan flops of 0.36 um2) and about 0.18 um2 in the top,
which is heavier in registers (spine stages, mask rows, parameter registers).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - item
     - derivation
   * - tile cells
     - 24,000 x 0.104 = 2,500 um2
   * - tile outline
     - 2,500 / 0.58 = 4,310 um2, about 98 x 44 um
   * - memories
     - 8 x (8.36 x 42.0) + 2 x (16.72 x 84.0) + 2 x (33.25 x 46.8)
       = 2,809 + 2,809 + 3,112 = 8,730 um2
   * - top cells
     - 17,000 x 0.18 = 3,000 um2 (with scan flops)
   * - top area
     - (3,000 + 8,730) / 0.52 = 22,560 um2
   * - die
     - 8 x 4,310 + 22,560 = 57,040 um2. With W = 5H, H = 107 um and
       W = 535 um.
   * - height
     - 44 (tile) + 18 (band) + 44 (tile) + 1 = 107 um
   * - width
     - two wings of 98 + 4 + 98 = 200 um, two 4 um channels, centre
       535 - 408 = 127 um
   * - check
     - The top gives 11,730 / (57,245 - 8 x 4,312) = 51.6% and the tile
       2,500 / 4,312 = 58.0%.

First synthesis corrected these estimates (runs/synthesis-1.rst). The tile has
23,250 cells and 3,112 um2, plus 243 um2 when its flops become scan flops, so
at 58% its core is 113.4 x 50.8 um and the tile outline 115.56 x 52.92 um. The
top has 56,485 cells (49,584 without buffers and ties) and 6,955 um2, plus
774 um2 as scan flops. It is three times the planned 17,000 cells because the
sorter's order and keep tables, the issue unit's neighbour rows, the parameter
registers and the spine stages are all registers (10,627 flops), and every
flop brings an inverter, since the kit's flop has only QN.

The floorplan stage sizes the top for 52% from its synthesized area. The die
is 648.0 x 129.6 um (5.00:1), the centre column 164.16 um wide and the spine
band 19.44 um high, and the top's utilization is 49.8%, 52.2% with scan flops
(floorplan report of run signoff-20, commit 8d0aff4). The stage writes that
report with the outline, band height and track use it derived, and our own
check holds the placed design to 58% and 52%.

Memories
--------

Every SRAM has its signal pins on M4 along one of its long (42 to 84 um) edges,
the west edge in R0, and blocks M1 to M4, so no memory is turned.

* The two neighbor-map buffers (33.25 x 46.8 um) sit on the north edge beside
  the ``nbr_`` pins, MY and R0, so that their pin edges share one channel:
  2 x 33.25 + 4 = 70.5 um.
* The eight feature banks (8.36 x 42.0 um) stand in the south half as four
  pairs, MY and R0, each pair sharing a pin channel of about 4 um:
  4 x (2 x 8.36 + 4) = 83 um. Their outputs rise in those channels on M5 to the
  crossbar band.
* The two weight buffers (16.72 x 84.0 um) stand at the centre's west (MY) and
  east (R0) ends with their pin edges facing in, leaving
  127 - 2 x 16.72 = 94 um between them for the banks and map buffers.
* The crossbar band at mid-height is 107 - 46.8 - 42.0 = 18 um, level with the
  spine band.

Spine band
----------

Each wing's band carries about 370 wires at its centre end, made up of four
33-bit feature words (132), the 128-bit weight word, the 54 stored bits of the
parameter slice, 21 step, select and valid bits and one shared 32-bit result
bus. The band runs on the
horizontal layers M4 (48 nm pitch) and M6 (64 nm), 18 / 0.048 + 18 / 0.064 = 375
+ 281 = 656 tracks, so the band is about 56% full. Over a weight buffer M4 is
blocked, and the band's wires cross the buffer's 16.7 um width on M6 spread over
its 84 um height (1,312 tracks, about 28% used). The floorplan report of the
52% outline counts 376 wires a wing against 707 M4 and M6 tracks in the
19.44 um band (53%).

Stage 1 at the centre end of each band drives the stage-2 copies beside its four
tiles, at most about 200 um away. With the estimates of the port budgets below
(flop 115 ps, 40 ps for each 50 um repeated), that path is about 115 + 4 x 40
(200 um) + 40 (fan-out to the four copies) + 40 (setup) = 355 ps against the
883 ps available, so two spine stages are enough.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - edge
     - ports
     - count and span
   * - north, centre
     - ``nbr_``
     - 258 pins on vertical layers, about 52 um at 0.2 um pitch
   * - south, centre
     - ``clk``, ``rst_n``, ``ld_``, ``res_``
     - 520 pins, about 104 um at 0.2 um pitch, within the 127 um centre
   * - west
     - ``reg_clk``, ``reg_rst_n``, ``reg_``
     - 77 pins on horizontal layers
   * - east
     - ``scan_``
     - 36 pins on horizontal layers
   * - tile, band edge
     - all 278 tile pins
     - on M5 along the tile's north edge (south after MX), about 0.35 um apart


Power
=====

Tiles route signals and supplies up to M6, with straps on M5 and M6 and their
supply pins on M6. The top routes signals up to M7. M8 and M9 carry a power mesh
over the whole die, joined down to the tiles' M6 pins and the top's own straps.
The top is fed at the chip's bumps, modelled as feed points on the M9 straps
under each bump's 16 um pad, with each rail's bumps 50 um apart and the two
rails offset by 25 um in both directions. A pad joins each strap beneath it
along the pad's length, so each such strap gets five feed points 3.6 um
apart under the pad (runs/boldo_sce-ir-1.rst).

.. list-table::
   :header-rows: 1

   * - Layer
     - Straps (width, pitch of a VDD and VSS pair)
   * - M5, M6
     - 0.12 um and 0.288 um at 5.4 um, as in the tile
   * - M7
     - 0.544 um at 10.8 um
   * - M8, M9
     - 1.6 um at 5.4 um, 1.1 um apart

The mesh carries most of the top's drop, since the current of the center
column travels up to 25 um along M8 and M9 to the nearest bump. With the M8
and M9 straps at a 10.8 um pitch, the routed top dropped 5.27% on VSS and
2.97% on VDD (run boldo_sce-signoff-2). VSS has two rows of bumps over the
die height and VDD three, so VSS is the worse rail. In the 52% outline, fed
at the pads' centre lines only, VSS read 2.72% (run signoff-13); fed along
the pads' length, 1.88% on VSS and 1.35% on VDD (run ir-1).

The static IR drop limit of 3% per rail is shared between the levels because
their drops add. A tile has 0.8%, from its M6 pins to its cells, and the top
2.2%, from the bumps to the tile pins and the top's cells. Sign-off judges the
drop at the typical corner (0.7 V). The requirements count 3 mW for each
256x32 SRAM and 6 mW for each 256x128 or 64x256. The sign-off limits add
those figures to the power that the fakeram Liberty views already give (about
3 mW an instance), so the twelve SRAMs count about 84 mW in the top's IR run
where the requirements give 48 mW.

The top's IR run carries each tile's power from that tile's own sign-off run on
the top's workload, so the eight tiles draw their measured current from the
mesh.


Top back end
============

The top is synthesized by ORFS and then built by our own OpenROAD stages
(flow/boldo_sce), one database a stage, at 8 threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Database
     - What it does
   * - floorplan, scan, power grid, bumps
     - 2_floorplan, 3_scan, 4_pdn
     - outline, macros and pins; scan flops swapped in; grid; bump feed
       points for sign-off (power_sources.toml)
   * - placement
     - 5_place
     - global placement, scan chains stitched by location, repair
   * - cloning
     - 5_1_clone
     - broadcast, issue, skip, core reset and buffer-select registers cloned
       to 24 loads, chains stitched again
   * - clock tree
     - 6_1_tree, 6_cts
     - tree, scan enable and scan mode trees and shift hold in the shift
       mode, then setup and hold in the functional mode
   * - routing
     - 7_0_groute, 7_route
     - global route (handed on without repair: runs/boldo_sce-groute-6.rst
       and runs/boldo_sce-groute-7.rst), detailed route, extraction
   * - ECO
     - 7_1_eco
     - shift then functional repair on the route's extracted wires, clock
       buffers upsized, the nets that either changed routed again
   * - closing ECO
     - 7_2_close_func, 7_2_close_fix, 7_2_close_trim, 7_2_close
     - on the ECO's extracted wires, at the pins that miss: setup by sizing
       alone, a delay cell beside each load pin short of hold, the next size
       for a driver whose loads miss slew, late port registers given a copy
       of their leaf's buffer at their centre (or a larger leaf buffer),
       slow clock leaves split by a copy of their buffer (taken out again
       where legalization puts it more than 20 um away), hold cells taken
       off input port trunks where setup misses through them; only the
       changed nets routed again and every net extracted, a second round
       only where sign-off's limits are still missed. A fix step then moves
       far port registers to near leaves, gives late port registers that no
       near leaf takes a leaf of their own fed by a buffer chain from an
       earlier tree net, feeds slow clock buffer inputs by chains, sizes
       slow data nets and setup, and asks 6 ps more hold on paths launched
       by a tile; a trim step, on the fix step's wires, takes out the delay
       cells that now cost setup, and mends setup and hold again
       (runs/boldo_sce-close-6.rst). Last, in a session with the shift
       mode's constraints, a delay cell at each load pin that misses the
       shift mode's hold
   * - slow-pin reroute
     - 7_3_slew
     - the nets into input pins (of cells, tiles and memories) over 305 ps
       of slew at SS that are routed more than 1.5 times their pins'
       half-perimeter plus 10 um lose their wires, get guides from a global
       route and are routed again; the stage stops if a pin is over 320 ps
       once extracted
   * - finishing, views
     - final, views
     - fill, GDS with the tile's layout, netlist, SPEF, LEF and Liberty

Each repair stage writes a report with its slack before and after
(build/boldo_sce/reports). The ECO and closing stages lock every cell that
they did not change through legalization, so only new and resized cells
move. A touch-up stage between them, which repaired hold with
repair_timing on the ECO's extracted wires, was replaced by the closing
stage: the nets that it split kept their old extracted wires, and one scan
path came out 19 ps short of hold once routed (runs/boldo_sce-route-5.rst).

Where the ECO's or the closing stage's detailed route stops on a pin
without an access point among the kept wires (DRT-1231), the nets named
there must lose their wires too. A second route in the same session goes
on from the stopped route's state and keeps its violations
(runs/boldo_sce-eco-7.rst), so the session writes the nets' names to a file
and ends with exit status 3, and make runs the step again; the new session
takes those nets' wires off before that route. A step has at most six
attempts, and a route that names no new net stops it.

A route that ends with violations hands on its routed database instead of
stopping. The ECO's functional step blocks the last track beside a memory
edge that a violation touches (flow/boldo_sce/eco.tcl, Violations beside a
macro). The closing stage's routes stop after 25 iterations; a step whose
route leaves violations writes the routed database, the violations and its
report so far, and ends with exit status 3. The next attempt opens that
database, takes the wires off every net other than a clock net with a
wire within 1 um of a violation, gives those nets new guides from a global
route with the capacity cut by 90% in the global routing cells that a
violation touches, routes them, and goes on with the step
(flow/boldo_sce/reroute_window.tcl). In signoff-21 and signoff-22 the
closing stage's violations that its router's iterations did not clear all
lay at the north-east corner of ``u_tile_3``, where the global routing cell
at x 235.98 to 236.55, y 54.72 to 55.29 um lies two thirds inside the
tile's blockage and the guides of a dozen nets ran through it
(runs/boldo_sce-signoff-12.rst).


Tile port budgets
=================

The tile's port budgets are derived from its structure. Every tile input goes
straight into a tile register and every tile output comes straight from one. On
the top's side, the tile's inputs are driven from spine stage-2 registers beside
the tile. Its ``out_valid`` is taken into a spine register for each tile, and
its ``out_data`` into one register for each wing, through the OR of the wing's
four tiles. A budget is the top's share of one cycle, written as the tile's
input or output delay.

We follow two well-known practices here. Budgets should be realistic, with input
and output delays covering the other side's flop and a modest wire delay, rather
than over-constraining both sides ("Have Your Cake And Eat It Too: How To
Optimize For Area AND Timing", section 4.2, Do Not Over-Constrain). And budgets
of sub-blocks are updated from the critical paths that the first compile shows
("High Performance Synthesis", section Post-compile Analysis and
Re-optimization). The figures below are first estimates, and the first
synthesis and placement of both levels correct them.

The cycle available to the two sides, counted in delays as the timer reports
them with the 5% derate applied, is

  943 - 30 (setup uncertainty) - 10 (derate on the unshared clock branches,
  about 100 ps each side) - 20 (margin) = 883 ps.

The margin is one typical cell delay, about 20 ps for an SLVT BUFx2 at the slow
corner and light load, an estimate from the kit's tables. It also covers the
residual offset between the two levels' mean clock arrivals, which the flat
timing run measures. Each side's need is estimated from these figures, read from
the kit's slow-corner tables and raised by the derate:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - element (RVT, slow corner, with derate)
     - estimate
   * - scan flop clock to output (SDFHx1, 3 to 6 fF)
     - 115 ps
   * - scan flop setup, data input
     - 40 ps
   * - scan flop setup, scan enable
     - 50 ps
   * - one buffer or gate level, or 50 um of repeated wire
     - 40 ps

One budget of 450 ps is used on every tile port, in both modes. In ``func`` it
covers the top's largest need on a functional port (``rst_n``, 395 ps) and
leaves the tile 883 - 450 = 433 ps, above its own largest need (the read-out
select, 280 ps). The hold side (-min) is 0 ps, which takes the other side's
fastest path as zero and is conservative by its clock-to-output delay. Values
are in ps, the SDC's unit on ASAP7.

.. list-table::
   :header-rows: 1
   :widths: 20 9 33 30 8

   * - ports
     - mode
     - top's need
     - tile's need
     - -max
   * - ``act_valid``, ``act_data`` (in)
     - both
     - flop 115, one level 40: 155
     - ``act_valid`` to five clock-gate enables and a flop, two levels 80,
       gate setup 50: 130
     - 450
   * - ``wgt_*`` (in)
     - both
     - 155
     - one level 40, setup 40: 80
     - 450
   * - ``out_select``, ``out_word`` (in)
     - both
     - 155
     - two levels 80, 8:1 mux 120, select 40, setup 40: 280
     - 450
   * - ``rst_n`` (in)
     - func
     - flop 115, about 270 um from the centre 240, last level 40: 395
     - tree three levels 120, reset gate 40, setup 40: 200
     - 450
   * - ``out_valid`` (out)
     - both
     - one level 40, setup 40: 80
     - flop 115, one level 40: 155
     - 450
   * - ``out_data`` (out)
     - both
     - about 100 um to the wing register 80, OR 40, setup 40: 160
     - 155
     - 450
   * - ``scan_en``, ``scan_in`` (in)
     - func
     - port 425, crossing up to 440, tree 120: 985
     - tree three levels 120, setup 50: 170
     - 450
   * - ``rst_n``, ``scan_in`` (in)
     - shift
     - port 3,000, crossing up to 440, tree 120: 3,560
     - 200
     - 450
   * - ``scan_out`` (out)
     - both
     - one level 40, setup 40: 80
     - 155
     - 450

Two rows do not fit this budget. In ``shift``, ``scan_en`` is left free, and the
top's side of ``rst_n`` and ``scan_in`` carries its own 3.0 ns port budget and
the crossing from the pins, about 3.6 ns against the 450 ps budget. The top is
timed with the tile's timing view, which gives the tile's own input delay, so
the top's timing checks the sum (about 3.8 ns of the 10 ns period), and
the budget only bounds the tile's side. In ``func`` the top's side of
``scan_en`` and ``scan_in`` exceeds the cycle, which is open (section Scan and
clock gating).

The tile's timing view gives each input a fixed setup and hold, found with the
tile's inputs driven by BUFx4 cells, so it stays true only while the edges that
the top delivers at the tile pins are about as sharp as a cell's. The top's SDC
therefore holds every pin of the design to the kit's 320 ps of slew, the tile
and memory inputs included, and the repairs before and after routing keep them
there. Flat timing across both levels checks what the view leaves out. In
signoff-22, before that limit, 39 tile inputs read over 320 ps at SS, and flat
timing missed by 101.6 ps behind one of 1,143 ps while the top's own timing
met.


RTL freeze
==========

The RTL was frozen at commit 9348382, its last change then being the
register port's core copy. The first full pass of both levels asked for no
further RTL change: the top's routing and timing misses were met in the
floorplan, placement, scan stitching and routing scripts
(runs/boldo_sce-route-1.rst to runs/boldo_sce-route-3.rst). From the freeze
on, a change to rtl/ or design.json needs a reason from a report, a review
finding or a failing test, named in its commit message.

Changes since the freeze:

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - Scan head registers ``scan_head_q`` ahead of the tiles' ``scan_in``
       pins (``boldo_sce``)
     - The layout fed the tiles' ``scan_in`` pins from top registers that the
       RTL did not connect there, so sign-off's equivalence found 16 macro
       inputs different from the synthesized netlist (``equiv`` and ``rtl``,
       run boldo_sce-signoff-2)
   * - No reset on the register port's held request (``hold_write_q``,
       ``hold_addr_q``, ``hold_wdata_q``) and answer data (``answer_data_q``)
       (``boldo_reg_port``)
     - A reset cleared that data while the other clock domain, having
       sampled its level, could still take it. The register-port check
       (scripts/reg_port_check.sh) fails on the earlier RTL with the answer
       data changed under the load.
   * - The ``reg_clk`` side takes an answer only after it has seen the
       answer level low since it raised the request (``answer_low_seen_q``,
       ``boldo_reg_port``)
     - After a core reset the core could answer an acknowledged request a
       second time, and with the crossings delayed within the SDC's bound
       that late answer was taken by the next request. The register-port
       check fails on the earlier RTL with a read acknowledged ahead of its
       own answer.

Targets
=======

These are the specification's limits. Results against them are recorded by the
runs and are not repeated here.

.. list-table::
   :header-rows: 1
   :widths: 34 38 28

   * - target
     - limit
     - checked by
   * - core clock
     - 943 ps at SS, 0.63 V, 100 C, both levels
     - sign-off timing
   * - register clock
     - 4.0 ns, asynchronous to ``clk``
     - sign-off timing and crossings
   * - scan
     - shift at 10 ns on both clocks, full scan, 17 chains
     - sign-off timing, own scan shift simulation
   * - uncertainty
     - 30 ps setup, 8 ps hold
     - sign-off timing
   * - on-chip variation
     - 5% early and late, 10% on the typical-only memories
     - sign-off timing
   * - top port budgets
     - north 330 ps and south 425 ps each way on ``clk``, west 2.0 ns each
       way on ``reg_clk``, scan 3.0 ns in ``shift``
     - sign-off timing
   * - tile port budgets
     - the table above
     - tile sign-off, own flat timing
   * - routing layers
     - tile M6, top M7, with M8 and M9 for power only
     - sign-off routing
   * - cells
     - planned 24,000 a tile and 17,000 top; measured 23,250 and 56,485
       (49,584 without buffers and ties) at first synthesis
     - sign-off size
   * - utilization
     - tile 58%, top 52% with its SRAMs at the start, channels at most
       12 um
     - own floorplan check
   * - outline
     - 5:1, long edges north and south, one tile outline for all eight
     - own floorplan check
   * - SLVT share
     - at most 35% of cells in each tile and in the top
     - own script
   * - static IR drop
     - 3% per rail, shared as 0.8% tile and 2.2% top, with 3 mW per 256x32
       and 6 mW per 256x128 or 64x256
     - sign-off IR, top run with the tiles' own power
   * - feature read to accumulator update
     - at most 11 cycles (8 planned), equal in all tiles, netlist equals model
     - own latency report from gate-level simulation
   * - cloned broadcast, issue and skip registers
     - at most 24 loads each after routing, equivalence holds
     - own fanout report, sign-off equivalence
   * - throughput
     - dense output tile at most 13,824 cycles, first to last issued step
     - sign-off goal on ``bench_dense_tile_cycles``
   * - reset
     - no control output unknown after reset
     - own four-state simulation
