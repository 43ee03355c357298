Development benches
===================

The development benches in ``tb/rx``, ``tb/merge``, ``tb/tx``, ``tb/t1``,
``tb/idwt`` and ``tb/video`` served the bring-up of their units. The text and
tables below, with their cases, results and planted bugs, stood in the
specification until the specification was cut back to the design.

The runs do not name their sources. They entered the repository in commit
7c0d521, so they are of that commit's sources or earlier ones, and the exact
commit cannot be determined.

Receive, merge and status reply benches
---------------------------------------

These development benches served bring-up. The unit benches of the
verification are written from this specification.

.. list-table::
   :header-rows: 1

   * - Bench
     - Cases
     - Result
   * - ``tb_rx_port``
     - 6 good datagrams (1,448, 5 and 1 bytes, EOFM, sequence 2^32 - 1),
       bad FCS, RX_ER twice, 2 truncations, a 10-byte runt, 10 filter and 9
       transport faults, one overflow, two frames back to back, in-band link
       status
     - every counter exact, 1,649 committed words compared
   * - ``tb_merge_datapath``
     - ``rx_port``, ``async_fifo`` with commit, port reader and ring writer,
       12 datagrams with 4 repeated copies and an EOFM, random SRAM stalls
     - 12 slots of 362 words compared
   * - ``tb_path_merge``
     - clean stream with 12 us skew, loss on one link, loss on both, a lost
       last datagram closed by its EOFM, copies 200 us late, copies 0 to 3
       cycles apart, 1,200 datagrams behind a held release, A always 12 us
       behind B with B losing a datagram whose slot is held (case C3), port
       reset of B,
       head restart across 2^32, both ports reset with a stalled datagram
       (case C4), a burst into a port reset while A lost a datagram, a
       ``mem_clk`` reset in mid-frame, no live port for longer than the dead
       time
     - token order, token fields and ring contents checked for every data
       token, no delivered datagram declared lost, ``link_next`` never behind
       R, the full tag on every duplicate, counters (3,355 data tokens)
   * - ``tb_tx_status``
     - 5 reports with both links, one link and replies disabled
     - 7 replies decoded, FCS, header checksum and every field

Each bench was seen to fail on a planted bug, shown in the table below. The
``mem_clk`` reset case found a real fault: a port reader stepped through
header words during the table sweep without taking them from the FIFO.

.. list-table::
   :header-rows: 1

   * - Bench
     - Planted bug
     - Result
   * - ``tb_rx_port``
     - even instead of odd lane parity
     - 1,649 errors
   * - ``tb_rx_port``
     - the 1,448-byte rule for datagrams without ``LAST`` removed
     - 4 errors
   * - ``tb_rx_port``
     - MF bit not checked
     - 4 errors
   * - ``tb_merge_datapath``
     - padding words without parity
     - 342 errors
   * - ``tb_merge_datapath``
     - payload word count rounded down
     - 347 errors
   * - ``tb_path_merge``
     - ports in reset not waited for while their FIFO holds data
     - 2 errors
   * - ``tb_path_merge``
     - ``link_next`` not dragged along with R
     - 4 errors and more (``link_next`` behind R)
   * - ``tb_path_merge``
     - forwarding of the newer tag write removed
     - passes, equivalent here (see the pipeline)
   * - ``tb_path_merge``
     - a stalled datagram moves ``link_next`` past q (case C2)
     - passes, see below
   * - ``tb_tx_status``
     - other-link flag taken from the own link
     - 1 error
   * - ``tb_tx_status``
     - header checksum not folded
     - 7 errors

The case C2 copy passes because a stalled head is selected again every three
cycles and the reader's freeze lines the two up, so the stalled datagram is
always in stage 1 or 2 when the reader tests R. We found no stimulus that
breaks that alignment, so the bench does not cover the rule.

The dead-link case runs with ``DEAD_TICKS`` set to 40.

Case C3 is covered in its short form, the wrap itself takes 2^31 datagrams.
Not covered by the benches: case C1, a second head restart while one
is pending (the merge stalls it, the merge rules leave it open), the 1 ms
switch timer with an empty live FIFO, and receive FIFO overflow at the merge
side.

Tier-1 decoder bench
--------------------

``tb/t1/t1_bench.cpp`` is a development Verilator bench (not the unit bench of
the model comparison). It reads the tier-1 vector file, puts each record into
SRAM A and each code-block's bytes into ring slots at a varying slot and
offset (so blocks cross slot boundaries), writes odd parity with the listed
parity errors, and compares every coefficient word, ``done_passes`` and
``done_rolled_back`` with the file. With ``--check-cycles`` it also requires
``done_cycles`` to equal the file's count plus the bench latency. The SRAM
models answer after a fixed latency, and ``--stall`` drops ``req_ready`` at
random.

``make t1-test`` lints the unit, runs 60 clean and 120 mixed cases with the
cycle check, runs the mixed cases again with 20% stalls, and again with a
reset in the middle of every fourth block, and then runs two planted files
that must fail: one coefficient changed, and one cycle count changed. For the
reset the SRAM models drop the responses they owe, and the bench holds the
job valid through the reset, so the decoder takes it in the first cycle it
accepts a job and must then decode the block as if nothing had happened.

.. list-table::
   :header-rows: 1

   * - Run
     - Cases
     - Result
   * - ``t1_bench`` on ``codec_t1_vectors --count 300 --seed 31 --clean``,
       ``--check-cycles``
     - 300
     - 300 passed, cycles equal to the model plus 12 on every case
   * - ``t1_bench`` on ``codec_t1_vectors --count 600 --seed 32`` (213
       rolled back, parity and erasure cases), ``--check-cycles``
     - 600
     - 600 passed, cycles equal to the model plus 12 on every case
   * - ``t1_bench`` on the 2,000-case mixed set of ``make codec-vectors``,
       ``--stall 30 --latency 14``
     - 2,000
     - 2,000 passed
   * - ``t1_bench`` on the 600 mixed cases above, ``--reset-every 3 --limit
       150``
     - 150, 50 reset in mid-block
     - 150 passed, cycles equal to the model plus 12
   * - ``make t1-test``
     - 60 + 120 + 120 + 120
     - passed in 118 s, both planted files failed as they must

The unit bench of the model comparison (``tb/unit/t1/run.sh build/t1rtl/unit_ci
ci``) passes on this RTL: 600 clean cases with exact cycles at latencies 1 to
15, 600 mixed cases with exact cycles, 30% stalls of ``done_ready`` and 22
resets, and 600 mixed cases with 70% ``req_ready``, latencies up to 16 and 29
resets. Its planted faults are all caught. It also counts ring reads past the
end of the block, because the ring reader starts with the first record word,
before the pass lengths are in, and reads at most 16 words ahead:

.. list-table::
   :header-rows: 1

   * - Case set
     - Reads past the block
   * - ``mixed_exact``
     - 25 in 4 cases
   * - ``mixed_stall``
     - 10 in 4 cases
   * - ``zero_pass``
     - 30 in 4 cases

Not covered by these runs: records with more passes than their planes allow
(the decoder stops at ``1 + 3 (Mb - 1 - zero)`` passes), and pass lengths that
run past the ring contents of the block.

Wavelet and video benches
-------------------------

Two development benches exist, each a Verilator C++ bench with its own
reference.

- ``tb/idwt/run.sh`` checks ``idwt53`` against a whole-tile 5/3 synthesis
  written from the standard (interleave, 1D synthesis of every row, then of
  every column, with periodic symmetric extension), on scene-like tiles made
  by the bench's own forward transform (which also checks the round trip is
  lossless), random coefficients within the profile's bit-planes, random and
  alternating full 17-bit magnitudes, lost-block masks (one block, all 19, and
  mixed) and a discarded tile. It checks every pixel word and that each is
  written once, the read addresses, at most 16 reads and 16 writes
  outstanding, the buffer return and its order against ``tile_written``. The
  bench also runs the model's own inverse transform on every tile and checks
  that it equals the bench's reference before the offset and clip, so the
  RTL matches the model on every tile of the bench.
- ``tb/video/run.sh`` runs ``frame_seq``, the platform's ``async_fifo``,
  ``sync_bit``, ``pulse_sync`` and ``video_out`` with unrelated clocks of
  150 MHz and 78.125 MHz, an SRAM B port model with random stalls and
  latency, and a tile source. Fifteen frames of 512 x 256 and one of
  256 x 512 cover a damaged tile with block counts, a slow frame followed by
  a fast one, two skips at the limit, a frame cut short by the next frame's
  tile, a completed-by-loss flag and a frame whose time is never reported.
  It checks HSYNC period and width, the DE position, VSYNC lines, the
  blanking count, every pixel, every trailer field including the CRC, the
  latency against the port within two ticks, the skip reports, the counters
  and the error events (exactly one 0x01 and one 0x02, no underrun). A
  second run adds a ``pix_clk`` reset and a ``mem_clk`` reset in mid-frame,
  and a third runs five 1536 x 256 frames at 1,600 clocks per line, the
  full line width, with no underrun and no event.

Both benches build with ``--x-assign unique --x-initial unique`` and run with
random initial values (``+verilator+rand+reset+2``, seeds 7 and 9, and 123 for
the wavelet bench once by hand).

Each check was seen to fail on a planted bug in a copy of the RTL or bench:

- the rounding offset of the column step dropped in ``idwt_level``: tile
  pixels differ;
- the model run with two levels instead of three: reference differs from
  the model;
- the damage map formed without the tiles not written: damage map and flags
  of the cut frame;
- the CRC polynomial changed in its lowest bit: trailer CRC of every frame;
- HSYNC one clock longer: HSYNC width;
- event code 0x01 changed: frame_seq events.

Not covered by these benches: the model's frame sequencing and trailers (the
video bench uses its own expectations), tile grids other than 2 x 1, 1 x 2 and
6 x 1 in the video bench, a full time queue (event 0x03), ``VID_HTOTAL`` or
``VID_VBLANK`` changed while running, an underrun on purpose, and the DP16KD
in its 36-bit mode, which runs only as the behavioural model in ``line_ram``.
