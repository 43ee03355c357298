Read-only SRAM B bridge and place and route of commit 95af1da
=============================================================

Cause
-----

The release run of 2ac281b missed ``dec_clk`` on all four seeds (87.0, 90.6,
81.3 and 91.0 MHz against 93.75), in the decoders' MQ state lookup. No
decoder logic had changed since 3e79873, which met it on seeds 1, 3 and 4.
What had changed was the faster ``path_merge``, which took the packed design
from 82,495 to 83,053 of the 83,640 logic cells (98.6% to 99.3%). At that fill
the legaliser has almost no free cells near the decoders and moves their
registers away from the logic they feed.

We looked for logic that synthesis keeps only because of the module
boundaries of ``flow/synth.sh``. A synthesis of the sources of 2ac281b flat but
for the reset and register copies packed to 79,071 cells, 3,982 fewer. Flattening everything except the decoders saved 668
cells, and flattening only the decoders 473. Most of the rest sat between the
decoders and bridge B. A script over the synthesized netlist listed, for each
module kept whole, the output bits that the module drives with a constant and
the input bits it never reads:

::

  t1_decoder  const_out {'b_req_write': 1, 'b_req_wdata': 36, 'b_req_byte_en': 4, ...}
  j2k_parser  const_out {'rb_req_write': 1, 'rb_req_wdata': 36, ...}
  mem_bridge  (B, 17 clients)  2,316 LUT4, 3,359 TRELLIS_FF, 52 TRELLIS_DPR16X4

Every client of bridge B only reads the ring and drives a constant write flag
and zero write data, but bridge B is a module of its own. Its two-entry client
buffers, group registers and request FIFO carried all 62 request bits.

Fix
---

``mem_bridge`` has a parameter READ_ONLY, and bridge B is built with it. The
buffers, group registers and request FIFO carry only the address and the byte
enables (25 bits). The controller port sees the write flag low, zero write
data and each request's own byte enables, as before. In simulation a write
accepted by a read-only bridge is reported as an error.

``flow/fit_check.py`` now fails a packed netlist above 82,495 logic cells,
the fullest on which ``dec_clk`` had met on two seeds. ``make pack`` (CI) and
``flow/pnr.sh`` run it.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Logic cells after packing
     - TRELLIS_FF
     - LUT RAM cells
     - ``flow/fit_check.py``
   * - 2ac281b
     - 83,053 (99.3%)
     - 46,773
     - 823
     - fails, above 82,495
   * - 95af1da
     - 82,001 (98.0%)
     - 45,182
     - 805
     - passes

Bridge B alone drops from 2,316 to 1,350 LUT4 and from 3,359 to 1,768
flip-flops. Out of context, on this machine, with
``OOC_PARAMETERS="CLIENTS=17 ADDR_BITS=21"`` and ``flow/ooc.sh mem_bridge 125``
(``dec_clk`` against 125 MHz, ``mem_clk`` read against 200):

.. list-table::
   :header-rows: 1

   * - Bridge B
     - Default seed
     - Seed 1
     - Seed 2
     - Seed 3
     - Logic cells
   * - 4d198c7, all 62 bits
     - 136.4 / 265.4
     - 139.4 / 243.2
     - 151.0 / 269.3
     - 148.8 / 253.2
     - 2,643 (record of the SRAM A write path)
   * - 95af1da, READ_ONLY
     - 144.1 / 278.2
     - 151.8 / 253.4
     - 152.8 / 259.4
     - 150.1 / 273.2
     - 1,552

The 150.9 MHz that the record of the SRAM A write path gives for bridge B on
the default seed (commit ae7faab) is not reached by the bridge of 4d198c7 on
this machine either.

Place and route
---------------

Synthesis with ``flow/synth.sh`` on the sources of 95af1da (15 minutes, four
other synthesis runs beside it), then ``flow/pnr.sh`` on seeds 1 to 4 side by
side in a clean clone of 95af1da. The router took 2,757 to 3,146 s a seed and
each seed 99 to 104 minutes, against 1,082 to 1,520 s and 41 to 52 minutes
for 2ac281b on the machine before this one. The cause of the longer runs was
not traced. Seed 1 is drawn in ``2026-12-23-pnr-95af1da-placement.png``.

.. image:: 2026-12-23-pnr-95af1da-placement.png

.. list-table::
   :header-rows: 1

   * - Clock (MHz)
     - Target
     - 95af1da, seeds 1 to 4
     - 2ac281b, seeds 1 to 4
     - 3e79873, seeds 1 to 4
     - bf5e0ef, seeds 1 to 4
   * - ``dec_clk``
     - 93.75
     - 94.5, 86.5, 88.1, 99.4
     - 87.0, 90.6, 81.3, 91.0
     - 98.6, 86.6, 96.6, 105.9
     - 97.2, 78.2, 93.0, 101.0
   * - ``mem_clk``
     - 150
     - 125.5, 141.6, 132.7, 128.2
     - 120.6, 120.3, 122.4, 128.9
     - 121.8, 121.5, 131.8, 125.2
     - 120.8, 111.2, 124.6, 135.9
   * - ``rgmii_a_rxc``
     - 125
     - 94.5, 131.9, 112.7, 126.3
     - 133.2, 122.3, 115.9, 113.3
     - 118.2, 103.9, 101.0, 96.3
     - 104.1, 99.3, 97.0, 99.0
   * - ``rgmii_b_rxc``
     - 125
     - 141.9, 143.2, 155.7, 159.0
     - 160.5, 141.5, 164.8, 161.6
     - 129.5, 145.5, 143.4, 155.9
     - met on every seed
   * - ``tx_clk``
     - 125
     - 176.9, 171.6, 164.4, 174.3
     - 167.8, 177.0, 181.8, 169.9
     - 168.7, 176.5, 178.3, 153.9
     - met on every seed
   * - ``pix_clk``
     - 78.125
     - 128.0, 136.5, 139.0, 130.7
     - 127.8, 126.0, 136.0, 129.0
     - 119.0, 122.3, 136.8, 128.3
     - met on every seed

``dec_clk`` meets on seeds 1 and 4 again. On seeds 2 and 3 it misses inside
one decoder each (55 endpoints from the stream unit's formed-group register of
decoder 1, 39 from the fetch lane register of decoder 0). ``mem_clk`` is above
its 2ac281b figure on seeds 1 to 3 and 0.7 MHz below it on seed 4, and its
worst seed rises from 120.3 to 125.5 MHz. ``rgmii_a_rxc`` meets on seeds 2 and
4 and is below its 2ac281b figure on seeds 1 and 3.

Every seed has 0 hold violations, no crossing is unsynchronized or over its
bound (``sram_rd_clk`` to ``mem_clk`` 2.06, 1.93, 1.46 and 2.33 ns against
4.2 ns), and every read data bit is inside its capture window on its fixed
route on every seed::

    sram_a_dq      36   1.575   1.634  inside, routes fixed, sram_a_clk from sram_a_clk$tr_io$IOL
    sram_b_dq      36   1.562   1.638  inside, routes fixed, sram_b_clk from sram_b_clk$tr_io$IOL
    0 read data bit(s) outside the capture window or off a fixed route

``rgmii_a_rxc`` misses by one endpoint on seed 1 and by 11 on seed 3. Both
worst paths start at a register placed 40 to 44 columns and 29 to 65 rows
away from the logic it feeds::

    seed 1  routing 4.93 ns  g_rx[0].port_config[76] (71,19) -> (111,84), into the port filter
    seed 3  routing 3.40 ns  g_rx[0].u_fifo.rd_gray_sync[9] (73,86) -> (117,57), into the Gray decode

The failing ``mem_clk`` groups of ``make path-report``:

::

  seed 1  g_rx[*].u_fifo -1.300, u_frame_seq -1.162 (95 endpoints), u_sram_a.u_core -0.472, (top) -0.321,
          u_sram_b.u_core -0.051, u_merge -0.010
  seed 2  (top) -0.397, u_frame_seq -0.137, u_sram_b.u_core -0.033
  seed 3  g_rx[*].u_fifo -0.868, u_sram_a.u_core -0.485, u_frame_seq -0.434, (top) -0.257,
          u_idwt.g_start[*].u_start -0.158
  seed 4  u_frame_seq.u_words -1.132, u_frame_seq -0.976, (top) -0.854, u_sram_b.u_core -0.753,
          u_merge -0.675, u_idwt.g_start[*].u_start -0.311, g_rx[*].u_fifo -0.025

Checks
------

- ``make platform-test``: the bridge runs as before, plus a read-only run of 17
  clients reading preloaded words through mem_clk resets, with the controller
  port checked for a low write flag, zero write data and each request's own
  byte enables, and a run whose one write must be reported exactly once. Of
  two faults planted in the RTL and three in copies, each failed a run.
- ``make top-bench`` (bench seed 1798061608): 7 passed, 0 failed.
- ``make lint`` and ``make flow-test`` with ``flow/fit_check_test.py``, which
  fails the 83,053 cells of 2ac281b and passes the 82,001 of 95af1da.

Not done or not met
-------------------

- ``rgmii_a_rxc`` is below its 2ac281b figure on seeds 1 and 3 (94.5 against
  133.2, 112.7 against 115.9) and ``mem_clk`` on seed 4 (128.2 against 128.9).
  No seed meets every clock, so no bitstream was packed.
- ``path_merge`` was not changed, so its out-of-context figure stands;
  ``make ooc-floor`` runs in CI.
- The gate-level smoke test, the full-length simulations and a coverage
  measurement were not run on this netlist.
