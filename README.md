# Wheel-track elevation accumulator

The accumulator builds a scrolling elevation grid of the road ahead from
rectified stereo disparity, and streams a height and variance profile along the
two wheel tracks to the suspension controller. It is an ASAP7 block at 943 ps
(1.06 GHz) at SS: a top level with one front-end partition and four copies of a
grid-tile partition, 35 SRAM macros, memory BIST and full scan.

<img src="runs/elevation_accumulator_route.png" width="420" alt="Routed top level (run top-l) on the L outline: tiles 0 to 2 in the long leg under the spine, front end, hub with the snapshot SRAM and tile 3 in the short leg, with the north-east notch empty">

**Status: not signed off.** The tile (run tile-d) and the front end (run fe-e)
each sign off (SIGNOFF PASS), on the current bench. The top (run top-l) has a
whole sign-off run in which 26 checks pass: setup and hold in every mode and
corner, slew, clock and port skew, static IR drop (0.98% and 1.09% against
2%), clock crossings, port buffers, bench, coverage, mutants, gate-level
simulation and equivalence among them. It fails on four M6 markers of two top
nets just inside tiles 3 and 0, one of them a short to VSS (routing and LVS
open, DRC failed on the same jog; `runs/top_routing.rst`,
`runs/elevation_accumulator_signoff.txt`). Flat timing across both levels
meets setup and hold in every mode. The RTL is frozen, with one later change
(`doc/specification.rst`, RTL freeze). The figures below come from the runs
recorded in `runs/` on the tree of the commit that last changed this file.

## Targets

| Target | Specification | Measured | Where it comes from |
|---|---|---|---|
| Core clock at SS, 943 ps | setup met in every mode | tile +23.7 ps, front end +12.8 ps, top +23.1 ps | sign-off runs tile-d, fe-e, top-l |
| Hold at FF | met | tile +6.6 ps, front end +9.1 ps, top +1.1 ps | as above |
| Slew at every pin | at most 320 ps | met on every level; top worst 272 ps at SS | as above |
| Flat timing across both levels | met | met: setup +4.1 ps at SS, hold +1.1 ps at FF | `runs/flat_timing.txt` (run top-l) |
| Sustained rate, road-scene workload | at least 0.7 points per cycle | 1.000 | bench run `workload` |
| MBIST over 35 macros | at most 12,000 core cycles | 2,620 (RTL bench); 2,621 at gate level on all final netlists | `runs/elevation_accumulator_final_checks.txt` |
| Cells: tile, front end, top | about 20,000, 24,000, 10,000 | 17,581, 45,680, 13,128 after routing (129,132 in all) | SLVT check on the final netlists |
| Utilization per partition | 53% | tile 53%, front end 54% after routing | flow's final reports |
| SLVT share | at most 32% | tile 7.8%, front end 13.7%, whole design 9.5% | `runs/elevation_accumulator_final_checks.txt` |
| Scan chains | at most 300 flops | tile 167, front end 179, top 275; shift passes on every final netlist | as above |
| One mux of test logic at each macro pin | held | held at all 2,590 macro input pins | as above |
| Static IR drop | 1% partition, 2% top | tile 0.25%, front end 0.61%, top 0.98% (VDD) and 1.09% (VSS) | sign-off runs |
| Channels between partitions | at most 12 um | 10.8 um, spine 11.88 um | top floorplan check |
| DRC, LVS | clean | tile and front end clean; top: one short (`net5956` to VSS) and two M6 jog markers of the same net inside tile 3 | sign-off runs |

Figures that rest on the SRAMs' typical-only timing views or their assumed
power are estimates.

## What is closed and what is open

Closed: the specification, the reference model and the self-checking
testbench, mutants of all three levels, the RTL freeze and the outline, the
tile and the front end from RTL to signed-off GDS, the top to a routed GDS with
a whole sign-off run, flat timing on extracted parasitics, and the project's
own checks (MBIST structure and gate-level MBIST, scan shift, four-state reset,
SLVT share) on the final netlists of every level.

Open, with their figures in `signoff/pending` and `runs/`:

- Four M6 markers at the top on `net5956` and `net5999`, 0.3 to 1.5 um inside
  tile 3's west edge and tile 0's east edge, one a short of `net5956` to VSS
  (routing, LVS, DRC). Both nets cross from the hub or a channel to the spine,
  and the routers take M7 over the tile edge and land on M6 inside it; three
  versions of the marker stage are recorded in `runs/top_routing.rst`.
- Hold at FF at the top is met by 1.1 ps only (sign-off and flat timing), on
  a port register that the ECO moved to a later clock leaf.
- The top mutant survivors 12, 25, 95 and 106 are listed with their reasons in
  `doc/verification.rst`; 98 and 105 are now caught by `reset_transfer` and
  `random_start`.
- The locked limits plan twice the requirements' cell estimates for each
  level (`signoff/pending`, `lock_cells`); the lock is kept as given.
- CI took 34 minutes in its last local run (commit d88d773, passed), over its
  20-minute aim; the flow steps set that length, with the mutant checks in the
  background.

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
| `bash .ci/run` | the test command: lock, design, testbench and mutants on every level, the tile's flow through global placement with its floorplan, MBIST, SLVT and scan checks, every check's bad input, and `signoff --early` on every level |
| `make place` | every level through global placement |
| `make LEVEL-route`, `make LEVEL-final` | clock tree, routing, ECO on the routed database (where `flow/LEVEL/eco.tcl` exists: the front end and the top) and final database |
| `make -k signoff` | every level to GDS, `signoff` on each, and the project's checks on the final netlists |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF and SDC of each level in `build/handoff` |
| `make checks`, `make check-cases` | the project's own checks, and each seen to fail on its bad input |
