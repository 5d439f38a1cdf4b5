# Boldo-SCE

Boldo-SCE is the INT8 sparse 3D convolution engine (mask-sorted implicit GEMM)
of a point-cloud accelerator, hardened in ASAP7 for a 1.06 GHz core clock
(943 ps at SS, 0.63 V, 100 C). A pass takes 256 input points of 32 channels,
64 output points with their 27 neighbour indices and the weights of 27 kernel
offsets, and returns 64 requantized output points. It is built as two levels:
`boldo_tile`, a hardened tile of four MAC columns placed eight times, and
`boldo_sce`, the top with the twelve SRAMs, the sorter, issue, spine and
result collection. The specification is [doc/spec.rst](doc/spec.rst), the
ports and registers are in [doc/interface.rst](doc/interface.rst).

![boldo_sce routed and closed in its 52% outline, 648.0 x 129.6 um (close-6)](runs/boldo_sce-final.png)

**Status: both levels gave SIGNOFF PASS in signoff-16, from a build that
was not made from an empty folder; no release.** One `make signoff`
(signoff-16, commit 3f854df, `signoff` 1.6d, runs/boldo_sce-signoff-7.rst)
gave SIGNOFF PASS for `boldo_tile` (28 checks) and for `boldo_sce` (31
checks), and every own check on the final netlists passed. The top stands
in the specification's 52% outline, 648.0 x 129.6 um: setup +8.0 ps at SS,
hold +3.1 ps at FF in both modes, port registers within 37.5 ps of their
mean clock arrival against 47.2 ps, clock pin slew at most 53.2 ps at TT
against 60 ps, static IR drop 1.88% on VSS against 2.2% (with the bump pads
modelled as joining the M9 straps along their length,
runs/boldo_sce-ir-1.rst). `signoff run --release` passed on both levels on
the same databases.

What is not met: that build was not made from an empty build folder, and
the cloning stage behind it did not repeat, since it ordered cells by
their database handles (runs/build-repeat-3.rst). Cloning, the top's tree
and the closing stage now order cells and nets by name, and the cloning
and tree stages give equal databases under two environments
(runs/build-repeat-4.rst). A rebuild from a clean clone of commit 0719e23
into an empty folder, at another path, gave the tile and the top up to
placement equal by checksum to signoff-16's build (the tile gave SIGNOFF
PASS again), and new databases from cloning on, equal to a trial's through
detailed routing. Its ECO and closing stages then stopped on the router:
after a detailed route stops on a pin without access (DRT-1231), a second
route in the same session keeps the stopped one's violations. Those stages
now end with exit status 3 and make runs them again (runs/boldo_sce-eco-7.rst,
runs/boldo_sce-close-7.rst); the ECO so mended reached -7.2 ps setup at SS
and -25.9 ps hold at FF, and the rebuilt top has not been closed. The
committed files therefore do not rebuild signoff-16's design. A `make
signoff` of commit 52741dc in a clean clone into an empty folder on a new
machine (signoff-17, runs/boldo_sce-signoff-8.rst) gave SIGNOFF PASS for
the tile again, with its databases equal to signoff-12's, and the top's
databases equal to that rebuild's through the ECO (7_1_eco edcba9bc). Its
closing stage then stopped in the fix step's legalization (DPL-0036, on a
new clock buffer, runs/boldo_sce-close-8.rst), so the top was not signed
off in that run, and the design that the committed files build has no
sign-off result yet. The closing stage's legalization now falls back to a
wider reach on that stop, as the ECO's does; that has not yet run through
to sign-off. The global route stage still hands
its route on unrepaired (runs/boldo_sce-groute-7.rst). Nothing is tagged as
a release. The RTL was frozen at commit 9348382 and has changed once since,
for the scan head registers (see the specification's RTL freeze section).

## Targets and results

| target | specification | measured | run, commit |
| --- | --- | --- | --- |
| core clock, every mode and corner | 943 ps, 30 ps setup and 8 ps hold uncertainty, 5% OCV | tile: +6.1 ps setup, +6.4 ps hold; top: +8.0 ps setup at SS, +3.1 ps hold at FF (both modes) | signoff-12, 3812096; signoff-16, 3f854df |
| dense output tile | at most 13,824 issue cycles | 13,824 | bench `test=workload` on RTL, 486d289 |
| pass changeover | stated in the specification | 271 cycles (pass period 14,095) | bench `test=workload`, 486d289 |
| feature read to accumulator update | at most 11 cycles, equal in all tiles | 8 in all eight tiles, equal to the model | scripts/latency.py on the final netlists of signoff-16, 3f854df |
| tile cells (planned 24,000) | sign-off size | 23,250 synthesized, 26,192 final | runs/synthesis-1.rst, signoff-12 |
| top cells (planned 17,000) | sign-off size: 1.5 x 34,000 logic cells | 56,196 synthesized, 49,239 logic cells | signoff-16, 3f854df |
| utilization | tile 58%, top 52% at the start | tile 58.0%; top 52.3% after placement in its 52% outline | flow reports: place-10, 3812096; place-7, 937c9f8 |
| outline | 5:1, one tile outline; die at most 84,000 um2 (top), 6,120 um2 (tile) | top 648.0 x 129.6 um (83,981 um2); tile 115.56 x 52.92 um (6,115 um2) | signoff-16, 3f854df; signoff-12 |
| layers | tile M6, top M7, power M8 and M9 | nothing above M6 in the tile, above M7 in the top (sign-off routing) | signoff-12; signoff-16, 3f854df |
| static IR drop | 0.8% tile, 2.2% top | tile 0.33% at 8.26 mW; top VSS 1.88%, VDD 1.35% at 187.9 mW, fed along each bump pad (2.72% on VSS fed at the pads' centre lines, signoff-13) | signoff-12; signoff-16, 3f854df (ir-1 gave the same on signoff-13's database) |
| SLVT share | at most 35% per level | tile 24.9%, top 10.0% (final netlists) | scripts/vt_share.py, signoff-16, 3f854df |
| bench, coverage, mutants, gate-level runs | sign-off function checks | PASS at both levels | signoff-12; signoff-16, 3f854df |
| broadcast, issue, skip fanout | at most 24 loads after routing | at most 24 on the final top (2,290 flops) | scripts/fanout.tcl, signoff-16, 3f854df |
| scan shift through every chain | own check | both chains of the tile and all 17 of the top shift cleanly on the final netlists | scripts/scan_shift.sh, signoff-16, 3f854df |
| flat timing across both levels | own check | passes: hold +2.4 ps at FF, setup +6.8 ps at SS, both modes | scripts/flat_timing.sh, signoff-16, 3f854df |
| no output unknown after reset, as the specification's reset table gives | own check | passes on the RTL and on the final netlists | scripts/four_state.sh, signoff-16, 3f854df |

Figures that rest on the fakeram Liberty views, which are typical-only, are
estimates.

## Tools

The project needs the installed sign-off command `signoff` (the project's
sign-off: only its SIGNOFF PASS signs a level off), OpenROAD-flow-scripts
with its ASAP7 platform in `$FLOW_HOME` (default /opt/orfs/flow), OpenROAD,
OpenSTA (`sta`, for the flat timing check), Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout, Python 3 and `setarch` from util-linux.
Nothing from the kit or the platform is copied into this repository.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It lints the RTL, runs the reference model's tests, builds the documents,
runs our own checks (each also on a bad input, the scan shift check on
eleven small netlists), runs `signoff` on the bench
with its coverage and mutants, takes the tile through placement, runs
`signoff --early` on both levels and holds the placed tile to its floorplan
and scan targets. A trial of commit 188cc4c in a fresh clone, with an empty
HOME, passed in 21.4 minutes at 8 threads, with the top's clock tree and
placement stages of a `make signoff` running beside it (9375e63 took 17.3
minutes beside the top's ECO stage).

Other targets:

| target | result |
| --- | --- |
| `make tile-place`, `make top-place` | the flow stages up to placement, each stage's database under build/ |
| `make tile-final`, `make tile-views` | the tile's routed database and GDS, and its LEF and Liberty at the slow, typical and fast corners |
| `make top-groute` | the top through global routing and its repair (7_0_groute.odb, with a congestion report and map), where an outline or placement is judged |
| `make top-final`, `make top-views` | the same as for the tile, with the top's timing ECO and closing ECO stages ahead of finishing |
| `make handoff` (or `handoff-tile`, `handoff-top`) | GDS, LEF, Liberty, the netlist with and without physical cells, SPEF and the SDC of both modes in build/handoff/LEVEL/, with a manifest of SHA-256 sums and the commit |
| `make handoff-readback`, `handoff-readback-cases` | each level's hand-off LEF and Liberty read back into OpenROAD and OpenSTA and timed, one corner a session; the same seen failing on bad copies |
| `make signoff` | both levels rebuilt to GDS where needed, `signoff` on each, then our own checks on the final netlists, with one summary line a check |
| `make check-four-state-final`, `check-latency-final`, `check-scan-final`, `check-fanout-final`, `check-vt-final`, `check-flat-timing` | each of those own checks alone |
| `make pictures` | copies the top's routed and final layout pictures from the build folder into runs/, for a record; no build step writes into the checkout |
| `make bench-columns2` | the bench with two columns |
| `make cases` | regenerate tests/cases from the model |

`make signoff` runs the tile's sign-off beside the top's stages, then
every other check, each even after one has failed, and succeeds
only when both levels give SIGNOFF PASS and every own check passes. The top
is built on the tile's routed views. `make ci` builds it on an abstract of
the placed tile instead (`TILE_VIEW_SOURCE=placed`), since CI never routes,
and a change between the two redoes the top from synthesis. build/ may be a
link to a cache folder; every result is rebuilt from the committed files.
Each stage's thread count is fixed in flow/flow.mk, since a stage repeats
exactly only at the count it ran with, and each stage writes its database's
SHA-256 beside its log.

## Layout of the repository

| folder | contents |
| --- | --- |
| rtl/ | SystemVerilog, one module per file |
| tb/ | the top-level bench, and behavioural models of the three SRAMs |
| model/ | the Python reference model and its tests |
| tests/ | generated test cases with their generator, and our own check benches |
| constraints/ | SDC by level and mode (`func`, `shift`) |
| flow/ | ORFS synthesis settings and our own OpenROAD stages |
| scripts/ | our own checks: floorplan and scan targets, SLVT share, four-state reset, latency, fanout, scan shift |
| signoff/ | sign-off configurations, the specification's limits and the pending list |
| doc/ | specification, interface, review table, integration notes |
| runs/ | the table of runs and a record of each run that decided something |
