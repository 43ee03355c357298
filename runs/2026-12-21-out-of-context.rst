Out-of-context timing of 2026-12-21
===================================

Every unit was run again after the timing changes of the day, with
``flow/ooc.sh UNIT FREQ`` on a clean clone of commit db3c201 (default seed of
the static placer), and on later commits where a line says so. Other seeds
were run by hand with ``nextpnr-ecp5 --seed N`` on the same netlist. The two
bridges take ``OOC_PARAMETERS="CLIENTS=17 ADDR_BITS=19"`` (and 21), and
``--freq 125`` then constrains both of their clocks at 125 MHz, so their
``mem_clk`` figure is read against 200 MHz by hand.

.. list-table::
   :header-rows: 1

   * - Unit
     - Target (MHz)
     - Before (commit 4b5e943)
     - Now
     - Logic cells
     - DP16KD
     - Result
   * - ``t1_decoder``
     - 125 (DR-11)
     - 115.4
     - 133.1; seeds 1 to 3: 127.3, 129.9, 126.0
     - 3,281
     - 7
     - met
   * - ``path_merge``
     - 200 (DR-13)
     - 135.7
     - 160.4 (branch runs: 155.2, 161.5, 152.7); with the DR-21 rules
       (commit fc756c8 and its timing rework) 146.9 to 155.9 on the default
       seed and seeds 2 to 7, mean 151.4
     - 3,921 (before the DR-21 rules)
     - 8
     - missed, below the 150 MHz in-system clock on three of seven seeds
   * - ``idwt53``
     - 200 (DR-13)
     - 176.8
     - 208.3 (branch runs: seeds 2 and 3, 214.0 and 211.5)
     - 4,023
     - 9
     - met
   * - ``frame_seq``
     - 200
     - 190.0
     - 202.6 (commit 68951e3, 16-entry time queue)
     - 1,941 (branch run)
     - 0
     - met on this seed; 200.1 and 201.3 on seeds 2 and 3 of the branch run
   * - ``sram_ctrl_core``
     - 200 (DR-13)
     - 230.2
     - 227.2 (commit 4805daf, bus turnaround in the issue registers)
     - about 240
     - 0
     - met
   * - ``mem_bridge`` A, 17 clients
     - 125 / 200
     - 130.9 / 250.1
     - 147.3 / 230.0
     - 2,562
     - 0
     - met
   * - ``mem_bridge`` B, 17 clients
     - 125 / 200
     - 124.9 / 246.7
     - 154.9 / 228.9
     - 2,627
     - 0
     - met
   * - ``cb_dispatch``
     - 125
     - 159.1
     - 167.8
     - 1,146
     - 1
     - met
   * - ``j2k_parser``
     - 125
     - 130.8
     - 130.8
     - 3,162
     - 1
     - met
   * - ``reg_bus``
     - 125
     - 164.7
     - 164.7
     - 1,055
     - 2
     - met
   * - ``rx_port``
     - 167
     - 170.7
     - 195.2 (branch runs: 215.1, 200.6, 195.2)
     - 964
     - 0
     - met
   * - ``tx_status``
     - 167
     - 158.9
     - 204.0 (branch runs: 204.4, 203.6, 191.1)
     - 860
     - 0
     - met
   * - ``video_out``
     - 104
     - 139.8
     - 139.8
     - 314
     - 0
     - met

Causes and fixes
----------------

- ``t1_decoder``: the symbol loop now registers the next-symbol candidates
  in the lookup cycle, the MQ and raw selects put the decision last, and
  the loop control and bit-stream shifts take registered inputs
  (``runs/2026-12-21-tier1-timing.rst``).
- ``path_merge``: the window tests use per-head distances from R and F
  that are registered every cycle, the old-stream slot test is one 10-bit
  compare, the reader's rule tests are registered and the token ready no
  longer reaches ``advance``. A testbench check bound into the merge
  compares every narrow test with the full 32-bit serial compare (139,818
  header compares over six seeds, no mismatch, and a planted fault caught).
  The worst path left is R through two carry chains into the release and
  loss-timer tests (6.44 ns); 200 MHz would need a two-cycle decision.
- ``idwt53`` and ``frame_seq``: start pulses, arbiter choice, end flags and
  buffer origins are registers, and each level's issue is one LUT of
  register outputs. A 64-entry frame-time queue took ``frame_seq`` to
  192 to 194 MHz on three seeds, so the queue holds 16 entries, one
  LUT-RAM word per bit.
- ``sram_ctrl_core``: the first bus turnaround re-arbitrated the waiting
  write, which put a mux of its write bit at the end of the round-robin
  scan (188.7 MHz). The write now waits in the issue registers.
- Bridges: two-entry client buffers behind a registered ready, a
  round robin decided a cycle ahead from the buffers, the granted request
  registered per group of four clients, and registered responses.
- ``rx_port`` and ``tx_status``: the transport verdict comes from compares
  registered every cycle, header positions are one-hot, and the status
  reply fetches its bytes four ahead.

Not checked
-----------

- ``path_merge`` misses 200 MHz on every seed tried, and with the DR-21
  rules it is below its 150 MHz in-system clock on three of seven seeds.
  Its worst paths are the 32-bit release-range and reader compares.
- The figures of the units that were not changed (``j2k_parser``,
  ``reg_bus``, ``video_out``) are one seed each.
