Scan shift check in Verilator
=============================

The scan shift check (scripts/scan_shift.sh) took 97 minutes in Icarus on the
top's final netlist, too long for ``make signoff`` to finish in one sitting.
It now simulates in Verilator by default, with cell models that yosys builds
from the kit's typical Liberty functions and a clock gate model written from
the gate's Liberty description. Icarus with the kit's own cell models stays
available as ``SCAN_SIMULATOR=icarus``. Verilator has no unknown value, so
the model runs twice, every flop and latch starting at 0 and then at 1, and
a ``scan_out`` bit counts as known only where the two runs agree.

Both simulators were run on every case in tests/cases/scan_shift and on the
tile's final netlist from the rebuild at commit 937c9f8. The
verdict lines came out the same in each case.

.. list-table::
   :header-rows: 1

   * - netlist
     - expected
     - Icarus
     - Verilator
   * - tile, tile_deep_clock, top
     - pass
     - pass
     - pass
   * - tile_cut, tile_gate_closed, tile_negedge, tile_enable_low,
       tile_unknown_cell, top_mixed_clocks, top_synchronizer, top_tile_first
     - fail
     - fail
     - fail
   * - tile final netlist, 2 chains of 1,669 flops
     - pass
     - pass, 6 min 27 s
     - pass, 72 s (68 s of it compiling)

``make scan-cases`` runs the eleven small netlists in Verilator, and CI runs
it. A stand-in for the top, made of the small top netlist with eight copies of
the tile's netlist after its clock tree, passed in 2 min 34 s.

Limits of the Verilator run
---------------------------

* Known means that the runs from all zeros and all ones agree. An unknown
  value that cancels through logic (an XNOR of two unset flops, say) counts
  as known here, where Icarus would show it as X. With the clock gate's test
  enable held low, both simulators fail the tile, but Icarus reports every
  bit unknown and Verilator finds bits known after 1,122 clocks.
* Flops ignore clock edges at time 0, because settling the nets from all
  ones can clock a falling-edge flop in one run only. An asynchronous reset
  held from time 0 therefore acts at the next edge. Only the synchronizers
  have one, and they sit off the chains with their resets inactive.
* An undriven input reads 0 in Verilator and X in Icarus.
* The models come from the Liberty functions, not from the kit's Verilog,
  and neither simulator applies timing checks.
