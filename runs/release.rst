Release run from a clean clone
==============================

The sign-off of runs tile-d, fe-e and top-m was reached stage by stage in one
build folder. Every level was then rebuilt from a fresh clone of the
repository, with an empty build folder, to show that ``make signoff`` alone
gives the same databases and the same verdicts.

First attempt: commit 1931896
-----------------------------

``make -k -j3 signoff`` stopped within seconds on every level::

    sha256sum: .../build/grid_tile/placed.odb: No such file or directory
    make: *** [flow/backend.mk:121: .../build/grid_tile/cts.hash] Error 1
    flat timing mbist slow: 9 failure(s)

The clock tree stage hashed the placed database by its content, but no rule
built a missing one, and the flat timing target, which names no build file,
started before any netlist existed. Fix: the clock tree stage builds the
placement when there is none, and ``signoff`` reaches the flat timing
through ``signoff-flat-timing``, which waits for every final database
(commit 93205ee).

Second attempt: commit 93205ee
------------------------------

Synthesis, floorplan and placement of both partitions then ran, but the
clock tree stage failed on both::

    cp: cannot stat '.../grid_tile/base/4_1_cts.odb': No such file or directory
    make[1]: *** [Makefile:516: do-4_cts] Error 1

Under ``-j3`` the ORFS submake ran its goals ``do-4_1_cts`` and ``do-4_cts``
side by side, and the second copies what the first writes. The same holds
for the routing and final stages, which also pass several goals in one
call. Fix: the ORFS calls run with ``-j 1`` (commit 29770e2). Every earlier
run in this folder used a plain ``make``, which is why this never showed.

Result
------

The second attempt's script went on with ``make handoff``, a plain make,
which built the clock tree, routing, ECO and final stages of every level one
after another in the same clone. Commit 29770e2, which changes only the
Makefile (no stage hash reads it), was pulled into the clone while the front
end was routing. ``make -k -j2 signoff-grid_tile signoff-front_end`` then ran
beside the top's stages, and ``make -k -j3 signoff-elevation_accumulator
final-checks signoff-flat-timing`` after the top's final stage. Together
these make every prerequisite of ``signoff``. A single ``make -k -j3
signoff`` from an empty folder at commit 29770e2 has not been run.

The whole build took 3 h 47 min (01:37 to 05:24), with the placements of the
two partitions side by side and everything after them one level at a time.

============ ================== ====================================== ===================
Level        Build (wall clock) Compared with the sign-off run         signoff
============ ================== ====================================== ===================
grid_tile    29 min             tile-d: same bytes                     PASS, 26 passed
front_end    77 min             fe-e: same bytes                       PASS, 26 passed
top          115 min            top-m: same bytes                      PASS, 28 passed
============ ================== ====================================== ===================

"Same bytes" covers the placed, clock tree, global route, routed, ECO and
marker stage databases and the final netlist. The SPEF files differ only in
their ``*DATE`` line, and KLayout's layout comparison finds the GDS files
identical (their headers carry the time of writing). The final reports give
the same figures, for the top setup +25.0 ps at SS and hold +1.1 ps at FF on
the flow's timer, and sign-off wrote the same figures into
``runs/signoff.csv`` (setup +23.1 ps, hold +1.1 ps at the top). The route
pictures came out the same too.

The project's checks passed on the clone's final netlists::

    PASS mbist_structure: 35 macros, 2590 input pins (2526 behind one test mux, 0 on a register, 64 tied), 2172 read-data bits to flops
    PASS slvt_share: 9.5% SLVT of 129132 cells in elevation_accumulator (...), limit 32%
    PASS reset_x: 3 runs, 12003 core and 4531 fabric samples of the control outputs, none X or Z
    PASS scan_shift: 88 chains, 15558 flops, longest 275 (limit 300), clocks core_clk, fabric_clk, every bit out after exactly its chain length
    PASS mbist_gatesim: all 35 macros pass, done after 2621 core cycles from the start write (MBIST_CYCLES 2602), limit 12000

with the same lines for the two partitions, and the flat timing passed in all
six runs (setup +4.2 ps at SS, hold +1.1 ps at FF).

The clone had no locked limits beside it, so ``lock`` was not applicable
there. The working checkout's databases, the same bytes, also went through
``signoff run --release`` (the release bars, with nothing open): the tile
(28 passed), the front end (28 passed) and the top (30 passed, lock and
record among them) ended in SIGNOFF PASS.

Uninterrupted run: commit 080899f
---------------------------------

A second fresh clone at commit 080899f (the Makefile and flow of commit
29770e2; only the README changed in between), with an empty build folder,
ran one ``make -k -j3 signoff`` from start to end: 10,295 s (2 h 52 min,
07:40 to 10:32 on 2026-12-25), exit code 0.

============ ============================= ========================================
Level        Final database (wall clock)   signoff
============ ============================= ========================================
grid_tile    20 min                        PASS, 26 passed (setup +23.7, hold +6.6)
front_end    43 min                        PASS, 26 passed (setup +12.8, hold +9.1)
top          98 min after its synthesis    PASS, 28 passed (setup +23.1, hold +1.1)
============ ============================= ========================================

The partitions ran side by side, and the top's synthesis started when both
partitions' placed views were there (08:25). Every placed, clock tree, global
route, routed, ECO and marker stage database and every final netlist has the
same MD5 sum as the working checkout's (runs tile-d, fe-e and top-m); the
synthesized netlists differ only in their source attributes (the clone's
paths), the SPEF files only in their ``*DATE`` line, and KLayout's layout
comparison finds the three GDS files identical. The project's checks on the
final netlists passed with the same lines as above, the flat timing passed in
all six runs, and ``runs/signoff.csv`` came out unchanged. ``lock`` was not
applicable in the clone, as before.

Release bars with the current bench
-----------------------------------

The bench gained the forwarding latency frames and the filled point FIFO
after these runs (run tb-a, commit 820322a; its twelve sign-off runs are
unchanged since commit ec8ba4f). ``signoff run --release`` on the working
checkout's databases with that bench ended in SIGNOFF PASS on the tile (28
passed), the front end (28 passed) and the top (30 passed, lock and record
among them): ``signoff_release_bench_tb_a.txt``.

Release bars on run top-n
-------------------------

Run top-n replaced top-m as the top's sign-off run (``top_routing.rst``).
``signoff run signoff/elevation_accumulator.toml --release`` on its database
in the working checkout, with the bench of run tb-a, ended in SIGNOFF PASS
with 30 checks passed, lock and record among them
(``signoff_release_top_n.txt``). The partitions did not change, so their
``--release`` runs above stand.

Uninterrupted run: commit d4ae105
---------------------------------

After the ECO change of run top-n (commit d4ae105), a third fresh clone at
that commit, with an empty build folder, ran one ``make -k -j3 signoff``
from start to end: 13,942 s (3 h 52 min, 12:50 to 16:42 on 2026-12-25), exit
code 0 (``release_uninterrupted_d4ae105.txt``). It ran beside the working
checkout's run top-n (ECO, marker and final stages, whole sign-off at 8 jobs,
``--release`` sign-off at 8 jobs) and one CI run, on 15 cores, which is why
it took an hour longer than the run at 080899f.

============ ============================= ========================================
Level        Final database (wall clock)   signoff
============ ============================= ========================================
grid_tile    30 min                        PASS, 26 passed
front_end    66 min                        PASS, 26 passed
top          135 min after its synthesis   PASS, 28 passed
============ ============================= ========================================

Every placed, clock tree, global route, routed, ECO and marker stage database
and every final netlist has the same MD5 sum as the working checkout's (runs
tile-d, fe-e and top-n); the synthesized netlists differ only in their source
attributes, the SPEF files only in their ``*DATE`` line, and KLayout's layout
comparison finds the three GDS files identical. The flat timing summary is
the same as ``flat_timing.txt`` (setup +4.1 ps at SS, hold +6.6 ps at FF),
the project's checks pass with the lines of
``elevation_accumulator_final_checks.txt``, the long refresh run (now part of
``make signoff``) passed, and the clone's ``runs/signoff.csv`` came out the
same as the committed one. ``lock`` was not applicable in the clone, as
before; the working checkout's ``--release`` run on top-n passed it.

What was not run
----------------

* ``make signoff`` does not pass ``--release``, and the ``--release`` runs were
  started by hand on the working checkout.
* The long refresh run (``make check-refresh``) joined ``make signoff`` after
  commit 080899f, so the uninterrupted run at 080899f did not include it;
  the one at d4ae105 did, and CI runs it.
