Update-queue depth
==================

The tile's ``UPDATE_QUEUE_DEPTH`` was chosen in two steps: the workload run
first, then the total cell count among the depths that pass.

Workload at three depths
------------------------

The RTL and testbench were copied to a scratch folder with only the depth
changed in elevation_pkg, built with Verilator and run with ``+test=workload``
(8 frames of 2,560 pixels, full input rate). The first sweep was made with four
point credits between the front end and the dispatch; that link then held every
depth to 0.846, because its five-cycle credit loop passes at most four words in
five cycles. With eight credits the sweep was repeated.

===== ================= ================= =========================
Depth 4 credits         8 credits         tile cells (trial Yosys)
===== ================= ================= =========================
8     0.846             0.988             12,926
16    0.846             1.000             15,332
32    0.846             1.000             19,783
===== ================= ================= =========================

At depth 8 the tiles begin to hold the dispatch back at the frame starts, where
the row clears and the refresh row arrive as a burst of operations. Depths 16
and 32 keep up with the input on this workload.

Cell count
----------

The flow's synthesis at depth 16 (``make grid_tile-synth`` and ``make
front_end-synth``) gave 15,920 cells for a tile and 42,313 for the front end;
the top's trial synthesis gave 9,072. The total at depth 16 is about
4 x 15,920 + 42,313 + 9,072 = 115,000 cells. At depth 32 the tile grows by
about 4,450 cells and the total to about 133,000; at depth 8 it falls to about
105,000.

Depth 16 is kept: it reaches 0.7 with a wide margin, and it is nearest the
estimate of 114,000 cells. The front end is well over its estimate of 24,000
(its multipliers are split into carry-save stages for 943 ps), and the tile
well under 20,000.
