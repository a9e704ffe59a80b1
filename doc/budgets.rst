Partition budgets
=================

Every partition port is driven by a register and captured by a register, so a
path that crosses the top runs from a register in one partition, out through
its pin, along the top's wiring and into a register in another partition or in
the top. The 943 ps period at SS is shared out along that path, and each
partition's SDC states its own share as port delays. The top's pins keep the
specification's budgets (``disp_*`` 330 ps, ``prof_*`` 520 ps, ``ahb_*``
1.1 ns, ``scan_*`` 5 ns in shift).

Budgets count from the mean clock arrival at the partition's own registers
(``at_mean_arrival`` in the SDC), so the skew between a partition's tree and the
top's is not part of any share. Flat timing across both levels checks the
composed paths with the real trees.

Split of the core period
------------------------

.. list-table::
   :header-rows: 1

   * - Share
     - ps
     - Covers
   * - launching partition
     - 250
     - clock to Q of the launching register, the output buffer and the wire to
       the pin
   * - top
     - 418
     - the top's wiring and repeaters from pin to pin, or to and from a top
       register
   * - capturing partition
     - 250
     - the wire from the pin, the input buffer and the setup time of the
       capturing register
   * - setup uncertainty
     - 25
     - the specification's core clock uncertainty
   * - total
     - 943
     -

Each partition side gets 250 ps because a placed x1 register at SS takes
60 to 180 ps from clock to QN, depending on its load, and the partitions keep
their port registers within a few tens of microns of the pins. The top's 418 ps
carries a buffered M7 wire across a channel and the spine. A longer reach, such
as dispatch to the farthest tile, is pipelined in the top (four cycles to any
tile) rather than budgeted in one period.

The partitions' SDCs therefore hold every port that faces the top to

* ``set_input_delay -max 668`` (943 - 25 - 250) and ``-min 0``
* ``set_output_delay -max 668`` and ``-min 0``

where the minimum of 0 leaves hold to each side's own repair: the launching
side arrives no earlier than its clock to Q, and the capturing side closes hold
from an arrival at the clock edge. The flow keeps 15 ps of hold margin because
hold inside a block reads a few picoseconds worse in flat timing than alone.

Ports that go straight to the die's pins
----------------------------------------

The front end's ``disp_*`` ports connect to the top's west pins without a top
register. Their delay is the specification's 330 ps plus 50 ps for the top's
port buffer and the few microns of wire from the die's edge to the front end's
west edge, 380 ps in both directions.

In the shift mode the chains run straight from the top's south pins to the
partitions' ``scan_in`` and ``scan_out``. The partitions take the
specification's 5 ns plus 500 ps for up to about 300 um of buffered top wiring
to tile 3 at the tip of the short leg, 5.5 ns. That leaves 10 - 0.3 - 5.5 =
4.2 ns inside the partition, far more than a chain's first or last stage needs.
In the functional modes the chain ports carry the partition budget of 668 ps
like the other ports, because both ends are registers there too.

Measured at placement
---------------------

Share used inside each partition after placement and setup repair, at SS with
placement parasitics and ideal clocks (``build/LEVEL/place_timing.rpt`` from
``make LEVEL-place``). The share used is 250 ps less the port path's slack.

.. list-table::
   :header-rows: 1

   * - Partition
     - Worst input side (ps of 250)
     - Worst functional output (ps of 250)
     - Worst chain output (ps of 250)
   * - ``grid_tile``
     - 83 (``upd_data`` to its input register)
     - 149 (``upd_credit``)
     - 200 (``scan_out[13]``)
   * - ``front_end``
     - 235 (``cfg_focal_baseline`` to its register)
     - 186 (``cfg_seed_busy``)
     - 201 (``scan_out[3]``)

At the top, with the partitions timed by these views, every path into a
partition's pin has at least 244 ps to spare and every path out of one at least
38 ps (a tile's chain output to its die pin in the functional mode). The front
end's configuration registers sit near the logic that reads them, so their
input side is the tightest share. The configuration is quasi-static, but it is
budgeted like any other port.
