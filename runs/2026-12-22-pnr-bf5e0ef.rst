Place and route of commit bf5e0ef
=================================

The whole receiver was synthesized in a clean clone of commit 5c2dfdf and
placed and routed on seeds 1 to 4 side by side. Commit bf5e0ef changes only
the read capture placement script against 5c2dfdf, so the netlist is that of
5c2dfdf. Against the run of commit 438bc25 (``2026-12-21-pnr-438bc25.rst``)
it holds the head restart with one ring numbering and its boundary queue, the
arrival queues of the port readers, the six-tick guard, the SRAM B wheel, the
dispatcher limited to the built decoders, the qualified link drop count, the
SRAM A bridges with 32 requests in flight, ``sram_rd_clk`` 13 phase steps
after ``mem_clk`` and the read capture check. The router took 1,328 to
1,743 s a seed, and each seed took 42 to 60 minutes in all. Seed 1 is drawn
in ``2026-12-22-pnr-bf5e0ef-placement.png``.

.. image:: 2026-12-22-pnr-bf5e0ef-placement.png

Resources: 82,495 of 83,640 logic cells (98.6%), 46,667 flip-flops, 823 LUT
RAM cells, 126 of 208 DP16KD (limit 153).

.. list-table::
   :header-rows: 1

   * - Clock (MHz)
     - Target
     - Seed 1
     - Seed 2
     - Seed 3
     - Seed 4
     - 438bc25, seeds 1 to 4
   * - ``dec_clk``
     - 93.75
     - 97.2
     - 78.2
     - 93.0
     - 101.0
     - 89.3, 83.6, 99.3, 96.1
   * - ``mem_clk``
     - 150
     - 120.8
     - 111.2
     - 124.6
     - 135.9
     - 126.3, 135.8, 118.6, 133.5
   * - ``rgmii_a_rxc``
     - 125
     - 104.1
     - 99.3
     - 97.0
     - 99.0
     - 108.7, 87.7, 117.7, 123.2
   * - ``rgmii_b_rxc``
     - 125
     - 135.9
     - 152.2
     - 153.9
     - 153.3
     - met
   * - ``tx_clk``
     - 125
     - 172.9
     - 158.5
     - 165.4
     - 165.0
     - met
   * - ``pix_clk``
     - 78.125
     - 126.3
     - 128.9
     - 132.2
     - 138.3
     - met

No seed has a hold violation, and ``flow/crossings.py`` finds no crossing
unsynchronized or over its bound on any seed. ``sram_rd_clk`` into
``mem_clk`` takes 1.66 to 2.04 ns against the 4.2 ns that the read budget
leaves.

Failing endpoints (``flow/path_report.py``):

::

  seed 1  mem_clk: 108 of 31684 endpoints fail, worst slack -1.615 ns
          rgmii_a_rxc: 2 of 2626, worst slack -1.605 ns
  seed 2  dec_clk: 91 of 94098, worst slack -2.121 ns
          mem_clk: 1028 of 31684, worst slack -2.324 ns
  seed 3  dec_clk: 1 of 94098, worst slack -0.092 ns
          mem_clk: 310 of 31684, worst slack -1.358 ns
  seed 4  mem_clk: 77 of 31684, worst slack -0.690 ns
          rgmii_a_rxc: 3 of 2626, worst slack -2.106 ns

The worst ``mem_clk`` groups are again the frame sequencer's snapshot and
line bookkeeping (77 to 116 endpoints, -0.69 to -1.81 ns on every seed) and,
on seed 2, the wavelet, whose reset copy reaches its LSR pins across 4.4 ns
of routing (193 endpoints down to -2.324 ns, and 344 in its levels). The
SRAM A core fails 12 endpoints on seeds 1 and 3 (down to -1.358 ns) and the
receive FIFOs' read side 12 to 17. The merge fails 28 endpoints on seed 2
(down to -0.949 ns) and 12 on seed 3 and 2 on seed 4 (down to -0.111 ns),
against a worst of -1.47 ns on 438bc25. The ``dec_clk`` misses of seeds 2
and 3 are in the decoders' stream and fetch units. The ``rgmii_a_rxc`` misses
are the port filter's length compare fed by the port's registered
configuration across 4.6 ns of routing.

Read capture
------------

``flow/capture_check.py`` fails every seed, by one or two of the 72 bits:

::

  seed 1  sram_b_dq[5]  2.123 to 2.173 ns  LATE (window 1.130 to 2.060 ns)
  seed 2  sram_b_dq[23] 2.037 to 2.087 ns  LATE
  seed 3  sram_a_dq[19] 2.024 to 2.074 ns  LATE
  seed 4  sram_b_dq[5]  2.114 to 2.164 ns  LATE
          sram_b_dq[11] 2.107 to 2.157 ns  LATE

The other bits lie at 1.227 to 2.06 ns. Every capture register sits in the
slice column beside its pad (for example ``X124/Y14`` beside the pad at
``X126/Y14``), so the spread comes from the route at 98.6% fill and not from
the placement, and the late bit changes from seed to seed. The spread of
0.95 ns is above the 0.938 ns that any phase allows, so no phase catches
every bit of these routes. Not tried: a dedicated route or a route delay
constraint for the capture nets, which nextpnr-ecp5 does not offer, and
capture in the I/O cell, which nextpnr refuses on a second clock of the pin
(record of the SRAM read capture runs).

The first round on commit 5c2dfdf held each capture register within two
tiles of its pad by 72 region constraints. All four seeds were still in
strict legalisation after 28 minutes and were stopped, as the decoder
regions had been at 96% fill. Fixing each register to the nearest free
flip-flop (commit bf5e0ef) removes the 72 cells from legalisation, and every
seed then legalised in the usual time.

On bf5e0ef the routes into the second flip-flop of a slice were 0.22 to
0.33 ns longer on average than into the first, and every late bit sat in a
second flip-flop. A third round (commit 6be2836, same netlist) therefore
fixed every capture register to the first flip-flop of a slice. The SRAM B
bits then came inside on seeds 1, 2 and 4, but SRAM A, whose pads lie on the
left edge with fewer such slices near them, lost bits instead:

::

  seed 1  sram_a_dq[9]                          up to 2.063 ns  LATE
  seed 2  sram_a_dq[9], [21]                    up to 2.121 ns  LATE
  seed 3  sram_a_dq[11], [19], [23], sram_b_dq[9]  up to 2.329 ns  LATE
  seed 4  sram_a_dq[19]                         up to 2.068 ns  LATE

That is 1 to 5 late bits a seed against 1 to 2, so the placement of bf5e0ef
was restored. In that round ``mem_clk`` reached 121.8, 111.3, 123.6 and
134.2 MHz, ``dec_clk`` 95.9, 79.1, 94.0 and 99.8 MHz (met on seeds 1, 3 and
4) and ``rgmii_a_rxc`` 104.2, 98.5, 97.2 and 98.4 MHz on seeds 1 to 4, and
the clocks met on bf5e0ef stayed met. A rule that takes the
first flip-flop only where one lies as near as the nearest second one was not
tried.

Not run: the four-decoder diagnostic place and route, and any bitstream,
because no seed meets every clock.
