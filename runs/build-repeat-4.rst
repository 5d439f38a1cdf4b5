The cloning stage under two environments
========================================

runs/build-repeat-3.rst found that the top's cloning stage gave the same
design in another creation order when the checkout lay at another path,
and gave the likely cause: flow/boldo_sce/clone.tcl sorted the cells of a
register's old output tree with ``lsort -unique`` on their OpenDB handles,
whose text carries a memory address, and destroyed them in that order.
The flow turns address randomisation off (``setarch -R``), so the heap's
layout follows what the session's environment holds.

How it was run
--------------

Each stage was run on its own, outside make, with the flow's libraries
and ``setarch -R`` as make gives them, on the placed top of signoff-16's
build (5_place.odb, 08c2976e). The two runs of each pair differ only in
one unused environment variable, one character long in run A and 3,000
characters long in run B, which moves the heap. The thread counts were
2 for cloning and 4 for the tree's two sessions, not the pinned counts
of make (8), so these sums are not those of a make build.

.. list-table::
   :header-rows: 1

   * - stage
     - script
     - run A
     - run B
     - equal
   * - cloning
     - clone.tcl of c1cb962 (sorted by handle)
     - fad1bc37
     - 10b271d5
     - no
   * - cloning
     - clone.tcl of 0719e23 (sorted by name)
     - d1b6bc28
     - d1b6bc28
     - yes
   * - tree session (6_1_tree)
     - cts.tcl of 0719e23, on the cloning database above
     - eff3ab50
     - eff3ab50
     - yes
   * - functional repair session (6_cts)
     - cts.tcl of 0719e23
     - 0d77953c
     - 0d77953c
     - yes

The first pair shows the cause: with the old script, a change of the
environment alone changes the cloning database. With the cells and nets
ordered by name (``by_name`` in flow/common.tcl, used by clone.tcl, by the
tree script's walk from a tile to its neighbour registers, and by the
closing stage's list of nets that lose their wires), both runs give the
same databases through the clock tree.

What was not run: the global route, detailed route, ECO and closing
stages under two environments. A whole build from an empty folder in a
clean clone at another path than the working checkout shows those
(runs/boldo_sce-signoff-8.rst).

The ECO's legalization
----------------------

The rebuild of runs/build-repeat-3.rst stopped in the ECO's shift session
with DPL-0036 on 89 repeaters over the tiles. That session's detailed
placement now falls back to a displacement of 150 um when the default one
stops so, as repair_design's own legalization already did. Run again
with eco.tcl of 0719e23 on that rebuild's routed database (its 7_route.odb),
the session stopped once, legalized within 150 um,
and wrote its database: 627 cells added, 56 resized, 1,134 nets changed,
the scan enable's worst slew 205.3 ps with no pin over 320 ps. A first
try that only moved each cell over a macro to the macro's nearest edge
before legalizing moved 195 cells and still stopped on 91; it was not
kept.
