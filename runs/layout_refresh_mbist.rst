Layout of the REFRESH forwarding and MBIST flag fixes
=====================================================

Commit 3175d0a mends two more RTL defects: an operation right behind its
cell's REFRESH took the REFRESH's result (tile), and a fabric reset released
as an MBIST run ends could leave MBIST_BUSY set (top). The same commit holds
each partition's core at the size frozen with the outline. ``make -k -j3
signoff`` ran on it from a fresh clone beside the shared reference folder,
with an empty build folder (18:20 to 20:40 on 2026-12-27, exit code 2). The
clone was pulled forward three times while it ran, before any stage that the
new commits change: to e330338 and a9ffe7d (testbench and documents), and to
fc145f7 (the top's clock stage and ECO) before the top's floorplan. The
tile, the front end and the top were each laid out once (runs tile-g, fe-g
and top-w).

Partition cores
---------------

Run top-v's outline missed the goal (123,252 um2 against 120,420 um2)
because ``flow/lib/core_size.tcl`` sized each partition from its synthesized
cells, and the tile's cells had grown with the revised arithmetic. The
partitions now take ``FROZEN_CORE`` from the specification's Outline::

    [INFO FLW-0013] Frozen core 124.848 x 125.010 um: 54.4% utilization, 53.0% sized afresh.
    [INFO FLW-0013] Frozen core 94.500 x 122.850 um: 53.2% utilization, 53.0% sized afresh.
    [INFO FLW-0030] Top cells 2016.6 um2. Die 426.384 x 282.420 um, notch at (255.852, 155.520), ...

The die is 120,419.4 um2 again, and sign-off's goals pass. The tile's routed
utilization is 54.4% and the front end's 54.0%.

Port registers at the top
-------------------------

Run top-v failed the port clock skew by 16 ps (prof_tlast 63.2 ps after
sign-off's mean of 532.8 ps at SS). Two faults lay behind it:

* The tree builder put the profile port's registers on leaves behind a
  long-wire buffer. Read on run top-v's clock tree database with the flow's
  clock wire estimate (M5), they came 7 to 11% of the period after the mean.
* The ECO measured a mean of the port registers alone (571.4 ps on top-v),
  so it saw the profile registers within its 3% and moved none of them.

The clock stage (``flow/elevation_accumulator/clock.tcl``, Port register
alignment) now drives each leaf whose port registers stray more than 2% of
the period from the mean again, from a buffer higher in the tree or behind a
new buffer, and the ECO measures against sign-off's mean over all registers.
In run top-w the clock stage drove 13 leaves again (FLW-0189)::

    Leaf                          Port registers  Before (SS, FF)   After (SS, FF)
    clknet_leaf_106_core_clk_regs  9              +9.0%, +7.7%      -1.6%, -1.2%
    clknet_leaf_110_core_clk_regs  13             +6.8%, +5.3%      -0.1%, +0.1%
    clknet_leaf_105_core_clk_regs  10             +5.9%, +4.5%      -0.1%, +0.4%
    clknet_leaf_96_core_clk_regs   1              -3.1%, -2.6%      -0.2%, -1.0%
    (nine more between +6.6% and -2.1% before, within 1.6% after)

On the routed parasitics the long clock wires came faster than the M5
estimate, and the profile registers ended about 30 ps before the ECO's mean
of 502.8 ps (3.2%). No leaf near the mean lay within 40 um of them, so the
ECO moved three other port registers and left these (FLW-0054). Sign-off
puts its mean at 503.8 ps and prof_tlast, the farthest, 33.1 ps before it
at SS (25.1 ps at FF), within 47.15 ps::

    port_skew/func/SS/core_clk: 0.03311 ns (at most 0.04715), u_profile_stream.prof_tlast$_SDFFE_PN0P_/CLK at 0.4707, mean 0.5038; 0 of 80 port registers over

Hold from the partitions
------------------------

Run top-v met hold at FF at the top by 2.5 ps, and flat timing missed by
12.2 ps from tile 0's ``rsp_weight[5]`` to ``u_readout.capture_weight[5]``,
which that ECO had moved to a later leaf. The ECO no longer moves that
register, and the 719 registers at the end of a hold path from one of the
partitions' 466 outputs take 15 ps more hold uncertainty in its hold repair
(FLW-0187). The ECO inserted 42 hold buffers, and its router ended with no
marker in its third iteration.

Results
-------

==================== ============== ============== ==============
Figure               tile-g         fe-g           top-w
==================== ============== ============== ==============
Setup at SS          +8.6 ps        +7.4 ps        +12.7 ps
Hold at FF           +5.8 ps        +10.1 ps       +11.0 ps
Port clock skew      12.5 ps        11.4 ps        33.1 ps
IR drop              0.28%          0.61%          1.94%
Die (um2)            16,151.6       12,083.5       120,419.4
==================== ============== ============== ==============

All three levels end in SIGNOFF PASS, with ``--release`` too, and flat
timing passes in all six runs (setup +8.6 ps at SS, hold +5.8 ps at FF,
both inside the tile). The top's first sign-off in the make failed only on
the two rows of ``signoff/pending`` under which nothing failed any more
(port skew and die area); the rows were removed (commit 3bd1f97) and the
make was run again in the same folder, with every stage up to date. The
lines are in ``release_1_2.txt``.

A second DRC draw (``--seed 2``) passed on every level afterwards
(``drc_coverage.rst``). Not run to its end: the uninterrupted make of the
release commit from an empty folder.
