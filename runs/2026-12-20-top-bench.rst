Top-level bench on the integrated design
========================================

The Verilator bench drives ``receiver_top`` at its pins: both RGMII ports
with independently drifting clocks (+100 and -100 ppm with jitter), both SRAMs
modelled at the pins with their two-cycle pipeline and protocol checks, the
video port captured and compared pixel by pixel and trailer by trailer with the
model's expected output, and register reads over SPI at 10 MHz. The PLL
outputs are driven by the bench through a stand-in, because the PLL model
stops Verilator at lock. Scenarios were run with
``tb/top/run_bench.py --bench BENCH --vectors build/vectors --only NAMES``.

Each run is named by the commit of its sources. The first run was made on
sources that were never committed. The last commit before it, 39d3c10,
holds only stub units, so the commit of that run cannot be determined, and
it is named the uncommitted integrated top below.

.. list-table::
   :header-rows: 1

   * - Sources
     - Passed
     - Failed
   * - uncommitted integrated top, commit not determined (seed 300)
     - clean_paced, dr08_gaps_and_bursts, burst_ring_full,
       dr07_dense_last_tile, murphi_c5, reset_pix, reset_rx_a, reset_tx,
       dr04_ring_parity, dr12_spi_stopped_port, dr12_spi_domain_reset
     - dr01_drop_fifo_busy, reset_mem
   * - commit 252eda7 (seed 11)
     - one_link_loss, dr02_loss_tile_edge, clock_stop_fifo_wrap,
       last_datagram_lost_pause
     - skipped_frame_reuse, dr05_head_restart
   * - commit 23935a5
     - reset_rx_b, dr02_loss_tile_edge
     -
   * - commit e78786b, CI subset (``make bench-test``)
     - 3 of 3, with the self-tests
     -

A pass means every frame pixel-exact, every trailer word and CRC, the end
counters, the SRAM protocol checks and the raster checks. Each scenario takes
5 to 14 minutes of simulation for 40 to 140 ms of device time.

Failures, each listed in ``tb/top/known_misses.txt``:

- ``reset_mem``: after the ``mem_clk`` soft reset no frame comes out. The bridge
  flush drops responses that the parser and decoders still wait for, and they
  are not reset with ``mem_clk``.
- ``dr01_drop_fifo_busy``: every frame is pixel-exact, but the RTL decodes
  faster than the model's timing (4.9 ms latency against 15.7 to 39.3 ms), so
  the model skips frames the RTL shows and the counters differ.
- ``skipped_frame_reuse`` and ``dr05_head_restart``: both contain a head restart
  and go wrong after it, which fits the stream-switch fault of DR-19.
- ``dr10_collimated_stall`` and ``murphi_c2`` to ``murphi_c4`` need a decoder hold
  that the bench cannot apply.

Line coverage of ``rtl/`` from the three CI scenarios is 90.2% (4,607 of 5,106
lines, commit 6a5ce19), lowest in ``rtl/regs`` (72%) and ``rtl/parser`` (79%).

Not run on the integrated design: dr01_drop_fifo_empty, dr02_loss_frame_edge,
both dr03 cases, both dr04 link-corruption cases, dr05_mem_reset,
dr05_sequence_wrap, the three dr09 skews, murphi_c1, reset_board, the
full-size 1536 x 1536 sequence, the gate-level run of the top and the
four-state run of the top (Icarus 13 cannot compile five of its units).

Whole list on the integrated design after the area and reset changes
--------------------------------------------------------------------

``make bench-all BENCH_JOBS=5 BENCH_SEED=41`` in a clean clone of commit
4b5e943 ran all 37 scenarios of ``tb/top/scenarios.txt`` (each with its own
seed drawn from 41), in 94 minutes. 30 passed and 7 failed, six of them as
listed.

.. list-table::
   :header-rows: 1

   * - Result
     - Scenarios
   * - pass
     - clean_paced, one_link_loss, dr01_drop_fifo_empty, dr02_loss_tile_edge,
       dr02_loss_frame_edge, dr03_slow_then_fast, dr03_tiles_missing,
       dr04_corrupt_one_link, dr04_corrupt_both_links, dr04_ring_parity,
       dr05_head_restart, dr05_mem_reset, dr05_sequence_wrap,
       dr07_dense_last_tile, dr08_gaps_and_bursts, dr09_skew_0,
       dr09_skew_12us, dr09_skew_100us, dr12_spi_stopped_port,
       dr12_spi_domain_reset, last_datagram_lost_pause, clock_stop_fifo_wrap,
       burst_ring_full, reset_rx_a, reset_rx_b, reset_mem, reset_pix,
       reset_tx, reset_board, murphi_c5_same_datagram_both_ports
   * - listed miss
     - dr01_drop_fifo_busy (model timing), skipped_frame_reuse (model
       timing in the line-rate burst), dr10_collimated_stall,
       murphi_c2_held_slot_restart, murphi_c3_always_second_link,
       murphi_c4_both_ports_reset_draining (no decoder hold in the bench)
   * - new miss, now listed
     - murphi_c1_old_stream_after_sync (seed 72): every frame exact, but
       ``MERGE_DUPLICATES`` plus ``MERGE_LATE`` is 240 against 247

Lines from the run::

  FAIL murphi_c1_old_stream_after_sync: counter 0x31 MERGE_DUPLICATES is 0, expected a sum of 247 with 0x32 (240) (678 s)
  PASS reset_mem (687 s)
  PASS dr05_head_restart (824 s)
  PASS dr05_mem_reset (798 s)
  listed misses that failed: 6, unlisted failures: 1, listed misses that now pass: 0
  30 passed, 7 failed

Against the earlier runs, ``reset_mem`` and ``dr05_mem_reset`` now pass
because the decode side restarts with a ``mem_clk`` reset, and
``dr05_head_restart`` passes with the stream-end rule of the parser and the
per-slot release of the merge. The commit differs from the one that landed
in the receive counter update and the Gray conversion of ``async_fifo``,
which the three CI scenarios (``make test``) ran on.

Run time and early results as given in the specification
--------------------------------------------------------

The text and tables below stood in the specification, sections Run time and
Results of the top-level testbench, until the specification was cut back to
the design. Times of day are replaced by the commit they refer to.

Run time
~~~~~~~~

Every figure below is the bench's own summary line or the runner's time.

.. list-table::
   :header-rows: 1

   * - Design
     - Run
     - Simulated
     - Wall time
     - Rate
   * - skeleton with stub units
     - all 37 scenarios, seed 200, 3 jobs
     - 5,321 ms
     - 6,281 CPU s, 35 min
     - 0.85 ms/s
   * - integrated top
     - ``dr08_gaps_and_bursts``, seed 3
     - 43.2 ms
     - 239 s
     - 0.18 ms/s
   * - integrated top
     - ``reset_pix``, seed 305
     - 141.8 ms
     - 780 s
     - 0.18 ms/s

The short scenarios add up to 5.3 s of simulated time, which is about eight
CPU hours on the integrated design, so the whole list cannot run in a CI stage
of ten minutes. The CI stage runs the three shortest scenarios. ``make
bench-test BENCH_SEED=500`` on commit e78786b or its child 070a653, which
have the same commit time, so which of the two ran cannot be determined, took 9 min 13 s
with three jobs, of which about 4 minutes were the rebuild after an RTL
change, and passed all three (``dr08_gaps_and_bursts`` 219 s,
``burst_ring_full`` 359 s, ``dr07_dense_last_tile`` 364 s). Shorter traces
from the vector tool would be needed to run every scenario in CI.

Results of the early runs
~~~~~~~~~~~~~~~~~~~~~~~~~

Run of ``run_bench.py --jobs 3 --seed 300`` against the uncommitted
integrated top (before the later RTL changes, commit not determined, because
the last commit before it, 39d3c10, holds only stub units), stopped after 13
of 36 scenarios to free
the machine for the coverage run.

.. list-table::
   :header-rows: 1

   * - Scenario
     - Result
     - Time
     - Note
   * - ``dr08_gaps_and_bursts``
     - pass
     - 239 s
     - separate run, seed 3
   * - ``burst_ring_full``
     - pass
     - 376 s
     -
   * - ``dr07_dense_last_tile``
     - pass
     - 403 s
     -
   * - ``dr01_drop_fifo_busy``
     - fail
     - 608 s
     - the design decodes faster than the model's timing, see below
   * - ``murphi_c5_same_datagram_both_ports``
     - pass
     - 639 s
     -
   * - ``clean_paced``
     - pass
     - 678 s
     -
   * - ``reset_pix``
     - pass
     - 780 s
     -
   * - ``reset_rx_a``
     - pass
     - 759 s
     -
   * - ``dr12_spi_stopped_port``
     - pass
     - 730 s
     -
   * - ``reset_mem``
     - fail
     - 1,130 s
     - no frame after the ``mem_clk`` reset, see below
   * - ``dr04_ring_parity``
     - pass
     - 856 s
     -
   * - ``dr12_spi_domain_reset``
     - pass
     - 781 s
     -
   * - ``reset_tx``
     - pass
     - 769 s
     -

In ``dr01_drop_fifo_busy`` every frame that came out was exact in its pixels,
but the trailer latency of frames 3 to 8 was 4.88 ms against the model's
15.68 to 39.31 ms, the design skipped no frame where the model skipped
several (``FRAMES_SKIPPED`` 0 against 17), and the overflow and loss counters
differ (``RX_OVERFLOW`` of port B 725 against 409, ``MERGE_LOST`` 23 against
407). The scenario is bound by timing, and the model's decode and wavelet
times are well above the design's here.

In ``reset_mem`` frame 0 was exact. After the ``SOFT_RESET`` of ``mem_clk`` at
50.15 ms no frame came out, so frames 2 and 3 are missing, ``FRAMES_OUT`` reads
0 against 2 and ``PARSER_RESYNCS`` and ``PARSER_HEADER_ERRORS`` read 1 against
0. The same run also flagged an SRAM access at 50154.817 us, which was the
access launched by the edge that asserted the reset. That is allowed, and the
rule above was narrowed after this run.

Both failures, and the four scenarios that need a decoder hold, are in
``tb/top/known_misses.txt``. A later run on commit 23935a5 (seed 600) passed
``reset_rx_b`` (604 s) and ``dr02_loss_tile_edge`` (590 s) and failed
``reset_mem`` again with the same counts, without the SRAM access. The other
21 scenarios, ``reset_board`` among them, have not run against the integrated
top.

The cause was the bridges dropping the requests in flight at the ``mem_clk``
reset, which left the parser, the dispatcher and the decoders waiting. With
the decode work reset and the bridge flush rule (section Resets of one
domain), ``reset_mem`` passed on seed 1 (3 of 3 frames, 0 pixel mismatches,
702 s) and seed 7 (667 s), and ``dr05_mem_reset`` passed on seed 7 (783 s).
On seeds 3, 5 and 9 the same build passed ``burst_ring_full``,
``dr07_dense_last_tile``, ``reset_pix``, ``dr04_ring_parity``,
``reset_rx_a``, ``last_datagram_lost_pause``, ``dr12_spi_stopped_port``,
``clock_stop_fifo_wrap`` and ``reset_tx``. These runs were made on the
sources that introduced the two changes and have not been repeated on the
current top level.

The head restart was fixed in the parser (hold parked on the stream end), in
the top level (stream end gate) and in ``path_merge`` (per-slot release, frame
time of a cut frame). On those sources, with ``run_bench.py --seed 11``,
``dr05_head_restart`` passed (941 s, and 940 s on seed 23), as did
``burst_ring_full``, ``last_datagram_lost_pause``,
``murphi_c5_same_datagram_both_ports`` and ``clean_paced``.
``skipped_frame_reuse`` failed with the same numbers as before the change,
and its first mismatches lie in frames 0 to 4, before the restart in frame 12.
``murphi_c1_old_stream_after_sync`` (bench seed 12) failed: after its
``mem_clk`` soft reset no frame of the new stream came out (``FRAMES_OUT`` 0
against 3, ``BLOCKS_ROLLED_BACK`` 4 against 0). That scenario has no stream
switch, and its symptom is the one of ``reset_mem`` before the decode work
reset. It has not been run on sources with both changes.

Line coverage of ``rtl/`` from ``make bench-coverage
BENCH_COVERAGE_LIST=tb/top/scenarios_ci.txt BENCH_SEED=400``, that is the
three CI scenarios on commit 6a5ce19, all three passing:

.. list-table::
   :header-rows: 1

   * - Folder
     - Lines hit
     - Lines
     - Coverage
   * - ``rtl`` (``receiver_top.sv``)
     - 78
     - 80
     - 97.5%
   * - ``rtl/dispatch``
     - 265
     - 270
     - 98.1%
   * - ``rtl/idwt``
     - 515
     - 522
     - 98.7%
   * - ``rtl/lib``
     - 110
     - 125
     - 88.0%
   * - ``rtl/merge``
     - 524
     - 602
     - 87.0%
   * - ``rtl/parser``
     - 842
     - 1,068
     - 78.8%
   * - ``rtl/platform``
     - 131
     - 132
     - 99.2%
   * - ``rtl/regs``
     - 200
     - 277
     - 72.2%
   * - ``rtl/rx``
     - 258
     - 283
     - 91.2%
   * - ``rtl/t1``
     - 975
     - 986
     - 98.9%
   * - ``rtl/top``
     - 43
     - 47
     - 91.5%
   * - ``rtl/tx``
     - 178
     - 189
     - 94.2%
   * - ``rtl/video``
     - 488
     - 525
     - 93.0%
   * - total
     - 4,607
     - 5,106
     - 90.2%

The lines are Verilator's line coverage points, merged with
``verilator_coverage --write-info``. The parser's resync paths and the
register bus's less used registers account for most of the misses, and the
error scenarios outside CI should raise them. ``make bench-gate`` and
``make bench-full`` have not run on the integrated design. On the skeleton,
``make bench-gate`` built the netlist bench and failed ``dr08_gaps_and_bursts``
for the same reason as the RTL (no video from the stubs).
