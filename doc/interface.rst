Interface and behaviour
=======================

This note gives everything that can be seen at the ports and the registers of the
accumulator and of its partitions: the word formats, the arithmetic, the order of
operations and the outcome wherever two requests meet on one cell, macro or
register. The testbench and the reference model are written from it.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Kind
     - Notes
   * - ``core_clk``
     - clock, 943 ps
     - every core-domain flop and all 35 macros
   * - ``fabric_clk``
     - clock, 2.5 ns, asynchronous to ``core_clk``
     - AHB-Lite slave and its registers
   * - ``core_rst_n``
     - asynchronous, active low
     - synchronized in the top, registered once more in every partition
   * - ``fabric_rst_n``
     - asynchronous, active low
     - synchronized in the top

Each reset pin is sampled by a two-flop synchronizer in its own domain, so both
assertion and release take effect two cycles after the pin moves, with the clock
running. Every flop behind them has a synchronous reset, since the kit's scan
flops have no asynchronous one. In ``scan_mode`` the synchronizers are bypassed
and the raw pins drive the reset nets.

Minimum reset lengths:

* ``core_rst_n`` low for at least 16 ``core_clk`` cycles and at least
  4 ``fabric_clk`` cycles. The core reset reaches a partition's flops after the
  synchronizer (2 cycles) and the partition's reset register (1 cycle), and the
  fabric domain must see the core in reset for its MBIST status rule.
* ``fabric_rst_n`` low for at least 4 ``fabric_clk`` cycles and at least
  8 ``core_clk`` cycles, so that the core side of the configuration handshake
  sees the request drop.

A reset of one domain alone:

* Core reset. Every core flop returns to its reset value, except the MBIST
  result (fail bits and cycle count), which holds until the next run starts.
  The point FIFO and the
  tile queues are emptied and any frame in progress is lost. After release, the
  MBIST controller writes zero into every word of all 35 macros (one
  ascending write pass of 256 cycles), the front end fills its seed table, and
  the core requests a configuration transfer of its own (see
  `AHB-Lite registers (fabric_clk)`_ for the set it receives).
  ``disp_tready`` stays low and ``prof_tvalid`` stays low until all three are
  done (``STATUS.CORE_READY``). The fabric registers keep their values. The
  fabric copies of MBIST done and busy are cleared, and ``MBIST_ABORTED`` is set
  if a run was busy or done when the core reset arrived.
* Fabric reset. The AHB registers return to their reset values and any
  configuration transfer in flight is abandoned. The core then holds either the
  set it had before or the whole new set, never a mix, and it holds the new set
  exactly when it took the transfer before it saw the request fall. A transfer
  whose CFG_PENDING has already cleared is finished, so the core keeps the new
  set. A fabric reset starts no transfer. The core copy therefore changes only
  at the next CFG_APPLY or core reset, which carries whatever the registers hold
  by then (their reset values unless they have been written since). The core
  keeps running, and frames in progress are not disturbed.

No port accepts a transfer while the logic behind it is in reset:
``disp_tready`` is low, ``prof_tvalid`` is low, and the AHB slave ignores any
transfer while ``fabric_rst_n`` or its synchronized copy is low
(``ahb_hreadyout`` is high, ``ahb_hresp`` OKAY, read data zero). A transfer
whose address phase was taken before ``fabric_rst_n`` fell completes as if the
pin were still high.

Disparity stream (input, ``core_clk``)
--------------------------------------

AXI4-Stream, 32 bits, one beat per cycle at most. ``disp_tready`` is a
registered output and may depend on ``disp_tvalid`` and ``disp_tuser`` only
through a register.

A frame is a header of exactly eight beats with ``disp_tuser`` high, followed by
the frame's pixels in raster order with ``disp_tuser`` low. ``disp_tlast`` marks
the last pixel of the frame. Pixel coordinates are counted by the front end: ``u``
runs from 0 to ``IMAGE_WIDTH - 1`` and wraps into the next line ``v``.
``u`` and ``v`` are 12-bit counters, so ``v`` wraps after 4,096 lines.

.. list-table:: Header beats (low half first)
   :header-rows: 1

   * - Beat
     - [15:0]
     - [31:16]
   * - 0
     - r00
     - r01
   * - 1
     - r02
     - r10
   * - 2
     - r11
     - r12
   * - 3
     - r20
     - r21
   * - 4
     - r22
     - row base B (16 bits, unsigned)
   * - 5
     - tx [31:0], signed, 1/256 cell
     -
   * - 6
     - ty [31:0]
     -
   * - 7
     - tz [31:0]
     -

Rotation entries are signed Q1.14. The pose maps camera coordinates, in units of
1/256 grid cell, into the grid window: x forward from the near edge, y lateral
from the left edge, z up.

Pixel beat: ``disp_tdata[15:0]`` is the disparity d in 1/16 pixel (unsigned
12.4). Bits [31:16] are ignored.

Rules at the edges of a frame:

* Pixel beats before the first header after a core reset are accepted and
  dropped. A pixel outside a frame is dropped with its ``disp_tlast``, so it
  sends no END and gives no profile.
* A header beat that arrives inside a frame (no ``disp_tlast`` yet) ends that
  frame first, as if its last pixel had carried ``disp_tlast``.
* A pixel beat inside a header (fewer than eight beats with ``disp_tuser``) ends
  the header: fields not yet received keep the previous frame's values.
  After a core reset those fields are zero.
* A ninth and later header beat is ignored.

Ready at a header
~~~~~~~~~~~~~~~~~

The receiver handles one beat per cycle, except the pixel that ends a short
header. That pixel takes two cycles, one for the START word and one for
itself, and the beat queue cannot absorb the extra cycle, so the port pauses
once. The header length below counts the beats with ``disp_tuser`` high taken
since the last pixel beat or core reset. Cycle n is the cycle in which the
pixel after them is taken (``disp_tvalid`` and ``disp_tready`` high at its
closing edge).

.. list-table:: ``disp_tready`` after the pixel that follows a header
   :header-rows: 1

   * - Header length
     - Receiver
     - ``disp_tready``
   * - 0
     - a pixel inside a frame, or one outside a frame, which is dropped
     - no low cycle of its own
   * - 1 to 7
     - short header, START sent ahead of the pixel's point
     - low in cycle n + 2 whenever it is high in cycle n + 1
   * - 8
     - START sent after the eighth beat
     - no low cycle of its own
   * - 9 or more
     - START sent after the eighth beat, later beats ignored
     - no low cycle of its own

The four-beat header is a short header like any other. The low cycle comes
whether the pixel is kept or dropped, whether it carries ``disp_tlast``, and
whatever ``disp_tvalid`` does in cycle n + 1. When ``disp_tready`` is already
low in cycle n + 1, the short header adds no low cycle.

Front-end arithmetic
--------------------

All steps are integer operations. ``>>`` on a signed value is arithmetic (floor).
``clamp(x, lo, hi)`` saturates.

1. Validity. A pixel with ``d < max(16, MIN_DISPARITY)`` is dropped.
2. Normalize. ``p`` is the index of the leading one of d (4 to 15).
   ``m = d << (15 - p)`` (16 bits, bit 15 set), ``s = 15 - p``,
   ``i = m[14:9]``.
3. Seed. ``seed[i] = floor(2^43 / (65536 + 1024*i + 512))`` for ``i`` in 0..63
   (27 bits, stored in bits [26:0] of the 28-bit table word, bit 27 zero).
4. Newton-Raphson step. ``t = m * seed``; ``e = 2^43 - t``;
   ``inv = (seed * (e >> 22)) >> 20``.
5. Triangulation, in 1/256 cell:

   * ``Z = clamp((FOCAL_BASELINE * inv) >> (38 - s), 0, 2^24 - 1)``
   * ``g = (BASELINE * inv) >> (30 - s)``
   * ``X = clamp(((u - CX) * g) >> 12, -2^23, 2^23 - 1)``
   * ``Y = clamp(((v - CY) * g) >> 12, -2^23, 2^23 - 1)``

6. Pose. For each output row k: ``P_k = ((r_k0*X + r_k1*Y + r_k2*Z) >> 14) + t_k``,
   computed without overflow (42-bit sum), then
   ``P_k = clamp(P_k, -2^31, 2^31 - 1)``.
7. Grid mapping. ``row = P_x >> 8``, ``col = P_y >> 8``. The pixel is dropped
   unless ``0 <= row <= 127`` and ``0 <= col <= 63``.
   ``fx = P_x[7:4]``, ``fy = P_y[7:4]``,
   ``h = clamp(P_z, -32768, 32767)``, ``ring_row = (row + B) mod 128``,
   ``void_r1 = (row == 127)``, ``void_c1 = (col == 63)``.
8. Range weight. ``di = d >> 4``;
   ``w_range = clamp((di * di * WEIGHT_GAIN) >> 16, 1, 255)``.

Each surviving pixel gives one point word. The front end sustains one pixel per
cycle. ``disp_tready`` falls only when the point FIFO cannot take the pixels
already inside the pipeline, when the core is not ready, when a hold is
pending at a frame boundary (see `Requests at a frame boundary`_), or for the
one cycle after a short header that `Ready at a header`_ gives.

Point word (``pt_data[63:0]``, front end to dispatch)
-----------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Kind ([63:62])
     - Payload
     - Sent
   * - 0 POINT
     - [6:0] ring_row, [12:7] col, [13] void_r1, [14] void_c1, [18:15] fx,
       [22:19] fy, [30:23] w_range, [46:31] h (signed)
     - one for each surviving pixel, in input order
   * - 1 START
     - [15:0] row base B
     - after the eighth header beat, or when a short header ends
   * - 2 END
     - none
     - after the point of the frame's last pixel (or at its place, when dropped)

Unused payload bits are zero. ``pt_valid`` marks a word. Flow control is by
credit: the front end starts with 8 credits after reset, spends one on each word,
and gets one back for every ``pt_credit`` pulse.

Grid, tiles and the cell word
-----------------------------

The grid window has 128 rows and 64 columns. Window row ``i`` lives in ring row
``(B + i) mod 128``. Columns do not scroll.

Tile ``u_tileN`` has ``tile_id = N = {row parity, column parity}`` and owns the
cells whose ring row and column have that parity: tile 0 even/even, tile 1
even/odd, tile 2 odd/even, tile 3 odd/odd. Inside a tile, ``tr = row >> 1`` and
``tc = col >> 1`` select bank ``(tc[2:0] + tr[2:0]) mod 8`` and word
``{tr[5:0], tc[4:3]}``.

Cell word (64 bits): [35:0] S, signed weighted height sum; [55:36] W, unsigned
weight; [63:56] age, the frame number of the last update. A cell with W = 0 is
empty and always holds S = 0.

Dispatch to tile (``upd_``)
---------------------------

Every operation goes to all four tiles in the same cycle and costs one credit in
each. ``upd_valid``, ``upd_op[2:0]`` and ``upd_data[46:0]``:

.. list-table::
   :header-rows: 1

   * - op
     - Name
     - ``upd_data``
     - Effect in the tile
   * - 0
     - POINT
     - the POINT payload
     - one cell update (below)
   * - 1
     - READ
     - [6:0] ring row, [12:7] column, [20:13] tag
     - the owning tile returns the cell and its age difference on ``rsp_``
   * - 2
     - CLEAR
     - [6:0] ring row, [11:7] column pair j
     - tiles of that row parity write an empty cell at column ``2j + column parity``
   * - 3
     - REFRESH
     - [6:0] ring row, [11:7] column pair j
     - as CLEAR, but only where the cell is already empty by age (below)
   * - 4
     - FRAME
     - none
     - the tile's frame counter (8 bits, zero after reset) increments

A tile returns one ``upd_credit`` pulse for every operation once it leaves the
tile's update queue, whether or not it touched a cell. It never holds more
operations than ``UPDATE_QUEUE_DEPTH`` plus its input register.

Read responses: ``rsp_valid``, ``rsp_tag[7:0]``, ``rsp_sum[35:0]``,
``rsp_weight[19:0]``, ``rsp_distance[4:0]``, one cycle per READ that the tile
owns, in the order of the READs.

Cell arithmetic
---------------

The result of a sequence of operations on one tile is the result of applying
them one at a time, in order of arrival, with the rules below. Queue depth,
bank contention and pipeline timing never change it. Operations on different
cells commute.

``decay(cell, f, h)``: ``d = (f - age) mod 256``. If ``W = 0`` or ``d >= 32``
the result is empty. Otherwise ``W' = (W * k[d] + 128) >> 8``, and if ``W' = 0``
the result is empty. Else the result is ``(S', W')`` with
``S' = (S * k[d] + h * (256 * W' - W * k[d]) + 128) >> 8``, where h is the height
of the update that the decay serves. The table, ``k[d] = round(256 * 2^(-d/8))``:

==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ====
0    1    2    3    4    5    6    7    8    9    10   11   12   13   14   15
==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ====
256  235  215  197  181  166  152  140  128  117  108  99   91   83   76   70
==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ====

==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ====
16   17   18   19   20   21   22   23   24   25   26   27   28   29   30   31
==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ====
64   59   54   49   45   41   38   35   32   29   27   25   23   21   19   17
==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ====

``k[0] = 256``, so a cell of the current frame is returned unchanged. The term
in h hands the rounding of W to the update. With ``e = 256 * W' - W * k[d]``
(-127 to 128), S' before its own rounding is the old mean times
``W * k[d] / 256`` plus h times ``e / 256``, so once the update adds ``w * h`` and
w, the old mean carries its exact decayed weight and h carries ``w + e / 256``.

POINT in tile (pr, pc): the corner row is ``ring_row`` if its parity is pr,
else ``(ring_row + 1) mod 128``, with ``a = 16 - fx`` for the first and
``a = fx`` for the second. The corner column is ``col`` or ``col + 1`` in the
same way, with ``b = 16 - fy`` or ``b = fy``. The corner is void when it is the
``+1`` row and ``void_r1`` is set, or the ``+1`` column and ``void_c1`` is set.
``w = (w_range * a * b) >> 4`` (0 to 4080). A void corner or ``w = 0`` writes
nothing. Otherwise, with f the tile's frame counter:

1. ``(S, W) = decay(cell, f, h)``
2. if ``W + w > 2^20 - 1``: ``S = (S + h * (W mod 2)) >> 1``, ``W = (W + 1) >> 1``
3. ``S = S + w * h``, ``W = W + w``, ``age = f``

Shifts of S are arithmetic (toward minus infinity). Each update is applied
alone, including its halving decision. Two updates to one cell are never summed
before they reach the cell.

The result is that W is exactly the sum of the cell's update weights and
``S / W`` their weighted mean, up to the rounding of S. Each update's weight is
its w plus -127/256 to 1/2 from the rounding of W in the decay or the halving
before it (a halving follows only an update in the same frame, since a decay
leaves W at 962,559 or less), and from then on it decays by exactly
``k[d] / 256`` and halves exactly. Each decay or halving rounds S by at most 1/2,
and that error decays with the cell, so S stays within 0.5 / (1 - 235/256),
about 6.1, of the exact weighted sum. A cell whose updates all have one h holds
``S = h * W`` (it reads h, clamped to -32767). A decay whose ``W'`` rounds to
zero empties the cell and so drops an old weight below 1/2. After every update
``-32768 * W <= S <= 32767 * W``, so S never leaves its 36 bits, since W stays
below 2^20. Within an update, the S of step 1 can pass that bound but stays
inside 36 bits.

READ returns the stored S and W with ``d = (f - age) mod 256`` on
``rsp_distance``, or S = W = d = 0 when ``decay(cell, f, 0)`` is empty, and
writes nothing. CLEAR writes
``S = 0, W = 0, age = 0``. REFRESH writes the empty cell when
``W = 0`` or ``(f - age) mod 256 >= 32`` and leaves the cell untouched
otherwise, so it never restarts a cell's age.

Latency: without bank contention an update takes at most 8 cycles from the
tile's input register to its bank write.

Frames at the dispatch
----------------------

Dispatch handles the point words in order.

* POINT: sent to the four tiles when every tile has a credit. A point reaches
  every tile's input register within 4 cycles of the front end's output
  register, and a credit returns within 4.
* END: the readout takes the frame. For window row i = 0..127 and track t = 0, 1
  it sends one READ of ring row ``(B + i) mod 128``, column ``TRACK_COLUMNS[t]``,
  tag ``{t, i[6:0]}``, waits for its response, divides, and writes the snapshot.
  Only one READ is outstanding at a time. No later operation is sent before the
  last READ. If the previous profile is still streaming, the readout waits for it
  to finish.
* START with row base ``B_new``: dispatch sends FRAME, then the row clears, then
  one refresh row, and only then the next POINT.

  - Row clears: ``k = B_new - B_old`` as a 16-bit signed difference. For
    ``0 < k < 128`` the ring rows ``(B_old + j) mod 128``, j = 0..k-1, are
    cleared (the new far rows); for ``-128 < k < 0`` the ring rows
    ``(B_new + j) mod 128``, j = 0..|k|-1 (the new near rows); for ``|k| >= 128``
    all 128 rows. Each row is 32 CLEARs, column pairs 0..31. After a core reset
    the first START clears nothing and only sets ``B_old``.
  - Refresh: 32 REFRESHes of ring row ``rf``, then ``rf = (rf + 1) mod 128``
    (``rf`` is zero after reset). Every ring row is refreshed once in 128 frames,
    so the largest age difference ever read is 128 + 31 = 159.

Profile stream (output, ``core_clk``)
-------------------------------------

The readout computes, for each cell read, with S, W and d from the response:

* empty (W = 0): height ``0x8000``, variance ``0xFFFF``
* height: ``S / W`` rounded toward zero, clamped to -32767..32767
* variance: ``floor(REF_VARIANCE / W')`` with the decayed weight
  ``W' = (W * k[d] + 128) >> 8``, clamped to 0..0xFFFE

Snapshot entry (``fakeram7_256x32``, address ``{i[6:0], t}``): [31:16] height,
[15:0] variance.

The profile is 128 beats of 64 bits, one per window row i = 0..127:
``prof_tdata[31:0]`` is track 0's entry, ``prof_tdata[63:32]`` track 1's.
``prof_tlast`` marks beat 127. The stream starts once the snapshot holds the
whole frame, obeys ``prof_tready``, and holds ``prof_tdata`` stable while
``prof_tvalid`` is high and ``prof_tready`` low.

AHB-Lite registers (``fabric_clk``)
-----------------------------------

Zero-wait-state slave. Every access is taken as a 32-bit word access at
``ahb_haddr[11:2]``. Unmapped addresses read zero and ignore writes. The
response is always OKAY.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x45414343
     -
   * - 0x004
     - CONTROL
     - WO (reads 0)
     - 0
     - [0] CFG_APPLY, [1] MBIST_START; writing 1 requests, 0 does nothing
   * - 0x008
     - STATUS
     - RO
     - 0
     - [0] CORE_READY, [1] CFG_PENDING, [2] MBIST_PENDING, [3] MBIST_BUSY,
       [4] MBIST_DONE, [5] MBIST_ABORTED, [6] MBIST_FAIL_ANY
   * - 0x00C
     - MBIST_FAIL0
     - RO
     - 0
     - fail bits 31..0; zero unless MBIST_DONE
   * - 0x010
     - MBIST_FAIL1
     - RO
     - 0
     - [2:0] fail bits 34..32; zero unless MBIST_DONE
   * - 0x014
     - MBIST_CYCLES
     - RO
     - 0
     - [15:0] core cycles of the last completed run, zero unless MBIST_DONE
   * - 0x020
     - FOCAL_BASELINE
     - RW
     - 0x0B4000
     - [23:0] focal length times baseline, pixel times cell, 8 fraction bits
   * - 0x024
     - BASELINE
     - RW
     - 0x3000
     - [15:0] baseline in cells, 12 fraction bits
   * - 0x028
     - PRINCIPAL
     - RW
     - 0x021C03C0
     - [11:0] CX, [27:16] CY, pixels
   * - 0x02C
     - IMAGE_WIDTH
     - RW
     - 0x780
     - [11:0] pixels per line
   * - 0x030
     - WEIGHT_GAIN
     - RW
     - 0x100
     - [11:0]
   * - 0x034
     - MIN_DISPARITY
     - RW
     - 0x0010
     - [15:0] 1/16 pixel
   * - 0x038
     - REF_VARIANCE
     - RW
     - 0x010000
     - [23:0]
   * - 0x03C
     - TRACK_COLUMNS
     - RW
     - 0x0000_2818
     - [5:0] track 0 column, [13:8] track 1 column

In every register but ID, bits outside the listed fields read zero and ignore
writes. The calibration registers (0x020 to 0x03C) are the fabric copy. The
core uses its own copy, which changes only by a configuration transfer.

Configuration transfer. Writing CFG_APPLY sets CFG_PENDING. In the next fabric
cycle the fabric side latches all calibration registers into a transfer set
(for a remembered CFG_APPLY, when its transfer starts), so a register written
from then on is not in that set. At the same time it raises a request, which
crosses to the core by a four-phase request-acknowledge handshake. The core
takes the set only at a frame boundary (below) and
acknowledges; CFG_PENDING clears when the handshake is back at rest, once the
request has fallen on the acknowledge and the acknowledge's own fall has crossed
back to the fabric side. Register writes
during a transfer change the fabric copy only; a CFG_APPLY written while
CFG_PENDING is set is remembered and starts one more transfer after the current
one. CFG_PENDING stays set until the remembered transfer is also complete.
After every core reset, once the macros hold zero and the seed table is
filled, the core requests a transfer on its own. If no transfer is in flight,
that request latches the calibration registers as they stand when it reaches the
fabric side, and CFG_PENDING is set until the transfer completes. If a transfer started by
CFG_APPLY is still in flight (the core had not taken its set before the reset,
or took it so shortly before that the acknowledge never reached the fabric
side), the request is answered by that transfer. The core then holds the set
latched at CFG_APPLY, CFG_PENDING clears when that transfer completes, and the
core's own request starts no second transfer. A register written between
CFG_APPLY and the core reset therefore reaches the core only at the next
CFG_APPLY.

MBIST. Writing MBIST_START sets MBIST_PENDING, clears MBIST_DONE and
MBIST_ABORTED at once, and hides the fail bits. A start written while
MBIST_PENDING or MBIST_BUSY is set is ignored. The core takes the start only at a
frame boundary, clears every macro's fail flop, sets BUSY and runs March C- over
all 35 macros at the core clock. On completion the fail bits are frozen. The
run and result flags cross by synchronizers of their own, and the first fabric
cycle in which MBIST_BUSY is set, the synchronized result flag high and the
synchronized run flag low, in whichever order the two arrived, sets MBIST_DONE
and clears MBIST_BUSY. The fail
bits read as recorded by that run from then until the next start. After the
run every macro holds zero, so the grid is empty, and the front end refills its
seed table before the core is ready again. A core reset during a run or after it
clears MBIST_BUSY and MBIST_DONE and sets MBIST_ABORTED. A fabric reset during
a run clears the MBIST bits. When ``fabric_rst_n`` rises at least four
``fabric_clk`` cycles before the run ends, STATUS then shows the run's
MBIST_BUSY and, at its end, MBIST_DONE with its results. Released later, STATUS
shows no MBIST bit or MBIST_DONE with the run's results, and never MBIST_BUSY
once the run has ended.

Requests at a frame boundary
----------------------------

The core accepts a configuration transfer or an MBIST start only at a frame
boundary: after the END of a frame closed by ``disp_tlast`` has left the
dispatch and its readout has written the snapshot, and before the receiver
parses the next header beat, or while no frame has started since reset. With
CORE_READY set for at least eight ``core_clk`` cycles and CFG_PENDING,
MBIST_PENDING and MBIST_BUSY clear, a request is waiting at the front end by
one ``fabric_clk`` and four ``core_clk`` cycles after its CONTROL write ends its
data phase. In the first cycles after CORE_READY rises the core is still
releasing its previous hold, and a request is seen only once that is done. A request whose CONTROL write ends
its data phase at least that long before the first header beat of the frame
after a boundary is therefore taken at that boundary.

While a request is waiting, the front end lowers ``disp_tready`` after the next
``disp_tlast`` beat (or at once between frames) and keeps it low until the
request is done (transfer taken, or MBIST and seed refill finished). At most two
beats after that ``disp_tlast`` beat (between frames, after the request starts
waiting) are accepted, and the receiver holds them until then. Points of one
frame therefore always use one configuration. CORE_READY stays set while a
configuration transfer holds the stream. When a configuration transfer and an
MBIST start wait together, the transfer is taken first.

MBIST map
---------

.. list-table::
   :header-rows: 1

   * - Fail bits
     - Macros
     - Partition
   * - 8N to 8N+7
     - ``u_tileN/u_bank0/u_ram`` to ``u_tileN/u_bank7/u_ram`` (``fakeram_256x64``)
     - ``grid_tile`` copy N
   * - 32
     - ``u_front_end/u_seed_ram/u_seed_table`` (``fakeram7_64x28``)
     - ``front_end``
   * - 33
     - ``u_front_end/u_fifo_ram/u_point_fifo`` (``fakeregfile_128x64``)
     - ``front_end``
   * - 34
     - ``u_snapshot_memory/u_snapshot`` (``fakeram7_256x32``)
     - top

March C- elements, each over word addresses 0..255: up w0; up r0 w1; up r1 w0;
down r0 w1; down r1 w0; up r0. Data backgrounds are all zeros and all ones. A
collar ignores addresses beyond its macro's depth. The two-port FIFO is written
through its write port and read through its read port.

Test
----

``scan_en`` selects shift on every scan flop and enables every clock gate.
``scan_mode`` bypasses the reset synchronizers. ``scan_in[N-1:0]`` and
``scan_out[N-1:0]`` carry the chains; every chain lies inside one partition or
the top and holds at most 300 flops.

Partition ports
---------------

Every partition output is driven by a flop and every input is captured by a
flop. ``rst_n`` is the top's synchronized core reset; each partition registers
it once more before use, and the front end also clears ``disp_tready`` on it
directly.

.. list-table:: ``front_end`` (instance ``u_front_end``)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Notes
   * - ``clk``, ``rst_n``
     - in
     - 1
     - core clock, synchronous reset
   * - ``disp_tvalid``, ``disp_tdata``, ``disp_tuser``, ``disp_tlast``
     - in
     - 1, 32, 1, 1
     - straight from the top's pins
   * - ``disp_tready``
     - out
     - 1
     - straight to the top's pin
   * - ``pt_valid``, ``pt_data``
     - out
     - 1, 64
     - point word
   * - ``pt_credit``
     - in
     - 1
     - one pulse for each word freed in the dispatch
   * - ``cfg_focal_baseline``, ``cfg_baseline``, ``cfg_cx``, ``cfg_cy``,
       ``cfg_image_width``, ``cfg_weight_gain``, ``cfg_min_disparity``
     - in
     - 24, 16, 12, 12, 12, 12, 16
     - core copy of the calibration, quasi-static
   * - ``cfg_hold``
     - in
     - 1
     - stop at the next frame boundary (high during and after reset until the
       core is ready)
   * - ``cfg_held``
     - out
     - 1
     - stopped at a boundary, ``disp_tready`` low, pipeline and FIFO empty
   * - ``cfg_seed_fill``
     - in
     - 1
     - one-cycle pulse: fill the seed table
   * - ``cfg_seed_busy``
     - out
     - 1
     - seed fill running (the pulse sets it in the next cycle)
   * - ``bist_en``
     - in
     - 1
     - static BIST mux select
   * - ``bist_valid``, ``bist_write``, ``bist_data``, ``bist_addr``
     - in
     - 1, 1, 1, 8
     - one March operation a cycle, broadcast
   * - ``bist_clear``
     - in
     - 1
     - clears the fail flops
   * - ``bist_fail``
     - out
     - 2
     - [0] seed table, [1] point FIFO
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 16, 16
     - chains, stitched after synthesis

.. list-table:: ``grid_tile`` (instances ``u_tile0`` to ``u_tile3``)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Notes
   * - ``clk``, ``rst_n``
     - in
     - 1
     - core clock, synchronous reset
   * - ``tile_id``
     - in
     - 2
     - tied at the top: {row parity, column parity}
   * - ``upd_valid``, ``upd_op``, ``upd_data``
     - in
     - 1, 3, 47
     - operation from the dispatch
   * - ``upd_credit``
     - out
     - 1
     - one pulse for each operation that leaves the queue
   * - ``rsp_valid``, ``rsp_tag``, ``rsp_sum``, ``rsp_weight``, ``rsp_distance``
     - out
     - 1, 8, 36, 20, 5
     - READ response
   * - ``bist_en``, ``bist_valid``, ``bist_write``, ``bist_data``,
       ``bist_addr``, ``bist_clear``
     - in
     - 1, 1, 1, 1, 8, 1
     - as for the front end
   * - ``bist_fail``
     - out
     - 8
     - one bit for each bank
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 16, 16
     - chains, stitched after synthesis

The top's ``scan_in[87:0]`` and ``scan_out[87:0]`` are split as follows:
[7:0] the top's own chains, [23:8] ``u_front_end``, and
[39:24], [55:40], [71:56], [87:72] ``u_tile0`` to ``u_tile3``.

MBIST timing at a collar: the operation reaches the partition's input register
one cycle after the top's broadcast register, the collar register next, and the
macro pin after the BIST mux. Read data is captured in the functional read data
register; the compare reads that register one cycle later against the expected
value delayed to match, and sets the sticky fail flop.
