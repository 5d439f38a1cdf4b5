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

![boldo_sce of the current design after detailed routing, in its 52% outline, 648.0 x 129.6 um, before its ECO and closing stages, not signed off (signoff-23, 7_route 28229ccd)](runs/boldo_sce-route.png)

**Status: the current design is not signed off.** Two register-port
changes since signoff-19 change the top from synthesis on: the crossing
data lost its reset (commit 54a4b96), and the `reg_clk` side takes an
answer only after it has seen the answer level low since it raised the
request (commit 14a41fe), see the specification's RTL freeze section. The
tile is unchanged and gives SIGNOFF PASS (28 checks; signoff-20 to
signoff-23). The layout of the first change alone (signoff-20 to
signoff-22, runs/boldo_sce-signoff-10.rst to runs/boldo_sce-signoff-12.rst)
was closed and finished but failed the top's sign-off on port skew (seven
port registers up to 63 ps from the mean clock arrival against 47.15 ps),
clock pin slew (71.5 ps at TT against 60) and the VSS drop (2.34% against
2.2%), and flat timing missed by 101.6 ps into `u_tile_0`. Three of those
misses came from the flow's own reading of the layout and were mended
before the new run: the top's SDC now holds every pin, the tiles' inputs
included, to 320 ps (commit 9a15344), and the closing stage measures port
registers against the clock's mean over all its registers, as sign-off
does, and takes out a split clock leaf copy that legalization puts far
from its sinks (commit c7f6400). Both changes are laid out together in one
new run from synthesis, signoff-23 (runs/boldo_sce-signoff-13.rst): its
route ended with 0 violations and -51.6 ps setup at SS, its timing ECO with
0 violations, -12.7 ps setup at SS and -13.1 ps hold at FF on extracted
wires (7_1_eco d8838fe7). The closing stage's first step stalled in the
dense north end of the channel between the neighbor-map buffers (3,092
violations after 25 iterations), which its resumed attempts cleared, and
then stopped in its second round on a missing file, which commit f329292
mends; the stage must run again from 7_1_eco. The top of the current design has no final database and
no sign-off run. The VSS drop's cause (rails between feature banks 3 and
4 fed from one end) is not changed.

The design before those changes, at commit 8538b50, gave SIGNOFF PASS for
both levels (signoff-19, runs/boldo_sce-signoff-9.rst), with every own
check on the final netlists passing, on a build whose stages before the
closing stage were made from an empty folder (signoff-18). Its figures
stand in the table below where a run of that design is named: setup
+12.9 ps at SS, hold +3.8 ps at FF (func) and +4.0 ps (shift), port
registers within 31.2 ps of their mean clock arrival against 47.15 ps,
clock pin slew at most 52.2 ps at TT, static IR drop 1.88% on VSS against
2.2%. They are not figures of the current design.

What is not met: the top of the current design is not yet closed,
finished or signed off; its own checks have not run on its final
netlists; nothing is tagged. Listed weaknesses: in the superseded layout
of signoff-21 and signoff-22, the ECO database was
made by the ECO's resumed attempt run by hand from make's recipe, with the
figures of its report written by hand, and the closing stage ran its
functional step's attempts from the third on by hand from make's recipe at
08ec728, on the second attempt's routed database, after two attempts under
earlier forms of the resumed route, and its content stamp and its
database's date were set by hand; a rebuild by make has not been seen to
give either database; the closing stage's incremental global route can
guide the nets it changes far round on M2 and M3, and the route stage left
spine nets to the tiles up to 8.7 times as long as their pins' spread
(runs/boldo_sce-signoff-12.rst); the closing stage's functional step gave
two databases from the same input and scripts in signoff-18 and signoff-19
(76330cfe, 63c1618b), with equal figures, cause unknown; the global route
stage hands its route on unrepaired (runs/boldo_sce-groute-7.rst); sign-off's mutant 16 (weight buffer 0's write enable stuck at 1) survives
and changes no port, as argued in the commit that added the counter tests
(8d0aff4).

## Targets and results

| target | specification | measured | run, commit |
| --- | --- | --- | --- |
| core clock, every mode and corner | 943 ps, 30 ps setup and 8 ps hold uncertainty, 5% OCV | tile: +6.1 ps setup, +6.4 ps hold; top: +12.9 ps setup at SS, +3.8 ps hold at FF (func), +4.0 ps (shift) | signoff-18, 6e6f537 (tile); signoff-19, 8538b50 |
| dense output tile | at most 13,824 issue cycles | 13,824 | bench `test=workload` on RTL, 486d289 |
| pass changeover | stated in the specification | 271 cycles (pass period 14,095) | bench `test=workload`, 486d289 |
| feature read to accumulator update | at most 11 cycles, equal in all tiles | 8 in all eight tiles, equal to the model | scripts/latency.py on the final netlists of signoff-19, 8538b50 |
| tile cells (planned 24,000) | sign-off size | 23,250 synthesized, 26,192 final | runs/synthesis-1.rst, signoff-12 |
| top cells (planned 17,000) | sign-off size: 1.5 x 34,000 logic cells | 56,196 synthesized, 49,239 logic cells | signoff-18, 6e6f537 |
| utilization | tile 58%, top 52% at the start | placed: tile 58.0%, top 52.3%; floorplan reports, with scan flops: tile 58.7%, top 52.2% | scripts/check_floorplan.tcl on the placed databases and the floorplan stages' reports, signoff-20, 8d0aff4 |
| outline | 5:1, one tile outline; die at most 84,000 um2 (top), 6,120 um2 (tile) | top 648.0 x 129.6 um (83,981 um2); tile 115.56 x 52.92 um (6,115 um2) | signoff-19, 8538b50; signoff-18, 6e6f537 |
| layers | tile M6, top M7, power M8 and M9 | nothing above M6 in the tile, above M7 in the top (sign-off routing) | signoff-18, 6e6f537; signoff-19, 8538b50 |
| static IR drop | 0.8% tile, 2.2% top | tile 0.33% at 8.26 mW; top VSS 1.88%, VDD 1.36% at 187.9 mW, fed along each bump pad (2.72% on VSS fed at the pads' centre lines, signoff-13) | signoff-18, 6e6f537; signoff-19, 8538b50 |
| SLVT share | at most 35% per level | tile 24.9%, top 10.0% (final netlists) | scripts/vt_share.py, signoff-19, 8538b50 |
| bench, coverage, mutants, gate-level runs | sign-off function checks | PASS at both levels | signoff-19, 8538b50 |
| broadcast, issue, skip fanout | at most 24 loads after routing | at most 24 on the final top (2,290 flops) | scripts/fanout.tcl, signoff-19, 8538b50 |
| scan shift through every chain | own check | both chains of the tile and all 17 of the top shift cleanly on the final netlists | scripts/scan_shift.sh, signoff-19, 8538b50 |
| flat timing across both levels | own check | passes: hold +3.5 ps at FF, setup +12.9 ps at SS, both modes | scripts/flat_timing.sh, signoff-19, 8538b50 |
| no output unknown after reset, as the specification's reset table gives | own check | passes on the RTL and on the final netlists | scripts/four_state.sh, signoff-19, 8538b50 |
| register port's crossing data unchanged from the other side's first sample of its level to its use, under resets of either domain; each read acknowledged on its own answer after a core reset, with 0, 650 and 943 ps on the crossings | own check | passes on the RTL: 8,000 swept resets, 1,598 answer loads and 194 request copies with a reset edge between sample and use; 21,216 late-answer steps, 3,715 of them with a late answer still high when its acknowledge fell | scripts/reg_port_check.sh |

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
eleven small netlists, the register port check on two faulty copies of its
RTL), runs `signoff` on the bench
with its coverage and mutants, takes the tile through placement, runs
`signoff --early` on both levels and holds the placed tile to its floorplan
and scan targets. A trial of commit 188cc4c in a fresh clone, with an empty
HOME, passed in 21.4 minutes at 8 threads, with the top's clock tree and
placement stages of a `make signoff` running beside it; commit d1aa907, on
a faster machine, passed in 12.5 minutes beside the top's placement and
clock tree stages of signoff-20, commit 2c20fa8 in 10.5 minutes beside
the closing stage's route of signoff-21, and commit 2c8e627 in 13.9
minutes beside the top's sign-off run of signoff-22.

Other targets:

| target | result |
| --- | --- |
| `make tile-place`, `make top-place` | the flow stages up to placement, each stage's database under build/ |
| `make tile-final`, `make tile-views` | the tile's routed database and GDS, and its LEF and Liberty at the slow, typical and fast corners |
| `make top-groute` | the top through global routing and its repair (7_0_groute.odb, with a congestion report and map), where an outline or placement is judged |
| `make top-final`, `make top-views` | the same as for the tile, with the top's timing ECO, closing ECO and slow-pin reroute stages ahead of finishing |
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
| scripts/ | our own checks: floorplan and scan targets, SLVT share, four-state reset, register port under resets, latency, fanout, scan shift |
| signoff/ | sign-off configurations, the specification's limits and the pending list |
| doc/ | specification, interface, review table, integration notes |
| runs/ | the table of runs and a record of each run that decided something |
