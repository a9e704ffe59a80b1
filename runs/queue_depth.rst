Update-queue depth
==================

The tile's ``UPDATE_QUEUE_DEPTH`` was chosen in two steps: the workload run
first, then the total cell count among the depths that pass.

Workload at three depths
------------------------

The RTL and testbench of this session were copied to a scratch folder with only
the depth changed in elevation_pkg, built with Verilator and run with
``+test=workload`` (8 frames of 2,560 pixels, full input rate).

===== ==================== =========================
Depth points_per_cycle     tile cells (trial Yosys)
===== ==================== =========================
8     0.846                12,926
16    0.846                15,332
32    0.846                19,783
===== ==================== =========================

The figure does not move with depth. The tiles are not the limit on this
workload: the cycles lost are spent at each frame start, where the row clears
and the refresh row (32 operations for each row) are sent ahead of the new
frame's points, and the point FIFO fills behind them. With frames of 8 MP this
start-up costs well under 0.1% of a frame. Note that the workload's scene does
not yet put non-empty cells on the track columns, so it says nothing about
bank contention on the tracks.

Cell count
----------

The flow's synthesis at depth 16 (build of this session, ``make
grid_tile-synth`` and ``make front_end-synth``) gave 15,920 cells for a tile and
42,313 for the front end; the top's trial synthesis gave 9,072. The total at
depth 16 is about 4 x 15,920 + 42,313 + 9,072 = 115,000 cells. At depth 32 the
tile grows by about 4,450 cells and the total to about 133,000; at depth 8 it
falls to about 105,000.

Depth 16 is kept: every depth reaches 0.7 with margin, and 16 is nearest the
estimate of 114,000 cells. The front end is well over its estimate of 24,000
(its multipliers are split into carry-save stages for 943 ps), and the tile
well under 20,000.
