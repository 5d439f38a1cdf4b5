Sign-off of both levels after close-4 (signoff-14)
==================================================

``make signoff THREADS=10`` ran at commit 332df0d on the build whose top
went through eco-5 (the same database as before, by checksum) and close-4
(runs/boldo_sce-close-4.rst), with the bump feed of run ir-1. Placement,
global and detailed routing and the ECO were those of route-10 and eco-5:
the flow files of those stages were unchanged, and their databases in the
build folder matched the recorded checksums (7_0_groute f5a744c2, 7_route
0618f7de, 7_1_eco 5c264301). The closing stage wrote 7_2_close_func
a302035f and 7_2_close 19ea4dfa, and the finishing stage final 30eeed5b.

The tile gave SIGNOFF PASS (28 checks). The top gave SIGNOFF FAIL with 27
checks passing: record failed, and slack, clocks and electrical are open.

.. list-table::
   :header-rows: 1

   * - Check
     - signoff-13 (close-3)
     - signoff-14 (close-4)
   * - ir
     - fail, VSS 2.72% (pads fed at their centre lines)
     - pass, VSS 1.88%, VDD 1.35%
   * - slack, setup
     - -46.2 ps at SS, 7 endpoints
     - -0.9 ps at SS, 3 endpoints, -2.2 ps in all (``res_ready`` to
       ``u_collect/res_data[91]``)
   * - slack, hold
     - -7.9 ps func and -23.7 ps shift at FF
     - pass: 13.4 / 10.9 / 3.7 ps func and 14.9 / 11.0 / 3.7 ps shift at SS
       / TT / FF
   * - slack, pulse width
     - -22.1 ps at ``scan_head_q[9]/CLK``
     - pass
   * - clocks, port skew
     - 91.7 ps at SS (15 over), 109.9 ps at FF
     - 92.0 ps at SS, 97.9 ps at FF, 13 of 869 over, worst
       ``scan_head_q[12]``
   * - clocks, clock pin slew at TT
     - 61 pins, 471.2 ps worst
     - 37 pins, 159.6 ps worst (``scan_head_q[12]/CLK``)
   * - electrical
     - 55 pins, 615.4 ps worst
     - 8 data pins, 620.2 ps worst (``u_spine/_8107_/B``)
   * - record
     - fail (figures of the 40% top)
     - fail on setup and hold slack, which changed by more than 2%; the
       figures of this run are now in runs/signoff.csv
   * - cell area
     - 8,723.6 um2
     - 8,676.5 um2
   * - power at TT on the workload
     - 187.8 mW
     - 187.7 mW

What is left
------------

Setup misses by 0.9 ps at three endpoints in the result collector, from the
``res_ready`` port. The closing stage's own report had setup at +3.4 ps on
the same wires; the sign-off run's figure is 4.3 ps lower.

Clocks. The scan head registers of the east edge hang straight on
``net13377``, a mid-level clock net driven by a repeater (``wire13378``,
x = 454.8 um) that the ECO's repair put on the tree, 117 um from
``scan_head_q[12]`` (x = 571.3 um); leaf buffers of the same net stand at
x = 460, 488 and 549 um. The closing stage split the net by a copy of its
driver, but ``scan_head_q[12]`` stayed on the long half: 159.6 ps of clock
slew at TT and 92 ps after the port registers' mean at SS.

Electrical. Eight data pins on three spine nets, each from a BUFx5 to an
OR4 87 to 116 um away (``u_spine/net10813``, ``net10847``, ``net10829``),
and on the two wing-1 weight stage registers of bit 74 and bit 22. The global
route stage hands its route on unrepaired (runs/boldo_sce-groute-7.rst), and
the closing stage takes a driver up one size a round.

Our own scripts on the final netlists
-------------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - four-state reset (``scripts/four_state.sh``)
     - pass (68 s)
   * - latency
     - pass, 8 cycles in all eight tiles, as the model
   * - scan shift, tile and top
     - pass, 2 and 17 chains
   * - fanout
     - pass, 2,290 flops drive at most 24 loads
   * - SLVT share
     - pass, tile 24.9%, top 10.0%
   * - flat timing (``scripts/flat_timing.sh``)
     - fail: func setup -0.2 ps at SS into ``u_collect/res_data[91]`` (2
       endpoints), and hold -2.1 ps at FF in both modes at 5 endpoints
       into ``u_spine/wing_data[10]``, the OR of the tiles' ``out_data``,
       which the top's run on the tile's Liberty view reads as met; tile
       paths otherwise pass (setup 51.1 ps at SS, hold 2.7 ps at FF)
