Layout of the revised cell arithmetic
=====================================

Commit bc43e0f carries the revised cell arithmetic and the control and reset
fixes on every level. ``make -k -j3 signoff`` ran on it from a fresh clone with
an empty build folder (11:08 to 13:57). The tile and the front end were laid
out once; the top reached its ECO. Two faults that the run found were mended in
later commits, and the partitions' sign-off ran again on the mended RTL in the
same build folder. The top was then routed again from its placement (run
top-v), since the flow's route stages take an existing placement as it is.

Tile, run tile-f
----------------

Global route +13.6 ps (tile-d: +11.3), final +23.6 ps at SS and +5.5 ps at FF
on the flow's timer. ``signoff run signoff/grid_tile.toml`` passed twice, on
commit bc43e0f and again on commit dd6cb76, whose tile RTL is the same::

    SIGNOFF PASS grid_tile: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Setup +21.3 ps at SS, hold +5.5 ps at FF, 16,909 cells, utilization 53.0%,
IR drop 0.23%, no DRC marker, mutants 27 of 30 and 17 of 20 (the second run,
with the bench's alternating points).

Front end, run fe-f
-------------------

Final +5.9 ps at SS and +10.0 ps at FF after its ECO. The first sign-off, on
commit bc43e0f, failed in one check::

    FAIL  gatesim      12 of 24 items passed, 1534 s
        fail synth/test=workload: fails from seed2: %Error: elevation_accumulator.sv:339:
        Assertion failed in elevation_accumulator_tb.dut.held_quiet_check

Every run failed at 1 ns from random start 2 on the synthesis netlist; the
final netlist passed every start. A rebuilt copy of that bench with a print at
each core edge showed the cause: at the first edge the top's registered reset
was low from its random start, which armed the top's checks, and at the
second it was high from the synchronizer's random output, while the front
end's netlist held ``cfg_held`` and ``pt_valid`` high from its own start. The
top's RTL checks now arm only after the reset has been low for four edges in a
row (commit 7f37d16); that logic drives nothing that synthesis keeps. The
sign-off on commit dd6cb76 passed::

    SIGNOFF PASS front_end: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Setup +8.9 ps at SS, hold +9.7 ps at FF, 41,383 cells, utilization 53.7%,
IR drop 0.62%, no DRC marker, mutants 29 of 30 and 17 of 20.

Top, run top-u
--------------

The clock tree and the global route left hold misses at FF on the profile
port, after the clock step's hold repair::

    cts:  setup WNS slow 2.3 ps, hold WNS slow -19.8 ps, hold WNS fast -49.9 ps
    grt:  setup WNS slow 1.1 ps, hold WNS slow -36.4 ps, hold WNS fast -57.0 ps

    u_profile_stream.prof_tdata[63]$_SDFFE_PN0P_/D  474.65  417.66  -56.99 (VIOLATED)
    u_profile_stream.prof_tlast$_SDFFE_PN0P_/D      474.98  418.22  -56.76 (VIOLATED)
    u_profile_stream.prof_tdata[58]$_SDFFE_PN0P_/D  466.40  449.08  -17.33 (VIOLATED)

The paths run from ``prof_tready`` (minimum input delay 0 from the reference
register) to the profile output registers. Their leaf driver
``clkbuf_leaf_102`` hangs behind a long-wire buffer (``wire3990``): at FF it
clocks them 110 ps after the reference, at SS 9 ps before it. Setup through
the same registers had +32 ps, and the repair, which buffers the D pin, could
not add the 57 ps that hold lacked without breaking it.

The ECO, with the routed parasitics, started at setup -19.2 ps and hold
-53.6 ps, repaired setup to +30.0 ps, and left hold short on one register
in its own view (16.2 ps of hold uncertainty on input paths)::

    [INFO FLW-0172] ECO: u_profile_stream.prof_tdata[58]$_SDFFE_PN0P_ at slow: hold slack 5.3 ps from an input port, short of 10.8 ps.
        final |       1 |       0 |            0 |    +0.0% | -26.255 | -35.845 | u_profile_stream.prof_tdata[58]$_SDFFE_PN0P_/D

Its detailed route then stopped 24 seconds in::

    [ERROR DRT-1231] Pin u_ahb_registers.reference_variance\[18\]$_SDFFE_PN0P_/D does not have access point

so the top got no final database and no sign-off. Two changes followed. The
ECO's move of port registers to a leaf nearer their clock's mean now takes
both corners' arrivals (commit af2f137; in run top-u's own ECO, which read the
changed script, it moved two registers, not the profile port's, whose
arrivals lie within 3% of the port registers' mean at FF after routing). The
ECO's detailed route now routes again the net of a pin without access, up to
four times (commit dd6cb76).

Top, run top-v
--------------

``make -k -j3 signoff-elevation_accumulator final-checks signoff-flat-timing``
in the same build folder, from the top's placement of run top-u, with the ECO
of commit 7905897. The clock tree and the global route repeat top-u's figures
exactly. The ECO's new step put buffers on the short input hold paths::

    [INFO FLW-0090] ECO: 11 buffers on input hold paths.

Its detailed route stopped again on the same pin, and the retry routed that
net again and started over::

    [ERROR DRT-1231] Pin u_ahb_registers.reference_variance\[18\]$_SDFFE_PN0P_/D does not have access point
    [WARNING FLW-0088] ECO: u_ahb_registers.reference_variance\[18\]$_SDFFE_PN0P_/D has no access point; its net _06888_ is routed again.

The second route began with 4,409 violations, against 1,391 in the first,
and ended its 32 iterations with 50 (38 metal spacing, 9 shorts, 3 end-of-line
keep-outs, most of them against the supply and the clock root's nets). The
marker stage routed those nets again on new guides and ended with none::

    [INFO DRT-0199]   Number of violations = 887.
    [INFO DRT-0199]   Number of violations = 29.
    [INFO DRT-0199]   Number of violations = 17.
    [INFO DRT-0199]   Number of violations = 0.

The flow's final report gives setup +2.6 ps at SS, on ``prof_tready``'s path
to ``u_profile_stream.prof_tdata[45]``, and hold +2.5 ps at FF, on the scan
input of ``u_readout.capture_weight[5]``, one of the two registers that the
ECO moved to another leaf; the profile port's registers no longer lead the
hold list. The sign-off then failed in two checks::

    FAIL  clocks       18 of 24 items passed, 182 s
        fail port_skew/func/SS/core_clk: 0.063202 ns (at most 0.04715), u_profile_stream.prof_tlast$_SDFFE_PN0P_/CLK at 0.5952, mean 0.532; 69 of 80 port registers over
    FAIL  goals        2 of 3 items passed, 0 s
        fail die_area_um2: 1.2325e+05 (at most 1.2042e+05)
    SIGNOFF FAIL elevation_accumulator (not signed off): 27 passed; failed: clocks, goals; not applicable: frozen, antenna, rebuilt, faults, record

Setup +6.3 ps at SS and hold +2.5 ps at FF pass, as do DRC, LVS, IR drop
(1.18%), the bench on the netlists and the mutants. The port skew is the
profile port's late leaf clock again: sign-off counts its own port registers'
mean (532 ps at SS), and the ECO, whose own register set and derates put that
mean at 571 ps, saw the profile registers within its 3% and moved none of
them. The die area follows the partitions: each partition's core is sized
from its synthesized cells at 53% (flow/lib/core_size.tcl), the tile's cells
grew with the revised arithmetic, its die went from 126 x 126 to 128.8 x
129.1 um, and the top's outline grew with it, to 123,252 um2 against the
120,420 um2 fixed at RTL freeze. Holding the partitions at their frozen sizes
would put the tile near 55% utilization, inside the floorplan check's 53 +/- 5.

The project's checks on the final netlists pass (MBIST structure at all 2,590
macro input pins, SLVT 11.5% of the whole design, reset X, the notch, scan
shift through every chain, MBIST at gate level in 2,621 core cycles). Flat
timing fails::

    func   slow         -0.3         -0.3       28.1          0.0           1           0  spef       FAIL
    func   fast        132.5          0.0      -12.2        -32.3           0           8  spef       FAIL

The hold miss runs from tile 0's ``u_accumulate.rsp_weight[5]`` to
``u_readout.capture_weight[5]``, the register that the ECO moved to a later
leaf for the port skew; the setup miss ends on ``prof_tvalid``. These three
stand in ``signoff/pending`` with their figures.
