History of CI and the top's markers
===================================

This note keeps what the README said about earlier runs.

The top's last router markers
-----------------------------

The top's last router markers (four M6 shapes of two nets just inside tiles 3
and 0 in run top-l) were closed in run top-m by the marker stage's fifth
version, which gives the marker nets global-route guides that keep clear of
the partitions' edges (``top_routing.rst``). Run top-o tried to do without
that stage by blocking the tiles' edge strips in the floorplan, and was
stopped in routing (``top_routing.rst``). Run top-t gives the ECO's own nets those guides
before its detailed route, which then ends clean, so that the marker stage
only passes the database on (``top_routing.rst``).

CI timings
----------

CI (``bash .ci/run``) runs the front end's synthesis, early checks and
placement beside the tile's placement, and the top's early checks beside the
bad-input cases, and it checks coverage on every level.

========= ===== ======= ===================================================
Commit    Steps Time    Notes
========= ===== ======= ===================================================
d88d773   14    2,018 s the previous arrangement, without coverage
568b46e   14    890 s   15 minutes, against a 20-minute aim
57e4c8f   14    1,092 s after the Makefile fixes of the release build
ec8ba4f   15    1,072 s the long refresh run as a fifteenth step and the
                        bench of run tb-a, beside a routing run of the
                        release build
d966b4d   15    1,435 s the ECO of run top-n (which CI does not run), beside
                        the second release build's top stages and a
                        ``--release`` sign-off run
4e6f0b8   15    914 s   the last commit of run top-n's records
0db612e   15    1,612 s the partition clock alignment of run top-s (which
                        CI does not run), in a fresh clone with an empty
                        HOME, beside the uninterrupted release build's top
                        sign-off and a DRC draw on top-s
1a0cb66   15    1,097 s the release 1.0 records, fresh clone, empty HOME
88dd44f   15    1,447 s release 1.1: the notch check among the bad inputs
                        and the short-header monitor in the bench, beside
                        the release build's top routing and ECO
cc74296   15    1,179 s the release 1.1 records, fresh clone, empty HOME
5bf2128   15    1,447 s the top ECO's edge guides (which CI does not run)
                        and the hand-off record's corner order with its
                        bad input, beside run top-t's ECO
6f19ec5   15    1,169 s the bench's idle header frames (run tb-b), fresh
                        clone, empty HOME, beside a DRC draw on top-t
c76b24b   15    1,113 s the records of runs top-t and tb-b, fresh clone,
                        empty HOME, beside the top's views in the working
                        build
11a1115   15    1,677 s the cell arithmetic, the control and reset fixes and
                        the records of runs tile-f, fe-f and top-u, fresh
                        clone, empty HOME, at lower priority beside run
                        top-v's routing
fc145f7   16    1,220 s the REFRESH forwarding and MBIST flag fixes, their
                        tests, the skewed MBIST bench as a new step, fresh
                        clone, empty HOME, at lower priority beside the
                        partitions' layout (runs tile-g, fe-g)
9b45e8c   16    1,335 s release 1.2's records and documents, the empty
                        pending list, fresh clone, empty HOME, at lower
                        priority beside the release commit's make from an
                        empty folder
0b6933d   16    1,297 s the frozen core's bad input among the checks' cases,
                        fresh clone, empty HOME, at lower priority beside
                        the same make
========= ===== ======= ===================================================
