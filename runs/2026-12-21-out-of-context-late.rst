Out-of-context timing, later runs of 2026-12-21
===============================================

The units changed after the morning's record (``2026-12-21-out-of-context.rst``)
were timed again with ``flow/ooc.sh UNIT FREQ`` on the default seed of the
static placer. ``flow/ooc.sh`` synthesizes the unit flat, so the per-level
start registers of ``idwt53`` (kept apart in the full synthesis) are merged
there.

.. list-table::
   :header-rows: 1

   * - Unit
     - Target (MHz)
     - Commit
     - Result (MHz)
     - Logic cells
     - DP16KD
     - Verdict
   * - ``t1_decoder``
     - 125
     - 720bb35 (ring words in LUT RAM)
     - 126.94
     - 3,416
     - 6
     - met
   * - ``t1_decoder``
     - 125
     - 438bc25 (with the parity report)
     - 125.71
     - 3,410
     - 6
     - met, with 0.6% to spare
   * - ``idwt53``
     - 200
     - f756610
     - 208.16
     - 4,010
     - 9
     - met
   * - ``path_merge``
     - 200
     - eaa52c9 (merge restructure of b2475f1)
     - 176.09
     - 3,606
     - 8
     - missed, above its 150 MHz clock (146.9 to 155.9 before the
       restructure)
   * - ``frame_seq``
     - 200
     - eaa52c9 (local grid fields)
     - 194.93
     - 1,994
     - 0
     - missed
   * - ``frame_seq``
     - 200
     - 438bc25 (reader reset copy)
     - 196.85
     - 2,018
     - 0
     - missed

``path_merge`` misses the third above its clock that the requirements ask of
each unit by 12%, and ``frame_seq`` by 1.6%. Its worst path starts at the
token register::

    posedge clk -> posedge clk: 5.679 ns
      clk-to-q   0.395   0.395  token_valid_TRELLIS_FF_Q.Q

The cycle count of ``t1_decoder`` is unchanged by the LUT RAM ring words:
``make t1-test`` matches the model exactly, and the pinned case of the model
tests takes 21,683 cycles with a 12-cycle answer, as the model gives.
