# Wheel-track elevation accumulator

The accumulator builds a scrolling elevation grid of the road ahead from
rectified stereo disparity, and streams a height and variance profile along the
two wheel tracks to the suspension controller. It is an ASAP7 block at 943 ps
(1.06 GHz) at SS: a top level with one front-end partition and four copies of a
grid-tile partition, 35 SRAM macros, memory BIST and full scan.

<img src="runs/elevation_accumulator_route.png" width="420" alt="Routed top level (run top-w, release 1.2) on the L outline: tiles 0 to 2 in the long leg, front end and tile 3 in the short leg, with the north-east notch empty">

**Status: release 1.2 signs off.** Release 1.2 is the build of commit
3bd1f97: the revised cell arithmetic, the request, MBIST result and reset-entry
fixes, the REFRESH forwarding fix in the tile and the MBIST flag fix in the
register slave (`runs/cell_arithmetic.txt`, `runs/control_reset_fixes.txt`,
`runs/refresh_forwarding.txt`, `runs/mbist_fabric_reset.txt`), laid out once
on every level (runs tile-g, fe-g and top-w, `runs/layout_refresh_mbist.rst`).
Every level ends in SIGNOFF PASS, with `signoff run --release` too, and flat
timing, the project's checks on the final netlists, the long refresh run and
the skewed MBIST run pass (`runs/release_1_2.txt`). `signoff/pending` is
empty. The build was one `make -k -j3 signoff` from a fresh clone of commit
3175d0a with an empty build folder, pulled forward while it ran to commits
that change the testbench, the documents and, before the top's floorplan,
the top's clock stage and ECO. Its top sign-off failed only on the two pending
rows under which nothing failed any more, which commit 3bd1f97 removed, and
the sign-off runs were then repeated in the same folder with every stage up
to date. One uninterrupted `make -k -j3 signoff` of the same flow from an
empty folder (commit 5a9c9c3, 2 h 23 min, exit code 0) then rebuilt every
level's final database and netlist with the same bytes, and ended in SIGNOFF
PASS on every level with flat timing and the project's checks passing
(`runs/release.rst`, Release 1.2).

## Targets

| Target | Specification | Release 1.2 (commit 3bd1f97; runs tile-g, fe-g, top-w) | Release 1.1 (commit 88dd44f) | Where it comes from |
|---|---|---|---|---|
| Core clock at SS, 943 ps | setup met in every mode | tile +8.6 ps, front end +7.4 ps, top +12.7 ps | tile +23.7 ps, front end +12.8 ps, top +35.1 ps | sign-off runs (`runs/release_1_2.txt`) |
| Hold at FF | met | tile +5.8 ps, front end +10.1 ps, top +11.0 ps | tile +6.6 ps, front end +9.1 ps, top +8.7 ps | as above |
| Slew at every pin | at most 320 ps | met on every level | met on every level; top worst 261 ps at SS | as above |
| Flat timing across both levels | met | met: setup +8.6 ps at SS, hold +5.8 ps at FF, both inside the tile, in all three modes | met: setup +13.6 ps at SS, hold +6.6 ps at FF | `make signoff-flat-timing` (`runs/release_1_2.txt`) |
| Outline, fixed at RTL freeze | die area at most 120,420 um2 | 120,419.4 um2, notch free in the GDS and the LEF view | 120,419.4 um2 | sign-off goals, `make check-notch` |
| Sustained rate, road-scene workload | at least 0.7 points per cycle | 1.000 | 1.000 | bench run `workload` in every sign-off |
| MBIST over 35 macros | at most 12,000 core cycles | 2,620 (RTL bench); 2,621 at gate level on the final netlists | 2,620; 2,621 | sign-off bench, `make check-mbist-gatesim` |
| Cells: tile, front end, top | about 20,000, 24,000, 10,000 | 19,471, 45,916, 14,284 after routing (138,084 in all) | 17,581, 45,680, 12,801 (128,805 in all) | `make cell-counts`; per unit in the specification's Planned size |
| Utilization per partition | 53% | tile 54.4%, front end 54.0% after routing (cores held at their frozen size) | tile 53%, front end 54% | sign-off figures |
| SLVT share | at most 32% | tile 10.1%, front end 18.3%, whole design 12.4% | 7.8%, 13.7%, 9.5% | `make check-slvt` on the final netlists |
| Scan chains | at most 300 flops | tile 176, front end 179, 284 the longest of the whole design; shift passes on every final netlist | 167, 179, 275 | `make check-scan` |
| One mux of test logic at each macro pin | held | held at all 2,590 macro input pins | held | `make check-mbist` |
| Static IR drop | 1% partition, 2% top | tile 0.28%, front end 0.61%, top 0.99% (VDD) and 1.94% (VSS) | tile 0.25%, front end 0.61%, top 0.98% and 1.09% | sign-off runs |
| Port clock skew at the top | at most 5% of the period (47.15 ps) | 33.1 ps at SS (core clock) | 31.2 ps | sign-off run of top-w |
| Channels between partitions | at most 12 um | 10.8 um, spine 11.88 um (11.89 um beside the front end) | 10.8 um, spine 11.88 um | `make elevation_accumulator-check` on top-w's placement |
| DRC, LVS, routing | clean | clean on every level | clean on every level | sign-off runs |
| DRC over further draws | clean | no marker with `--seed 2` on every level; windows through the deck: top 346 of 1,247, tile 58 of 169, front end 63 of 130 | no marker with `--seed 2` on top-s | `runs/drc_coverage.rst` |
| Mutants (all, control) | caught | tile 27 of 30, 17 of 20; front end 29 of 30, 17 of 20; top 29 of 30, 19 of 20 | tile 26 of 30, 16 of 20; front end 29 of 30, 17 of 20; top 29 of 30, 19 of 20 | sign-off runs; survivors in `doc/verification.rst` |

Figures that rest on the SRAMs' typical-only timing views or their assumed
power are estimates (`runs/handoff_record.txt`). The top's VSS drop of 1.94%
lies at one clock buffer in the hub (`clkbuf_4_7_0_core_clk_regs`), close to
the 2% share; release 1.1's VSS drop was 1.09%.

## What is closed and what is open

Closed in release 1.2: the specification, the reference model and the
self-checking testbench with every RTL fix and its test; mutants of all
three levels (every survivor has a run that settles it or an answer from the
earlier draw, `doc/verification.rst`); every level from RTL to signed-off
GDS; flat timing in all three modes; the hand-off views (`make handoff`,
`runs/handoff_record.txt`) and the generated hand-off documents (MBIST map,
pin tables, port-group slack) from this build.

Open: the weaknesses listed in `doc/verification.rst`, Limits (among them
the MBIST flag skew modelled only as one core cycle, and requests that
arrive while the core releases a hold). No third DRC draw has been run. What the chip must
still allow for (untimed scan capture, no test patterns, the IR-drop split)
is in `doc/integration.rst`, What stays open.

Earlier releases, CI timings and run history are in `runs/release.rst` and
`runs/history.rst`.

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
| `make -k -j3 signoff` | every level from a clean checkout to GDS (the partitions side by side), `signoff` on each, and the project's checks and flat timing on the final netlists, the notch check on the top's LEF view and GDS, and the long refresh run; 2 h 20 min for release 1.2's build (commit 3175d0a, pulled forward as it ran) |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF and SDC of each level in `build/handoff` |
| `make handoff-record` | the release record of `build/handoff`: every file with its size and SHA-256, each Liberty view's corner and parasitics, its delays against the other corners' (fast below typical below slow), and the typical-only SRAM models (`runs/handoff_record.txt`) |
| `make checks`, `make check-cases` | the project's own checks (MBIST structure, SLVT share, scan shift, reset X, notch), and each seen to fail on its bad input |
| `make check-refresh` | the bench's long refresh run (277 frames), which the sign-off bench's time budget leaves out |
| `make check-flag-skew` | the bench built with one MBIST flag forced a core cycle late in the register slave, with a fabric reset released in each fabric cycle around a run's end (the sign-off bench may not reach inside the design) |
| `make cell-counts` | standard cells per level and unit after synthesis and routing (`build/cell_counts.rst`) |
| `make clock-insertion` | clock insertion and skew per level and between partition and top port registers (`runs/clock_insertion.txt`) |
| `make handoff-docs` | the generated parts of the hand-off documents: MBIST map, pin tables and port-group slack |
