Placement of every level
========================

Each level was synthesised, floorplanned, given its power grid, swapped to
scan flops, stitched and globally placed with ``make LEVEL-place`` at 943 ps,
with 5% derates, the specification's uncertainties and both corners loaded.
The top was placed with the partitions as hard macros from their placed
databases' LEF and Liberty views. Timing is the flow's own, with estimated
parasitics and ideal clocks (``build/LEVEL/place_timing.rpt``).

========================= ======== ======== ========= ========= ====== ====== ===== ============= ==========
Level                     WNS slow TNS slow Hold fast Overflow  Cells  Flops  SLVT  Area (um2)    Die (um)
========================= ======== ======== ========= ========= ====== ====== ===== ============= ==========
``grid_tile``             +49.7    0        -11.3     3.0%      15,529 2,558  11.4% 7,970 (52%)   126 x 126
``front_end``             +14.9    0        -10.0     1.0%      43,466 2,851  18.0% 5,961 (51%)   97 x 125
``elevation_accumulator`` +12.7    0        +13.1     44.5%     9,595  2,018  4.6%  77,880 (61%)  425 x 305
========================= ======== ======== ========= ========= ====== ====== ===== ============= ==========

Slacks are in ps. Overflow is the share of global-placement tiles that the
placer's routability estimate marks as overflowed; it is not a global route.
Area is ``report_design_area`` (the top's counts the partitions as macros).
The stage reached is a legal placement after setup repair. Cells count the
standard cells without taps; the front end's figures come from its placement
of 18:55, after setup repair at placement was added.

Hold at placement is before any hold repair; the clock stage repairs it (see
the run table). Before setup repair was added at placement, the front end's
only failing endpoint was a chain output in the functional mode, which carries
the 250 ps partition share (placement of 17:49):

::

    scan_out[9] (output)                  250.00  278.16  -28.16 (VIOLATED)
    pt_valid (output)                     250.00  228.16   21.84 (MET)
    u_triangulation.depth_sum[33]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)  889.44  851.37   38.07 (MET)
    u_pose.partial_sum[0][70]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)  889.70  845.73   43.97 (MET)

The front end's worst register paths are its triangulation and pose sums, with
about 40 ps to spare. The tile's worst endpoints are all ports:

::

    scan_out[13] (output)                 250.00  200.31   49.69 (MET)
    upd_credit (output)                   250.00  148.75  101.25 (MET)
    rsp_sum[4] (output)                   250.00  130.65  119.35 (MET)

The top's worst endpoints are the chain outputs and the AHB slave's address
registers, with over 350 ps to spare. Note that the top's chains pass through
the first stages of synchronizers (``u_core_reset_sync.stage1`` takes SI); no
chain may end on such a stage, and the scan check does not yet hold the flow
to that.

Pictures: ``grid_tile_place.png``, ``front_end_place.png`` and
``elevation_accumulator_place.png`` (the top shows the partitions' outlines
only). The figures come from the front end's synthesis of 18:47 and the top's
of 18:56 (both after the eight point credits), and the tile's of 18:21; the
tile is being placed again with a halo between the banks of a stack.

What decided the flow
---------------------

* **Partition views before the tree.** The first top placement read -2,989 ps
  at ``u_front_end/disp_tvalid``. The view written by ORFS's
  ``generate_abstract`` carried a clock tree path of 3,380 ps, the clock port's
  BUFx2 driving the unbuffered clock net of 2,700 sinks:

  ::

      918.0 ^ u_front_end/clk (front_end)
    -3380.5 -2462.5   macro clock tree delay

  The views are now written by ``flow/lib/abstract.tcl`` from the placed
  constraints without the clock port's driver, one session a corner. The
  same path then had over 300 ps to spare.

* **Long top wires at placement.** With the views fixed the top read -282 ps:
  the readout's capture registers in the hub take each tile's response through
  a reset gate left unbuffered at the far tile (an AND2x2 driving 44 fF, 677 ps),
  and ``prof_tready`` enables the 64 profile registers, which the placer had
  pulled into the hub, 170 um from their pins. Setup repair after legalization
  (``flow/lib/place_repair.tcl``, every level) and a region that holds the
  profile stream and the AHB-Lite slave to the south strip brought the top to
  -45.9 ps, and timing the chain ports in the functional modes (below) to
  +18.7 ps. Hold is left for the clock tree stage.

* **Chain ports of the top in the functional modes.** False paths on
  ``scan_in`` and ``scan_out`` left 90 endpoints unconstrained (the partitions'
  ``scan_in`` pins and the SI of the top's first chain flops), which
  ``check_setup`` reports. They are now timed like the disparity pins (330 ps).
  Sign-off's limits give ``scan_*`` a budget only in shift, so the top's
  configuration needs an entry for them in ``func`` and ``mbist``.

* **Pins on an L-shaped die.** ``place_pins`` stops with
  ``vector::_M_range_check: __n (which is 11310) >= this->size()`` on the
  polygon die, with or without pin constraints. The top places its own pins
  after the first global placement (``flow/lib/pins.tcl``): each at the
  projection of what its net reaches, two tracks apart, and ORFS's pin step is
  skipped for the top. An early version moved VDD and VSS onto M7 pins, which
  the floorplan check caught; supply ports are now left to the grid's M9 pins.

Checks
------

``make LEVEL-check`` passed on all three placed databases. On a settings file
that lets the tile's signals climb to M7 (tests/cases/grid_tile_signals_on_m7.vars)
it fails as it should:

::

    $ LEVEL=grid_tile ODB=build/grid_tile/placed.odb VARS=tests/cases/grid_tile_signals_on_m7.vars \
        openroad -no_splash -exit scripts/check_floorplan.tcl
    FAIL MAX_ROUTING_LAYER is M7, not M6
    FLOORPLAN FAIL (1)

``signoff run signoff/LEVEL.toml --early build/LEVEL/placed.odb`` gave SIGNOFF
PARTIAL with lock, placement, exceptions, constrained and sdc passing for
``grid_tile`` and ``front_end``. For the top it failed sdc (the chain ports'
functional budget above) and constrained (80 ``scan_in`` pins cut, because the
partitions' views under ``build/*/views`` were not built yet, so their pins
had no arcs). With the placed partitions' views and a ``scan_*`` entry of
[0, 0.33] ns for ``func`` and ``mbist``, the same run passed all five groups.

The floorplan check also fails a chain that ends on a synchronizer's first
stage. It found one on the top: the stitching moved only the last flop, and
chain 7 ended on ``u_ahb_registers.u_fetch_sync.stage1`` and
``u_ahb_registers.u_ready_sync.stage1`` in a row. The stitching now ends every
chain on the last flop that is no such stage, and the top passes. Not checked yet: the top's
routability beyond the placer's estimate (45% of its tiles overflow there,
since only M7 crosses the partitions).
