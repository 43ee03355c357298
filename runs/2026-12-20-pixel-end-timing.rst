Pixel end timing and resources
==============================

``idwt53``, ``frame_seq`` and ``video_out`` were each timed alone while they
were brought up. The text and tables below stood in the specification until
the specification was cut back to the design. Later runs of the same units
are in the record of the out-of-context runs.

The runs do not name their sources. They entered the repository in commit
7c0d521, so they are of that commit's sources or earlier ones, and the exact
commit cannot be determined. "Final RTL" below means the RTL of that time.

Each unit was timed alone in two ways. The platform's ``flow/ooc.sh``
(``synth_ecp5 -nowidelut``, then ``nextpnr-ecp5 --85k --package CABGA381
--speed 8 --out-of-context --placer static``) is the reference. Our own runs
used ``synth_ecp5`` without ``-nowidelut`` and the same nextpnr command with
seeds 1 to 3. All figures below are for the final RTL.

.. list-table::
   :header-rows: 1

   * - Unit
     - Target
     - ``flow/ooc.sh``
     - Own runs (seed 1, 2, 3)
     - Logic cells
     - Flip-flops
     - DP16KD
   * - ``idwt53``
     - 200 MHz
     - 161.4 MHz, missed
     - 206.5, 210.0, 197.5 MHz
     - 4,448
     - 4,042
     - 9
   * - ``frame_seq``
     - 200 MHz
     - 186.9 MHz, missed
     - 196.7, 212.1, 207.3 MHz
     - 2,222
     - 1,316
     - 0
   * - ``video_out``
     - 104 MHz
     - 137.9 MHz, met
     - 154.2 MHz (seed 1)
     - 367
     - 140
     - 0

Logic cells and flip-flops are from ``flow/ooc.sh``. The line FIFO adds one
DP16KD. No unit uses a multiplier. All nine DP16KD of ``idwt53`` are in the
36-bit mode with both output registers on.

The two 200 MHz units are not closed under the reference flow. The static
placer spreads widely on the same netlist: over the last versions of
``idwt53``, which differ only in a few control flags, our runs gave 161 to
215 MHz, and ``flow/ooc.sh`` gave 161 to 194 MHz. The worst paths left are
control paths of four to six LUT levels in which routing takes two thirds of
the delay: the issue decision of a level engine into its counters and pair
queue, the unpacker's pair and pop decision, and in ``frame_seq`` the reader's
push decision into its counters. The datapath adders are one per stage and do
not appear among the worst paths.

Against the budgets, ``idwt53`` uses 9 of its 12 block RAMs and 4,448 logic
cells against about 3,600, 24% over. The 23-bit datapath, which keeps the
result exact for any content of an 18-bit field, and the registers added for
timing (rounding offsets prepared a stage ahead, registered queue flags, a
registered arbiter choice) account for most of it. ``frame_seq`` and
``video_out`` use 1 of 6 block RAMs and 2,589 logic cells against about
1,500, 73% over. The trailer contents are the largest part: with the trailer
field selection removed in a scratch copy, ``frame_seq`` drops by about 550
LUT4, because the snapshots and sums behind it go too. The CRC-32 alone is
about 140 LUT4 and the tile grid mask about 110 cells. Both overruns are open.

The timing history, one change per run, went from 108 MHz (``idwt53``) and
119 MHz (``frame_seq``) to the figures above. The changes that mattered were:
the arbiter choice made from registers only and acting a cycle later, credits
and queue flags kept as registers and released a cycle late, the sign
conversion started from registers, the clip moved ahead of the pixel queue,
wrap tests kept as flags, and the frame sequencer's admission, swap, age test
and trailer selection registered, with a two-entry queue in front of the line
FIFO.
