Receiver specification
======================

The receiver decodes one JPEG2000 Part 1 codestream per frame, received twice
over two gigabit links, and sends the 1536 x 1536, 12-bit image on its video
port at 30 frame/s. The ports, link format, memory layouts and registers are in
the interface note. This document gives the units, the rules they follow and
the interfaces between them.

Rates and budgets
-----------------

The figures below set the sizes of the buffers and the clocks. They use the
nominal 2:1 stream unless a line says otherwise.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Derivation
     - Value
   * - Sample rate
     - 1,536 x 1,536 x 30
     - 70.78 M samples/s
   * - Codestream per frame
     - 1,536 x 1,536 x 12 bits / 8 / 2
     - 1.77 MB
   * - Datagrams per frame
     - 1,769,472 / 1,448
     - 1,222
   * - Link load
     - 1,222 x 1,538 bytes x 8 x 30
     - 451 Mb/s, 45% of a link
   * - Line-rate datagram rate
     - 10^9 / (1,538 x 8)
     - 81,274 per second
   * - Tiles and code-blocks
     - 36 tiles x 30, 19 code-blocks per tile
     - 1,080 tiles/s, 20,520 code-blocks/s
   * - Tier-1 cycles
     - 16 decoders x 93.75 MHz, 80% usable
     - 1.2 G cycles/s, 40 M cycles per frame
   * - SRAM A load
     - 35.4 M coefficient-pair writes and 35.4 M reads, 0.4 M record words
     - 71.2 M of 105 M words/s
   * - SRAM B load
     - 23.6 M pixel-word writes and 23.6 M video reads, 13.3 M ring writes
       and 13.3 M ring reads
     - 73.8 M of 105 M words/s
   * - Ring
     - 1,024 slots x 1,448 bytes
     - 1.48 MB, 28 ms at 2:1, 56 ms at 4:1
   * - Raster
     - 1,600 clocks x 1,560 lines / 78.125 MHz
     - 31.95 ms, 1.38 ms a frame faster than the detector

Every SRAM figure stays under the 105 M words/s that one SRAM gives at 150 MHz
and 70% efficiency. A line-rate burst adds at most 31.25 M ring writes per
second to SRAM B (one copy only, because duplicates are dropped before the
write), which still fits next to the pixel and video traffic (92 M words/s).

Unit interfaces
---------------

Every unit has ports in one clock domain only. The top level places the
crossings (asynchronous FIFOs and handshakes from ``rtl/lib``) between them,
and the crossing table lists each one.

Memory port
~~~~~~~~~~~

Every client of an SRAM controller, and every client of a bridge from
``dec_clk``, uses the same request and response port. A request moves when
``req_valid`` and ``req_ready`` are both high. Every request, read or write,
gets exactly one response, in request order for that port. The client takes a
response in the cycle that ``rsp_valid`` is high, so a client that cannot take
it must not have issued the request. A client may have up to 16 requests
outstanding. A write counts as done at its response, which the decoders use to
report completion only after their last write.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - From
     - Meaning
   * - ``req_valid``
     - 1
     - client
     - request present
   * - ``req_ready``
     - 1
     - controller
     - request taken this cycle
   * - ``req_write``
     - 1
     - client
     - write when high, read when low
   * - ``req_addr``
     - 19 (A) or 21 (B)
     - client
     - word address
   * - ``req_wdata``
     - 36
     - client
     - write data
   * - ``req_byte_en``
     - 4
     - client
     - byte-lane enables of a write, lane k is bits 9k+8 to 9k
   * - ``rsp_valid``
     - 1
     - controller
     - response present
   * - ``rsp_rdata``
     - 36
     - controller
     - read data, undefined for a write

Each SRAM controller has the ports below, in ``mem_clk``. A bridge (``mem_bridge``)
takes any number of ``dec_clk`` client ports, arbitrates them round-robin,
and carries the requests and responses through asynchronous FIFOs to one
controller port.

.. list-table::
   :header-rows: 1

   * - SRAM
     - Port
     - Client
   * - A
     - 0
     - ``idwt53`` coefficient reads
   * - A
     - 1
     - bridge from ``dec_clk``: decoder record reads and coefficient writes,
       parser record writes, dispatcher record reads
   * - B
     - 0
     - ``frame_seq`` video reads
   * - B
     - 1
     - ``path_merge`` ring writes
   * - B
     - 2
     - bridge from ``dec_clk``: parser and decoder ring reads
   * - B
     - 3
     - ``idwt53`` pixel writes

Slot tokens
~~~~~~~~~~~

``path_merge`` hands the ring to ``j2k_parser`` as a stream of tokens in
sequence order, through an asynchronous FIFO from ``mem_clk`` to ``dec_clk``.
A token moves on ``valid`` and ``ready``.

.. list-table::
   :header-rows: 1

   * - Field
     - Width
     - Meaning
   * - ``kind``
     - 2
     - 0 data slot, 1 lost slot, 2 frame end (closes every open frame up to
       and including ``frame``, compared modulo 2^16), 3 stream end
   * - ``sequence``
     - 32
     - sequence number (data and lost slots)
   * - ``slot``
     - 10
     - ring slot, sequence mod 1,024
   * - ``length``
     - 11
     - payload length (data slots)
   * - ``first``, ``last``
     - 2
     - transport flags (data slots)
   * - ``frame``
     - 16
     - frame number (data slots and frame end)
   * - ``tile``
     - 6
     - tile of payload byte 0 (data slots)
   * - ``offset``
     - 32
     - codestream offset of payload byte 0 (data slots)
   * - ``marker``
     - 16
     - first SOT or SOP in the payload, 0xFFFF for none (data slots)

The ``dec_clk`` side returns a release sequence to ``path_merge`` through a
handshake. Every slot whose sequence is below it is released, so the merge may
write it again. The value only moves forward, and it never passes a slot that
a decoder or the parser still reads.

Decoder jobs
~~~~~~~~~~~~

``cb_dispatch`` starts a ``t1_decoder`` with a job and takes back its result,
both moving on ``valid`` and ``ready`` in ``dec_clk``.

.. list-table::
   :header-rows: 1

   * - Field
     - Width
     - Meaning
   * - ``job_record``
     - 19
     - SRAM A word address of the code-block record
   * - ``job_band``
     - 2
     - 0 LL, 1 HL, 2 LH, 3 HH
   * - ``job_size_log2``
     - 3
     - 5 for 32 x 32, 6 for 64 x 64
   * - ``job_planes``
     - 5
     - Mb of the subband, the number of magnitude bit-planes
   * - ``job_out_addr``
     - 19
     - SRAM A word address of the block's top-left coefficient pair
   * - ``job_out_stride``
     - 7
     - words per subband row (64, 32 or 16)
   * - ``done_rolled_back``
     - 1
     - a pass failed and the block was cut back
   * - ``done_passes``
     - 6
     - passes kept
   * - ``done_cycles``
     - 20
     - cycles from job to done, saturating

A decoder has two memory ports in ``dec_clk``, one to SRAM A for its record and
its coefficient writes and one to SRAM B for ring reads. It raises ``done``
only after the response to its last coefficient write. A lost code-block never
reaches a decoder. The dispatcher carries it in the tile's lost mask.

Tile jobs
~~~~~~~~~

``cb_dispatch`` releases tiles to ``idwt53`` strictly in frame and tile order,
through an asynchronous FIFO from ``dec_clk`` to ``mem_clk``. ``idwt53`` returns
each tile buffer through a second FIFO once it has read the buffer.

.. list-table::
   :header-rows: 1

   * - Field
     - Width
     - Meaning
   * - ``buffer``
     - 3
     - tile buffer in SRAM A
   * - ``frame``
     - 16
     - frame number
   * - ``tile``
     - 6
     - tile index in raster order
   * - ``tiles_wide``, ``tiles_high``
     - 3, 3
     - tile grid of the frame, 1 to 6 each
   * - ``lost_mask``
     - 19
     - code-blocks read as zero, all set for a tile never received
   * - ``damaged``
     - 1
     - tile is flagged damaged
   * - ``rolled_back``, ``lost``
     - 5, 5
     - counts of rolled-back and lost code-blocks
   * - ``last_of_frame``
     - 1
     - last tile of the frame
   * - ``closed_by_loss``
     - 1
     - the frame ended on a loss declaration, not on its last tile

Frame times
~~~~~~~~~~~

``path_merge`` reports once per frame, in ``mem_clk``, the frame number and the
time of its last datagram, or of its first end-of-frame message where that came
first. Time is a free-running 24-bit count of 10 us ticks shared by the
``mem_clk`` units. ``frame_seq`` uses it for the 45 ms limit.

Status and configuration
~~~~~~~~~~~~~~~~~~~~~~~~

Each unit presents its counters as 31-bit outputs in its own domain, and its
error events as a pulse with an 8-bit code and a frame number. The register
bus mirrors the counters into ``dec_clk`` and queues the events in the error
log. Configuration leaves the register bus in ``dec_clk`` and is held steady
while the domain that uses it is in reset, so it crosses through two-flop
synchronizers with a handshake for multi-bit fields.
