Verification
============

The accumulator is verified at its ports by one self-checking testbench,
``tb/elevation_accumulator_tb.sv``, against a bit-exact reference model,
``model/elevation_model.sv``. Both were written from *Interface and behaviour*
alone, without reading the RTL. The same bench serves the two hardened
partitions (``dut.u_front_end`` and ``dut.u_tile0``), since it only drives and
reads the top's pins.

Reference model
---------------

The model is a SystemVerilog package. Its class ``accumulator_model`` takes the
disparity beats in the order the port accepted them and keeps the whole state
that the document makes visible: the header fields, the pixel counters, the core
copy of the calibration, the 128 x 64 grid of (S, W, age), the tile frame
counter, the previous row base and the refresh row. It applies the front-end
arithmetic per pixel (seed table, Newton-Raphson step, triangulation, pose,
grid mapping, range weight), the four footprint corners per point, the frame
handling at START (FRAME, signed row clears, one refresh row) and the readout
at END. Each END appends the 128 expected profile beats to a queue.

Timing never enters the model. Every operation on a cell is applied alone and
in arrival order, as the document requires, so the expected profile depends
only on the accepted input beats, the configuration in force and the frame
boundaries at which requests are taken. All arithmetic is done in 64-bit
integers, with arithmetic shifts on signed values and the 36-bit wrap of S.

Testbench
---------

The bench drives every input on the falling edge of its clock and samples the
registered outputs there, so a transfer at the next rising edge is known
without races. It contains:

* a disparity driver with optional gaps, which feeds each accepted beat to the
  model candidates,
* a profile sink with random or held back-pressure, which checks every beat
  against the model and checks that ``prof_tdata`` and ``prof_tvalid`` hold
  while ``prof_tready`` is low,
* a pipelined AHB-Lite master, able to read STATUS in every fabric cycle,
* monitors for the reset windows (``disp_tready`` and ``prof_tvalid`` low from
  the sixth core cycle of a reset to 256 cycles after it ends) and for the
  zero-wait-state slave (``ahb_hreadyout`` high and ``ahb_hresp`` OKAY in every
  fabric cycle),
* a road-scene generator: a camera 8 cells above a ground plane with bumps,
  144 pixel focal length, 4 cell baseline, 64 x 40 pixels per frame, with the
  disparity computed from the ray's depth plus noise and holes.

A configuration change or MBIST start written in mid-frame is handed to the
model at the write, and the model applies it at the next header, which is where
the document places the frame boundary. Where the document allows two outcomes,
the bench keeps one model candidate for each and drops a candidate at its first
mismatching profile beat. This is used only for a fabric reset during a
configuration transfer (the core keeps either the old or the new set, never a
mix). A run fails when no candidate matches, or when more than one is left at
the end.

Placed points are made with two kinds of pose. A pose whose rotation is zero
sends every valid pixel of a frame to one point (row, column, fx, fy, h set by
the translation), with the weight chosen through the disparity. A pose with
``P_x = Z + t_x`` puts pixels into chosen rows, the disparity for each row being
found by searching the model's own front-end arithmetic.

Random numbers come from a private generator seeded by ``+seed`` and the run's
name, so a run is the same whatever seeds ``$urandom``. Every bench variable is
set before use, and no output is judged before the reset that starts each run
has acted.

Runs
----

Every run is selected by ``+test=NAME``. Each starts with both resets asserted
from the first clock edges, at their minimum lengths, and ends with
``BENCH PASS`` once every expected profile beat has arrived.

.. list-table::
   :header-rows: 1
   :widths: 14 66 20

   * - Run
     - What it covers
     - Review finding
   * - ``workload``
     - Eight road frames at full input rate, the profile sink always ready.
       The next frame is offered once the previous profile is out, and
       ``FIGURE points_per_cycle`` is the pixel beats accepted over the cycles
       from each frame's first pixel beat to its last. Every profile checked.
     - R1, R2, S5
   * - ``mbist``
     - Two back-to-back MBIST runs with STATUS read in every fabric cycle from
       the start write: done never reads 1 before busy has been seen and 2,560
       cycles have passed, fail bits and MBIST_CYCLES checked, ``FIGURE
       mbist_cycles`` printed. A start written during a run is ignored. After
       MBIST the grid is empty and the seed table works. An MBIST start and a
       configuration change written together in mid-frame wait for the frame
       boundary.
     - R5, S3
   * - ``random_start``
     - Traffic from random macro contents; a core reset at a random point of an
       MBIST run (ABORTED set, busy, done and results clear), then traffic; a
       new start clears ABORTED; a core reset after a finished run sets it.
     - R3, S4
   * - ``reset_core``
     - Core reset alone at its minimum length while pixels stream, during the
       readout, with a profile half streamed, during the row clears of a large
       scroll and during the grid clear after a reset. The next header is
       offered from the first cycle after the reset ends and STATUS is read in
       the first fabric cycle (CORE_READY, busy and done low).
     - R3
   * - ``reset_fabric``
     - Fabric reset alone at its minimum length in mid-frame: frames go on
       undisturbed, every register returns to its reset value, and a write or
       an ID read in the first fabric cycle after the reset is ignored. A last
       fabric reset is followed by an MBIST run and frames, which must still
       use the core's own calibration.
     - 
   * - ``reset_both``
     - Both resets together at their minimum lengths in mid-traffic; the core
       then takes the registers' reset values, checked with one frame before
       the bench reconfigures.
     - R3
   * - ``reset_transfer``
     - The length of a configuration transfer is measured, then a core reset, a
       fabric reset and both together are asserted in each fabric cycle of a
       transfer, and once more after it has finished. A short road frame (four
       image lines, so that every calibration field shows) tells which set the
       core holds: the new one after a core reset or a finished transfer, the
       old or the new one (never a mix) after a fabric reset in flight, the
       reset values after both.
     - 
   * - ``same_cell``
     - Three frames of 64 points into one cell, each of which must be taken
       at 0.7 points per cycle or better (91 cycles), then
       four frames of 1,100 points at full weight into one cell, so that W is
       halved many times, each time per update. Then three pairs of frames
       whose two members must take exactly as many cycles at the disparity
       port (see `Bank timing`_).
     - R1, S1, S2
   * - ``scroll``
     - A filled window scrolled by 0, +1, -1, +127, -127, +128, -128, +129,
       -129, +3 and -2 rows with empty frames, across the 16-bit wrap of the
       row base.
     - R4
   * - ``edges``
     - Tracks on columns 0 and 63. Points in rows 0, 1, 2, 64, 125, 126 and 127
       of columns 63, 0, 62 and 1, corner points, and points just beyond every
       edge, which are dropped.
     - R6
   * - ``aging``
     - A filled window left unobserved for 42 frames across its refresh rows,
       and two light cells decayed to zero weight (W = 3 after 24 frames,
       W = 1 after 10) and then updated.
     - R7, R8
   * - ``stream``
     - Register reset values, widths, read-only and unmapped addresses, word
       access through a byte size and an unaligned address, read after write.
       Pixels before the first header, input gaps and random back-pressure, a
       ten-beat header, a short header, a three-beat header ended by a
       dropped pixel (still one frame and one profile), a frame ended by a header, profile
       back-pressure held across a whole frame, a configuration change in
       mid-frame with a register write after it, two applies in one transfer,
       MIN_DISPARITY below and above 16, and the clamps of X, Y, P, height and
       variance.
     - S3

The plusargs entries for sign-off are ``+test=NAME`` for each run above, with
``+verilator+rand+reset+2 +verilator+seed+5`` added to ``random_start`` and the
four reset runs so that the RTL starts from random flop and memory contents.
Note that with some seeds (1 and 3, for example) an RTL assertion fires at time
zero, before the reset has reached the partition's reset register.

Bank timing
-----------

A bank is single-port, so the number of cycles a tile needs depends on which
banks its operations use, and that can only be seen at the disparity port when
a tile holds the dispatch back. The exact cycle count of a frame is not
specified, so the bench compares two frames instead. When two frames give
every tile the same sequence of banks, the same pattern of repeated cells and
the same weights, a tile built to the specification cannot tell them apart,
and the frames must take exactly as many cycles from the first pixel beat to
the last. A tile that maps a cell to the wrong bank, or waits for a bank it
does not use, makes one frame of the pair slower.

Every frame of a pair starts with 32 points into one cell, which read the bank
once. Any wait against the frame's refresh writes is made up there, while the
tile is faster than its input, so both frames enter their second part in the
same state. All points lie in one column, and each pixel's disparity is found
from the model so that its point lands in a chosen row (``fx`` kept in 4 to 12
unless stated).

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Pair
     - Frames
   * - Moved footprint
     - 256 points alternating between rows 16m+1 and 16m+5 (m = 0..7) of
       column 40. The second frame moves every point 4 rows up and 4 columns
       left, which adds 2 to ``tr`` and takes 2 from ``tc`` in every tile, so
       each update keeps its bank. A bank number that ignores ``tr[1]`` puts
       every point of the first frame into one bank of tile 3.
   * - Forwarding from a backlog
     - 64 points over eight cells of one bank (rows 16m+1), which hold every
       tile to half a point per cycle and leave a full queue, then 192 points
       into one cell, which read nothing after the first. The second frame
       replaces the 192 by points that walk across all eight banks (rows
       2k+1), with the backlog's bank last in each group of eight. Neither
       run can meet a bank write.
   * - Weightless corner
     - 24 points into one bank (rows 16m+4), then groups of three such points
       and one point in row 16m+3 at ``fx`` = 0, whose corner in the
       even-row tiles has no weight. That corner lies in the bank of the
       three updates in the first frame and 4 banks on in the second. The
       shared bank keeps the tiles below the input rate, so every weightless
       corner meets a queue that is not empty.

Running
-------

From the project root::

    verilator --binary --timing -j 4 -Wno-fatal --top-module elevation_accumulator_tb \
        rtl/common/*.sv rtl/front_end/*.sv rtl/tile/*.sv rtl/top/*.sv sim/macros/*.v \
        model/elevation_model.sv tb/elevation_accumulator_tb.sv
    obj_dir/Velevation_accumulator_tb +test=workload +period_ns=0.943

The bench stops with ``BENCH FAIL`` after 20 errors or when its watchdog of one
million core cycles runs out. An error line gives the core cycle, the frame and
window row, and the height and variance read against those expected.

Notes on the simulator
----------------------

* The bench's tasks are methods of a class declared in the bench module, so
  that Verilator compiles each once. Inlined at every call they made one C++
  function that took minutes to compile.
* Verilator 5.046 does not settle the design's combinational logic after a
  write made from a class method, so the pins that the sequences set are
  copied onto the ports by a module process.
* The model's grid loops run to sizes held in variables, which keeps Verilator
  from unrolling 8,192 assignments.

Results
-------

All twelve runs pass on the current RTL (UPDATE_QUEUE_DEPTH 16).

.. list-table::
   :header-rows: 1

   * - Run
     - Core cycles
     - Frames
     - Result
   * - ``workload``
     - 97,010
     - 8
     - pass, points_per_cycle 0.849
   * - ``mbist``
     - 96,205
     - 7
     - pass, mbist_cycles 2,619
   * - ``random_start``
     - 84,833
     - 7
     - pass
   * - ``reset_core``
     - 182,414
     - 16
     - pass
   * - ``reset_fabric``
     - 132,374
     - 11
     - pass
   * - ``reset_both``
     - 68,280
     - 7
     - pass
   * - ``reset_transfer``
     - 289,636
     - 43
     - pass, transfer of 11 fabric cycles; old set kept up to 1 cycle after
       CFG_APPLY, new set from 2
   * - ``same_cell``
     - 135,409
     - 16
     - pass, 64 points in 64 cycles; bank timing pairs 288 and 288, 300
       and 300, 348 and 348 cycles
   * - ``scroll``
     - 205,565
     - 22
     - pass
   * - ``edges``
     - 65,048
     - 13
     - pass
   * - ``aging``
     - 284,572
     - 44
     - pass
   * - ``stream``
     - 222,481
     - 20
     - pass

The twelve runs simulate 1.86 million core cycles. Run one after another they
took 30.5 s of Verilator time together on this machine while it carried a load
average near 7, and the bank timing pairs and the three-beat header frame added
4% to the core cycles.
Changing the model in a few places confirmed that the runs see each review
case: dropping the halving fails ``same_cell``, keeping S when the scaled W is
zero or restamping the age at refresh fails ``aging``, an unsigned scroll fails
``scroll``, ignoring the void flags fails ``edges``, dropping the 16 floor of
MIN_DISPARITY or the -32767 height clamp fails ``stream``, and rounding the
decay down or the height toward minus infinity fails ``workload``.

The bank timing pairs and the three-beat header were checked in the same way on
copies of the RTL. A bank number of tile 3 with ``tr[1]`` held at 1 fails the
moved footprint pair (348 cycles against 288). A scheduler in tile 2 that never
forwards at the queue head fails the forwarding pair (342 against 300). One in
tile 0 that makes every operation at the queue head wait for its bank fails
the weightless corner pair (374 against 348). A receiver that marks an END
pending when a pixel ends a short header fails ``stream`` with an extra
profile.

Limits
------

* A fault in a macro cannot be planted without reaching into the design, so no
  run sees a failing MBIST; the fail-bit path is only checked to read zero.
* The upper clamp of Z is unreachable: the refined reciprocal never exceeds
  2^42 / m, so Z never exceeds FOCAL_BASELINE. Its lower clamp and the
  clamp of P for x and y cannot be seen at the ports either, since such points
  fall outside the grid with or without the clamp.
* Refresh is observable only after an age difference of 256 frames, which no
  run reaches, so a refresh that did nothing would pass.
* The point link from the front end to the dispatch passes at most 4 words in
  5 cycles (4 credits and a five-cycle return), so a long run of points leaves
  the point FIFO full and the input at 0.8 points per cycle. A tile that loses
  time but still keeps above that rate is not seen at the ports, which is why
  the bank timing pairs hold the tiles below it. A tile that waits one cycle
  for a forwarded update arriving at an empty queue is such a case.
* Timing that the document leaves open is not checked: the fill level of the
  point FIFO at which ``disp_tready`` falls, and whether CFG_PENDING clears when
  the acknowledge rises or when it falls again.
* Scan is not exercised; ``scan_en``, ``scan_mode`` and ``scan_in`` are held
  at zero.
* A fabric reset during an MBIST run is not defined by the document and is not
  tested.
