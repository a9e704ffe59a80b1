Verification
============

The accumulator is verified at its ports by one self-checking testbench,
``tb/elevation_accumulator_tb.sv``, against a bit-exact reference model,
``model/elevation_model.sv``. Both were written from *Interface and behaviour*,
and their expectations follow that document. Two of its paragraphs (what a
fabric reset and a core reset leave in the core's calibration copy) were
worded after reading the RTL, once a bench run had raised the question. The same bench serves the two hardened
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
integers, with arithmetic shifts on signed values. The model stops with an error
when a cell's S leaves 32,768 times its W, which the cell arithmetic rules out.

Beside the integer grid the model keeps every cell in real arithmetic: the same
updates, decayed by ``k[d] / 256`` and halved without rounding, and emptied
where the integer cell is emptied. At each END it compares every non-empty
track entry's height with that exact mean (see `Cell means`_).

Testbench
---------

The bench drives every input on the falling edge of its clock and samples the
registered outputs there, so a transfer at the next rising edge is known
without races. It contains:

* a disparity driver with optional gaps, which feeds each accepted beat to the
  model candidates and puts noise on ``disp_tdata``, ``disp_tuser`` and
  ``disp_tlast`` in every cycle in which ``disp_tvalid`` is low,
* a profile sink with random or held back-pressure, which checks every beat
  against the model and checks that ``prof_tdata`` and ``prof_tvalid`` hold
  while ``prof_tready`` is low,
* a pipelined AHB-Lite master, able to read STATUS in every fabric cycle,
* monitors for the reset windows (``disp_tready`` and ``prof_tvalid`` low from
  the fourth core cycle of a reset, the first with the partitions' reset
  registers asserted, to 256 cycles after it ends) and for the
  zero-wait-state slave (``ahb_hreadyout`` high and ``ahb_hresp`` OKAY in every
  fabric cycle),
* a monitor for the short header (``disp_tready`` low in cycle n + 2 after a
  pixel that ends a header of one to seven beats is taken in cycle n, when it
  is high in cycle n + 1), which counts header beats from the accepted beats
  and clears the count while ``core_rst_n`` is low,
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
     - Two back-to-back MBIST runs with a fault planted in the point FIFO
       macro and STATUS read in every fabric cycle from the start write: done
       never reads 1 before busy has been seen and 2,560 cycles have passed,
       MBIST_FAIL_ANY reads 0 until done and 1 with it, exactly fail bit 33 is
       set in MBIST_FAIL0 and MBIST_FAIL1, MBIST_CYCLES checked, ``FIGURE
       mbist_cycles`` printed. A start written during a run is ignored. After
       MBIST the grid is empty and the seed table works. An MBIST start and a
       configuration change written together in mid-frame wait for the frame
       boundary. The second run's start is written during the first run's
       seed refill with two frames waiting, and no beat may be taken before
       its MBIST_DONE. A configuration transfer written during a later
       refill, with frames waiting, must be taken before their first header.
     - R5, S3
   * - ``random_start``
     - Traffic from random macro contents; a core reset at a random point of an
       MBIST run (ABORTED set, busy, done and results clear), then traffic; a
       new start clears ABORTED; a core reset after a finished run sets it.
       Core resets one core cycle apart across the end of a run, timed from
       the first STATUS read that shows BUSY, with STATUS read in every
       fabric cycle: every read that shows MBIST_DONE must show
       MBIST_FAIL_ANY. An MBIST start written during the start-up after the
       last of them must run before the frame that waits at the port.
       A fault planted in the snapshot SRAM (bit 7) must set exactly fail bit
       34 in the finished run and read 0 in both tracks' entries of every
       profile beat.
     - R3, R5, S4
   * - ``reset_core``
     - Core reset alone at its minimum length while pixels stream, during the
       readout, with a profile half streamed and a beat held by
       ``prof_tready`` low, during the row clears of a large
       scroll and during the grid clear after a reset. The next header is
       offered from the first cycle after the reset ends and STATUS is read in
       the first fabric cycle (CORE_READY, busy and done low).
     - R3
   * - ``reset_fabric``
     - Fabric reset alone at its minimum length in mid-frame: frames go on
       undisturbed, every register returns to its reset value, and a write or
       an ID read in the first fabric cycle after the reset is ignored. A last
       fabric reset is followed by an MBIST run and frames, which must still
       use the core's own calibration. Then MBIST runs whose fabric reset is
       released in each fabric cycle around the run's end (see `Fabric reset
       at the end of an MBIST run`_).
     - C5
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
       reset values after both. Four more fabric resets are each asserted in
       the fabric cycle after the STATUS read that first shows CFG_PENDING
       low, and the core must keep the new set. The measured transfer must
       last at least 10 fabric cycles, the shortest course of the whole
       four-phase handshake: CFG_PENDING may not clear before the
       acknowledge's fall has come back. Last, CFG_APPLY is written
       while a frame is held open without its last pixel, FOCAL_BASELINE is
       written after it, and a core reset meets the waiting transfer. A short
       frame must then show the set of CFG_APPLY, CFG_PENDING must stay low
       after that transfer, and a second CFG_APPLY must bring the later value.
     - 
   * - ``same_cell``
     - Three frames of 64 points into one cell, each of which must be taken
       at 0.7 points per cycle or better (91 cycles), then
       four frames of 1,100 points at full weight into one cell, so that W is
       halved many times, each time per update. Then three pairs of frames
       whose two members must take exactly as many cycles at the disparity
       port (see `Bank timing`_), and for each tile eight frames whose
       profiles must start as many cycles after their last pixel beat (see
       `Forwarding latency`_). Last, a READ and points right behind their
       cells' REFRESH (see `Operations behind a REFRESH`_).
     - R1, S1, S2, C5
   * - ``scroll``
     - A filled window scrolled by 0, +1, -1, +127, -127, +128, -128, +129,
       -129, +3 and -2 rows with empty frames, across the 16-bit wrap of the
       row base.
     - R4
   * - ``edges``
     - Tracks on columns 0 and 63. Points in rows 0, 1, 2, 64, 125, 126 and 127
       of columns 63, 0, 62 and 1, corner points, and points just beyond every
       edge, which are dropped. Then the front-end cases of `Front-end
       frames`_.
     - R6
   * - ``aging``
     - A filled window left unobserved for 42 frames across its refresh rows,
       and two light cells decayed to zero weight (W = 3 after 24 frames,
       W = 1 after 10) and then updated. Then the cell arithmetic (see `Cell
       means`_): one light update a frame (w = 1, d = 1) at 10,000 for 20
       frames, which must read 10,000 in every profile; 24 frames at the same
       rate with heights of 10,000 and 10,600, which must stay within the
       bounds that the stated rounding gives; a single update read at
       distances 1 to 8 (10,000) and 9 (empty); and on each side every update
       at -32,768 or +32,767, with W taken to 2^20 - 2 by 514 updates of
       w = 2,040 and then through 20 halvings and frames of decay, which must
       read -32,767 or 32,767 in all 27 profiles; then 1,400 heavy points at
       each extreme that alternate between two rows, so that a cell's halving
       takes the result of the update two before it rather than the last one.
     - R7, R8
   * - ``stream``
     - Register reset values, widths, read-only and unmapped addresses, word
       access through a byte size and an unaligned address, read after write.
       Pixels before the first header, input gaps and random back-pressure, a
       ten-beat header, a short header, a three-beat header ended by a
       dropped pixel (still one frame and one profile), a frame ended by a header, profile
       back-pressure held across a whole frame, a configuration change in
       mid-frame with a register write after it, the point FIFO filled with
       the point link stopped (see `Point FIFO filled`_), two applies in one
       transfer, MIN_DISPARITY below and above 16, and the clamps of X, Y, P,
       height and variance.
     - S3

The plusargs entries for sign-off are ``+test=NAME`` for each run above, with
``+verilator+rand+reset+2 +verilator+seed+5`` added to ``random_start`` so that
the RTL starts from random flop and memory contents, and
``+macro_fault=u_point_fifo +macro_fault_bit=55`` added to ``mbist`` and
``+macro_fault=u_snapshot +macro_fault_bit=7`` to ``random_start``, whose
finished MBIST run must then flag fail bit 34 and whose profiles must show
bit 7 at 0 in both tracks' entries. The design check allows at most twelve
runs, so the snapshot fault joins an existing run rather than a run of its
own.

One more run, ``refresh``, stays out of that list, since it alone would take
most of the bench's time budget: road frames, then six cells of 40 points on
both tracks in rows of different refresh phases, then 270 empty frames (277
frames, 1.32 million core cycles, about 15 s). A cell's age difference wraps
at 256, so without the REFRESH that empties a cell 32 or more frames old,
those cells would read again, barely decayed, from 256 frames after their
update. ``make check-refresh`` builds the bench and runs it; ``make
case-refresh`` runs it on a copy of the RTL whose tiles never write a
REFRESH, where it must fail (it does, from profile frame 256 on). CI and
``make signoff`` run both.
Note that with some seeds (1 and 3, for example) an RTL assertion fires at time
zero, before the reset has reached the partition's reset register.

Fabric reset at the end of an MBIST run
---------------------------------------

The fabric side learns of an MBIST run from two flags of the controller, the
run flag and the result flag, each through a synchronizer of its own. Both
change on the core edge that ends the run, so in zero-delay simulation they
always arrive together. In silicon one path can be slower, or one first stage
can resolve late, so that one fabric edge takes the new value of one flag and
the old value of the other. A fabric reset released on such an edge used to
leave MBIST_BUSY set for good (Design review, C5).

The test ``fabric_reset_at_mbist_end`` ends ``reset_fabric`` and can also be
run alone. A first MBIST run empties the grid, since a frame takes longer to
read out from a grid that holds cells. Every later run is started at the end
of an empty frame (64 pixels that make no point), with MBIST_START written
while the frame is in progress, so the core alone times it. The frames are
queued at core edges a whole number of 2,357.5 ns apart (2,500 core cycles,
or 943 fabric cycles), after which core and fabric edges stand in the same
relation again, plus a phase of zero to three core cycles. For each phase
used, one undisturbed run with STATUS read in every fabric cycle gives the
fabric edge that sets MBIST_DONE, which is the third after the run's end.
Every later run at that phase therefore ends just before a known fabric edge,
found without a look inside the design.

The release of ``fabric_rst_n`` is placed so that the reset synchronizer first
takes it at each fabric edge from six cycles before the first fabric edge
after the run's end to three after it, with the pin low for exactly its
minimum of 10 ns. For each release point:

* MBIST_BUSY must be read before the reset.
* From ten fabric cycles after the later of the run's end and the release,
  STATUS is read in every fabric cycle for 4 us. It must never show
  MBIST_BUSY, MBIST_PENDING or MBIST_ABORTED, it must show either no MBIST bit
  or MBIST_DONE with MBIST_FAIL_ANY as planted, and it must not change.
* With MBIST_DONE, the fail bits and MBIST_CYCLES must equal those of the
  undisturbed run. A release five or more fabric cycles before that edge,
  which is at least four before the run's end, must give MBIST_DONE.
* A new MBIST_START must then run to MBIST_DONE with the same results.

The sign-off bench may not reach inside the design, so it runs the sweep
without skew. ``make check-flag-skew`` builds the bench with ``FLAG_SKEW``
defined and runs the test alone (``make signoff`` and CI run it too, and
``make case-flag-skew`` shows it failing on a copy of the RTL that sets
MBIST_DONE only on the result flag's rising edge). That build
forces the register slave's input of one flag to a copy of the controller's
flag one core cycle late, and a check in every core cycle fails the run when
the slave's inputs differ from that copy or from the controller's flags, so a
force that the simulator drops, or applies to the controller, is seen. The
sweep runs with the result flag late, then with the run flag late, then
without skew once the force is released. The skewed sweeps use a phase at
which the first fabric edge after the run's end falls within the core cycle
after it, found as the phase at which the late result flag makes MBIST_DONE
come one fabric cycle later than without skew. Only at such a phase does the
skew change what the synchronizers take, since elsewhere both flags have
changed before the next fabric edge. A start written between frames is timed
by the fabric clock, and with the bench's clock periods it never gives such a
phase, which is why the runs are started from frames.

On the RTL before the fix (commit 06246da), the run flag late with the release
taken two fabric cycles before the first fabric edge after the end leaves
MBIST_BUSY set, and the next start never runs. The same sweep passes on the
fixed RTL, and the sign-off sweep without skew passes on both
(``runs/mbist_fabric_reset.txt``).

Front-end frames
----------------

The end of ``edges`` holds frames that make the front-end arithmetic and the
header rules show at the profile:

* One pixel in each of rows 16 to 127 of column 0, at FOCAL_BASELINE
  0xFFFFFF, with ``r02 = 16384``, ``r22 = -16384`` and ``t_z = 30000``. The
  height of each cell is then ``t_z - Z`` to the unit, so every bit of the
  reciprocal and of the correction for a negative rotation entry shows.
* Calibration with runs of ones in FOCAL_BASELINE (focal length 143.7 pixels,
  baseline 3.93 cells) and in BASELINE, and IMAGE_WIDTH 62, so that bit 1 of
  the width decides where each line wraps.
* Two road frames whose nine rotation entries get random offsets of up to
  63, so the low Booth digits of the rotation take every value.
* A frame of 496 disparities spaced evenly in logarithm over 16 to 65535 with
  ``r02 = 16416`` (digit pattern 100 in bits 5 to 3), ``r22 = -16384`` and
  small entries ``r20`` and ``r21``.
* An eight-beat header and three pixels offered at one beat a cycle to an
  idle port, then frames of a one-, four-, seven- and ten-beat header and
  four pixels, each offered to an idle port. The point FIFO is empty and no
  request waits, so ``disp_tready`` must stay high throughout, except for the
  one low cycle that a short header's pixel gives (Interface and behaviour,
  Ready at a header).
* A four-beat header followed at once by a road frame, then six frames of a
  four-beat header and one or two pixels back to back, and a five-beat header
  ended by a frame of a single pixel carrying ``disp_tlast``.
* A road frame during which a configuration transfer is written, followed at
  once by a two-beat header with new ``r02`` and ``r10`` and a road frame's
  pixels. The port is held after the first frame's last pixel with both
  header beats in the beat queue and the first pixel on the pins, so a queue
  entry that takes the ``disp_tuser`` pin while no beat arrives turns the
  second header beat into a pixel.
* BASELINE 0x19B5 (digit pattern 011 in bits 13 to 11) and two road frames
  whose nine rotation entries carry the pattern 100 and then 011 in bits 5
  to 3, so that a doubled Booth digit shows in every entry and in the
  calibration multiplier of g.
* Five frames at FOCAL_BASELINE 0xFFFFFF, each holding one disparity from 17
  to 24 in a window emptied by a scroll of 200 rows. The pose has only
  ``r22 = -16384`` and ``t_z = Z + 100``, so Z lies between 2^23 and 2^24
  and shows to the unit in the height. There, bit 3 of the refined
  reciprocal changes Z by one.
* A four-beat header and two pixels as the last frame. The second pixel
  reaches the beat queue while the first ends the header, and no header
  follows, so only its own ``disp_tlast`` can close the frame.

Planted macro fault
-------------------

Each macro model in ``sim/macros`` can plant one stuck-at-0 data bit. It is off
unless ``+macro_fault=TEXT`` names part of the instance path (``%m``), and
``+macro_fault_bit=N`` selects the bit (0 by default). Reads of that instance
then return the bit as 0. The bench maps the text to the fail bit of the MBIST
map (``u_point_fifo``, ``u_seed_table``, ``u_snapshot`` or ``u_tileN.u_bankM``)
and expects exactly that bit after every MBIST run. A fault in the snapshot
SRAM also reaches the profile, whose beats stream out of it, so the bench then
expects the planted bit at 0 in both tracks' entries of every beat.

The ``mbist`` run plants bit 55 of the point FIFO. Bits 47 to 61 of every point
word are zero, so the fault cannot change a profile, while March C- reads ones
from every word and must flag fail bit 33. Because the fault stays for the
whole simulation, the second of the back-to-back runs fails as well. The
hazard of finding R5 then shows as a STATUS read with MBIST_DONE and no
MBIST_FAIL_ANY, which the polling loop reports.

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

Forwarding latency
------------------

The readout's first READ, of window row 0 on track 0, enters the tiles a few
cycles after the frame's last point, so it is the one operation whose wait at
an empty update queue shows at the ports: every later READ waits for the
answer to the one before, and the profile starts that much later. For each
tile, ``same_cell`` scrolls by 128 or 129 rows, which empties the window and
sets the row base's parity, and then sends eight frames of 96 dropped pixels
(which let the row refresh that each frame start sends to the tiles finish),
one point into the cell that the first READ reads, and g dropped pixels, with
g from 0 to 7. While the point is between issue and write, the READ takes its
result through the forward path and reads no bank, so it never waits for the
point's bank write; once the point is written there is no write left to wait
for. The readout's time does not depend on the cells' contents, so the
profile must start as many cycles after the frame's last pixel beat for every
g. The READ goes to tile ``{row[0], col[0]}``, so the row base's parity and
track 0's column (24 or 25) take the sweep to each of the four tiles in turn.
On the RTL all 32 frames give 3,662 cycles.

Operations behind a REFRESH
---------------------------

Every frame's START sends a REFRESH of one ring row, the row after the
previous frame's (row 0 first after a core reset), and every tile sends the
REFRESH of columns 62 and 63 last. An operation on one of those cells that
issues within six cycles must read the cell and not take the REFRESH's result,
which is the cell decayed with h = 0 (Interface and behaviour, Cell
arithmetic). ``same_cell`` ends with three cases of this kind, which also run
alone as ``+test=refresh_neighbour``. Each puts its cells at window row 0 with
a row base that places that row on the ring row of a later frame's refresh,
taken from the model's refresh row, and ends with that frame. Every pose has a
zero rotation, so each frame updates one point.

.. list-table::
   :header-rows: 1
   :widths: 14 42 26 18

   * - Case
     - Cells
     - Frame of the REFRESH
     - Must read
   * - READ
     - Column 62, three updates of w = 1 at 6,555 (WEIGHT_GAIN 0, fx = 15,
       fy = 0)
     - 13 frames later, one dropped pixel, so the readout's first READ is
       the next operation
     - 6,555
   * - POINT
     - Column 63, three updates of w = 1 at -8,273
     - 5 frames later, one more update of w = 1
     - -8,273
   * - Heavy
     - 30 points at 32,767 with WEIGHT_GAIN 4095, fx = 0 and fy = 1, so
       w = 3,825 in column 62 and 255 in column 63
     - 4 frames later, 12 more points
     - 32,767 on both tracks

The first two cases take an even number of frames and age their cells by an
odd number, and the third ages its cells by an even number, so the three
cases reach all four tiles. Besides the profile comparison, the bench checks
each height directly. On the RTL of commit 06246da, where a REFRESH was a
forwarding producer, they read 6,376, -8,122 and 32,766 on both tracks, and
on that RTL no other run of the bench makes an operation take a REFRESH's
result (``runs/refresh_forwarding.txt``).

Point FIFO filled
-----------------

``stream`` holds the profile stream, sends three one-point frames and then a
frame of 400 points. The readout of the second frame cannot finish, so the
third frame's END stays in the dispatch and nothing leaves the point FIFO.
The room left for the pixels in flight can then only shrink, so once
``disp_tready`` has fallen it must stay low until the stream is released, and
the frame must stop short of its end. On the RTL ``disp_tready`` falls after
117 pixels of that frame and stays low. The exact fill level is the design's
own choice (a limit of 112 words in the pipeline and the FIFO together) and
is not checked.

Cell means
----------

The exact mean against which the model compares each profile height is the
weighted mean of the cell's updates with their nominal weights. The cell
arithmetic hands the rounding of W (at most 3/4 of a weight unit per update)
to the update's weight, so a light cell whose heights spread widely can read
several units away from that mean while a cell whose updates share one height
reads it exactly. The model counts the entries that differ by more than
2 + 2 % of the mean. Its counts are reported, not checked, since that
tolerance is not the specification's. ``aging`` checks the stated rounding
itself on a light cell with alternating heights (see `Runs`_).

.. list-table:: Profile heights against the exact mean (run tb-c, commit bc43e0f)
   :header-rows: 1

   * - Run
     - Entries
     - Beyond 2 + 2 % before
     - Beyond 2 + 2 % after
     - Worst before
     - Worst after
   * - ``workload``
     - 1,442
     - 57
     - 14
     - 77.00
     - 10.31
   * - ``mbist``
     - 1,333
     - 78
     - 2
     - 33.00
     - 6.50
   * - ``random_start``
     - 1,051
     - 19
     - 0
     - 10.00
     - 2.51
   * - ``reset_core``
     - 2,290
     - 83
     - 4
     - 21.00
     - 9.08
   * - ``reset_fabric``
     - 1,965
     - 96
     - 34
     - 42.00
     - 21.52
   * - ``reset_both``
     - 504
     - 8
     - 1
     - 16.14
     - 2.93
   * - ``reset_transfer``
     - 885
     - 135
     - 21
     - 455.00
     - 39.52
   * - ``same_cell``
     - 1,803
     - 134
     - 0
     - 104.00
     - 0.99
   * - ``scroll``
     - 2,203
     - 128
     - 9
     - 39.00
     - 12.53
   * - ``edges``
     - 4,361
     - 1,148
     - 282
     - 9,768.00
     - 484.26
   * - ``aging``
     - 3,537 / 3,885
     - 671
     - 0
     - 450.00
     - 36.85
   * - ``stream``
     - 4,426
     - 224
     - 64
     - 57.00
     - 12.26

"Before" is the same bench on the same commit with the previous cell
arithmetic put back (the tile's and the readout's RTL before the change, and
the model's decay with S and W rounded apart), where ``aging`` leaves out its
cell-mean part, which that arithmetic fails; "after" is the current RTL. The
largest deviations after are in ``edges``, whose light cells take heights
thousands of units apart (``runs/cell_arithmetic.txt``).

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

All twelve runs pass on the current RTL (UPDATE_QUEUE_DEPTH 16), in run tb-c
(commit bc43e0f).

.. list-table::
   :header-rows: 1

   * - Run
     - Core cycles
     - Frames
     - Result
   * - ``workload``
     - 92,866
     - 8
     - pass, points_per_cycle 1.000
   * - ``mbist``
     - 111,282
     - 9
     - pass, mbist_cycles 2,620, fail bit 33 in both runs
   * - ``random_start``
     - 123,784
     - 8
     - pass
   * - ``reset_core``
     - 174,464
     - 16
     - pass
   * - ``reset_fabric``
     - 126,772
     - 11
     - pass
   * - ``reset_both``
     - 66,431
     - 7
     - pass
   * - ``reset_transfer``
     - 322,913
     - 49
     - pass, transfer of 11 fabric cycles; old set kept up to 1 cycle after
       CFG_APPLY, new set from 2; new set kept after each of the four resets
       in the cycle after CFG_PENDING first reads low (11 or 12 cycles after
       CFG_APPLY); FOCAL_BASELINE 0x031000 of CFG_APPLY held after the core
       reset against 0x02A000 in the register, 0x02A000 after the next
       CFG_APPLY
   * - ``same_cell``
     - 312,860
     - 52
     - pass, 64 points in 64 cycles; bank timing pairs 288 and 288, 288
       and 288, 332 and 332 cycles; forwarding latency 3,662 cycles in all 32
       frames
   * - ``scroll``
     - 199,816
     - 22
     - pass
   * - ``edges``
     - 309,517
     - 40
     - pass
   * - ``aging``
     - 777,332
     - 152
     - pass, with the cell means of its last 108 frames (20 halvings)
   * - ``stream``
     - 256,188
     - 24
     - pass; with the point link stopped ``disp_tready`` falls after 117
       pixels and stays low

The twelve runs simulate 2.87 million core cycles in run tb-c (2.28 million before the cell-mean frames and the control and reset checks). In the unmutated runs of
the front end's mutant check in run tb-a they took 13.7 s of Verilator CPU
time together (15.7 s in an earlier check, before those frames). The figure moves with the load on the machine
(an earlier, busier check gave 24.3 s for nearly the same bench, and 23.2 s
before the frames added for the mutants). The front-end frames at the end of
``edges`` add 207,000 core cycles.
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

The front-end frames and the planted fault were checked on copies of the RTL
too. Each of these fails ``edges`` and passes unchanged: IMAGE_WIDTH bit 1
held at 0, the negative-entry correction of the pose rows held at 0, a Booth
digit of -2 in rotation bits 5 to 3 (first or third column) taken as 0, an
eight-beat header that lowers ``disp_tready`` while the port is idle, a
receiver that counts a ninth header beat and so takes a ten-beat header as
short (a second START word and a low ``disp_tready`` cycle after its pixel;
the bench before the idle frames of one to ten beats passed it), and a
beat queue that files ``disp_tlast`` in the wrong entry when a beat reaches
an empty queue (the last also fails ``stream``). A point FIFO collar that never
reads fails ``mbist``.

The core reset that meets a waiting transfer was checked the same way. A copy
of the RTL whose waiting transfer set follows the registers while the core is
in reset fails ``reset_transfer`` at the first frame after that reset, with
bench seeds 1 to 6 and core periods from 0.943 to 3.0 ns. The run passed that
copy before it held this case, and a bench that expects FOCAL_BASELINE to stay
at 0x031000 after the second CFG_APPLY fails at the frame after it.

Fabric reset after a finished transfer
--------------------------------------

One run of ``reset_transfer`` was once reported to leave the core with the
register reset values after a fabric reset that followed a finished
configuration transfer. It does not reproduce on the current RTL:

* ``reset_transfer`` passes with ``+verilator+rand+reset+2`` and
  ``+verilator+seed+1`` to ``+14``, with bench seeds ``+seed=2`` to ``+46``,
  and with core periods of 1.6, 2.2 and 3.0 ns.
* A directed simulation outside the bench asserted the fabric reset at 500
  positions, 0.1 ns apart from the CFG_APPLY write on, at three phases of the
  fabric clock. The core held the new set 470 times and the old set 30 times,
  and never any other value.

The handshake agrees. A fabric reset drops ``cfg_request`` at once and resets
the transfer set two fabric cycles later, when the core's request synchronizer
has already seen the request fall. Out of reset the transfer state, the queued
CFG_APPLY and the fetch synchronizer are clear, so no request rises while the
transfer set still holds its reset values. What produced the report is not
known, and the RTL is unchanged.

The case is now checked in a fixed cycle. At the end of ``reset_transfer``
four fabric resets are each asserted in the fabric cycle after the STATUS read
that first shows CFG_PENDING low, with the new set as the only model candidate.
On a copy of the RTL whose fabric side transfers its reset values after every
fabric reset (the queued CFG_APPLY reset to 1), ``reset_transfer`` fails at its
first fabric reset. *Interface and behaviour* now states what a fabric reset
leaves in the core copy.

Front-end mutants
-----------------

An earlier draw of ``signoff run signoff/front_end.toml --only mutants``
caught 28 of the 30 mutants drawn over all modules (26 needed) and 16 of the
20 in control logic (14 needed). Before the parked short header and the
Booth, far-depth and last two-pixel frames it caught 24 of the 30 and 15 of
the 20. Each new frame was first run against the mutated netlist of that
check. The table below and the paragraph after it use that draw's numbers.

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - Mutant
     - Change
     - Result
   * - 4
     - triangulation, Booth digit of BASELINE bits 13 to 11 doubled on 001
       instead of 011
     - caught by ``edges`` at BASELINE 0x19B5
   * - 18
     - receiver, ``disp_tlast`` of a beat that reaches a queue with a waiting
       head not filed
     - caught by ``edges``, the last frame never ends
   * - 20
     - pose, digit -2 in bits 5 to 3 of ``r22`` taken as 0
     - caught by ``edges`` in the frame with pattern 100
   * - 23
     - reciprocal, bit 17 of the row of refinement digit 3 stuck at 0, which
       lowers the reciprocal by 8
     - caught by ``edges``, height 101 against 100 at disparity 17
   * - 15
     - pose, ``negative_entries[0]`` not reset
     - survives. The register reloads from the reset rotation in the first
       cycle after reset, before any pixel reaches it.
   * - 29
     - receiver, a header of exactly four beats not taken as short in the
       ready prediction
     - survived. ``disp_tready`` stays high for one more cycle when a pixel
       ends a four-beat header. The short-header monitor now fails ``edges``
       on a copy of the RTL with this change.

Control mutant 92, which writes the ``disp_tuser`` pin into a queue entry in
cycles without a beat, is caught by ``edges`` in the frame with the parked
short header. The control survivors are 94, 97, 102 and 107. Mutants 94, 102
and 107 change the reset value of pipeline flops that reload in every cycle,
and 97 adds reads of the point FIFO during MBIST, both of which are listed
under `Limits`_.

The draw of the whole sign-off run fe-e and of run tb-a (the same draw) is
another one. In run tb-a it catches 28 of the 30 over all modules and 17 of
the 20 in control logic, six of which the tool proves equivalent. A fresh
check on the unchanged bench draws the same five survivors. Each was answered
by two runs on the mutant check's own netlist and bench build (see `Answering
a survivor`_ and the record ``runs/mutants_partitions.txt``):

* 16, 94, 101, 106: one pipeline flop keeps its value through a reset
  (``negative_entries`` row 0, ``header_data`` of stage 10,
  ``lateral_carry[0]``, bits 187 to 141 of the pose products ``partial`` of
  row 2). The one-step proof passes for each, and the stale value was present
  at 40 to 42 of the 53 core reset releases of the twelve runs, with every
  port equal to the unmutated run in every cycle. We take them as equivalent.
* 30: bit 2 of ``next_header_beats`` stuck at 0 in the short-header test, so
  a header of exactly four beats is not taken as short in the ready
  prediction. This one is not equivalent. When a pixel ends a four-beat
  header, ``disp_tready`` stays high for one more cycle (257,587 cycles high
  against 257,586 in ``edges``), while the profile stream matches in every
  cycle. *Interface and behaviour* (Disparity stream, Ready at a header) now
  states the low cycle that the RTL makes after every short header, and the
  short-header monitor checks it in every run.

With that monitor, ``signoff run signoff/front_end.toml --only mutants``
draws the same mutants and catches 29 of the 30 over all modules and 17 of
the 20 in control logic (``mutants_percent`` 96.7, ``control_mutants_percent``
85.0). Mutant 30 fails ``edges`` at core cycle 106,476, in the four-beat
header followed by a road frame, and at seven later short headers of that
run. The survivors are 16, 94, 101 and 106, as above
(``runs/mutants_front_end_30.txt``).

Tile mutants
------------

The revised cell arithmetic changed the tile's RTL and with it the draw. In
run tb-d (``--only coverage,mutants`` on commit ca79d8b) 27 of the 30
mutants over all modules and 17 of the 20 in control logic are caught or
replaced. The six survivors are mutations that the earlier draw below also
left, in the update queue, the scheduler and the bank, which the change did
not touch: 14 (was 12), 18 (was 16), 27 (was 25), 94 (was 93), 104 (was 103)
and 109 (was 108). The answers below were made on the RTL of release 1.1 and
were not run again on the revised RTL. A survivor in the halving adder of
the operand that is not the last result, left by the first draw on the
revised RTL, was answered with the alternating heavy points of ``aging``
(``runs/cell_arithmetic.txt``, Mutants).

In run tb-a (the same draw as the whole sign-off run tile-d),
``signoff run signoff/grid_tile.toml --only mutants`` counts 26 of the 30
mutants over all modules as caught or replaced, two of them by a hung run
(the write pointer of the update queue with bit 2 stuck at 1, and
``bist_hold`` inverted), and 16 of the 20 in control logic, one by a hung run
(``mutants_percent`` 86.7 and ``control_mutants_percent`` 80.0 in its
report). A fresh check on the unchanged bench
draws the same eight survivors, answered as for the front end:

* 12, 93, 108 (reset of one update-queue entry written to another entry,
  ``stage_bank[0]`` and ``stage_clear[1]`` kept through a reset) and 25
  (``data_select`` bit 7 reset to 1): the one-step proof passes, the changed
  value was present at 41, 36, 1 and 53 of the 53 releases, and every port
  matched. We take them as equivalent.
* 16 (``stage_clear[0]`` reset to 1): the one-step proof passes, and a CLEAR
  enters the pipeline at every release. Tile 0's bank enables match the
  unmutated run in every run, because the CLEAR reaches the macro pins while
  the MBIST collar still holds them for the grid clear that follows every
  core reset. It is equivalent in the block, though a tile on its own would
  show a write of word 0 in bank 0.
* 29 (the arriving operation's bank read in every cycle) and 103 (bank 3's
  registered chip enable stuck at 1): both act in operation, so the
  one-step proof fails, as it must. They only add reads (1.1 to 25 times the
  bank enables of the unmutated run). Each bank's read data register takes
  ``rd_out`` in every cycle, and an issued read's data is taken in the cycle
  after its read, before a later read can replace it, and every port matched
  in all twelve runs. We take them as equivalent.
* 112 (``stage_refresh[2]`` kept through a reset): the one-step proof passes,
  and no release of the twelve runs found a REFRESH in stage 2 of tile 0. The
  reset sweep (see `Answering a survivor`_) places a core reset at each of 200
  delays after the third frame start's first header beat, whose REFRESHes go
  to tiles 0 and 1. It reaches the state at 32 consecutive delays (96 to 127),
  and every port matches the unmutated run at all 200
  (``m112: 200 delays 0 to 199; state reached at 32 ...; ports differ at 0``).
  The stale REFRESH writes the empty cell to word 0 of bank 0 five cycles after
  the release, and the MBIST zero fill that every core reset starts writes the
  same word ten cycles later. Like 16, it is equivalent in the block.

Answering a survivor
--------------------

Both runs read the mutant check's own files (``mutants/mutated.v`` and the
bench build in ``mutants/bench0``), so they test exactly the mutants that the
check drew.

* ``tests/mutants/step_equivalence.sh`` builds gold (no mutant) and gate
  (mutant N) from the netlist, cuts the macros out and compares their pins,
  turns every flop into an input and an output, and holds the partition's
  reset register high (``_1773_`` in the front end, ``_0011_`` in the tile).
  ABC then proves in one step, from any shared state, that every next flop
  value and every output agree. A pass means that the mutant can only act
  during a reset. It fails, as it should, on mutant 0 of either partition.
* ``tests/mutants/trace_bench.sh`` rebuilds the check's bench from a copy of
  the testbench that hashes every top port in every cycle, prints chosen
  flops at each core reset release and counts chosen signals.
  ``trace_runs.sh`` repeats the twelve runs with the check's own arguments,
  with and without each mutant, and ``trace_compare.py`` compares the hashes
  and counts the releases whose probe differs from the unmutated run.
* Where no release of the twelve runs reaches a mutant's state, the reset
  sweep looks for one. ``tests/mutants/reset_refresh.sv`` adds the test
  ``reset_refresh`` to the trace bench. After two road frames it pulses the
  core reset ``+reset_delay`` core cycles after the third frame's first header
  beat is taken, which covers that frame start's header, row clears and
  REFRESHes, and then runs four more frames. ``reset_sweep.sh`` runs it at every
  delay of a range with and without the mutant, and ``sweep_compare.py`` lists
  the delays at which a probe differs (the state is reached) and those at
  which the port hashes differ. One run is 67,600 core cycles and about 0.5 s,
  and the test stays out of the sign-off bench.

For the top, whose netlist is flat, the proof holds the reset register of
the mutant's partition (``_06874_`` for the front end, ``_07091_`` for tile 0)
and also cuts out the snapshot SRAM. The trace bench then takes the
unnamed ``core_reset_sync`` (``_00190_``) as the release, and can print a
chosen signal in the first 1,000 cycles after each release (here every write
of word 0 of tile 0's bank 0 with its data).

No survivor is proved equivalent for every input sequence. The one-step
proof covers the cycles out of reset, and the cycles after each release rest
on the twelve runs and the sweep. A sequential proof of front-end mutant 16
over the whole partition (ABC ``dprove`` on both copies with a shared
abstract RAM) was still undecided after 449 s.

Top-level mutant survivors
--------------------------

The whole sign-off runs of the top (runs top-i and top-j) drew the same
mutants, 30 over all modules and 20 in control logic, and passed the mutant
check (28 of 30 and 16 of 20 caught); six survived. The whole sign-off runs
of top-l and top-m, on the bench with the two tests below, drew the same
mutants and caught 98 and 105 too; four survived (12, 25, 95, 106). The
forwarding latency frames of ``same_cell`` and the filled point FIFO of
``stream`` were then added for 95 and 25, and the run
``signoff run signoff/elevation_accumulator.toml --only bench,coverage,mutants``
on that bench (run tb-a, RTL unchanged) caught both: 29 of 30 and 19 of 20,
with 12 and 106 left.

A fresh check on the top whose dispatch idle no longer reads ``pt_valid``, with
the assertion ``held_quiet_check`` (``signoff run
signoff/elevation_accumulator.toml --only mutants``, 388 s), draws the same
mutants as run tb-a, catches 29 of 30 and 19 of 20, and leaves 12 and 106.
Both were answered by the one-step proof, the twelve runs and the reset sweep
(see `Answering a survivor`_ and the record ``runs/mutants_top.txt``). The
top's sign-off in the release 1.0 build (run top-r, this RTL) drew the same
mutants and left the same two survivors, with the same descriptions.

* 12 (``slot_pipeline.sv``, described as ``header_index`` reset value 0
  stuck at 0): in the mutated netlist the reset write of ``header_index`` of
  stage 11 is masked, so that stage is not reset. It reloads in every cycle
  from stage 10, and the pose reads it only with ``header_valid``, which is
  reset. The tool's proof of equivalence ran out of its CPU time on the whole
  design, so the check lists it as a survivor. The one-step proof passes with
  the front end's reset register high (``PASS step elevation_accumulator
  12``). The stale value was present at 1
  of the 54 releases of the twelve runs (the first one of ``random_start``)
  and at 7 of the 200 sweep delays (9 to 15 cycles after the header's first
  beat, with a header beat in stage 11), and every port matched the
  unmutated run in all of them (``m12: 200 delays 0 to 199; state reached at
  7 ...; ports differ at 0``). We take it as equivalent.
* 106 (``tile_scheduler.sv``, described as the reset value of
  ``stage_update`` inverted): in the mutated netlist the reset write of tile
  0's ``stage_update[3]`` is moved into operation, where the functional write
  of the same cycle wins, so that stage is not reset. The one-step proof
  passes with tile 0's reset register high (``PASS step elevation_accumulator
  106``) and fails, as it should, with the front end's held instead. The
  stale update was present at 3 of the 54 releases and at 45 of the 200 sweep
  delays (``m106: 200 delays 0 to 199; state reached at 45 ...; ports differ
  at 0``). Each time it writes zero, the
  empty cell, to word 0 of bank 0 four cycles after the release, and the MBIST
  zero fill that every core reset starts writes that word eleven cycles
  later. The front end is held until the fill is done, so no operation
  reaches the tile in between. Every port matched in all runs. It is
  equivalent in the block, as tile mutant 16 is.
* 25 (``point_fifo.sv``, bit 1 of the FIFO's word count inverted) moves the
  count by 2 up or down with its parity. With the point link stopped,
  ``disp_tready`` then falls after 116 pixels, rises again for one and falls
  for good; the filled point FIFO of ``stream`` fails it
  (``+signoff_mutant=25`` on a bench built from the mutant check's netlist,
  and in run tb-a).
* 95 (``tile_scheduler.sv``, ``arrive_hold`` with ``~arrive_forwarded`` stuck
  at 1) makes an operation that reaches tile 1's empty queue wait one cycle
  for a forwarded write. The forwarding latency frames make the readout's
  first READ meet that case: with the point four dropped pixels before the
  frame's end the profile starts at 3,663 cycles against 3,662
  (``+signoff_mutant=95``, and in run tb-a).
* 98 (``ahb_registers.sv``, the arm ``if (!acknowledge_sync)`` of
  XFER_RELEASE never taken). The mutated netlist (Yosys's ``$pmux`` select of
  that state held at 0) takes the default arm instead, so the state machine
  goes back to XFER_IDLE one cycle after XFER_RELEASE without waiting for the
  acknowledge to fall. XFER_IDLE itself waits for it before a new transfer,
  so every transfer still completes; only CFG_PENDING clears three fabric
  cycles early (8 instead of 11 after CFG_APPLY). ``reset_transfer`` now
  holds the transfer to the handshake's shortest course of 10 fabric cycles,
  and fails with this mutant (``+signoff_mutant=98`` on a bench built from
  the mutant check's netlist).
* 105 (``snapshot_memory.sv``, the reset of the snapshot collar's
  ``test_enable`` inverted). The collar then never enables the macro during
  MBIST, reads nothing and never fails. The one MBIST run planted its fault
  in the point FIFO, so the snapshot SRAM's fail bit was only checked to read
  0. ``random_start`` now plants a fault in the snapshot SRAM and fails with
  this mutant at its finished MBIST run (MBIST_FAIL_ANY 0, MBIST_FAIL1 0
  against 4), on the same mutant bench. The price is that bit 7 of each
  track's entry is only checked to read 0 in that run's profiles; every
  other run checks it against the model.

Release 1.2 draws
-----------------

The sign-off runs of release 1.2 (``make signoff`` and ``--release`` on runs
tile-g, fe-g and top-w, the bench with the REFRESH and MBIST flag tests) drew
the same mutations as the runs above and left survivors with the same
descriptions: the tile 14, 18, 27, 94, 104 and 109 (27 of 30, 17 of 20), the
front end 16, 94, 102 and 107, which are the pipeline flops kept through a
reset answered as 16, 94, 101 and 106 above (29 of 30, 17 of 20), and the top
12 and 106 (29 of 30, 19 of 20). Their answers were not run again on this
RTL.

Limits
------

* A planted fault sets only bit 33 (in ``mbist``) or bit 34 (in
  ``random_start``), so the other 33 fail bits are only checked to read zero.
* The upper clamp of Z is unreachable: the refined reciprocal never exceeds
  2^42 / m, so Z never exceeds FOCAL_BASELINE. Its lower clamp and the
  clamp of P for x and y cannot be seen at the ports either, since such points
  fall outside the grid with or without the clamp.
* Refresh is observable only after an age difference of 256 frames, which no
  sign-off run reaches within the bench's time budget, so a refresh that did
  nothing would pass them. The long run ``refresh`` (``make check-refresh``,
  277 frames, 1.32 million core cycles) reaches it, and fails on a copy of
  the RTL whose REFRESH writes nothing (``make case-refresh``).
* The point link from the front end to the dispatch has 8 credits and a
  five-cycle return, so it passes one word per cycle, and ``workload`` runs at
  1.000 points per cycle. A tile that loses time without holding the dispatch
  back is not seen at the ports, which is why the bank timing pairs hold the
  tiles below the input rate. A point that waits one cycle
  for a forwarded update at an empty queue is such a case; only the
  readout's first READ, whose wait delays the profile (see `Forwarding
  latency`_), shows such a wait.
* The operations behind a REFRESH meet it at the distances that the dispatch
  gives: one cycle for a point and two for the readout's first READ. A live
  cell at three to six cycles behind its REFRESH is not reached.
* Timing that the document leaves open is not checked: the fill level of the
  point FIFO at which ``disp_tready`` falls (only that it stays low once it has
  fallen with nothing leaving the FIFO), and whether CFG_PENDING clears when
  the acknowledge rises or when it falls again.
* The short-header monitor checks only the low cycle. That a header lowers
  ``disp_tready`` at no other time is checked in the frames of ``edges`` that
  are offered to an idle port, one for each header length class of the
  interface (one, four, seven, eight and ten beats). Elsewhere the point FIFO
  and the core may lower it too, so a header's other cycles are not checked
  there.
* Some changes at the front end are not visible at the ports. Extra reads of
  the point FIFO while MBIST runs have no effect on any result. Flops of the
  front-end pipelines that reload in every cycle (the header delay line, the
  lateral carry of the triangulation, the pose products) and the compare valid bits of the FIFO collar behave the same
  with any reset value, since their valid bits are reset and every start of
  MBIST clears the fail flops.
* Scan is not exercised; ``scan_en``, ``scan_mode`` and ``scan_in`` are held
  at zero.
* A fabric reset released at the end of an MBIST run is swept one fabric
  cycle at a time (see `Fabric reset at the end of an MBIST run`_), but skew
  between the two MBIST flags' crossings is modelled only as one flag one
  core cycle late, forced inside the design in ``make check-flag-skew`` (run
  by CI and ``make signoff``). A metastable first stage is covered only as far
  as such a one-cycle skew stands for it. Longer skews and skew on the other
  crossings are not tried, and each skewed sweep uses one phase. The sign-off
  bench sweeps without skew, which also passes on the RTL before the fix. A
  fabric reset released earlier in a run than six fabric cycles before its end
  is not tried.
* A request that arrives in the few core cycles in which the core releases a
  previous hold is seen only after the release, so a header on the pins may
  pass first. The interface states the request bound only once CORE_READY has
  been set for eight core cycles. A CFG_APPLY remembered on the fabric side
  reaches the core after it has released the first transfer's hold, so it is
  taken at a later boundary. Neither case is checked.
* The cell means are compared with the exact mean of each cell's updates and
  counted (see `Cell means`_), but only ``aging`` checks a bound, on one light
  cell; the stated rounding allows larger deviations on light cells whose
  heights spread widely.

Gate-level MBIST
----------------

``make check-mbist-gatesim`` runs one MBIST pass in Icarus on the netlists of
the whole block (the top, the front end, and the grid tile in all four
instances) with the macro models of ``sim/macros`` and the kit's cell models.
The kit has Verilog for its RVT cells only, so each LVT and SLVT cell is read
as a wrapper around its RVT twin. The testbench ``tests/mbist_gate_tb.sv``
starts from an all-X state, waits for CORE_READY, writes MBIST_START over
AHB-Lite and reads STATUS in every fabric cycle, as the ``mbist`` run does.
The check passes only when MBIST_DONE is read within 12,000 core cycles of the
start write, all 35 fail bits and MBIST_FAIL_ANY read 0, MBIST_CYCLES lies
between 2,560 and that count, no bit read is X or Z, and the core is ready
again within 4,000 cycles. A time-out, a missing netlist, a netlist without
its macros or a failed build fails it. ``GATESIM_FROM`` selects the
netlist or database of every level (``synth.v`` by default) and
``GATESIM_FROM_<level>`` that of one level, a level left out of
``GATESIM_LEVELS`` runs as RTL, and ``GATESIM_SIMULATOR=verilator`` runs the
same testbench two-state from random contents. The cell models carry no
delays, so the run checks function only. Icarus cannot parse the timing paths
of DFFASRHQNx1, so Icarus reads the kit's sequential cells without it, and a
netlist that uses it fails. ``make case-mbist-gatesim`` plants a
stuck-at-0 data bit in ``u_tile2/u_bank5/u_ram`` and must see fail bit 21
alone. It also runs a stand-in top (``tests/cases``) whose fail bits are never
reset, which must fail on unknown bits, the same top with an MBIST that never
finishes, which must time out, and a netlist that does not exist.

.. list-table::
   :header-rows: 1

   * - Netlists
     - Simulator
     - Result
     - Wall time
   * - ``synth.v`` of all three levels
     - Icarus
     - pass
     - 2.7 min
   * - ``synth.v`` of all three, bit 37 of ``u_tile2/u_bank5/u_ram`` stuck at 0
     - Icarus
     - fail bit 21 alone
     - 3.6 min
   * - ``synth.v`` of all three, bit 31 of ``u_snapshot_memory/u_snapshot`` stuck at 0
     - Icarus
     - fail bit 34 alone
     - 3.0 min
   * - ``pdn.odb`` of all three (scan flops, tap cells)
     - Icarus
     - pass
     - 4.6 min
   * - ``grt.odb`` of the partitions (clock trees, repair buffers), ``pdn.odb`` of the top
     - Icarus
     - pass
     - 4.9 min
   * - ``final.v`` of both partitions, ``cts.odb`` of the top
     - Icarus
     - pass
     - 5.1 min
   * - as above, bit 37 of ``u_tile2/u_bank5/u_ram`` stuck at 0
     - Icarus
     - fail bit 21 alone
     - 4.7 min
   * - ``final.v`` of all three (runs top-i, fe-e, tile-d)
     - Icarus
     - pass
     - not timed
   * - ``final.v`` of all three (runs top-k, fe-e, tile-d)
     - Icarus
     - pass
     - not timed
   * - RTL top, ``synth.v`` of the partitions
     - Verilator
     - pass
     - 8 min build, 16 s run
   * - RTL top, ``pdn.odb`` of the partitions
     - Verilator
     - pass
     - 9.8 min

Every run read MBIST_DONE 2,621 core cycles after the start write, with
MBIST_CYCLES at 2,602.

Flat timing
-----------

``make flat-timing`` times the top and its partitions as one design, which no
sign-off level sees. One OpenSTA session for each mode (functional, MBIST, scan
shift) and corner (slow, fast) reads the top's final netlist, whose
``u_front_end`` and ``u_tile0`` to ``u_tile3`` take their definitions from the
partitions' final netlists, the kit's cell Liberty of the corner and the
macros' typical views, and the top's constraints of the mode. Each level's SPEF
is read onto its own instances, the clocks are propagated, and the sign-off
derates apply (5% early and late on cells and nets, 10% on the macros). A run
fails on a missing netlist or SPEF, a module or instance left unlinked, more
than 0.1% of the drivers of any level without parasitics, an unconstrained
endpoint, a loop or a register clock pin without exactly one clock, any warning
from the constraints (a name that matches nothing among them), or negative setup
or hold slack. Ports without an input or output delay are listed only, since
the reset pins are bounded by ``set_max_delay`` alone. With
``FLAT_ALLOW_NO_SPEF=1`` a missing SPEF leaves its nets without parasitics, for
work on netlists that have not been extracted, and the run then reads
``test`` in place of PASS.
Each run reports its ten worst setup and hold paths, and the table in
``build/flat_timing/summary.rpt`` gives WNS, TNS, hold WNS and the violating
endpoints of all six. ``make case-flat-timing`` passes only when the script
rejects a tile SPEF that holds none of the tile's nets, and functional
constraints with 600 ps more setup uncertainty and a pin that the top lacks.
With ``FLAT_CASE_FROM=synth`` it runs on the synthesized netlists, so that it
can run before any level is extracted.

On the final netlists and SPEF of runs top-i, fe-e and tile-d, setup was met
in every mode (6.6 ps at SS in the functional and MBIST modes), and hold missed
at one endpoint in every mode, ``scan_in[4]`` to
``u_dispatch.credit_count[2]/SI``, by 7.8 ps at SS and 0.9 ps at FF. On those
of runs top-k, fe-e and tile-d, hold is met in every mode (6.6 ps at FF), and
setup misses by 3.1 ps at SS in the functional and MBIST modes at one
endpoint, ``u_profile_stream.prof_tdata[49]`` to its output port through the
port buffer that run top-k added (``runs/flat_timing.txt``).

On the final netlists and SPEF of runs top-r (release 1.0), fe-e and tile-d,
setup and hold are met in every mode: setup by 2.4 ps at SS on
``u_profile_stream.prof_tdata[63]`` to its output port, hold by 5.5 ps at FF on
``prof_tready`` to ``u_profile_stream.prof_tdata[37]`` (``runs/flat_timing.txt``).
Flat timing counts the top's port budgets from the mean clock arrival of all
the registers of the design, 14.9 ps at FF and 47.5 ps at SS before the top's
own reference; the top's ECO repairs the port inputs' hold with that
difference (run top-q in ``runs/top_routing.rst``).

On those of run top-s (release 1.1), whose clock step (commit 024b158)
puts buffers ahead of the partitions' clock pins until their registers'
mean arrival meets the top's, setup and hold are met in every mode: setup by
13.6 ps at SS inside the front end (``u_triangulation`` to
``u_pose.partial``), hold by 6.6 ps at FF inside the tiles
(``u_bank5.func_we_q`` to its SRAM), the partitions' own figures; at the
top's ports the least is +34.7 ps of setup at SS (``prof_tready`` to
``u_profile_stream.prof_tlast``) and 14.0 ps of hold at FF (a scan input into
``u_dispatch.row_base_old[13]``), by a query on the ports in sessions of the
same script (``runs/flat_timing_top_s.txt``).
