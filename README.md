# Wheel-track elevation accumulator

The accumulator builds a scrolling elevation grid of the road ahead from
rectified stereo disparity, and streams a height and variance profile along the
two wheel tracks to the suspension controller. It is an ASAP7 block at 943 ps
(1.06 GHz) at SS: a top level with one front-end partition and four copies of a
grid-tile partition, 35 SRAM macros, memory BIST and full scan.

<img src="runs/elevation_accumulator_route.png" width="420" alt="Routed top level (run top-s, release 1.1) on the L outline: tiles 0 to 2 in the long leg, front end and tile 3 in the short leg, with the north-east notch empty">

**Status: main is not signed off.** Main carries new RTL on every level: the
cell arithmetic, so that a cell's S / W stays the weighted mean of its
updates and S stays inside its field (`doc/interface.rst`, Cell arithmetic),
a request that waits when the core becomes ready taken before the next
header, the MBIST result kept through a core reset, and `disp_tready` and
`prof_tvalid` closed from the first cycle of a core reset
(`runs/cell_arithmetic.txt`, `runs/control_reset_fixes.txt`). A
`make -k -j3 signoff` from a fresh clone of commit bc43e0f laid out the tile
and the front end, which sign off on main's RTL (runs tile-f and fe-f,
SIGNOFF PASS on commit dd6cb76 in that build folder). The top is not signed
off. Run top-u stopped in its ECO's detailed route (DRT-1231) with hold at FF
short on `prof_tready`'s paths to the profile output registers. Run top-v,
with the ECO mended, reached a final database whose sign-off passes setup
(+6.3 ps at SS), hold (+2.5 ps at FF), DRC, LVS and IR drop, but fails the
port clock skew (63.2 ps against 47.15 ps, the profile port's leaf clock) and
the outline goal (123,252 um2 against 120,420 um2: the partitions' cores are
sized from their synthesized cells, and the tile's grew with the revised
arithmetic), and flat timing misses by 12.2 ps of hold at FF
(`runs/layout_cell_arithmetic.rst`, `signoff/pending`). The hand-off views and the last release are release 1.1's
(commit 88dd44f), whose figures stand in the table beside main's.

Release 1.1 is commit 88dd44f. One uninterrupted `make -k -j3 signoff` of that commit, from
a fresh clone with an empty build folder, ended in SIGNOFF PASS on the tile
(run tile-d), the front end (run fe-e) and the top (run top-s), with the
outline goal, the project's checks (the notch check among them) and flat
timing in all three modes at SS and FF passing on the final netlists.
`signoff run --release` then passed on each level, and `make handoff` and
`make handoff-record` wrote and listed the hand-off views
(`runs/release.rst`, Release 1.1). The figures below come from that build
of commit 88dd44f, except the flat timing at the top's ports and the DRC draw
with `--seed 2`, which were measured on run top-s in the working checkout,
whose databases are the same bytes. Release 1.0 (commit e7747a9) and its
figures are in `runs/release.rst`.

Main has moved on from release 1.1 in the top's ECO and the testbench. The
ECO now routes its own nets on guides clear of the partitions' edge strips,
so that its router ends without markers and no second routing pass follows.
Run top-t (commit d936924, make on a copy of the release 1.1 build folder,
which reran only the top's ECO, marker and final stages) signs off,
`--release` included, with the same final netlist, setup +35.1 ps at SS,
hold +9.4 ps at FF and flat timing as in the table (`runs/top_routing.rst`,
`runs/top_t.txt`). Its hand-off views differ from release 1.1's in the top's
GDS, SPEF and Liberty files only; they are not a release, and no clean clone
of that commit has been built. The bench's `edges` run now offers every
header length class to an idle port, and passes on every level's RTL and
final netlists with release 1.1's mutant counts (run tb-b,
`runs/bench_tb_b.txt`).

## Targets

| Target | Specification | Main (runs tile-f, fe-f, top-v) | Release 1.1 (commit 88dd44f) | Where it comes from |
|---|---|---|---|---|
| Core clock at SS, 943 ps | setup met in every mode | tile +21.3 ps, front end +8.9 ps, top +6.3 ps | tile +23.7 ps, front end +12.8 ps, top +35.1 ps | sign-off runs tile-d, fe-e, top-s |
| Hold at FF | met | tile +5.5 ps, front end +9.7 ps, top +2.5 ps | tile +6.6 ps, front end +9.1 ps, top +8.7 ps | as above |
| Slew at every pin | at most 320 ps | met on every level | met on every level; top worst 261 ps at SS | as above |
| Flat timing across both levels | met | missed: hold -12.2 ps at FF, setup -0.3 ps at SS | met: setup +13.6 ps at SS, hold +6.6 ps at FF, both inside the partitions; at the top's ports +34.7 ps and 14.0 ps | `runs/release_1_1.txt`; ports: `runs/flat_timing_top_s.txt` |
| Outline, fixed at RTL freeze | die area at most 120,420 um2 | missed: 123,252 um2 | 120,419.4 um2, notch free in the GDS and the LEF view | sign-off run top-s, `make check-notch` (`runs/release_1_1.txt`) |
| Sustained rate, road-scene workload | at least 0.7 points per cycle | 1.000 (run tb-c) | 1.000 | bench run `workload` |
| MBIST over 35 macros | at most 12,000 core cycles | 2,620 (RTL bench, run tb-c); 2,621 at gate level on the final netlists | 2,620 (RTL bench); 2,621 at gate level on the final netlists | `runs/release_1_1.txt` |
| Cells: tile, front end, top | about 20,000, 24,000, 10,000 | 16,909, 41,383, 9,712 (sign-off's count of logic cells) | 17,581, 45,680, 12,801 after routing (128,805 in all) | `make cell-counts`; per unit in the specification's Planned size |
| Utilization per partition | 53% | tile 53.0%, front end 53.7% | tile 53%, front end 54% after routing | flow's final reports |
| SLVT share | at most 32% | tile 8.4%, front end 18.3%, whole design 11.5% | tile 7.8%, front end 13.7%, whole design 9.5% | `runs/release_1_1.txt` |
| Scan chains | at most 300 flops | tile 176, front end 179, 284 the longest of the whole design; shift passes on every final netlist | tile 167, front end 179, top 275; shift passes on every final netlist | as above |
| One mux of test logic at each macro pin | held | held at all 2,590 macro input pins | held at all 2,590 macro input pins | as above |
| Static IR drop | 1% partition, 2% top | tile 0.23%, front end 0.62%, top 1.18% | tile 0.25%, front end 0.61%, top 0.98% (VDD) and 1.09% (VSS) | sign-off runs |
| Port clock skew at the top | at most 5% of the period (47.15 ps) | missed: 63.2 ps at SS | 31.2 ps at SS (core clock) | sign-off run top-s |
| Channels between partitions | at most 12 um | not measured | 10.8 um, spine 11.88 um | top floorplan check |
| DRC, LVS, routing | clean | clean on every level | clean on every level (top: 258 rules, no marker; no short or open among 13,335 nets) | sign-off runs tile-d, fe-e, top-s |
| DRC over further draws | clean | not run | no marker; windows through the deck: top 347 of 1,247, tile 58 of 169, front end 61 of 130 | sign-off draw and `--seed 2` on top-s; tile-d and fe-e as drawn before (`runs/drc_coverage.rst`) |

Figures that rest on the SRAMs' typical-only timing views or their assumed
power are estimates (`runs/handoff_record.txt`).

## What is closed and what is open

Closed on main: the specification, the reference model and the
self-checking testbench with the revised cell arithmetic and the control and
reset fixes; mutants of all three levels (every survivor has a run that
settles it or an answer from the earlier draw, `doc/verification.rst`); the
tile and the front end from RTL to signed-off GDS (runs tile-f and fe-f).

Open on main (`signoff/pending`): the top's sign-off. Run top-v misses the
port clock skew at the top (the profile port's leaf clock comes late, and the
ECO's port-register move measures a mean of its own), the outline goal (the
flow sizes each partition's core from its cells, and does not yet hold the
sizes frozen at RTL freeze), and flat timing (a capture register that the ECO
moved to a later leaf). The hand-off views and a release of main follow once
the top signs off. A fabric reset released as an MBIST run ends can leave
MBIST_BUSY set, found by reading the RTL and not mended (`doc/verification.rst`,
Limits). What the chip must still allow for (untimed scan capture, no test
patterns, the IR-drop split) is in `doc/integration.rst`, What stays open.

Release 1.1 closed every level from RTL to signed-off GDS, flat timing, the
hand-off views with their release record (`runs/handoff_record.txt`), an LEF
view of the top that leaves the notch free, the hand-off documents and the
project's own checks on its final netlists.

Earlier CI timings and run history are in `runs/history.rst`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `common/`, `front_end/`, `tile/`, `top/` |
| `sim/macros/` | simulation models of the four SRAM macros |
| `model/` | bit-exact reference model |
| `tb/` | self-checking top-level testbench |
| `constraints/` | SDC per level and mode (`func`, `mbist`, `shift`) |
| `flow/` | Tcl flow per level (setup, floorplan, power grid, pins, clock) and shared Tcl in `flow/lib/` |
| `signoff/` | sign-off configuration and the specification's limits per level, `pending` |
| `designs/` | design description per level for `signoff` |
| `doc/` | specification, interface, budgets, design review, verification |
| `runs/` | run table, run records, layout pictures |
| `scripts/`, `tests/` | the project's own checks and their bad inputs |

## Tools

The flow needs the tools installed on the machine: OpenROAD and
OpenROAD-flow-scripts (asap7 platform), Yosys with read_slang, Verilator,
Icarus Verilog, KLayout, Python 3 and GNU make. Sign-off is the machine's
`signoff` command, and only its SIGNOFF PASS counts as signed off.

## Commands

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: lock, design, testbench, coverage and mutants on every level, the tile's flow through global placement with its floorplan, MBIST, SLVT and scan checks, every check's bad input, the long refresh run, and `signoff --early` on every level |
| `make place` | every level through global placement |
| `make LEVEL-route`, `make LEVEL-final` | clock tree, routing, ECO on the routed database (where `flow/LEVEL/eco.tcl` exists: the front end and the top) and final database |
| `make -k -j3 signoff` | every level from a clean checkout to GDS (the partitions side by side), `signoff` on each, and the project's checks and flat timing on the final netlists, the notch check on the top's LEF view and GDS, and the long refresh run; 3 h 17 min for release 1.1 (commit 88dd44f) |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF and SDC of each level in `build/handoff` |
| `make handoff-record` | the release record of `build/handoff`: every file with its size and SHA-256, each Liberty view's corner and parasitics, its delays against the other corners' (fast below typical below slow), and the typical-only SRAM models (`runs/handoff_record.txt`) |
| `make checks`, `make check-cases` | the project's own checks (MBIST structure, SLVT share, scan shift, reset X, notch), and each seen to fail on its bad input |
| `make check-refresh` | the bench's long refresh run (277 frames), which the sign-off bench's time budget leaves out |
| `make cell-counts` | standard cells per level and unit after synthesis and routing (`build/cell_counts.rst`) |
| `make clock-insertion` | clock insertion and skew per level and between partition and top port registers (`runs/clock_insertion.txt`) |
| `make handoff-docs` | the generated parts of the hand-off documents: MBIST map, pin tables and port-group slack |
