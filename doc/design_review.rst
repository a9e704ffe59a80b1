Design review
=============

Each finding of the plan's design review, listed below, came with a failing
case, was checked against the plan before design work, and changed it. A
second reading of the plan and the requirements raised the S cases, which were
settled in the specification (doc/interface.rst) before the RTL was written.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Raster order sends runs of 20 to 60 points into one cell, so into one
       bank of every tile. At two bank cycles an update the tiles fall to
       about 0.5 points per cycle.
     - high
     - An update whose cell is between read and write takes the in-flight
       result through the forward path and skips its read. Each update still
       writes once, so a run costs one read and one write per point, at one
       point per cycle (the queue merge of the plan was dropped, see S1).
     - bench run ``same_cell`` (64 points into one cell); ``workload``
       figure points_per_cycle
   * - R2
     - At depth 8 the credit loop of about 10 cycles limits dispatch to 0.8
       points per cycle before any bank wait, and a depth chosen by cell count
       alone could land there.
     - medium
     - Depths are first screened by the workload run (0.7 with margin); the
       cell count picks among those that pass.
     - workload runs at depths 8, 16 and 32 (runs/)
   * - R3
     - Random bank contents at power-up, or all-ones words left by a core
       reset during MBIST, read as recent, heavily weighted cells.
     - high
     - After every core reset all 35 macros are written to zero before any
       point is accepted, the seed table is refilled and a configuration
       transfer is requested. ``disp_tready`` stays low until all three end.
     - bench run ``random_start`` (random memory contents, core reset in mid-MBIST)
   * - R4
     - An unsigned scroll reads a step back by one row (pose noise at a stop)
       as a huge advance and clears the grid every other frame.
     - high
     - The row base is 16 bits and the scroll is its signed difference: far
       rows cleared for k > 0, near rows for k < 0, all for abs(k) >= 128.
     - bench run ``scroll`` (k = 0, +1, -1, +127, -127, +128, -128, +129, -129)
   * - R5
     - After a failing run, a start followed by a quick status read can see
       the old done with the new (cleared) fail bits, which reads as a pass.
     - medium
     - Writing start clears done at once. Done is set only by the synchronized
       completion event of that run, and the fail bits read zero unless done.
     - bench run ``mbist`` (back-to-back runs, STATUS polled every
       fabric cycle)
   * - R6
     - Footprint corners beyond window row 127 or column 63 wrap into the
       opposite edge of the ring.
     - medium
     - The front end marks such corners void. The tile writes nothing for a
       void corner and returns the credit.
     - bench run ``edges``
   * - R7
     - Refresh restamps a live cell's age, so a stale height survives up to
       63 frames.
     - medium
     - Refresh only empties cells whose age difference is 32 or more and
       leaves every other cell untouched.
     - bench run ``aging`` (a cell unobserved for 40 frames across its
       refresh), and the long run ``refresh`` (``make check-refresh``: cells
       past an age difference of 256, which only an emptying REFRESH keeps
       empty)
   * - R8
     - Decay can give W = 0 with S non-zero, which later corrupts the height.
     - medium
     - S and W are scaled and rounded alike, and a cell whose scaled W is zero
       is written empty.
     - bench run ``aging`` (a cell decayed to zero weight, then updated)
   * - R9
     - The plan's first sizes miss 53% utilization, and the tile does not fit
       the short leg.
     - medium
     - Each partition is sized from its own synthesis as (cells + macros) /
       0.53 plus the hold buffers at macro inputs, and the die height follows
       from the tile's height.
     - floorplan check in CI; first placement of every level (runs/)
   * - S1
     - With updates merged in the queue, a cell near full weight is halved
       once or twice depending on bank contention, so one frame can give two
       profiles and no model predicts them.
     - high
     - No merging in the queue. Every update is applied alone, in order,
       with its own halving decision.
     - bench run ``same_cell`` (W near its maximum, repeated updates under
       contention)
   * - S2
     - An update that skipped its read had no write slot of its own, so its
       write could collide with another cell's read in the single-port bank.
     - high
     - Every update, forwarded or not, reserves its write slot when it is
       selected, and each in-flight result stays available for forwarding.
     - bench runs ``same_cell`` and ``workload``; latency assertion in the tile
   * - S3
     - "Idle" allowed a configuration change or MBIST between two image lines,
       so one frame could use two configurations or lose a line to MBIST.
     - high
     - Requests are taken only at a frame boundary, and ``disp_tready`` is held
       low from the next ``disp_tlast`` until the request is done.
     - bench run ``mbist`` (also requests written during the seed refill with
       frames waiting) and ``stream``
   * - S4
     - A core reset alone cleared the fail flops but left the fabric copy of
       done set, which reads as a pass; a reset during a run left done low
       for ever.
     - high
     - A core reset clears the fabric copies of done and busy and sets
       MBIST_ABORTED, which the next start clears. Fail bits read zero unless
       done is set.
     - bench run ``random_start`` (also core resets across the end of a run)
   * - S5
     - Readout responses could come back out of order across banks, and the
       response carried no tag.
     - medium
     - The readout keeps one READ outstanding, and each response carries its
       tag {track, window row}, from which the snapshot address is formed.
     - bench run ``workload`` (profiles checked against the model)

The cell arithmetic was revised after the RTL, so that a cell's S / W stays the
weighted mean of its updates. The revised rules were reviewed in the same way,
by working cases through the text alone, and the findings C1 to C4 below
changed the text. C5 and C6 are defects of the RTL against the specification,
found after the RTL was laid out.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - C1
     - Two updates at h = -32768, w = 1 in frame 0, then h = +32767, w = 1 in
       frame 4: the decay gives S = -59,904 with W = 1, beyond 32,768 W, so a
       check after each step of an update would fire.
     - low
     - The bound is stated after a whole update, and the step-1 value is
       stated to stay inside 36 bits.
     - model's bound check after each update; bench run ``aging`` (extremes)
   * - C2
     - W = 189, d = 1: W * k = 44,415, W' = 173, so a w = 1 update carries
       1 - 127/256. A weight error of 3/4 cannot occur, since no halving
       follows a decay.
     - low
     - The range is stated as -127/256 to 1/2.
     - bench run ``aging`` (alternating heights within that range)
   * - C3
     - One update a frame at d = 1 with chosen heights leaves S 5.83 from the
       exact weighted sum after 40 updates, more than one rounding.
     - low
     - The accumulated limit, 0.5 / (1 - 235/256), is stated.
     - model's comparison with the exact mean
   * - C4
     - A single update at h = -32768 reads -32767, not h.
     - low
     - The text says that such a cell reads h clamped to -32767.
     - bench run ``aging`` (extremes read -32,767)
   * - C5
     - A REFRESH counted as a forwarding producer. A cell of three updates of
       w = 1 at 6,555 (S = 19,665, W = 3) refreshed at d = 13 gives the
       REFRESH's result S = 6,376, W = 1, which the readout's READ two cycles
       behind it returns, so the profile reads 6,376. A point one cycle behind
       a REFRESH at d = 5 misses ``h * (256 * W' - W * k[d])`` and reads -8,122
       instead of -8,273.
     - medium
     - The RTL no longer counts a REFRESH as a producer, so the operation
       behind it reads the bank (commit 3175d0a). The specification names an
       update or a CLEAR as the only forwarded predecessors.
     - bench run ``same_cell`` (a READ and points behind their cells'
       REFRESH, light and at 32,767)
   * - C6
     - A fabric reset released as an MBIST run ends, with the run flag's
       crossing one core cycle slower than the result flag's (skew, or a late
       metastable resolution): both synchronized flags rise on one fabric
       edge with MBIST_BUSY clear, so MBIST_BUSY is set, and MBIST_DONE, set
       only on a rising edge of the result flag, never follows. Every later
       MBIST_START is ignored (STATUS 0x09) until another reset.
     - medium
     - A busy run ends on the levels of the two synchronized flags, result
       high and run low, in whichever order they arrive. The interface states
       what STATUS shows after a release near the run's end.
     - bench run ``reset_fabric`` (release swept across the run's end, no
       skew); ``make check-flag-skew`` (the same sweep with either flag one
       core cycle late)
