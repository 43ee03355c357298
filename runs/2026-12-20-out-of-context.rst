Out-of-context timing of the units
==================================

Each unit was placed and routed alone with ``flow/ooc.sh UNIT FREQ``
(yosys ``read_slang`` and ``synth_ecp5 -nowidelut``, then
``nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer
static``). The target is about a third above the unit's clock. Figures are
from the final sources of each unit and seed 1 unless the line says
otherwise.

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Target
     - Achieved
     - Logic cells
     - DP16KD
     - Result
   * - ``t1_decoder``
     - ``dec_clk`` 93.75 MHz
     - 125 MHz (DR-11)
     - 101.0 (seeds 2, 3: 103.6, 110.3)
     - 4,355
     - 6
     - missed
   * - ``j2k_parser``
     - ``dec_clk``
     - 125 MHz
     - 128.4 / 131.4 / 128.0 (seeds 1 to 3)
     - about 3,000
     - 1
     - met
   * - ``cb_dispatch``
     - ``dec_clk``
     - 125 MHz
     - 147.2 / 149.1 / 146.3
     - about 1,700
     - 1
     - met
   * - ``mem_bridge`` (17 clients)
     - ``dec_clk`` / ``mem_clk``
     - 125 / 200 MHz
     - 106.7 / 229 (SRAM B), 113.5 / 239 (SRAM A)
     - about 1,950
     - 0
     - ``dec_clk`` side missed
   * - ``rx_port``
     - ``rx_a_clk`` 125 MHz
     - 167 MHz
     - 179.8
     - about 1,200
     - 0
     - met
   * - ``path_merge``
     - ``mem_clk`` 150 MHz
     - 200 MHz (DR-13)
     - 156.2 (seeds 1 to 3: 159.0 / 164.6 / 166.4)
     - about 3,200
     - 8
     - missed
   * - ``tx_status``
     - ``tx_clk`` 125 MHz
     - 167 MHz
     - 155.5
     - about 1,100
     - 0
     - missed
   * - ``idwt53``
     - ``mem_clk``
     - 200 MHz (DR-13)
     - 161.4 (other runs 197.5 to 210.0 without ``-nowidelut``)
     - about 3,600
     - 9
     - missed
   * - ``frame_seq``
     - ``mem_clk``
     - 200 MHz
     - 186.9
     - about 1,900
     - 0
     - missed
   * - ``video_out``
     - ``pix_clk`` 78.125 MHz
     - 104 MHz
     - 137.9
     - about 300
     - 0
     - met
   * - ``sram_ctrl_core``
     - ``mem_clk``
     - 200 MHz (DR-13)
     - 240
     - about 300
     - 0
     - met
   * - ``async_fifo`` 4096 x 36, commit mode
     - both sides
     - 200 MHz
     - 265 (write), 230 (read)
     -
     - 8
     - met

Every unit but ``t1_decoder`` is above its in-system clock; the decoder is
above 93.75 MHz on every seed tried, by 7% on seed 1. The decoder's worst
path runs from the column window through context formation for four rows to
the next-symbol register (about 11 LUT levels); ``path_merge``'s from the
stage-3 decision into the registers a sync loads; ``mem_bridge``'s through the
grant and the request mux into the FIFO's LUT-RAM write data. The static
placer moves results by about 5% between seeds on the same netlist, so a
single run near a target decides little.

Not run: ``sram_ctrl`` with its I/O cells, which need pins, and ``reg_bus``.
