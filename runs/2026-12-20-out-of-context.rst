Out-of-context timing of the units
==================================

Each unit was placed and routed alone with ``flow/ooc.sh UNIT FREQ``
(yosys ``read_slang`` and ``synth_ecp5 -nowidelut``, then
``nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer
static``). The target is about a third above the unit's clock. Figures are
from the final sources of each unit and seed 1 unless the line says
otherwise. "Final sources" are those of the time the record was written, and
the record entered the repository in commit 7c0d521. The exact commit of each
unit's run cannot be determined.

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

After the area and timing changes
---------------------------------

Every unit was run again with the current ``flow/ooc.sh`` (short adders in
LUTs, ``-cmp2softlogic``) on the sources of commit 4b5e943, seed 1, except
where the line says otherwise. The two bridges cannot take their 17-client
parameter through ``flow/ooc.sh``; their figures come from the same commands
with ``-G CLIENTS=17`` and the flow before the adder change.

.. list-table::
   :header-rows: 1

   * - Unit
     - Target
     - Achieved
     - Logic cells
     - DP16KD
     - Result
   * - ``t1_decoder``
     - 125 MHz (DR-11)
     - 115.4
     - 3,158
     - 7
     - missed
   * - ``j2k_parser``
     - 125 MHz
     - 130.8
     - 3,162
     - 1
     - met
   * - ``cb_dispatch``
     - 125 MHz
     - 159.1
     - 1,051
     - 1
     - met
   * - ``reg_bus``
     - 125 MHz
     - 164.7
     - 1,075
     - 2
     - met
   * - ``mem_bridge`` A / B, 17 clients
     - 125 / 200 MHz
     - 130.9 / 250.1 and 124.9 / 246.7
     - 1,749 and 1,793
     - 0
     - B misses ``dec_clk`` by 0.01 ns
   * - ``rx_port`` (commit e6c4daf)
     - 167 MHz
     - 170.7
     - 955
     - 0
     - met
   * - ``path_merge``
     - 200 MHz (DR-13)
     - 135.7
     - 3,504
     - 8
     - missed, below the 150 MHz in-system clock
   * - ``idwt53``
     - 200 MHz (DR-13)
     - 176.8
     - 4,046
     - 9
     - missed
   * - ``sram_ctrl_core``
     - 200 MHz (DR-13)
     - 230.2
     - 227
     - 0
     - met
   * - ``frame_seq``
     - 200 MHz
     - 190.0
     - 1,977
     - 0
     - missed
   * - ``tx_status``
     - 167 MHz
     - 158.9
     - 910
     - 0
     - missed
   * - ``video_out``
     - 104 MHz
     - 139.8
     - 314
     - 0
     - met

The decoder's worst path is now inside ``t1_stream`` and then the scan, at
8.7 ns. ``path_merge`` fell from 156 MHz with the per-slot release of a head
restart and the adder change; its worst path runs from the stage-1 register
through the ``behind_known_now`` sequence compare into the advance decision,
7.4 ns. The receive port first reached only 120.0 MHz after its counters moved
into one LUT RAM, because the counter was read, incremented and written in one
cycle, and met its target once the update was spread over two cycles.
