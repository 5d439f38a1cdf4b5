==========================
Boldo-SCE design review
==========================

The plan was reviewed against the requirements before design work started, by
working concrete cases through it, and the changes that followed went through a
second review of the same kind. Each finding below has its failing case, its
severity, what was done and the bench run or flow run that covers it. The bench
runs are named by their plusargs.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 6 36 10 30 18

   * - 
     - failing case
     - severity
     - fix or reason
     - covered by
   * - R1
     - The weight stream carried all 27 offsets for every group, so a skipped
       offset saved 32 cycles instead of 64. A pass keeping 17 of 27 offsets
       in every group took 8 x (17 x 64 + 10 x 32) = 11,264 cycles instead of
       8,704.
     - serious
     - The stream carries only the kept offsets, in issue order. The sort is
       specified exactly so that a sender can repeat it, and the group masks
       are readable. An all-empty group keeps the centre offset.
     - ``test=skips``
   * - R2
     - With one output register per tile, a one-offset group following an
       empty one requantized over results that the collector had not read
       yet, losing about 28 of 64 words.
     - serious
     - Each tile copies its finished group into a hold register. Collection
       was later changed so that issue never waits (S1).
     - ``test=one_offset``
   * - R3
     - Block cb's last update lands 8 cycles after its last step, when block
       cb+1's parameter slices have already arrived. With one slice set,
       channel c was requantized with channel c+4's parameters.
     - serious
     - Two slice sets per tile, alternating with the block.
     - ``test=params``
   * - R4
     - Loading the next pass's parameters and features during the last chunk
       corrupted group 7, and waiting for it cost 520 cycles, so a sustained
       dense run measured 14,344 cycles per output tile.
     - serious
     - The figure counts from the first to the last issued step. Each pass's
       first weight chunk goes ahead of its parameters and features into the
       idle buffer, and those are held off until the previous pass's last
       step and slice are in. The changeover is stated and printed.
     - ``test=workload`` (two passes back to back)
   * - R5
     - Column c took channel 4cb + c, which leaves half of the channels
       uncomputed with two columns. Three columns cannot split 32 channels.
     - serious if 2 is chosen
     - ``COLUMNS`` is 4 or 2 and the channel map is written for both. With 2
       the dense figure doubles and the throughput target stays open.
     - bench built with each ``COLUMNS`` value, ``test=workload``
   * - R6
     - A 570 x 114 um die less the tile outlines left the top at 36%, not
       52%. The feature banks have their pins on a 42 um side edge and could
       not face north without being turned.
     - serious
     - The outline is derived from both utilizations and the synthesized areas (648.0 x 129.6 um
       at 52%). The
       banks stand as mirrored pairs sharing pin channels, and each wing has
       one shared result bus, about 370 band wires (56% of the tracks).
     - floorplan check in CI, first placement run
   * - R7
     - With synchronous resets ``nbr_ready`` stayed high until the first edge
       after ``rst_n`` fell, so the builder counted a beat that the resetting
       intake dropped.
     - serious
     - Port flags are reset one stage ahead of the rest of the domain
       (final form in S2).
     - ``test=reset_core``, ``test=reset_reg``
   * - R8
     - A clock gate closed while idle kept its registers from taking a
       synchronous reset, leaving stale valid bits after a mid-pass reset.
     - minor
     - Every gate is enabled while its domain is in reset.
     - ``test=reset_core``, four-state reset simulation
   * - R9
     - The kit's memory models OR each write into the old word and start
       unknown, and the 64x256 model is an empty stub.
     - minor
     - A plain behavioural model of each memory, used in every simulation of
       ours and as the sign-off model.
     - every bench run, ``test=workload`` rewrites each weight buffer many
       times a pass
   * - not taken
     - About 390 ps of clock insertion to the far port registers was found to
       leave the ``res_`` outputs 27 ps short of their 425 ps budget.
     - 
     - Port budgets count from the mean clock arrival at the port registers,
       so a common insertion delay cancels. Each port interface's registers
       sit on one balanced branch near their pins.
     - top sign-off timing (port budgets, clock check at port registers)

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 6 36 10 30 18

   * - 
     - failing case
     - severity
     - fix or reason
     - covered by
   * - S1
     - The collector read the eight tiles in turn, 64 cycles a group plus its
       pipeline, and issue waited before a group's last kept offset until the
       previous group had been read. In a run of one-offset groups each group
       then took more than twice its 64 issue cycles.
     - serious
     - Both wings are read at once over their own buses, the east wing one
       cycle behind, 33 cycles a group plus a fixed pipeline. A tile's
       consecutive hold copies are at least 64 cycles apart, so the hold
       registers are always read in time and issue never waits. A tile
       asserts that it never copies over an unread group.
     - ``test=one_offset`` (PASS_CYCLES against 64 per kept offset, runs of
       one- and two-offset groups)
   * - S2
     - The reset synchronizer's output fell at any time on assertion and was
       used as a synchronous reset. Its fall could land inside a register's
       setup window, so part of a domain could reset a cycle after the rest,
       and a port flag could fall while the sender sampled it.
     - serious
     - Plain flops follow the synchronizer. The flags reset from the second
       of them and the domain from the third, so both edges of the reset
       reach synchronous logic on a clock edge, the flags one cycle ahead.
       The flags are released with the domain.
     - ``test=reset_core``, ``test=reset_reg``, sign-off crossing check
   * - S3
     - With one set of group-mask registers, a map sorted one pass ahead
       replaced the masks while a sender still needed those of the current
       pass. The sender then streamed weights for the wrong offsets, and no
       error showed it.
     - serious
     - Each map buffer has its own GROUP_KEEP registers and a MAP_STATUS with
       a valid bit and the pass number, unchanged until that pass has issued
       its last step.
     - ``test=registers``, ``test=skips``
   * - S4
     - The top's IR-drop check had no figure for the tiles' current, so the
       2.2% share would have been judged on the top's cells and memories
       alone while the tiles draw most of the current.
     - serious
     - The top's IR run takes each tile's power from that tile's own sign-off
       run on the top's workload.
     - top sign-off run (IR drop), after the tile's run
