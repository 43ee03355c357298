Place and route of commit 438bc25
=================================

The whole receiver was synthesized in a clean clone of commit 438bc25 and
placed and routed on seeds 1 to 4 side by side, without region constraints.
Against the run of commit d39de0b (``2026-12-21-pnr-d39de0b.rst``) it holds
the second reset copy for the frame reader, the registered handshake capture
enable, the receive FIFO's registered write live flag, and the parity reports
of the parser and decoders with their counter and the link state units. The
router took 2,059 to 2,194 s a seed. Seed 1, the committed seed, is drawn in
``2026-12-21-pnr-438bc25-placement.png``.

.. image:: 2026-12-21-pnr-438bc25-placement.png

Resources: 81,814 of 83,640 logic cells (97.8%), 46,071 flip-flops, 749 LUT
RAM cells, 126 of 208 DP16KD (limit 153).

.. list-table::
   :header-rows: 1

   * - Clock (MHz)
     - Target
     - Seed 1
     - Seed 2
     - Seed 3
     - Seed 4
     - d39de0b, seeds 1 to 4
   * - ``dec_clk``
     - 93.75
     - 89.3
     - 83.6
     - 99.3
     - 96.1
     - 93.0, 89.0, 99.3, 89.6
   * - ``mem_clk``
     - 150
     - 126.3
     - 135.8
     - 118.6
     - 133.5
     - 130.6, 135.2, 121.4, 115.4
   * - ``rgmii_a_rxc``
     - 125
     - 108.7
     - 87.7
     - 117.7
     - 123.2
     - 128.8, 109.3, 114.9, 94.3
   * - ``rgmii_b_rxc``
     - 125
     - 150.1
     - 165.3
     - 147.9
     - 140.7
     - 130.9 to 153.2
   * - ``tx_clk``
     - 125
     - 172.5
     - 179.4
     - 157.2
     - 167.2
     - 170.0 to 183.8
   * - ``pix_clk``
     - 78.125
     - 138.2
     - 106.7
     - 130.9
     - 123.5
     - 119.7 to 128.3

``dec_clk`` meets its target on seeds 3 and 4. No seed has a hold violation,
``sram_rd_clk`` into ``mem_clk`` is 1.30 to 1.71 ns against 5.5 ns, and
``flow/crossings.py`` finds no unsynchronized crossing and no bus over its
bound. No seed meets every clock, so no bitstream was packed.

Causes
------

Failing endpoints by unit (``flow/path_report.py``):

.. list-table::
   :header-rows: 1

   * - Clock
     - Seed 1
     - Seed 2
     - Seed 3
     - Seed 4
   * - ``dec_clk``
     - decoders 18 (-0.53)
     - decoders 46 (-1.29)
     - none
     - none
   * - ``mem_clk``
     - frame sequencer 58 (-1.25), top 7, merge 3
     - top 7 (-0.70), frame sequencer 8, merge 3, receive FIFO 10
     - frame sequencer 71 (-1.77), merge 14 (-1.47), wavelet 19, SRAM B 4,
       bridge B 4
     - frame sequencer 31 (-0.83), top 9, merge 2, SRAM A 2
   * - ``rgmii_a_rxc``
     - port filter 1 (-1.20), receive port 5
     - port filter 1 (-3.40), receive FIFO 11
     - port filter 1 (-0.49)
     - port filter 1 (-0.12)

- The configuration handshake no longer appears in ``rgmii_a_rxc``. What is
  left there is one endpoint of the port filter, fed by the port's address
  copy across 5.6 ns of routing on seed 2::

      0.395  g_rx[0].port_config_TRELLIS_FF_Q_71.Q
      5.981  g_rx[0].u_port.filter.total_length_..._LUT4_...

- The frame sequencer's reader remains the worst ``mem_clk`` path on three
  seeds: from the reader's state through seven LUTs of the line push into
  the unpacking registers (seed 3, 8.43 ns).
- The decoders' failing endpoints on seeds 1 and 2 are the coefficient
  request path seen on d39de0b.

Not changed after this run
--------------------------

The frame reader's line push, the port filter's address compare, the
merge's remaining paths and the decoder's request path were not changed in
this session. Since this run the SRAM A bridges keep 32 requests in flight
instead of 64 (commit ae7faab), whose request FIFOs move from block RAM to
LUT RAM, and the bridge's order queue starts at zero in simulation only.
Neither was placed and routed.
