# Wheel-track elevation accumulator

The accumulator builds a scrolling elevation grid of the road ahead from
rectified stereo disparity, and streams a height and variance profile along the
two wheel tracks to the suspension controller. It is an ASAP7 block at 943 ps
(1.06 GHz) at SS: a top level with one front-end partition and four copies of a
grid-tile partition, 35 SRAM macros, memory BIST and full scan.

<img src="runs/elevation_accumulator_route.png" width="420" alt="Routed top level (run top-i) on the L outline: tiles 0 to 2 in the long leg under the spine, front end, hub with the snapshot SRAM and tile 3 in the short leg, with the north-east notch empty">

**Status: not signed off.** The tile (run tile-d) and the front end (run fe-e)
each sign off (SIGNOFF PASS). The top (run top-i) is routed to GDS for the first
time and has a whole sign-off run, which fails: DRC and routing markers at the
tiles' pin edges and one short to VSS, a static IR drop of 3.8% against 2%, one
scan-input hold miss of 4 ps, 42 pins over the slew limit, and configuration
entries for its AHB ports and clock crossings that are not written yet
(`runs/top_routing.rst`, `runs/elevation_accumulator_signoff.txt`). The RTL is
frozen, with one later change (`doc/specification.rst`, RTL freeze). The
figures below come from the runs recorded in `runs/` on the tree of the commits
up to the one that last changed this file.

## Targets

| Target | Specification | Measured | Where it comes from |
|---|---|---|---|
| Core clock at SS, 943 ps | setup met in every mode | tile +23.7 ps, front end +12.8 ps, top met (flow's final report +25.1 ps) | sign-off runs tile-d, fe-e, top-i |
| Hold at FF | met | tile +6.6 ps, front end +9.1 ps, top -4.0 ps (one scan input) | as above |
| Slew at every pin | at most 320 ps | tile and front end met; top 42 pins over at SS (worst 399 ps) | as above |
| Flat timing across both levels | met | setup met; hold -7.8 ps at SS, -0.9 ps at FF on one scan input | `runs/flat_timing.txt` (run top-i) |
| Sustained rate, road-scene workload | at least 0.7 points per cycle | 1.000 | bench run `workload` |
| MBIST over 35 macros | at most 12,000 core cycles | 2,620 (RTL bench); 2,621 at gate level on all final netlists | `runs/elevation_accumulator_final_checks.txt` |
| Cells: tile, front end, top | about 20,000, 24,000, 10,000 | 17,581, 45,680, 10,792 after routing (126,796 in all) | SLVT check on the final netlists |
| Utilization per partition | 53% | tile 53%, front end 54% after routing | flow's final reports |
| SLVT share | at most 32% | tile 7.8%, front end 13.7%, whole design 9.7% | `runs/elevation_accumulator_final_checks.txt` |
| Scan chains | at most 300 flops | tile 167, front end 179, top 275; shift passes on every final netlist | as above |
| One mux of test logic at each macro pin | held | held at all 2,590 macro input pins | as above |
| Static IR drop | 1% partition, 2% top | tile 0.25%, front end 0.61%, top 3.83% | sign-off runs |
| Channels between partitions | at most 12 um | 10.8 um, spine 11.88 um | top floorplan check |
| DRC, LVS | clean | tile and front end clean; top 22 M5 spacing markers (55 router markers) at the tiles' pin edges and one short to VSS | sign-off runs |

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

- The top's routing markers: the top's M5 supply straps end at the tiles'
  north pin edges, where 55 markers remain, and one signal shorts to VSS on
  M6. The top's power grid needs a keep-out along the partitions' pin edges.
- The top's IR drop (3.8% against 2%, at tile 1).
- One hold miss of 4 ps on `scan_in[4]` (7.8 ps in flat timing), 42 pins over
  the slew limit and two clock pins over the clock slew limit at the top,
  which an ECO on the routed top is to mend.
- The top's sign-off configuration lacks `[[allow]]` entries for the AHB
  slave's constant and unread ports and `[[crossing]]` entries for its 199
  core and fabric crossings.
- The tile's sign-off report predates the point FIFO's RTL change, which its
  bench reads, so the top's levels check asks for the tile to be signed off
  again.
- In run top-i, 14 checks failed only because their pending rows had nothing
  left under them. Those rows are gone, and the checks themselves passed.
- CI takes about 46 minutes (last run), over its 20-minute aim.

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
| `make LEVEL-route`, `make LEVEL-final` | clock tree, routing, ECO (where `flow/LEVEL/eco.tcl` exists) and final database |
| `make -k signoff` | every level to GDS, `signoff` on each, and the project's checks on the final netlists |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF and SDC of each level in `build/handoff` |
| `make checks`, `make check-cases` | the project's own checks, and each seen to fail on its bad input |
