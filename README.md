# Wheel-track elevation accumulator

The accumulator builds a scrolling elevation grid of the road ahead from
rectified stereo disparity, and streams a height and variance profile along the
two wheel tracks to the suspension controller. It is an ASAP7 block at 943 ps
(1.06 GHz) at SS: a top level with one front-end partition and four copies of a
grid-tile partition, 35 SRAM macros, memory BIST and full scan.

**Status: not signed off.** The RTL, testbench and flow through global placement
exist; routing, GDS and the whole sign-off run are open. The figures below come
from the commit named under each table.

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS | 943 ps | not yet measured | |
| Sustained rate, road-scene workload | at least 0.7 points per cycle | not yet measured | |
| MBIST over 35 macros | at most 12,000 core cycles | not yet measured | |
| Cells: tile, front end, top | about 20,000, 24,000, 10,000 | not yet measured | |
| Utilization per partition | 53% | not yet measured | |
| SLVT share | at most 32% | not yet measured | |
| Scan chain length | at most 300 flops | not yet measured | |
| Static IR drop | 1% partition, 2% top | not yet measured | |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `common/`, `front_end/`, `tile/`, `top/` |
| `sim/macros/` | simulation models of the four SRAM macros |
| `model/` | bit-exact reference model |
| `tb/` | self-checking top-level testbench |
| `constraints/` | SDC per level and mode (`func`, `mbist`, `shift`) |
| `flow/` | Tcl flow per level (setup, floorplan, power grid, clock, ECO) |
| `signoff/` | sign-off configuration and limits per level, `pending` |
| `designs/` | design description per level for `signoff` |
| `doc/` | specification, interface, budgets, design review, verification |
| `runs/` | run table, run records, layout pictures |
| `scripts/` | the project's own checks |

## Tools

The flow needs the tools installed on the machine: OpenROAD and
OpenROAD-flow-scripts (asap7 platform), Yosys with read_slang, Verilator,
KLayout, Icarus Verilog, Python 3 and GNU make. Sign-off is the machine's
`signoff` command, and only its SIGNOFF PASS counts as signed off.

## Commands

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: lock, design, testbench and mutants on every level, the tile's flow through global placement with the floorplan check, and `signoff --early` on every level |
| `make place` | every level through global placement |
| `make signoff` | every level from a clean checkout to GDS, then `signoff` and the project's checks |
