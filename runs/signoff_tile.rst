Sign-off of the tile
====================

The tile was signed off in two whole ``signoff run`` passes on routed
databases. The first (run tile-c) failed on slack and electrical rules, and
both faults came from how the design reached the flow, not from routing. The
second (run tile-d) gives SIGNOFF PASS.

First run, tile-c
-----------------

Twenty-five checks passed, among them routing (no marker), DRC, LVS, IR drop
and the bench. Two failed, in the tool's words::

    FAIL  electrical   4 of 19 items passed
        fail slew/func/SS: 3088 pins over; worst u_queue.buffer[8][4]$_SDFFCE_PN0P_/SE 46.03 ns (at most 0.32)
        fail capacitance/shift/SS: 2 pins over; worst u_bank6.test_select_q$_SDFF_PN0_/QN 198.8 fF (at most 46.08)
    FAIL  slack        51 of 54 items passed
        fail setup/mbist/SS: -0.18426 ns (at least 0), u_bank6.test_data_q$_SDFF_PN0_/QN to u_bank2.u_ram/wd_in[1]; 141 of 5707 endpoints miss
        fail hold/mbist/FF: -0.011494 ns (at least 0), u_bank6.test_ce_q$_SDFF_PN0_/QN to u_bank5.u_ram/ce_in

They come from two causes:

* The scan enable had no buffer tree. The flow read the functional SDC, which
  holds ``scan_en`` at 0 by case analysis, and the repair steps leave a
  constant net alone, so one port drove 2,559 SE pins.
* Synthesis had merged the eight banks' MBIST collars into one, since their
  registers have the same inputs. ``u_bank6``'s collar drove the test muxes of
  every bank across the tile. The same case analysis held the mux selects, so
  the flow never timed the MBIST paths either.

Fixes
-----

* The collar and compare registers of each macro carry ``(* keep *)`` on their
  ``always_ff`` (tile banks and both front-end memories), which keeps one set
  per macro. This is the last RTL change before the freeze.
* The functional SDCs hold the scan enable and the BIST selects only outside
  the flow (``FLOW_MODES_MERGED``). The flow then buffers both and repairs the
  functional and MBIST paths together, and sign-off still judges each mode with
  its own case analysis.

The tile grew from 15,947 to 16,723 cells at synthesis (the kept collars and
compare registers), and from 8,145 to 8,244 um2 of cell area after routing.

Second run, tile-d
------------------

``signoff run signoff/grid_tile.toml --record`` on run tile-d::

    SIGNOFF PASS grid_tile: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

============================= ============ ============
Figure                        tile-c       tile-d
============================= ============ ============
Setup slack, worst mode (ns)  -0.184       0.024
Hold slack, worst mode (ns)   -0.011       0.007
Slew limit misses (func, SS)  3,088        0
Router markers                0            0
Static IR drop                passed       0.25%
Power (mW)                    43.6         43.9
============================= ============ ============

The full list of checks is in ``grid_tile_signoff.txt``. The slack figures
rest on the 256x64 macro's typical-only timing view, and the power and IR
drop on its Liberty power and the specification's 1.5 mW per macro, so they
are estimates. The IR drop is the tile's own, fed at its M6 pins, against the
partition's 1% share. The hold margin of 7 ps is about what flat timing is
expected to take away, so the flat run across both levels decides it.
