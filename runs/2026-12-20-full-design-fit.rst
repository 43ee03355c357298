Full design against the device
==============================

The first whole-design runs decided that the receiver, with sixteen decoders,
does not fit the LFE5U-85F yet. No full-size placement exists, so there is no
full-size Fmax, hold result or routed crossing delay.

Runs
----

.. list-table::
   :header-rows: 1

   * - Sources
     - Synthesis
     - LUT4
     - CCU2C
     - DPR16X4
     - DP16KD
     - Logic cells after packing
   * - 16:35
     - flat, 37 min
     - 84,744
     - 9,193
     - 1,161
     - 102
     - 117,375 of 83,640 (140%)
   * - 17:16
     - flat, 37 min
     - 64,600
     - 9,086
     - 953
     - 118
     - 95,773 (114%)
   * - 18:12
     - units as modules, 15 min
     - 67,190
     - 8,839
     - 965
     - 120
     - 97,833 (116%)

Between the first two runs the decoder went from 5,911 to 4,355 logic cells
out of context and the two 17-client bridges from about 2,600 to 1,600 each.
Sixteen decoders still take about 70 k cells, and the rest of the design
about 28 k.

Packing faults found and fixed on the way:

- ``Failed to pack flipflop 'u_sram_b.u_io.float_q_TRELLIS_FF_Q' with
  'syn_useioff' set into IOLOGIC``. yosys merged the 36 tristate-enable
  registers of each SRAM, which have equal inputs, into one. Each I/O register
  is now its own always block with ``keep``.
- ``IOLOGIC 'u_sram_b.u_io.g_dq[24].u_pad$IOL' has conflicting clocks
  'mem_clk' and 'sram_rd_clk'``. An I/O cell has one clock, so the read
  capture registers moved to the fabric beside the pads.

With the design over the device, nextpnr went on placing (overlap still at
99.8% for COMB after several minutes) and never legalised it. The runs were
stopped by hand, and ``flow/pnr.sh`` now packs alone first and stops with the
packer's utilisation (``flow/fit_check.py``).

What it would take: a decoder of about 3,100 cells fits the device with no
margin, and about 2,300 would leave the placer 15%. The larger cuts left are a
single-sample scan in the decoder (its column scan and stream former are about
1,300 cells), the 23-bit datapath of ``idwt53`` and the 64-word register
mirror read mux.
