Sign-off and ECO of the front end
=================================

Run fe-d routed with no marker, and its first whole sign-off run passed 25
checks and failed two, by small margins::

    FAIL  electrical   16 of 19 items passed
        fail slew/func/FF: 6 pins over; worst _82321_/A1 0.3233 ns (at most 0.32), _82288_/B 0.3232 ns (at most 0.32)
    FAIL  clocks       12 of 15 items passed
        fail slew/func/TT: 75.696 ps (at most 60), u_grid.payload[4]$_SDFF_PN0_/CLK; 3 of 2860 pins over

Causes
------

* The clock slew is the point FIFO's. Its ``rclk`` and ``wclk`` pins take
  25 fF each, and the clock step hangs a macro's clock pins on the nearest
  register leaf, so ``clknet_leaf_105_clk`` carried 63 fF behind one BUFx24
  and its 26 registers saw 76 ps at TT.
* The data slew is on ``net7056``, which a BUFx10 (``place7057``) drives to
  99 loads. With extracted parasitics it reaches 323 ps at FF, against
  sign-off's 320 ps. The flow's estimates do not show it. Two trial runs of
  the ECO with ``repair_design`` in place of the sizing below, one on
  placement estimates and one on extracted parasitics with
  ``set_max_transition 300``, changed nothing, and why was not found.

ECO
---

``flow/front_end/eco.tcl`` is a stage between routing and the final stage
(``make front_end-eco``). It starts from the routed database each time, and
three versions were run.

Version 1, sizing:

* each macro gets a BUFx24 leaf of its own, fed from the net that feeds its old
  leaf buffer, so it stays at the registers' depth,
* every BUFx10 or BUFx12f driving 90 loads or more takes the next size (eight
  buffers), and the nets of every new, moved or resized cell (81 nets) are
  routed again incrementally.

From its log::

    u_fifo_ram.u_point_fifo: 2 clock pins on clknet_macro_0, fed from clknet_4_7_0_clk
    place7057 on net7056 (99 loads): BUFx10_ASAP7_75t_L to BUFx12f_ASAP7_75t_L
    [INFO FLW-0050] ECO: 81 nets to route again.

Sign-off then passed the clocks (the macro leaves fixed the clock slew), but
the data slew got worse::

    fail slew/func/FF: 41 pins over; worst _82321_/A1 0.3342 ns (at most 0.32)

The larger driver does not help the far pins of a long wire, whose own
resistance sets their slew.

Version 2 split every net of more than 64 loads with ``set_max_fanout 64`` and
``repair_design`` (69 nets, 132 buffers). It used BUFx2 for up to 64 loads,
and setup fell to -145 ps (``u_pose.partial``), so it was not signed off.

Version 3, the committed one, makes the same split with a 250 ps slew target
for the repair and runs ``repair_timing -setup`` after it (158 buffers in 76
nets, 36 cells resized, 1,120 nets routed again, router markers 5,154, 202,
98, 0). Its final report still misses setup by 16.1 ps (TNS -40.7 ps) at SS,
on the reciprocal's partial products, which a new 64-load fanout buffer feeds::

    64   52.9  171.7   89.7  427.1 v fanout8742/Y (BUFx4_ASAP7_75t_R)

============================== ========= ========= ========= =========
Final report (flow, extracted) fe-d      ECO 1     ECO 2     ECO 3
============================== ========= ========= ========= =========
Setup WNS at SS (ps)           1.7       1.5       -145.3    -16.1
Hold WNS at FF (ps)            9.3       7.6       8.1       8.0
Cell area (um2)                6,154                         6,175
============================== ========= ========= ========= =========

The sign-off run of version 3 is in ``front_end_signoff.txt``.

What stays open
---------------

The slew misses are a placement matter: a rotation or mantissa bit fans out to
about a hundred partial-product gates spread over the multiplier. Splitting
those nets before the clock tree, where timing repair still has room, is the
next attempt, and it needs a rebuild of the front end from placement.

The clock step (``flow/lib/clock.tcl``) still hangs macro clock pins on a
register leaf, so a rebuild of the front end depends on this ECO to meet the
clock slew. Giving each macro its own leaf in the clock step is the better
place for it, and was left for the next rebuild because it would also change
the signed-off tile.

Run fe-e: limits from placement, and ECO version 4
--------------------------------------------------

The front end was synthesized and placed again with these changes:

* ``set_max_fanout 32`` and ``set_max_transition 250`` from the placement's
  repair on (``flow/front_end/fanout.tcl``, read before the resize step, in the
  placement and clock steps' repair and before global routing). The repair
  split the multiplier nets while timing repair still had room: placement
  ended at -3.5 ps, the clock step at 0.0 ps and global route at +0.5 ps.
* The clock step gives each macro a BUFx24 leaf of its own
  (``flow/front_end/clock.tcl``), which version 1 of the ECO had done after
  routing.
* The disparity inputs keep 60 ps of hold inside the front end (a minimum
  input delay of -60 ps), so that the top needs no hold buffers on them
  (``top_routing.rst``).
* The point FIFO's read-enable mux is a module of its own (``bist_mux``), which
  synthesis keeps. The MBIST structure check had failed on it in run fe-d and
  again on a synthesis with ``keep`` on the mux's nets.

Detailed routing ended with no marker. Version 4 of the ECO reads the routed
wires' parasitics, extracted in a session of its own, and runs
``repair_design``, setup repair and hold repair. Its first try extracted in
the same session and lost the database's wires: the detailed router then
stopped on a broken net (``checkConnectivity break, net cfg_cx[1]``) and, with
a wider net list, reached 944,000 markers. From the SPEF it found setup met
(+11.8 ps) and two hold endpoints, inserted one hold buffer and routed two
nets again, with no marker left.

Sign-off of run fe-e
--------------------

``signoff run signoff/front_end.toml --record``::

    SIGNOFF FAIL front_end (not signed off): 25 passed; failed: slack, electrical
    fail pending/*: nothing fails under the pending row front_end:slack: remove the row
    fail pending/*: nothing fails under the pending row front_end:electrical: remove the row

Setup is +12.8 ps at SS, hold +9.1 ps at FF, the slew limit is met at every
corner, and the only failures were the two pending rows that nothing failed
under any more. With them removed the run was repeated
(``front_end_signoff.txt``).

============================== ========= =========
Sign-off                       fe-d ECO3 fe-e ECO4
============================== ========= =========
Setup at SS (ps)               -16.1     +12.8
Hold at FF (ps)                +8.0      +9.1
Pins over 320 ps               21        0
Static IR drop                 0.61%     0.61%
Cells placed                   44,921    45,680
============================== ========= =========

Sign-off of version 3
---------------------

``signoff run signoff/front_end.toml --record`` on the patched database::

    SIGNOFF FAIL front_end (not signed off): 25 passed; failed: slack; open: electrical
    fail setup/func/SS: -0.016126 ns, u_reciprocal.mantissa[4][6]$_SDFF_PN0_/QN to u_reciprocal.product_sum[15]$_SDFF_PN0_/D; 6 of 5812 endpoints miss
    fail slew/func/FF: 20 pins over; worst _80812_/B 0.335 ns (at most 0.32)

Hold (+8.0 ps), clocks, DRC, LVS, routing, IR drop (0.61%) and the rest pass.
The full list is in ``front_end_signoff.txt``.
