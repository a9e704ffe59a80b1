Flat worst path from the point FIFO
===================================

Flat timing on run top-n (``flat_timing.txt``) met setup at SS by 4.1 ps on
``u_front_end/u_fifo.pt_valid`` to ``u_core_control.cfg_cy[10]``, while the
top's own sign-off, which times the front end by its Liberty view, gave the
same path +27.4 ps. After the front end's output buffer the path spends about
615 ps in the top: a repeater, the dispatch's idle term (an inverter and
three AND4), the core control's boundary and take-config terms, two
repeaters to the 150 enables of the configuration registers, and their
enable mux. Its launch clock arrives at 482.7 ps and its capture clock at
420.7 ps.

Top against flat
----------------

The front end's clock pin sees a slew of 111 ps at SS in the top (129 ps at
its root buffer, ``clock_insertion.txt``): the top's tree drives it across
about 36 ps of wire. The views were written for an ideal clock edge, and
``write_timing_model`` indexes their arcs by output load only, so the slew
at the pin never reached them. Written again from fe-e's final database with
a 111 ps transition on ``clk`` (run by hand, outside the flow):

======================================== =========== ===========
Front-end view at SS                      ideal edge  111 ps
======================================== =========== ===========
``clk`` to ``pt_valid``, 1.44 fF (rise)   367.9 ps    390.0 ps
``max_clock_tree_path`` (rise)            176.1 ps    198.1 ps
======================================== =========== ===========

The 22 ps accounts for the difference between the top's sign-off and flat
timing (23.3 ps on this path). The tiles' trees are 13 to 20 ps longer in
place than in their own databases for the same reason
(``clock_insertion.txt``). The boundary's parasitics are not the cause: the
wire from the front end's pin to ``place2498`` adds 5.9 ps in the top's run
and about as much in flat timing.

Runs top-o and top-p write each view for the slew that the top gives its
partitions' clock pins, 110 ps at SS, 105 ps at TT and 100 ps at FF, with a
``set_input_transition`` on ``clk`` in ``flow/lib/views.tcl``.
The pins' slews in top-n spread from 82 to 130 ps at SS, wire-bound at both
corners, so a tile's view can still be a few ps off at a single pin.

Launch against capture
----------------------

The two registers are balanced by the tree: on the late edge at SS
``pt_valid`` is clocked at 482.7 ps and ``cfg_cy[10]`` at 482.3 ps. The 62 ps
between launch and capture come from the constraints' derates of 5% each way
on about 450 ps of clock path, since the capture clock is taken on its early
edge (420.7 ps at ``cfg_cy[10]``). The two share only the first 90 ps of it
(the partitions branch off at the root), so the timer credits back only
8.8 ps of reconvergence pessimism. The same holds for every path between a partition
and the top; ``clock_insertion.txt`` lists the worst port-register pairs. A
deeper shared trunk would need the partitions' trees to start later or the
top's to be built from the partitions' pins, which this flow does not do.

The RTL change
--------------

The frame boundary needs the front end held, and the front end raises
``cfg_held`` only when its FIFO is empty and no word is in flight, so the
dispatch's idle term does not need the ``pt_valid`` wire: the input buffer's
count register holds every word that arrived. Runs top-o and top-p take
the change below, in which idle reads that register alone and the assertion
``held_quiet_check`` in the top checks that no point word arrives while the
core control's held flag is up::

    -    assign idle = !pt_valid && !head_valid && !seq_busy && !reading && !out_valid && !upd_valid
    +    assign idle = !head_valid && !seq_busy && !reading && !out_valid && !upd_valid
                       && all_credits_home;

    +    held_quiet_check: assert property (@(posedge core_clk) disable iff (!core_reset_n || !checks_armed)
    +        !$past(cfg_held) || !pt_valid);

* Sign-off bench and coverage on the changed RTL: 16 of 16 bench items and
  3 of 3 coverage items pass (``signoff run ... --only design,bench,coverage``).
* Bad input: with the front end's held flag raised without its FIFO being
  empty (a copy of the sources outside the repository), the assertion fails
  in 3 of the bench's runs::

      fail run/test=edges: %Error: elevation_accumulator.sv:333: Assertion failed in elevation_accumulator_tb.dut.held_quiet_check: 'assert' failed.

* Mutants of the top on the changed RTL: 29 of 30 and 19 of 20 caught,
  survivors 12 and 106 as before (``mutants_top.txt``).

What stays open
---------------

No signed-off top has the change yet. Run top-o was stopped in routing, and
run top-p, which carries the change, the views' clock slew and the ECO's
estimated moved wires, meets setup in flat timing by 2.2 ps at SS on a
profile output (the point FIFO's path is no longer among the worst) but
misses hold by 10.0 ps at FF on a scan input into a port register that the
ECO moved (``top_routing.rst``). Until a run on it signs off and passes flat
timing, the RTL, the views and the flow stay as in run top-n, and the flat
setup margin is +4.1 ps.
