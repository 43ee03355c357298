Place and route of commit 2ac281b
=================================

The whole receiver was synthesized in a clean clone of commit 2ac281b and
placed and routed on seeds 1 to 4 side by side (``make synth``, then
``make pnr-seeds PNR_JOBS=4``). Against the run of bf5e0ef
(``2026-12-22-pnr-bf5e0ef.rst``) it holds the faster ``path_merge`` of
ed66f90 (``2026-12-23-path-merge-ooc.rst``) and the read capture registers
placed and routed before the rest of the design
(``2026-12-23-sram-capture-routes.rst``). Synthesis took 6 minutes, the
router 1,082 to 1,520 s a seed, and each seed 41 to 52 minutes in all. Seed 1
is drawn in ``2026-12-23-pnr-2ac281b-placement.png``.

.. image:: 2026-12-23-pnr-2ac281b-placement.png

Resources: 83,053 of 83,640 logic cells (99.3%, 558 more than bf5e0ef),
46,773 flip-flops, 823 LUT RAM cells, 126 of 208 DP16KD (limit 153).

.. list-table::
   :header-rows: 1

   * - Clock (MHz)
     - Target
     - 2ac281b, seeds 1 to 4
     - 3e79873, seeds 1 to 4
     - bf5e0ef, seeds 1 to 4
   * - ``dec_clk``
     - 93.75
     - 87.0, 90.6, 81.3, 91.0
     - 98.6, 86.6, 96.6, 105.9
     - 97.2, 78.2, 93.0, 101.0
   * - ``mem_clk``
     - 150
     - 120.6, 120.3, 122.4, 128.9
     - 121.8, 121.5, 131.8, 125.2
     - 120.8, 111.2, 124.6, 135.9
   * - ``rgmii_a_rxc``
     - 125
     - 133.2, 122.3, 115.9, 113.3
     - 118.2, 103.9, 101.0, 96.3
     - 104.1, 99.3, 97.0, 99.0
   * - ``rgmii_b_rxc``
     - 125
     - 160.5, 141.5, 164.8, 161.6
     - 129.5, 145.5, 143.4, 155.9
     - met on every seed
   * - ``tx_clk``
     - 125
     - 167.8, 177.0, 181.8, 169.9
     - 168.7, 176.5, 178.3, 153.9
     - met on every seed
   * - ``pix_clk``
     - 78.125
     - 127.8, 126.0, 136.0, 129.0
     - 119.0, 122.3, 136.8, 128.3
     - met on every seed

The 3e79873 column is the same netlist as bf5e0ef with only the capture
routes fixed. Every seed has 0 hold violations, every crossing is
synchronized and inside its bound (``sram_rd_clk`` to ``mem_clk`` 1.74,
1.66, 1.64 and 2.13 ns against 4.2 ns), and the read capture check passes
on every seed with the figures of the capture record::

    sram_a_dq      36   1.575   1.634  inside, routes fixed, sram_a_clk from sram_a_clk$tr_io$IOL
    sram_b_dq      36   1.562   1.638  inside, routes fixed, sram_b_clk from sram_b_clk$tr_io$IOL
    0 read data bit(s) outside the capture window or off a fixed route

No seed meets every clock, so no bitstream was packed. ``rgmii_a_rxc``
meets on seed 1 and misses by one endpoint in the port filter on seeds 2 to
4. ``dec_clk`` misses on every seed in the decoders' MQ state lookup (2 to
64 endpoints). The failing ``mem_clk`` groups of ``make path-report``:

::

  seed 1  g_rx[*].u_fifo -1.624, (top) -1.195, u_mem_events.u_handshake -0.983, u_sram_b.u_core -0.575,
          u_sram_a.u_core -0.498, u_frame_seq -0.189, u_merge -0.099
  seed 2  g_rx[*].u_fifo -1.644, u_frame_seq -1.237, u_merge -1.053 (307 endpoints), u_merge_reset -1.035,
          u_sram_a.u_core -0.805, u_merge.writer -0.848
  seed 3  u_frame_seq -1.503, (top) -0.924, g_rx[*].u_fifo -0.912, u_merge -0.860, u_merge.writer -0.843,
          u_sram_a.u_core -0.803
  seed 4  g_rx[*].u_fifo -1.092, u_idwt.g_level[*].u_level -0.572, (top) -0.247, u_frame_seq.u_words -0.244,
          u_sram_a.u_core -0.127, u_merge -0.100

On seeds 2 and 3 the worst ``u_merge`` paths start at the merge's reset
register (``u_merge_reset``) and end at set-reset inputs, 7.5 to 7.7 ns, not
in the tag and offset logic that the out-of-context work shortened. Their
register-to-register detail was not read. On seeds 1 and 4 the merge misses by 0.10 ns,
against the failing merge groups of bf5e0ef. The ``mem_clk`` figure is
spread over the receive FIFOs' read side, the frame sequencer, the SRAM A
core and the reset trees, and the 99.3% fill leaves the placer little room.

Not done on this run: the gate-level smoke test, the full-length
simulations and a coverage measurement.
