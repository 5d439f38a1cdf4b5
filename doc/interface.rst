====================
Boldo-SCE interface
====================

Boldo-SCE has three data ports on its core clock (neighbor maps in from the
north, loads in and results out on the south), a register port on its own clock
on the west, and scan on the east. This document gives what can be seen at those
ports, at the tile's ports and in the registers. The bit layout of each beat is
in the specification (section Data formats), and the reset pipeline in the
specification (section Reset).


Top ports
=========

Every output port is driven straight from a register, and no ready depends
combinationally on an input.

.. list-table:: ``boldo_sce``
   :header-rows: 1
   :widths: 20 7 7 11 55

   * - port
     - dir
     - bits
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     - 
     - core clock, 943 ps
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - core reset, active low, asserted asynchronously, released through the
       reset pipeline
   * - ``nbr_valid``
     - in
     - 1
     - ``clk``
     - a neighbor beat is offered
   * - ``nbr_ready``
     - out
     - 1
     - ``clk``
     - the intake can take a neighbor beat
   * - ``nbr_data``
     - in
     - 256
     - ``clk``
     - one output point's 27 indices
   * - ``ld_valid``
     - in
     - 1
     - ``clk``
     - a load beat is offered
   * - ``ld_ready``
     - out
     - 1
     - ``clk``
     - the loader can take the beat that the pass's position expects
   * - ``ld_type``
     - in
     - 2
     - ``clk``
     - 0 features, 1 weights, 2 parameters, 3 reserved
   * - ``ld_data``
     - in
     - 256
     - ``clk``
     - load beat
   * - ``res_valid``
     - out
     - 1
     - ``clk``
     - a result beat is offered
   * - ``res_ready``
     - in
     - 1
     - ``clk``
     - the receiver takes the result beat
   * - ``res_data``
     - out
     - 256
     - ``clk``
     - one output point's 32 results
   * - ``reg_clk``
     - in
     - 1
     - 
     - register port clock, 4.0 ns, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - ``reg_clk``
     - register port reset, active low, like ``rst_n``
   * - ``reg_req``
     - in
     - 1
     - ``reg_clk``
     - request
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - acknowledge
   * - ``reg_write``
     - in
     - 1
     - ``reg_clk``
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 8
     - ``reg_clk``
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - ``reg_clk``
     - write data
   * - ``reg_rdata``
     - out
     - 32
     - ``reg_clk``
     - read data, or the old value on a write
   * - ``scan_en``
     - in
     - 1
     - both
     - scan shift enable, also the test enable of every clock gate
   * - ``scan_mode``
     - in
     - 1
     - 
     - test mode, static. The reset pipelines follow their reset inputs.
   * - ``scan_in``
     - in
     - 17
     - both
     - chain inputs, chains 0 to 15 on ``clk``, 16 on ``reg_clk``
   * - ``scan_out``
     - out
     - 17
     - both
     - chain outputs (tied to 0 in the RTL, stitched in the layout)

Port budgets (each way, counted from the mean clock arrival at the port
registers): ``nbr_`` 330 ps, ``ld_`` and ``res_`` 425 ps, ``reg_`` 2.0 ns on
``reg_clk``, and ``scan_`` 3.0 ns in ``shift``.


Valid/ready ports
=================

A beat moves at a rising edge of ``clk`` at which valid and ready are both high.
The block never makes ready depend on valid in the same cycle. As a receiver
the block takes only what it signals ready for, so a sender may raise or drop
valid at any time, and a beat counts only when it is taken. As a sender on
``res_``, the block keeps ``res_valid`` high and ``res_data`` unchanged until
the beat is taken. Only a core reset drops ``res_valid`` early.

North. A map is 64 beats, row 0 first, taken one a cycle. Map n after a core
reset goes into buffer n mod 2. Its first beat is taken only when that buffer is
free and the sorter is idle. From the 64th beat until the map's sort ends,
``nbr_ready`` is low. MAP_STATUS of the map turns valid 605 cycles after its
last beat was taken, and the next map's first beat can be taken one cycle
later.

South, loads. A pass on ``ld_`` is its first weight chunk (up to four kept
offsets, 32 beats each), 8 parameter beats, 256 feature beats, then the rest of
its weights in stream order. ``ld_ready`` is high when the loader can take the
beat that this position expects. Parameter and feature beats are taken one a
cycle and weight beats at most one every second cycle. ``ld_ready`` is low in
these cases:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - case
     - ``ld_ready`` low
   * - a weight beat was taken
     - in the next cycle (the beat is written as two words)
   * - the taken weight beat's buffer is not yet free
     - until the chunk two before it in stream order has had its last weight
       read
   * - the next pass's weights are expected
     - until its map is sorted, and in the three cycles after the previous
       pass's last weight beat
   * - parameter or feature beats are expected
     - until the previous pass's last step is four cycles past, so from the
       last cycle of that step (cycle 0) up to cycle 5
   * - a beat that may end its phase was taken, and the next phase takes
       nothing yet
     - in the next cycle, and then until that phase opens
   * - after a core reset
     - until map 0 is sorted, since the first beat expected is a weight beat
   * - the core is in reset
     - throughout

A beat taken with ``ld_type`` 3, or with a type other than the one the position
expects, is dropped and counted in BEAT_ERRORS, and the position stays where it
was. Where weights are expected such a beat costs two cycles, as a weight beat
does, and elsewhere one.

South, results. A pass returns 64 beats in row order once all 64 of its results
are in its map buffer and the previous pass has drained. Counting the last cycle
of a pass's last step as cycle 0, row 0 is offered in cycle 64 when the previous
pass has drained. Passes return in order, one beat a cycle while ``res_ready``
is high. When ``res_ready`` has been low
while a beat waited, ``res_valid`` can be low for one cycle after it returns.


Register port
=============

The port is a four-phase handshake on ``reg_clk``.

1. The requester raises ``reg_req``, with ``reg_write``, ``reg_addr`` and
   ``reg_wdata`` stable, only while ``reg_ack`` is low.
2. The block performs the access in the core and raises ``reg_ack`` with
   ``reg_rdata`` valid. ``reg_rdata`` stays valid while ``reg_ack`` is high.
3. The requester drops ``reg_req``. The request signals may change after that.
4. The block drops ``reg_ack``. A new request may start once ``reg_ack`` is low.

Outside resets, each request performs exactly one access, in one core cycle
(the reset cases are under Outcomes where requests meet). A read returns the
register's value before that cycle's updates. A write returns the register's old
value on ``reg_rdata``. Reads have no side effects. Unmapped addresses read 0,
and writes to read-only or unmapped addresses are ignored, but every request is
acknowledged. The request and the acknowledge each cross through a two-flop
synchronizer, so an access takes a few cycles of each clock.


Registers
=========

Addresses are 8-bit word addresses. Bits not listed read 0.

.. list-table::
   :header-rows: 1
   :widths: 12 18 16 54

   * - address
     - name
     - access
     - contents
   * - 0x00
     - ID
     - RO
     - 0x5CE0_0100
   * - 0x01
     - CONTROL
     - RW
     - bit 0 ``issue_enable``, reset 1. While 0, issue stops before the first
       step of the next group, group 0 of a pass included. Set again, it
       continues.
   * - 0x02
     - STATUS
     - RO
     - bit 0 issuing (from a pass's first step to its last, pauses
       included), bit 1 draining (``res_`` beats pending), bits 5:4 map
       buffer 0 state, bits 7:6 map buffer 1 state
   * - 0x03
     - INDEX_ERRORS
     - RO, a write clears
     - bits 15:0, saturating count of neighbor indices 256 to 510
   * - 0x04
     - BEAT_ERRORS
     - RO, a write clears
     - bits 15:0, saturating count of dropped ``ld_`` beats (type 3 or the
       wrong type for the position)
   * - 0x05
     - PASS_COUNT
     - RO
     - bits 15:0, passes that have issued their last step, wrapping at 16
       bits
   * - 0x06
     - PASS_CYCLES
     - RO
     - 32 bits, cycles from the first cycle of the last completed pass's
       first step to the last cycle of its last step, inclusive, wrapping. Every
       stall after the first step counts (pauses, missing weights, conflicts).
       Reads 0 until a pass has completed.
   * - 0x08 + m
     - MAP_STATUS m
     - RO
     - bit 31 valid (map buffer m is sorted, kept until its pass has issued its
       last step), bits 7:0 pass number of the map in buffer m (maps received
       since the core reset, from 0, modulo 256, set at the map's first beat and
       kept until the next, 0 after a core reset)
   * - 0x10 + 8m + g
     - GROUP_KEEP m g
     - RO
     - bits 26:0, the offsets that group g of map m keeps (the OR of its eight
       masks, or 1 << 13 when that OR is 0). Reads 0 while MAP_STATUS m is not
       valid.

Map buffer states in STATUS are 0 free, 1 filling or sorting (from the map's
first beat until its sort ends), 2 sorted (until its pass's first step), and 3 in
use (issuing, collecting or draining, until the drain has read the last row into
``res_data``). The buffer turns 3 one cycle after issuing rises, so a read in
that cycle shows issuing with the buffer still sorted. The buffer reads 0 from two cycles later, whether or not that last
beat has been taken. PASS_CYCLES of a dense pass without bank conflicts is
13,824, and a bench measures ``dense_tile_cycles`` through it.
MAP_STATUS m and its eight GROUP_KEEP registers stay unchanged from the sort
until the pass has issued its last step, so the masks of one map can be read
while the other map is being filled or sorted.


Tile ports
==========

``boldo_tile`` has one clock and no crossing. Every input goes straight into a
tile register and every output comes straight from one.

.. list-table:: ``boldo_tile``
   :header-rows: 1
   :widths: 16 7 7 70

   * - port
     - dir
     - bits
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - the top's synchronized core reset, synchronous, active low
   * - ``act_valid``
     - in
     - 1
     - the tile is served in this cycle of the step
   * - ``act_data``
     - in
     - 32
     - input channels 4b to 4b+3, lane l in bits 8l+7:8l, zero for an absent
       neighbor
   * - ``wgt_data``
     - in
     - 128
     - weight word n = 8cb + b, byte 4c+l from input 4b+l to output 4cb+c
   * - ``wgt_param``
     - in
     - 64
     - slice of output channel 4cb + (b mod 4): bias 31:0, scale 47:32, shift
       53:48, bits 63:54 0
   * - ``wgt_block``
     - in
     - 3
     - cb
   * - ``wgt_word``
     - in
     - 3
     - b
   * - ``wgt_half``
     - in
     - 1
     - half of the weight word with ``COLUMNS`` = 2, 0 with 4
   * - ``wgt_first``
     - in
     - 1
     - the step belongs to the group's first kept offset
   * - ``wgt_last``
     - in
     - 1
     - the step belongs to the group's last kept offset (both for a one-offset
       group)
   * - ``out_select``
     - in
     - 1
     - the collector reads this tile
   * - ``out_word``
     - in
     - 3
     - hold-register word to read
   * - ``out_valid``
     - out
     - 1
     - the hold register holds a finished group not yet read out
   * - ``out_data``
     - out
     - 32
     - registered, word ``out_word`` of the hold register when selected in the
       cycle before, otherwise 0. Word w holds channels 4w to 4w+3, channel n
       in bits 8(n mod 4)+7:8(n mod 4).
   * - ``scan_en``
     - in
     - 1
     - scan shift enable and clock-gate test enable
   * - ``scan_in``
     - in
     - 2
     - chain inputs
   * - ``scan_out``
     - out
     - 2
     - chain outputs (tied to 0 in the RTL)

The top holds the ``wgt_`` inputs for every cycle of a step, so they are valid
whenever ``act_valid`` is. The tile captures ``act_`` and ``wgt_`` at an edge
where ``act_valid`` is high (cycle 5 of the feature path) and updates the
accumulator three cycles later (cycle 8). The update replaces the accumulator
when ``wgt_first`` is high and b = 0 (with ``COLUMNS`` = 2, in each half).

``out_valid`` is set when the output register is copied to the hold register,
which happens when block 7 of a group has been requantized. It is cleared in the
cycle the tile sees ``out_select`` with ``out_word`` 7. A copy while
``out_valid`` is still set is an overrun, which an assertion in the tile
reports. The top ORs the ``out_data`` of a wing's four tiles into one register
for the wing, and registers each tile's ``out_valid``.

The tile's port budgets are in the specification (section Tile port budgets).


Outcomes where requests meet
============================

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - case
     - outcome
   * - CONTROL ``issue_enable`` written 0 during a pass
     - Takes effect before the next group's first step. A group that has
       issued its first step runs to its end. The core cycle in which the
       write is performed depends on the crossing, so near a group boundary
       the order is free, and either that group or the one after it is the
       first to wait. Loads, collection and the drain go on. STATUS issuing
       stays 1, and PASS_CYCLES of that pass includes the time stopped.
       Between passes, the next pass does not start.
   * - CONTROL ``issue_enable`` written 1
     - Issue continues with the waiting group. Writing the value it already
       has changes nothing.
   * - error counter cleared in the cycle it increments
     - The counter holds that cycle's increment: 1 for BEAT_ERRORS, and for
       INDEX_ERRORS the number of bad indices of the one neighbor beat counted
       in that cycle (up to 27). The write returns the count before the
       clear.
   * - a read and a write of one register
     - The port takes one request at a time, so they cannot meet. A write
       returns the old value.
   * - a read in the cycle a register is updated by the core (STATUS,
       counters, MAP_STATUS, GROUP_KEEP, PASS_COUNT, PASS_CYCLES)
     - The read returns the value before the update.
   * - GROUP_KEEP m g read while map buffer m is being filled or sorted
     - Reads 0 and MAP_STATUS m reads not valid. The other buffer's registers
       are not affected.
   * - north beats while the next map's buffer is busy
     - ``nbr_ready`` stays low until map n's buffer (n mod 2) has drained and
       is free, and the previous map's sort has ended. The other buffer does
       not take map n.
   * - ``res_ready`` held low
     - Results wait in their map buffer and ``res_valid`` stays high with the
       same beat. Compute goes on with the other buffer, and the intake stops
       (``nbr_ready`` low) only when it needs the waiting buffer for a new map.
       Issue then stops for lack of a sorted map.
   * - next pass's first weight chunk offered early
     - Its first beat is taken once the previous pass's last weight beat is in
       and the next map is sorted. The loader holds that beat, with
       ``ld_ready`` low, until the idle weight buffer is free (the previous
       pass's next-to-last chunk has had its last weight read).
   * - next pass's parameter and feature beats offered early
     - Held off (``ld_ready`` low) as listed under Valid/ready ports. When
       the first is taken, the previous pass's last step has read its
       parameter slice and its feature banks.
   * - a pass's weights offered before its map has arrived
     - Held off (``ld_ready`` low) until the map is sorted.
   * - a beat of the wrong type while ``ld_ready`` is high
     - Taken, dropped and counted. The position does not move.
   * - request on ``reg_`` while ``reg_rst_n`` is asserted
     - A request raised before E4 of the register-port reset is treated as an
       access that the reset meets (below). From E4 on it is not seen, and
       ``reg_ack`` stays low. A request still held high when the reset ends
       is performed then and acknowledged.
   * - request on ``reg_`` while ``rst_n`` is asserted, or pending when it is
       asserted
     - Acknowledged after the core reset ends, with ``reg_rdata`` 0 and
       without being performed. A request that the core had answered before
       E4 of its reset was performed. If the ``reg_clk`` side had sampled
       that answer before E4, the request is acknowledged within two
       ``reg_clk`` cycles of E4, while the core reset may still be asserted,
       with the value read (for a write, the old value). Otherwise it is
       acknowledged after the core reset ends, with 0. Either way
       ``reg_rdata`` holds one of the two words whole. A write performed just
       before the reset is undone by it. The core then performs a request
       only after it has seen ``reg_req`` low. ID reading 0 thus shows that
       the core was in reset.
   * - ``reg_rst_n`` asserted during an access
     - ``reg_ack`` drops. The core side completes its phase against the reset
       levels. The access may have been performed, and if the request is
       still high after the reset it is performed again.
   * - both resets together
     - Both sides return to idle and no access is performed. A request still
       held high afterwards is performed if the core left reset before the
       register port did, and acknowledged with 0 unperformed if it left
       after. Close together, the order is free.
   * - beat offered in the first cycle after the core reset ends
     - ``nbr_ready`` rises in that cycle, so a neighbor beat is taken as row 0
       of map 0. ``ld_ready`` stays low until map 0 is sorted, since the first
       beat expected is a weight beat. ``res_valid`` is low.
   * - register request near the end of the core reset
     - The core decides by the cycle in which its synchronized request
       arrives, not by the pins. A request raised from one core cycle before
       ``rst_n`` rises until E5 of the release is either answered 0 without
       being performed or performed. One raised later is performed normally.
       A performed request sees the reset values (CONTROL 1, counters 0,
       MAP_STATUS not valid).
   * - register request in the first cycle after ``reg_rst_n`` ends
     - Performed and acknowledged normally. If the core side was still
       completing an earlier phase, the acknowledge comes a few cycles later.
   * - ``rst_n`` asserted in the middle of traffic
     - A beat taken at the edge where the ready falls is stored and then
       cleared with the domain. Maps, loads and results in flight are lost,
       and ``res_valid`` drops even if its beat was not taken.
