SRAM read capture runs
======================

The SRAM read budget placed the capture edge 0.50 ns after ``mem_clk`` with
the setup and hold of an I/O register at the pad, but the capture registers
are fabric registers on ``sram_rd_clk``. The LVCMOS25 input buffer alone
(PAD to PADDI, 0.826 to 0.876 ns in the Trellis speed 8 timing) brought the
latest word to the fabric after that edge, and no check bounded the route
from any of the 72 data pads to its register. The fix is in commits 0a0d9d4
(phase 13 steps, 2.17 ns, and the platform benches), ffa52c2 (routed check),
3c801f9 (capture registers held beside their pads) and 142efc6 (summary line).

I/O-cell capture
----------------

We first tried to capture in the I/O cell. On a four-bit test design with the
data pads and tristate registers of ``sram_io`` (not committed), an
input register with ``syn_useioff`` on ``mem_clk`` was packed into the pin's
I/O cell, and on a second PLL output nextpnr-ecp5 stopped packing::

    ERROR: IOLOGIC 'g[0].u_pad$IOL' has conflicting clocks 'rd_clk' and 'mem_clk'

A capture on ``mem_clk`` itself cannot meet the window, so the capture stays
in the fabric and the route is checked instead.

Routed check on the four-decoder build
--------------------------------------

``make synth-diag`` on commit 0a0d9d4 (about 5 minutes), then
``flow/pnr.sh 1`` on that netlist, once with the flow of ffa52c2 and once with
the flow of 142efc6 (9 and 8 minutes). Only seed 1 was run.

With free placement the registers sat beside the controllers (for example
the pad of ``sram_b_dq[28]`` at column 121, row 0, and its register at column
87, row 29), and the check failed::

    sram_a_dq      36   1.852   2.809  33 OUTSIDE
    sram_b_dq      36   2.586   4.273  36 OUTSIDE
    sram_b_dq[28] 4.223 to 4.273 ns u_sram_b.u_io.g_dq[28].u_pad -> u_sram_b.u_io.capture_TRELLIS_FF_Q_1 LATE
    69 read data bit(s) outside the capture window

The SRAM B spread of 1.69 ns is wider than the 0.938 ns that any phase
allows, so no phase could have been chosen. ``constraints/capture_place.py``
now holds each register within two tiles of its pad. On the test design one
tile left no slice beside a left-edge pad, and nextpnr stopped placing
without an error message. With the registers held::

    sram_a_dq      36   1.222   1.916  inside, sram_a_clk from sram_a_clk$tr_io$IOL
    sram_b_dq      36   1.223   1.868  inside, sram_b_clk from sram_b_clk$tr_io$IOL
    0 read data bit(s) outside the capture window

All 72 registers take the word on their M input, and ``sram_rd_clk`` and
``mem_clk`` reach them and the SRAM clock pins on primary networks (routed
delay 0.000 ns).

.. list-table::
   :header-rows: 1

   * - Seed 1, four decoders
     - Free placement (ffa52c2)
     - Held beside the pads (142efc6)
   * - pad to capture, SRAM A
     - 1.852 to 2.809 ns
     - 1.222 to 1.916 ns
   * - pad to capture, SRAM B
     - 2.586 to 4.273 ns
     - 1.223 to 1.868 ns
   * - bits outside 1.13 to 2.06 ns
     - 69 of 72
     - 0 of 72
   * - ``sram_rd_clk`` to ``mem_clk``, limit 4.2 ns
     - 1.43 and 1.67 ns
     - 2.15 and 2.62 ns
   * - ``mem_clk`` (150 MHz)
     - 125.79 MHz
     - 128.47 MHz
   * - ``dec_clk`` (93.75 MHz)
     - 112.11 MHz
     - 112.99 MHz
   * - hold violations
     - 0
     - 0

Both runs fail ``flow/pnr.sh`` on ``mem_clk``, as every earlier run did, so
neither packed a bitstream.

Simulation
----------

``make platform-test`` passed with the capture at 2.167 ns and a pad to
capture delay of 1.13 ns with the 3.3 ns board and 2.06 ns with the 5.9 ns
board. As bad inputs, the ``sram_ctrl`` bench failed with 16,145 errors at
3.3 ns with no pad delay and with 16,527 errors at 5.9 ns with 2.6 ns.
``make top-bench`` (seed 4242, RTL of 0a0d9d4) passed its five scenarios with
the new phase.
``make flow-test``, ``make lint`` and ``make bench-xcheck`` passed, the last
two on the sources merged with main at 43f5f8e.

Not checked
-----------

- The full sixteen-decoder design was not placed and routed with the held
  registers, so whether the regions legalise at 97.8% fill is open.
- One seed only. The margins of 0.09 ns (lower end) and 0.14 ns (upper end)
  come from that seed.
- The part, board, skew and output delay figures of the budget are assumed.
  The database's unloaded output delay of the SRAM clock pin (2.48 ns) lies
  below the assumed 3.0 ns minimum.
