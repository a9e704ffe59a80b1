DRC coverage by further draws
=============================

signoff's DRC check runs the kit's deck on a sample of the die's windows of
at most 10 um a side: 250 of the top's 1,247 and 36 of each partition's
(169 for the tile, 130 for the front end). We ran the check again on the
signed-off final databases with other draws, ``signoff run
signoff/LEVEL.toml --only drc --seed N --out build/drc_seedN/LEVEL``: two on
the top (run top-n) and one on each partition (runs tile-d and fe-e).
``scripts/drc_windows.py`` tells the windows of the runs apart by their
shapes and counts their union::

    $PYTHON_EXE scripts/drc_windows.py LEVEL build/signoff/LEVEL build/drc_seed2/LEVEL ...

Results
-------

================= ======== ======== ====== ========= =========== ====================
Level             Draw     Time     Result Distinct  New windows Union
================= ======== ======== ====== ========= =========== ====================
top (top-n)       sign-off 2,328 s  PASS   230       230
top (top-n)       seed 2   3,514 s  PASS   238       124
top (top-n)       seed 3   3,652 s  PASS   239       110         464 of 1,247 (37%)
top (top-r)       sign-off 1,744 s  PASS   230       230
top (top-r)       seed 2   2,429 s  PASS   238       118
top (top-r)       seed 3   2,523 s  PASS   239       110         458 of 1,247 (37%)
top (top-s)       sign-off 2,494 s  PASS   230       230
top (top-s)       seed 2   3,166 s  PASS   238       117         347 of 1,247 (28%)
top (top-t)       sign-off 1,727 s  PASS   230       230
top (top-t)       seed 2   2,336 s  PASS   238       118         348 of 1,247 (28%)
tile (tile-d)     sign-off 869 s    PASS   36        36
tile (tile-d)     seed 2   232 s    PASS   36        22          58 of 169 (34%)
front end (fe-e)  sign-off 1,146 s  PASS   36        36
front end (fe-e)  seed 2   294 s    PASS   36        25          61 of 130 (47%)
top (top-w)       sign-off 1,609 s  PASS   230       230
top (top-w)       seed 2   2,574 s  PASS   238       116         346 of 1,247 (28%)
tile (tile-g)     sign-off          PASS   36        36
tile (tile-g)     seed 2   251 s    PASS   36        22          58 of 169 (34%)
front end (fe-g)  sign-off          PASS   36        36
front end (fe-g)  seed 2   306 s    PASS   36        27          63 of 130 (48%)
================= ======== ======== ====== ========= =========== ====================

No draw found a marker in a judged rule. Each run's last lines read, for the
top's third draw::

    PASS  drc          3 of 3 items passed, 3652 s
            note: the deck ran on 250 of the die's 1247 windows; --seed draws others
            note: 330748 markers lie in 18 rules that stock blocks break too, and are not judged

The times of the seed runs are at 3 jobs each beside a layout run, and the
sign-off draws' times are those of the sign-off runs. Run top-r (release 1.0) was drawn
again the same way in the release build (``--seed 2`` and ``--seed 3`` at 5
jobs each, beside a CI run): both passed with no marker in a judged rule. The
partitions' final databases are the same bytes as tile-d's and fe-e's, so
their draws stand.

Run top-s (commit 024b158, after release 1.0) was drawn with ``--seed 2`` at
4 jobs beside the uninterrupted release build and a CI run (``--out
build/drc_seed2_s``); it passed with no marker in a judged rule (326,659
markers in the 18 unjudged rules). Its sign-off draw and this one cover 347 of
the top's 1,247 windows; a third draw was not run.

Run top-t (commit d936924, the ECO's edge guides, in a copy of the release
1.1 build folder) was drawn with ``--seed 2`` at 6 jobs beside a CI run
(``--out build/drc_seed2_t``); it passed with no marker in a judged rule
(326,610 markers in the 18 unjudged rules). Its draws cover 348 windows; a
third draw was not run.

What the draws show and leave out
---------------------------------

* Each of the top's draws holds 250 window files but only 230 to 239
  distinct windows: the same window is drawn more than once. The draws also
  overlap more than independent draws would (the second shares 114 of its
  windows with the first), so three draws cover 37% of the top's windows,
  against up to 60% for three disjoint draws of a fifth. The partitions' draws hold no
  repeats.
* 63% of the top's windows, 66% of the tile's and 53% of the front end's
  have not been through the deck.
* The markers of the rules that stock blocks break too (about 330,000 at the
  top) are not judged by the check, and we did not read them.
* ``drc_windows.py`` counts a level's windows as a grid of at most 10 um,
  which gives the totals that the check's note states for all three levels.
  It was seen to fail on a folder without window files.

Release 1.2 (runs top-w, tile-g and fe-g, in the release build) was drawn
with ``--seed 2`` on every level at 4 jobs, one level after another, beside
the release commit's make from an empty folder (``--out
build/signoff_drc_seed2/LEVEL``). Every draw passed with no marker in a
judged rule (324,977 markers in the top's 17 unjudged rules, 21,271 in the
tile's 13 and 21,691 in the front end's 15). The union counts take the
sign-off draw from the top's sign-off run alone and from the partitions'
second make. A third draw was not run.
