Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each finding below comes with the concrete case
that broke the plan, the fix that went into the plan or the specification,
and the test or run that covers it. Rows DR-14 to DR-17 come from a second
reading of the plan and the requirements. Rows DR-18 and DR-24 to DR-28 record
later changes to the architecture, and rows DR-19 to DR-23 come from the review
of those changes, which worked cases through the changed rules and the RTL.
Row DR-29 is a fault seen at the pins of the whole receiver after those
changes, and rows DR-30 and DR-31 are seen on its routed layout. The status of each test and run is in the README
and in the run records.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - Link A stops in mid-datagram with its FIFO empty at pointer 5,888.
       The receive side clears its write pointer, the merge reads 10,496
       stale bytes as a datagram and fills the slot before link B's good copy,
       which is then dropped as a duplicate.
     - high
     - Only whole, checked datagrams are committed. A port reset returns the
       uncommitted write position to the last commit point, the merge drains
       the committed datagrams and acknowledges, and the port leaves reset
       after the acknowledgement and 100 us of steady clock.
     - ``dr01_drop_fifo_empty``, ``dr01_drop_fifo_busy``, async FIFO unit
       bench
   * - DR-02
     - Datagram k-1 is lost in tile t's resolution-3 body and datagram k
       holds the SOT of tile t+1. A scan for SOP alone takes t+1's packets as
       tile t's.
     - high
     - The scan matches SOP, SOT and SOC. Tiles are placed by Isot or by the
       transport frame and tile fields, and an SOP is taken only with an Nsop
       above the last one in its tile.
     - ``dr02_loss_tile_edge``, ``dr02_loss_frame_edge``, model parser
       tests
   * - DR-03
     - Frame F finishes while the raster is at line 1,094 of F-1. A swap on
       completion shows the top of F-1 and the rest of F under F-1's damage
       map, with stale tiles unflagged.
     - high
     - Buffers swap only in vertical blanking, ``idwt53`` stalls while both
       buffers are busy, and every tile not written for the frame is flagged.
     - ``dr03_slow_then_fast``, ``dr03_tiles_missing``
   * - DR-04
     - A flipped bit in a raw refinement pass keeps its length and padding,
       so no termination check sees it and the tile goes out unflagged.
     - high
     - A CRC-32 over each payload, made where the codestream is made and
       checked by ``rx_port``, odd parity per byte in the ring, and recovery
       figures scored against the clean source image.
     - ``dr04_corrupt_one_link``, ``dr04_corrupt_both_links``,
       ``dr04_ring_parity``, model escape-rate run
   * - DR-05
     - A head restart drops the sequence from 7,340,032 to 0, no rule fires,
       and the loss timer moves the reader at 5,000 slots/s against 36,480
       datagrams/s, so video never returns.
     - medium
     - Per-slot sequence tags, an accept window [R, R+1,024) in serial
       arithmetic, R from the next first-of-frame datagram after a reset, and
       a stream number in the transport header (DR-18).
     - ``dr05_head_restart``, ``dr05_mem_reset``, ``dr05_sequence_wrap``,
       Murphi message model
   * - DR-06
     - The resolution-3 header is parsed while the last code-block's bytes
       are 23 datagrams behind, so that decoder reads 28 ms old data and a
       clean tile is flagged on every tile.
     - high
     - A packet's records are published only after the ring reader has
       passed the end of its body, with an erasure flag per pass.
     - ``clean_paced``
   * - DR-07
     - Frame N's dense last tile finishes 0.9 ms after its last datagram and
       frame N+1's flat first tile after 0.1 ms. A swap on the next frame's
       first tile shows N without its last tile.
     - high
     - Tiles are released strictly in frame and tile order after their
       SRAM A writes are acknowledged, and a frame completes only after all
       its tiles.
     - ``dr07_dense_last_tile``
   * - DR-08
     - The head pauses between frames. 200 us after the last datagram before
       the pause the next slot is declared lost, erasing the main header of
       every frame in a clean stream.
     - medium
     - A slot is declared lost only after a later sequence number is known
       to have been sent. A silent link is idle. The link format states
       pacing, the 100 us skew and EEE off.
     - ``dr08_gaps_and_bursts``
   * - DR-09
     - Link B's copy arrives 12.3 us after A's, after the reader has passed
       and cleared the slot. It is written again and parsed 1,024 datagrams
       later as the next sequence number.
     - medium
     - Copies older than R are dropped, each slot keeps its sequence tag,
       and a slot is freed only when its decoders are done.
     - ``dr09_skew_0``, ``dr09_skew_12us``, ``dr09_skew_100us``, Murphi
       message model
   * - DR-10
     - At 4:1 the ring holds 56 ms of stream, so a stall gives 51.8 ms
       latency, and a 33.28 ms raster drains a backlog by only 0.053 ms a
       frame.
     - high
     - ``pix_clk`` at 78.125 MHz gives a 31.95 ms raster that drains
       1.38 ms a frame, and a frame that cannot start within 45 ms of its last
       datagram is skipped, counted and reported.
     - ``dr10_collimated_stall`` passes with the decoders held from the
       bench on seed 44 (commit ae7faab, record of the SRAM A write path); on
       seed 4242 it did not finish in 1,800 s. Full-length noisy run at
       1,536 x 1,536 (latency 1.74 ms, record of the full-length runs)
   * - DR-11
     - Context selection, a 19-way state mux, the Qe table, two carry chains
       and renormalization in one cycle take 10.1 to 12.5 ns against 8.0 ns at
       125 MHz.
     - medium
     - The next state and Qe are computed for both decision values and
       selected after the decision. Two cycles per symbol is the fallback if
       the cycle model shows it fits.
     - out-of-context run of ``t1_decoder`` at 125 MHz, cycle model on the
       reference scenes. Met: ``flow/ooc.sh t1_decoder 125`` gives 133.1 MHz,
       and seeds 1 to 3 give 127.3, 129.9 and 126.0 MHz (3,281 logic cells),
       with the cycle count unchanged
   * - DR-12
     - At 12.5 MHz the synchronizer, edge detect, pad and setup leave no
       time in the 40 ns half period, and a read of a ``mem_clk`` or stopped
       receive-domain register cannot finish.
     - medium
     - SPI at most 10 MHz, a dummy byte before read data, and registers of
       other domains mirrored into ``dec_clk`` with a STALE bit.
     - ``dr12_spi_stopped_port``, ``dr12_spi_domain_reset``
   * - DR-13
     - An unregistered DP16KD read takes about 4.1 ns, leaving 0.7 ns at
       200 MHz.
     - medium
     - Every block RAM on ``mem_clk`` uses its output register. The two
       DP16KD of ``reg_bus`` run on ``dec_clk`` without one, with 1.9 ns left
       at 125 MHz out of context.
     - out-of-context runs at 200 MHz: ``sram_ctrl_core`` 227.2 MHz and
       ``idwt53`` 208.3 MHz meet it (record of 2026-12-21), ``path_merge``
       still misses it (193.4 MHz on the default seed and 179.4 to 184.5 on
       seeds 1 to 3, commit ed66f90, record of 2026-12-23)
   * - DR-14
     - Frame N is written whole but skipped at the 45 ms limit, so no swap
       happens. Frame N+1 reuses the buffer, loses tiles 10 to 35 after a
       head restart, and is called complete. Those tiles were written since
       the last swap, by N, so they go out unflagged as part of N+1.
     - high
     - The written map is cleared whenever a frame starts filling a buffer,
       a skip included. Every lost tile goes through ``idwt53`` with all its
       code-blocks lost, and a frame completes only after all its tile
       writes.
     - ``skipped_frame_reuse``
   * - DR-15
     - One cable is out and the last datagram of frame N is lost before a
       10 s pause. No later sequence number arrives, so the slot is never
       declared lost, and frame N comes out 10 s late as the first image of
       the next run.
     - high
     - The head sends an end-of-frame message after each frame and every
       1 ms while idle, with the frame number and the next sequence number.
       It starts the loss timer and, where the last datagram is missing, the
       45 ms limit.
     - ``last_datagram_lost_pause``, Murphi message model
   * - DR-16
     - The merge reads a committed datagram that wraps FIFO A past address
       0 when clock A stops. The asynchronous reset clears the write pointer,
       the FIFO looks empty in mid-datagram, and the merge never reaches the
       boundary at which it would acknowledge, which stops link B too.
     - high
     - The committed write pointer is never cleared by the receive-domain
       reset. The merge finishes and drains what was committed, then
       acknowledges.
     - ``clock_stop_fifo_wrap``, async FIFO unit bench
   * - DR-17
     - Three frames arrive as one line-rate burst after a gap. The ring
       fills in about 29 ms, both links then deliver numbers past R+1,023, and
       after 1 ms the merge takes it for a head restart and drops about 1,000
       good datagrams. The new window also covers slots still being read.
     - high
     - Head restarts are told by the stream number, not by the window. A
       copy beyond the window or onto a slot not yet released stalls its FIFO,
       and data is lost only where an rx FIFO overflows.
     - ``burst_ring_full``, Murphi message and pipeline models
   * - DR-18
     - Architecture change: the transport header carries a stream number and
       the head sends end-of-frame messages (fixes of DR-05, DR-15 and
       DR-17).
     - change
     - Fields and rules in the interface note, Link format.
     - Murphi message model, model transport tests
   * - DR-19
     - A head restart before any frame (the merge synced on an idle head's
       end-of-frame message), or in about 2% of mid-frame restart points (the
       parser still holds a segment or a marker match), leaves the parser's
       release one below the old stream's end sequence or never sent. The
       merge waits for exactly that value, so every new-stream datagram
       stalls until a ``mem_clk`` reset. Shown on the parser bench: 55 of 336
       restart points stuck (7 in mid-frame, 48 with a second stream end
       right after the first).
     - high
     - At every stream end the parser drops its slot, packet, segment and
       marker state, holds exactly the stream-end sequence and raises its
       hold on that token. A gate in the top level holds further tokens from
       the parser until the release handshake has taken that value.
     - parser restart sweep (336 of 336 points pass, 55 stuck before), parser
       cases ``restart0``, ``restart_segment`` and ``restart_match``,
       ``dr05_head_restart`` (seeds 11 and 23)
   * - DR-20
     - With one guard bit a full-contrast 11 x 11 square (a marker bead in the
       open field) on a flat tile drives level-3 HL/LH and LL3 coefficients
       past Mb at 3 of 8 alignments (worst-case bounds 5,832 against 4,095 for
       LL3, 9,504 against 8,191 for HL3 and LH3), so the head cannot code the
       frame.
     - high
     - Two guard bits (Mb 13, 14, 14, 15) in the encoder, the model and the
       parser's profile check, with the 18-bit coefficient word and no
       tier-1 cycle more. A block codes at most 14 planes, so the parser
       refuses an HH block with no zero bit-plane, and the decoder's 14-bit
       magnitudes and 40-entry pass table stay. The dispatcher's job plane
       counts (13, 14, 15) are not yet changed.
     - ``codec_guard_margin``, ``codec_stream_test`` (bead tile at all eight
       shifts), ``codec_t2_test``, parser cases ``old_qcd`` and ``full_hh``,
       tier-1 cases from ``codec_t1_vectors --extreme`` in ``t1-test`` and
       the unit bench, ``dr20_bead_tile``
   * - DR-21
     - A head that comes back with a lower stream number (a spare head with
       60 while the receiver is on 100) is dropped as older for good, with no
       count and STATUS still showing the stream locked.
     - medium
     - After 10 ms without a header of the current stream from any port, an
       older stream on a live port starts a switch as a newer one does. The
       drops before it count in ``MERGE_LATE``, and the switch counts in
       ``MERGE_RESTARTS`` and sets ``IRQ_STATUS`` bit 5. A second newer stream
       seen while a switch is pending counts as switched, so that switch
       completes and the second one follows (it had stalled both links).
     - ``dr21_lower_stream``, merge unit cases ``lower_stream`` and
       ``two_newer_streams``
   * - DR-22
     - New-stream datagrams stall while the old stream drains, and a receive
       FIFO holds 2.8 datagrams (76 us at nominal pacing), so a 5 ms drain
       loses about 180 datagrams of the first frame after a restart.
     - low
     - A new-stream datagram now stalls only while its own slot is still held
       by the old stream (DR-26), so data is lost only where those slots stay
       held longer than the receive FIFO lasts. This did not cover the stall
       between the commit and the end of the drain, which DR-29 removes.
     - ``dr05_head_restart``, merge unit case ``restart_backlog``
   * - DR-23
     - A commit in the last 70 ns before a receive clock stops is seen by the
       merge only when the clock returns, so the FIFO does not start empty
       after the port reset. The datagram is then dropped as late.
     - low
     - Accepted and documented. It costs one MERGE_LATE count and no data.
     - not tested
   * - DR-24
     - Architecture change: the receive FIFO is 1,024 words of 36 bits (two
       block RAMs) per port instead of three block RAMs, because the
       asynchronous FIFO needs a power-of-two depth.
     - change
     - SRAM B peaks at 91.3 M of 105 M words/s in a line-rate burst, and the
       block RAMs total 142 of the 153 allowed.
     - ``burst_ring_full``, async FIFO unit bench
   * - DR-25
     - Architecture change: the tier-1 loop takes two cycles per MQ symbol
       (the planned fallback), with six block RAMs per decoder.
     - change
     - The cycle model puts the nominal scene at 87% and the noisy scene at
       99% of the 80% budget.
     - tier-1 cycle-model run, unit bench cycle checks
   * - DR-26
     - Architecture change: after a head restart the merge releases no
       new-stream slot until the ``dec_clk`` side returns the old stream's end
       sequence. Changed since: F follows the old stream's releases during the
       drain, and a new-stream datagram waits only while the old occupant of
       its slot is not yet released. Replaced by the single ring numbering of
       DR-29, under which F needs no drain rule.
     - change
     - See DR-19 for the return of the end sequence. The pipeline model now
       contains the per-slot release with F in the old numbers during the
       drain, and checks that no new-stream datagram is written into a slot
       the decoders still hold.
     - path-merge unit bench (``switch_before_frame``, ``restart_backlog``),
       ``dr05_head_restart``, Murphi pipeline model with a head restart
   * - DR-27
     - Architecture change: after a ``mem_clk`` reset the bridges had dropped
       the requests in flight and their responses, so the parser, the
       dispatcher and the decoders in ``dec_clk`` waited for ever and no frame
       came out (``reset_mem``).
     - change
     - The parser, the dispatcher, the decoders and the ``dec_clk`` read sides
       of the token and buffer return FIFOs restart with the ``mem_clk``
       domain and stay in reset while the tile jobs are held, 64 ``dec_clk``
       cycles past its end. Each bridge answers every request it accepted
       within 35 cycles, with zero data from the first cycle of the reset. Counters 0x44 to 0x47 therefore
       restart from zero, which the model does not do.
     - ``reset_mem``, ``dr05_mem_reset``, bridge unit bench
   * - DR-28
     - Architecture change: each decoder keeps its fetch word queue and the
       low magnitudes of the columns in flight in block RAM (seven DP16KD
       instead of six), and ``reg_bus`` keeps the register mirrors and the
       error log in two DP16KD.
     - change
     - The whole design uses 138 DP16KD (16 x 7 in the decoders and 26
       elsewhere), inside the 153 allowed.
     - synthesis of the whole design (``make pack``)
   * - DR-29
     - A head restart stalls both receive FIFOs from the pending switch until
       the old stream has gone through the parser. One 256 x 256 frame on both
       links, then two restarts 300 us later: stream S+1 sends a flat frame and
       its end-of-frame message on link B only, and stream S+2 a frame of 34
       datagrams on both links with link A 60 us behind. The switch to S+2
       commits at 600 us but completes more than 1 ms later, both FIFOs
       overflow (``RX_OVERFLOW`` 34 on each port) and frame 20 comes out
       degraded with ``MERGE_LOST`` 34. With four decoders a restart during
       decode stalls 1.3 ms and the first frame of the new stream (35
       datagrams) is lost on both links.
     - high
     - One ring numbering across streams. At the commit the new stream is
       numbered on from b, which is K or R + 1,024 when K is further ahead,
       through a delta register, the boundary {b, E, delta} is queued (four
       entries) and S changes at once. The reader sends ``stream_end`` when R
       reaches b and goes on into the new stream, and the ordinary release
       test keeps new data out of slots the decoders still hold. A newer
       stream now stalls only from pending to the commit (the link skew, or
       1 ms when a live link is silent). A fifth commit within one drain still
       waits.
     - ``restart_twice_skewed``, ``restart_during_decode``, Murphi models
       with two restarts in one drain (``messages_restart``,
       ``pipeline_restart``)
   * - DR-30
     - The read capture registers sit beside their pads, but nextpnr has no
       delay constraint for a route that starts at an input pad, so at 98.6%
       fill the router bends these routes round congestion. On every seed of
       the layout of bf5e0ef one or two of the 72 data bits reached their
       register up to 2.173 ns after the pad against the 2.06 ns the read
       budget allows, and the 72 routes spread 0.95 ns, more than any phase
       of ``sram_rd_clk`` can catch.
     - high
     - Each capture register is fixed before placement to the flip-flop whose
       fastest route comes nearest the middle of the window, and that route
       is bound with locked strength before routing. The routes no longer
       depend on the rest of the design or on the seed.
     - ``make capture-test`` in CI, the routed check of ``flow/pnr.sh`` on
       every seed (``flow/capture_check.py`` fails an unlocked route)
   * - DR-31
     - The decoders and bridge B are synthesized as modules of their own, so
       the constant write flag and zero write data of all 17 ring readers
       stay in bridge B's client buffers, group registers and request FIFO.
       With the faster ``path_merge`` the packed design reached 83,053 of
       83,640 logic cells (99.3%) and ``dec_clk`` missed on all four seeds
       of 2ac281b, at 81.3 to 91.0 MHz against 93.75.
     - high
     - Bridge B is built READ_ONLY and carries only address and byte
       enables, 1,052 logic cells fewer (82,001). ``flow/fit_check.py``
       fails a netlist above 82,495 cells, the fullest on which ``dec_clk``
       met on two seeds.
     - the read-only runs of ``make platform-test``, ``make pack`` in CI with
       ``flow/fit_check_test.py``, place and route of 95af1da (``dec_clk``
       met on seeds 1 and 4)
