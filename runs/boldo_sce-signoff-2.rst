Top sign-off, whole run on the final database
=============================================

The top of commit 1238380 went through its ECO (every signal net routed
again) and finishing, and ``signoff run signoff/boldo_sce.toml --record``
ran on it whole, in both modes at every corner, from the repository's own
checkout (commit 1d5ff0b for the configuration: the tile's final netlist as
its gate-level model).

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, rebuilt, size, design, structure, bench, coverage, crossings,
       placement, grid, parasitics, corners, lvs, exceptions, constrained,
       sdc, power, macros, routing, mutants
     - pass
   * - gatesim
     - all 20 runs pass on the synthesized and final netlists; the check
       failed only on the pending row written before this run, now removed
   * - slack
     - setup -11.2 ps at SS (2 endpoints), hold -8.3 ps in ``shift`` at FF
       (3 endpoints)
   * - electrical
     - 51 pins of the scan enable tree over 320 ps at SS, 3.86 ns worst
   * - clocks
     - 34 clock pins over 60 ps at TT, 109.7 ps worst
   * - ir
     - 2.97% on VDD and 5.27% on VSS (limit 2.2%)
   * - equiv
     - 16 tile ``scan_in`` pins differ from the synthesized netlist
   * - rtl
     - the same 16 pins, and 4 loader registers without a named partner

The setup misses run from the collector into the second neighbour-map
buffer's write data, through a hold buffer of 157 ps that the memory's hold
time asked for. The shift-mode hold misses are in the register port
(``hold_wdata_q`` to ``access_wdata``). The scan enable slew comes from
repair under the functional constraints, where ``scan_en`` is a constant,
and the IR drop from the center column, which since the placement of commit
ebc0781 holds nearly all the control logic over the same grid. Both
equivalence findings on the tile pins come from the chain head flops ahead
of each tile. For the loader registers, synthesis left unnamed flops
(``u_load._7354_``, ``_7355_``) that the comparison cannot pair, while
both gate-level simulations pass.

Our own checks on the same netlists:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - fanout (scripts/fanout.tcl)
     - pass, at most 24 loads on 2,290 flops
   * - latency (scripts/latency.py)
     - pass, 8 cycles in all eight tiles, equal to the model
   * - SLVT share (scripts/vt_share.py)
     - pass, tile 24.9%, top 9.7%
   * - scan shift (scripts/scan_shift.sh)
     - pass, all 17 chains (2,336 flops at most, each headed by one top
       flop) in 97 minutes of Icarus
   * - four-state (scripts/four_state.sh)
     - fail, ``scan_out[16]`` unknown at 7 core-clock samples while
       ``reg_rst_n`` is low
   * - flat timing (scripts/flat_timing.sh)
     - fail, func setup -24.4 ps at SS on port paths, hold -1.5 ps at FF
       inside tiles, shift hold -8.3 ps at FF

Flat timing measures the port budgets from the mean arrival of every
``clk`` register, tiles included (464.1 ps at SS), where the top's own run
takes the top's registers (433.9 ps). That moves every input budget about
30 ps later. The worst miss (-24.4 ps, a ``ld_valid`` path) lies within that
shift, and it is not counted as a finding about the design until the script
takes the same reference as the top's run. Its hold figure inside the tiles (-1.5 ps, against +6.4 ps for the
tile alone) is a finding: the tile keeps less hold margin than flat timing
takes from it.
