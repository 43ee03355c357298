Place and route of commit c514a3c
==================================

The whole receiver was synthesized and placed and routed on seeds 1 to 4 side
by side (``make pnr-seeds``) in a clean clone of commit c514a3c. Against the
run of commit ec10e2d (``2026-12-21-full-pnr.rst``) it holds the two-entry
SRAM controller ports, the async FIFO and handshake readies cleared by a
flip-flop instead of a gate on the reset net, per-group bridge response
registers, and registered ``tile_written``, ``ret_valid`` and ``pix_in_reset``
in the wavelet and frame sequencer. Synthesis took 10 minutes and each seed
about 65 minutes, of which the router took 1,850 to 2,129 s (3,679 s before).

Resources: 79,379 of 83,640 logic cells (94.9%), 44,281 flip-flops, 138 of
208 DP16KD (limit 153).

.. list-table::
   :header-rows: 1

   * - Clock (MHz)
     - Target
     - Seed 1
     - Seed 2
     - Seed 3
     - Seed 4
     - ec10e2d, seeds 1 to 4
   * - ``dec_clk``
     - 93.75
     - 77.9
     - 90.7
     - 93.1
     - 87.2
     - 94.2, 91.8, 93.6, 87.0
   * - ``mem_clk``
     - 150
     - 124.8
     - 130.7
     - 122.9
     - 120.0
     - 111.2, 86.4, 107.4, 104.8
   * - ``rgmii_a_rxc``
     - 125
     - 135.6
     - 121.6
     - 114.5
     - 141.3
     - 136.1 to 147.7
   * - ``rgmii_b_rxc``
     - 125
     - 134.9
     - 140.4
     - 156.0
     - 160.0
     - 143.2 to 164.2
   * - ``tx_clk``
     - 125
     - 176.0
     - 178.3
     - 160.3
     - 178.7
     - 168.8 to 176.1
   * - ``pix_clk``
     - 78.125
     - 123.9
     - 130.9
     - 119.1
     - 122.4
     - 115.1 to 134.1

No seed has a hold violation, ``sram_rd_clk`` into ``mem_clk`` is 1.33 to
1.49 ns against 5.5 ns, and ``flow/crossings.py`` finds no unsynchronized
crossing and no bus over its bound.

Causes
------

``flow/path_report.py`` listed every failing endpoint (seed 1: 203 in
``dec_clk``, 387 in ``mem_clk``; seed 2: 22 and 257).

- ``dec_clk``: every failing endpoint lies inside a decoder. The static placer
  pushed the MQ coder and bit-stream unit of most decoders 20 to 60 tiles
  away from the decoder's core and block RAMs, towards the die edges
  (decoder 6 on seed 1: core around (46, 44), ``u_mq`` around (106, 13)).
  The worst path crosses that gap twice::

    0.40  raw_q..._FF_Q_1.Q                  (53,44)
    3.17  u_stream.formed_LUT4_Z_C           (54,45) -> (91,16)
    3.34  raw_q..._LUT4_Z_1                  (91,16) -> (53,44)
    12.83 b_req_ready..._TRELLIS_FF_Q.DI     2.39 ns logic, 10.44 ns routing

- ``mem_clk``: the merge's late ``fifo_ready`` through five LUTs of the
  receive FIFO's count arithmetic into every output entry's enable (192
  endpoints, -1.17 ns); the merge's accept into the ring writer (-1.35 ns);
  nine LUT levels in the SRAM B arbiter from the turnaround test through the
  encoded round-robin scan (-0.82 ns); the frame sequencer's tile grid mask
  (nine LUT levels, -0.87 ns); the ``mem_clk`` reset through one inverter to
  every flip-flop of the domain (6.5 ns into the wavelet).
- ``rgmii_a_rxc`` on seeds 2 and 3: a receive port compared against address
  registers placed 4.4 ns away, next to the register bus.

Fixes after this run
--------------------

- One-hot round robin in the SRAM controller with a registered write bit for
  the turnaround test (``sram_ctrl_core`` out of context 229.7 MHz instead of
  210.2).
- A reset copy one register from the root for the merge, wavelet, frame
  sequencer and both SRAM controllers, and one shared by the rest of the
  domain.
- The frame grid mask registered every cycle, with a simulation check that
  the tile fields are stable in the cycle before a grant.
- The receive FIFO's ``rd_valid`` from a flip-flop and its entry enables
  decoded from registers, so ``rd_ready`` is one LUT from every enable.
- The receive port's addresses registered once more in the receive clock.
- Decoder regions (``constraints/floorplan.py``), tried on two seeds of the
  next run.

Router experiment
-----------------

Seed 1 was also routed with ``--router router2`` beside the four runs. Its
overuse fell from 125,442 to 6,362 wires by iteration 11 and then rose again
to 17,654 by iteration 38 after 50 minutes, so it was stopped. The flow keeps
router1.
