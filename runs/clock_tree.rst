Clock tree of the partitions
============================

Both partitions build their tree with the flow's stock builder and then repair
setup and hold in their own clock step (``flow/lib/clock.tcl``), since the
port budgets count from the registers' mean clock arrival, which exists only
once the tree is built. The functional constraints are read again there with
``::clock_tree_built`` set, so every input and output delay gets its
``-reference_pin``.

Two settings are made ahead of the builder (``flow/lib/clock_tree.tcl``):

* The clock wire estimate is taken from M5 (about 19 ohm/um) in place of the
  platform's 51 ohm/um, because the tree is routed on the upper layers.
* The macro clock pins are taken off the clock net. Left on it, the builder
  puts the macros on a tree of their own, clocked well ahead of the
  registers, and every macro input then needs hold buffers on top of its own
  50 ps hold. After the tree is built each pin joins the leaf net whose driver
  is nearest to it.

Macro pins on the tree
----------------------

The step prints where each pin went (run tile-b and fe-b)::

    Macro clock pin u_bank1.u_ram/clk on clknet_leaf_13_clk, 14.8 um from its driver
    Macro clock pin u_bank3.u_ram/clk on clknet_leaf_65_clk, 3.7 um from its driver
    Macro clock pin u_fifo_ram.u_point_fifo/wclk on clknet_leaf_107_clk, 6.9 um from its driver
    Macro clock pin u_seed_ram.u_seed_table/clk on clknet_leaf_155_clk, 2.7 um from its driver

Every bank lies within 15 um of a leaf driver, so a macro is clocked within a
few ps of the registers on the same leaf.

Figures
-------

================================ ============ ============
Clock step                       grid_tile    front_end
================================ ============ ============
Sinks (registers)                2,558        2,721
Clock buffers, levels            176, 5       185, 4
Insertion delay, slow            277 to 351   190 to 248
Setup skew with uncertainty      80.6         71.0
Hold endpoints before repair     655          721
Hold buffers inserted            1,078        1,195
WNS setup slow after repair      22.8         12.9
WNS hold after repair            15.0         14.8
================================ ============ ============

Times are in ps, with placement parasitics. Most of the hold endpoints are
scan inputs (``SI``) of neighbouring flops, which the flow times with the scan
enable free so that the shift mode is repaired too. The hold margin of the
flow is 15 ps, which is what the repair stops at.

What stays open
---------------

The builder uses only BUFx24, which gives up to 351 ps of insertion in the
tile. A tree of smaller buffers was not tried. The alternative of leaving the
macros on their own tree was not run, so the saving in hold buffers at the
macros is not measured here.
