Place and route of commit d39de0b
=================================

The whole receiver was synthesized in a clean clone of commit d39de0b and
placed and routed on seeds 1 to 4 side by side, without region constraints.
Against the run of commit b2475f1 (``2026-12-21-pnr-b2475f1.rst``) it holds
the fixes listed there (decoder ring words in LUT RAM, registered port reset
flag, receive FIFO read hold, local grid fields, one wavelet start register a
level, receive port addresses registered twice) and the wider SRAM A write
path (two bridges, write answers outside the read credits, runs of eight in
the SRAM A controller, ``2026-12-21-sram-a-write-path.rst``). The static
placement took about 25 minutes and the router 2,299 to 2,450 s a seed, more
than before, because the design is fuller and five other jobs shared the
machine.

Resources: 81,390 of 83,640 logic cells (97.3%), 45,835 flip-flops, 749 LUT
RAM cells, 126 of 208 DP16KD (limit 153). The decoders take one DP16KD less
each, and the second SRAM A bridge and the deeper write answers add logic.

.. list-table::
   :header-rows: 1

   * - Clock (MHz)
     - Target
     - Seed 1
     - Seed 2
     - Seed 3
     - Seed 4
     - b2475f1, seeds 1 to 4
   * - ``dec_clk``
     - 93.75
     - 93.0
     - 89.0
     - 99.3
     - 89.6
     - 84.4, 91.8, 87.0, 89.3
   * - ``mem_clk``
     - 150
     - 130.6
     - 135.2
     - 121.4
     - 115.4
     - 131.3, 123.6, 136.0, 127.4
   * - ``rgmii_a_rxc``
     - 125
     - 128.8
     - 109.3
     - 114.9
     - 94.3
     - 134.0, 123.7, 101.9, 124.1
   * - ``rgmii_b_rxc``
     - 125
     - 134.7
     - 153.2
     - 130.9
     - 152.6
     - 138.3 to 174.9
   * - ``tx_clk``
     - 125
     - 170.0
     - 170.4
     - 173.7
     - 183.8
     - 162.4 to 178.2
   * - ``pix_clk``
     - 78.125
     - 119.7
     - 127.9
     - 128.3
     - 122.1
     - 121.0 to 135.5

``dec_clk`` meets its target on seed 3 for the first time since the decoder
cycle changes, and seed 1 misses by 0.08 ns on four endpoints. No seed has a
hold violation, ``sram_rd_clk`` into ``mem_clk`` is 1.17 to 1.48 ns against
5.5 ns, and ``flow/crossings.py`` finds no unsynchronized crossing and no bus
over its bound. No seed meets every clock, so no bitstream was packed.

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
     - decoders 4 (-0.08)
     - decoders 2 (-0.57)
     - none
     - decoders 15 (-0.50)
   * - ``mem_clk``
     - frame sequencer 99 (-0.99), SRAM B 4, top 9
     - receive FIFO 18 (-0.73), frame sequencer 32, wavelet 22, bridge B 8
     - receive FIFO 3 (-1.57), frame sequencer 118 (-1.12), events 16
     - frame sequencer 157 (-2.00), SRAM B 15 (-1.38), top 14, receive FIFO 19
   * - ``rgmii_a_rxc``
     - none
     - receive FIFO 2 (-1.15), configuration handshake 1
     - port filter 1 (-0.71)
     - configuration handshake 50 (-2.60), filter 2 (-2.33), receive FIFO 37

- The frame sequencer's worst paths on seed 4 are its reset: the copy's
  register, its inverter and about 700 flip-flops' LSR pins lie apart (4.4 and
  3.4 ns of routing)::

      0.395  u_seq_reset.rst_n_TRELLIS_FF_Q.Q
      4.793  seq_rst_n_LUT4_D.D
      8.375  u_frame_seq.issue_addr_TRELLIS_FF_Q_9.LSR

  On seed 1 they run from the reader's state through the line queue's space
  into the trailer snapshot and the pixel slots (seven LUTs, -0.99 ns).
- The configuration handshake of port A drove the capture enable of 96
  flip-flops from one LUT (seed 4, 10.6 ns), and the receive FIFO's write side
  took its live flag as an AND of the settle chain, 4.7 ns from the pointer
  logic.
- The decoder's worst path on seed 1 runs from the row memory's write
  address through the coefficient request valid into the request address
  enable (10.75 ns, two hops of 2.9 and 2.6 ns).

Fixes after this run
--------------------

- A second reset copy for the frame reader, released on the same edge.
- The handshake's capture enable from a register, a cycle after the
  acknowledge rises, which the source's hold covers.
- The receive FIFO's write live flag as the last settle stage.

The frame sequencer's reader path, the port filter's address compare and the
decoder's request path were not changed.
