First place and route of the full design
========================================

The whole receiver with all sixteen decoders was placed and routed for the
LFE5U-85F, CABGA381, speed 8, on four seeds side by side, in a clean clone
of commit 4f88e73 (the same RTL as the commit that landed):
``make synth`` (648 s), then ``flow/pnr.sh SEED build/platform/synth
build/platform/pnr-hier-SEED`` for seeds 1 to 4 (40 to 44 minutes each, of
which the router took 866 to 1,172 s). The flow has no allow-fail or
allow-unconstrained option, so nextpnr ends every seed with an error on the
missed clocks after writing its reports. ``ecppack --compress`` packed the
configuration of seed 3 into a bitstream of 1,698,488 bytes, by hand, because
``flow/pnr.sh`` only packs a seed that meets every target.

.. image:: 2026-12-20-full-pnr-placement.png

Resources (every seed): 74,789 of 83,640 logic cells (89.4%), 38,993
flip-flops, 607 LUT-RAM write ports, 138 of 208 DP16KD, 190 of 365 I/O, 118
IOLOGIC, 2 PLLs.

.. list-table::
   :header-rows: 1

   * - Clock
     - Target (MHz)
     - Seed 1
     - Seed 2
     - Seed 3
     - Seed 4
   * - ``dec_clk``
     - 93.75
     - 68.82
     - 73.22
     - 70.89
     - 70.83
   * - ``mem_clk``
     - 150
     - 102.59
     - 105.85
     - 93.45
     - 103.71
   * - ``tx_clk``
     - 125
     - 140.17
     - 127.71
     - 132.01
     - 137.95
   * - ``pix_clk``
     - 78.125
     - 137.57
     - 130.48
     - 119.10
     - 127.28
   * - ``rgmii_a_rxc``
     - 125
     - 113.77, missed
     - 133.37
     - 146.50
     - 137.25
   * - ``rgmii_b_rxc``
     - 125
     - 129.42
     - 120.54, missed
     - 145.10
     - 136.20
   * - hold violations after routing
     - 0
     - 0
     - 0
     - 0
     - 0

``dec_clk`` and ``mem_clk`` miss on every seed, the receive clocks on one
seed each, and ``tx_clk`` and ``pix_clk`` meet on all four. Logic use misses
the requirements' limit of under 74% (61,893 cells). Block RAM is within its
limit of 153.

Worst paths (seed 3)
--------------------

- ``dec_clk``, 14.1 ns: from a decoder's ``done_valid`` through the
  dispatcher's combinational ``done_ready`` across the decoder array into
  another decoder's sample RAM write-address enable. The dispatcher's done
  handshake needs a registered ready, as the bridge ports got.
- ``mem_clk``, 10.7 ns: from the settle register of a FIFO write side
  through the receive FIFO read enable, the token ready and the merge's
  ``advance`` decision into the ``past_link`` sequence compare (a 32-bit
  carry chain). This is the merge's compare path that also limits it out of
  context.
- ``rgmii_a_rxc`` on seed 1, 8.8 ns: from the receive FIFO's full flag
  through the UDP length compare of ``ip_udp_filter`` (a carry chain) into
  ``transport_bad`` of ``transport_check``. On seed 3 the worst path of that
  clock is the MAC's frame error logic at 6.8 ns.

Crossings
---------

Routed delay of the worst path per clock pair, seed 3. Every pair goes
through an asynchronous FIFO, a handshake or a synchronizer listed in the
specification, so these delays only need to stay inside the destination
clock's period, which they all do.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - ns
   * - ``sram_rd_clk``
     - ``mem_clk``
     - 1.378 (limit 5.5)
   * - ``mem_clk``
     - ``dec_clk``
     - 6.060
   * - ``mem_clk``
     - ``pix_clk``
     - 3.491
   * - ``pix_clk``
     - ``mem_clk``
     - 3.376
   * - ``rgmii_a_rxc`` / ``rgmii_b_rxc``
     - ``dec_clk``
     - 4.802 / 4.973
   * - ``mem_clk``
     - ``rgmii_a_rxc`` / ``rgmii_b_rxc``
     - 2.540 / 2.553
   * - ``dec_clk``
     - ``rgmii_a_rxc`` / ``rgmii_b_rxc``
     - 2.849 / 1.621
   * - ``dec_clk``
     - ``mem_clk`` / ``pix_clk`` / ``tx_clk``
     - 1.541 / 1.329 / 1.498
   * - ``tx_clk``
     - ``dec_clk`` / ``mem_clk``
     - 1.989 / 0.937
   * - ``rgmii_a_rxc`` / ``rgmii_b_rxc``
     - ``mem_clk``
     - 1.475 / 1.381

The placement picture of seed 3 is ``2026-12-20-full-pnr-placement.png``
(``tools/placement_png.py`` on the routed netlist). The decoder array takes the
left two thirds of the die, and the wavelet, merge, parser and video units sit
between it and the I/O banks on the right.

Earlier runs
------------

- Commit a461f4e with the same flow (77,038 cells, 92%, 136 DP16KD) routed on
  seeds 1 and 2 in 58 and 48 minutes: ``dec_clk`` 50.4 and 54.4 MHz through the
  bridge's combinational grant, ``mem_clk`` 101.4 and 95.2 MHz through the SRAM
  controller's ready, no hold violation. The registered bridge and controller
  ports of the later commits removed both paths.
- The flat netlist of commit e6c4daf (71,304 cells) did not finish routing in
  50 minutes on four seeds (``runs/2026-12-20-area-cuts.rst``).

Not done or not checked
-----------------------

- No seed meets every clock, so ``make pnr`` and ``make pnr-seeds`` fail, and
  the only bitstream was packed by hand.
- The SRAM and RGMII pin timing rests on the budgets of the specification with
  their assumed figures. nextpnr checked none of the I/O timing.
- The gate-level smoke test of the top-level bench was not run on this netlist.
