Runs
====

Every row is one stage of one run of the flow, with the figures that the
flow's own timer gives at that stage. Setup and hold are worst slacks in ps,
TNS is the total negative setup slack at the slow corner, and the area is the
cell and macro area of ``report_design_area``. Overflow is the global router's
total, and DRC is the detailed router's marker count. Figures before detailed
routing use estimated or global-route parasitics, so they are estimates.

Partitions
----------

The clock stage repairs setup and hold against the propagated tree, so its
slacks already include the hold buffers. The runs are named by the placement
that they start from.

=========== ========= ============ ========= ========= ========= ========= ======== ===== ==========
Run         Level     Stage        WNS slow  TNS slow  Hold slow Hold fast Overflow DRC   Area (um2)
=========== ========= ============ ========= ========= ========= ========= ======== ===== ==========
tile-a      grid_tile clock tree   22.8      0         35.0      14.9                     8,064
tile-a      grid_tile global route 20.6      0         36.8      15.0      0              8,152
fe-a        front_end clock tree   0.2       0         36.5      14.8                     6,069
fe-a        front_end global route 13.5      0         38.1      14.4      0              6,160
fe-b        front_end clock tree   12.9      0         38.2      14.8                     6,143
fe-b        front_end global route 16.4      0         37.5      14.8      0              6,151
tile-b      grid_tile clock tree   22.8      0         36.4      15.0                     8,143
tile-b      grid_tile global route 16.8      0         39.7      13.9      0              8,150
tile-b      grid_tile detailed (*)                                                  4
fe-b        front_end detailed (*)                                                  1,803
=========== ========= ============ ========= ========= ========= ========= ======== ===== ==========

Runs tile-a and fe-a were stopped after global routing because the partitions
were placed again from a changed netlist and floorplan. Their figures stay here
as a record of how the clock and routing stages behave on these partitions.
Runs tile-b and fe-b went on to detailed routing. Both were started twice, and
the clock and global-route figures came out the same each time.

(*) still running when this table was written: the marker count is the last
iteration's (the 21st for the tile, the 2nd for the front end). The tile's four
markers are abutted banks, see partition_routing.rst.

Records
-------

* clock_tree.rst: macro clock pins on the register tree, and the constraints
  read again after the tree.
* partition_routing.rst: global and detailed routing, the final databases and
  their sign-off.
