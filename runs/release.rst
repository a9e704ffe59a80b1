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

Release 1.0
-----------

Release 1.0 is commit e7747a9: the flow and RTL of runs
tile-d and fe-e for the partitions, with views written for the clock pins'
slew, and of run top-r for the top (the dispatch change of the RTL freeze
table, and the ECO of ``top_routing.rst``, runs top-q and top-r).

Build. A fresh clone of commit 787dd7d, with an empty build folder (its
``build`` a link to an empty folder, and the locked limits beside it, so that
``lock`` applies), ran ``make -k -j3 signoff`` from 01:15 on 2026-12-26,
beside other runs on 15 cores. Both partitions ended in SIGNOFF PASS
(27 passed each), and ``signoff run --release`` on each, started as soon as
its verdict was in, ended in SIGNOFF PASS (28 passed each, lock and record
among them; the tile in 1,588 s, the front end in 1,801 s)::

    SIGNOFF PASS grid_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS front_end: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The top's placed, clock tree and global route databases came out with the
same MD5 sums as run top-p's in the working checkout, and both partitions'
routed and final databases with the same sums as runs tile-d and fe-e. When
run top-q's final report showed the setup miss, the clone's make was
stopped in the top's ECO (03:33), the clone took commit e7747a9 (which
changes ``flow/elevation_accumulator/eco.tcl`` only, read by no stage before
the ECO), and ``make -k -j3 signoff`` went on from the stages that it had
built: the partitions' stages were all up to date (their sign-off ran again),
and the top went on from its routed database. So the release build is one
make from an empty folder with one stop and one pull in it, not a single
uninterrupted make. The uninterrupted make at commit e7747a9 followed
(Uninterrupted run: commit e7747a9, below).

Result. The resumed ``make -k -j3 signoff`` ended with exit code 0 after
6,291 s (03:33 to 05:17); from the first start to the end of ``make
handoff`` the build took 4 h 31 min (01:15 to 05:46), beside a stopped
candidate build and run top-q on the same 15 cores for its first two hours.

============ ======================================= ================================================
Level        Compared with the working checkout      signoff (make signoff), then ``--release``
============ ======================================= ================================================
grid_tile    tile-d: same bytes                      PASS, 27 passed; ``--release`` PASS, 28 passed
front_end    fe-e: same bytes                        PASS, 27 passed; ``--release`` PASS, 28 passed
top          top-p up to detailed routing: same      PASS, 29 passed; ``--release`` PASS, 30 passed
============ ======================================= ================================================

"Same bytes" covers the placed, clock tree, global route, routed and final
databases of the partitions; for the top, the placed, clock tree, global
route and routed databases equal run top-p's, and its ECO, marker and final
databases are run top-r's own, which exists only in this build. The top's
sign-off met setup by 30.5 ps at SS and hold by 13.0 ps at FF, with the
outline goal (120,419.4 um2) in place; the ``--release`` run, with lock and
record among its checks, ended in::

    SIGNOFF PASS elevation_accumulator: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The project's checks passed on the final netlists
(``elevation_accumulator_final_checks.txt``), flat timing passed in all six
runs (setup +2.4 ps at SS, hold +5.5 ps at FF, ``flat_timing.txt``), and the
long refresh run passed. Every ``--release`` line is in
``signoff_release_1_0.txt``.

Hand-off. ``make handoff`` in the same build (40 s) wrote the 30 views;
``make handoff-record`` (``scripts/handoff_record.py``, committed after the
release commit, reading the build's hand-off folder) lists each with its size
and SHA-256, the corner and parasitics of every Liberty view and the
typical-only SRAM models (``handoff_record.txt``). The GDS and SPEF files carry
the time of writing, so their checksums differ from one build to the next
even where the layout does not: the tile's netlist, LEF and fast Liberty view
have the same SHA-256 as the working checkout's, its GDS and SPEF do not.

The hand-off documents were generated from this build's databases with
``TOP_RUN=top-r``: the MBIST map, the pin tables, the port-group slack
(``doc/budgets.rst``, ``budgets_flat.txt``), clock insertion
(``clock_insertion.txt``) and the cell counts of the specification's Planned
size.

Uninterrupted run: commit e7747a9
---------------------------------

Since the release build above had one stop and one pull in it, a fresh clone
of commit e7747a9 (the locked limits beside it, so that ``lock`` applies), with
its ``build`` a link to an empty folder, ran one ``make -k -j3 signoff`` from
start to end: 15,705 s (4 h 22 min, 07:01 to 11:23 on 2026-12-26), exit code
0 (``release_uninterrupted_e7747a9.txt``). Each partition's ``signoff run
--release`` started as soon as its verdict was in the make log, the top's
after the make, and ``make handoff`` last; the whole took 17,609 s (4 h 53
min, to 11:55). Beside it ran the working checkout's run top-s (clock tree to
sign-off, ``top_routing.rst``), its project checks, a DRC draw on it and one
CI run, on 15 cores.

============ ============================= ==============================================
Level        Final database (wall clock)   signoff (make signoff), then ``--release``
============ ============================= ==============================================
grid_tile    28 min                        PASS, 27 passed; ``--release`` PASS, 28 passed
front_end    75 min                        PASS, 27 passed; ``--release`` PASS, 28 passed
top          146 min after its synthesis   PASS, 29 passed; ``--release`` PASS, 30 passed
============ ============================= ==============================================

The ``--release`` runs took 1,833 s (tile), 1,924 s (front end) and 1,859 s
(top), and ended in (every line in
``signoff_release_1_0_uninterrupted.txt``)::

    SIGNOFF PASS grid_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS front_end: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS elevation_accumulator: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Comparison with the first release build (MD5 sums of both builds'
databases): the placed, clock tree, global route, routed and
final databases of both partitions, and the top's placed, clock tree, routed,
ECO, marker stage and final databases are the same bytes, and so are the
three final netlists. The top's global route database differs: 20 bytes
shorter, with the same nets, the same number of route guides on every net
and the same instance placements (read back with OpenROAD), and its routed
database is the same bytes; what the 20 bytes hold was not found. KLayout's
layout comparison finds the three GDS files identical, and the SPEF files
differ only in their ``*DATE`` line. The top's sign-off met setup by 30.5 ps
and hold by 13.0 ps, as run top-r; flat timing passed in all six runs with
the summary of ``flat_timing.txt`` (setup +2.4 ps at SS, hold +5.5 ps at FF);
the project's checks and the long refresh run passed; and the clone's
``runs/signoff.csv``, which ``make signoff`` records, came out the same as
the one committed with release 1.0.

Hand-off. ``make handoff`` (45 s) wrote the 30 views. Read with
``scripts/handoff_record.py`` against ``handoff_record.txt``, 24 of them have
the same size and SHA-256 as in the first build (netlists, LEF, Liberty views
and constraints); the three GDS and three SPEF files have the same sizes and
other checksums, for the reasons above.

So commit e7747a9, built by one uninterrupted make from an empty folder,
signs off on every level and passes ``--release`` on every level, with the
databases of the release record.

Figures of release 1.0
----------------------

From the builds of commit e7747a9 above (runs tile-d, fe-e and top-r).
Release 1.1 replaced them (Release 1.1, below). Release 1.1's build also
rewrote ``handoff_record.txt``, ``clock_insertion.txt`` and
``budgets_flat.txt``; release 1.0's versions are those of commit 1a0cb66.

=================================== =====================================================================
Target                              Release 1.0 (commit e7747a9)
=================================== =====================================================================
Core clock at SS, 943 ps            tile +23.7 ps, front end +12.8 ps, top +30.5 ps
Hold at FF                          tile +6.6 ps, front end +9.1 ps, top +13.0 ps
Slew at every pin (320 ps)          met on every level; top worst 247 ps at SS
Flat timing across both levels      setup +2.4 ps at SS on ``prof_tdata[63]``, hold +5.5 ps at FF
Outline (120,420 um2)               120,419.4 um2; the LEF view obstructed the notch
Cells: tile, front end, top         17,581, 45,680, 13,095 after routing (129,099 in all)
SLVT share (32%)                    tile 7.8%, front end 13.7%, whole design 9.5%
Scan chains (300 flops)             tile 167, front end 179, top 275
MBIST over 35 macros                2,621 core cycles at gate level on the final netlists
Static IR drop (1% and 2%)          tile 0.25%, front end 0.61%, top 0.98% (VDD) and 1.09% (VSS)
Port clock skew at the top          24.3 ps at SS (core clock)
DRC, LVS, routing                   clean on every level (top: no short or open among 13,627 nets)
DRC over further draws              top 458 of 1,247 windows (three draws), no marker
=================================== =====================================================================

Release 1.1
-----------

Release 1.1 is commit 88dd44f: the partitions of runs tile-d and fe-e and the
top of run top-s, whose clock step puts buffers ahead of each partition's
clock pin until the partition registers' mean arrival meets the top
registers' (commit 024b158, ``top_routing.rst``). Against release 1.0 it
also writes the top's LEF view with its obstructions on the L only
(``flow/elevation_accumulator/abstract.tcl``), adds the notch check to the
project's checks and to the sign-off's final checks, adds the short-header
monitor to the testbench (Interface and behaviour, Ready at a header), and
writes the stage hashes and ORFS's variable lists so that two makes on one
build folder cannot change them (``stage_hash_race.txt``). The RTL is
release 1.0's.

Build. A fresh clone of commit 88dd44f (the locked limits beside it, so that
``lock`` applies), with its ``build`` a link to an empty folder, ran one
``make -k -j3 signoff`` from start to end: 11,819 s (3 h 17 min, 16:20 to
19:37 on 2026-12-26), exit code 0 (``release_1_1.txt``). Each partition's
``signoff run --release`` started as soon as its verdict was in the make
log, the top's after the make, then ``make handoff`` and ``make
handoff-record``. Beside it ran one CI run (15 passed, 1,447 s) and, after the
top's final stage, the generators of the hand-off documents on the build's
databases.

============ ============================= ==============================================
Level        Final database (wall clock)   signoff (make signoff), then ``--release``
============ ============================= ==============================================
grid_tile    27 min                        PASS, 27 passed; ``--release`` PASS, 28 passed
front_end    55 min                        PASS, 27 passed; ``--release`` PASS, 28 passed
top          109 min after its synthesis   PASS, 29 passed; ``--release`` PASS, 30 passed
============ ============================= ==============================================

The last lines of the make and of the ``--release`` runs (every line in
``signoff_release_1_1.txt``)::

    SIGNOFF PASS grid_tile: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS front_end: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS elevation_accumulator: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS grid_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS front_end: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS elevation_accumulator: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The ``--release`` runs took 1,224 s (tile), 1,633 s (front end) and 2,007 s
(top). The top's sign-off met setup by 35.1 ps at SS and hold by 8.7 ps at
FF, with the outline goal (120,419.4 um2) in place. Flat timing passed in all
six runs with the summary of ``flat_timing_top_s.txt`` (setup +13.6 ps at SS,
hold +6.6 ps at FF), and the project's checks passed on the final netlists
with the lines of ``final_checks_top_s.txt``, and the notch check on the
written LEF view and GDS::

    PASS notch: elevation_accumulator: notch (255.852, 155.520) to (426.384, 282.420) um, 40 obstructions and 488 pin shapes in elevation_accumulator.lef, 46 GDS layers queried

The long refresh run passed, the front end's mutant check caught mutant 30
(its survivors are 16, 94, 101 and 106), and the clone's ``runs/signoff.csv``,
which ``make signoff`` records, came out the same as the committed one.

Comparison with the working checkout (MD5 sums of both builds' files): every
placed, clock tree, global route, routed and final database of the three
levels, the front end's and the top's ECO databases, the top's marker stage
database and the three final netlists are the same bytes as those of runs
tile-d, fe-e and top-s. The synthesized netlists differ only in their
source attributes (the clone's paths), the SPEF files only in their
``*DATE`` line, and KLayout's layout comparison finds the three GDS files
identical. The top's LEF view and fast Liberty view equal those that the
same commit's view step wrote from top-s's database in the working checkout;
the slow Liberty view has the same lines in another order (the two timing
groups of ``scan_en``, against ``core_clk`` and ``fabric_clk``, change
places), which ``write_timing_model`` does not keep fixed.

Hand-off. ``make handoff`` (20 s) wrote the 30 views, and ``make
handoff-record`` listed them (``handoff_record.txt``, now release 1.1's).
Against release 1.0's record, each partition's netlist, LEF, three Liberty
views and three SDC files have the same SHA-256, and their GDS and SPEF files
differ by the time of writing only, as above. Of the top's views only the
three SDC files are unchanged: its netlist, GDS, SPEF and Liberty views are
run top-s's, and its LEF now obstructs only the L. The whole run, to the end
of the hand-off record, took 13,846 s (3 h 51 min, to 20:11).

The hand-off documents were generated from this build's databases with
``TOP_RUN=top-s``: the MBIST map, the pin, bump and chain tables, the
port-group slack (``doc/budgets.rst``, ``budgets_flat.txt``), clock
insertion (``clock_insertion.txt``), the cell counts of the specification's Planned
size and the route picture. Each came out the same as when generated from
the working checkout's top-s databases, apart from the Liberty views' dates
that ``clock_insertion.txt`` quotes.

Release 1.2
-----------

Release 1.2 is the build of commit 3bd1f97: the RTL of commit 3175d0a (the
REFRESH forwarding and MBIST flag fixes on top of the revised cell
arithmetic and the control and reset fixes), the partitions' frozen cores,
and the top's port register alignment and ECO of commit fc145f7
(``layout_refresh_mbist.rst``).

Build. A fresh clone of commit 3175d0a beside the locked limits, its
``build`` a link to an empty folder, ran ``make -k -j3 signoff`` from 18:20
to 20:40 on 2026-12-27 (8,390 s, exit code 2). While it ran, the clone was
pulled to commits e330338 and a9ffe7d (testbench and documents) and, before
the top's floorplan, to fc145f7 (the top's clock stage and ECO). The
partitions' sign-off passed (27 passed each). The top's failed only in two
checks, each on a row of ``signoff/pending`` under which nothing failed any
more::

    fail pending/port_skew/*/*/core_clk: nothing fails under the pending row elevation_accumulator:clocks:port_skew/*/*/core_clk: remove the row
    fail pending/die_area_um2: nothing fails under the pending row elevation_accumulator:goals:die_area_um2: remove the row

Flat timing, the project's checks and the long refresh run passed in that
make. Commit 3bd1f97 empties ``signoff/pending``, the clone was pulled to it,
and ``make -k -j3 signoff`` ran again in the same folder with every stage up
to date (no flow stage ran). The partitions passed again, but the top failed
its levels check, since all three sign-off runs had started together and the
partitions' folders were being rewritten::

    fail front_end: no run of its own has judged this GDS; see 'signoff help levels'

The Makefile now makes the top's sign-off wait for the partitions'
(commit 1e2f9af), and the top's sign-off ran once more alone, as the make
recipe runs it, after the partitions' runs::

    SIGNOFF PASS elevation_accumulator: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``signoff run --release`` passed on every level, the
partitions' on commit a9ffe7d and the top's on 3bd1f97 (lock and record among
the checks). The lines are in ``release_1_2.txt``.

A second DRC draw (``--seed 2``) passed on every level
(``drc_coverage.rst``).

Uninterrupted run. A fresh clone of commit 5a9c9c3 (release 1.2's flow, with
the sign-off order of commit 1e2f9af), beside the locked limits and with an
empty build folder, started ``make -k -j3 signoff`` at 21:57. By 23:53 it
had built every level up to the top's final stage, and both partitions had
signed off (27 passed each). Every placed, clock tree, routed and final
database of the partitions, the top's placed, clock tree, global route,
routed, ECO and marker stage databases and the partitions' final netlists
are the same bytes as the release build's. The front end's global route
database differs from the release build's, and its routed database does
not; the synthesized netlists differ in their source paths. The top's final
database and netlist are the same bytes too (its SPEF differs in its date
line). The make ended with exit code 0 at 00:19 on 2026-12-28 (8,568 s):
SIGNOFF PASS on every level (27, 27 and 29 passed), flat timing in all six
runs, the project's checks on the final netlists (MBIST at gate level in 2,621
core cycles, the notch, reset X, scan shift, SLVT and MBIST structure), the
long refresh run and the skewed MBIST run.

Hand-off. ``make handoff`` and ``make handoff-record`` wrote and listed the
30 views (``handoff_record.txt``, now release 1.2's). The hand-off documents
were generated from this build's databases with ``TOP_RUN=top-w``,
``FRONT_END_RUN=fe-g`` and ``TILE_RUN=tile-g``: the MBIST map, the pin, bump
and chain tables, the port-group slack (``doc/budgets.rst``,
``budgets_flat.txt``), clock insertion (``clock_insertion.txt``), the cell
counts of the specification's Planned size and the layout pictures.
