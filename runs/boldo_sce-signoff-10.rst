signoff-20: the register port without reset on its crossing data, rebuilt from an empty build folder
=====================================================================================================

The change
----------

The register port's crossing data lost its reset (commit 54a4b96):
``answer_data_q`` in the core domain and ``hold_write_q``, ``hold_addr_q``
and ``hold_wdata_q`` in the register-port domain. A reset drops its own
side's level, but the other side may have sampled that level already and
takes the data two of its own cycles later. With the reset on the data, a
core reset cleared ``answer_data_q`` between the ``reg_clk`` side's first
sample of the answer and its load of ``reg_rdata``. The new register-port
check (scripts/reg_port_check.sh, commit a3146b9) showed it on the earlier
RTL::

    1792 failures
    REG-PORT FAIL: answer data changed under the load: sampled 5ce00100 at
    40074.000 ns, loaded 00000000 at 40082.000 ns, last change at 40074.034 ns

and passes on the new RTL::

    REG-PORT PASS (8000 iterations, 16200 answer loads with 1598 across a
    core reset, 18678 request copies with 194 across a port reset)

In that run the answer data was settled at least 8,003 ps before every load
and was kept at least 2,376 ps after it, at the shortest core reset of
eight cycles. The held request was settled at least 1,887 ps before every
copy. The check's two faulty copies of the RTL (tests/cases/reg_port) each
fail with their own reason.

The tile is unchanged. The top is a new design from synthesis on, so the
change was made as a new run of the whole flow, not as an ECO. The chain
stitching no longer ends a chain on one of these registers, since
``scan_out`` must be constant once the reset has acted
(flow/boldo_sce/chains.tcl). In this run no chain would have ended on one,
and the stitching moved nothing.

The run
-------

The machine was new and /var/cache empty. A clean clone of the checkout
was made beside it (so that sign-off's ``lock`` check applies), with its
build folder a link to an empty folder. The tile was built there first,
at commit 11a8d9a (``make tile-final tile-views``, 22:54 to 23:28), while
the RTL change was written. Its inputs are the same at every later commit.
``make signoff THREADS=14`` then ran at 8d0aff4 on that build. The tile's
stages were up to date, and its sign-off passed. The top stopped in the
clock tree step at 23:52:

.. code-block:: text

   [INFO DPL-0034] Detailed placement failed on the following 1 instances:
   [INFO DPL-0035]  wire13695
   [ERROR DPL-0036] Detailed placement failed.
   Error: cts.tcl, 742 DPL-0036

The legalization after the chains are stitched along the tree, and
after repair_design has buffered the new scan wires (175 buffers on 73
nets), found no free site within its default reach for one repeater. That
is the case that the ECO and closing stages already handle for repeaters
over a tile. Commit 823537a gives the tree step's three plain legalizations
the same fallback (DPL-0036 alone, then again within 150 um). ``make
signoff THREADS=14`` at 823537a, started at 00:19 on the same build, took
the top on from the tree step. The fallback legalized the repeater 27.2 um
away:

.. code-block:: text

   cts: legalization stopped (DPL-0036), legalized again within 150 um
   max displacement           27.2 u

Each stage's database, by the first eight digits of its SHA-256, and its
time in seconds:

.. list-table::
   :header-rows: 1

   * - stage
     - database
     - seconds
   * - tile: 1_synth to 6_cts, 7_route, final
     - beb2de6f, dbcb31b2, c551c453, e88640fc, 784fbd81, b889af9a,
       f6cef240, 0595c615, each equal to signoff-18's
     -
   * - top: 1_synth to 4_pdn
     - 8d914e26, 1ba5fe29, d14bc044, ddd04a7f
     -
   * - top: 5_place, 5_1_clone
     - 8f065799, 18078a22
     - 760, 124
   * - top: 6_1_tree, 6_cts
     - 8b648f63, e83cf859
     - 371, 112
   * - top: 7_0_groute, 7_route
     - 9cf153bb, 546ff3ca
     - 1,438, 2,244
   * - top: 7_1_eco_shift
     - 3cb502f2 (one repeater legalized by the 150 um fallback)
     - 211
   * - top: 7_1_eco
     - none: three attempts, the last ended with a violation
     - about 5,400 in all

Global routing ended with no overflow (1,012,821 um). At global route the
top read -61.9 ps setup at SS, and after detailed routing (0 violations,
33.9 minutes on 14 threads) -78.0 ps at SS and -10.3 ps hold at FF on
extracted wires, where signoff-18's route read -82.7 ps.

The ECO stage
-------------

The ECO's shift step passed. Its functional step read -42.1 ps setup at SS
and -10.3 ps hold at FF before its repairs, in each attempt. The detailed
route of the nets it changed stopped twice on a pin without an access point,
and make ran the step again each time with the named nets' wires taken off
(flow/flow.mk, run_stage):

.. code-block:: text

   [ERROR DRT-1231] Pin u_spine/wing\[1\].wgt_data_stage1_q\[36\]$_DFF_P_/SE does not have access point
   eco: detailed routing stopped (DRT-1231), 1 nets named there; the functional step runs again with 1 named nets (exit status 3)
   [ERROR DRT-1231] Pin u_spine/wing\[0\].tile\[3\].wgt_data_stage2_q\[117\]$_DFF_P_/D does not have access point
   eco: detailed routing stopped (DRT-1231), 1 nets named there; the functional step runs again with 2 named nets (exit status 3)

The third attempt's route ran all its iterations. It went from 18
violations, which stood for about twenty iterations, to 3 and then 1, and
ended with that one left:

.. code-block:: text

   violation type: Metal Spacing
     srcs: inst:neighbor\[0\].u_buffer/u_ram net:u_spine/_1446_
     bbox = (278.7350, 103.5180) - (278.7500, 103.5360) on Layer M2
   Error: eco.tcl, 484 eco: 1 violations remain after detailed routing

The marker is 15 nm wide, between a wire of ``u_spine/_1446_`` and map
buffer 0's M2 blockage. The stage stops on any violation, so the top had no
ECO database, and ``signoff-top-inputs`` failed at 03:05. make's second
phase, which runs each check after the first has failed, then started the
ECO over from its shift step. Since the ECO repeats at a fixed thread
count, that would only have repeated the same three attempts. It was
stopped at 03:10.

The fix (commit 9fecb9e): a violation left after the last iteration is
handled as a stop. Its nets' names go to the stopped-nets file and the
step asks make for another attempt, which takes their wires off before
routing, so the router lays them afresh. flow/boldo_sce/router_stops.tcl
now lists the three nets of this run for the ECO's route, so that a
rebuild takes their wires off in its first attempt.

A trial of the fix, eco-8: ``make top-eco THREADS=14`` at 9fecb9e on the
same build, started at 03:10. The shift step gave 3cb502f2 again. The
functional step's first attempt took the wires off the three listed nets
(``7_1_eco: round route: 3 nets on which earlier runs' routes stopped lose
their wires``) and met no DRT-1231 stop. Its route went from 1,076
violations to 93 by the tenth iteration, 21 by the fifteenth and 18 by the
28th, at 04:07, about as the third attempt above had (18 violations for
about twenty iterations). The session had to end before the route did, so
whether the violations left after the last iteration, if any, are cleared
by the next attempt is not known. The trial was stopped with the session.

What this run leaves open
-------------------------

The new design was not signed off in this run. The tile gave SIGNOFF PASS
(28 checks) at 8d0aff4 and again at 823537a. The top has no final database:
its stages up to the detailed route are those in the table above, and the
ECO stage has not yet completed under make. None of the top's sign-off
checks and none of the own checks on its final netlist ran. The stages
after the ECO (the closing stage, finishing, the views) took about 1 hour
40 minutes in signoff-18, and the top's sign-off and the own checks about
another hour, more than this session had left.

