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

![boldo_sce routed and closed in its 52% outline, 648.0 x 129.6 um (close-5)](runs/boldo_sce-final.png)

**Status: not signed off.** `boldo_tile` signs off (SIGNOFF PASS, 28
checks, `signoff` 1.6d, signoff-12, and again in signoff-15). `boldo_sce`
does not. Its last `make signoff` (signoff-15, commit 78cf2f1,
runs/boldo_sce-signoff-6.rst) ran on the top in the specification's 52%
outline, 648.0 x 129.6 um, which meets the outline goal, after its timing
ECO (eco-5) and closing stage (close-5). It gave SIGNOFF FAIL with 28 checks
passing. Setup (+4.3 ps at SS) and hold (+2.0 ps at FF, both modes) pass,
and static IR drop passes (VSS 1.88%, VDD 1.35% against 2.2%, with the bump
pads modelled as joining the M9 straps along their length,
runs/boldo_sce-ir-1.rst). Our own scripts pass on the final netlists except
flat timing, which finds hold 1.6 ps short at FF on one tile-output path
that the tile's Liberty view reads as met. The slack check failed only on its pending row,
which had nothing left under it and is removed. Open: clocks (port skew
93.0 ps against 47.2 ps at the east scan head registers, and one clock pin
at 87.3 ps of slew) and electrical (one clock buffer input at 326.6 ps
against 320 ps, on the same branch). The global route stage still hands its
route on unrepaired (runs/boldo_sce-groute-7.rst). This build was not made
from an empty build folder: placement to the ECO were carried over from the
build of signoff-13, whose databases matched the recorded checksums, and
the closing stage's functional rounds were not run again for its fix step
(runs/boldo_sce-close-5.rst). A whole rebuild repeated placement, global and
detailed routing by checksum (runs/build-repeat-2.rst). All open items are listed in
[signoff/pending](signoff/pending). The RTL was frozen at commit 9348382
and has changed once since, for the scan head registers (see the
specification's RTL freeze section).

## Targets and results

| target | specification | measured | run, commit |
| --- | --- | --- | --- |
| core clock, every mode and corner | 943 ps, 30 ps setup and 8 ps hold uncertainty, 5% OCV | tile: +6.1 ps setup, +6.4 ps hold; top: +4.3 ps setup at SS, +2.0 ps hold at FF (both modes) | signoff-12, 3812096; signoff-15, 78cf2f1 |
| dense output tile | at most 13,824 issue cycles | 13,824 | bench `test=workload` on RTL, 486d289 |
| pass changeover | stated in the specification | 271 cycles (pass period 14,095) | bench `test=workload`, 486d289 |
| feature read to accumulator update | at most 11 cycles, equal in all tiles | 8 in all eight tiles, equal to the model | scripts/latency.py on the final netlists of signoff-15, 78cf2f1 |
| tile cells (planned 24,000) | sign-off size | 23,250 synthesized, 26,192 final | runs/synthesis-1.rst, signoff-12 |
| top cells (planned 17,000) | sign-off size: 1.5 x 34,000 logic cells | 56,196 synthesized, 49,239 logic cells | signoff-15, 78cf2f1 |
| utilization | tile 58%, top 52% at the start | tile 58.0%; top 52.3% after placement in its 52% outline | flow reports: place-10, 3812096; place-7, 937c9f8 |
| outline | 5:1, one tile outline; die at most 84,000 um2 (top), 6,120 um2 (tile) | top 648.0 x 129.6 um (83,981 um2); tile 115.56 x 52.92 um (6,115 um2) | signoff-15, 78cf2f1; signoff-12 |
| layers | tile M6, top M7, power M8 and M9 | nothing above M6 in the tile, above M7 in the top (sign-off routing) | signoff-12; signoff-15, 78cf2f1 |
| static IR drop | 0.8% tile, 2.2% top | tile 0.33% at 8.26 mW; top VSS 1.88%, VDD 1.35% at 187.7 mW, fed along each bump pad (2.72% on VSS fed at the pads' centre lines, signoff-13) | signoff-12; signoff-15, 78cf2f1 (ir-1 gave the same on signoff-13's database) |
| SLVT share | at most 35% per level | tile 24.9%, top 10.0% (final netlists) | scripts/vt_share.py, signoff-15, 78cf2f1 |
| bench, coverage, mutants, gate-level runs | sign-off function checks | PASS at both levels | signoff-12; signoff-15, 78cf2f1 |
| broadcast, issue, skip fanout | at most 24 loads after routing | at most 24 on the final top (2,290 flops) | scripts/fanout.tcl, signoff-15, 78cf2f1 |
| scan shift through every chain | own check | both chains of the tile and all 17 of the top shift cleanly on the final netlists | scripts/scan_shift.sh, signoff-15, 78cf2f1 |
| flat timing across both levels | own check | fails at one place: hold -1.6 ps at FF at 2 endpoints into the spine's wing_data register from the tiles' out_data, which the tile's Liberty view reads as met; setup +4.2 ps at SS | scripts/flat_timing.sh, signoff-15, 78cf2f1 |
| no output unknown after reset, as the specification's reset table gives | own check | passes on the RTL and on the final netlists | scripts/four_state.sh, signoff-15, 78cf2f1 |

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
and scan targets. A trial of commit e58dbbd in a fresh clone, with an empty
HOME, passed in 17.5 minutes at 8 threads, with flow runs of the top
beside it.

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
| `make bench-columns2` | the bench with two columns |
| `make cases` | regenerate tests/cases from the model |

`make signoff` runs every check even after one has failed, and succeeds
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
