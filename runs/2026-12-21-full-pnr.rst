Place and route of the whole design after the timing changes
============================================================

The whole receiver with sixteen decoders was synthesized (``make synth``,
about 10 minutes) and placed and routed on four seeds side by side
(``flow/pnr.sh SEED``) in a clean clone of commit ec10e2d, which holds the
tier-1, dispatcher, bridge, path merge, wavelet, frame sequencer, receive
and status reply timing changes of the day. Each seed took about 100
minutes, of which the router took about 61 (3,679 s on seed 1), far longer
than the 40 minutes of the first full run, because the design is fuller.
The flow has no allow-fail or allow-unconstrained option.

.. image:: 2026-12-21-full-pnr-placement.png

Resources (every seed): 79,156 of 83,640 logic cells (94.6%), 43,304
flip-flops, 637 LUT-RAM write ports, 138 of 208 DP16KD (limit 153), 190
I/O. The decoders' timing change added about 1,970 cells and the buffered
bridge ports about 1,700, from 74,789 in the first full run.

.. list-table::
   :header-rows: 1

   * - Clock
     - Target (MHz)
     - Seed 1
     - Seed 2
     - Seed 3
     - Seed 4
     - First full run (seeds 1 to 4)
   * - ``dec_clk``
     - 93.75
     - 94.2
     - 91.8, missed
     - 93.6, missed
     - 87.0, missed
     - 68.8 to 73.2
   * - ``mem_clk``
     - 150
     - 111.2, missed
     - 86.4, missed
     - 107.4, missed
     - 104.8, missed
     - 93.5 to 105.9
   * - ``rgmii_a_rxc``
     - 125
     - 147.7
     - 139.8
     - 141.8
     - 136.1
     - 113.8 to 146.5
   * - ``rgmii_b_rxc``
     - 125
     - 160.5
     - 147.3
     - 143.2
     - 164.2
     - 120.5 to 145.1
   * - ``tx_clk``
     - 125
     - 172.9
     - 168.8
     - 172.3
     - 176.1
     - 127.7 to 140.2
   * - ``pix_clk``
     - 78.125
     - 115.1
     - 126.5
     - 134.1
     - 121.0
     - 119.1 to 137.6
   * - ``sram_rd_clk``
     - 150
     - no path inside the clock; into ``mem_clk`` 1.449 ns (limit 5.5)
     -
     -
     -
     -
   * - hold violations after routing
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0

``dec_clk`` meets on seed 1 and misses by 0.2% on seed 3. ``mem_clk`` misses
on every seed by 26% or more. Both receive clocks, ``tx_clk`` and
``pix_clk`` meet on every seed, and no seed has a hold violation.

Worst paths
-----------

- ``dec_clk``, seeds 1, 3 and 4 (10.6 to 11.5 ns): from a bridge A response
  register (``rsp_rdata_q``), 4.3 ns of routing across the decoder array,
  then about eight levels of a decoder's read handling (the plane carry
  chain and the raw-pass selects) into its ``a_rsp_valid`` logic. The
  dispatcher no longer appears. Next fix: register the response data at
  each decoder's input, or per group of four decoders, before any logic.
- ``dec_clk``, seed 2 (10.9 ns): inside decoder 0, the raw-pass path into
  the stream former, with 9.2 ns of the 10.9 in routing.
- ``mem_clk``, seeds 1 and 3 (9.0 and 9.3 ns): from bridge B's request FIFO
  (``mem_req_valid``) through the SRAM B controller's accept, its
  round-robin scan and the first bus-turnaround test into ``found``. The
  turnaround test has since moved to the issue registers (commit 4805daf,
  227.2 MHz out of context). The FIFO's read valid still enters the scan
  in the same cycle; a register stage between the bridge FIFOs and the
  controller ports is the next fix.
- ``mem_clk``, seeds 2 and 4 (11.6 and 9.5 ns): from the ``mem_clk`` reset
  register through reset-gated ready logic (``wr_rst_n && ...`` of the
  asynchronous FIFOs and ``src_rst_n && ...`` of the handshakes) into the
  error-event selection of ``u_mem_events``, with 9.9 ns of routing on
  seed 2. The reset net reaches every ``mem_clk`` unit, so its use as data
  crosses the die. Next fix: gate the ready terms with a registered,
  locally replicated copy of the reset.

Crossings
---------

``flow/crossings.py`` (the version of commit db3c201, run afterwards on the
routed delays that ``flow/net_delays.py`` wrote) lists 1,771 crossing paths
in 116 groups on every seed. Every group goes through a synchronizer, a FIFO
or a handshake. It flags five groups on seeds 1, 3 and 4 and four on seed 2:

- ``link_down`` into ``mem_clk`` and the port's in-reset flag into
  ``dec_clk``, each an OR of several registers ahead of a synchronizer. Both
  now leave a register in their source clock (commit db3c201).
- The counter mirror's held word into the register RAM's write data, 7.6
  to 8.3 ns against one ``mem_clk`` period (6.67 ns), through the mirror
  merge. The mirror now captures the word into ``dec_clk`` registers first
  (commit 33edbbd), which makes it one register-to-register net.

The worst routed delay per clock pair is in ``runs/2026-12-20-full-pnr.rst``
for the first run; this run's full list is in each seed's ``summary.txt``.

Not done or not checked
-----------------------

- The netlist of this run was synthesized with ``-cmp2softlogic``, whose
  mapping in yosys 0.69 turns a compare with the constant on the left into
  its non-strict form (148 compares, in the decoders' termination window and
  the frame sequencer's tile grid), so it was functionally wrong. The flow no
  longer uses the option (commit 29e702c); the netlist without it packs to
  79,182 logic cells, 16 more, and has not been placed and routed.
- No seed meets every clock, so ``make pnr`` packs no bitstream.
- The fixes named above (turnaround in the issue registers, registered
  port-reset flags, mirror capture, and the later RTL of the day) were not
  placed and routed: a full run takes about 100 minutes per seed at this
  fill.
- The I/O timing of the SRAM and RGMII pins rests on the budgets of the
  specification; nextpnr gives the global clock network no delay.
