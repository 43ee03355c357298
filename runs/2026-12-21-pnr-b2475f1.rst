Place and route of commit b2475f1
=================================

The whole receiver was synthesized in a clean clone of commit b2475f1 and
placed and routed on seeds 1 to 4 without region constraints, and on seeds 1
to 4 with the decoder regions of ``constraints/floorplan.py``. Against the run
of commit c514a3c (``2026-12-21-pnr-c514a3c.rst``) it holds the one-hot SRAM
arbiter, the reset copies kept apart in synthesis, the registered frame grid
mask, the receive FIFO output queue, the second copy of the receive port's
addresses, the restructured merge decision and the shorter raw and cleanup
passes of the decoder. Each seed took 55 to 62 minutes, of which the router
took 1,701 to 2,065 s.

Resources: 79,936 of 83,640 logic cells (95.6%), 44,878 flip-flops, 607 LUT
RAM cells, 138 of 208 DP16KD (limit 153).

.. list-table::
   :header-rows: 1

   * - Clock (MHz)
     - Target
     - Seed 1
     - Seed 2
     - Seed 3
     - Seed 4
     - c514a3c, seeds 1 to 4
   * - ``dec_clk``
     - 93.75
     - 84.4
     - 91.8
     - 87.0
     - 89.3
     - 77.9, 90.7, 93.1, 87.2
   * - ``mem_clk``
     - 150
     - 131.3
     - 123.6
     - 136.0
     - 127.4
     - 124.8, 130.7, 122.9, 120.0
   * - ``rgmii_a_rxc``
     - 125
     - 134.0
     - 123.7
     - 101.9
     - 124.1
     - 135.6, 121.6, 114.5, 141.3
   * - ``rgmii_b_rxc``
     - 125
     - 174.9
     - 138.3
     - 144.7
     - 163.8
     - 134.9 to 160.0
   * - ``tx_clk``
     - 125
     - 162.4
     - 166.7
     - 178.2
     - 171.0
     - 160.3 to 178.7
   * - ``pix_clk``
     - 78.125
     - 135.5
     - 121.0
     - 124.5
     - 129.9
     - 119.1 to 130.9

No seed has a hold violation, ``sram_rd_clk`` into ``mem_clk`` is 1.40 to
1.63 ns against 5.5 ns, and ``flow/crossings.py`` finds no unsynchronized
crossing and no bus over its bound on any seed. No seed meets every clock, so
no bitstream was packed.

Decoder regions
---------------

With ``FLOORPLAN=constraints/floorplan.py`` the static placer did not finish.
Seed 1 stopped in its final legalisation::

    Info: Strict legalising 86545 cells...
    ERROR: Unable to find legal placement for all cells, design is probably at utilisation limit.

Seeds 2 to 4 were still in the same step 15 to 20 minutes after it began and
were stopped. The regions leave too little room for the rest of the logic at
96% fill, so the flow keeps no region constraints.

Causes
------

``flow/path_report.py`` on the four seeds:

- ``dec_clk``: 143, 6, 59 and 15 failing endpoints, all inside decoders. The
  worst (seed 1, -1.19 ns) runs from the MQ lookup through the bit stream and
  the MQ coder into the read address of the decoder's ring word RAM, because
  the byte pop selected that address::

    0.395  u_decoder.mq_lookup_..._FF_Q_2.Q
    5.031  u_decoder.u_stream.formed_LUT4_Z_1_C_LUT4_D.D
    8.773  u_decoder.u_fetch.accept_..._LUT4_D.F
   11.681  u_decoder.u_fetch.fifo.0.0.ADB7

- ``mem_clk``: the receive port's reset flag through an OR gate and six LUTs
  of the merge (seed 1, -0.95 ns); the receive FIFO's read hold, an AND of
  the settle chain, into the read issue (-0.86 ns); the wavelet's ``start``
  register, shared by the three levels, 4.2 ns of routing from them (seed 2,
  -0.57 ns); the frame grid mask computed from the wavelet's fields across
  the die (-0.19 ns); the frame sequencer's line output and pixel slots (seed 2,
  -1.42 ns, 119 endpoints) and its event path from ``tile_written`` (-0.74
  ns); the wavelet's return path (seed 4, -1.18 ns); the SRAM B port entry
  enables from the frame sequencer's word pop (-0.46 to -0.56 ns).
- ``rgmii_a_rxc`` on seeds 2 to 4: the port's address copy placed 4.9 ns of
  routing from the filter (seed 3, -1.70 ns), and the configuration
  handshake's capture enable across 96 flip-flops (-1.82 ns).

Fixes after this run
--------------------

- The decoder's ring words in LUT RAM, read at the registered pointer, so the
  byte pop reaches only register enables. The cycle count is unchanged
  (``make t1-test`` exact), each decoder uses one DP16KD less, and
  ``t1_decoder`` reaches 126.9 MHz out of context on the default seed
  (122.96 before).
- The receive port's reset flag to the merge from a register, one
  ``mem_clk`` cycle later.
- The receive FIFO's read hold as the last stage of the settle chain.
- The frame grid mask from local copies of the grid fields. The bench of the
  frame sequencer set the fields in the cycle of the request, which the
  simulation check caught, and now sets them two cycles ahead as the wavelet
  does.
- One ``start`` register for each wavelet level (``reg_copy``, kept apart in
  synthesis).
- The receive port's addresses registered twice in the receive clock.

The frame sequencer's line path, its event path and the wavelet's return
path were not changed.
