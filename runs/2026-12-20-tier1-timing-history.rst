Tier-1 decoder timing during development
========================================

The decoder was brought from 42.8 MHz towards the 125 MHz out-of-context
target of DR-11 one change at a time. Each row of the first table is one run
after the change named in it. The text and tables below stood in the
specification, section Decoder timing, until the specification was cut back to
the design. The run that met the target is recorded in
``runs/2026-12-21-tier1-timing.rst``.

Sources. The rows of the first table were run on working copies before the
decoder was first committed (commit ecd5206), so their commits cannot be
determined. The first version in the platform flow (5,911 ``TRELLIS_COMB``) is
the decoder that commit 252eda7 cut to 4,355 cells. The ``t1_decoder`` row of
the second table is the netlist after the tier-1 timing work, merged in
commit 9e05937. The ``t1_stream`` row and the ``t1_mq`` and scan figures are
of earlier versions whose commits are not recorded.

Out-of-context runs of the whole decoder, with ``yosys`` (``read_slang``,
``synth_ecp5 -nowidelut``) and ``nextpnr-ecp5 --85k --package CABGA381 --speed
8 --out-of-context --freq 125 --placer static``. Each row is one run after the
change named in it. Run-to-run placement differences are several MHz, so two
neighbouring rows can differ in either direction for the same logic depth.

.. list-table::
   :header-rows: 1

   * - Change
     - Fmax (MHz)
     - LUT4
   * - first version
     - 42.8
     - 6,659
   * - stream groups queued, one formed per cycle
     - 73.2
     - 5,536
   * - pass limit registered, raw cycles never move the window, LPS shift from the state index
     - 72.9
     - 5,521
   * - byte queue takes a word at the count before the pops
     - 83.7
     - 5,448
   * - renormalization candidates in parallel, stream shift one cycle late, one group inserted per cycle, group sizes instead of start flags
     - 76.0
     - 4,636
   * - raw and MQ consume split, Qe table with shift and normalized Qe
     - 65.8
     - 4,646
   * - column queue head in a register, registered fill flags
     - 72.0
     - 
   * - stream room test and former independent of this cycle's take
     - 90.5
     - 
   * - lookup context always from the pick register
     - 89.4
     - 4,981
   * - end of segment in a flop
     - 79.3
     - 
   * - ring reader as head word and lane pointer (lane select written as a product, which mapped to a multiplier)
     - 55.2
     - 4,475
   * - lane select as a case
     - 83.9
     - 4,433
   * - marker test of each lane precomputed in the ring reader
     - 96.5
     - 4,222
   * - fill flags without an adder in front of the compare
     - 92.5
     - 4,226
   * - rows after the pick and the far scan flag registered
     - 93.0
     - 4,275
   * - sample update formed for both decisions
     - 90.2
     - 
   * - skip state in its own flop
     - 92.0
     - 4,240
   * - skip exit without the pop
     - 95.6
     - 4,254
   * - entry of the next column formed twice (near and far scan) instead of
       through an input mux
     - 98.1
     - 4,547

The table above ends with the first version run in the platform flow
(100.6 MHz, 5,911 ``TRELLIS_COMB``). Since then the stream keeps a tracker of
unread groups instead of its four-stage check pipeline, the fetch word queue
and the low magnitudes in flight moved into block RAM, the column queue
entries are 24 bits wide, and synthesis maps adders and compares of up to 10
bits to LUTs (``-cmp2softlogic`` and the ``$alu`` techmap of
``flow/synth.sh``). The current decoder gives the figures below with the
platform flow (``flow/ooc.sh UNIT 125``, which adds ``--timing-allow-fail`` so
that it always writes its report), one run each on the default seed.

.. list-table::
   :header-rows: 1

   * - Unit
     - Fmax (MHz)
     - LUT4
     - CCU2C
     - FF
     - DPR16X4
     - DP16KD
     - ``TRELLIS_COMB``
   * - ``t1_decoder``
     - 133.1
     - 2,779
     - 159
     - 1,199
     - 17
     - 7
     - 3,281
   * - ``t1_stream``
     - 158.1
     - 491
     - 11
     - 132
     - 0
     - 0
     - 523

The 125 MHz target is met on the default seed and on seeds 1 to 3 (127.3,
129.9 and 126.0 MHz). The lookup cycle forms the next-symbol candidates and registers
them, so the decode cycle only selects by the decision, and the stream, the MQ
carry, the pass entry and the ring reader had their late signals moved to the
last select (``runs/2026-12-21-tier1-timing.rst``). The cycle count did not
change. The ``t1_stream`` row is of an earlier version. Earlier, with the
five-DP16KD decoder, the MQ decoder alone (``t1_mq`` as top) closed at 150.9
MHz and the candidate logic of the scan with registered inputs and outputs at
141.0 MHz. Synthesis reports an ``abc`` assertion in its ``&mfs``
step on this design (``Abc_LitIsCompl``), after which the mapping of that
step continues unoptimized.
