Getting the full design onto the device
=======================================

The receiver packed to 97,833 logic cells against the 83,640 of the
LFE5U-85F (``runs/2026-12-20-full-design-fit.rst``). Three kinds of change
brought it to 74,772 cells in the CI netlist. Each row below is a synthesis of
the whole design with ``flow/synth.sh`` on a copy of the sources, followed by
the packer (``nextpnr-ecp5 --pack-only``) and ``flow/fit_check.py``.

The baseline is the sources of commit 7c54813.

.. list-table::
   :header-rows: 1

   * - Sources and flow
     - Synthesis
     - LUT4
     - CCU2C
     - DPR16X4
     - DP16KD
     - Logic cells
   * - commit 7c54813, baseline
     - units as modules
     - 67,190
     - 8,839
     - 965
     - 120
     - 97,833 (117%)
   * - new ``t1_stream``
     - units as modules
     - 62,239
     - 7,239
     - 965
     - 120
     - 88,210 (105%)
   * - the same with ``-cmp2softlogic``
     - units as modules
     - 62,215
     - 6,751
     - 965
     - 120
     - 86,582 (104%)
   * - the same with adders of up to 10 bits in LUTs
     - units as modules
     - 65,228
     - 4,400
     - 965
     - 120
     - 81,873 (98%)
   * - the same
     - flat
     - 63,075
     - 3,956
     - 953
     - 118
     - 78,556 (94%)
   * - plus the tier-1 core cuts (a461f4e)
     - units as modules
     - 62,441
     - 4,448
     - 597
     - 136
     - 77,038 (92%)
   * - 4b5e943, all cuts (``make pack`` in a clean clone)
     - units as modules
     - 60,541
     - 4,265
     - 607
     - 138
     - 74,772 (89%)

Carry chains
------------

The packer reported 82,507 LUT4 sites but 88,210 logic cells for the second
row. A 16-bit adder alone packs to 22 cells for 16 carry LUTs, because
nextpnr adds about six cells to every chain, and the design had close to a
thousand chains, most of them short counters and compares. We tried the
threshold below which ``$alu`` cells go to plain LUTs on ``t1_decoder`` alone
(``techmap -map +/techmap.v t:$alu r:Y_WIDTH<=N`` between the two halves of
``synth_ecp5 -cmp2softlogic``, then ``nextpnr-ecp5 --out-of-context --freq
125 --placer static``):

.. list-table::
   :header-rows: 1

   * - Adders in LUTs up to
     - Logic cells
     - Fmax (MHz)
   * - none (``-cmp2softlogic`` only)
     - 3,708
     - 103.9
   * - 6 bits
     - 3,510
     - 109.0
   * - 8 bits
     - 3,494
     - 102.6
   * - 10 and 12 bits
     - 3,448
     - 107.3
   * - 16 bits
     - 3,494
     - 91.2
   * - 24 bits
     - 3,505
     - 99.6
   * - all (``-noccu2``)
     - 3,518
     - 96.0

Ten bits is the flow setting. ``idwt53`` went from 4,448 to 4,046 cells and
169.4 to 176.8 MHz with it, ``path_merge`` from 3,446 to 3,346 cells and 159.2
to 152.1 MHz (one seed each, 200 MHz requested).

Unit changes
------------

- ``t1_stream``: the check pipeline became a tracker of unread groups, 1,039
  to 526 LUT sites, cycle behaviour unchanged.
- ``t1_decoder``, ``t1_mq``, ``t1_fetch``: narrower column queue, fetch queue
  and magnitudes in block RAM (a seventh DP16KD), wired context offsets, 2,768
  to 2,605 LUT sites and 40 to 17 LUT RAMs. With both and the flow change the
  decoder packs to 3,158 cells out of context, from 4,355.
- ``reg_bus`` and ``stat_mirror``: mirror words in block RAM instead of a
  64-word multiplexer. ``rx_port``, ``ip_udp_filter``, ``tx_status`` and
  ``cb_dispatch`` shrank as well, about 3,080 LUT sites in all for two DP16KD.
- Tried and left out: a cheaper read side for ``async_fifo`` saved 454 logic
  cells in the whole design, but left ``rd_data`` undefined while
  ``rd_valid`` is low and relied on the block RAM holding its output with the
  clock enable low, which no test of ours covers on the device.

Synthesizing the large units as modules costs about 4% (81,873 against 78,556
cells on the same sources). We placed and routed the flat netlist of commit
e6c4daf (71,304 cells, 85%, 136 DP16KD, 21 minutes of synthesis) on four
seeds side by side. After 50 minutes the router was still ripping up, with 69 k
to 193 k arcs left and each thousand iterations taking 30 to 210 s instead of
about one, so we stopped it. The modular netlist of the same design at 92%
(commit a461f4e) had routed on two seeds in 48 and 58 minutes, so place and
route stays on the modular netlist that CI also packs.

Still open
----------

The requirements limit logic to under 74% (61,893 cells). The design is at
89% in the netlist that is placed. Sixteen decoders take about 50,500 cells of it, against
32,000 in the resource table of the requirements.
