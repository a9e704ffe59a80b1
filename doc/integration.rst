Integration notes
=================

The accumulator is delivered as one hard block, ``elevation_accumulator``, with
its two partitions (``front_end`` and four copies of ``grid_tile``) already
placed inside it. ``make handoff`` writes the views of every level into
``build/handoff``: GDS, LEF, Liberty at the slow, typical and fast corners, the
netlist, SPEF, and the SDC of each mode (``func``, ``mbist``, ``shift``). What
the ports and registers do is given in Interface and behaviour, and the
structure, clocks and floorplan in the specification (Wheel-track elevation
accumulator). These notes give what the chip needs on top of them.

The figures come from the final databases of run top-w (top, release 1.2),
run fe-g (front end) and run tile-g (tile), and from the sign-off reports of
the same runs.
The pin, bump and chain tables at the end are generated from those databases
(see `Generated tables`_), and the per-macro MBIST map is a generated document
of its own (Per-macro MBIST map).

Outline and notch
-----------------

The block is an L inside a 426.384 x 282.420 um box. The north-east notch,
from x = 255.852 um and y = 155.520 um to the box's corner (170.532 x
126.900 um), is left for the lockstep safety processor (specification,
Outline).

* The block draws nothing in the notch. In run top-w's final database the
  notch holds no cell, row, wire or strap, and the database reserves it on
  every layer of the kit, from the implants and wells to Pad.
* No pin lies on a notch edge. Signal pins lie on the west and south edges
  only, and the supply pins are the M9 straps over the L.
* The block's own bumps stand only over the L (`Supply`_). Bumps in the notch
  belong to the chip.
* Every edge of the block, the notch edges included, keeps 1.08 um between the
  die edge and the block's core rows.
* The chip must not route or place over the L. The block routes signals on M1
  to M7 and carries its power on M7 to M9 over the whole L.

The LEF view gives the bounding box as its SIZE and obstructs only the L.
Each obstructed layer (the implant, well, gate and active layers, M1 to M9 and
Pad) carries two rectangles, the full width of the box below the notch and the
part of the box west of it. The notch has no obstruction on any layer, so a
placer or router that reads the view can use it without editing the view.

The kit's technology LEF defines no OVERLAP layer, so the view cannot state
the outline as a polygon. A chip tool sees the L from the obstructions alone,
as the union of the two rectangles on any layer. The GDS draws the outline as
well, on the layer that the kit's layer map calls DIEAREA.

The obstructions are cut back to the L after the views are written
(``flow/elevation_accumulator/abstract.tcl``), from the die polygon of the final
database. The pins keep the shapes that OpenROAD wrote. ``make check-notch``
(one of ``make checks`` and of the sign-off's final checks) reads the LEF view
and the final GDS. It takes the box from the LEF's SIZE and the L from the die
outline in the GDS, and the notch is the box less the L. The check fails if an
obstruction, a pin shape or a drawn shape overlaps the notch by any area, if a
pin shape shares a stretch of a notch edge, or if the outline and the SIZE
disagree. ``make case-notch`` shows it failing on a block written for it with
an obstruction, a pin and a drawn shape in or on the notch.

Pins
----

The disparity stream enters on the west edge, on M6, beside the front end. The
profile stream, AHB-Lite, clocks, resets and test pins leave on the south edge,
on M7. The generated tables list each bus with its span along the edge and
every pin with its centre and size (`Generated tables`_).

Supply
------

The block is fed from flip-chip bumps on a checkerboard over the L: a 16 um
pad every 43.2 um in x and y for each rail (specification, Supply bumps). A pad
joins every M9 strap of its net that runs under it. The M9 straps are 2 um
wide and alternate between VDD and VSS every 3.6 um, and they are the block's
supply pins. The chip must place a bump of the right rail at every pad
position of the generated table. The sign-off IR analysis feeds the straps at
the points that those pads cover, and the script that writes the table stops
if its count of those points differs from the sign-off configuration's.

The specification allows a static drop of 3% per rail in all, and gives 1% to
each partition (from its M6 pins down) and 2% to the top (from the bumps to the
partition pins). The analysis starts from ideal supplies at the bumps, so the
whole 3% is spent inside the block, and the chip's share above the block
(package, bumps and the chip's own grid) is zero within this limit. The drops
measured at sign-off are:

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - VDD
     - VSS
     - Limit
   * - top (bumps to partition pins)
     - top-w
     - 0.99%
     - 1.94%
     - 2%
   * - ``front_end``
     - fe-g
     - 0.61%
     - 0.61%
     - 1%
   * - ``grid_tile``
     - tile-g
     - 0.20%
     - 0.28%
     - 1%

The top's VSS drop peaks at one clock buffer in the hub
(``clkbuf_4_7_0_core_clk_regs``), close to its 2% share. The worst sum, on
VSS through the front end, is 2.55%, so 0.45 points of the 3% are unused. The chip can spend them only if the specification's split is
changed to give it a share. These drops rest on assumed macro power (`Estimates and
what the checks leave out`_).

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Period
     - Notes
   * - ``core_clk``
     - 943 ps (1.06 GHz), 10 ns in shift
     - every core flop and all 35 macros
   * - ``fabric_clk``
     - 2.5 ns, asynchronous to ``core_clk``, 10 ns in shift
     - the AHB-Lite slave and its registers

The uncertainties are those of the specification (Clocks, resets and modes).
The block contains no clock gate and no divider, so each port feeds its own
tree. Every port budget below counts from the mean clock arrival at the
block's own registers, so the chip must count the block's insertion delay into
its side of each path.

Insertion delay from each clock port to the sinks, on run top-w with the
partitions of runs fe-g and tile-g (``runs/clock_insertion.txt``, late edge
with the constraints' derates, in ps):

============== ========== ================== ================== ======
Clock          Sinks      SS, min to max     FF, min to max     Skew SS
============== ========== ================== ================== ======
``core_clk``   top        501.7 to 600.5     324.1 to 401.7     98.8
``core_clk``   front end  525.1 to 564.6     340.8 to 373.0     39.5
``core_clk``   tiles      494.6 to 558.4     327.8 to 377.9     35.9
``fabric_clk`` top        206.5 to 308.4     118.2 to 210.8     101.9
============== ========== ================== ================== ======

Each tile's own skew is 36 ps; the range above spans all four copies. The
chip sees the mean arrival at the top's registers (537.9 ps for ``core_clk``
and 260.9 ps for ``fabric_clk`` at SS) as the block's insertion delay. The
top's clock step puts buffers ahead of each partition's clock pin so that
the partitions' registers meet that mean (the partitions' means lie 511.3 to
539.6 ps at SS), and the mean over every core-clock register of the block
lies within 10 ps of the top's (the ECO's own measure, without derates: 4.6
ps later at SS and 5.2 ps later at FF). The top's clock step also drives the
leaves of port registers that stray more than 2% of the period from the mean
from another point of the tree, so every core-clock port register lies within 33.1 ps
of the mean at SS (sign-off's port clock skew).

The Liberty views are written one corner a session, since a timing model
written with several corners loaded gave its fast view the slow corner's
delays, which hides hold misses where the view is used. The hand-off record
fails unless every delay of a fast view lies below the typical view's, and
that below the slow view's. The top's clock-to-output arcs span 228.8 to
731.4 ps in the fast view and 383.6 to 1,232.4 ps in the slow one
(``runs/handoff_record.txt``, release 1.2).

Resets
------

Both reset pins are asynchronous and active low, and each meets a two-flop
synchronizer in its own domain (Interface and behaviour, Clocks and resets).
Both clocks must run while a reset is held.

.. list-table::
   :header-rows: 1

   * - Pin
     - Minimum length
     - At the specified periods
   * - ``core_rst_n``
     - 16 ``core_clk`` cycles and 4 ``fabric_clk`` cycles
     - 15.1 ns (the core cycles)
   * - ``fabric_rst_n``
     - 4 ``fabric_clk`` cycles and 8 ``core_clk`` cycles
     - 10.0 ns (the fabric cycles)

No order between the two resets is required. Either can be asserted alone, at
any time, or both together. Interface and behaviour gives the outcome of each
reset alone, and after both together the core holds the registers' reset
values, which the testbench's ``reset_both`` run checks. After
``core_rst_n`` is released the core zeroes every macro, fills the seed table
and takes a configuration transfer before ``STATUS.CORE_READY`` is set, and
``disp_tready`` stays low until then. Each reset pin is timed by a maximum
delay to its synchronizer (one core period, 943 ps, and 5 ns in shift) and has
no hold check. In ``scan_mode`` the synchronizers are bypassed and the pins
drive the reset nets directly.

Port budgets
------------

The chip's paths to and from the block's pins must meet these delays (the
top's SDC of each mode). An input delay is the part of the period that the
chip may use before the block's pin, and an output delay the part that it must
have after the pin, both counted from the mean clock arrival at the block's
registers. The minimum of 0 means that the chip's path must not be faster than
that clock edge.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input and output delay, max / min
     - Modes
   * - ``disp_tvalid``, ``disp_tdata``, ``disp_tuser``, ``disp_tlast``,
       ``disp_tready``
     - ``core_clk``
     - 330 / 0 ps
     - all
   * - ``prof_tvalid``, ``prof_tdata``, ``prof_tlast``, ``prof_tready``
     - ``core_clk``
     - 520 / 0 ps
     - all
   * - ``ahb_*``
     - ``fabric_clk``
     - 1,100 / 0 ps
     - all
   * - ``scan_in``, ``scan_out``
     - ``core_clk`` (chains 6 and 7 of the top: ``fabric_clk``)
     - 330 / 0 ps
     - ``func``, ``mbist``
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``scan_mode``
     - both
     - 5,000 / 0 ps
     - ``shift``
   * - ``core_rst_n``, ``fabric_rst_n``
     - own domain
     - maximum delay 943 ps, no hold
     - ``func``, ``mbist``
   * - ``core_rst_n``, ``fabric_rst_n``
     - own domain
     - maximum delay 5,000 ps, no hold
     - ``shift``

The AHB-Lite slave has zero wait states and always answers OKAY (Interface
and behaviour, AHB-Lite registers).

Test
----

The block has full scan in 88 chains, ``scan_in[87:0]`` to ``scan_out[87:0]``,
split between the top, the front end and the four tiles as the interface
gives (Interface and behaviour, Partition ports). Every chain lies inside one
level and holds at most 300 flops.

* Shift: ``scan_en = 1`` and ``scan_mode = 1``, with ``core_clk`` and
  ``fabric_clk`` both at 100 MHz. The top's chains 6 and 7 are clocked by
  ``fabric_clk``, and all other chains by ``core_clk``.
* The generated table gives each level's chains. The longest holds 284 flops
  (one of the top's), so 284 shift cycles load every chain.
* ``scan_mode`` also bypasses the reset synchronizers, so the tester controls
  the resets directly.

The scan shift check passed through every chain of the final netlists of runs
top-w, fe-g and tile-g (88 chains, 16,159 flops, every bit out after exactly
its chain length, ``runs/release_1_2.txt``). Capture with ``scan_mode = 1`` and ``scan_en = 0`` is not
one of the specification's modes and was not timed, and no test patterns or
fault coverage were produced for this block.

Memory BIST
-----------

MBIST runs March C- over all 35 macros at the core clock, started and read over
AHB-Lite (Interface and behaviour, AHB-Lite registers and Requests at a frame
boundary):

1. Wait for ``STATUS.CORE_READY`` (bit 0).
2. Write 0x2 (``MBIST_START``) to ``CONTROL`` (0x004). ``STATUS.MBIST_PENDING``
   (bit 2) is set, and ``MBIST_DONE`` and ``MBIST_ABORTED`` are cleared. A
   start written while ``MBIST_PENDING`` or ``MBIST_BUSY`` is set is ignored.
3. The core takes the start at the next frame boundary, so the disparity stream
   must finish its frame or stay idle. While the start waits, ``disp_tready``
   falls after the next ``disp_tlast`` (at once between frames), and it stays
   low until the run and the seed refill are done. ``MBIST_BUSY`` (bit 3) is
   set during the run.
4. Poll ``STATUS`` until ``MBIST_DONE`` (bit 4) or ``MBIST_ABORTED`` (bit 5) is
   set. A core reset during the run sets ``MBIST_ABORTED``, and the run must be
   started again. A fabric reset during the run clears the MBIST bits, so
   software that resets the fabric side must start the run again too.
5. Read ``MBIST_FAIL0`` (0x00C) and ``MBIST_FAIL1`` (0x010). Each set bit is
   one failing macro, named in the Per-macro MBIST map. ``MBIST_FAIL_ANY``
   (bit 6) is their OR, and ``MBIST_CYCLES`` (0x014) gives the run's length.

The fail registers and ``MBIST_CYCLES`` read zero until ``MBIST_DONE`` is set,
so a result must be taken only from a ``STATUS`` read that shows
``MBIST_DONE``. After the run every macro holds zero, so the grid starts empty,
and the core is ready again once the seed table is refilled. On the final
netlists of runs top-w, fe-g and tile-g, the gate-level run finished
2,621 core cycles after the start write (``MBIST_CYCLES`` 2,602), against the
specification's 12,000, with all 35 macros passing (the same record).

Estimates and what the checks leave out
---------------------------------------

* The four SRAM macros have typical-only timing views. They are read at both
  corners with 10% derate each way, so every slack of a path through a macro
  is an estimate.
* Macro power is assumed: 1.5 mW for each 256x64 macro and 0.5 mW for each
  other macro (specification, Power and IR drop). The power of run top-w's
  sign-off (207.1 mW, with 19.35 mW for the front end and 44.43 mW for each
  tile from their own runs) and every IR drop above are estimates. The
  activity comes from a simulation without cell delays, so glitch power is
  left out.
* The four SRAM macros are the kit's abstract memories, with no layout of
  their own in the GDS. DRC and LVS take them as their LEF pins.
* Sign-off DRC ran on a sample of windows that a seed selects: 250 of 1,247
  at the top (top-w), 36 of 130 in the front end (fe-g) and 36 of 169 in the
  tile (tile-g). A second draw on each (``--seed 2``) brought the windows
  through the deck to 346, 63 and 58, with no marker in a judged rule
  (``runs/drc_coverage.rst``). The kit has no LVS deck, so LVS traced the GDS's metal and
  vias to the cells' pins without extracting devices, and at the top it stops
  at the partitions' pins, which each partition's own sign-off traces
  further.

What stays open
---------------

No item stands open in the sign-off's pending list. The views described
here are release 1.2's. What the chip must still allow for:

* Scan capture is untimed and no test patterns exist (`Test`_).
* The IR-drop split leaves the chip no share of the 3% (`Supply`_).
* Flat timing binds inside the tiles: setup +8.6 ps at SS and hold +5.8 ps
  at FF (``runs/release_1_2.txt``). The slack at the top's own ports was not
  extracted from release 1.2's flat timing. A chip that times the block flat
  sees the port budgets within 10 ps of the Liberty view's reference
  (`Clocks`_).

Generated tables
----------------

.. include:: integration_pins.rst
