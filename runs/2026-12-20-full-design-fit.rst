Full design against the device
==============================

The first whole-design runs decided that the receiver, with sixteen decoders,
does not fit the LFE5U-85F yet. No full-size placement exists, so there is no
full-size Fmax, hold result or routed crossing delay.

The table names each run by the commit of its sources. The first run was
made on sources that were never committed. The last commit before it,
cb8b40d, holds only stub units, so the commit of that run cannot be
determined, and it is named the uncommitted first integration below.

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
   * - uncommitted first integration, commit not determined
     - flat, 37 min
     - 84,744
     - 9,193
     - 1,161
     - 102
     - 117,375 of 83,640 (140%)
   * - commit b1a1c6c
     - flat, 37 min
     - 64,600
     - 9,086
     - 953
     - 118
     - 95,773 (114%)
   * - commit 7c54813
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


Unit shares and totals as given in the specification
-----------------------------------------------------

The text and tables below stood in the specification, sections Resources and
Packing faults, until the specification was cut back to the design. The
sources are named by commit. The first integration was never committed, and
the last commit before it, cb8b40d, holds only stub units, so its commit
cannot be determined. The second run is of commit b1a1c6c. The row "current, ``make pack``" entered in commit 495517d and
is of a commit between a88eb1a, which added ``make pack``, and 495517d. The
exact commit cannot be determined.

The current sources fit the device. ``make pack`` (``flow/synth.sh`` with the
large units kept as modules, 10 minutes, then ``flow/pnr.sh`` packing only)
gives the last row of the first table below.

The whole design was first synthesized with ``flow/synth.sh`` (``read_slang``, then
``synth_ecp5 -nowidelut``) twice, on the uncommitted first integration (commit not determined) and on commit b1a1c6c, and
the netlists were given to ``flow/pnr.sh``. Both netlists stop in packing on
the SRAM data pins (see below), so the cell counts of nextpnr come from a
scratch copy of each netlist with that fault stepped around. Each unit was also
synthesized alone with the same options to share out the total. A CCU2C and a
16 x 4 LUT RAM each fill two logic cells, so the logic cells of a unit are its
LUT4 count plus twice those two counts.

.. list-table::
   :header-rows: 1

   * - Sources
     - LUT4
     - CCU2C
     - DPR16X4
     - FF
     - DP16KD
     - Logic cells (nextpnr)
   * - uncommitted first integration, commit not determined
     - 84,744
     - 9,193
     - 1,161
     - 50,738
     - 102
     - 117,375 (140%)
   * - b1a1c6c
     - 64,600
     - 9,086
     - 953
     - 43,243
     - 118
     - 95,773 (114%)
   * - current, ``make pack``
     - 60,315
     - 4,241
     - 607
     - 39,019
     - 138
     - 74,490 (89%)

.. list-table::
   :header-rows: 1

   * - Unit
     - Count
     - LUT4
     - CCU2C
     - DPR16X4
     - FF
     - DP16KD
     - Logic cells, all copies
   * - ``t1_decoder`` (b1a1c6c)
     - 16
     - 2,997
     - 384
     - 40
     - 1,515
     - 6
     - 61,520
   * - ``idwt53``
     - 1
     - 1,924
     - 697
     - 118
     - 4,042
     - 9
     - 3,554
   * - ``path_merge`` (b1a1c6c)
     - 1
     - 2,187
     - 526
     - 0
     - 1,947
     - 8
     - 3,239
   * - ``j2k_parser``
     - 1
     - 2,558
     - 234
     - 9
     - 1,693
     - 1
     - 3,044
   * - ``mem_bridge`` A and B, 17 clients
     - 2
     - 1,839, 2,014
     - 290 each
     - 50, 52
     - 564, 572
     - 0
     - 5,217
   * - ``reg_bus`` alone
     - 1
     - 2,307
     - 24
     - 28
     - 668
     - 0
     - 2,411
   * - ``rx_port``
     - 2
     - 702
     - 236
     - 0
     - 694
     - 0
     - 2,348
   * - ``frame_seq``
     - 1
     - 1,324
     - 299
     - 19
     - 1,316
     - 0
     - 1,960
   * - ``cb_dispatch``
     - 1
     - 1,555
     - 80
     - 0
     - 1,321
     - 1
     - 1,715
   * - ``tx_status``
     - 1
     - 975
     - 71
     - 0
     - 402
     - 0
     - 1,117

The unit table above is of commit b1a1c6c. Since then the decoder went
to 3,158 logic cells and seven DP16KD out of context (section Decoder timing),
``reg_bus`` gained two DP16KD for its mirrors and error log, and synthesis
maps adders and compares of up to 10 bits to LUTs.

The block RAM count is 138 of the 208 of the device (16 x 7 in the decoders
and 26 elsewhere), inside the limit of 153. The packer counts 74,789 logic
cells, 89% of the 83,640 of the device. The requirements' limit of under 74%
applies to block RAM, and their LUT figures are estimates, so logic use is
reported and not judged.

The whole design was placed and routed on four seeds (record of the first
full place and route). ``dec_clk`` reached 68.8 to 73.2 MHz against 93.75 and
``mem_clk`` 93.5 to 105.9 MHz against 150, with no hold violation and every
crossing inside its destination period.

Packing faults as given in the specification
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Uncommitted first integration (commit not determined): yosys merged the 36 tristate registers of each SRAM into
  one, which nextpnr cannot place in 36 I/O cells ("Failed to pack flipflop
  'u_sram_b.u_io.float_q_TRELLIS_FF_Q' with 'syn_useioff' set into IOLOGIC").
  Commit b1a1c6c keeps them apart.
- Both: the I/O cell of each data pin gets the output and tristate registers
  on ``mem_clk`` and the capture register on ``sram_rd_clk``, and nextpnr
  refuses two clocks in one I/O cell ("IOLOGIC 'u_sram_b.u_io.g_dq[24].u_pad$IOL'
  has conflicting clocks 'mem_clk' and 'sram_rd_clk'").
