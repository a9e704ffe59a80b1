Placement of every level
========================

Each level was synthesised, floorplanned, given its power grid, swapped to
scan flops, stitched and globally placed with ``make LEVEL-place`` at 943 ps,
with 5% derates, the specification's uncertainties and both corners loaded.
The top was placed with the partitions as hard macros from their placed
databases' LEF and Liberty views. Timing is the flow's own, with estimated
parasitics and ideal clocks (``build/LEVEL/place_timing.rpt``).

============================== ========== ========== =========== ========= ======= ===== ============
Level                          WNS slow   TNS slow   Hold fast   Cells     Flops   SLVT  Die (um)
============================== ========== ========== =========== ========= ======= ===== ============
``grid_tile``                  +49.7 ps   0          -11.3 ps    15,529    2,558   11.4% 126.2 x 126.4
``front_end``                  -28.2 ps   -28.2 ps   -10.0 ps    39,700    2,721   27.2% 96.7 x 125.0
``elevation_accumulator``      +18.7 ps   0          +12.9 ps    9,549     2,018   4.6%  425.0 x 304.6
============================== ========== ========== =========== ========= ======= ===== ============

Hold at placement is before any hold repair; the clock stage repairs it (see
the run table). The only failing setup endpoint in the partitions is a chain
output in the functional mode, which carries the 250 ps partition share:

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
