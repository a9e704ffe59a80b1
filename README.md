# Wheel-track elevation accumulator

The accumulator builds a scrolling elevation grid of the road ahead from
rectified stereo disparity, and streams a height and variance profile along the
two wheel tracks to the suspension controller. It is an ASAP7 block at 943 ps
(1.06 GHz) at SS: a top level with one front-end partition and four copies of a
grid-tile partition, 35 SRAM macros, memory BIST and full scan.

<img src="runs/elevation_accumulator_route.png" width="420" alt="Routed top level (run top-r, release 1.0) on the L outline: tiles 0 to 2 in the long leg, front end and tile 3 in the short leg, with the north-east notch empty">

**Status: release 1.0, signed off, with two items open; one change after
it, signed off in the working build, not yet released.** Release 1.0 is
commit e7747a9 (tag `v1.0`). Its build from a fresh clone with an empty build
folder ended in SIGNOFF PASS on the tile (run tile-d), the front end (run
fe-e) and the top (run top-r), with the outline goal, the project's checks and
flat timing in all three modes at SS and FF passing on the final netlists, and
`signoff run --release` passed on each level (`runs/release.rst`). One
uninterrupted `make -k -j3 signoff` of e7747a9 from another fresh clone
then ended the same way, with the same routed and final databases, and
`--release` passed on every level again.
Commit 024b158 aligns the partitions' clock pins with the top's registers in
the top's clock step; its top, run top-s (with the same partitions), signs
off, and flat timing no longer binds at the top's ports
(`runs/top_routing.rst`). The table gives release 1.0's figures and, where
they differ, run top-s's.

## Targets

| Target | Specification | Release 1.0 (e7747a9) | Run top-s (024b158) | Where it comes from |
|---|---|---|---|---|
| Core clock at SS, 943 ps | setup met in every mode | tile +23.7 ps, front end +12.8 ps, top +30.5 ps | top +35.1 ps | sign-off runs tile-d, fe-e, top-r; top-s |
| Hold at FF | met | tile +6.6 ps, front end +9.1 ps, top +13.0 ps | top +8.7 ps | as above |
| Slew at every pin | at most 320 ps | met on every level; top worst 247 ps at SS | top worst 261 ps at SS | as above |
| Flat timing across both levels | met | met: setup +2.4 ps at SS, hold +5.5 ps at FF | met: setup +13.6 ps at SS, hold +6.6 ps at FF, both inside the partitions; at the top's ports +34.7 ps and 14.0 ps | `runs/flat_timing.txt` (top-r), `runs/flat_timing_top_s.txt` (top-s) |
| Outline, fixed at RTL freeze | die area at most 120,420 um2 | 120,419.4 um2 | same | sign-off runs top-r, top-s |
| Sustained rate, road-scene workload | at least 0.7 points per cycle | 1.000 | same | bench run `workload` |
| MBIST over 35 macros | at most 12,000 core cycles | 2,620 (RTL bench); 2,621 at gate level on all final netlists | same (2,621 at gate level on top-s's netlists) | `runs/elevation_accumulator_final_checks.txt`, `runs/final_checks_top_s.txt` |
| Cells: tile, front end, top | about 20,000, 24,000, 10,000 | 17,581, 45,680, 13,095 after routing (129,099 in all) | top 12,801 after routing (128,805 in all) | `make cell-counts`; per unit in the specification's Planned size (release 1.0) |
| Utilization per partition | 53% | tile 53%, front end 54% after routing | same | flow's final reports |
| SLVT share | at most 32% | tile 7.8%, front end 13.7%, whole design 9.5% | same (whole design 9.5% of 128,805 cells) | `runs/elevation_accumulator_final_checks.txt`, `runs/final_checks_top_s.txt` |
| Scan chains | at most 300 flops | tile 167, front end 179, top 275; shift passes on every final netlist | same | as above |
| One mux of test logic at each macro pin | held | held at all 2,590 macro input pins | same | as above |
| Static IR drop | 1% partition, 2% top | tile 0.25%, front end 0.61%, top 0.98% (VDD) and 1.09% (VSS) | same | sign-off runs |
| Port clock skew at the top | at most 5% of the period (47.15 ps) | 24.3 ps at SS (core clock) | 31.2 ps at SS (core clock) | sign-off runs top-r, top-s |
| Channels between partitions | at most 12 um | 10.8 um, spine 11.88 um | same | top floorplan check |
| DRC, LVS, routing | clean | clean on every level (top: 258 rules, no marker; no short or open among 13,627 nets) | same (top: 258 rules, no marker; no short or open among 13,335 nets) | sign-off runs tile-d, fe-e, top-r, top-s |
| DRC over further draws | clean | no marker; windows through the deck: top 458 of 1,247 (top-r), tile 58 of 169, front end 61 of 130 | no marker; top 347 of 1,247 (sign-off draw and `--seed 2`) | sign-off draw and `--seed 2`, `--seed 3` draws on top-r, sign-off draw and `--seed 2` on top-s; tile-d and fe-e as drawn before (`runs/drc_coverage.rst`) |

Figures that rest on the SRAMs' typical-only timing views or their assumed
power are estimates (`runs/handoff_record.txt`).

## What is closed and what is open

Closed: the specification with its planned size, the reference model and the
self-checking testbench, mutants of all three levels (every survivor has a
run that settles it except front-end 30, `doc/verification.rst`), the RTL
freeze and the outline, every level from RTL to signed-off GDS, flat timing
(the point-FIFO path of run top-n is gone after the dispatch change; in
release 1.0 the top's ECO repairs the port inputs' hold for the flat
reference with a margin that it derives, runs top-q and top-r, and from
commit 024b158 the top's clock step aligns the partitions' clock pins with
the top's registers, so that flat timing binds inside the partitions, run
top-s; `runs/top_routing.rst`), the hand-off
views with their release record (`runs/handoff_record.txt`) and documents
(`doc/integration.rst`, `doc/budgets.rst`, `doc/mbist_map.rst`), clock
insertion and skew per level (`runs/clock_insertion.txt`), and the project's
own checks on the final netlists.

Open (`signoff/pending`):

- The marker stage after the top's ECO stays. Blocking the tiles' edge strips
  in the floorplan (run top-o) left 50 router markers, 47 of them shorts with
  the blockages (`runs/top_routing.rst`).
- Front-end mutant 30 keeps `disp_tready` high one cycle longer after a
  four-beat header, which the ports show but the interface leaves open.

Not released: run top-s (commit 024b158) has been built stage by stage in
the working checkout only. No clean-clone build, `--release` run or hand-off
of it exists, and the hand-off views and documents are release 1.0's, whose
flat timing keeps only 2.4 ps of setup at the profile outputs
(`runs/flat_timing.txt`).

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
| `make -k -j3 signoff` | every level from a clean checkout to GDS (the partitions side by side), `signoff` on each, and the project's checks and flat timing on the final netlists, and the long refresh run; about three hours (2 h 52 min without the refresh run, commit 080899f) |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF and SDC of each level in `build/handoff` |
| `make handoff-record` | the release record of `build/handoff`: every file with its size and SHA-256, each Liberty view's corner and parasitics, and the typical-only SRAM models (`runs/handoff_record.txt`) |
| `make checks`, `make check-cases` | the project's own checks, and each seen to fail on its bad input |
| `make check-refresh` | the bench's long refresh run (277 frames), which the sign-off bench's time budget leaves out |
| `make cell-counts` | standard cells per level and unit after synthesis and routing (`build/cell_counts.rst`) |
| `make clock-insertion` | clock insertion and skew per level and between partition and top port registers (`runs/clock_insertion.txt`) |
| `make handoff-docs` | the generated parts of the hand-off documents: MBIST map, pin tables and port-group slack |
