Four-decoder diagnostic place and route
=======================================

The full design does not fit the device (see the record of the full-design
fit runs), so we placed and routed a build with four of the sixteen decoders
(``DECODER_COUNT=4``; the other twelve slots take no job) to see every clock,
every crossing and the real I/O on the device. It is a diagnostic. None of its
figures is the release's.

Commands: the steps that ``make pnr-diag`` now runs, run by hand from a
script: yosys with ``read_slang -G DECODER_COUNT=4`` and the same commands as
``flow/synth.sh`` (379 s), then ``flow/pnr.sh`` on seeds 1 and 2 side by side
(883 s and 864 s).

Utilisation, seed 1: 45,348 of 83,640 logic cells (54%), 25,710 flip-flops,
485 LUT-RAM write ports, 48 of 208 DP16KD, 190 of 365 I/O.

.. list-table::
   :header-rows: 1

   * - Clock
     - Target
     - Seed 1
     - Seed 2
   * - ``dec_clk``
     - 93.75 MHz
     - 54.97, missed
     - 63.32, missed
   * - ``mem_clk``
     - 150 MHz
     - 105.20, missed
     - 104.36, missed
   * - ``tx_clk``
     - 125 MHz
     - 142.82, met
     - 142.13, met
   * - ``pix_clk``
     - 78.125 MHz
     - 144.36, met
     - 142.53, met
   * - ``rx_a_clk``
     - 125 MHz
     - 150.58, met
     - 164.39, met
   * - ``rx_b_clk``
     - 125 MHz
     - 154.30, met
     - 140.21, met

No hold violation was reported on either seed (nextpnr prints its hold
report only when a violation exists, and both logs have their final timing
section). The routed crossing delays of seed 1 are at most 4.07 ns
(``mem_clk`` to ``dec_clk``), and the fixed-phase ``sram_rd_clk`` to ``mem_clk``
transfer is 1.13 ns against its 5.5 ns budget.

Cause of the two misses:

- ``dec_clk``: the worst path (18.19 ns, 14.45 ns of it routing) runs from a
  decoder's ring request valid through the 17-client bridge arbiter and back
  to the decoder's request-ready and address enable, from tile (54,63) to
  (52,19). The bridge grant is combinational from every client's valid to
  every client's ready, so the path crosses the device. Fix for the next run:
  a registered request stage at each bridge client port, so that no path goes
  from one client through the arbiter to another.
- ``mem_clk``: the worst path (9.49 ns, 7.49 ns routing) runs from the SRAM B
  controller's request ready into ``path_merge``'s ring writer queue. Fix: a
  registered ready, or a skid stage at each controller port.

Unchecked: ``flow/timing_report.py`` could not match the clocks by name,
because yosys renamed the ``mem_clk`` and ``tx_clk`` global nets after a block
RAM and a synchronizer, so its summary failed and the table above was read
from the nextpnr log by hand. The placement picture was made from a
placement-only run of the same netlist and seed (``--no-route --write``).
