Routing the top
===============

The top was judged at global route in runs top-a to top-h, each placed from a
changed floorplan or flow, and run top-i was routed to GDS and signed off for
a first figure on every check. Runs top-j to top-m closed its misses one by
one, and run top-m signs off (SIGNOFF PASS). Run top-n adds hold margin on the
ECO's moved port registers and signs off too; it is the top's sign-off run
since.

Run top-a: no spine over tile 2
-------------------------------

The first global route, on the placement with the old outline, ended with
congestion everywhere east of the notch corner. Sorting the router's
congestion report by region gave 17,921 overflows, 8,240 of them over tile 2
and 3,887 in the spine, nearly all on gcells of zero horizontal capacity::

    violation type: Horizontal congestion
        srcs: net:_03627_
        comment: capacity:0 usage:1 overflow:1
        bbox = (327.1800, 144.2100) - (327.7500, 144.7800) on Layer -

The outline script set the notch line from the south strip and one row of
tiles, without the spine. The long leg's core therefore ended 0.27 um above
the tiles east of the notch corner, tile 2's pins faced the notch, and every
net between tile 2 and the hub ran across tile 2 or through the hub's corner.
The project's floorplan check had passed it, because it tested the strip in
front of each macro against the core's bounding box, which covers the notch.

Fix: ``outline.tcl`` now subtracts the spine from the long leg's share, which
gives a 15.12 um south strip and a 282.420 um die (``doc/specification.rst``,
Outline). The floorplan check now wants rows in front of every macro's pin
edge, and fails the old outline (tile 2: 255 of 255 points without rows) and
a tile with its rows deleted.

Run top-b: corrected outline
----------------------------

On the corrected outline the first global route pass came down to 918
overflows after 25 iterations, but the pass after the repair steps stayed
between 3,000 and 4,700 and did not converge:

=============== ======== ======== ======== ======== ========
Iteration       5        10       15       20       25
=============== ======== ======== ======== ======== ========
Overflow        9,633    4,415    4,664    3,090    3,288
=============== ======== ======== ======== ======== ========

The largest shares were the spine (horizontal) and vertical wiring over the
front end's west edge. The nets there were the disparity inputs: their port
buffers sat in the spine below the front end, since the west edge beside the
front end has no rows, and each wire ran back up the 1.08 um margin to the
front end's pins::

    net65: input66/Y(2,152) u_front_end/disp_tdata[13](1,186)

The run was stopped.

Run top-c: no port buffers
--------------------------

With ``DONT_BUFFER_PORTS = 1`` the port buffers went away, but the clock
step's hold repair put buffers on the same disparity nets in the same place::

    net3520: u_front_end/disp_tdata[28](1,197) hold3527/Y(4,152)

and the second pass went from 26,012 overflows at iteration 5 to 5,989 at 10
and 15,135 at 15. It was stopped too.

Run top-d: a bounded trial
--------------------------

To get a first figure for the top's layout checks, top-c's clock tree was
globally routed once more outside the committed flow, with five congestion
iterations, ``-allow_congestion`` and no repair after the route
(``GLOBAL_ROUTE_ARGS`` and ``SKIP_INCREMENTAL_REPAIR`` on ORFS's command
line). The router still stopped on GRT-0116, with this final report::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              650014         71067           10.93%             4 /  0 / 2367
    M3              810570         98834           12.19%             1 /  6 / 3144
    M4              615870         68753           11.16%             3 /  0 / 685
    M5              597957         58959            9.86%             1 /  3 / 5194
    M6              389732         43833           11.25%             9 /  0 / 2383
    M7              386763          9043            2.34%             0 /  1 / 233
    Total          3450906        350489           10.16%            18 / 10 / 14006

M7, the only layer over the partitions, carries 2.3% of its capacity, while
M5 (the partitions' vertical pin layer) and M2 and M3 (the top's own cells)
overflow. The crowding is therefore where the top's wires reach the
partitions' pins and around the top's cells in the channels, not in the
crossing over the partitions. Detailed routing was not started.

Run top-e: M7 over the partitions
---------------------------------

Run top-d's resource table gave M7 only 386,763 tracks, about a fifth of what
the die holds. Global routes of top-d's clock tree with one thing changed at a
time (no congestion iterations, same layer settings) found the cause:

============================================== =========== ===========
Partition masters in the global router         M6 (orig.)  M7 (orig.)
============================================== =========== ===========
views as written (obstructions M1 to M6)       573,201     571,997
partitions removed                             2,615,939   2,399,969
removed, their obstructions as top blockages   530,309     2,399,969
tile view without obstructions                 2,036,477   2,109,593
tile view without its M6 obstruction           1,166,713   2,109,593
tile view without its supply pins              573,201     571,997
============================================== =========== ===========

The global router takes a block whose obstructions end on M6 as closing M7
above it, while the same rectangles as blockages of the top close only M1 to
M6. Every wire from the south strip to the spine therefore ran over a tile on
gcells of zero vertical capacity, which was most of top-d's overflow. The
detailed router reads the shapes and is not affected.

Fixes, all in run top-e:

* ``route_open.tcl`` (the global-route stage's first hook) gives each partition a
  master without obstructions, with a renamed copy of each corner's view for
  the timer, and turns the partitions' obstructions into blockages of the top.
  ``route_close.tcl`` puts the views back before the database is written, so
  detailed routing and every later stage see the partitions' own views.
* The congestion then sat where the hub's wires turn east into the spine.
  Beside the hub 535 nets cross the spine, against about 490 tracks in
  10.8 um. The spine is 11.88 um high now, the most within the 12 um channel
  limit, and the south strip 14.04 um, so the die keeps its size.
* The snapshot SRAM moved from the hub's south end, where it closed M2 to M4 at
  that corner, to its north end.
* The top's placement density went from 0.55 to 0.40, so that its logic
  leaves the spine's M2 and M3 for the east-west wiring.
* The top's global route gives M2 0.5, M3 0.3 and M4 to M7 0.1 of their tracks
  away, in place of 0.25 on every layer, since above its own cells the top
  carries long wires only.

The first pass of top-e's global route came down to 94 overflows at the 5th
iteration and 65 at the 15th, against thousands before. Every one of the 65 is
on a disparity input between the die's west edge and the front end's pins,
where the clock step had again put three hold buffers on each input (the front
end's views were still those of run fe-d). The run was stopped there, since
the front end now keeps that hold itself (run fe-e, a 60 ps budget on the
disparity inputs).

Top-e's global route was then let run to its end on those views: the first
pass stopped after 30 iterations with 191 overflows, every one on a disparity
net in the west margin.

Runs top-f to top-h: the front end's new views and the south strip
------------------------------------------------------------------

With run fe-e's views the clock step put no buffer on the disparity nets, and
the first global-route pass of run top-f ended with no overflow. Setup at the
clock step was -68.7 ps, on the profile stream's 64 output registers::

    520.0 1056.9 ^ input external delay
    151.3 1208.2 ^ prof_tready (in)
     28.4 1236.6 v _10597_/Y (NOR2x1p5_ASAP7_75t_SL)
     ...
    -68.7   slack (VIOLATED)

The decode of ``prof_tready`` sat in the spine at y = 146 um, so the pin's net
ran up the channel between tiles 0 and 1 and back down to the registers beside
the pin. The south strip, an inclusive region, had not held its members at
all: the global placer ignores it, and the legalizer found no member in a
wrong region. Three changes followed:

* The floorplan adds to the strip the gates between the profile pins and the
  profile registers (216 gates).
* ``strip.tcl`` runs after global placement and moves every member that lies
  outside the strip into it at the same x (37 of 289 in run top-h).
* Run top-g also held the AHB-Lite registers to the strip. They hold the
  configuration, which fans out over the whole die: placement added 1,709
  repeaters on 706 nets, most of them in the channel between tiles 0 and 1,
  and global routing had 13,919 overflows at its 5th iteration. Run top-h
  leaves them free again.

Top-h's first global-route pass ended with no overflow, but the clock step's
-43.0 ps remained: the decode's net also reaches the hub, and the repair
steps had built its buffer tree along that way, so the 64 enables hung on a
buffer 95 um up in the channel (``place2163`` at y = 109 um). ``strip.tcl``
now removes the buffers on the strip gates' nets and gives each net's loads
outside the strip a buffer of their own beside the driver, before the resize
step builds the local fanout.

Run top-i: routed to GDS
------------------------

With the strip's buffers rebuilt, run top-i met setup at every stage (placement
+1.9 ps, clock step +7.7 ps, global route +10.8 ps with no overflow). The
detailed router fell from 4,312 markers to 60 in five iterations and then
stood at 55 for three more, so the top's detailed route now stops after ten
iterations (``DETAILED_ROUTE_END_ITERATION``). The final report needed a hook
of its own (``final_report.tcl``): ORFS's clean-up of obstructions stopped on
the notch's obstructions, which the database reserves (ODB-1111), and the
drop analysis needs a resistance on M8 and M9.

The 55 markers all lie at y = 142.3 to 142.5 um, the tiles' north edge, where
the tiles' M5 pins meet the end of the top's M5 supply straps::

    Metal Spacing M5 320.7840 142.3550 net:u_dispatch.upd_data\[8\] net:VSS
    Metal Spacing M4 99.3010 142.2900 inst:u_tile0 net:rsp_sum\[19\]

The whole sign-off run (``elevation_accumulator_signoff.txt``) and flat timing
(``flat_timing.txt``) give the top's first figures for every check:

* setup met in every mode, hold -4.0 ps at FF on ``scan_in[4]`` to
  ``u_dispatch.credit_count[2]/SI`` (-7.8 ps at SS in flat timing),
* 42 pins over the 320 ps slew limit at SS, worst 399 ps, and 2 clock pins of
  the AHB registers at 169 ps at TT against 60 ps,
* static IR drop 3.83% (VDD) and 3.61% (VSS) at tile 1, against 2%,
* one short of ``u_snapshot_memory.macro_read_data[1]`` to VSS on M6 and V6
  over tile 0's north-east corner,
* no ``[[allow]]`` entries yet for the AHB slave's constant outputs and unread
  inputs, and no ``[[crossing]]`` entries for the 199 core and fabric crossings.

Bench, coverage, mutants, gate-level simulation, equivalence, LVS apart from
the short, and the project's own checks on the final netlists pass
(``elevation_accumulator_final_checks.txt``, gate-level MBIST in 2,621 core
cycles).

Run top-j: the grid, port buffers, slew target and far clock sinks
------------------------------------------------------------------

Run top-j started again from the floorplan with these changes, each aimed at
one of top-i's misses:

* Power grid (``pdn.tcl``). The drop analysis draws each partition's current
  at its M6 pins on the partition's centre line, and with M7 straps every
  10.8 um that current ran up to 4.7 um along a tile's M6 pin strap (7.6 mV at
  tile 0). M7 straps now alternate every 2.7 um, and M8 and M9 are 2 um wide
  every 3.6 um (they carry no signals). The bumps stand on a checkerboard and
  feed every M9 strap of their net under them (``bumps.tcl``). The core
  grid's M5 straps keep 0.5 um from the partitions, so they end 1.06 um from
  the tiles' pin edges.
* Port buffers on every port that switches (``port_buffers.tcl``, after the
  south strip's clean-up), the disparity ports' buffers in the rows north of
  the front end.
* A slew target of 250 ps for the repair steps from placement on
  (``limits.tcl``), a leaf buffer of its own for a register more than 40 um
  from its leaf driver (``clock.tcl``), and a hold margin of 25 ps.
* An ECO stage on the routed database (``eco.tcl``): repair of slew, setup and
  hold on extracted parasitics, and the nets of the router's leftover markers
  routed again.

Global routing had no overflow, and detailed routing ended its ten passes with
5 markers, all shorts of three scan nets to tile 0's M6 obstruction at its
east edge. A whole sign-off run on top-j after its first ECO (not recorded)
then gave DRC and LVS clean, a static drop of 0.98% on VDD and 1.09% on VSS,
the crossing, structure and clock checks passing, and the port buffers in
place. Two things failed:

* The ECO resized the disparity ports' buffers and routed their nets again
  with the partitions closed to the global router, so they went round the
  front end: setup missed by up to 631 ps at SS (``disp_tdata[20]``), with
  slews up to 1.03 ns.
* The three scan nets kept their old guides, since their connections had not
  changed, and shorted again in all 64 passes.

Run top-k: disparity buffers beside their ports, and an ECO with open partitions
--------------------------------------------------------------------------------

Run top-k starts from the floorplan again. The front end moves 3.24 um east,
and the column of rows that this leaves on the west edge holds the disparity
ports' buffers at each port's height; the hub gives up that width, so the die
keeps its size. The ECO stage opens the partitions to the incremental global
route as the global-route stage does (``route_open.tcl`` and
``route_close.tcl``), and takes each marked net's driver off and back on, so
that the net gets new guides.

Placement closed at -1.7 ps, the clock step at +0.7 ps and global routing at
+1.4 ps with no overflow. Detailed routing ended its ten passes with 2 markers.
The ECO found 41 slew misses and 18 setup misses on the extracted wires
(worst -19.2 ps) and a hold miss of 16 ps, and mended them with 43 buffers and
resized cells; it routed 152 nets again and its router ended with one M2
short between ``net3912`` and ``net797`` at tile 3's south-west corner, the
same over its last passes. The flow's final report gives setup +10.5 ps at SS
and hold +15.4 ps at FF.

The whole sign-off run on top-k (``elevation_accumulator_signoff.txt``, recorded)
passes setup and hold in every mode and corner, IR drop, DRC, crossings,
structure, port buffers, bench, coverage, mutants, gate-level simulation and
equivalence. What fails:

* the M2 short (routing and LVS),
* 47 pins over the 320 ps slew limit at SS, the worst (472 ps) on ``net5963``,
  driven by ``wire5969``, an HB1xp67 delay cell in the channel between tiles 0
  and 1,
* port skew at SS of 47.28 ps on ``u_dispatch.row_base_old[9]`` against a
  limit of 47.15 ps.

A further stage that routes the short's neighbourhood again with new guides
was tried on top-k's ECO database: 84 nets with a pin within 3 um of the
marker lost their wires, and its router's first pass over the die took
14 minutes with 415 markers. Its make stage was stopped so that the sign-off
run could start, while its router ran on at low priority and reached no
markers after six passes (35 minutes). Its database was not taken further,
and the stage is not part of the flow yet.

Run top-l: ECO with estimated new nets, port registers and the marker stage
---------------------------------------------------------------------------

Run top-l takes top-k's routed database through a revised ECO and through the
marker stage (``eco_drc.tcl``) after it. The ECO:

* estimates parasitics from placement under the SPEF, so that the nets that
  it creates or changes have wires (top-k's ECO read the SPEF alone, and
  repair_design took HB1xp67 cells for 41 of its 43 long-wire buffers),
  after every edit made on the database directly, since an estimate made
  before the partitions' master swap stops repair_design (EST-0104);
* moves port registers further than 3% of the period from their clock's mean
  arrival to a nearer leaf whose registers arrive within 1.5% of it (five
  registers, among them ``u_dispatch.row_base_old[9]``, from 549.6 to
  512.0 ps against a mean of 516.9 ps in its own timer);
* repairs ``scan_mode`` with its case analysis lifted, since repair_design
  takes a constant net as needing nothing, and sign-off judged its slew
  (335 ps in top-k);
* repairs setup with a 30 ps margin, for the flat timing's later launch on the
  profile outputs.

It inserted 47 buffers on 42 nets, resized 10 cells, added 5 hold buffers
and routed 217 nets again. Its router ended with 5 M6 shorts on three top
nets 0.3 to 1.5 um inside tile 3's west edge and tile 0's east edge: a scan
enable net and two of the new repair nets take M7 over a tile's edge and land
on M6 inside it. The marker stage routed the marker nets again three ways:

1. with new guides over the open partitions and the nets near the markers:
   the same 5 shorts after 32 passes;
2. with the partitions' whole boxes blocked on M1 to M6 for the global route:
   the same 5 shorts;
3. with, in addition, each marker inside a partition blocked on its layer
   within 2 um for the detailed route: ``net826`` cleared, 4 markers left on
   ``net5956`` and ``net5999`` (one of them a short to VSS).

A fourth version, tried after the sign-off run and not kept in the flow, took
up only the three marker nets and gave them guides with the partitions closed
to the global router (M7 over them closed too), with the detailed-route
blockages of the third: its router ended with the same markers, shape for
shape. The guides are therefore not what leads the detailed router into the
tiles. The likely cause, not yet checked on the tracks themselves, is that
where the two nets turn from the hub or the channel east of tile 0 towards
the spine the detailed router finds no free M7 track outside the tile near
enough; a cure would change the nets' ends (the repair buffers' places) or
the M7 tracks along the tiles' edges, which needs the ECO to run again.

The whole sign-off run on top-l with the third version (recorded; its lines
were then in ``elevation_accumulator_signoff.txt``, which now holds run
top-n's) passed 27 checks: setup
(+23.1 ps at SS) and hold (+1.1 ps at FF) in every mode and corner, slew (worst
272 ps at SS against 320 ps), port skew (43.6 ps against 47.15 ps), IR drop,
crossings, bench, coverage, mutants, gate-level simulation and equivalence
among them. Routing and LVS stay open on the 4 markers and the one short;
DRC fails on the same M6 shapes (``M6 may not bend``). The flat timing
(then in ``flat_timing.txt``) met setup (+4.1 ps) and hold (+1.1 ps) in every mode,
and the project's checks on the final netlists all passed.

Run top-m: guides of their own for the marker nets
--------------------------------------------------

Reading the databases showed why the four versions drew the same shapes: the
guides that the marker stage's database held for ``net5956`` and ``net5999``
were the ECO's, gcell for gcell, after every version. In a fresh session the
incremental global route took up none of the marker nets (it writes no line
to the log), and a full global route in such a session reports
``Routed nets: 0`` as long as the nets keep their wires. The ECO's guides
explain the shapes:

* ``net5956`` (from ``wire5962`` in the hub to ``_12652_`` in the spine) had
  an M7 guide in the gcell column from 128.82 to 129.39 um, over tile 3. The
  partitions' views leave a strip of 1.08 um inside each side edge without
  obstructions, for their pins. The router reached the column from the hub on
  M6 through that strip, and its M6 jog at y = 175.50 um lay on tile 3's M6
  VSS pin and 0.47 um into the obstruction.
* ``net5999`` (the ``scan_mode`` repair net from ``wire6005`` in the channel
  between tiles 0 and 1) had an M5 guide in the column from 126.54 to
  127.11 um, over tile 0's east strip, and the end of an M6 jog reached 3 nm
  into the obstruction.

The hub's M7 between its straps at 122.3 and 124.5 um was free from y = 150
to 176 um. The ECO's own incremental route, with the partitions open, is what
puts guides into the strips; it is left as it is, since a change there runs
the ECO again.

The fifth version of the marker stage (``eco_drc.tcl``), run on top-l's ECO
database unchanged, gives the marker nets new guides from a session of its
own. That session removes the nets' wires, opens the partitions as the
global-route stage does, closes each partition's box, grown by 0.6 um, on M1
to M6, closes M7 in a band from 0.6 um outside to 2.28 um inside each side
edge, and runs a full global route, which routes the three nets (198 um). The
stage's own session replaces the nets' guides with these, removes their wires
and runs the detailed router. The new guides take ``net5956`` down the hub on
M5 at x = 126 um and east along the spine on M6 at y = 149.6 um, and
``net5999`` up the channel on M5 at x = 130.8 um. Whether that global route
counts the other nets' wires as used tracks was not checked; the guides may
therefore ignore congestion, which the detailed router then has to resolve.

The detailed router routes the whole die again from the guides: its first
pass took 15.5 minutes and left 65 markers, and its 5th pass left none
(30 minutes at 8 threads, ``5_5_eco_drc.log``). The flow's final report gives
setup +25.0 ps at SS and hold +1.1 ps at FF, and a static drop of 0.87% (VDD)
and 0.89% (VSS).

The whole sign-off run on top-m (``elevation_accumulator_signoff.txt`` up to
commit 27b8fac, recorded) ended in SIGNOFF PASS with 29 checks passed: routing (no short, open
or rule violation), LVS (no short or open among 13,669 nets) and DRC (258
rules, no marker) among them, setup +23.1 ps at SS and hold +1.1 ps at FF,
slew at most 272 ps at SS, port skew 43.6 ps against 47.15 ps and a static
drop of 0.98% (VDD) and 1.09% (VSS) against 2%. The flat timing
(``flat_timing.txt`` up to commit 27b8fac) met setup (+4.2 ps) and hold
(+1.1 ps) in every mode, and the project's checks on the final netlists all
passed. Run top-n below replaced these three records.

After the stage's header comment was shortened, ``make elevation_accumulator-final``
ran the marker stage and the final stage again on the same ECO database: the
router again ended with no marker, and the final netlist and SPEF came out
byte for byte the same (same MD5 sums), with the same final report.

Run top-n: hold margin for moved port registers
-----------------------------------------------

The ECO moves port registers to another clock leaf and then reads the
routed SPEF, whose leaf nets do not hold the moved clock pins (OpenSTA warns
``STA-1651 ... not connected to net clknet_leaf_23_core_clk_regs`` for each).
Its hold repair therefore sees those registers' capture clock early, and
``u_dispatch.upd_data[39]``, moved 38.1 um to ``clknet_leaf_4``, ended at
+1.1 ps at FF on the routed wires in top-m although the repair aimed at
10 ps.

A trial in the scratch clone of the uninterrupted release run (commit
080899f with only ``flow/elevation_accumulator/eco.tcl`` changed) gave the
moved registers' clock pins 15 ps more hold uncertainty (23 ps against the
SDC's 8 ps) for the hold repair alone, and removed it afterwards::

    set_clock_uncertainty -hold 23 $moved_pins
    repair_timing -hold -hold_margin 10
    unset_clock_uncertainty -hold $moved_pins

``signoff run --only timing,routing`` on that trial's final database passed
all nine checks (``trial_top_n.txt``) with hold +9.3 ps at FF. The change
went into the flow at commit d4ae105, and run top-n is ``make
elevation_accumulator-final`` in the working checkout on top-m's routed
database: ECO, marker stage and final stage again.

* ECO: the hold repair started from -41.5 ps instead of -26.5 ps and inserted
  8 hold buffers instead of 5 (129,135 cells in all, 3 more than top-m). The
  ECO's detailed route ended with 5 markers after its 32nd iteration, and
  the marker stage with none after its 5th (27.5 minutes at 8 threads).
* The final netlist has the same MD5 sum as the trial's; the flow's final
  report gives setup +25.1 ps at SS and hold +9.3 ps at FF.
* ``make -k -j2 signoff-elevation_accumulator final-checks``: SIGNOFF PASS,
  29 checks passed (``elevation_accumulator_signoff.txt``, recorded into
  ``signoff.csv``): setup +23.1 ps at SS and hold +9.3 ps at FF in every mode,
  slew at most 272 ps at SS, port skew 43.5 ps against 47.15 ps (core
  clock), a static drop of 0.98% (VDD) and 1.09% (VSS), routing, LVS (no
  short or open among 13,672 nets) and DRC (258 rules, no marker on the 250
  windows drawn). The project's checks pass on its final netlists
  (``elevation_accumulator_final_checks.txt``).
* ``make signoff-flat-timing`` (``flat_timing.txt``) meets setup and hold in
  all six runs: setup +4.1 ps at SS (the same path from the front end's point
  FIFO as before), hold +6.6 ps at FF, now inside tile 2 (a bank's write
  enable, the tile's own worst hold path) instead of on ``upd_data[39]``.

What stays open
---------------

* The ECO's incremental global route still lays guides over the partitions'
  edge strips; the marker stage mends what the router then leaves, but the
  stage runs the detailed router over the whole die again (27 to 30 minutes).
* The ECO's hold margin for the moved registers is a fixed 15 ps, taken from
  the one miss seen in top-m, not derived from each moved clock wire; a
  register moved farther than 38 um could need more. The clean fix, a
  parasitic estimate of the moved clock pins' new wires before the repair, is
  not built.

Run top-o: edge strips blocked in the floorplan
-----------------------------------------------

Run top-o took the top from synthesis with the dispatch change of the RTL
freeze table, the partitions' views written for the clock pin slew that the
top gives them (``runs/flat_path.rst``), the ECO's estimated leaf nets for
moved port registers, and the partitions' edge strips blocked in the
floorplan so that no stage after the ECO would be needed. It did not reach
a routed database without markers and was stopped in the ECO's detailed
route. Its changes other than the strips went on into run top-p, which was
still running when this was written; none of them is in the flow until a top
run on them signs off.

* The first floorplan blocked every strip (the tiles' side and bottom strips
  and the front end's top and bottom strips) on M1 to M6. The global route
  then needed 24 extra iterations against 5 in top-n, and its hold repair
  stood for over 15 minutes at its 80th iteration (-38.8 ps) before the stage
  was stopped. A global route of that clock tree database on its own
  (pin access and ``global_route``, platform layer adjustments) needed all 30
  extra iterations and ended with an M6 overflow; with the strips removed it
  needed 11 and ended clean, and with only the tiles' side strips on M5 and
  M6 also 11 and clean.
* The second floorplan blocked the tiles' side strips on M5 and M6 only. The
  global route needed 9 extra iterations with no overflow, setup +0.2 ps at
  SS and hold +24.2 ps at FF on its estimates (top-n: +1.4 ps and +24.2 ps).
* Its detailed route ended its ten passes with 50 markers (top-n: 2), 47 of
  them shorts between wires and the new strip blockages on M5 and M6, in the
  channels between tiles 0 and 1 (x = 127.9 to 140.1 um) and beside tile 3::

      violation type: Short
          srcs: obstruction:  obstruction:  net:net5821
          bbox = (139.3440, 81.2050) - (139.3680, 81.2890) on Layer M5

* The ECO moved 3 port registers and estimated their 4 leaf nets instead of
  reading them from the SPEF. Its detailed route fell from 1,231 markers to
  52 in six passes and then stood at 48 to 52, at about 5 minutes a pass,
  and was stopped at its 10th pass of 32.

The router cannot keep out of a blocked strip where the global route's guide
runs through the gcell that holds it, and the tile's side strips lie in the
same gcells as the channels' outer tracks. What the attempt left is the
marker stage: it stays in the flow, as in top-n, and the strips are not
blocked (``signoff/pending``, ``edge_strips``).

Two faults of the flow showed up on the way, and run top-p takes their
mends:

* Hold repair after the clock tree stopped at -43 ps on the scan path into
  ``u_ahb_registers.weight_gain[3]``. The far clock sink step had given a
  fabric register, which the builder had left on a branch net 101 um from its
  driver, a buffer from the net before that driver, so it was clocked 100 ps
  ahead of its scan neighbour. The step now hangs such a buffer from the
  register's own net or from the net before the driver, whichever brings the
  register nearer its clock's mean arrival; with that, hold after the clock
  step ended at +2.2 ps and the sink was placed on its own net.
* The global route stage's slew repair put a long-wire buffer (``wire6098``)
  over the middle of a tile, beyond the legalizer's default reach, and the
  stage stopped with DPL-0036. Its legalizations now take the flow's own
  reach (``route_open.tcl``).

Run top-p: the dispatch change, views for the pins' slew and estimated moved wires
----------------------------------------------------------------------------------

Run top-p took the top from synthesis with the flow of run top-n and these
changes: the dispatch's idle term without ``pt_valid`` (RTL freeze table of
the specification), the partitions' views written for a clock pin slew of
110, 105 and 100 ps at SS, TT and FF (``flat_path.rst``), the ECO's estimated
leaf nets for the port registers that it moves in place of the fixed 15 ps of
hold uncertainty, and the two mends found in run top-o (far clock sinks, and
the legalizer's reach in the global route stage). The floorplan is top-n's;
the marker stage stays.

=============================== ============ ============
Stage (flow's own timer)        top-n        top-p
=============================== ============ ============
Placement, setup at SS          n/a          +10.8 ps
Clock tree, setup / hold FF     +0.7 / 23.9  +6.5 / 21.9
Global route, setup / hold FF   +1.4 / 24.2  +11.7 / 21.1
Global route overflow           0            0
Detailed route markers          2            3
ECO route markers               5            3
Marker stage markers            0            0
Final report, setup / hold FF   +25.1 / 9.3  +31.6 / 5.0
=============================== ============ ============

Its top-level sign-off (``signoff run signoff/elevation_accumulator.toml -j 6
--record``, after both partitions were signed off again on the changed RTL,
SIGNOFF PASS with 27 checks each) passes, with the outline goal in place::

    PASS  slack        54 of 54 items passed, 174 s
    PASS  clocks       24 of 24 items passed, 360 s
    PASS  drc          3 of 3 items passed, 2155 s
    PASS  levels       2 of 2 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    figures: ... setup_slack_ns=0.032039 hold_slack_ns=0.00598 ...
    SIGNOFF PASS elevation_accumulator: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The ECO moved three port registers (``u_dispatch.difference[14]``,
``u_dispatch.row_base_old[13]`` and ``u_readout.capture_weight[3]``) and
estimated their four leaf nets instead of reading them from the SPEF
(FLW-0058). Its worst hold path in the final report is a moved register's
scan input (``scan_in[3]`` to ``row_base_old[13]``, +5.0 ps at FF).

Flat timing on top-p's final netlists (``make signoff-flat-timing``), which
sign-off does not run, fails
hold by 5.8 ps at SS and 10.0 ps at FF on that same path, and meets setup by
2.2 ps at SS on ``prof_tdata[63]``; the path from the point FIFO is no longer
among the worst. In flat timing the port's input delay counts from the mean
clock arrival of every register of the design (287.4 ps at FF), in the top's
own timing from the top's registers (302.4 ps), so the scan input meets
15 ps less hold there::

    287.36  287.36   clock network delay (propagated)
      0.00  287.36 v input external delay
      2.22  289.58 v scan_in[3] (in)
    ...
    373.76  373.76   clock network delay (propagated)
     -9.98   slack (VIOLATED)

The ECO's estimates of the moved registers' clock pins came within 3 to 7 ps
of the extracted final parasitics (both read in OpenSTA with the functional
constraints):

=================================== ============== ============== ============== ===============
Moved clock pin                     ECO, SS late   Final, SS late ECO, FF early  Final, FF early
=================================== ============== ============== ============== ===============
``u_dispatch.difference[14]``       553.9          557.6          321.9          325.0
``u_dispatch.row_base_old[13]``     553.9          557.3          321.9          324.8
``u_readout.capture_weight[3]``     530.9          538.2          303.1          308.9
=================================== ============== ============== ============== ===============

So the estimate itself leaves up to 7 ps, and the moved wires are not what
fails. What the fixed 15 ps of run top-n also covered is the 15 ps by which
flat timing counts a top port's budget from an earlier reference than the
top's own timing; with the ECO's 10 ps of hold margin alone, a port input into
a moved register keeps 5 ps at the top and misses by 10 ps flat. The ECO's
hold margin for paths from the top's ports has to cover that difference, or
the two timings have to count the budgets from the same registers. Neither
has been run, so run top-p does not land: the RTL change, the
views' clock slew and the ECO's estimates stay out of the flow, and top-n
remains the signed-off top.

Run top-q: the ECO's hold margin from the flat reference
--------------------------------------------------------

Run top-q took run top-p's routed database (the same bytes as a clean build
of the same flow, below) and ran the ECO, the marker stage and the final
stage again with a hold margin derived in place of the fixed figure.

Cause. The constraints count each port budget from the register nearest the
mean clock arrival of the level's registers (``at_mean_arrival``). At the top
that mean takes the top's 1,649 core-clock registers; in flat timing it takes
the partitions' 13,540 registers too. Run top-p's tree put the top's
registers later than the partitions' (TritonCTS balances a partition's pin
against the average of its view's latest rise and fall insertion, not against
its registers' mean), so the flat reference comes earlier: a port input has
less hold and a port output less setup in flat timing than at the top.

Derivation. Each partition's views now also write, per corner, its
register count and their mean insertion behind the clock pin for the pin's
slew (``flow/lib/views.tcl``, ``views/LEVEL_CORNER.clock``). The ECO places
the flat mean from those records and the partition pins' arrivals, and
compares it with the top's reference register (FLW-0168 and FLW-0169)::

    ECO: core_clk at slow: top mean 496.1 ps over 1649 registers, reference
      u_core_control.cfg_min_disparity[13]$_SDFFE_PN0P_/CLK at 496.8 ps;
      flat mean 449.3 ps over 15189 registers; difference 47.5 ps.
    ECO: core_clk at fast: top mean 324.4 ps over 1649 registers, reference
      ...; flat mean 308.3 ps over 15189 registers; difference 14.9 ps.

The 14.9 ps at FF agrees with the 15.0 ps that flat timing of run top-p
showed between the two references (287.4 against 302.4 ps on the early
edge). The 79 registers that end a hold path from an input port get that
difference as more hold uncertainty in the ECO's hold repair (22.9 ps
against the limits' 8 ps), and those still short of the larger corner's
difference at that corner are repaired again with it (FLW-0172 and
FLW-0173; none on top-q's database, and a trial with the slow corner's figure
forced to 60 ps repaired one register again). The uncertainty is lifted after
the repair. The fixed 15 ps on the moved port registers is gone; their leaf
nets are estimated as in run top-p.

Result. The hold repair padded the scan paths into the moved registers and
the paths from ``prof_tready`` into the profile registers, but one hold buffer
of 104 ps at SS (``hold6352``, HB4xp67) on ``prof_tready`` to
``prof_tdata[3]``, which the ECO's estimates passed, left the final report
13.9 ps short of setup at SS on that path (hold +13.0 ps at FF). The top's
sign-off and flat timing of top-q were stopped. The ECO's hold repair now
keeps the setup repair's 30 ps setup margin (commit e7747a9), and the top of
the release build (run top-r, ``release.rst``) is that ECO on the same
routed database.

Run top-r: the release 1.0 top
------------------------------

Run top-r is the top of the release 1.0 build (``release.rst``): from
synthesis to detailed routing the same databases as run top-p (same MD5
sums), then the ECO of commit e7747a9, the marker stage and the final stage.

================================ ============ ============ ============
Stage (flow's own timer)         top-n        top-p        top-r
================================ ============ ============ ============
Global route, setup / hold FF    +1.4 / 24.2  +11.7 / 21.1 +11.7 / 21.1
Detailed route markers           2            3            3
ECO: moved port registers        3            3            3
ECO: hold margin, port inputs    15 ps fixed  none         14.9 ps (FF)
ECO route markers                5            3            3
Marker stage markers             0            0            0
Final report, setup SS / hold FF +25.1 / 9.3  +31.6 / 5.0  +29.9 / 13.0
Sign-off, setup SS / hold FF     +23.1 / 9.3  +32.0 / 6.0  +30.5 / 13.0
Flat timing, setup SS / hold FF  +4.1 / 6.6   +2.2 / -10.0 +2.4 / 5.5
================================ ============ ============ ============

Its ECO derived the same differences as run top-q (14.9 ps at FF, 47.5 ps at
SS), gave 79 registers 22.9 ps of hold uncertainty, and its hold repair,
held to 30 ps of setup margin, ended with 4.1 ps of hold slack at FF on
``prof_tdata[37]`` (counted with the added uncertainty), short of its 10 ps
hold margin (RSZ-0064); no register needed the slow corner's
difference. Its top-level sign-off passed with 29 checks (setup +30.5 ps at
SS, hold +13.0 ps at FF, port clock skew 24.3 ps at SS against 43.5 ps in
top-n), and flat timing passed in all six runs: hold +5.5 ps at FF on
``prof_tready`` to ``prof_tdata[37]``, where the flat reference leaves the
least, and setup +2.4 ps at SS on ``prof_tdata[63]`` to its port, where flat
timing's earlier reference takes 47.5 ps of the top's 30.5 ps plus the
margins of the other paths (``flat_timing.txt``).

Run top-s: partition clock pins aligned with the top's registers
-----------------------------------------------------------------

Run top-s starts from the same placed database as runs top-p to top-r and
changes the clock step only: the cause that runs top-q and top-r worked
around in the ECO is removed in the tree.

Cause. TritonCTS balances each partition's clock pin against the latest
insertion of its view, while the partition's registers sit on average
earlier than that. On run top-r's routed database the partitions' registers
came on average 30 to 67 ps before the top's at SS and 2 to 32 ps at FF
(the ECO's FLW-0168), so flat timing counted every port budget from a mean
47.5 ps (SS) and 14.9 ps (FF) earlier than the top's own reference.

Change. After the tree is built, the top's clock step
(``flow/elevation_accumulator/clock.tcl``, PARTITION CLOCK ALIGNMENT) places
the mean clock arrival of each partition's registers from its pin's arrival
and the mean insertion that its views record (``views/LEVEL_CORNER.clock``),
and puts BUFx4 clock buffers ahead of the pin, one a round, until that mean
lies within half a buffer's delay of the top registers' mean at SS; the last
buffer ahead of each pin then takes the size (BUFx2 to BUFx12) that brings
it nearest. The clock step's hash now includes the partitions' clock
records. On top-s's clock-tree database, nine buffers brought the five
partitions from 10 to 55 ps before the top's mean at SS (-19 to +18 ps at
FF) to within 3.5 ps at SS and 7.7 ps at FF (FLW-0178 to FLW-0180, on the
flow's placement estimates with the tree's wires on M5).

After routing, the ECO's own placement of the flat mean (FLW-0169) reads::

    ECO: core_clk at slow: top mean 493.3 ps over 1649 registers, reference
      u_core_control.cfg_min_disparity[13]$_SDFFE_PN0P_/CLK at 494.5 ps;
      flat mean 503.4 ps over 15189 registers; difference -8.9 ps.
    ECO: core_clk at fast: top mean 322.1 ps over 1649 registers, reference
      ...; flat mean 331.5 ps over 15189 registers; difference -9.8 ps.

so the flat reference now lies 9 to 10 ps after the top's instead of 15 to
48 ps before it: the routed partition pins came about 10 ps later than the
clock step's estimate. With a negative difference the ECO adds no hold
uncertainty (FLW-0170: 0.0 ps), and its hold repair inserted 6 buffers.

================================ ============ ============
Stage (flow's own timer)         top-r        top-s
================================ ============ ============
Clock tree, setup / hold FF      +6.5 / 21.9  +6.5 / 21.9
Global route, setup / hold FF    +11.7 / 21.1 +11.7 / 25.0
Global route overflow            0            0
Detailed route markers           3            2
ECO: hold margin, port inputs    14.9 ps (FF) none (-8.9 / -9.8 ps)
ECO route markers                3            2
Marker stage markers             0            0
Final report, setup SS / hold FF +29.9 / 13.0 +33.8 / 8.7
Sign-off, setup SS / hold FF     +30.5 / 13.0 +35.1 / 8.7
Flat timing, setup SS / hold FF  +2.4 / 5.5   +13.6 / 6.6
Flat, top's ports: setup / hold  +2.4 / 5.5   +34.7 / 14.0
Hold buffers in the top          2,560        2,264
Top cell area (um2)              1,880.2      1,857.8
================================ ============ ============

Sign-off. ``signoff run`` on top-s (``--out build/signoff_top_s``, without
``--record``) ended in SIGNOFF PASS with 30 checks, lock and record among them
(``signoff_top_s.txt``): setup +35.1 ps at SS, hold +8.7 ps at FF, port clock
skew 31.2 ps at SS on ``core_clk`` (at most 47.15 ps; 24.3 ps in top-r; the
latest port register is ``u_dispatch.difference[14]``, which the ECO moves to
a later leaf, as in top-r) and 47.1 ps on ``fabric_clk`` (at most 125 ps).
Its figures went into ``signoff.csv`` with ``--only
slack,size,routing,power,structure,placement,grid --record``.

Flat timing passes in all six runs (``flat_timing_top_s.txt``), and no
longer at the ports: its worst setup, +13.6 ps at SS, is inside the front end
(``u_triangulation`` to ``u_pose.partial``; run fe-e alone meets it by
12.8 ps), and its worst hold, +6.6 ps at FF, inside the tiles (run tile-d
alone: 6.6 ps). At the top's ports flat timing now leaves +35.9 ps of setup
on ``prof_tdata[63]`` (was +2.4 ps), +34.7 ps on ``prof_tready`` into
``prof_tlast``, and at least 14.0 ps of hold (scan input into
``u_dispatch.row_base_old[13]``). The partition port groups of
``doc/budgets.rst`` were measured again on top-s (``make budget-slack
TOP_RUN=top-s``, to a file outside the repository): every group passes, the
least being the front end's scan outputs in the functional mode (+48.5 ps at
SS) and the tile's read responses (+20.5 ps hold at FF).

Clock insertion (``clock_insertion_top_s.txt``): the mean arrival of the
top's core-clock registers is 526.9 ps at SS (530.8 ps in top-r), and the
partitions' means now lie between 513.6 and 535.7 ps (455.2 to 498.0 ps in
top-r); at FF 344.1 ps against 344.8 to 352.1 ps. The partitions' clock pins
see 75 to 132 ps of slew at SS (129 to 192 ps in top-r), nearer the 110 ps
their views were written for.

Run top-s is the working checkout's, built stage by stage with make from the
placed database (clock tree to final, flat timing, sign-off, then the
project's checks on the final netlists); the release build of commit e7747a9
(release 1.0, top-r) does not contain it. Its clock step ran the code of
commit 024b158; two comments in that step were reworded before the commit.

Run top-t: ECO nets on guides clear of the edge strips
------------------------------------------------------

Run top-t changes the top's ECO and nothing before it, so that its own
detailed route leaves no marker and the marker stage after it has nothing to
do. It is the second attempt at the open point of run top-o, which blocked
the tiles' edge strips in the floorplan.

Cause. The ECO routes again the nets that it changed, with the partitions
open (``route_open.tcl``), so that its incremental global route may cross
them on M7. With the partitions open, nothing keeps a guide out of the
1.08 um strip inside each side edge that the partitions' views leave free
for their pins. In release 1.1 (run top-s) the ECO's router ended its 32
passes with two shorts on one net, both on the same M6 jog into tile 3's
west strip::

    violation type: Short
        srcs: net:_00861_ net:VSS
        bbox = (128.8560, 158.2080) - (129.3230, 158.2400) on Layer M6

and the marker stage routed the whole die again (23 minutes at 8 threads)
on new guides from a global route with the partitions' boxes closed.

Change. The ECO now gives those closed-box guides to its own nets before
its detailed route (``edge_guides.tcl``, ``edge_guide_session.tcl``; the
marker stage's guide session moved there and both stages call it). After
the incremental global route and the partitions' return to their views, the
database goes to a session of its own that closes each partition's box,
grown by 0.6 um, on M1 to M6 and a band of M7 along its side edges, and
routes the ECO's nets that reach no partition pin. Their guides replace the
incremental route's. The nets that reach a partition pin keep theirs, since
they must enter the strip, and the global route holds them out of that
session (made special there only). The marker stage stays as a guard: with
no marker left it writes the ECO's database unchanged.

Trial. On run top-s's routed database (release 1.1's build, copied to a
scratch folder), the ECO's session gave 74 of its 86 nets new guides
(``FLW-0085``, ``Edge guides: 70 blockages, 74 nets, 12 unrouted nets held
out of this route``; the global route took 3 s), and its router ended with
no marker after the 5th pass.

Run. Run top-t is make at commit d936924 on a copy of the release 1.1 build
folder: only the top's ECO, marker and final stages ran, and the ECO
database came out byte for byte that of the trial. The first run of the
marker stage stopped on a top-level ``return`` in its script, which the old
stage never reached since it always had markers; commit d936924 mends that.

================================ =============== ===============
Stage                            top-s           top-t
================================ =============== ===============
ECO nets on new guides           none            74 of 86
ECO route markers, passes        2 after 32      0 after 5
ECO detailed route               28.4 minutes    28.1 minutes
Marker stage                     23 minutes      writes the ECO's database
Final netlist                    (same MD5 sum in both)
Final report, setup SS / hold FF +33.8 / 8.7     +33.8 / 9.4
Sign-off, setup SS / hold FF     +35.1 / 8.7     +35.1 / 9.4
Port skew, core_clk at SS        31.2 ps         31.0 ps
Static drop VDD / VSS            0.98% / 1.09%   0.98% / 1.09%
Flat timing, setup SS / hold FF  +13.6 / 6.6     +13.6 / 6.6
================================ =============== ===============

Sign-off. ``make -k -j3 signoff-elevation_accumulator final-checks
signoff-flat-timing`` ended in SIGNOFF PASS with 29 checks (``top_t.txt``):
no short, open or rule violation among 13,333 signal nets, LVS with no
short or open among 13,335 nets, DRC passing 258 rules on 250 of 1,247
windows, and slew at most 261 ps at SS. ``signoff run --release`` on the
same folder then passed 30 checks, the record check against the new figures
among them. Flat timing passes in all six runs with the same worst paths as top-s,
and the project's checks on the final netlists pass. ``make handoff``
changes only the top's GDS, SPEF and Liberty views against release 1.1
(its LEF and netlist are the same bytes). The sign-off run's ``--record``
wrote top-t's figures into ``runs/signoff.csv`` (hold 0.009396 ns for
0.008747 ns, setup 0.035052 ns for 0.03507 ns, and 2 um more wire).

What this run does not show. One ECO of one routed database ended clean;
another ECO could still leave a marker on a net that reaches a partition
pin, which keeps the incremental route's guides, and the marker stage would
then route the whole die again. Run top-t was built on release 1.1's build
folder, not from a clean clone of its commit.
