# Wheel-track elevation accumulator

The accumulator builds a scrolling elevation grid of the road ahead from
rectified stereo disparity, and streams a height and variance profile along the
two wheel tracks to the suspension controller. It is an ASAP7 block at 943 ps
(1.06 GHz) at SS: a top level with one front-end partition and four copies of a
grid-tile partition, 35 SRAM macros, memory BIST and full scan.

<img src="runs/elevation_accumulator_route.png" width="420" alt="Routed top level (run top-n) on the L outline: tiles 0 to 2 in the long leg under the spine, front end, hub with the snapshot SRAM and tile 3 in the short leg, with the north-east notch empty">

**Status: signed off.** The tile (run tile-d), the front end (run fe-e) and
the top (run top-n, commit d4ae105) end in SIGNOFF PASS
(`runs/elevation_accumulator_signoff.txt`, 29 checks pass at the top), the
project's own checks and the flat timing pass on their final netlists, and
flat timing across both levels meets setup and hold in every mode. Run top-n
takes the top's routed database through an ECO with more hold margin on the
port registers that it moves, which raised the top's hold at FF from +1.1 ps
(run top-m) to +9.3 ps (`runs/top_routing.rst`). One uninterrupted
`make -k -j3 signoff` in a fresh clone with an empty build folder (commit
d4ae105, 3 h 52 min beside other runs, `runs/release.rst`,
`runs/release_uninterrupted_d4ae105.txt`) rebuilt every level, ended in
SIGNOFF PASS on all three with the project's checks, the flat timing and the
long refresh run passing, and gave every database and netlist of tile-d, fe-e
and top-n byte for byte. `signoff run --release` passes on all three levels
with the bench of run tb-a (`runs/signoff_release_bench_tb_a.txt` for the
partitions, `runs/signoff_release_top_n.txt` for the top). The RTL is frozen,
with one later change (`doc/specification.rst`, RTL freeze). The figures
below come from the runs recorded in `runs/` on the tree of the commit that
last changed this file.

## Targets

| Target | Specification | Measured | Where it comes from |
|---|---|---|---|
| Core clock at SS, 943 ps | setup met in every mode | tile +23.7 ps, front end +12.8 ps, top +23.1 ps | sign-off runs tile-d, fe-e, top-n |
| Hold at FF | met | tile +6.6 ps, front end +9.1 ps, top +9.3 ps | as above |
| Slew at every pin | at most 320 ps | met on every level; top worst 272 ps at SS | as above |
| Flat timing across both levels | met | met: setup +4.1 ps at SS, hold +6.6 ps at FF | `runs/flat_timing.txt` (run top-n) |
| Sustained rate, road-scene workload | at least 0.7 points per cycle | 1.000 | bench run `workload` |
| MBIST over 35 macros | at most 12,000 core cycles | 2,620 (RTL bench); 2,621 at gate level on all final netlists | `runs/elevation_accumulator_final_checks.txt` |
| Cells: tile, front end, top | about 20,000, 24,000, 10,000 | 17,581, 45,680, 13,131 after routing (129,135 in all) | SLVT check on the final netlists |
| Utilization per partition | 53% | tile 53%, front end 54% after routing | flow's final reports |
| SLVT share | at most 32% | tile 7.8%, front end 13.7%, whole design 9.5% | `runs/elevation_accumulator_final_checks.txt` |
| Scan chains | at most 300 flops | tile 167, front end 179, top 275; shift passes on every final netlist | as above |
| One mux of test logic at each macro pin | held | held at all 2,590 macro input pins | as above |
| Static IR drop | 1% partition, 2% top | tile 0.25%, front end 0.61%, top 0.98% (VDD) and 1.09% (VSS) | sign-off runs |
| Port clock skew at the top | at most 5% of the period (47.15 ps) | 43.5 ps at SS (core clock) | sign-off run top-n |
| Channels between partitions | at most 12 um | 10.8 um, spine 11.88 um | top floorplan check |
| DRC, LVS, routing | clean | clean on every level (top: 258 rules, no marker; no short or open among 13,672 nets) | sign-off runs tile-d, fe-e, top-n |

Figures that rest on the SRAMs' typical-only timing views or their assumed
power are estimates.

## What is closed and what is open

Closed: the specification, the reference model and the self-checking
testbench, mutants of all three levels, the RTL freeze and the outline, every
level from RTL to signed-off GDS (SIGNOFF PASS on the tile, the front end and
the top), flat timing on extracted parasitics, the hand-off views, and the
project's own checks (MBIST structure and gate-level MBIST, scan shift,
four-state reset, SLVT share) on the final netlists of every level, and a
release build from a clean clone that reproduces all of it.

The top's last router markers (four M6 shapes of two nets just inside tiles 3
and 0 in run top-l) were closed in run top-m by the marker stage's fifth
version, which gives the marker nets global-route guides that keep clear of
the partitions' edges (`runs/top_routing.rst`).

CI (`bash .ci/run`) now runs the front end's synthesis, early checks and
placement beside the tile's placement, and the top's early checks beside the
bad-input cases, and it checks coverage on every level. A run of this
`.ci/run` from a clean clone (commit 568b46e with this file in place) passed
14 steps in 890 s (15 minutes, against a 20-minute aim), against 2,018 s for
the previous arrangement without coverage at commit d88d773. At commit
57e4c8f, after the Makefile fixes of the release build, it passed the same 14
steps in 1,092 s. At commit ec8ba4f, with the long refresh run as a fifteenth
step and the bench of run tb-a, it passed 15 steps in 1,072 s, beside a
routing run of the release build. At commit d966b4d (the ECO of run top-n,
which CI does not run), it passed the same 15 steps in 1,435 s, beside the
second release build's top stages and a `--release` sign-off run.

Open, with their figures in `signoff/pending` and `runs/`:

- Hold at FF at the top is met by 9.3 ps since run top-n, whose ECO gives
  the moved port registers' clock pins 15 ps more hold uncertainty during
  its hold repair, since the SPEF that the ECO reads lacks their new clock
  wires. That margin is a fixed figure taken from the one miss seen (+1.1 ps
  in run top-m), not derived from each moved wire (`runs/top_routing.rst`).
- Flat timing meets setup at SS by 4.1 ps only, on a path from the front
  end's point FIFO through the top to the core control's `cfg_cy` register
  (`runs/flat_timing.txt`); the top's own sign-off, which times the
  partitions by their views, gives +23.1 ps.
- The ECO's own incremental global route, with the partitions open, can still
  lay guides over a partition's edge strip; the marker stage cleans up after
  it, and the ECO's routing steps are unchanged.
- Mutant survivors: the top's 12 and 106, the front end's 16, 30, 94, 101
  and 106 and the tile's 12, 16, 25, 29, 93, 103, 108 and 112 are listed with
  their reasons in `doc/verification.rst` (Front-end mutants, Tile mutants,
  Top-level mutant survivors). Each is a change that no port shows within the
  bench's runs: one pipeline register that is not reset but reloads in every
  cycle, a cycle of `disp_tready` that the interface leaves open, or unused
  bank reads. The top's 25 and 95 are caught since run tb-a by the filled
  point FIFO of `stream` and the forwarding latency frames of `same_cell`
  (`runs/bench_tb_a.txt`). Refresh, which shows only after 256 frames, is
  checked by the long run `make check-refresh`, outside the sign-off bench's
  time budget.
- The locked limits plan twice the requirements' cell estimates for each
  level (`signoff/pending`, `lock_cells`); the lock is kept as given.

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
| `make checks`, `make check-cases` | the project's own checks, and each seen to fail on its bad input |
| `make check-refresh` | the bench's long refresh run (277 frames), which the sign-off bench's time budget leaves out |
