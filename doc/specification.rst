Wheel-track elevation accumulator
=================================

The accumulator turns rectified stereo disparity into a scrolling elevation grid
of the road ahead and streams a height and variance profile along the two wheel
tracks to the suspension controller. It runs at 943 ps (1.06 GHz) at the slow
corner of ASAP7 (SS, 0.63 V, 100 C), with hold also closed at FF. It is built as
a top level with five hardened partitions, one front end and four copies of one
grid tile, and holds 35 SRAM macros, memory BIST and full scan.

Everything seen at the ports and registers, with the arithmetic, is specified in
doc/interface.rst. This note covers the structure, the clocks, the floorplan
and the budgets.

Data flow
---------

A pixel enters on the disparity stream at most once a cycle. The front end
triangulates it with a reciprocal of its disparity, rotates and translates the
point into the grid window with the frame's pose, computes a range weight and
the bilinear fractions of its 2x2 footprint, and writes one 64-bit point word
into the point FIFO. Pixels with too small a disparity, or outside the window,
are dropped there.

The window has 128 rows (forward, a ring indexed modulo 128) by 64 columns
(lateral). Tile ``{row[0], col[0]}`` owns the cells of that parity, so the four
corners of a footprint land in four different tiles. The dispatch in the top
pops a point word and sends it to all four tiles at once, and each tile turns
it into one cell update of its own corner and fuses it by read-modify-write.

At the end of a frame the readout reads 128 cells along each of the two track
columns, divides out height and variance, writes 256 entries into the snapshot
SRAM and streams them as 128 beats of 64 bits.

The peak rate is one point per cycle. Two 8-MP pairs at 30 frames per second
need 0.45 points per cycle, and the block is specified to sustain 0.7 on the
testbench's road-scene workload.

Levels, units and memories
--------------------------

.. list-table::
   :header-rows: 1

   * - Level (signoff name)
     - Instances
     - Units
     - Macros
   * - ``elevation_accumulator`` (top)
     - 1
     - dispatch, row clear and refresh, readout with divider, snapshot, profile
       stream, AHB-Lite slave and registers, configuration transfer, core
       control, MBIST controller, reset synchronizers
     - ``u_snapshot`` (``fakeram7_256x32``)
   * - ``front_end``
     - ``u_front_end``
     - disparity receiver and header parser, reciprocal with seed table and seed
       fill, triangulation, pose transform, grid mapping and weights, point FIFO
     - ``u_seed_table`` (``fakeram7_64x28``), ``u_point_fifo``
       (``fakeregfile_128x64``)
   * - ``grid_tile``
     - ``u_tile0`` to ``u_tile3``
     - input register, update queue, bank scheduler, eight bank collars, lazy
       decay, accumulate with same-cell forwarding, read response
     - ``u_bank0`` to ``u_bank7`` (``fakeram_256x64``)

Every macro and synchronizer sits behind a wrapper module. The design uses no
clock gates. The kit ships no model for ``fakeram7_64x28``, a regfile model with
the wrong ports, and fakeram models that OR a write into the old word, so the
project keeps its own model of every macro in sim/macros/.

The sizing parameter is the tile's ``UPDATE_QUEUE_DEPTH`` (elevation_pkg, 8 to
32). It is chosen by the workload run first and by cell count second (see
runs/).

Tile pipeline
-------------

A cell is one 64-bit word: a signed weighted height sum S (36 bits), a weight W
(20 bits) and an age (8 bits, the frame number of its last update). Tile-local
row ``tr = row >> 1`` and column ``tc = col >> 1`` select bank
``(tc[2:0] + tr[2:0]) mod 8`` and word ``{tr, tc[4:3]}``, so a run of columns
walks across all eight banks.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
   * - 0
     - tile input register
   * - 1
     - update queue write
   * - 2
     - scheduler selects an entry, reserves its write slot, bank address register
   * - 3
     - BIST mux, macro read
   * - 4
     - read data register (first register after ``rd_out``)
   * - 5, 6
     - lazy decay of S and W by the table factor of the age difference, with the
       rounding of W handed to the update's h
   * - 7
     - forward select, halving (``W`` rounded up, ``h`` added to an odd W's sum),
       accumulate ``S + w*h`` and ``W + w``
   * - 8
     - write data register, BIST mux, macro write

A bank is single-port, so an update costs it a read cycle and a write cycle.
Raster order puts runs of 20 to 60 consecutive points into one cell, which at
two bank cycles each would hold the block near 0.5 points per cycle. An update
whose cell is already between read and write therefore skips the read and
takes the predecessor's result through the forward path at cycle 7. Only an
update or a CLEAR is such a predecessor: an operation behind a REFRESH or a READ
of its cell reads the bank, since a REFRESH's result is its operand decayed
without the update's height. Each update
keeps its own write slot, reserved when it is selected, and is applied alone
with its own halving decision, so the result never depends on contention.

Front end pipeline
------------------

The header carries the pose and the window's row base. The calibration
constants (focal length times baseline, baseline, principal point, image width,
weight gain, minimum disparity, reference variance and track columns) are AHB
registers, copied into the core by a configuration transfer. The reciprocal
takes a 27-bit seed from the 64-entry table and refines it by one Newton-Raphson
step. Every multiplier is split over two or three pipeline stages. The pipeline
never stalls: ``disp_tready`` falls early enough that the point FIFO (128 words)
can take every pixel already in flight.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Uncertainty setup / hold
     - Domain
   * - core
     - ``core_clk``
     - 943 ps
     - 25 / 8 ps
     - everything but the AHB slave
   * - fabric
     - ``fabric_clk``
     - 2.5 ns, asynchronous to core
     - 75 / 8 ps
     - AHB-Lite slave and its registers
   * - scan shift
     - both
     - 10 ns
     - 300 / 8 ps
     - shift mode only

.. list-table::
   :header-rows: 1

   * - Mode
     - Held by case analysis
     - Purpose
   * - ``func``
     - ``scan_en = 0``, ``scan_mode = 0``, BIST selects 0
     - normal operation
   * - ``mbist``
     - ``scan_en = 0``, ``scan_mode = 0``, BIST selects 1
     - March C- over all 35 macros at the core clock
   * - ``shift``
     - ``scan_en = 1``, ``scan_mode = 1``
     - scan shift at 100 MHz on both clocks

Signals between the two domains are single-bit levels through two-flop
synchronizers, or data held stable behind a four-phase handshake (configuration
transfer) or behind a synchronized completion event (MBIST results). Each reset
pin has its own synchronizer, and the top hands the synchronized core reset to
each partition, which registers it once more.

Memory BIST
-----------

The March C- controller in the top broadcasts one operation a cycle (read or
write, data background, address over 256 words) through pipeline registers to a
collar beside every macro. A collar ignores addresses beyond its macro's depth,
so all 35 macros run in one pass of 10 x 256 operations plus the pipeline
latency, well inside the specification's 12,000 core cycles.

* Exactly one 2:1 mux of test logic sits in front of every macro input pin,
  selected by a static register (``bist_en``).
* ``rd_out`` goes straight into the functional read data register. The compare
  and the sticky fail flop read that register.
* After every core reset the controller runs one write-zero pass, so every
  macro starts at zero (an empty grid) whatever it held before.

Floorplan
---------

The outline is an L: a northeast notch of 40% of the width and 45% of the
height is left for the lockstep safety processor. The south band over the full
width is the long leg, and the west 60% of the width is the short leg.

::

    y=H    +---------+-------+-----------+
           |  front  |  hub  |  tile 3   |        notch
           |  end    |       |  (MX)     |
    0.55H  +---------+-------+-----------+-------------------+
           |  spine: dispatch, credit, response and BIST nets  |
           +-----------+-----------+-----------+---------------+
           |  tile 0   |  tile 1   |  tile 2   |
           +-----------+-----------+-----------+---------------+
           |  south strip: profile, AHB-Lite, test and reset pins
    y=0    +---------------------------------------------------+
           x=0                                              x=W

* The front end lies against the west edge beside the disparity pins, with its
  output edge facing the hub.
* The hub holds dispatch, row clear, readout, the snapshot SRAM and the MBIST
  controller.
* Tiles 0 to 2 sit side by side in the long leg with their pins on the north
  edge. Tile 3 is mirrored (MX) so that its pin edge faces the same spine.
  M7 runs vertically, so east-west top-level wiring uses the spine.
* Channels between partitions are at most 12 um and hold only repeaters and
  pipeline flops. No pins go on the notch edges.
* Inside a tile the banks stand in two facing pairs of two-high stacks, each
  pair mirrored so that both pin edges face the logic between them. The
  collar registers sit at the pin edge.

Partitions route on M1 to M6, with their power pins on M6. The top routes
signals on M7 and its power grid on M7 to M9, with M8 and M9 for power only.

Outline
-------

The outline follows from the partitions' size at 53% utilization, and it is
fixed with the RTL. Each partition's core holds its synthesized cells (flops
counted as their scan twins), its macros and five hold buffers for every macro
input, at 53%. A 1.08 um margin surrounds each core and the top's core.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells (um2)
     - Macros (um2)
     - Hold buffers (um2)
     - Core (um)
     - Block (um)
   * - ``grid_tile``
     - 2,427.2
     - 5,617.9
     - 215.8
     - 124.848 x 125.010
     - 127.008 x 127.170
   * - ``front_end``
     - 5,715.0
     - 368.7
     - 65.6
     - 94.500 x 122.850
     - 96.660 x 125.010

The flow keeps these cores after the freeze (``FROZEN_CORE`` in each
partition's setup) and stops if the cells would need more than 58% of one
(``make case-frozen-core`` shows the stop on the tile at a bound of 50%).
With the revised cell arithmetic the tile's synthesized cells take 2,661.2 um2,
54.4% of its core, and the front end's 53.2% (the floorplan step's FLW-0013 in
the build of commit 3175d0a).

The long leg stacks the south strip, tiles 0 to 2 and the spine, and its core
ends a margin below the notch line, which lies at 55% of the height. The spine
is 11.88 um high, the most that the 12 um channel limit allows on the row
grid, since it is the only east-west path between the hub and tiles 1 to 3.
The highest south strip for which the spine still fits below that line is
14.04 um, which gives a die height of 282.420 um. The short leg holds a
3.24 um column of rows west of the front end (for the disparity ports'
buffers), the front end, a hub of 26.76 um and tile 3, which is 255.828 um with
margins, and it must be 60% of the width, so the die is 426.384 um wide. The
column and the hub share the hub's 30 um minimum. The notch starts at
x = 255.852 um and y = 155.520 um (both rounded up to the site and row grid),
so it is 170.532 um wide (40.0%) and 126.900 um high (44.9%).

.. list-table::
   :header-rows: 1

   * - Object
     - Lower left (um)
     - Orientation
   * - ``u_tile0``, ``u_tile1``, ``u_tile2``
     - (1.104, 15.120), (138.912, 15.120), (276.720, 15.120)
     - R0
   * - ``u_front_end``
     - (4.320, 154.176)
     - R0
   * - ``u_tile3``
     - (127.776, 154.170)
     - MX
   * - ``u_snapshot_memory/u_snapshot``
     - (114.372, 238.176)
     - R0

The channels between tiles 0, 1 and 2 are 10.8 um wide and the spine 11.88 um.
The hub between the front end and tile 3 is 26.80 um wide and holds the
snapshot SRAM at its north end, with the readout, dispatch and MBIST logic. A 21.5 um strip east of tile 2
lies on the die's edge, not between partitions. The macro placer snaps each
partition to the site grid. The numbers are those of the top's floorplan step (``flow/elevation_accumulator/outline.tcl``, message
FLW-0030) on the frozen RTL.

Planned size
------------

The specification estimates 20,000 cells for a tile, 24,000 for the front end
and 10,000 for the top, about 114,000 for the block. The table compares those
estimates with the synthesized and routed netlists. Cells are counted as the
SLVT check counts them, so every standard cell of the kit is included, while
macros, partition instances and tap, filler and decap cells are not. The
routed netlists list no physical-only cells.

The figures come from the signed-off runs tile-g, fe-g and top-w (release 1.2). They are
made by ``make cell-counts`` (``scripts/cell_counts.py``).

.. list-table::
   :header-rows: 1

   * - Level
     - Estimate
     - After synthesis
     - After routing
   * - ``grid_tile`` (each of four)
     - 20,000
     - 18,480
     - 19,471
   * - ``front_end``
     - 24,000
     - 46,310
     - 45,916
   * - ``elevation_accumulator`` (own cells)
     - 10,000
     - 11,633
     - 14,284
   * - Block
     - 114,000
     - 131,863
     - 138,084

The tile stays below its estimate and the top exceeds its own by 43%, mostly
through hold buffers. The front end is almost twice its estimate. Its excess of
21,916 cells is most of the block's excess of 24,084.

Cells per unit
~~~~~~~~~~~~~~

Synthesis flattens each level and keeps names only on registers and macros, so
we count the rest by structure. A register or macro belongs to the unit in its
instance name. A combinational cell belongs to the unit whose registers and
macro pins it feeds, and where it feeds several units, to the unit whose
registers drive it. A cell that placement, clock tree synthesis or repair added
is counted by kind from its instance name. The tile's ``u_decode`` has no
register, so its cells are counted with the tile's input register and the
units around it. The share is that of the routed netlist. These tables are
made by ``make cell-counts``.

``grid_tile`` (run tile-g):

==================================== =============== ============= =====
Unit                                 After synthesis After routing Share
==================================== =============== ============= =====
``u_queue``                          4,746           4,254         21.8%
``u_decay``                          4,954           4,652         23.9%
``u_accumulate``                     2,651           2,347         12.1%
``u_weight``                         2,680           2,501         12.8%
``u_bank0`` to ``u_bank7`` (all)     2,249           2,097         10.8%
``u_scheduler``                      551             512           2.6%
Input register and glue              516             384           2.0%
Shared by several units              133             124           0.6%
Hold buffers                         0               1,243         6.4%
Placement repair buffers             0               852           4.4%
Other repair buffers                 0               2             0.0%
Port buffers                         0               173           0.9%
Clock tree                           0               330           1.7%
Total                                18,480          19,471        100%
==================================== =============== ============= =====

``front_end`` (run fe-g):

==================================== =============== ============= =====
Unit                                 After synthesis After routing Share
==================================== =============== ============= =====
``u_pose``                           24,617          21,809        47.5%
``u_triangulation``                  9,983           9,048         19.7%
``u_reciprocal``                     5,727           5,210         11.3%
``u_weight``                         2,562           2,383         5.2%
``u_slots``                          928             884           1.9%
``u_receiver``                       778             655           1.4%
``u_seed_fill``                      384             331           0.7%
``u_fifo_ram``                       309             294           0.6%
``u_grid``                           282             245           0.5%
``u_fifo``                           144             140           0.3%
``u_seed_ram``                       202             125           0.3%
Configuration, test and glue         394             259           0.6%
Hold buffers                         0               1,408         3.1%
Placement repair buffers             0               1,627         3.5%
Other repair buffers                 0               823           1.8%
Port buffers                         0               258           0.6%
Clock tree                           0               346           0.8%
Tie cells                            0               71            0.2%
Total                                46,310          45,916        100%
==================================== =============== ============= =====

``elevation_accumulator``, own cells (run top-w):

==================================== =============== ============= =====
Unit                                 After synthesis After routing Share
==================================== =============== ============= =====
``u_dispatch``                       3,711           2,984         20.9%
``u_readout``                        3,425           3,134         21.9%
``u_ahb_registers``                  1,906           1,490         10.4%
``u_core_control``                   841             681           4.8%
``u_profile_stream``                 749             578           4.0%
``u_mbist_controller``               626             550           3.9%
``u_snapshot_memory``                236             218           1.5%
Reset synchronizers                  8               8             0.1%
Glue                                 131             53            0.4%
Hold buffers                         0               2,497         17.5%
Placement repair buffers             0               695           4.9%
Other repair buffers                 0               758           5.3%
Port and south strip buffers         0               310           2.2%
Clock tree                           0               318           2.2%
Tie cells                            0               10            0.1%
Total                                11,633          14,284        100%
==================================== =============== ============= =====

Other repair buffers are the fanout, slew, long-wire and timing rebuffers. In
the top, 510 of its 758 are long-wire buffers.

Front end
~~~~~~~~~

The front end reaches 45,916 cells because it does its arithmetic at one pixel
per cycle. Every product takes a new pixel's operand each cycle, so none can be
shared, and the level holds 17 full Booth multipliers. The four arithmetic units take
38,450 cells (83.7%) after routing.

* The pose transform (``u_pose``, 21,809 cells) is close to the estimate for
  the whole front end. It applies the frame's rotation to every point with nine
  products of a 16-bit rotation entry and a 25-bit coordinate. Each output row
  adds 24 radix-4 Booth rows, a translation row and a constant row in a
  carry-save tree 47 bits wide, and ends in a 47-bit adder.
* The triangulation (``u_triangulation``, 9,048 cells) has four products. The
  reciprocal of the disparity (27 bits) is multiplied by the focal length times
  baseline (24 bits) for Z and by the baseline (16 bits) for the scale, in trees
  51 and 43 bits wide. Both results pass through a variable shift, and the two
  13-bit pixel offsets are then multiplied by the 24-bit scale for X and Y.
* The reciprocal (``u_reciprocal``, 5,210 cells) holds the Newton-Raphson step.
  The 16-bit mantissa is multiplied by the 27-bit seed, and the seed by the
  14-bit correction in a tree 47 bits wide, after a leading-one normalization.
* The range weight (``u_weight``, 2,383 cells) squares the 12-bit disparity,
  multiplies the square by the weight gain and delays the result to the pose
  transform's output stage.

Placement, clock tree synthesis and repair added 4,533 cells, of which 1,627
are placement repair buffers and 1,408 hold buffers. Scan adds none, because
the 2,860 flops of the synthesized netlist are replaced by the 2,860 scan flops
of the routed one.

Supply bumps
------------

The top is fed from flip-chip bumps over the whole die, on a checkerboard:
each rail has a 16 um pad every 43.2 um in x and y, the VDD pads centred at
(21.6 + 43.2 i, 21.6 + 43.2 j) um and the VSS pads at (43.2 + 43.2 i,
43.2 + 43.2 j) um, wherever a pad lies wholly on the die and off the notch. A
pad joins every M9 strap of its net that runs under it. The sign-off
configuration feeds each such strap at points 2 um apart along the 16 um that
the pad covers (``flow/elevation_accumulator/bumps.tcl`` writes them from the
power grid, and gives the number of bumps of each rail).

Top power grid
--------------

* M1 and M2 rails, with M5 and M6 straps at a 5.4 um pitch, feed the top's own
  cells. The M5 straps keep 0.5 um from the partitions, so that they end
  about 1 um short of the partitions' pin edges.
* M7 straps, 0.544 um wide, alternate between VDD and VSS every 2.7 um across
  the whole die and meet the partitions' M6 supply pins.
* M8 and M9 straps, 2 um wide (the widest that the rules allow), alternate
  every 3.6 um; M9 holds the supply pins.

RTL freeze
----------

The RTL is frozen at commit 79be468, whose last change keeps one MBIST collar
and compare per macro (the tile's first sign-off run found synthesis had merged
the eight banks' collars into one set). The outline above and the 53%
utilization are fixed with it. A later RTL change needs a reason from a report,
a review or a failing test. The changes since the freeze are:

============================ ==================================================
Change                       Reason
============================ ==================================================
Point FIFO read-enable mux   The MBIST structure check failed on run fe-d's
in a module of its own       final netlist and on the next synthesis, where
(``bist_mux``, kept as a     synthesis merged the mux of ``ren_in`` into the
hierarchy in synthesis)      FIFO's request logic (one OAI21 for both). A
                             ``keep`` on the mux's nets did not stop it. The
                             front end's core grew by one site, and the die
                             by 0.054 um.
Dispatch idle without the    Flat timing on run top-n met setup at SS by only
front end's ``pt_valid``     4.1 ps on the path from the front end's point
                             FIFO through the dispatch's idle term to the core
                             control's configuration registers (about 615 ps
                             of it in the top). The frame boundary also needs
                             the front end held, and a held front end has no
                             word in flight, so idle reads the input buffer's
                             count register alone. An assertion at the top
                             level (``held_quiet_check``) checks that no point
                             word arrives while the core control's held flag
                             is up.
============================ ==================================================

Power and IR drop
-----------------

The specification allows a 3% static drop per rail in all. The budget gives 1% to each
partition (its own grid from its M6 pins down) and 2% to the top (from the
supply bumps to the partition pins), since the two drops add. The drop analysis
charges 1.5 mW to each 256x64 macro and 0.5 mW to every other macro.

Release
-------

Release 1.2 is the build of commit 3bd1f97: the tile of run tile-g, the
front end of run fe-g and the top of run top-w, each signed off, with flat
timing and the project's checks passing on the final netlists. Against
release 1.1 (commit 88dd44f) it carries the revised cell arithmetic, the
request, MBIST result and reset-entry fixes, the REFRESH forwarding fix and
the MBIST flag fix in the RTL (Interface and behaviour, Cell arithmetic and
AHB-Lite registers), the partitions' cores held at their frozen size, the
top's port register alignment in its clock step, and the ECO's own routing
guides clear of the partitions' edge strips. Its build, the ``--release``
sign-off of each level and the record of the hand-off views are in the run
records (Release 1.2), and so are releases 1.1 and 1.0.
