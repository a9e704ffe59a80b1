# Wheel-track elevation accumulator

The accumulator builds a scrolling elevation grid of the road ahead from
rectified stereo disparity, and streams a height and variance profile along the
two wheel tracks to the suspension controller. It is an ASAP7 block at 943 ps
(1.06 GHz) at SS: a top level with one front-end partition and four copies of a
grid-tile partition, 35 SRAM macros, memory BIST and full scan.

<img src="runs/elevation_accumulator_place.png" width="420" alt="Top level placed: the L outline with the northeast notch, tiles 0 to 2 in the long leg, front end, hub SRAM and tile 3 in the short leg">

**Status: not signed off.** The RTL, the testbench and every level through
global placement exist, and both partitions pass their clock tree and global
route with timing met. Detailed routing, GDS and the whole `signoff` run are
open at every level. The figures below come from the runs recorded in `runs/`
on the tree of the commits of this session up to the one that last changed this
file; each record names the synthesis or placement it read.

## Targets

| Target | Specification | Measured | Where it comes from |
|---|---|---|---|
| Core clock at SS, 943 ps | setup and hold met | placement: tile +49.7 ps, front end +14.9 ps, top +12.7 ps; global route: tile +16.8 ps, front end +16.4 ps (estimated parasitics) | `runs/placement.rst`, `runs/README.rst` |
| Hold at FF | met | global route: tile +13.9 ps, front end +14.8 ps | `runs/README.rst` |
| Sustained rate, road-scene workload | at least 0.7 points per cycle | 1.000 (0.988 at queue depth 8) | bench run `workload`, `runs/queue_depth.rst` |
| MBIST over 35 macros | at most 12,000 core cycles | 2,620 | bench run `mbist` |
| Cells: tile, front end, top | about 20,000, 24,000, 10,000 | 15,529, 43,466, 9,595 placed (about 115,000 in all) | `runs/placement.rst`, `runs/queue_depth.rst` |
| Utilization per partition | 53% | tile 52%, front end 51% at placement | `runs/placement.rst` |
| SLVT share | at most 32% | tile 11.4%, front end 18.0%, top 4.6% at placement | `make check-slvt-LEVEL CHECK_FROM=placed.odb` |
| Scan chain length | at most 300 flops | tile 160, front end 171 (16 chains each; top checked by `make LEVEL-check`) | `make check-scan-LEVEL` |
| One mux of test logic at each macro pin | held | tile: 592 pins, 512 read bits clean | `make check-mbist-grid_tile` |
| Static IR drop | 1% partition, 2% top | not yet measured | |
| DRC, LVS, antennas | clean | not yet run | |

## What is closed and what is open

Closed: the specification (`doc/`), the reference model and the self-checking
testbench (twelve runs, all passing), the tile's mutants and coverage, the
queue depth (16), placement of all three levels, and the clock tree and
global route of both partitions.

Open, with their reasons in `signoff/pending`, `runs/` and
`doc/verification.rst`:

- Detailed routing, GDS, abstracts and the whole `signoff` run, at every level.
  The tile's first detailed route stopped at four M4 spacing markers between
  abutted banks; the floorplan now leaves a halo between them, and the tile
  has not been routed since.
- The front end's mutants (24 of 30 caught over all modules, 26 needed).
- Flat timing across both levels, IR drop, and the scan and four-state checks
  on final netlists.
- A fabric reset just after a configuration transfer was seen to return the
  core's calibration to its reset values in one bench run; no profile showed
  it, and it is not yet explained.
- The top's routability: its placer marks 44.5% of its bins as overflowed,
  because only M7 crosses the partitions. It has not been globally routed.
- CI takes about 50 minutes, over its 20-minute aim, mostly the three levels'
  mutant draws and the partitions' placement that the top's synthesis needs.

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
| `make LEVEL-route`, `make LEVEL-final` | a partition's clock tree, routing and final database |
| `make checks`, `make check-cases` | the project's own checks, and each seen to fail on its bad input |
