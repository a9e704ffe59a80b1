Runs
====

Every row is one stage of one run of the flow, with the figures that the
flow's own timer gives at that stage. Setup and hold are worst slacks in ps,
TNS is the total negative setup slack at the slow corner, and the area is the
cell and macro area of ``report_design_area``. Overflow is the global router's
total, and DRC is the detailed router's marker count. Figures before detailed
routing use estimated or global-route parasitics, so they are estimates.

Partitions
----------

The clock stage repairs setup and hold against the propagated tree, so its
slacks already include the hold buffers. The runs are named by the placement
that they start from.

=========== ========= ============ ========= ========= ========= ========= ======== ====== ==========
Run         Level     Stage        WNS slow  TNS slow  Hold slow Hold fast Overflow DRC    Area (um2)
=========== ========= ============ ========= ========= ========= ========= ======== ====== ==========
tile-a      grid_tile clock tree   22.8      0         35.0      14.9                      8,064
tile-a      grid_tile global route 20.6      0         36.8      15.0      0               8,152
fe-a        front_end clock tree   0.2       0         36.5      14.8                      6,069
fe-a        front_end global route 13.5      0         38.1      14.4      0               6,160
fe-b        front_end clock tree   12.9      0         38.2      14.8                      6,143
fe-b        front_end global route 16.4      0         37.5      14.8      0               6,151
tile-b      grid_tile clock tree   22.8      0         36.4      15.0                      8,143
tile-b      grid_tile global route 16.8      0         39.7      13.9      0               8,150
tile-b      grid_tile detailed (*)                                                  4
fe-b        front_end detailed (*)                                                  1,803
tile-c      grid_tile placement    92.3      0         7.9       -10.9                     7,969
tile-c      grid_tile clock tree   15.9      0         39.3      14.9                      8,135
tile-c      grid_tile global route 3.0       0         40.1      14.8      0               8,145
tile-c      grid_tile final        16.6      0         38.4      4.9                0      8,145
fe-c        front_end global route 9.5       0         40.2      15.0      0               6,160
fe-c        front_end detailed (+)                                                  10,449
tile-d      grid_tile placement    45.0      0         7.9       -11.0                     8,068
tile-d      grid_tile clock tree   18.0      0         38.9      15.0                      8,238
tile-d      grid_tile global route 11.3      0         39.1      15.0      0               8,244
tile-d      grid_tile final        28.4      0         36.1      6.6                0      8,244
tile-e      grid_tile placement    49.2      0         8.6       -11.0                     8,322
tile-f      grid_tile clock tree   12.8      0         34.3      15.0                      8,511
tile-f      grid_tile global route 13.6      0         33.9      15.0      0               8,520
tile-f      grid_tile final        23.6      0         30.0      5.5                0      8,520
tile-g      grid_tile clock tree   6.1       0         33.5      14.9                      8,403
tile-g      grid_tile global route 1.2       0         33.5      15.0      0               8,493
tile-g      grid_tile final        8.6       0         31.1      5.8                0      8,493
fe-d        front_end placement    -1.4      -1.5      10.6      -9.8                      5,962
fe-d        front_end clock tree   0.1       0         39.5      15.0                      6,144
fe-d        front_end global route 0.7       0         39.5      14.9      0               6,154
fe-d        front_end final        1.7       0         37.8      9.3                0      6,154
fe-d-eco1   front_end final        1.5       0         35.1      7.6                0
fe-d-eco3   front_end final        -16.1     -40.7     36.3      8.0                0      6,175
fe-e        front_end placement    -3.5      -7.3      -20.1     -46.9                     6,006
fe-e        front_end clock tree   0.0       0         28.3      14.8                      6,207
fe-e        front_end global route 0.5       0         40.0      15.0      0               6,244
fe-e-eco4   front_end final        11.8      0         33.5      9.6                0      6,244
fe-f        front_end clock tree   1.2       0         37.3      13.4                      6,220
fe-f        front_end global route 0.0       0         38.6      15.0      0               6,263
fe-f        front_end final        5.9       0         34.5      10.0               0      6,263
fe-g        front_end clock tree   0.7       0         35.9      14.5                      6,128
fe-g        front_end global route 0.2       0         40.1      15.0      0               6,272
fe-g        front_end final        6.1       0         34.6      10.1               0      6,272
=========== ========= ============ ========= ========= ========= ========= ======== ====== ==========

Top
---

The top's runs up to top-h stopped at global route, and runs top-i to top-n
went to GDS (``top_routing.rst``). Run top-l is top-k's routed database taken
through the revised ECO and the marker stage that follows it; its final row is
the flow's report after both (the marker stage left 4 of the ECO's 5 markers).
Run top-m takes top-l's ECO database unchanged through the fifth version of
the marker stage, which gives the marker nets guides of their own; its router
ended with no marker, and it signs off (SIGNOFF PASS). Run top-n takes
top-m's routed database through the ECO with 15 ps more hold uncertainty on
the moved port registers' clock pins (commit d4ae105), then the same marker
and final stages; it signs off too, with hold at FF +9.3 ps against top-m's
+1.1 ps. Runs top-o to top-q did not sign off (``top_routing.rst``). Run
top-r, the top of the release 1.0 build, takes the dispatch change, views
written for the clock pins' slew and the ECO's hold margin derived from the
flat reference; it signs off with setup +30.5 ps and hold +13.0 ps, and is
the top's sign-off run of release 1.0. Run top-s, after the release, puts
clock buffers ahead of the partitions' clock pins so that their registers'
mean arrival meets the top registers' (``top_routing.rst``); it signs off with
setup +35.1 ps and hold +8.7 ps, and flat timing no longer binds at the
ports; it is the top of release 1.1. ``make handoff`` in the release 1.1
build wrote the hand-off views of tile-d, fe-e and top-s (GDS, LEF, Liberty
for three corners, netlist, SPEF and the SDC of every mode), listed in
``handoff_record.txt``. Run top-t, after release 1.1, gives the ECO's own
nets guides clear of the partitions' edge strips; its ECO route ends with no
marker, the marker stage passes the database on, and it signs off with
setup +35.1 ps and hold +9.4 ps on the same final netlist as top-s
(``top_routing.rst``, ``top_t.txt``). From top-j on, the final row is after
the ECO stage on the routed database. Overflow is the router's total at the iteration named,
the final row gives the detailed router's markers in the overflow column, and
the area column is left empty, since the partitions count as macros.

=========== ================ ========= ========= ========= ========= ==================
Run         Stage            WNS slow  TNS slow  Hold slow Hold fast Overflow
=========== ================ ========= ========= ========= ========= ==================
top-a       global route                                             17,921 (10th)
top-b       placement        9.5       0         40.4      3.8
top-b       clock tree       -0.5      -1.6      39.8      15.0
top-b       global route                                             3,288 (25th)
top-c       placement        11.0      0         35.0      10.3
top-c       clock tree       -0.1      -0.1      22.8      15.0
top-c       global route                                             15,135 (15th)
top-d       global route                                             14,006 (5th)
top-e       placement        -1.6      -6.1      35.0      -10.3
top-e       clock tree       1.0       0         28.2      15.0
top-e       global route                                             191 (30th)
top-f       placement        -29.3     -1,227.1  4.6       -3.2
top-f       clock tree       -68.7     -3,827.3  17.2      15.0
top-f       global route                                             0 (1st pass)
top-g       placement        -2.7      -12.2     4.9       -3.0
top-g       clock tree       -36.0     -1,607.3  27.3      14.9
top-g       global route                                             13,919 (5th)
top-h       placement        -4.9      -51.3     4.6       -3.2
top-h       clock tree       -43.0     -2,131.6  17.6      14.9
top-h       global route                                             0 (1st pass)
top-i       placement        1.9       0         4.6       -3.2
top-i       clock tree       7.7       0         18.5      15.0
top-i       global route     10.8      0         36.1      13.3      0
top-i       final            25.1      0         13.6      1.5       55 markers (10th)
top-j       placement        0.5       0         34.8      -1.7
top-j       clock tree       0.5       0         35.5      24.8
top-j       global route     -12.3     -33.5     42.5      25.0      0
top-j       routed                                                   5 markers (10th)
top-j       ECO 1, final     -628.1    -3,917.9  27.3      15.4      3 markers (64th)
top-k       placement        -1.7      -12.0     40.5      -5.9
top-k       clock tree       0.7       0         40.0      23.9
top-k       global route     1.4       0         33.3      24.2      0
top-k       routed                                                   2 markers (10th)
top-k       ECO, final       10.5      0         48.0      15.4      1 marker (32nd)
top-l       ECO, final       24.5      0         48.6      1.1       5 markers (32nd)
top-m       marker stage 5,  25.0      0         48.6      1.1       0 markers (5th)
            final
top-n       ECO                                                      5 markers (32nd)
top-n       marker stage 5,  25.1      0         48.5      9.3       0 markers (5th)
            final
top-p       global route     11.7      0                   21.1      0
top-p       marker stage 5,  31.6      0         41.5      5.0       0 markers
            final
top-q       marker stage 5,  -13.9     -52.8     46.2      13.0      0 markers
            final
top-r       marker stage 5,  29.9      0         46.2      13.0      0 markers
            final
top-s       clock tree       6.5       0         30.8      21.9
top-s       global route     11.7      0         42.6      25.0      0
top-s       marker stage 5,  33.8      0         50.4      8.7       0 markers
            final
top-t       ECO                                                      0 markers (5th)
top-t       marker stage 5,  33.8      0         50.2      9.4       0 markers
            final
top-u       clock tree       2.3       0         -19.8     -49.9
top-u       global route     1.1       0         -36.4     -57.0     0
top-u       ECO (stopped)                                            DRT-1231
top-v       ECO                                                      50 (32nd)
top-v       marker stage 5,  2.6       0         44.1      2.5       0 markers
            final
top-w       clock tree       0.9       0         32.3      -2.3
top-w       global route     6.9       0         48.6      25.0      0
top-w       ECO                                                      0 markers (3rd)
top-w       marker stage 5,  12.7      0         44.9      11.4      0 markers
            final
=========== ================ ========= ========= ========= ========= ==================

Run top-u is the top of the ``make -k -j3 signoff`` of commit bc43e0f. Its
clock tree and global route left hold at FF short on the paths from
``prof_tready`` to the profile output registers, and its ECO stopped in its
detailed route on a pin without access (``layout_cell_arithmetic.rst``).
Run top-v routes top-u's placement again with the ECO mended: the marker stage
ends without a marker, and sign-off passes setup (+6.3 ps at SS) and hold
(+2.5 ps at FF) but fails the port clock skew (63.2 ps against 47.15 ps) and
the outline goal (123,252 um2 against 120,420 um2, since the tile's core grew
with its cells), and flat timing misses by 12.2 ps of hold at FF.

Runs tile-g, fe-g and top-w are the ``make -k -j3 signoff`` of commit 3175d0a,
pulled forward to fc145f7 before the top's floorplan (``layout_refresh_mbist.rst``).
The partitions keep the cores frozen with the outline, the top's clock stage
drives the leaves of late or early port registers again, and the ECO measures
them against sign-off's mean. All three sign off, with ``--release`` too, and
flat timing passes (``release_1_2.txt``).

Runs tile-a and fe-a were stopped after global routing because the partitions
were placed again from a changed netlist and floorplan. Their figures stay here
as a record of how the clock and routing stages behave on these partitions.
Runs tile-b and fe-b went on to detailed routing. Both were started twice, and
the clock and global-route figures came out the same each time.

Run fe-e is the front end placed again with its fanout and slew limits, its
macro clock leaves and a hold budget on the disparity inputs
(``front_end_eco.rst``). Its placement hold figures are before the clock step's
repair, which closes them. After version 4 of the ECO it signs off (SIGNOFF
PASS, ``front_end_signoff.txt``).

Runs tile-c to fe-d are this checkout's. The final rows use the parasitics
extracted from the routed database, and their DRC column is the detailed
router's last count. Run tile-d signs off (``signoff_tile.rst``). Run fe-c,
the first with the front end's layer adjustment, was stopped after the
router's first iteration (+), when the tile's sign-off run called for new
netlists. The placement area of tile-d and fe-d is the placement report's.

(*) still running when this table was written: the marker count is the last
iteration's (the 21st for the tile, the 2nd for the front end). The tile's four
markers are abutted banks, see partition_routing.rst.

Release build
-------------

A clean clone with an empty build folder rebuilt every level with make and
signed off all three (``release.rst``), first in steps and then in one
uninterrupted ``make -k -j3 signoff`` at commit 080899f (2 h 52 min,
``release_uninterrupted.txt``). Every database, from placement to the final
netlist, is byte for byte that of tile-d, fe-e and top-m in both, so their
rows above stand for them too. A third clone at commit d4ae105 did the same
for tile-d, fe-e and top-n in one uninterrupted run (3 h 52 min beside other
runs, ``release_uninterrupted_d4ae105.txt``). Release 1.0 (commit e7747a9) was built the same way for tile-d,
fe-e and top-r, with one stop and one pull before the top's ECO, and passed
``signoff run --release`` on every level (``release.rst``,
``signoff_release_1_0.txt``). A fourth clone built e7747a9 in one uninterrupted
run (4 h 22 min beside run top-s and CI, ``release_uninterrupted_e7747a9.txt``),
with the same routed and final databases, and passed ``--release`` on every
level again.

Bench run tb-a
--------------

After the sign-off runs, the bench gained the forwarding latency frames of
``same_cell`` and the filled point FIFO of ``stream`` (``doc/verification.rst``,
Forwarding latency and Point FIFO filled). The RTL, the netlists and the
databases did not change. Run tb-a is ``signoff run --only
design,bench,coverage,mutants`` on each level and ``--only gatesim`` on each
level's final netlist, with that bench; ``bench_tb_a.txt`` holds the tool's
lines. Every check passes. The top's mutant check now catches 29 of 30 and 19
of 20 (25 and 95 by the new frames), the front end's 28 of 30 and 17 of 20, and
the tile's 26 of 30 and 16 of 20, with the survivors listed in
``doc/verification.rst``.

Bench run tb-b
--------------

The bench's ``edges`` run gained frames of a one-, four-, seven- and
ten-beat header, each offered to an idle port (``doc/verification.rst``,
Limits). The RTL and the netlists did not change. Run tb-b is ``signoff run
--only design,bench,coverage,mutants,gatesim`` on each level with that bench,
in the build folder of run top-t (``bench_tb_b.txt``): every check passes,
with the same mutant counts and survivors as release 1.1 (top 29 of 30 and
19 of 20, front end 29 of 30 and 17 of 20, tile 26 of 30 and 16 of 20). A
receiver copy that counts a ninth header beat passed the bench before and
fails ``edges`` now (``idle_headers.txt``).

Runs tile-f and fe-f are the partitions of the ``make -k -j3 signoff`` of
commit bc43e0f from a fresh clone (``layout_cell_arithmetic.rst``). Both sign
off on commit dd6cb76 (SIGNOFF PASS): the tile with setup +21.3 ps at SS and
hold +5.5 ps at FF, the front end with +8.9 ps and +9.7 ps. The front end's
first sign-off, on bc43e0f, failed its gate-level runs from one random start,
which the top's RTL checks caused (mended in commit 7f37d16).

Run tile-e places the tile with the revised cell arithmetic (commit e8f022c):
setup as in tile-d at placement, with the new residual of W's decay as the
worst register path, and 2,400 more cells in about the same area
(``cell_arithmetic.txt``). Run tb-c is the bench on commit bc43e0f, which
carries the cell arithmetic and the control and reset fixes: all twelve runs
pass, and the profile heights are compared with the exact mean of each cell's
updates (``doc/verification.rst``, Cell means).

Records
-------

* clock_tree.rst: macro clock pins on the register tree, and the constraints
  read again after the tree.
* partition_routing.rst: global and detailed routing, the final databases and
  their sign-off.
* top_routing.rst: the top's outline fix, its global routes, the ECO and marker
  stages, the SIGNOFF PASS of runs top-m and top-n, the edge strips of run
  top-o, runs top-p to top-r, which derive the ECO's hold margin from the
  flat reference (top-r signs off), and run top-s, which aligns the
  partitions' clock pins with the top's registers and signs off, and run
  top-t, whose ECO routes its nets clear of the partitions' edge strips.
* front_end_eco.rst: the front end's sign-off misses and the ECO that
  answers them.
* release.rst: the build from a clean clone, the two Makefile faults that
  it found, and its sign-off.
* signoff_tile.rst: the tile's two whole sign-off runs, the merged MBIST
  collars and the unbuffered scan enable, and the SIGNOFF PASS of run tile-d.
* cell_arithmetic.txt: the revised cell arithmetic, its failing bench lines
  on the previous RTL, run tb-c and the tile placement trial tile-e.
* control_reset_fixes.txt: the request, MBIST result and reset-entry fixes,
  each with its failing bench lines on the previous RTL.
* refresh_forwarding.txt: the READ and points behind their cells' REFRESH,
  their failing bench lines on the RTL before the scheduler fix, and the
  twelve runs after it.
* mbist_fabric_reset.txt: a fabric reset released at the end of an MBIST run,
  with either MBIST flag one core cycle late, and its failing bench lines on
  the RTL before the fix.
* layout_refresh_mbist.rst: runs tile-g, fe-g and top-w, the frozen partition
  cores, the port register alignment and the partitions' hold margin.
* release_1_2.txt: the sign-off, ``--release``, project check and flat timing
  lines of release 1.2.
