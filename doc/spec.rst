Receiver specification
======================

The receiver decodes one JPEG2000 Part 1 codestream per frame, received twice
over two gigabit links, and sends the 1536 x 1536, 12-bit image on its video
port at 30 frame/s. The ports, link format, memory layouts and registers are in
the interface note (Receiver interfaces). This document gives the units in the
order the data flows through them, the rules they follow, the interfaces
between them, the clocks and resets, the bit-exact model and the verification.
Measured results are kept in the run records of ``runs/``.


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
     - 35.4 M coefficient-pair writes and 35.4 M reads, at most 0.86 M record
       words (20,520 code-blocks x 21 words, written and read)
     - 71.6 M of 105 M words/s
   * - SRAM B load
     - 23.8 M pixel-word writes (22,016 words per tile x 1,080 tiles) and
       23.8 M video reads (516 words per line x 1,536 x 30), 13.3 M ring
       writes (1,222 x 362 words x 30) and 13.3 M ring reads
     - 74.1 M of 105 M words/s
   * - Ring
     - 1,024 slots x 1,448 bytes
     - 1.48 MB, 28 ms at 2:1, 56 ms at 4:1
   * - Raster
     - 1,600 clocks x 1,560 lines / 78.125 MHz
     - 31.95 ms, 1.38 ms a frame faster than the detector

Every SRAM figure stays under the 105 M words/s that one SRAM gives at 150 MHz
and 70% efficiency. A link at line rate brings a datagram every 12.3 us, which
is 368 receive FIFO words (29.9 M words/s), and 362 of them are written to the
ring (29.4 M words/s). Duplicates are dropped before the write, so a burst on
both links still writes one copy. In a burst SRAM B carries 74.1 - 13.3 + 29.4
= 90.2 M words/s.

The SRAM B figure is the sum of the unrounded terms, 23.78 + 23.78 + 13.27 +
13.27 = 74.10 M words/s. Summing the rounded terms gives 74.2 M, which is the
figure of the architecture plan, and we keep 74.1 M. The controller's own
worst case is below 70% efficiency. It leaves one idle cycle between a read
and a write that follows it, which happens at most once per two requests, so
it carries at least 150 x 2/3 = 100 M words/s. That still covers 74.1 M,
71.6 M and the 90.2 M of a line-rate burst.

SRAM B shares
~~~~~~~~~~~~~

A total under the controller's capacity is not enough on its own, because the
ring writer and the video reader lose data when they fall behind for long.
Plain round robin gives each of the four ports one grant in six cycles when
all request (two turnarounds a round), 25.0 M words/s, which is below the
29.9 M of a burst. We therefore give every SRAM B port a fixed share of the
grants while it requests. The controller visits an eight-slot wheel
(section External SRAMs): two video reads around one bridge read, then three
ring writes and two pixel writes. With every port requesting, a turn takes
nine cycles, eight grants and one bus turnaround before the first write, so
one slot is worth 150 / 9 = 16.7 M words/s. A port that requests less leaves
its slots to the others, so these shares are floors and hold whatever the
other clients do.

.. list-table::
   :header-rows: 1

   * - Port and client
     - Slots
     - Share
     - Needed
     - Margin
   * - 1, ring writes of ``path_merge``
     - 3
     - 50.0 M words/s
     - 29.9 M (one link at line rate, FIFO words)
     - 1.67
   * - 0, video reads of ``frame_seq``
     - 2
     - 33.3 M
     - 25.2 M during active lines (516 reads in 3,072 cycles)
     - 1.32
   * - 3, pixel writes of ``idwt53``
     - 2
     - 33.3 M
     - 23.8 M average
     - 1.40
   * - 2, ring reads of the parser and decoders (bridge)
     - 1
     - 16.7 M
     - 13.3 M average
     - 1.26

Each client also has a deadline, and each share meets it:

- Ring writes. A slot of 362 words takes at most ceil(362 / 3) = 121 turns,
  plus a wait of up to six cycles for the first grant and seven cycles for the
  last answer, 1,102 cycles or 7.4 us, against the 12.3 us between two
  datagrams of a link at line rate (section Receive FIFO words).
- Video reads. The share brings pixels faster than the raster takes them,
  even during DE, so the line FIFO does not drain (section Line FIFO depth).
- Pixel writes. A tile of 22,016 words takes at most 0.66 ms at 33.3 M/s
  against 0.445 ms of wavelet work, and a frame of 36 tiles at most 23.8 ms
  against the 33.3 ms frame period. The last tile of a frame adds at most
  0.66 ms to the latency, which the 2 ms allowed for the last tile's tier-1
  and wavelet time covers.
- Ring reads. The bridge passes 16.7 M/s at least, 1.26 times the average of
  the parser and the sixteen decoders. Its port waits at most eight
  ``mem_clk`` cycles for a grant (5 ``dec_clk`` cycles), which adds to the
  bridge's 19 to 20 cycles of read latency.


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
Each client port of a bridge has a two-entry buffer behind a registered
ready, so no path runs from any client's ``req_valid`` to any ``req_ready``.
The round robin over all clients decides one cycle ahead from the buffers
alone, the granted entry is registered per group of four clients, and the
groups are merged into the request FIFO. Responses leave flip-flops. A
bridge passes at most one request a ``dec_clk`` cycle. An order queue of
client numbers routes the responses, which come back in request order.
A waiting request is passed by at most CLIENTS - 1 others.

Bridge B sends every response through its response FIFO, and at most CREDITS
(16) requests are in flight. Its clients only read the ring, so it is built
with READ_ONLY set:

- Its client buffers, group registers and request FIFO carry only the address
  and the byte enables, 25 bits instead of 62.
- It presents ``mem_req_write`` low and ``mem_req_wdata`` zero at the
  controller port, and passes each request's byte enables unchanged (the
  parser sends 4'hF and the decoders 4'h0, so ``sram_b_bw_n`` shows the same
  levels on a read as before).
- A client's ``req_write`` and ``req_wdata`` are ignored. In simulation a write
  request accepted by a READ_ONLY bridge is reported as an error.

The decoders drive their ring write data as constant zero, but they are
synthesized as modules of their own, so synthesis cannot see the constant in
the bridge. READ_ONLY saves 1,052 logic cells of the device (DR-31).

The two SRAM A bridges answer writes without
data (WRITE_ACKS):

- The ``mem_clk`` side counts the controller's write responses in a Gray
  counter, which is synchronized into ``dec_clk`` like a FIFO pointer. Only
  read data enters the response FIFO.
- Each order queue entry also says read or write. The entry at the head is
  answered from the response FIFO for a read and from the write count for a
  write, so answers keep request order, and a write is answered only after
  the controller has answered it.
- At most ORDER (32) requests are in flight, of which at most CREDITS (16)
  are reads. A read is counted when it is sent, two cycles after its grant,
  so every grant waits while CREDITS - 2 reads are in flight. The response
  FIFO stays 32 deep and the request FIFO and order queue are ORDER deep,
  all in LUT RAM. The request FIFO never refuses a request, because every
  request in it is also in flight.

ORDER is 32 because a 64-deep request FIFO is mapped by synthesis to a DP16KD
without its output register, which reaches only 180 MHz on ``mem_clk`` out
of context (DR-13). Under the decoders' readouts the bridges stand at their
limit in a few percent of their busy cycles at either depth, because the
requests then queue for SRAM A itself, which passes one a ``mem_clk`` cycle to
both bridges together (record of the SRAM A write path).

The bridge testbench (idle SRAM, random reads and writes) gives, on the
commit of the record of the SRAM A write path:

.. list-table::
   :header-rows: 1

   * - Bridge
     - One client alone
     - Four or more clients
     - Read latency
   * - without write answers (B)
     - 0.77 requests a cycle
     - 0.89
     - 19 to 20 cycles
   * - with write answers (A0, A1)
     - 0.78
     - 1.00
     - 19 to 20 cycles

A client alone is held by its own limit of 16 requests in flight against the
latency. Several clients together keep a bridge with write answers busy in
every cycle.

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
     - bridge A0 from ``dec_clk``: parser record writes, record reads and
       coefficient writes of the even decoders
   * - A
     - 2
     - bridge A1 from ``dec_clk``: record reads and coefficient writes of the
       odd decoders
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
A token moves on ``valid`` and ``ready``. Sequences are ring sequences, which
run on across a head restart (section Ring, tags and registers), so the
first token of a new stream follows its ``stream_end`` with the same
sequence.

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
     - ring sequence (data and lost slots), b (stream end)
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
arrival of its last datagram, or of its first end-of-frame message where that
arrived first. The arrival is the tick at which the receive FIFO made the
datagram's commit readable (section Port readers). A copy on the other link
that arrived earlier but is taken later reports the frame again with its
earlier arrival. A frame cut by a head restart has neither, so it is reported
with the time of the stream switch. Time is a free-running 24-bit count of 10 us ticks shared by the
``mem_clk`` units. ``frame_seq`` uses it for the 45 ms limit.

Status and configuration
~~~~~~~~~~~~~~~~~~~~~~~~

Each unit presents its counters in its own domain, as 31-bit outputs or, in
``rx_port``, through a read port with an index. Its
error events as a pulse with an 8-bit code and a frame number. The register
bus mirrors the counters into ``dec_clk`` and queues the events in the error
log. Configuration leaves the register bus in ``dec_clk`` and is held steady
while the domain that uses it is in reset, so it crosses through two-flop
synchronizers with a handshake for multi-bit fields.


Top level
---------

The top level ``receiver_top`` holds the units, the clock and reset block, the
I/O wrappers and every clock crossing between the units. Every unit has ports
in one clock domain, so each signal that leaves a domain passes through one of
the crossings of section Crossings. The glue of the top level is kept in
``rtl/top`` (``config_sync``, ``event_sync``, ``event_log_merge``).

Units and domains
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Domain
     - Units
   * - ``rx_a_clk``, ``rx_b_clk``
     - ``rgmii_rx_io``, ``rx_port``, write side of the receive FIFO, source side of
       the port counter mirror
   * - ``mem_clk``
     - ``path_merge``, ``idwt53``, ``frame_seq``, both ``sram_ctrl``, the
       ``mem_clk`` sides of both ``mem_bridge``, ``tick_gen`` (10 us ticks)
   * - ``dec_clk``
     - ``j2k_parser``, ``cb_dispatch``, sixteen ``t1_decoder``, ``reg_bus``, the
       error log merge, link state and ``RX_LINK_DROPS``
   * - ``pix_clk``
     - ``video_out``, ``video_io``
   * - ``tx_clk``
     - ``tx_status``, ``rgmii_tx_io``

Bridge B has 17 clients, which it serves round robin. Client 0 is the
parser (ring reads) and client d + 1 is decoder d. On SRAM A, bridge A0 serves
the parser (record writes) as client 0 and decoder 2k as client k + 1, and
bridge A1 serves decoder 2k + 1 as client k. The dispatcher gives a job to the
lowest free decoder, so the split by even and odd keeps the two bridges
equally loaded. The dispatcher has no memory port. The ports of the two SRAM controllers follow the memory port
table of Unit interfaces.

The receive port takes the two raw samples of ``rx_ctl``, while ``rgmii_rx_io``
gives RX_DV and RX_DV xor RX_ER, so the top level passes ``rx_dv ^ rx_er`` as
the falling-edge sample.

The top level gates the slot tokens into the parser at a stream end. When
the parser takes a stream end token, further tokens are held until the
release handshake to ``path_merge`` has taken exactly that token's sequence,
so the parser starts the new stream only once every slot of the old one is
released. The merge does not need the gate, since it takes any release value
up to R. The gate is reset with the decode work (``work_rst_n``).

Receive ports
-------------

Each ``rx_port`` turns the RGMII byte stream of one PHY into whole, checked
datagrams in its receive FIFO. It runs entirely on its own receive clock
(``rx_a_clk`` or ``rx_b_clk``) and has one reset, ``rst_n``, asserted
asynchronously and released synchronously by the clock and reset block.

The port is a chain of four stages, each registered:

- ``rgmii_rx`` joins the two nibbles of a receive clock period into a byte and
  decodes RX_DV, RX_ER and the in-band link status.
- ``mac_rx`` removes the preamble, counts the frame bytes and checks the FCS
  by its residue.
- ``ip_udp_filter`` checks the Ethernet, IPv4 and UDP headers against the
  port's own addresses and passes the UDP payload on.
- ``transport_check`` checks the transport header and the payload CRC, packs the
  UDP payload into ring-format words and commits or aborts the datagram.

Ports
~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Meaning
   * - ``clk``, ``rst_n``
     - 1, 1
     - in
     - receive clock and its reset
   * - ``rxd_rise``, ``rxd_fall``
     - 4, 4
     - in
     - ``rxd`` sampled at the rising edge and at the falling edge that follows it
   * - ``rx_ctl_rise``, ``rx_ctl_fall``
     - 1, 1
     - in
     - ``rx_ctl`` sampled at the same two edges
   * - ``mac_address``, ``ip_address``, ``udp_port``
     - 48, 32, 16
     - in
     - ``RX_MAC_HI/LO``, ``RX_IP``, ``RX_UDP_PORT``, held steady during traffic
   * - ``fifo_valid``, ``fifo_data``
     - 1, 36
     - out
     - one word to the receive FIFO
   * - ``fifo_ready``
     - 1
     - in
     - the FIFO can take a word
   * - ``fifo_commit``, ``fifo_abort``
     - 1, 1
     - out
     - make the datagram's words visible, or drop them
   * - ``link_up``
     - 1
     - out
     - in-band status shows a full-duplex 1000 Mb/s link
   * - ``counter_index``
     - 3
     - in
     - counter to read, 0 ``RX_FRAMES`` to 5 ``RX_OVERFLOW`` in register order
   * - ``counter_value``
     - 31
     - out
     - the counter at ``counter_index``, combinational
   * - ``counter_busy``
     - 1
     - out
     - a counter is being incremented and ``counter_value`` is not the indexed
       one

The byte is ``{rxd_fall, rxd_rise}``, because RGMII sends the low nibble on
the rising edge. RX_DV is ``rx_ctl_rise`` and RX_ER is
``rx_ctl_rise xor rx_ctl_fall``. The I/O wrapper must present the two samples
of one clock period in the same cycle.

Frame rules
~~~~~~~~~~~

A frame starts at the first byte with RX_DV. Any number of 0x55 bytes may come
before the SFD (0xD5), and any other byte there makes the whole frame a
framing error. The frame ends with the first cycle without RX_DV. The FCS is
good when the CRC register, run over every frame byte including the FCS,
ends at the residue 0xDEBB20E3.

The filter accepts a frame only when all of these hold:

- destination MAC equal to ``mac_address``, EtherType 0x0800
- first IPv4 byte 0x45, MF clear and fragment offset zero (DF is ignored),
  protocol 17, destination address equal to ``ip_address``
- the IPv4 header checksum sums to 0xFFFF over the ten header words
- IPv4 total length at least 28, and UDP length equal to total length less 20
- UDP destination port equal to ``udp_port``
- frame length (bytes after the SFD, FCS included) equal to
  max(total length, 46) + 18

The source addresses, the UDP source port and the UDP checksum are ignored.

The transport check then requires magic 0x4A32, version 1, flag bits 7 to 3
zero, UDP length equal to 8 + 24 + ``length`` and a payload CRC equal to the
header's CRC field. The flags limit ``length`` as follows:

- ``EOFM`` set: ``FIRST`` and ``LAST`` clear and ``length`` 0
- ``EOFM`` clear and ``LAST`` set: ``length`` 1 to 1,448
- ``EOFM`` and ``LAST`` clear: ``length`` exactly 1,448

An end-of-frame message with a CRC field of zero passes, because the CRC of
no bytes is zero.

Classification and counters
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every frame that ends is counted once, by the first rule that matches:

.. list-table::
   :header-rows: 1

   * - Order
     - Condition
     - Counter
     - FIFO
   * - 1
     - RX_ER during the frame, or a broken preamble
     - ``RX_FCS_ERRORS``
     - abort
   * - 2
     - EtherType 0x0800 and total length seen, and the frame is shorter than
       max(total length, 46) + 18 bytes after the SFD
     - ``RX_TRUNCATED``
     - abort
   * - 3
     - FCS bad
     - ``RX_FCS_ERRORS``
     - abort
   * - 4
     - a filter rule fails
     - ``RX_FILTERED``
     - abort
   * - 5
     - a transport rule or the payload CRC fails
     - ``RX_CRC_ERRORS``
     - abort
   * - 6
     - the FIFO was not ready for a word
     - ``RX_OVERFLOW``
     - abort
   * - 7
     - none of the above
     - ``RX_FRAMES``
     - commit

Abort is only sent when a word of the frame was written. The six counters share
one LUT RAM and one incrementer, because a frame end moves exactly one of them.
The increment takes the read port for its cycle and raises ``counter_busy``. A
counter reads zero until its first increment after the port reset and
saturates at 2^31 - 1.

The port cannot count its own receive-clock stops or link-down resets,
because the counter is cleared by that very reset. The register
``RX_LINK_DROPS`` is therefore counted at the top level in ``dec_clk``
(section Link state and port resets).

Receive FIFO words
~~~~~~~~~~~~~~~~~~

Words carry the UDP payload in ring format. Byte i of the UDP payload goes to
word i / 4, lane 3 - (i mod 4), with odd parity in bit 8 of the lane. The
transport header fills words 0 to 5, and payload byte j is in word 6 + j / 4.
Lanes after the last byte are zero with parity set (0x100). A datagram
therefore takes 6 + ceil(length / 4) words, 368 at most and 6 for an
end-of-frame message.

The words are written as they arrive, and the commit or abort follows the
frame end by two cycles, after the FCS has been checked. The merge therefore
sees only whole good datagrams. A port reset drops the uncommitted words
in the FIFO itself, so a datagram cut off by a reset, a clock stop or link
loss is never seen.

The FIFO is ``async_fifo`` with ``WIDTH`` 36, ``DEPTH`` 1,024 and ``COMMIT``
set. It holds 2.8 datagrams of the largest size in two DP16KD. A depth of
three block RAMs is not possible with the power-of-two depth of the FIFO,
and 2,048 words would take four. At line rate a datagram arrives every
12.3 us (1,538 bytes of wire time), while the merge takes 2.5 us (368 words
at 150 MHz) plus its SRAM B waits to take one out. The ring writer holds three
of the eight slots of the SRAM B wheel, so a slot write takes at most 7.4 us
from the accept to the last answer whatever the other clients do (section
SRAM B shares). In the line-rate bursts of ``burst_both_links_skew`` a slot
took 2.4 to 4.8 us on average over each 0.1 ms (record of the SRAM B wheel,
RTL of commit b2c0320). The FIFO therefore only fills while the merge stalls
on the window, on an unreleased slot or on a pending stream switch. While a
switch waits for the other link (up to the 100 us skew), the leading link's
FIFO can fill and drop datagrams that the other link then delivers.

Path merge and ring
-------------------

``path_merge`` follows the ordering and replay rules below. They were
model-checked in Murphi before the RTL was written (section Merge models).
The sizes here are those of the design, and the model sizes are listed with
the models.

Transport and streams
~~~~~~~~~~~~~~~~~~~~~

Every datagram carries a stream number (8 bits), a 32-bit sequence number that
runs across frames, the frame number, first-of-frame and last-of-frame flags and
a payload with its CRC-32. After the last datagram of a frame the head sends an
end-of-frame message (EOFM). It has no payload and takes no ring slot. It carries
the frame number f and the next sequence number N, and every number below N has
been sent. The head repeats the EOFM every 1 ms while idle, so a live link is
never silent for more than 1 ms.

The head increments the stream number by one at each start and keeps it
across power cycles. The merge compares stream numbers in serial arithmetic
modulo 256:

* s is newer than S when (s - S) mod 256 is in [1, 128),
* any other s != S is an older stream, and its datagrams and EOFMs are dropped.

This is needed because a link can still hold the previous stream after the merge
has moved on (case C1 below). A head that starts with a stream number that is
older than S (a spare head, DR-21) is followed only after the current stream
has been absent for 10 ms (section Head restart).

All sequence comparisons are serial modulo 2^32. We write d(q) = (q - R) mod 2^32.

Receive ports and the reset handshake
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``rx_port`` commits only whole datagrams with a good CRC. A port reset (receive
clock stopped for 2 us, link down or soft reset) returns the uncommitted write
position to the last commit point and never clears the committed write pointer
asynchronously. The handshake then runs as follows.

#. The port enters reset and accepts nothing more from its link.
#. The merge finishes the datagram it is reading from that FIFO and keeps taking
   the committed datagrams behind it, under the normal rules below.
#. When the FIFO is empty and no ring write from that port is in flight, the
   merge asserts the acknowledge.
#. The port leaves reset after the acknowledge and 100 us of steady clock. It
   then starts with an empty FIFO.

A port with a stopped clock simply stays in step 4. It is dead, and the merge
does not wait for it.

A port is *live* while it is out of reset. A port is *waited for* while it is
live or while its FIFO still holds committed datagrams. The loss rules below wait
only for ports that are waited for. The second notion is needed for case C4.

Ring, tags and registers
~~~~~~~~~~~~~~~~~~~~~~~~

Everything behind the FIFO heads counts in one *ring sequence* that runs on
across head restarts: the ring, the tags, the slot fields, R, F, K,
``link_next`` and every slot token. Within a stream, a message's ring sequence
is its transport sequence plus ``delta`` (mod 2^32). A sync sets ``delta`` to
0, so the two are equal until the first switch. The ring has 1,024 slots, and
slot(q) = q mod 1,024 for a ring sequence q.

=============== =========== ====================================================
Register        Width       Meaning
=============== =========== ====================================================
``S``           8           stream the front end classifies, invalid after a
                            ``mem_clk`` reset
``delta``       32          ring sequence less transport sequence in S
``R``           32          next ring sequence to hand to the parser
``F``           32          every sequence below F is released by the decoders
``K``           32          known-sent horizon, every sequence below K was sent
``link_next``   2 x 32      per link, every sequence below it was delivered or
                            lost on that link, or invalid
``E``           frame       last frame ended to the parser
``eofm``        1+frame+32  valid, frame and N of the newest EOFM of an open
                            frame of S
``pending``     1+8         a newer stream has been seen, and its number
``committing``  1           the switch to the pending stream is due
boundaries      4 entries   stream ends not yet sent, each {b, E_new,
                            ``delta``}, oldest first
=============== =========== ====================================================

b is the first ring sequence of the stream that a boundary starts. We write
E_front for E_new of the newest boundary while one is queued, and for E
otherwise. The front end compares frames of S with E_front, because the reader
can still be in an older stream.

The tag RAM holds a valid bit and the 32-bit ring sequence per slot. The front
end writes it when it accepts a datagram, and the reader clears the valid bit
when it hands the slot on. A 1,024-bit ready vector in flip-flops is set when a
datagram's ring write completes and cleared when the reader hands the slot. The
frame number and last flag of each accepted datagram are kept in a small slot
RAM that the reader reads only after the ready bit is set.

A slot is released for sequence q when q - F < 1,024, that is when its previous
occupant q - 1,024 is below F. A slot is never written before it is released.

Classifying a FIFO head
~~~~~~~~~~~~~~~~~~~~~~~

The merge looks at the header at the head of each FIFO and applies these tests in
order. Only a drop or an accept pops the datagram. A stall leaves it at the FIFO
head to be looked at again, so data is lost only at the write side of a full FIFO.

Messages of S are tested with their ring sequence q' = q + ``delta``, or
N' = N + ``delta`` for an EOFM, and d(x) = (x - R) mod 2^32.

======================================================= ==========================
Condition                                               Action
======================================================= ==========================
no ``S`` yet, EOFM                                      sync: S, R := N, K := N, E := f, ``delta`` := 0
no ``S`` yet, first-of-frame datagram q                 sync: S, R := q, K := q, E := f - 1, ``delta`` := 0, then classify again
no ``S`` yet, anything else                             drop
newer stream, a switch is pending                       stall
older stream, the switch to it is pending               stall
older stream, another switch is pending                 drop (late)
older stream, S seen within the last 10 ms              drop (late)
other stream, port not live                             drop (late)
other stream, port live                                 set ``pending``, stall
EOFM, d(N') >= 2^31 or N' below a queued b              drop (late)
EOFM otherwise                                          update horizons, record if f is newer than E_front, drop
datagram, d(q') >= 2^31 or q' below a queued b          drop (late)
datagram, d(q') >= 1,024                                stall
datagram, q' - F >= 1,024                               stall (slot not released)
datagram, tag valid and tag = q' (with forwarding)      drop (duplicate)
datagram, ring writer busy                              stall
datagram otherwise                                      accept: write tag, start ring write
======================================================= ==========================

The test against b uses the newest boundary. While a boundary is queued, R is
still below it, and a message of S below b (from a link that was silent at the
commit, for example) would otherwise pass the window and land in a slot of the
stream before. Once the queue is empty the test against R covers it.

``MERGE_LATE`` counts the drops marked late, except a late EOFM of the current
stream. An EOFM is recorded when its frame f is newer than E_front and its N'
is not below a recorded N. Frame numbers are compared in serial arithmetic as
well.

Horizons
~~~~~~~~

The horizons decide when the reader may give up on a sequence. They are
ring sequences.

============================= ===================== =========================
Event                         K                     ``link_next[l]``
============================= ===================== =========================
EOFM with N', not late        max(K, N')            max(link_next, N')
datagram q' stalled           max(K, q' + 1)        max(link_next, q')
datagram q' accepted or dup   max(K, q' + 1)        max(link_next, q' + 1)
datagram q' late              unchanged             unchanged
port enters reset             unchanged             invalid
R advances from r to r + 1    unchanged             r + 1 where it was r
commit of a switch            b                     invalid
============================= ===================== =========================

``link_next`` is updated only for a live port. Two of these rows answer counterexamples. A stalled datagram proves that q was sent, but its link is not
past q (case C2). ``link_next`` is dragged along with R, because a link that
always delivers second, or that loses everything, would otherwise keep an old
value until it wraps in serial arithmetic and looks ahead of R (case C3).

Link l is *past* R when its FIFO head is of a newer stream, or is a datagram or
EOFM of S with q' (or N') serially above R, or when ``link_next[l]`` is above
R.

Reader
~~~~~~

The reader takes the first of these actions that applies, one per decision.

#. **Stream end.** A boundary is queued and R = b of the oldest one. Send
   ``stream_end`` with sequence b, set E := its E_new and drop it from the
   queue. Its ``delta`` becomes the reader's ``delta``.
#. **Frame end at EOFM.** If the recorded EOFM has N = R and its frame f is newer
   than E, send ``frame_end(f)`` and set E := f.
#. **Data.** If the ready bit of slot(R) is set, read the slot's frame g.
   If g is newer than E + 1, send ``frame_end(g - 1)`` and set E := g - 1 first.
   Then hand the slot as data, clear its ready bit and tag valid bit, and send
   ``frame_end(g)`` after it if its last flag is set. R := R + 1.
#. **Loss.** Slot(R) is not ready, no ring write or pipeline stage holds R, and
   K > R. The slot is declared lost (an erasure goes to the parser, R := R + 1)
   when one of these holds:

   * every port that is waited for is past R,
   * the 200 us loss timer has run out,
   * a boundary is queued. R is then below its b, so the slot belongs to a
     stream the front end has left and no copy of it will be accepted.

The 200 us timer runs only while K > R and slot(R) is released, and it restarts
whenever R changes. It must not run while slot(R) is still held by the decoders,
because a live link may be holding R at its FIFO head behind that stall. A
``frame_end`` token ends every frame up to its number, so one token covers a run
of frames that were lost whole (case C4).

The recorded EOFM is cleared as soon as E_front reaches its frame. R never
passes a recorded N' while its frame is open, because rule 2 comes before data
and loss.

Head restart
~~~~~~~~~~~~

A newer stream on a live port sets ``pending`` and stalls. Datagrams of the
current stream are still merged under the normal rules. The switch is committed
when every live port has a pending-stream message or a message of another
stream newer than S at its FIFO head, or has an empty FIFO and 1 ms has passed
since ``pending`` was set. A live port whose head is still of the current
stream is waited for, because it drains by itself.

The head may restart twice before the switch commits, so that one link shows
the first new stream and the other the second. The second one stalls behind
the pending switch and counts as switched, so the first switch commits. After
it the second stream is newer than S and starts its own switch. Without this
rule both heads would stall for good.

An older stream is normally the tail of a stream the merge has already left
(case C1), so it is dropped. A spare head that starts with a lower stream
number looks the same, so the merge keeps an absence timer. It restarts at
every decided header of the current stream, from any port, and at a sync or a
switch. After 10 ms without one, an older-stream message on a live port sets
``pending`` like a newer stream. A live head repeats its EOFM every 1 ms, so
10 ms is ten missed repeats on both links. Until then the older stream's
datagrams and EOFMs are dropped and counted in ``MERGE_LATE``. The switch
itself is counted in ``MERGE_RESTARTS`` and raises the head-restart interrupt
as any other. A pending switch to an older stream is not withdrawn when the
current stream comes back. The current-stream heads are then merged as usual
and hold up the commit while they last.

At the commit the front end switches at once. It waits neither for R nor for
the parser or the decoders:

* b := K, or R + 1,024 when K is further ahead,
* base := the lowest pending-stream sequence at any FIFO head (an EOFM counts
  with its N), and ``delta`` := b - base,
* E_new := f for an EOFM at that head, or g - 1 for a datagram of frame g,
* the boundary {b, E_new, ``delta``} is queued,
* S := the pending stream and K := b. ``link_next`` and the recorded EOFM are
  invalid, ``pending`` is cleared, the absence timer restarts, and the switch
  is counted and raises the head-restart event. R and F are unchanged.

Every old-stream sequence that can still be in the ring, a pipeline stage or a
ring write is below b, because an accept needs q' - R < 1,024 and old-stream
messages are dropped from the commit on. Old-stream sequences from b to the old
K were never accepted and get no token. The old stream's recorded EOFM is
dropped because the ``stream_end`` token closes its open frame.

The reader then hands every ready old-stream slot and erases every empty one
below b without waiting, sends ``stream_end`` at b and goes straight on into
the new stream. A new-stream datagram waits only while the old occupant of
its own slot is held, which the ordinary release test covers. The heads of a
newer stream therefore stall only from ``pending`` to the commit, which is at
most the link skew, or 1 ms while a live link is silent.

The queue holds four boundaries, so two restarts in a row leave room to spare.
A commit waits while the queue is full, with the heads stalled, until the
reader sends the oldest ``stream_end``. This is the one case in which a newer
stream waits for the decoders.

After a ``mem_clk`` reset there is no S. The first EOFM or first-of-frame
datagram of any stream at a FIFO head syncs the merge, as in the table above.

Front-end pipeline
~~~~~~~~~~~~~~~~~~

The front end is pipelined on ``mem_clk`` with the tag RAM in block RAM and its
output register enabled.

===== ====================================================================
Stage Work
===== ====================================================================
0     arbitrate between the two FIFO heads, alternating when both are ready
1     tag RAM read address registered
2     tag RAM output register
3     decide with the current R, F and ring writer, load the tag write register, pop the FIFO
4     the tag write reaches the tag RAM
===== ====================================================================

A port has at most one header in the pipeline. It is not selected in the cycle
its header decides, and after a pop not in the next cycle either, because the
pop reaches the port reader a cycle after the decision. A stall in stage 3
squashes the entry, and the header is selected again later. The pipeline
itself never freezes.

The tag write, an accept or a reader's clear, is registered and reaches the RAM
on the edge after the decision. A read that meets a write on the same edge
returns the old data, and the writes of the two edges after it come too late,
so a read misses the accepts of the three decisions before its own. Stage 3
therefore forwards those three accepts, the newest taking priority, when their
slot matches. The RTL compares the head with the full sequence of each of the
three instead, which decides the same, because two accepts to one slot within
three decisions carry one sequence: a second lap of the slot needs R past the
first accept, and R cannot pass it before its ring write ends, at least 362
cycles later. The reader's clears of the valid bit are not forwarded. A missed
clear is harmless, because the stale tag holds a sequence one lap lower than
any q the window admits.

An accept owns the tag write register. The reader's clear waits for a cycle
without a header in stage 3, because the tag address does not wait for the
decision, and it is dropped when an accept takes its slot first. The reader
does not act while its clear is pending.

An accept needs the ring writer idle. We model the ring write as one cycle, not
362, so that the writer interlock does not hide a tag hazard. The forwarding must
stay even though the real ring write is longer.

The reader's loss rule compares R with the sequence in each of stages 1 to 3 and
with the ring writer's sequence.

Release sequence
~~~~~~~~~~~~~~~~

The release sequence of the slot-token interface is F. F takes a release value
only when it lies between F and R. The pipeline model assumes that it passes
an erased sequence as soon as every earlier one is released, because an
erased slot holds no decoder.

Design choices
~~~~~~~~~~~~~~

* Stream numbers are serial and incremented by the head at each start.
* One ring numbering runs across streams, with one ``delta`` for S, so a
  commit needs neither the reader nor the decoders. The cost is a 32-bit add
  per head and a compare with b.
* Four boundaries are queued. A fifth restart within one drain stalls the
  heads.
* b is at most R + 1,024, so the reader erases at most one window of
  old-stream slots however far K has run ahead.
* A port in reset cannot start a stream switch, and its newer-stream datagrams
  are dropped unless that switch is already pending.
* A live port with an empty FIFO counts as switched once the 1 ms timer has run
  out. A live port with a current-stream head is waited for.
* A head of a second newer stream counts as switched, and is handled as a newer
  stream after the first switch.
* An older stream is taken up after 10 ms without the current stream. The time
  is well above the 1 ms EOFM repeat and the 100 us link skew.
* The 200 us timer counts only while slot(R) is released.
* A ``frame_end`` token can close several frames at once. ``frame_seq`` must
  treat the frames between as lost.
* The reader uses ready flops for slot state, so only the front end reads the tag
  RAM, and read latency touches only the duplicate test.
* An accept waits for the ring writer, a duplicate does not.

Merge unit
~~~~~~~~~~

``path_merge`` runs on ``mem_clk`` and follows the ordering and replay rules
above (window, duplicates, late copies, stalls,
horizons, loss declaration, frame end, head restart and the port reset
handshake). This section gives how the block is built and the few rules it
adds.

The block contains two port readers, the front-end pipeline, the commit of a
stream switch with its boundary queue, the ring writer, the tag and slot field
tables, and the reader that sends the slot tokens.

Merge ports
^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Meaning
   * - ``fifo_valid``, ``fifo_ready``, ``fifo_data``
     - 2, 2, 2 x 36
     - in, out, in
     - read side of both receive FIFOs (first word falls through)
   * - ``port_reset``
     - 2
     - in
     - receive domain in reset, synchronized to ``mem_clk``
   * - ``port_reset_ack``
     - 2
     - out
     - the port's FIFO is drained, held until ``port_reset`` falls
   * - ``tick``, ``tick_count``
     - 1, 24
     - in
     - 10 us tick and its free-running count from ``tick_gen``
   * - ``req_*``, ``rsp_valid``, ``rsp_rdata``
     - memory port
     - out, in
     - SRAM B port 1, writes only
   * - ``token_*``
     - as in Unit interfaces
     - out
     - slot tokens with ring sequences, moved on ``token_valid`` and
       ``token_ready``
   * - ``release_valid``, ``release_sequence``
     - 1, 32
     - in
     - release sequence from the ``dec_clk`` side, one cycle per new value
   * - ``frame_time_valid``, ``frame_time_frame``, ``frame_time_tick``
     - 1, 16, 24
     - out
     - one report per frame
   * - ``merge_accepted`` to ``merge_restarts``
     - 31 each
     - out
     - ``MERGE_ACCEPTED``, ``MERGE_DUPLICATES``, ``MERGE_LATE``,
       ``MERGE_LOST``, ``MERGE_RESTARTS``
   * - ``read_sequence``, ``stream``, ``stream_locked``
     - 32, 8, 1
     - out
     - R less the reader's ``delta`` (the transport sequence in the stream the
       reader is in, a cycle late), S and whether S is valid
   * - ``event_valid``, ``event_code``, ``event_frame``
     - 1, 8, 16
     - out
     - error log events: 0x01 slot declared lost, 0x02 head restart

``MERGE_PARITY`` is not counted here, because the merge never reads the ring.
The parser and the decoders read it, so the count belongs with them.

Port readers
^^^^^^^^^^^^

Each port reader takes the six header words of the datagram at the head of
its FIFO and holds the fields until the front end pops the datagram. A pop
either keeps the payload, which then streams into the ring writer, or drops it
at one word per cycle. An end-of-frame message has no payload words. The
reader takes FIFO words only while the tables are cleared and the merge is out
of reset.

Each reader also keeps the arrival of every datagram in its FIFO. The FIFO
gives one ``rd_commit`` pulse for each commit that becomes readable, and the
reader writes ``tick_count`` into a queue of two DP16KD on each pulse. The
queue holds 1,023 entries of 24 bits, addressed by a 10-bit LFSR. The reader
reads the entry when it takes the first word of a datagram, at least three
cycles after the entry was written, and the block RAM's output register holds
the value as ``head_arrival`` until the next datagram starts. The FIFO holds
at most 1,028 words (1,024 and the four of its output stage), so at most 171
datagrams of six or more words wait. A ``mem_clk`` reset clears the queue
together with the FIFO's read side, whose flush takes exactly the commits that
gave no pulse. In simulation the reader stops on a datagram without an entry
and on a queue overflow.

A frame is timed from ``head_arrival`` of the datagrams that the front end
accepts or drops as duplicates when they are last of their frame, and of the
end-of-frame messages it takes. The first of these for a frame after the last
timed one reports the frame. A later one of the same frame with an earlier
arrival (the sign of the 24-bit difference) reports it again. Copies dropped
as late are not timed, because the reader has passed their slot.

Front-end pipeline as built
^^^^^^^^^^^^^^^^^^^^^^^^^^^

The pipeline is the one of the merge rules, with the tag RAM in two DP16KD
with the output register on. The ring sequence of each head, its transport
sequence plus ``delta``, is registered a cycle after the port reader loads the
transport sequence, and its offsets from R, F and b a cycle after that. The
port reader loads the sequence four words before the head is valid, so the
stages below see registered offsets and no 32-bit adder.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - 0
     - arbitrate between the two heads, alternating when both are ready, and
       present the tag read address
   * - 1
     - the tag RAM registers the address, and the header is tested against R,
       F, S, the pending stream, the two decisions ahead of it and the tag
       write register, and for its frame time
   * - 2
     - the tag RAM output register loads
   * - 3
     - decide, load the tag write register on an accept, start the ring
       writer and update S, R, K, F and E on a sync
   * - 4
     - write the tag, update K, ``link_next``, the recorded EOFM, the frame
       time and the counters

Two timing measures change when a result becomes visible, and both are on the
safe side of the rules:

- The tests against R and F are made in stage 1, one cycle before the
  decision. F only grows, so an old F can only stall. R can have moved on by
  one, so the decision also counts q = R as late when R moved on the last
  edge, and no longer counts q - R = 1,024 as beyond the window. Any other
  change of R, S or ``delta`` (sync, commit, a new pending stream, the
  dead-link drop) voids the tests of every header selected in the two edges
  after it or deciding on the edge after it, and the header is selected
  again. The offsets lag ``delta`` by two edges, which the longer void covers.
- Horizons, the recorded EOFM and the frame times are updated in stage 4.
  They only ever let the reader give up on a sequence, so a late update can
  only delay a loss.

The duplicate test compares the valid bit and tag bits 12 to 10 with q', not
the whole sequence. A valid tag in the slot of an in-window q is either q or
R - 1 with its clear still pending, and R - 1 + 1,024 = q differs in bit 10.
The development testbench checks the full compare on every duplicate.

The tag write register keeps the tag compare off the RAM's write enable, and
stage 1 compares the oldest of the three forwarded accepts there. Note that
here the ring writer stays busy for at least 362 cycles after an accept, so a
second accept within three cycles cannot occur and the forwarding never
changes a decision. A copy without it passes the testbench for that reason.

The frame-time tests of a header (first frame after the last timed one, and
an earlier copy of that frame) are made in stage 1, against the header then
in stage 2, which is in stage 4 when the header decides, and against the
last timed frame as the header then in stage 4 leaves it. Stage 4 picks one
of the two results. The outcome is that of the tests at stage 4, which the
window check of the merge unit bench compares on every timed header.

Ring writer
^^^^^^^^^^^

An accept needs the ring writer idle. The writer writes words 0 to 361 of the
slot at slot x 384, the payload words first and then zero words with parity
set (0x804020100), with at most 16 writes outstanding. The slot counts as
written when all 362 responses are back. The slot fields are then written to
the field table, which makes the slot ready for the reader.

Tables
^^^^^^

Both tables are cleared by a sweep of 1,024 cycles after reset, and the port
readers take nothing before the sweep ends.

.. list-table::
   :header-rows: 1

   * - Table
     - Block RAMs
     - Bits
     - Written
     - Cleared
   * - tag
     - 2
     - 32 valid, 31 to 0 sequence
     - by an accept, an edge after stage 3
     - valid bit, by the reader after it hands the slot
   * - slot fields
     - 6
     - 0 valid, 22 to 1 sequence bits 31 to 10, 23 first, 24 last,
       30 to 25 tile, 46 to 31 frame, 78 to 47 offset, 94 to 79 marker,
       105 to 95 length
     - when the ring write completes
     - valid bit, by the reader after it hands the slot

A slot is ready for R when its field entry is valid and holds R. This replaces
the 1,024 ready flip-flops of the merge rules, whose set and clear decode we
estimated at about two LUTs per bit (not built). The reader's clears wait for a
cycle in which the table's write port is free.

Reader as built
^^^^^^^^^^^^^^^

The reader takes five cycles per decision:

- cycle 1 reads the field entry of slot(R)
- cycle 2 waits for the block RAM
- cycle 3 tests every rule and registers the results
- cycle 4 combines the tests
- cycle 5 acts, and up to three tokens follow (``frame_end`` before, data,
  ``frame_end`` after)

Stage 0 selects nothing in cycles 3 and 4, so every header that can carry R
until the action is in stage 1, stage 2 or the ring writer when the tests are
made. A field write, a new recorded EOFM or a jump (a change of R or S, or a
commit) between the read and the action voids the decision, and the reader
reads again. The rules and their order are those of the reader rules above:
stream end, frame end at the recorded EOFM, then data, then loss.

The 200 us loss timer counts 10 us ticks and runs out after 21 of them, so it
waits between 200 and 210 us. The 1 ms switch timer runs out after 101 ticks,
and the 10 ms absence timer after 1,001 ticks.

Commit as built
^^^^^^^^^^^^^^^

The commit takes these steps once ``committing`` is set and the queue has
room:

#. Stage 0 stops selecting, and the commit waits until stages 1 to 4 are
   empty. K then covers every accepted sequence, and no old-stream header
   decides after b is taken. The pending-stream heads stall and stay put.
#. K - R, R + 1,024 and the port with the lowest pending-stream head are
   registered.
#. b, base and E_new are registered.
#. ``delta`` = b - base is registered.
#. The switch acts in a cycle in which the reader does not act, and stage 0
   selects again.

R can advance during the steps, which leaves b = R + 1,024 on the safe side.
If no pending-stream head is found, the commit is tried again after the next
tick. The boundary queue is four entries of LUT RAM (20 cells in the
out-of-context run of the record of the head restart with one ring
numbering). Its oldest entry is registered for the reader's compare with R,
one edge after a push or a pop. A push into an empty queue voids the reader's decision, and the reader
tests R no earlier than two edges after its own pop.

Release and the stream switch
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

F takes a release value when it lies between F and R. The ``stream_end``
token carries b in its ``sequence`` field, one past the last data or lost
token of the old stream, and the new stream's tokens go on from b. The merge
needs no other rule for the switch. A new-stream datagram waits only while the
old occupant of its own slot is held, by the release test, and R moves into
the new stream right after the ``stream_end`` token.

The parser parks its hold on the ``stream_end`` sequence (section Parser
interfaces), and the top level holds further tokens from the parser until the
release handshake has carried it (section Top level). Both stay valid because
the new stream's tokens carry ring sequences from b on.

Dead links
^^^^^^^^^^

When no port has been live for ``DEAD_TICKS`` ticks (a parameter, 100,000 or
1 s by default), the merge drops S and the pending switch, sets ``delta`` to
0 and syncs again on the next first-of-frame datagram or end-of-frame message.
This is the rule proposed with the merge rules against a wrap of E during a
long outage. It is not in the models. By then every accepted slot has been
handed and the boundary queue is empty, because no port is waited for and the
reader declares everything below K lost. A sync empties the queue in any
case.

Port reset as built
^^^^^^^^^^^^^^^^^^^

The merge keeps taking the FIFO of a port in reset under the normal rules. It
acknowledges once the FIFO has been empty, with no header of the port in the
pipeline and no ring write from it, for 64 consecutive cycles. The wait covers
a commit that is still crossing into ``mem_clk``. The acknowledge stays high
until ``port_reset`` falls. A port in reset is not live, and it is waited for
by the loss rule only while its FIFO holds data.

Merge reset
^^^^^^^^^^^

A ``mem_clk`` reset clears every register, ``delta`` and the boundary queue
among them, drops the pending tokens, sweeps both tables and leaves the merge
without S. The next first-of-frame datagram or
end-of-frame message at either FIFO head syncs it (R, K and F from its
sequence, E from its frame). During reset and the sweep ``fifo_ready``,
``token_valid`` and ``req_valid`` are low.

Receive and merge resources
^^^^^^^^^^^^^^^^^^^^^^^^^^^

The two receive FIFOs take two DP16KD each, and the merge takes twelve (two
for the tag table, six for the slot fields and two for each port reader's
arrival queue). That is 16 block RAMs against the 8 of the resource table, so
the budget of this group is missed. The
out-of-context timing of ``rx_port``, ``path_merge`` and ``tx_status`` is in
the records of the receive and merge timing runs
(``runs/2026-12-20-receive-merge-timing.rst``) and of the out-of-context runs.
Those of ``path_merge`` after the ring numbering are in the record of the
path merge run of 2026-12-23 (``runs/2026-12-23-path-merge-ooc.rst``).

Parser and dispatcher
---------------------

Parsing rules
~~~~~~~~~~~~~

The parser turns the slot stream into code-block records, one frame at a time.
Its outcome is fixed by the rules below. When the records are published is a
matter for the parser unit (after the ring reader has passed a packet's body),
and it does not change any record.

Frames and slots
^^^^^^^^^^^^^^^^

The parser sees each frame as one byte stream made of its slots in token
order.

- A data slot gives its payload bytes. A byte whose ring lane fails parity is
  erased. A lost slot gives 1,448 erased bytes to the open frame, and nothing
  when no frame is open.
- A data slot starts a new frame (closing the open one) when its ``first``
  flag is set, when its frame number is later than the open frame, or when no
  frame is open. "Later" is serial arithmetic on 16 bits, ``(f - open) mod
  65536`` in 1 to 32,767.
- A data slot of an earlier frame is dropped, and so is a data slot without
  ``first`` that carries the number of the last closed frame while no frame
  is open.
- A frame closes at a frame break, at a frame end token with its number, and
  at a stream end token. After a stream end any frame number starts a new
  frame.
- A frame end token for a later frame closes the open frame, then opens and
  closes the new frame, so all its tiles leave lost on the last valid grid. A
  token for an earlier or already closed frame is ignored. Frames with no data
  slot and no frame end token yield no tiles.
- When a frame closes, its tiles leave in tile order, all
  ``tiles_wide * tiles_high`` of them, lost tiles included.

Main header
^^^^^^^^^^^

The main header is read at byte 0 of a frame that began with a ``first``
slot. Its 74 bytes (SOC, SIZ, COD, QCD) must equal the profile header for the
width and height in SIZ, and both must be multiples of 256 from 256 to 1536
(checked at bytes 11 and 15).

.. list-table::
   :header-rows: 1

   * - Segment
     - Fixed content
   * - SIZ
     - Lsiz 41, Rsiz 0, offsets 0, tile 256 x 256 at the origin, one
       component, Ssiz 0x0B, subsampling 1 x 1
   * - COD
     - Lcod 12, Scod 0x06, LRCP, 1 layer, no MCT, 3 levels, code-block
       exponents 4 and 4, style 0x35, 5/3 reversible, default precincts
   * - QCD
     - Lqcd 13, Sqcd 0x40 (two guard bits), exponents 12 (LL) and 13, 13, 14
       (HL, LH, HH) at every level, each shifted left by 3

With two guard bits ``Mb`` (guard bits + exponent - 1) is 13 for LL, 14 for
HL and LH and 15 for HH. One guard bit would not be enough. The L1 norm of the
analysis response times 2,048 bounds a coefficient at 5,832 in LL3, 9,504 in
level-3 HL and LH and 8,320 in level-2 HL and LH, above the 4,095 and 8,191
that one guard bit allows. A full-scale 11 x 11 bead on a black tile goes past
4,095 in LL3 at three of its eight positions, up to 4,391
(``codec_guard_margin``, model of commit 9d841ff). With two guard bits the
smallest margin is 2,359 (LL3). The bound is at most
15,488 in every HH band, below 2^14, so no 12-bit image reaches the 15th HH
plane. A code-block codes at most 14 planes, which keeps the decoder's 14
magnitude bits a sample and its 40 pass lengths (1 + 3 x 13) a record.

The coefficient word keeps its 18 bits: a sign and 17 magnitude bits, made of
12 data bits, 4 growth bits and one guard bit. The largest ``Mb`` is 15
(12 data bits, 2 bits of HH gain and the second guard bit), and a decoded
magnitude with its reconstruction midpoint stays below 2^15, so two of the 17
bits are spare. A block codes the same planes and passes with either guard
bit count, with a zero bit-plane count one higher, so the second guard bit
costs no tier-1 cycle.

The outcomes are:

- Valid: the frame and every later frame use its tile grid until the next
  valid main header. Parsing continues at byte 74 with a tile-part.
- Mismatch (every byte present, but not the profile): one header error. The
  rest of the frame is not parsed, and every tile of it is lost on the last
  valid grid.
- Lost (the frame began without ``first``, or an erased or missing byte comes
  before any wrong one): the frame uses the last valid grid, and parsing
  starts with a scan. This counts one resync and no header error. The scan
  starts at byte 1 when the frame began with ``first`` (past its own SOC) and
  at byte 0 otherwise. A frame known only from its frame end token has no
  bytes and also counts one resync.

A frame whose bytes end inside its main header counts no resync, and its
tiles leave lost on the last valid grid. A missing byte is one in a lost slot.

The grid before the first valid main header is 1536 x 1536 (6 x 6 tiles).

Failures and the scan
^^^^^^^^^^^^^^^^^^^^^

Markers, marker segments, the main header and packet headers are read one
byte (or bit) at a time in stream order, and the first problem decides. A
wrong byte, or a field that is complete and out of range, is a failure at
that byte. An erased byte is a failure at that byte. Reaching the end of the
frame's bytes before either ends the parse of the frame without a failure.

Every failure starts a scan and flags the open tile (if any) with a header
error, which makes it damaged. A failure on a wrong byte also adds one to
``PARSER_HEADER_ERRORS``. A failure at an erased byte does not, but it still
starts a scan. Every scan started adds one to ``PARSER_RESYNCS``.

Tile-parts
^^^^^^^^^^

Where a tile-part is due, an EOC (FF D9) ends the parse of the frame.
Otherwise the parser reads 14 bytes: FF 90 00 0A, Isot, Psot, TPsot 0, TNsot
1, then SOD (FF 93). Isot must be below the tile count and above every tile
already opened in the frame, which is checked at its second byte. Psot is
not checked, but an erased Psot byte still fails. A tile-part that fails
starts the scan one byte on when its bytes began with FF 90, and at the same
byte otherwise. An accepted SOT opens tile Isot. The tiles between the last
open tile and Isot stay lost.

Packets
^^^^^^^

Each tile has four packets, resolution 0 to 3. A packet is SOP (FF 91 00 04
and a 16-bit Nsop), the header bits, EPH (FF 92) and the body.

- Nsop must equal the expected value, 0 after an SOT or the value accepted by
  the scan. A missing SOP fails with the scan at the same byte. An SOP with any
  other Nsop fails with the scan one byte on, so that packet is skipped. Nsop
  is checked at its second byte, and an erased Nsop byte fails without a
  header error.
- Header bits are read most significant first. After a byte of 0xFF the next
  byte has seven bits, and its top bit must be 0. The header begins with the
  zero-length bit. A 0 there is an empty packet, whose code-blocks get records
  with no pass. Each subband of the
  resolution (LL at resolution 0, else HL, LH, HH) lists its code-blocks in
  raster order. Tag trees are fresh in every packet, and in a 2 x 2 band the
  root is shared by the four blocks. A code-block is coded as inclusion
  (threshold 1), then zero bit-planes, the number of passes (standard
  codewords), the Lblock increment (a run of ones ended by a zero, Lblock
  starting at 3) and one length of Lblock bits per pass.
- The header fails when a stuffing bit is 1, when a zero bit-plane value (of
  any node on the block's path) reaches ``Mb``, when the block's zero
  bit-planes leave it more than 14 planes (an HH block with none, failing at
  the bit that ends its value), when the pass count exceeds
  ``1 + 3 * (Mb - 1 - zero)``, when Lblock exceeds 16, or when it needs an
  erased byte.
- After the last header bit the header ends at the byte boundary. If its last
  byte is 0xFF, the next byte also belongs to the header and must have a top
  bit of 0. EPH must follow at once.
- A header or EPH failure starts the scan one byte after the SOP, and the
  packet's code-blocks stay lost.
- The body is skipped by the summed pass lengths. A pass of nonzero length is
  flagged erased in its record when any of its bytes lies in a lost slot or
  past the end of the frame's bytes. Parity errors in a body are not seen by
  the parser. The decoder finds them (rule below).

Scan
^^^^

The scan moves one byte at a time from its start and looks for SOT (FF 90 00
0A) or SOP (FF 91 00 04 followed by two Nsop bytes), every byte of the match
present and not erased. It looks at bytes the parser has already read again,
so the parser must seek back in the ring to the scan start.

- An SOT is read as a tile-part. If it fails, that is a new failure and a new
  scan.
- An SOP with Nsop ``n`` is placed in tile ``t``: the Isot of the last SOT
  that the parser accepted with its first byte in the same slot as the SOP's first byte, or
  otherwise the slot's transport tile index. It is accepted when
  ``t < tiles``, ``t >= open``, ``n <= 3`` and either ``t > open`` or ``n`` is
  above the last Nsop accepted in ``t``. An accepted SOP opens ``t`` if it is
  not open and is parsed as a packet with ``n`` expected. A refused SOP adds
  one header error, and the scan continues with the next byte. A refused SOP
  does not flag the open tile. An SOP counts as accepted in ``t`` only once
  its packet has been parsed to its end.
- While the frame has no valid main header and no tile has been opened, an
  SOC (FF 4F FF 51) found by the scan is read as a main header at that
  position, with the outcomes above. A lost one counts one more resync, and
  the scan continues one byte after the SOC. Any
  other SOC is passed over. The next frame's SOC is reached through the frame
  rules, because a ``first`` slot always starts a new frame.
- When the frame's bytes run out, the parse of the frame ends.

Tiles
^^^^^

A code-block is lost when no packet of its resolution was accepted in its
tile, so a tile never opened has all 19 lost. An accepted packet gives every
code-block of its resolution a record. A block not included in it has a
record with no pass, goes through a decoder like any other (so it costs the
setup and readout cycles) and reads as zero without being lost. A tile is
damaged when a code-block is lost or rolled back or when it has a header
error. Lost code-blocks read as zero, so a tile never received leaves the
inverse wavelet as 2048 in every pixel. ``closed_by_loss`` is set on the last
tile of a frame when that tile was never opened.

Parser unit
~~~~~~~~~~~

``j2k_parser`` reads the codestream ring in slot-token order, checks the main
header, tile-part headers and packet headers, and writes one record per
code-block into the record table in SRAM A. ``cb_dispatch`` starts decoders on
the published code-blocks and releases tiles to ``idwt53`` in frame and tile
order. Both run on ``dec_clk``.

The parser never reads a packet body. It skips a body by the sum of its pass
lengths, and it publishes the packet's code-blocks only after the token of the
slot that holds the last body byte has arrived, so a decoder never reads a
slot before its datagram is in the ring. The parsing rules themselves (frames, main header, tile-parts, packets, scan,
placement, counters) are those of the parsing rules above, which the model's
stream parser follows as well. This section gives what the RTL adds to them
and the few points where it decides something the model leaves open.

Parser operation
^^^^^^^^^^^^^^^^

The parser works one slot at a time. It holds the current slot token and the
one before it, and reads ring words of the current slot through its SRAM B
port with up to 16 reads outstanding. Bytes then pass a byte register and a
decode register, so the parser takes one byte every two cycles in the scan and
at marker positions. Packet headers are read one bit per cycle.

- A lost slot gives 1,448 erased bytes. Byte offset 1,448 of a full slot is
  written in a record as byte 0 of the next slot.
- The marker matcher sees every byte the parser fetches. It is cleared at each
  place where a marker is expected, after a completed marker, on an erased
  byte and when a body is skipped. A strict marker position is checked one
  byte at a time, so a wrong byte fails at once and the scan goes on from that
  byte with the matcher state it has.
- A failed SOP segment (wrong Nsop at an expected position, header, EPH)
  seeks back to the byte after the SOP's 0xFF, a failed SOT segment to the
  byte after the SOT's 0xFF, and an erased main header to the byte after the
  SOC's first 0xFF. The segment began in the current slot or the one
  before, because a packet header that passes its checks is at most about
  1,200 bytes.
- A scan that refuses an SOP counts a header error, does not count a resync,
  does not flag the tile and goes on from the byte after the SOP's 0xFF.
- At every stream end token, with a frame open or not, the parser closes the
  frame and drops its current, previous and pushed-back slot, the packet, the
  segment, the partial marker and the strict marker state, because nothing of
  the old stream is read again.
- An SOP found by the scan with an erased Nsop byte is not a match and counts
  nothing.

Records
^^^^^^^

Records follow the SRAM A layout of the interface note. For every code-block
of a parsed packet the parser writes word 0 and words 1 to ceil(passes / 2).
A block not included has valid 1, lost 0, pass count 0, zero bit-planes 0 and
the address where its bytes would have begun. When a tile is released the
parser writes word 0 of every block whose packet was not parsed with valid 1,
lost 1 and every other field 0. The unused half of the last pass word is 0.

A pass of nonzero length is flagged erased when one of its bytes lies in a
lost slot. When a body is cut off by a frame break, a frame end or a stream
end, every pass of nonzero length from the cut on is flagged erased, and the
later blocks of the packet get the address of the cut.

A packet is published only after every record write of it has had its
response. The record table entry of a tile is the count of released tiles
since reset, mod 128.

Parser interfaces
^^^^^^^^^^^^^^^^^

Besides the slot tokens and the two memory ports of Unit interfaces, the
parser has an event port to the dispatcher, a hold output and a parity report.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``ev_valid``, ``ev_ready``
     - 1, 1
     - event handshake, events in codestream order
   * - ``ev_tile_close``
     - 1
     - 0 a published code-block, 1 a released tile
   * - ``ev_entry``
     - 7
     - record table entry of the tile
   * - ``ev_block``
     - 5
     - code-block index (block events)
   * - ``ev_sequence``
     - 32
     - sequence of the slot of the block's first byte (block events)
   * - ``ev_frame``, ``ev_tile``
     - 16, 6
     - frame number and tile index (tile events)
   * - ``ev_tiles_wide``, ``ev_tiles_high``
     - 3, 3
     - tile grid (tile events)
   * - ``ev_header_error``
     - 1
     - a failure happened while the tile was open (tile events)
   * - ``ev_last_of_frame``, ``ev_closed_by_loss``
     - 1, 1
     - as in the tile job (tile events)
   * - ``hold_valid``, ``hold_sequence``
     - 1, 32
     - oldest slot the parser may still read. After a stream end it is
       exactly the stream end's sequence until the next data or lost token.
       Otherwise it is the slot of the packet's SOP while a packet is in
       progress, which lasts until the dispatcher has taken the packet's last
       block event, the slot of an SOT or SOP segment being read (EPH included),
       the slot of the last 0xFF while the matcher holds a partial marker, the
       current slot, or the next slot once the current one has been read to
       its end. ``hold_valid`` is low until the first token after reset, a
       stream end included
   * - ``parity_error``
     - 1
     - one-cycle pulse, registered, for a ring word read with a lane failing
       parity (rule in section Register sources)

Dispatcher
~~~~~~~~~~

Besides the event and hold inputs from the parser, the dispatcher has the
ports below. The decoder job and result fields and the tile job fields are
those of Unit interfaces.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``job_valid``, ``job_ready``
     - 16, 16
     - one handshake per decoder, at most one valid at a time
   * - ``job_record`` to ``job_out_stride``
     - as specified
     - one field bus shared by all decoders
   * - ``done_valid``, ``done_ready``
     - 16, 16
     - one handshake per decoder, lowest index of a group of four taken first
   * - ``done_rolled_back``, ``done_passes``, ``done_cycles``
     - 16, 96, 320
     - result fields, six and twenty bits per decoder
   * - ``tj_valid``, ``tj_ready`` and the ``tj_`` fields
     - as specified
     - tile jobs to ``idwt53``
   * - ``ret_valid``, ``ret_ready``, ``ret_buffer``
     - 1, 1, 3
     - a tile buffer coming back from ``idwt53``, always ready
   * - ``buffers_reclaim``
     - 1
     - pulse that frees every buffer not held, after a ``mem_clk`` reset
   * - ``release_valid``, ``release_sequence``
     - 1, 32
     - release sequence to ``path_merge``, valid from the first token after
       reset

The dispatcher takes each published code-block from the parser's event port
and never reads record word 0. It starts the block on the free decoder with
the lowest index, in publish order, with the job fields below. A block with
pass count 0 is started too, so its decoder writes zeros over the old contents
of the tile buffer.

.. list-table::
   :header-rows: 1

   * - Blocks
     - ``job_band``
     - ``job_size_log2``
     - ``job_planes``
     - ``job_out_stride``
     - Tile buffer offset
   * - 0 (3LL)
     - 0
     - 5
     - 12
     - 16
     - 0x7E00
   * - 1, 2, 3 (3HL, 3LH, 3HH)
     - 1, 2, 3
     - 5
     - 13, 13, 14
     - 16
     - 0x7800, 0x7A00, 0x7C00
   * - 4, 5, 6 (2HL, 2LH, 2HH)
     - 1, 2, 3
     - 6
     - 13, 13, 14
     - 32
     - 0x6000, 0x6800, 0x7000
   * - 7 to 18 (1HL, 1LH, 1HH, four each)
     - 1, 2, 3
     - 6
     - 13, 13, 14
     - 64
     - 0x0000, 0x2000, 0x4000 plus 0, 0x20, 0x1000, 0x1020 in raster order

``job_record`` is 0x40000 + entry * 0x400 + block * 32 and ``job_out_addr``
is buffer * 0x8000 plus the offset. A tile buffer is taken from the free set
at the first event of a tile and comes back from ``idwt53``. The oldest tile
is released when its close event has arrived and every published block of it
has reported done. Its ``lost_mask`` is the set of blocks never published,
and it is damaged when it has a header error, a lost block or a rolled-back
block.

The release sequence is the first slot of the oldest published block that has
not reported done, or else the parser's hold. A queue of 64 blocks in publish
order holds the first slots. When it is full the dispatcher waits, which
costs throughput but cannot deadlock, because the oldest block always
finishes.

The dispatcher takes at most one event every two cycles, and a tile close
also waits for a free decoder, because its ready is registered.

Every signal to a decoder comes from a flip-flop, and no decoder output
reaches a decoder input in the same cycle. Each group of four decoders takes
the done of its lowest waiting decoder into a register and acknowledges it in
the next cycle. The dispatcher then takes the lowest full group. A job reaches
its decoder two cycles after its event is accepted, and a done is counted in
its tile two cycles after its acknowledge. A block event is taken at most
every fourth cycle. A decoder that finishes while blocks wait gets its next
job six cycles after raising done. These cycles are negligible, because a
frame needs one block every 4,569 cycles on average and a block takes about
50,800 decoder cycles.

A finished block writes the lap bit of its queue index into a LUT RAM, and the
oldest block is done when that bit equals its own lap bit, so a reused slot
needs no clearing. The RAM has no reset, so the dispatcher sets every entry in
the first 64 cycles after its reset and takes no event until then.

A pulse on ``buffers_reclaim`` frees every tile buffer that is neither in the
release order nor in the tile job register. The top level pulses it after a
``mem_clk`` reset, once the tile job FIFO has been emptied, because
``idwt53`` then never returns the buffers it held. Without it the dispatcher
runs out of buffers after eight such losses.

Parser and dispatcher counters and events
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Counter
     - Unit
     - Counts
   * - ``PARSER_RESYNCS``
     - parser
     - every failure (each starts a scan), and a frame that begins without
       ``first``
   * - ``PARSER_HEADER_ERRORS``
     - parser
     - failures on bytes that were present, main header mismatches and SOPs
       refused by the scan
   * - ``BLOCKS_LOST``
     - dispatcher
     - set bits of the lost masks of released tiles
   * - ``BLOCKS_ROLLED_BACK``
     - dispatcher
     - decoder results with ``done_rolled_back``
   * - ``tiles_damaged`` output
     - dispatcher
     - released tiles with ``damaged``, not the source of the register
       ``TILES_DAMAGED`` (section Register sources)
   * - ``MERGE_PARITY``
     - parser, decoders and ``parity_count``
     - ring word reads with a lane failing parity (section Register sources)

These counters start from zero when the parser, the dispatcher and the
decoders leave reset, which a ``mem_clk`` reset alone also causes (section Counters at each
reset).

.. list-table::
   :header-rows: 1

   * - Code
     - Unit
     - Event
   * - 0x01
     - parser
     - main header mismatch
   * - 0x02
     - parser
     - erased byte where a marker, a marker segment or header bits were due
   * - 0x03
     - parser
     - wrong Isot, TPsot, TNsot or SOD
   * - 0x04
     - parser
     - packet header bits failed
   * - 0x05
     - parser
     - wrong byte of FF 90 00 0A, FF 91 00 04, EPH or EOC where due, or of
       FF 4F FF 51 at the start of a main header
   * - 0x06
     - parser
     - Nsop not the expected value, or an SOP refused by the scan
   * - 0x20
     - dispatcher
     - tile released damaged

Agreement with the model
~~~~~~~~~~~~~~~~~~~~~~~~

Both sides take every marker, segment byte, main header byte and header bit in
stream order, and the first problem decides. A wrong byte or an out-of-range
field is a header error, an erased byte is a failure without a header error,
and the end of the frame's bytes before either ends the frame without a
failure. The SOT fields are checked at their own last bytes (Isot with its
placement at its second byte, TPsot and TNsot at theirs). An SOC found by the
scan whose main header has an erased byte counts a resync, and the scan goes
on from the byte after the SOC's first 0xFF. A frame known only from its
frame end token counts one resync.

Tier-1 decoding
---------------

Passes
~~~~~~

Every code-block is decoded pass by pass. Pass ``i`` of a block with ``zero``
missing bit-planes works on plane ``Mb - 1 - zero - floor((i + 2) / 3)``. Its
type is cleanup when ``i mod 3 = 0``, significance when ``i mod 3 = 1`` and
refinement when ``i mod 3 = 2``, so pass 0 is the cleanup pass of the first
coded plane. Significance and refinement passes with ``i >= 10`` are raw, and
every other pass is MQ coded. ``Mb`` is 13 for LL, 14 for HL and LH and 15 for
HH. A block carries at most ``1 + 3 * (Mb - 1 - zero)`` passes, 40 at most.

Every pass is its own segment. An MQ pass starts the MQ decoder afresh
(INITDEC) on its own bytes, while the 19 context states carry over from pass
to pass and are reset only at the start of the block. A raw pass starts the
raw bit reader on its own bytes. At the end of each pass the decoder runs the
check of that pass type. The first pass that fails stops the block.

MQ decoder
~~~~~~~~~~

We use the decoder of the standard (Annex C: INITDEC, BYTEIN, DECODE,
RENORMD) with registers ``C`` (32 bits, ``Chigh`` = bits 31..16), ``A``,
``CT`` and byte index ``BP`` into the segment of ``len`` bytes. Two details
are fixed here because the check depends on them:

- A byte at index ``len`` or above reads as 0xFF. The decoder never looks
  outside its own segment.
- ``fills`` counts the byte loads that bring in 0xFF00 without a real byte.
  It starts at 1 when ``len = 0`` (INITDEC then loads a fill as its first
  byte) and 0 otherwise. It is incremented when BYTEIN takes the marker path
  (current byte 0xFF and the next byte above 0x8F, ``C += 0xFF00``, ``BP``
  unchanged), and when BYTEIN advances ``BP`` to an index ``>= len``.

MQ termination check
~~~~~~~~~~~~~~~~~~~~

The check runs after the last symbol of the pass has been decoded and
renormalized, or straight after INITDEC for a pass with no symbol. For a
cleanup pass the last symbol is the fourth symbol of the segmentation symbol. Let ``k = CT`` if ``CT > 0`` and ``k = 8`` if
``CT = 0``. The pass passes when all of the following hold:

- ``BP = len``.
- ``fills`` is 1 or 2 when ``CT = 0``, and 2 or 3 when ``CT > 0``.
- The top ``k`` bits of ``Chigh`` (bits 31 down to ``32 - k`` of ``C``) are
  all zero.

The rule follows from the predictable termination of the encoder. The
encoder flushes the bits of its ``C`` register up to at least one bit past
the last renormalization point and ends on a byte boundary, so the real
segment ends 1 to 8 bits into the decoder's ``Chigh``. Those bits equal the
interval base, so the decoder's offset ``Chigh`` is zero there, and every bit
after them comes from fills. The encoder drops a final 0xFF byte, which the
first fill then replaces, and this is why ``fills`` may be one higher. A valid
segment can never end in 0xFF, and the ``BP = len`` condition rejects one
that does (the marker path stops ``BP`` at ``len - 1``).

In hardware the check is a compare of ``CT`` (3 bits), a fill counter that
saturates at 4 (so that 4 or more fails), a zero test of up to 8 bits of
``Chigh`` and the byte index against the pass length.

Raw decoder and padding check
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The raw reader takes bits most significant first. A byte that follows a byte
of 0xFF in the same segment has only seven data bits, and its most
significant bit is a stuffing bit. Bytes at index ``len`` or above read as
0xFF. After the last raw bit of the pass let ``loaded`` be the number of bytes
the reader has started and ``r`` the number of unread data bits of the last
byte started. The pass passes when all of the following hold:

- Every stuffing bit read was 0.
- ``loaded <= len``.
- If ``r > 0``, then ``loaded = len`` and the ``r`` unread bits, most
  significant first, are the pattern 0, 1, 0, 1, ... starting with 0 (the low
  ``r`` bits of the byte equal ``0x2A >> (7 - r)``).
- If ``r = 0`` and the last byte started is 0xFF, then ``len = loaded + 1``
  and the byte at index ``loaded`` is 0x2A.
- If ``r = 0`` otherwise, then ``loaded = len``. A pass with no raw bit
  therefore needs ``len = 0``.

This matches the encoder. It pads the last partial byte with 0101... and
sends a byte after a final 0xFF even when no data bit is left for it, as
0x2A (a zero stuffing bit and 0101010). A bit error that leaves the length and
padding intact cannot be seen by this check.

Segmentation symbol and erasures
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After the last sample of a cleanup pass the decoder reads four symbols in the
UNIFORM context. They must be 1, 0, 1, 0 in that order. The MQ termination
check is applied after the fourth of them, and either failure fails the pass.

A pass whose record carries the erasure flag fails without being decoded. The
parser sets the flag when any byte of the pass lies in a lost slot. A byte of
the pass that fails ring parity is found by the decoder itself: the pass is
decoded to its end with the byte as read, and then fails whatever its check
gave.

.. list-table:: Pass status codes
   :header-rows: 1

   * - Code
     - Meaning
   * - 0
     - pass decoded and checked
   * - 1
     - MQ termination check failed
   * - 2
     - raw padding check failed
   * - 3
     - segmentation symbol was not 1010 (MQ termination check passed)
   * - 4
     - erasure flag set, pass not decoded
   * - 5
     - not decoded, because an earlier pass failed
   * - 6
     - decoded, then failed because a byte had a ring parity error

Rollback
~~~~~~~~

When pass ``k`` fails, passes ``0 .. k-1`` are kept and the result must equal
decoding only those passes. The samples are not copied. Each sample keeps,
besides its significance and sign, a visited bit (coded in the significance
pass of the current plane) and a new bit (became significant in the current
plane). Both are cleared for every sample at the start of each significance
pass, including one that is erased. On readout after a failure in pass ``k``
of plane ``p``:

- Significance pass failed: every sample with the new bit reads as zero.
- Refinement pass failed: bit ``p`` of every significant sample without the
  new bit is cleared.
- Cleanup pass failed: every sample with the new bit and without the visited
  bit reads as zero.

Note that the visited bits must survive to the end of the cleanup pass, so
they cannot be cleared during the cleanup scan.

Reconstruction
~~~~~~~~~~~~~~

Let the last kept pass have plane ``q``. A significant sample's lowest known
plane ``p`` is ``q``, except after a significance pass, where a sample
without the new bit has ``p = q + 1``. With ``M`` the magnitude from its
decoded bits, the output magnitude is ``M + 2^(p - 1)`` for ``p > 0`` and
``M`` for ``p = 0``. Insignificant samples, blocks with no kept pass and lost
blocks read as zero. Coefficients leave as 18-bit sign and magnitude.

Decoder unit
~~~~~~~~~~~~

``t1_decoder`` decodes one code-block at a time. It reads the code-block record
from SRAM A, fetches the block's bytes from the ring in SRAM B, runs the passes
with their checks, and writes the reconstructed coefficients back to the tile
buffer in SRAM A. The passes, checks, rollback and reconstruction follow the
rules above exactly.

Structure
^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Block
     - File
     - Contents
   * - control, scan and readout
     - ``rtl/t1/t1_decoder.sv``
     - record and pass table, pass sequencing, column window, context
       formation, sample update, rollback and readout
   * - MQ decoder
     - ``rtl/t1/t1_mq.sv``
     - 19 context states at 32 addresses, Qe table, decision and
       renormalization
   * - segment stream
     - ``rtl/t1/t1_stream.sv``
     - byte groups, 32-bit bit buffer, MQ termination and raw padding checks
   * - ring reader
     - ``rtl/t1/t1_fetch.sv``
     - SRAM B reads, word queue, lane parity
   * - shared definitions
     - ``rtl/t1/t1_pkg.sv``, ``rtl/t1/t1_ram.sv``
     - column type, context tables, state table, inferred block RAM

Ports
^^^^^

All ports are in ``dec_clk`` (``clk``) with one asynchronous reset, released
synchronously by the clock domain's reset synchronizer. The memory ports are
the memory port of Unit interfaces, and the
job and result fields are those of its Decoder jobs table.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``job_valid``, ``job_ready``
     - in, out
     - job handshake, with ``job_record``, ``job_band``, ``job_size_log2``,
       ``job_planes``, ``job_out_addr``, ``job_out_stride``
   * - ``done_valid``, ``done_ready``
     - out, in
     - result handshake, with ``done_rolled_back``, ``done_passes``,
       ``done_cycles``
   * - ``a_req_*``, ``a_rsp_*``
     - 
     - SRAM A port: 21 record reads per block, then the coefficient writes
   * - ``b_req_*``, ``b_rsp_*``
     - 
     - SRAM B port: ring reads only (``b_req_write`` is always low)
   * - ``parity_error``
     - out
     - one-cycle pulse, registered, for a ring word read with a lane failing
       parity (rule in section Register sources)

``job_ready`` stays low for 1,024 cycles after reset while the sample memories
are cleared. The MQ states are in LUT RAM, so they are set by 32 writes, one a
cycle, after the job is taken, which the 40-cycle setup covers. The setup ends
only when all 21 record words have arrived, and the ring reader starts in the
cycle in which the first one arrives. With answers within 15 cycles and no
stall every record word is in before the 40 cycles end, so the cycle rules
hold, and a slow or stalled SRAM A can add cycles. A record without its valid bit, or with its lost bit, is decoded
as a block of no passes, so its coefficients are written as zeros.
``done_valid`` rises only after the response to the last coefficient write and
after every ring read has been answered. ``done_cycles`` counts the cycles from
the one after the job is taken up to the cycle before ``done_valid`` rises,
saturating at 2^20 - 1.

Memories
^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Memory
     - Size
     - Mapping
     - Use
   * - sample rows 0 to 3
     - 4 x 1,024 x 18
     - 4 DP16KD
     - magnitude (14), sign, significance, visited, new, per sample, at
       stripe * 64 + column
   * - row below
     - 1,024 x 2
     - 1 DP16KD
     - significance and sign of row 0 of every stripe column again, read as
       the stripe below
   * - pass table
     - 64 x 36
     - 1 DP16KD
     - record words 1 to 20, and in words 32 to 47 the low 36 magnitude bits
       of the columns in flight
   * - ring words
     - 16 x 36
     - LUT RAM and a head register
     - SRAM B read data ahead of the stream, read at the registered read
       pointer into the head register
   * - row above
     - 32 x 4
     - LUT RAM
     - significance and sign of row 3 of the stripe above, two columns a word
   * - column queue
     - 8 x 24
     - LUT RAM and a head register
     - stripe columns read ahead of the window
   * - magnitudes in flight
     - 16 x 20
     - LUT RAM
     - high magnitude bits of the columns in flight
   * - MQ states
     - 32 x 7
     - LUT RAM
     - MPS and state index per context address

That is 6 DP16KD per decoder, the six of the resource budget. The ring words
were a DP16KD until commit 720bb35. The byte pop then chose the block RAM's
read address, which made the longest routed path of the decoder, so the LUT
RAM is read at the registered pointer and the pop only enables registers. A
word written in the last cycle still waits a cycle when the queue holds
nothing else, which keeps the cycle count of the block RAM queue. The
pass table can hold the magnitudes in flight because the decoder neither
writes nor reads the record words while a pass is decoded. Every sample memory
is written back when its column leaves the window and cleared when the
readout has read it, so a new block always finds it zero.

Loop
^^^^

We decode an MQ symbol in two cycles. The lookup cycle reads the state of the
chosen context and its Qe, renormalization shift and renormalized Qe from the
table. The decode cycle does the interval arithmetic, forms every
renormalization result from registers and lets the comparisons select one, and
updates the context state. In the same decode cycle the scan computes the
next symbol for both values of the decision: the sign of the same sample when
a significance decision is 1, and otherwise the next coded sample of the
column, or the first coded sample of the next column (with the run-length test
in a cleanup pass). The decision then selects the pick. The next column's
contexts only depend on state that the current decision does not change,
because a decision of 1 is always followed by a sign symbol in the same
column.

A raw bit takes one cycle. The bit is at the top of the stream buffer, so it
is known at the start of the cycle, and the next pick is selected by it. After
the last raw bit of a column the next pick is the first coded sample of the
next column, found from the window as it stands, and the raw cycle that codes
it also moves the window. That candidate does not depend on the bit, because
a raw significance bit of 1 is always followed by its sign in the same column.
The window move is set by a register in the cycle before, so the raw decision
stays out of its path. The sample update is formed for both values of the
decision and the decision picks one, in the MQ and the raw case alike.

A scan cycle moves the window by one column and examines the column that is
then next. Columns with no coded sample, the stripe separators and the end of
the pass each take one scan cycle. The window holds four columns (left,
current, right, right of right) and the head of the column queue.

A cleanup pass codes nothing in a stripe where every sample is significant or
was visited by the significance pass of its plane. While the refinement pass
before it retires its columns, the decoder finds the run of such stripes at
the bottom of the block, and the cleanup pass ends at the first of them. Only
a run at the bottom is left out, because a stripe below a skipped one would
need the skipped stripe's last row in the row-above store.

The MQ decoder follows the standard's flowcharts with ``C`` split into
``Chigh`` and a bit stream. Each byte load is a group of 8 bits (7 after an
0xFF byte, 8 ones for a fill), and a group carries the counts that the checks
need (byte index moves, fills, stuffing errors). The carry of a byte after
0xFF is added to ``Chigh``, already shifted to its place, in the cycle after
the decode that shifted in its first bit. That cycle never decodes, so no
decision sees the carry early or late. The stream buffer moves by the
decode's shift one cycle later for the same reason.

Cycle rules
~~~~~~~~~~~

The rules below give ``done_cycles`` exactly when SRAM A and SRAM B take every
request at once and answer within 15 cycles. The bit-exact model implements
them as its cycle model of the decoder. Slower answers or a low ``req_ready``
only add cycles. The decoder counts its outstanding SRAM A requests in a
register, so with every answer L > 15 cycles after its request, each group of
16 coefficient writes after the first waits L - 15 cycles. This adds
(width * height / 32 - 1) * (L - 15) cycles, 31 or 127 at L = 16
(``tb/unit/t1/run.sh``, run ``latency16``).

.. list-table::
   :header-rows: 1

   * - Item
     - Cycles
   * - block setup
     - 40
   * - every decoded pass, also one that fails its check
     - 19 + stripes (stripes = height / 4, in a cleanup pass only those above
       the run of done stripes at the bottom)
   * - MQ pass, stripe column with no coded sample
     - 1
   * - MQ pass, stripe column with coded samples
     - 2 per MQ symbol (significance, sign, refinement, run-length, UNIFORM)
   * - raw pass, stripe column with no raw bit
     - 1
   * - raw pass, stripe column with raw bits
     - 1 per raw bit
   * - segmentation symbol of a cleanup pass
     - 8
   * - block ends on its pass count or on an erased pass
     - 1
   * - readout
     - width * height / 2 + 5 + the SRAM A latency of the last write

The columns of the done stripes that end a cleanup pass cost nothing. A
stripe is done when each of its samples is significant or was visited at the
start of the pass. An erased pass costs nothing besides the end cycle. A ring byte with a parity
error is found by the decoder, and its pass is decoded to its end and then
fails, with the cycles of a decoded pass.

MQ symbols are significance, sign, refinement, run-length and the two UNIFORM
run-position symbols. The model leaves out the SRAM A latency of the last
write (L), and a testbench adds it. A block
stopped by a failed check gets no end cycle. A block whose record has no pass
costs 40 + 1 + readout. Columns run in the standard scan order, four rows per
stripe.

The planning rule (1 cycle per symbol or raw bit, 6 per pass, 4 for the
segmentation symbol, no end cycle or readout extra) is kept in the model as
``baseline_cycle_model()`` and selected in the tools with
``--baseline-cycles``.

Checks and rollback in the decoder
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The checks run on counts the stream keeps as the bits are read. A group
counts once its first bit has been read. The tags of the groups still unread
wait oldest first in a short queue, because 32 buffer bits hold at most four
groups and an MQ shift of up to 15 bits starts at most two of them. Each cycle
the stream moves the tags of the groups it starts into small counts: the
counted groups started less the bytes taken (which gives ``BP``), the fills
started, and ``CT`` (the unread bits of the last started group). The check
compares these with the segment length as the pass check rules state. None of
them moves while the check waits, and the check is ready five cycles after the
buffer holds 16 bits with no shift pending, so it is off every timing path of
the loop. A pass whose bytes include a ring parity error fails even when its
check passes.

Rollback needs no copy of the samples. Each sample keeps its visited and new
bits, which are cleared when the column is read into the first pass of each
plane (the significance pass), so a significance pass that is erased leaves
the previous plane's bits in the memory. The readout applies the rule of the
failed pass only when that pass was decoded, which gives the same result as
the rollback rule above. The readout then adds the midpoint of the lowest
known plane.

Decoder timing
~~~~~~~~~~~~~~

The decoder must reach 125 MHz out of context (DR-11). With
``flow/ooc.sh t1_decoder 125`` the decoder of commit 438bc25 reaches 125.7 MHz
on nextpnr's default seed with 3,410 logic cells and six DP16KD (record of the
later out-of-context runs, ``runs/2026-12-21-out-of-context-late.rst``). The
earlier figures are in the record of the tier-1 timing run
(``runs/2026-12-21-tier1-timing.rst``) and the development history in
``runs/2026-12-20-tier1-timing-history.rst``.

The lookup cycle forms the next-symbol candidates and registers them, so the
decode cycle only selects by the decision. The stream, the MQ carry, the pass
entry and the ring reader take their late signals at the last select.

Synthesis reports an ``abc`` assertion in its ``&mfs`` step on this design
(``Abc_LitIsCompl``), after which the mapping of that step continues
unoptimized.

Inverse wavelet
---------------

The pixel end takes decoded tiles from SRAM A, computes the inverse reversible
5/3 wavelet, writes pixels into the back frame buffer in SRAM B, swaps the
buffers in vertical blanking and sends the front buffer on the video port.
Three units make it up: ``idwt53`` and ``frame_seq`` in ``mem_clk`` and
``video_out`` in ``pix_clk``. The top level joins ``frame_seq`` and
``video_out`` through one asynchronous FIFO, one level synchronizer each way
and two pulse synchronizers.

Arithmetic
~~~~~~~~~~

The decoded coefficients of a tile sit in the Mallat layout: at level ``l``
(``n = 512 >> l``, so 256, 128 and 64) the HL band occupies columns ``n/2``
to ``n-1`` of rows 0 to ``n/2-1``, LH the mirror position and HH the corner,
with LL3 in the top-left 32 x 32. Synthesis runs level 3, then 2, then 1. At
each level every row of the top-left ``n x n`` region is interleaved
(``x[2i]`` from the low half, ``x[2i+1]`` from the high half) and lifted,
then every column likewise. The lifting on a line of even length ``n`` is

- ``x[2i] -= floor((x[2i-1] + x[2i+1] + 2) / 4)`` for every even index,
- ``x[2i+1] += floor((x[2i] + x[2i+2]) / 2)`` for every odd index,

with ``x[-1] = x[1]`` and ``x[n] = x[n-2]``. A pixel is the result plus 2048,
clipped to 0 to 4095. The clip changes nothing in a lossless tile, but it can
act in a damaged one. The encoder runs the forward steps in the reverse
order (columns, then rows, at levels 1, 2, 3).

Engines
~~~~~~~

We compute the three levels with three engines in cascade, one per level,
each working row by row with three line buffers on chip. Level 3 takes 3LL
and the level-3 bands from SRAM A and produces 2LL rows. Level 2 takes those
rows through a 32-entry FIFO together with its own bands and produces 1LL
rows, which level 1 takes the same way. Level 1 produces the 256 pixel rows
of the tile. No intermediate level goes back to SRAM.

Each engine runs the standard's order: the row (horizontal) step on each
interleaved row first, then the column (vertical) step. The row step takes a
low and a high sample per step and emits two output samples. The column step
needs L(n) and H(n) of the same column, so it keeps three line buffers of
the level's output width: the last L row, the last H row and the last even
output row. Per output row pair it runs two passes over the columns.

- Pass L(n) writes L(n) into its buffer and emits row 2n - 2 from the even
  buffer (nothing for n = 0).
- Pass H(n) computes X(2n) = L(n) - ((H(n-1) + H(n) + 2) >> 2), emits
  X(2n - 1) = H(n-1) + ((X(2n-2) + X(2n)) >> 1) (nothing for n = 0) and
  stores H(n) and X(2n).
- Two tail passes emit X(2M-2) and X(2M-1) = H(M-1) + X(2M-2).

Symmetric extension at the tile edges gives H(-1) = H(0) and X(2M) = X(2M-2)
in both directions. The shifts are arithmetic, so they are floor divisions.
This is the same arithmetic and order as the model's inverse transform
(rows, then columns, 32-bit integers).

Every value is carried as 23-bit two's complement. An interval bound of the
three levels with every input at the largest magnitude an 18-bit sign and
magnitude field can hold (131,071) gives at most 2,195,461 in magnitude, which
needs 23 bits with sign, so the result equals the model's 32-bit arithmetic for
any content of the tile buffer. With the profile's bands (magnitudes below
2^12, 2^13 and 2^14 for LL, HL or LH, and HH) the bound is 188,421. A
coefficient with sign bit set and zero magnitude reads as zero.

The output gets the DC offset and is clipped: a value below -2048 gives 0,
above 2047 gives 4095, otherwise value + 2048.

Wavelet ports
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Group
     - Signals
     - Notes
   * - Tile jobs
     - ``job_valid``, ``job_ready``, ``job_buffer``, ``job_frame``, ``job_tile``,
       ``job_tiles_wide``, ``job_tiles_high``, ``job_lost_mask``, ``job_damaged``,
       ``job_rolled_back``, ``job_lost``, ``job_last_of_frame``, ``job_closed_by_loss``
     - fields of the tile job (Unit interfaces), read side of the tile job FIFO
   * - Buffer return
     - ``ret_valid``, ``ret_ready``, ``ret_buffer``
     - write side of the return FIFO
   * - SRAM A port 0
     - ``a_req_*``, ``a_rsp_*``
     - reads only, ``a_req_write`` low
   * - SRAM B port 3
     - ``b_req_*``, ``b_rsp_valid``
     - writes only, all four byte lanes
   * - Frame sequencer
     - ``tile_req_*`` (copies of the job fields), ``tile_grant``,
       ``tile_grant_buffer``, ``tile_grant_discard``, ``tile_written``
     - see below
   * - Status
     - ``tile_cycles``
     - cycles of the last transformed tile, from the launch to ``tile_written``

Tile sequence
~~~~~~~~~~~~~

1. ``job_ready`` is high while the unit is idle. The job is taken and its tile
   column and row are found from ``job_tile`` and ``job_tiles_wide`` by
   repeated subtraction (at most nine cycles, with the registered step).
2. ``tile_req_valid`` is raised with the job fields and held until
   ``tile_grant``. ``frame_seq`` answers one cycle after it decides, with the
   frame buffer (``tile_grant_buffer``) or with ``tile_grant_discard``.
3. On a discard the tile buffer is returned at once without a read, and
   ``tile_written`` pulses when the return is taken.
4. Otherwise the engines start one cycle later. The tile buffer is
   returned as soon as every coefficient has been delivered to the engines,
   which is before the last rows are written. ``tile_written`` pulses after
   the return and after the response to the last pixel write.

Only one tile is in the unit at a time.

SRAM A reads
~~~~~~~~~~~~

Each level reads its words in the order its unpacker uses them. For each row
n of the level's bands:

- level 3, pass L(n): for w = 0 to 15, word w of 3LL row n, then word w of
  3HL row n;
- levels 2 and 1, pass L(n): every word of HL row n;
- every level, pass H(n): for each w, word w of LH row n, then word w of HH
  row n.

A round-robin arbiter over the three levels chooses at most one word per
cycle. The choice is registered and acts in the next cycle, and a level chosen
in one cycle cannot be chosen in the next, so one level alone gets at most a
word every second cycle. A level is chosen only while its 16-word queue has
room, so a response is always taken. At most 16 words are between the arbiter
and delivery, which bounds the outstanding reads at 16. A word whose
code-block is set in ``lost_mask`` is not read. Its place in the order queue
delivers a zero word.

The block of a word is found from codestream order (0 is 3LL, 1 to 3 the
level-3 bands, 4 to 6 the level-2 bands, then four blocks per level-1 band,
block = base + 2 * (row / 64) + (word / 32)). Each coefficient word is read
exactly once, 32,768 words per tile when nothing is lost.

SRAM B writes
~~~~~~~~~~~~~

Pixels leave in raster order of the tile. Each tile row gives 86 words at
base + (256 ty + y) * 516 + 86 tx + w, where base is 0x060000 for buffer 0 and
0x121800 for buffer 1. Word w holds pixels 3w, 3w + 1 and 3w + 2 in bits 35 to
24, 23 to 12 and 11 to 0. Word 85 holds pixel 255 in bits 35 to 24 and zeros
below. Every word is written once with all byte lanes enabled, 22,016 words per
tile. At most 16 writes are counted from the write queue to their response.
The multiplications are written as shifts, so no multiplier is used.

Throughput
~~~~~~~~~~

Level 1 is the slowest engine. It runs 2 + (2M + 2) * 2M beats per tile with
M = 128, which is 66,050 beats at one beat per cycle. The other two levels
run in parallel with it. The bench of ``idwt53`` gives the cycles below on
commit 9d841ff, whose wavelet is that of commit c514a3c (record of the
wavelet cycles, ``runs/2026-12-21-wavelet-throughput.rst``).

.. list-table::
   :header-rows: 1

   * - Case (``tb/idwt/run.sh``)
     - Cycles per tile
     - Time at 150 MHz
   * - memories always ready, latency 2 to 6 cycles
     - 66,795 to 66,797
     - 0.445 ms
   * - read port ready 60%, write port ready 50%, latency 2 to 14 cycles
     - 72,015 to 72,270
     - 0.482 ms

A frame of 36 tiles takes 2.40 M cycles in the first case, 16.0 ms, against
the 33.3 ms frame period. The unit sustains 147 M samples/s with ideal
memories, 2.1 times the 70.8 M samples/s needed.

Frame sequencing and video
--------------------------

Frame sequencer
~~~~~~~~~~~~~~~

Buffers
^^^^^^^

Two frame buffers alternate as front and back. The back buffer is empty,
filling or ready. The front buffer is busy from its swap until the raster
reports the end of its trailer line, or until a ``pix_clk`` reset.

.. list-table::
   :header-rows: 1

   * - Tile request, in the order tested
     - Answer
   * - frame equal to the frame being skipped
     - discard; the skip ends with that frame's last tile
   * - back filling with the same frame
     - grant into the back buffer
   * - back filling with another frame
     - no grant; the filling frame is closed (ready, flagged completed by a
       loss, event 0x02), and the tile waits
   * - back empty
     - grant; a new frame starts and its written and damage maps are cleared
   * - back ready
     - no grant, so ``idwt53`` stalls until the swap

The decision is registered and acts in the next cycle, while ``idwt53`` still
holds the tile fields. No decision is taken while one is pending, while a tile
is in flight or in a cycle that skips the back frame. A frame is complete when
its tile with ``last_of_frame`` has been written. Its damage map is (damaged |
not written) over the tiles of its grid (``tiles_wide`` * ``tiles_high``,
taken from the first tile). Rolled-back and lost code-block counts are summed
over the written tiles, and the completed-by-loss flag is the OR of
``closed_by_loss`` of its tiles.

Frame times and the 45 ms limit
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Reports from ``path_merge`` go into a 16-entry queue (one LUT-RAM word deep
per bit), one entry for every report of a frame that has not been shown or
skipped. A frame has a second entry only when a copy that arrived earlier was
taken later, which needs both links. The ring holds 1,024 datagrams, so the
queue fills only when frames of fewer than 64 datagrams wait. A 1,536-line
frame has more than 300, and the bench's held-decoder cases queue at most 13. While the back frame has
no time, reports older than it (serial 16-bit comparison) are dropped and a
report with its number gives its time. A later report with its number
replaces the time, because ``path_merge`` repeats a report only with an
earlier arrival. A full queue drops its oldest report
(event 0x03). A frame that completes without a report is timed from its
completion (event 0x01), so its latency reads low.

The age of the back frame is ``time_now`` minus its time in 10 us ticks. It
is computed and compared in registers, so the test sees the age of up to four
cycles before. The frame is skipped when its age reaches 4,494 ticks
(``LIMIT_TICKS`` 4,500 less ``GUARD_TICKS`` 6), while it fills or waits. A
skipped frame frees the back buffer at once. Its remaining tiles are
discarded, counted in ``FRAMES_SKIPPED`` and listed for the next trailer.

The guard is set by the longest time from a datagram's arrival to line 0 of
a frame that is not skipped. The arrival tick is the count at the push into
the port reader's queue, so the edge that started that tick lies before the
push. The age reads below 4,494 until 4,494 ticks after that edge, and a
swap can still be decided on the last value below. The parts add up as
follows, with ``VID_HTOTAL`` at its largest value of 1,953.

.. list-table::
   :header-rows: 1

   * - Part
     - Longest
   * - commit to the push of its tick: two receive clocks after the FCS, up
       to 8 ``rx_x_clk`` and 11 ``mem_clk`` cycles through the handshake, one
       cycle to the push
     - 0.25 us
   * - age below 4,494 ticks, from the edge of the recorded tick
     - 44,940 us
   * - registered age (four cycles) and the swap register (one cycle)
     - 0.033 us
   * - swap to line 0, up to two lines of 1,953 clocks at 78.125 MHz
     - 49.997 us
   * - total
     - 44,990.28 us

That leaves 9.7 us of the 45 ms. With ``GUARD_TICKS`` 5 the same sum is
45,000.28 us.

The swap is decided when the back frame is ready and not being skipped, the
front buffer is free, the raster reports ``raster_ready`` and ``pix_clk`` is
out of reset, and it acts one cycle later. A frame chosen for the swap is not
skipped in that cycle. The latency is taken when ``frame_started`` arrives,
as ``time_now`` minus the frame's time, into the trailer, and a cycle later
into ``LATENCY_LAST`` and ``LATENCY_MAX``.

Trailer
^^^^^^^

The trailer goes through the line FIFO as line H. Words 0 to 31 take three
cycles each, because the field selection, the half selection and the CRC
update sit in separate cycles, and the zero words after them one cycle each. Counts "since the previous trailer" are taken one cycle after the last
pixel of the frame enters the line FIFO: lost datagrams (``lost_datagrams``
input minus its value at the previous trailer, saturating at 0xFFFFFF), frames
skipped and the last four skipped frame numbers. A skip that happens after
that point goes to the next trailer, so a trailer can list a frame with a
higher number than its own. The CRC is the link's CRC-32 over words 0 to 27,
each as two bytes, most significant first.

Counters and events
^^^^^^^^^^^^^^^^^^^

All counters are 31 bits wide and stop at all ones.

.. list-table::
   :header-rows: 1

   * - Output
     - Counts
   * - ``frames_out``
     - fronts released by the end of the trailer line or a ``pix_clk`` reset
   * - ``frames_degraded``
     - released fronts with a nonzero damage map
   * - ``frames_skipped``
     - skips at the limit
   * - ``tiles_damaged``
     - damaged tiles of released fronts, one per cycle in the 36 cycles
       after the release
   * - ``latency_last``, ``latency_max``
     - latency at line 0, 10 us units

.. list-table::
   :header-rows: 1

   * - Code
     - Unit
     - Event
   * - 0x01
     - ``frame_seq``
     - frame complete without a time report
   * - 0x02
     - ``frame_seq``
     - frame closed by a tile of another frame
   * - 0x03
     - ``frame_seq``
     - frame time report dropped, queue full
   * - 0x04
     - ``frame_seq``
     - tile index beyond 35, not written
   * - 0x10
     - ``video_out``
     - line FIFO underrun (first in the frame)
   * - 0x11
     - ``video_out``
     - first header word without its second

``sent_valid`` pulses with the released frame's number, damage map, flags,
counts and latency for the status replies.

Video output
~~~~~~~~~~~~

Raster
^^^^^^

.. list-table::
   :header-rows: 1

   * - Item
     - Rule
   * - Line length
     - ``VID_HTOTAL``, raised to W + 64 if smaller, taken at line 0 and at
       the end of each blanking line for the next line, so the active lines,
       the trailer line and the first blanking line keep the length of line 0
   * - HSYNC
     - clocks HTOTAL - 48 to HTOTAL - 17 (1,552 to 1,583 at 1,600)
   * - DE
     - clocks 0 to W - 1 of lines 0 to H
   * - VSYNC
     - blanking lines 4 to 7, counted from the end of the trailer line or from
       the reset
   * - Blanking
     - at least ``VID_VBLANK`` lines (bits 7 to 0), raised to 12 if smaller

The raster stays in blanking until it holds a frame header. The header is
two FIFO words, marked by bit 12: {``tiles_wide``, ``tiles_high``, frame
15:10} and {frame 9:0, 00}. Pixel and trailer words have bit 12 clear. In
blanking, words without the mark are dropped. Once a header is held, line 0
begins at the first line start that is more than one full line later and
after at least ``VID_VBLANK`` blanking lines.
``raster_ready`` is high in blanking with no header held from blanking line
``VID_VBLANK`` - 2 on, so a swap at that point gives exactly ``VID_VBLANK``
blanking lines.

Line 0 waits one full line after the header, so that the reader has put the
whole of line 0 into the line FIFO before it is sent (section Line FIFO
depth). The wait adds at most one line to the latency, 20.48 us at 1,600
clocks, which ``GUARD_TICKS`` covers. The system model counts the line from
the swap.

During DE the raster takes one word per clock. A missing word is sent as
zero, the first per frame raises event 0x10, and the frame goes on. The words
that arrive late shift the rest of the frame, so its trailer fails the CRC
check at the receiver and the frame can never pass for a good one.

Line FIFO depth
^^^^^^^^^^^^^^^

The FIFO is 13 bits by 1,024 words, one DP16KD. The raster takes 78.125 M
words/s during active clocks, 0.521 words per ``mem_clk`` cycle. The reader
puts in one word per cycle through a two-entry queue while the FIFO has room,
from at most 16 SRAM reads in flight. The SRAM B controller serves port 0
within six cycles and answers seven edges after it accepts a request
(section External SRAMs).

- Supply. With every port busy, port 0 gets two reads in nine cycles
  (section SRAM B shares). A read brings three pixels, or one for the last
  word of a tile row, so 516 reads make a line of 1,536 pixels and the reader
  brings 0.66 pixels per cycle.
  That is more than the 0.521 that the raster takes during DE, so even in
  this worst case the reader keeps pace within every line. The delay from a
  read's issue to its pixels in the FIFO is at most 6 + 7 + 2 (queues) + 3
  (unpacking) = 18 cycles, which at 0.521 is 10 words.
- Start of a frame. Line 0 begins at least one line after the header is
  taken, 3,072 ``mem_clk`` cycles at 1,600 clocks per line, in which the
  reader issues at least 3,072 x 2 / 9 = 682 reads, more than the 516 of
  line 0. At the smallest legal line (W = 256, 320 clocks, 614 cycles) it
  issues at least 136, more than the 86 of line 0.
- The trailer line. Words 0 to 31 go in over 96 cycles, during which the
  raster takes at most 50 words, and the rest go in one per cycle, faster than
  the raster takes them.
- The depth therefore sets only the margin against service gaps beyond the
  controller's bound. A full FIFO covers 1,024 / 0.521 = 1,966 cycles with no
  read served. One DP16KD holds 1,024 words of up to 18 bits, so a smaller
  depth saves nothing.

Pixel end wiring
~~~~~~~~~~~~~~~~

The units have ports in one domain each. The top level places these
crossings between ``frame_seq`` and ``video_out``.

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Crossing
   * - line words, 13 bits
     - ``frame_seq`` to ``video_out``
     - ``async_fifo`` with WIDTH 13 and DEPTH 1,024 (one DP16KD)
   * - ``raster_ready``
     - ``video_out`` to ``frame_seq``
     - ``sync_bit``
   * - ``frame_started``, ``frame_sent``
     - ``video_out`` to ``frame_seq``
     - ``pulse_sync`` each, at least a line apart
   * - ``pix_in_reset``
     - ``pix_clk`` reset to ``frame_seq``
     - ``sync_bit`` of the inverted ``pix_clk`` reset, reset value 1
   * - ``mem_in_reset``
     - ``mem_clk`` reset to ``video_out``
     - ``sync_bit`` of the inverted ``mem_clk`` reset, reset value 1
   * - ``cfg_htotal``, ``cfg_vblank``
     - register bus to ``video_out``
     - ``handshake_sync``, held while ``pix_clk`` is in reset

``idwt53`` connects to ``frame_seq`` directly (both ``mem_clk``), to the tile
job and buffer return FIFOs, to SRAM A port 0 and to SRAM B port 3.
``frame_seq`` uses SRAM B port 0.

Pixel end resources
~~~~~~~~~~~~~~~~~~~

``idwt53`` uses nine DP16KD in the 36-bit mode with both output registers
on, against the 12 block RAMs of its budget, and the line FIFO takes one more.
No unit of the pixel end uses a multiplier. The logic of ``idwt53`` and of
``frame_seq`` with ``video_out`` is over the estimates of the resource table.
Out of context ``idwt53`` reaches 208.3 MHz on commit db3c201 and
``frame_seq`` 202.6 MHz on commit 68951e3, against their 200 MHz targets
(record of the out-of-context runs, ``runs/2026-12-21-out-of-context.rst``).
The earlier runs are in ``runs/2026-12-20-pixel-end-timing.rst``.

Status replies
--------------

``tx_status`` runs on ``tx_clk`` and sends one status datagram per frame report
on each live link, port A's first and port B's right after its 15 idle cycles,
both with the same identification. The report comes through a
valid and ready port, which the top level feeds from the frame sequencer
through a ``handshake_sync`` and a holding register in ``tx_clk``. One report
per frame is far slower than the handshake, so the handshake is always free
when the next report comes. A report is taken in any case, and replies go out
only when ``enable`` (``CONTROL`` bit 16) is set and the link is live at that
moment.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Meaning
   * - ``enable``, ``link_live``
     - 1, 2
     - in
     - replies enabled, and per port the link is up, synchronized to ``tx_clk``
   * - ``settings_valid``
     - 1
     - in
     - the settings have arrived since the reset (``config_sync`` ``dst_loaded``),
       and ``report_ready`` stays low until then
   * - ``head_mac``, ``head_ip``, ``head_udp_port``
     - 48, 32, 16
     - in
     - ``HEAD_MAC_HI/LO``, ``HEAD_IP``, ``HEAD_UDP_PORT``
   * - ``port_mac``, ``port_ip``, ``port_udp_port``
     - 2 x 48, 2 x 32, 2 x 16
     - in
     - each port's own address, also the source port of the reply
   * - ``report_valid``, ``report_ready``
     - 1, 1
     - in, out
     - one report per frame
   * - ``report_frame``, ``report_degraded``, ``report_skipped``
     - 16, 1, 1
     - in
     - reply bytes 4 to 5, flag bits 0 and 1
   * - ``report_damage``
     - 36
     - in
     - damage map, tile 0 in bit 0
   * - ``report_lost_datagrams``, ``report_rolled_back``,
       ``report_lost_blocks``, ``report_latency``
     - 32 each
     - in
     - reply bytes 16 to 31
   * - ``tx_data``, ``tx_enable``
     - 2 x 8, 2
     - out
     - one byte per clock, the same on both ports, with ``tx_enable`` set only on
       the port being served, low nibble to the rising edge, TX_ER never set

The frame is the preamble, the SFD and 74 bytes (Ethernet, IPv4 with DF set,
TTL 64 and an identification that counts replies, UDP with a zero checksum,
and the 32-byte payload) and the FCS, 86 bytes on the wire. At least 15 idle
cycles follow before the next report is taken. Flag bit 2 of a port's reply is
set when the other port's link is not live. Each reply copies the head's and
its port's addresses when it starts, that is when the report is taken or, for
port B's reply, at the end of the idle cycles after port A's, and both its
checksum and its bytes come from that copy.

External SRAMs
--------------

The controller issues at most one request per ``mem_clk`` cycle. Each port has a two-entry buffer and a
registered ready, and the grant is decided a cycle ahead from the buffer counts alone, so no path
runs from a client's ``req_valid`` into the arbiter or back into the client. Ready stays high when the
entry granted for the next cycle makes room, so a port still takes one request per cycle. The request is registered in the fabric,
then in the I/O cells, together with the byte enables and chip enable. Write data and its output enable
leave their I/O registers two cycles after the address, and every DQ pin has its own tristate register.
``sram_x_clk`` is ``mem_clk`` inverted through an ODDRX1F, so the SRAM samples half a period after the I/O
registers launch. A response comes seven ``mem_clk`` edges after the request was accepted, for reads and
writes alike, so a port sees its responses in request order, and ``rsp_write`` tells a write's response
from a read's. Across ports, requests reach the SRAM in the order in which they are issued from the port
buffers, not in the order of acceptance.

A write is never issued in the cycle after a read, because its data would meet the read data that the
SRAM is still releasing (see the read-to-write budget below). The controller then takes the write into its
issue registers, holds it there for one idle cycle and issues it in the next, while the arbiter skips that
cycle. The test uses registers only, so it adds nothing to the arbiter's path. A simulation check in the
controller stops on a write right behind a read.

SRAM A arbitrates by round robin over its ports. A port keeps the grant for up to RUN (8) requests in a row
while its next request has the direction of the last one, and the round robin then goes on from the port
that began the run. A run of writes after a read therefore pays one idle cycle and not one per write.
Between two grants of one port lie at most two runs of the others and an idle cycle before at most every
second run, so a waiting port is served within 2 x 8 + 2 = 18 cycles whatever the others do.

SRAM B arbitrates by a wheel of eight slots, each naming a port. Slots 0 to 7 hold ports 0, 2, 0, 1, 1, 1,
3 and 3 (``WHEEL`` 0x33111020, slot 0 in the low nibble), and RUN is 1. The grant goes to the first slot,
counted on from the slot after the last grant, whose port holds a request, so a slot of an idle port
costs no cycle. The reads of ports 0 and 2 and the writes of ports 1 and 3 each sit together, so a turn
pays one turnaround and takes at most nine cycles. Section SRAM B shares derives each port's rate from
its slots. A waiting port is served within the slots of the others between two of its own, plus that
turnaround:

.. list-table::
   :header-rows: 1

   * - Port
     - Slots
     - Served within
   * - 0, video reads
     - 0, 2
     - 6 cycles
   * - 1, ring writes
     - 3, 4, 5
     - 6 cycles
   * - 2, bridge
     - 1
     - 8 cycles
   * - 3, pixel writes
     - 6, 7
     - 7 cycles

The controller testbench takes its bound for each port from the wheel. It checks every request against
it, first with random directions, where at most every second grant pays a turnaround, and then with the
directions of SRAM B. Under full load with those directions it checks each port's grants in 3,600 cycles
against its share, at least 798, 1,197, 399 and 798 on ports 0 to 3. With the round robin (no wheel) the
same test fails with 600 grants on every port. On SRAM A the testbench also checks that no run grows beyond
RUN while another port waits.

This covers the loads of section Rates and budgets. SRAM B carries 74.1 M words/s over four ports and
SRAM A 71.6 M words/s over three, against 150 M request slots per second. An idle cycle needs a write
after a read, so there are at most half as many as requests, 37.05 M/s for SRAM B and 35.8 M/s for
SRAM A, which bounds the slots used at 111.2 M/s (74%) and 107.4 M/s (72%). Runs only lower the SRAM A
figure, and the wheel lowers the SRAM B figure to one idle cycle a turn. A port of SRAM A that keeps
requesting gets a run of 8 in every round of at most 3 x 8 + 2 = 26 cycles, 46.2 M slots/s, above the
35.4 M/s coefficient reads of the wavelet and above the coefficient writes of either bridge, so the
wavelet reads keep their rate while both bridges write.

Budget figures:

.. list-table::
   :header-rows: 1

   * - Item
     - Min
     - Max
     - Source
   * - ``mem_clk`` period T
     - 6.667 ns
     -
     - PLL0
   * - FPGA output register to pad, LVCMOS25, fast slew
     - 3.0 ns
     - 5.4 ns
     - assumed
   * - pin-to-pin output skew of the FPGA, including trace mismatch
     -
     - 0.6 ns
     - assumed
   * - board flight time, each way
     - 0.3 ns
     - 0.5 ns
     - assumed
   * - SRAM clock to output valid (tCO)
     -
     - 3.4 ns
     - assumed part
   * - SRAM output hold (tDOH)
     - 1.3 ns
     -
     - assumed part
   * - SRAM setup and hold of address, control and data
     - 1.5 ns, 0.5 ns
     -
     - assumed part
   * - SRAM clock to high impedance (tCHZ)
     -
     - 3.4 ns
     - assumed part
   * - LVCMOS25 input buffer, PAD to PADDI
     - 0.826 ns
     - 0.876 ns
     - Trellis database, speed grade 8, PIO timing
   * - route from the input buffer to the capture register
     - 0.30 ns
     - 1.19 ns
     - route fixed before routing, checked per bit by the flow
   * - fabric register setup and hold (M and DI inputs)
     - 0 ns, 0.232 ns
     -
     - Trellis database, speed grade 8, slice timing
   * - skew of ``sram_rd_clk`` at a capture register against ``mem_clk`` at the I/O cells
     -
     - 0.3 ns
     - assumed, both PLL0 outputs on primary clock networks

Writes, address and control. Clock and signals leave identical I/O cells on the same clock, so their delays
cancel except for the skew. Setup slack is T/2 - 1.5 - 0.6 = 1.23 ns and hold slack T/2 - 0.5 - 0.6 =
2.23 ns.

Reads. Times are taken at the clock pins of the registers. Let E0 be the ``mem_clk`` edge that launches the
address at the I/O cells. The SRAM clock edge of that request then lies at E0 + T/2 + d, with d the FPGA
output delay plus flight (3.3 to 5.9 ns). Read data is at the FPGA pins from the SRAM edge one cycle later
plus tCO and flight, until the edge two cycles later plus tDOH and flight:

- window opens at the latest at E0 + 1.5 T + 5.9 + 3.4 + 0.5 = E0 + 19.80 ns = E3 - 0.20 ns
- window closes at the earliest at E0 + 2.5 T + 3.3 + 1.3 + 0.3 = E0 + 21.57 ns = E3 + 1.57 ns

The word then passes the input buffer and a fabric route to its capture register on ``sram_rd_clk``
(the I/O cell cannot hold it, see Packing faults). Let p be the delay from pad to capture register (input
buffer plus route) and C = E3 + phi the capture edge, with the 0.3 ns skew against either side:

- setup: E3 - 0.20 + p_max <= E3 + phi - 0.3, so p_max <= phi - 0.10 ns
- hold: E3 + 1.57 + p_min >= E3 + phi + 0.3 + 0.232, so p_min >= phi - 1.038 ns

Every phase therefore allows 0.938 ns of spread in p over the 72 data bits, of which the input buffer takes
0.05 ns. One FPHASE step is 0.167 ns. We place ``sram_rd_clk`` 13 steps (2.17 ns) after ``mem_clk``
(``SRAM_READ_PHASE`` = 13), which gives p from 1.13 to 2.06 ns and a route of 0.30 to 1.19 ns behind the
input buffer.

Each capture register is a fabric flip-flop whose placement and route are fixed before the rest of the
design is placed and routed, because nextpnr has no delay constraint for a route from an input pad and
would otherwise lengthen these routes round congestion. Before placement ``constraints/capture_place.py``
searches the routing graph from each pad for the fastest route to every free flip-flop within 1.0 ns and
fixes the register to the flip-flop whose route comes nearest the middle of the route window (0.744 ns).
Before routing ``constraints/capture_route.py`` binds that same route and locks it, so the router leaves it.
Both take the pads in the same order and never reuse a wire of an earlier capture route. nextpnr-ecp5 takes
one clock and one set-reset net for all flip-flops of a logic tile, so a tile takes capture registers only
with equal clock, set-reset and enable nets and settings, and a tile that already holds a placed or fixed
cell is not used. The routes depend
only on the pads and on the free flip-flops, not on the rest of the design, so every seed gets the same
routes. They are 0.736 to 0.762 ns as routed (the search leaves out the fanout delay that nextpnr adds to
a bound pip, up to 0.016 ns), and p is 1.56 to 1.64 ns over the 72 bits, which leaves 0.42 ns at each end
of the window.

``flow/capture_check.py`` runs in ``flow/pnr.sh`` and fails a routed design in which any of the 72 bits has
p outside 1.13 to 2.06 ns or a route wire that the router was free to move. It takes the input buffer of the
pad's I/O type from the device database and corrects p by the difference between the routed clock delays
into the capture register and into the I/O cell of the SRAM clock pin. nextpnr counts a primary clock route
as zero, so a locally routed ``sram_rd_clk`` shows as a large skew and fails. ``make capture-test`` places
and routes both SRAM pin sets alone with the same scripts and runs the same check in CI.

Almost all of the spread at the pins is the FPGA output delay, which counts twice, so the phase must be
set again once the data sheet figures replace the assumed ones. The assumed minimum output delay of
3.0 ns also relies on the board load. The database gives 2.48 ns from ``mem_clk`` to pad for the SRAM
clock pin (ODDRX1F clock to output 0.739 ns and output buffer 1.736 ns) at its own load. Every 0.1 ns
that the board figure falls below 3.0 ns closes the window 0.1 ns earlier, so the 0.09 ns spare of the
held build covers a board figure down to 2.91 ns.

The captured word moves into ``mem_clk`` at E4. That path has T - phi - 0.3 ns = 4.20 ns, less the setup
of the ``mem_clk`` register (0 ns), and the flow limits its routed delay to 4.2 ns (2.15 to 2.62 ns on the
held build). Its hold margin is phi - 0.3 - 0.232 ns = 1.63 ns plus the clock to output of the capture
register, because the capture register takes the next word phi after E4.

Read followed by write. The SRAM drives the data of a read issued at slot k until tCHZ after its clock
edge of slot k + 2. The FPGA drives the data of a write issued at slot j from its I/O register launch,
half a period before the SRAM edge of slot j + 2. A write at j = k + 1 would start to drive at the edge
of slot k + 2 plus T/2 = 3.33 ns, while the SRAM releases at that edge plus 3.4 ns, an overlap of 0.07 ns
before 0.6 ns of skew. The controller therefore leaves one idle cycle between a read and a write, so the
earliest write (j = k + 2) starts to drive at the edge of slot k + 2 plus 1.5 T = 10.0 ns. That leaves
10.0 - 3.4 - 0.6 = 6.0 ns with the bus released and no overlap. The bandwidth cost is derived with the
arbitration above.

Write followed by read. This direction is open. The FPGA drives the data of a write at slot j until its
I/O register edge half a period after the SRAM edge of slot j + 2, up to 3.93 ns after that edge with
the skew. The SRAM may start to drive the data of a read at slot j + 1 at its clock-to-low-impedance
time (tCLZ) after that same edge. tCLZ is not in the budget table above, and a part with a tCLZ below
3.93 ns overlaps. The half-period shift of ``sram_x_clk`` that centres address and write data is the
cause. An idle cycle in this direction as well would cost up to one slot per request when reads and
writes alternate, up to 148.4 M slots/s for SRAM B, so it is not taken without the part's figure.

The testbenches run the controller against ``tb/models/sram_model.sv`` at the two ends of the assumed
output delay (``BOARD_NS`` 3.3 and 5.9 ns) with the capture 2.167 ns after ``mem_clk``. The pad model adds
a transport delay from pad to capture register (``ECP5_INPUT_DELAY``) at the end of the window that is
worse for each, 1.13 ns with 3.3 ns and 2.06 ns with 5.9 ns. The SRAM model drives X between the hold
of one word and tCO of the next, so a capture outside the window fails. With no pad delay the 3.3 ns
case fails with 16,145 errors, and with 2.6 ns the 5.9 ns case fails with 16,527 errors. The two ends are
simulated separately, so mixed cases, for example slow clock and fast data pins, are covered by the
arithmetic only.

Register bus
------------

The register map, the SPI frame and the ``STALE`` rule are given in the
interface note. This section gives where each register comes from and how
the error log is filled.


Register sources
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Addresses
     - Source
     - Path
   * - 0x10 to 0x15, 0x20 to 0x25
     - ``rx_port`` counters
     - ``stat_mirror`` of each receive domain into the register RAM,
       ``STALE`` while ``rx_port_in_reset``
   * - 0x16, 0x26
     - ``RX_LINK_DROPS``
     - counted in ``dec_clk``, bit 31 always clear
   * - 0x30 to 0x33, 0x35 to 0x37, 0x40 to 0x43, 0x48, 0x49
     - ``path_merge`` and ``frame_seq``
     - one ``stat_mirror`` of 13 values into the register RAM, ``STALE``
       while ``mem_in_reset``
   * - 0x44, 0x45
     - ``cb_dispatch``
     - direct, bit 31 always clear
   * - 0x46, 0x47
     - ``j2k_parser``
     - direct, bit 31 always clear
   * - 0x34
     - ``parity_error`` of ``j2k_parser`` and of each ``t1_decoder``
     - ``parity_count`` in ``dec_clk``, reset with the decode work
       (``work_rst_n``), bit 31 always clear

The mirrored words are kept in a block RAM of ``reg_bus``, two DP16KD in
18-bit mode on ``dec_clk`` without output register, addressed by bits 5 to 0
of the register address. The error log takes addresses 64 to 127 of the same
RAM and has the write port first. Each ``stat_mirror`` offers one word at a
time with its index, value and a valid and ready pair, and the top level takes
port A's words first, then port B's, then those of ``mem_clk``. A word reads
``STALE`` from the ``dec_clk`` reset until it is written, and again from the
cycle in which its mirror reports ``stale`` (source in reset, or no update for
4,096 ``dec_clk`` cycles) until its own next update. The source side of a
mirror asks for one counter at a time by index (and one-hot select) and waits
while the source reports it busy.

``TILES_DAMAGED`` is the count of ``frame_seq``, which also flags tiles never
received. The dispatcher's own count is left unconnected.

``MERGE_PARITY`` counts word reads. The parser reads a ring word when it takes
a byte of it and the byte it took before was of another word, or it has
restarted at a new position since. A decoder reads a word when it pops the
first byte of the word for its code-block, which it does once per word. The
word counts when any of its four lanes fails parity, the lanes of other
code-blocks and past the payload included. Each reader registers a pulse per
word, so up to 17 arrive in one cycle. ``parity_count`` registers them, adds
them in the next cycle and adds the sum to the count in the cycle after,
saturating at 2^31 - 1. A word that the parser and a decoder both read, or
that two code-blocks share, counts once for each. Bytes that a reader
prefetched but did not take are not counted, so the count does not depend on
memory timing.

.. list-table::
   :header-rows: 1

   * - ``STATUS`` bit
     - Source
   * - 0, 1
     - ``link_up`` of each port, ``sync_bit`` into ``dec_clk``
   * - 2 to 10
     - ``clock_reset`` status outputs
   * - 11
     - ``stream_locked`` of ``path_merge``, ``sync_bit``
   * - 12
     - ``in_active`` of ``video_out``, ``sync_bit``
   * - 16, 17
     - ``phy_a_int_n`` and ``phy_b_int_n`` inverted, ``sync_bit``

``IRQ_STATUS`` bits 0 to 2 come from the frame sequencer's interrupt pulses
and bit 5 from a change of bit 0 of ``MERGE_RESTARTS``, each through a
``pulse_sync``. Bit 3 is set on any change of the synchronized ``link_up``
bits. The register bus sets bit 4 itself.

Link state and port resets
~~~~~~~~~~~~~~~~~~~~~~~~~~

``link_state`` keeps the link state of one port in ``dec_clk``. ``link_down``
of port p is high while ``CONTROL`` bit p is clear, while ``PHY_CONTROL`` bit p
is set, and for four ``dec_clk`` cycles after the in-band ``link_up`` of the
port falls. A fall is taken only after the port has been out of reset for 16
cycles, because the port reset itself clears ``link_up``.

``RX_LINK_DROPS`` counts from the board reset, in the same unit:

- a fall of ``rx_clock_running`` (``STATUS`` bit 2 or 3), except while
  ``PHY_CONTROL`` holds the PHY and until the clock watch has seen the clock
  again after the hold, because a PHY in reset can stop its clock;
- a fall of ``link_up`` that ``link_down`` takes, if the clock watch still
  sees the clock four cycles later and the fall is not excluded below.

A stopped clock resets the port asynchronously, which clears ``link_up`` within
a cycle of the fall of ``rx_clock_running``, so the four-cycle wait keeps a
clock stop from counting twice. A clock stop of a disabled port counts.

A fall of ``link_up`` is not counted while any of the following is active, or
in the 1,024 ``dec_clk`` cycles (10.9 us) after the last of them ends:

- ``rx_port_in_reset`` of the port,
- ``CONTROL`` bit p clear,
- ``PHY_CONTROL`` bit p set,
- the one-cycle ``SOFT_RESET`` pulse of the port.

Each of these clears ``link_up`` along a path through ``mem_clk`` and the
receive clock, or through the PHY itself, and the fall can reach ``dec_clk``
before, with or after the rise of ``rx_port_in_reset``. The PHY drops its
link on its own as soon as its reset pin is asserted, keeps its receive
clock running, and links again 5 us (469 cycles) after the release (assumed
figure). We therefore take every cause in ``dec_clk`` where it starts, and
not from the port reset that follows it. The wait starts when the last cause
ends, which is never before the PHY's release, because the port leaves reset
only after ``link_down`` has fallen. It leaves 5.9 us for a PHY that links
later than assumed. A real link loss inside the wait still resets the port
through ``link_down`` but is not counted.

Error log
~~~~~~~~~

Each log entry carries a unit number in bits 27 to 24.

.. list-table::
   :header-rows: 1

   * - Unit
     - Source
   * - 1
     - ``path_merge``
   * - 2
     - ``j2k_parser``
   * - 3
     - ``cb_dispatch``
   * - 4
     - ``frame_seq``
   * - 5
     - ``video_out``
   * - 15
     - events were dropped ahead of the next entry of source k, with k in the
       code field (0 ``mem_clk``, 1 ``pix_clk``, 2 parser, 3 dispatcher)

An event that meets a busy handshake, or a second event of the same domain in
the same cycle, is dropped. The next event of that domain carries a flag, and
the log merge writes a unit 15 entry ahead of it. In ``dec_clk`` each source
holds one waiting event, and a new event that replaces a waiting one is noted
the same way.

Clocks, resets and crossings
----------------------------

The platform gives the units their clocks, resets, pins and memories. Every unit has ports in one clock
domain, and the top level joins domains only through the crossings listed here. The figures in this
section come from the runs named with them. A figure marked *assumed* is not from a data sheet or a measurement
and must be confirmed before the board is released.

Clocks
~~~~~~

Both PLLs take the 25 MHz board oscillator on ball B11 (PCLKT0_0), so the reference reaches them through
the primary clock network.

.. list-table::
   :header-rows: 1

   * - Clock
     - PLL output
     - Setting
     - Frequency
   * - ``mem_clk``
     - PLL0 CLKOP
     - VCO 750 MHz / 5
     - 150 MHz
   * - ``sram_rd_clk``
     - PLL0 CLKOS
     - VCO / 5, delayed by ``SRAM_READ_PHASE`` eighths of a VCO cycle
     - 150 MHz
   * - ``dec_clk``
     - PLL0 CLKOS2
     - VCO / 8
     - 93.75 MHz
   * - ``tx_clk``
     - PLL0 CLKOS3
     - VCO / 6
     - 125 MHz
   * - ``pix_clk``
     - PLL1 CLKOP
     - VCO 625 MHz / 8
     - 78.125 MHz

PLL0 runs with CLKI_DIV 1, CLKFB_DIV 6 and internal feedback from CLKOP, so its phase detector sees
25 MHz. PLL1 could reach 625 MHz with CLKOP feedback only by dividing the input by 8, which leaves the
phase detector at 3.125 MHz, the lowest frequency the device accepts. We therefore feed PLL1 back
internally through its CLKOS divider (/5, 125 MHz, otherwise unused) with CLKFB_DIV 5, which keeps the
phase detector at 25 MHz. Both VCOs lie inside the 400 to 800 MHz range of the device. nextpnr derives
150, 150, 93.75, 125 and 78.125 MHz from these settings (``make pnr SEED=1``), and ``ecppll -i 25 -o 78.125``
proposes the same VCO with CLKOP feedback. A zero phase offset is CPHASE = DIV - 1. One FPHASE step is
1/8 of a VCO cycle, 167 ps in PLL0.

Resets
~~~~~~

Every domain has one reset, asserted asynchronously and released after three edges of its own clock
(``sync_reset``). In ``mem_clk`` the merge, the wavelet, the frame sequencer and each SRAM controller take
their own copy of it (``reset_copy``, one register released one edge after the root), and the rest of the
domain shares one more, so the whole domain leaves reset in the same cycle, four edges after its request
ends. The clock and reset plan lists the copies and their loads. A reset that is requested while its clock
runs is first brought into that domain, so its assertion also falls just after a clock edge. Only a stopped
receive clock, the board reset and a loss of PLL lock assert a reset with no relation to the clock.

.. list-table::
   :header-rows: 1

   * - Domain
     - Asserted by
     - Released
   * - all
     - ``reset_n`` low or PLL0 out of lock
     - per domain, three edges after both are good, four in ``mem_clk``
   * - ``dec_clk``
     - the reset of all domains only
     - three ``dec_clk`` edges
   * - ``mem_clk``
     - ``SOFT_RESET`` bit 2, held 32 ``mem_clk`` cycles
     - four edges after the hold
   * - ``tx_clk``
     - ``SOFT_RESET`` bit 4, held 32 ``tx_clk`` cycles
     - three edges after the hold
   * - ``pix_clk``
     - ``SOFT_RESET`` bit 3, PLL1 out of lock
     - three edges after the hold and lock
   * - ``rx_a_clk``, ``rx_b_clk``
     - no clock edge for 2 us (300 ``mem_clk`` cycles of a quarter-rate copy of the receive clock),
       ``link_down``, ``SOFT_RESET`` bit 0 or 1
     - after the merge acknowledges and the clock has run for 100 us (15,000 ``mem_clk`` cycles)

The port reset handshake runs in ``mem_clk``. ``rx_in_reset[p]`` rises with the request and stays high until
the receive domain is out of reset again. The merge stops port p at a datagram boundary, drains what the
port had committed, and then holds ``rx_flush_ack[p]`` high until ``rx_in_reset[p]`` falls. The hold itself
reaches the receive domain through a three-stage synchronizer, which a dead clock forces high
asynchronously, so the domain can never leave reset on a stale sample when its clock comes back.

Resets of one domain
~~~~~~~~~~~~~~~~~~~~

A reset of one domain alone restarts the logic of that domain and leaves the
others running. The crossings decide what the other side sees, and every
port whose logic is in reset refuses transfers, as listed at the end of this
section.

Receive domain (``rx_a_clk`` or ``rx_b_clk``)
  The port drops the frame it is receiving and holds. The uncommitted words
  of its receive FIFO are dropped, and the committed ones stay. The merge
  finishes the datagram it is reading from that FIFO, takes the committed
  datagrams behind it under the normal rules and acknowledges once the FIFO
  has stayed empty for 64 cycles. The port is not live during the reset, and
  the loss rule waits for it only while its FIFO still holds committed
  datagrams. The port leaves reset after the
  acknowledgement and 100 us of steady clock, with an empty FIFO and its
  counters at zero. Its counters read ``STALE`` meanwhile, and
  ``RX_LINK_DROPS`` goes on counting in ``dec_clk``. The other port, the
  merge, the decoders and the video go on without a gap.

``mem_clk``
  The merge, both SRAM controllers, the wavelet, the frame sequencer and the
  10 us tick restart. The merge has no stream after the reset and syncs again
  on the next end-of-frame message or first-of-frame datagram, so the ring
  and both frame buffers count as empty. The read sides of both receive FIFOs
  discard what they held, while the ports themselves keep receiving. The
  SRAM controllers make no access during the reset. ``video_out`` ends its
  current line, goes to blanking without a ``frame_sent`` and drops every
  line FIFO word until the reset is over and the FIFO has been empty for 16
  clocks. The merge and frame counters read ``STALE`` and count from zero
  after the reset.

  The decode side restarts with the domain. The parser, the dispatcher, the
  decoders and the ``dec_clk`` read sides of the token FIFO and the buffer
  return FIFO are reset by ``work_rst_n``, a ``dec_clk`` register that is
  cleared by ``dec_rst_n`` and is low while the tile jobs are held (from
  ``mem_in_reset`` until 64 ``dec_clk`` cycles after it falls, see tile
  buffers below). Their counters (0x44 to 0x47) therefore restart from zero.
  Meanwhile both bridges answer every request they accepted before the reset
  (bridge flush rule below), so no answer reaches a restarted client.

``dec_clk``
  It is reset only with every other domain, because the register bus runs on
  it.

``pix_clk``
  The raster restarts in blanking with its line counters at zero.
  ``frame_seq`` sees ``pix_in_reset``, releases the front buffer and counts
  it as sent, stops its reader, drains the reads in flight and drops their
  words. The read side of the line FIFO flushes what it held, and
  ``VID_HTOTAL`` and ``VID_VBLANK`` hold their reset values in the domain
  until the reset ends.

``tx_clk``
  Status replies stop until the reset ends, and a reply being sent is cut
  short.

No port accepts a transfer while the logic behind it is in reset:

- A receive port in reset takes no frame from its link.
- An ``async_fifo`` side in reset holds ``wr_ready`` or ``rd_valid`` low at
  once, with the flush behaviour of the asynchronous FIFO table.
- ``handshake_sync`` offers no ready on a source side in reset and raises no
  valid on a destination side in reset, and ``pulse_sync`` drops requests in
  reset.
- A bridge serves no client while its ``dec_clk`` side or the ``mem_clk``
  domain is in reset. From the first ``dec_clk`` cycle in which it sees
  ``mem_in_reset`` it takes no request until it has answered every request
  it accepted before. Each of these still gets exactly one response, in
  request order per client, one per cycle. A response given from that first
  cycle on carries ``rsp_rdata`` zero, and such a write may or may not have
  reached the SRAM. Controller responses that arrive meanwhile are dropped,
  and a bridge with write answers sets its used write count to the
  synchronized one in every such cycle, so a count from before the reset is
  never taken for a later write. The answers end within LIMIT + CLIENTS + 2
  cycles after ``mem_in_reset`` rises, with LIMIT the requests in flight
  (CREDITS on bridge B, 35 cycles, and ORDER on A0 and A1, 43 and 42 cycles),
  or one cycle after it falls if that is later, and requests are taken again
  from the second cycle after the last answer. Requests still waiting in the
  client buffers are answered in parallel. The memory port has no error
  flag, so none is raised.
- A ``t1_decoder`` holds ``job_ready`` low for 1,024 cycles after its reset
  while it clears its sample memories.
- The SPI slave ignores a transfer that began during its reset, until it has
  seen ``spi_cs_n`` high.
- The top-level testbench starts an SPI read of ``STATUS`` in the time slot
  in which any domain leaves reset, which is the access in the first cycle
  after that reset ends, and checks it is answered.

Tile buffers after a ``mem_clk`` reset
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

While ``mem_in_reset`` is high, and for 64 ``dec_clk`` cycles after it falls,
the top level holds the dispatcher's ``tj_ready`` low. The read side of the
tile job FIFO discards the old jobs in at most 16 ``mem_clk`` cycles after its
reset ends, well inside that wait. The top level then pulses
``buffers_reclaim`` once and lets tile jobs through again. Because no job can
enter the FIFO between the flush and the pulse, the dispatcher never reclaims a
buffer that ``idwt53`` is about to use. The same sequence runs once after the
board reset, when every buffer is already free. The decode work reset
(``work_rst_n``) follows the same hold one cycle later, so the parser, the
dispatcher and the decoders also leave reset 64 ``dec_clk`` cycles after the
``mem_clk`` reset ends, and the dispatcher then needs its own 64 cycles to set
its lap bits before it takes an event.

Counters at each reset
^^^^^^^^^^^^^^^^^^^^^^

Every counter is cleared by the reset of the logic that counts it and by no
other reset. The table gives each register on a reset of each domain alone.
``dec_clk`` is reset only with every other domain, so its column is the board
reset (``reset_n`` or PLL0 lock). A mirrored word reads ``STALE``
(0x80000000) from the cycle in which ``dec_clk`` sees its source in reset
until the first update of the word after the reset, and from then on counts
from zero. A word counted in ``dec_clk`` never reads ``STALE``.

.. list-table::
   :header-rows: 1
   :widths: 22 16 18 14 8 22

   * - Registers
     - Own receive port
     - ``mem_clk``
     - ``pix_clk``
     - ``tx_clk``
     - Board reset
   * - 0x10 to 0x15, 0x20 to 0x25 (``RX_FRAMES`` to ``RX_OVERFLOW``)
     - cleared, ``STALE`` while the port is in reset and until the first
       update after it
     - unchanged, the port keeps counting
     - unchanged
     - unchanged
     - cleared, ``STALE`` until the first update
   * - 0x16, 0x26 (``RX_LINK_DROPS``)
     - one added for a clock stop or an in-band link loss, unchanged for a
       soft reset, a disabled port or a held PHY
     - unchanged
     - unchanged
     - unchanged
     - cleared, and the port resets that it starts are not counted
   * - 0x30 to 0x33, 0x35 (``MERGE_*``)
     - unchanged, the committed datagrams of the port are counted as they
       are merged
     - cleared, ``STALE`` until the first update
     - unchanged
     - unchanged
     - cleared, ``STALE`` until the first update
   * - 0x34 (``MERGE_PARITY``)
     - unchanged
     - reads 0 while the decode work is held in reset, then counts from zero
     - unchanged
     - unchanged
     - cleared
   * - 0x36, 0x37 (``MERGE_READ_SEQ``, ``MERGE_STREAM``)
     - unchanged
     - ``STALE``, then 0 and unlocked until the merge syncs
     - unchanged
     - unchanged
     - as ``mem_clk``
   * - 0x40, 0x41, 0x43 (``FRAMES_OUT``, ``FRAMES_DEGRADED``,
       ``TILES_DAMAGED``)
     - unchanged
     - cleared, ``STALE`` until the first update, the frame on the raster
       not counted
     - the front frame is released and counted as sent, with its degraded
       flag and damaged tiles
     - unchanged
     - cleared, ``STALE`` until the first update
   * - 0x42, 0x48, 0x49 (``FRAMES_SKIPPED``, ``LATENCY_LAST``,
       ``LATENCY_MAX``)
     - unchanged
     - cleared, ``STALE`` until the first update
     - unchanged
     - unchanged
     - cleared, ``STALE`` until the first update
   * - 0x44 to 0x47 (``BLOCKS_*``, ``PARSER_*``)
     - unchanged
     - read 0 while the decode work is held in reset (section Tile buffers
       after a ``mem_clk`` reset), then count from zero
     - unchanged
     - unchanged
     - cleared
   * - ``ERROR_LOG`` entries, ``ERROR_LOG_COUNT``, ``IRQ_STATUS``
     - unchanged
     - unchanged, events of the reset domain stop
     - unchanged
     - unchanged
     - cleared
   * - trailer counts since the previous trailer (lost datagrams, skipped
       frames and their numbers)
     - unchanged
     - cleared with ``MERGE_LOST`` and ``FRAMES_SKIPPED``
     - unchanged
     - unchanged
     - cleared
   * - IPv4 identification of the status replies
     - unchanged
     - unchanged
     - unchanged
     - cleared
     - cleared

A reset of one receive port leaves the registers of the other port
unchanged. Section Open lists where the model disagrees with this table.

Asynchronous FIFO
~~~~~~~~~~~~~~~~~

``async_fifo`` is used for every multi-word crossing. Both sides use valid and ready, ``rd_data`` comes
straight from a register, and depths are powers of two. Up to 64 entries live in LUT RAM. Deeper FIFOs use
DP16KD blocks with the output register on, choosing the aspect ratio with the fewest blocks and at most two
rows. With ``COMMIT`` set, written words become visible only with ``wr_commit`` (in the cycle of the last
word or later), and ``wr_abort`` drops every word since the last commit. A writer that cannot wait, such as
a receive port, must abort the datagram when ``wr_ready`` falls in its middle, because a datagram longer
than the free space can never commit.

The pointers and the crossing registers have no reset, start at zero from configuration and never move
backwards. This gives the behaviour below.

.. list-table::
   :header-rows: 1

   * - Event
     - Write side
     - Read side
   * - write-side reset alone
     - ``wr_ready`` low at once. Uncommitted words are dropped, committed words stay. ``wr_ready``
       returns four ``wr_clk`` cycles after the release
     - unchanged, reads what was committed
   * - read-side reset alone
     - unchanged, sees the space freed by the flush
     - ``rd_valid`` low at once. Every entry that is visible when the reset ends is discarded, one per
       cycle, and reading restarts at a commit boundary
   * - both together
     - as above
     - as above, so the FIFO is empty and consistent afterwards

A write side may be reset while its clock is stopped. Its committed pointer then stays where it was, so the
read side can never see a torn datagram or a pointer jump backwards. With ``COMMIT`` set the committed
pointer crosses as one value through a four-phase handshake (about 8 cycles), because a commit moves it by
a whole datagram at once. ``wr_free`` and ``wr_full`` lag the read side and err towards full, and
``wr_free`` can read one low. ``rd_drained`` is high when nothing committed is left to read.

With ``COMMIT`` set, ``rd_commit`` is high for one cycle whenever the committed pointer seen on the read
side moves outside the read hold. Commits seen during the hold give no pulse, because the flush discards
them. One pulse stands for one commit only while commits are further apart than one handshake transfer,
which takes at most 8 ``wr_clk`` and 6 ``rd_clk`` cycles from one load of the source register to the next
(104 ns for a receive FIFO). The shortest datagram a receive port commits is an end-of-frame message of 70
bytes, which with its preamble takes 78 byte times (624 ns), so every commit gets its own pulse. The
library bench checks one pulse per datagram with datagrams at least 48 write cycles apart, and it fails
with them two cycles apart.

The timing of the FIFO shapes at 200 MHz out of context is in the record of
the platform timing runs (``runs/2026-12-20-platform-timing.rst``).

Crossings
~~~~~~~~~

nextpnr times a path against a period only when it starts and ends on the
same clock. A path between two clocks gets no period and is only reported
with its routed delay, and the constraint file has no false-path or
multicycle command. The bound column gives
what the design needs from the routed delay of the unsynchronized data.
Pointers and single bits need no bound beyond the tool's own check, because a
Gray pointer moves one bit at a time and a single bit has no skew partner.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signals
     - Kind
     - Synchronizer
     - Bound on the data path
   * - ``rx_x_clk``
     - ``mem_clk``
     - received datagram words
     - ``async_fifo`` 1,024 x 36, commit mode, two DP16KD
     - committed pointer through a four-phase handshake, two flops each way
     - the RAM word is written at least two ``mem_clk`` edges before the
       pointer that covers it is seen
   * - ``mem_clk``
     - ``rx_x_clk``
     - read pointer of the receive FIFO
     - Gray pointer
     - two flops
     - none
   * - ``dec_clk``
     - ``rx_x_clk``
     - MAC, IPv4 address and UDP port of the port (96 bits)
     - ``config_sync``
     - ``handshake_sync``, two flops each way
     - held from the request until the acknowledge, at least two ``rx_x_clk``
       edges before capture (16 ns)
   * - ``rx_x_clk``
     - ``dec_clk``
     - six port counters
     - ``stat_mirror``
     - toggle request and acknowledge, two flops each way
     - index and value held from the toggle until the acknowledge, at least
       two ``dec_clk`` edges before capture (21.3 ns)
   * - ``rx_x_clk``
     - ``dec_clk``
     - ``link_up``
     - level
     - ``sync_bit``
     - none
   * - ``mem_clk``
     - ``dec_clk``
     - slot tokens (127 bits)
     - ``async_fifo`` 16 deep, LUT RAM
     - Gray pointers, two flops
     - entry written at least two ``dec_clk`` edges before its pointer is seen
   * - ``dec_clk``
     - ``mem_clk``
     - release sequence (32 bits)
     - ``handshake_sync``, offered again after every acknowledge
     - two flops each way
     - held at least two ``mem_clk`` edges before capture (13.3 ns)
   * - ``dec_clk``
     - ``mem_clk``
     - tile jobs (63 bits)
     - ``async_fifo`` 16 deep, LUT RAM
     - Gray pointers, two flops
     - entry written at least two ``mem_clk`` edges before its pointer is seen
   * - ``mem_clk``
     - ``dec_clk``
     - returned tile buffers (3 bits)
     - ``async_fifo`` 16 deep, LUT RAM
     - Gray pointers, two flops
     - as above, in ``dec_clk``
   * - ``dec_clk``
     - ``mem_clk``
     - bridge requests A0, A1 and B
     - ``mem_bridge`` request FIFO, 32 deep, LUT RAM
     - Gray pointers, two flops
     - as above, in ``mem_clk``
   * - ``mem_clk``
     - ``dec_clk``
     - bridge responses A0, A1 and B
     - ``mem_bridge`` response FIFO
     - Gray pointers, two flops
     - as above, in ``dec_clk``
   * - ``mem_clk``
     - ``dec_clk``
     - write answer counts of bridges A0 and A1 (6 bits each)
     - ``sync_bit`` on each bit of a Gray counter
     - two flops
     - none, the count moves one bit at a time
   * - ``mem_clk``
     - ``dec_clk``
     - 13 merge and frame counters
     - ``stat_mirror``
     - toggle request and acknowledge
     - held at least two ``dec_clk`` edges before capture (21.3 ns)
   * - ``mem_clk``
     - ``dec_clk``
     - frame out, degraded, skipped, head restart
     - pulses
     - ``pulse_sync`` each
     - none
   * - ``mem_clk``
     - ``dec_clk``
     - ``stream_locked``
     - level
     - ``sync_bit``
     - none
   * - ``mem_clk``
     - ``dec_clk``
     - merge and frame sequencer error events (29 bits)
     - ``event_sync``
     - ``handshake_sync``
     - held at least two ``dec_clk`` edges before capture (21.3 ns)
   * - ``mem_clk``
     - ``pix_clk``
     - line words (13 bits)
     - ``async_fifo`` 1,024 deep, one DP16KD
     - Gray pointers, two flops
     - RAM word written at least two ``pix_clk`` edges before its pointer is
       seen
   * - ``mem_clk``
     - ``pix_clk``
     - ``mem_clk`` domain in reset
     - level
     - ``sync_bit``, reset value 1
     - none
   * - ``pix_clk``
     - ``mem_clk``
     - ``raster_ready``, ``pix_clk`` domain in reset
     - levels
     - ``sync_bit`` each
     - none
   * - ``pix_clk``
     - ``mem_clk``
     - ``frame_started``, ``frame_sent``
     - pulses, at least a line apart
     - ``pulse_sync`` each
     - none
   * - ``dec_clk``
     - ``pix_clk``
     - ``VID_HTOTAL``, ``VID_VBLANK`` and the video enable (22 bits)
     - ``config_sync``
     - ``handshake_sync``
     - held at least two ``pix_clk`` edges before capture (25.6 ns)
   * - ``pix_clk``
     - ``dec_clk``
     - ``in_active``
     - level
     - ``sync_bit``
     - none
   * - ``pix_clk``
     - ``dec_clk``
     - ``video_out`` error events (29 bits)
     - ``event_sync``
     - ``handshake_sync``
     - held at least two ``dec_clk`` edges before capture (21.3 ns)
   * - ``mem_clk``
     - ``tx_clk``
     - frame report for the status replies (150 bits)
     - ``handshake_sync``, one report per frame
     - two flops each way
     - held at least two ``tx_clk`` edges before capture (16 ns)
   * - ``dec_clk``
     - ``tx_clk``
     - replies enable, head and port addresses (289 bits)
     - ``config_sync``
     - ``handshake_sync``
     - held at least two ``tx_clk`` edges before capture (16 ns)
   * - ``dec_clk``
     - ``tx_clk``
     - link live per port
     - level
     - ``sync_bit``
     - none
   * - ``dec_clk``
     - ``mem_clk``
     - ``link_down``, soft resets of the receive ports and of ``mem_clk``,
       ``pix_clk`` and ``tx_clk``
     - level, pulses
     - ``sync_bit``, ``pulse_sync``, ``soft_stretch`` in ``clock_reset``
     - none
   * - ``mem_clk``, ``pix_clk``, ``tx_clk``, receive domains
     - ``dec_clk``
     - domain in reset, clock running, PLL lock
     - levels
     - ``sync_bit`` in ``clock_reset``
     - none
   * - ``rx_x_clk``
     - ``mem_clk``
     - receive clock watch (clock / 4) and port reset state
     - levels
     - ``sync_bit`` in ``clock_reset``
     - none
   * - ``mem_clk``
     - ``rx_x_clk``
     - port hold
     - level
     - three-flop ``sync_bit``, forced high while the clock is dead
     - none
   * - pins
     - ``dec_clk``
     - ``phy_a_int_n``, ``phy_b_int_n``, SPI pins
     - levels
     - ``sync_bit``, synchronizers of ``spi_slave``
     - none
   * - ``sram_rd_clk``
     - ``mem_clk``
     - SRAM read data
     - fixed phase
     - none, proved from the SRAM budget
     - 4.2 ns

The routed delay of each crossing's worst path is reported per clock pair
by ``flow/timing_report.py``, and ``flow/crossings.py`` checks every crossing
path of the netlist against its synchronizer and its bound. On the place and
route of commit c514a3c it found no unsynchronized crossing and no bus over
its bound on any of the four seeds, and ``sram_rd_clk`` to ``mem_clk`` was
1.33 to 1.49 ns, inside its present limit of 4.2 ns (record of the place and route
of commit c514a3c, ``runs/2026-12-21-pnr-c514a3c.rst``). The worst routed
delay of each clock pair is listed in the clock and reset plan.

Other interfaces
~~~~~~~~~~~~~~~~

- RGMII receive. The PHYs are strapped for plain RGMII, so ``rxc`` leaves the PHY edge-aligned with the
  data, within the transmitter skew of plus or minus 0.5 ns (assumed, RGMII). The IDDRX1F cells sample on
  ``rxc`` after its input buffer, the routing to the global buffer and the global network, so the
  sampling point lies later than the clock edge at the ball by the insertion delay S less the data
  path. The routed figures of nextpnr give 0.25 ns from the PCLK ball to the global buffer and 0.05 ns
  from a data ball to its IDDRX1F. nextpnr gives the global network itself no delay, so its delay is an
  assumed 1.5 to 2.5 ns, and S = 0.25 + 1.5 to 2.5 - 0.05 = 1.7 to 2.7 ns. Data is valid from 0.5 ns
  after one edge to 0.5 ns before the next, 4 ns later. With the assumed register setup of 0.3 ns and
  hold of 0.9 ns at the pad, the setup margin is 4 - 0.5 - S - 0.3 = 0.5 to 1.5 ns and the hold margin
  S - 0.5 - 0.9 = 0.3 to 1.3 ns. A data delay would move both by the same amount in opposite
  directions, and the smaller margin is largest with none, so the data pins have no DELAYG. With the
  PHY's own receive clock delay (data centred, 1.0 ns of setup and hold at the pins) the hold margin would
  be 1.0 - S - 0.9, negative for every S, and a DELAYG of S on the data would still leave only
  1.0 - 0.5 - 0.9 = -0.4 ns of hold at the ends of the range of S. Edge-aligned reception is therefore
  chosen. The testbench drives the receive data centred on the clock, so this timing rests on the
  arithmetic only.
- RGMII transmit. Data and control leave ODDRX1F cells on ``tx_clk``. ``txc`` leaves an identical cell and
  passes a DELAYG of 80 steps (2.0 ns at an assumed 25 ps per step), a quarter period, so its edges sit in
  the middle of the data. The PHY must not add its own transmit delay.
- Video. All outputs leave I/O registers on the rising edge of ``pix_clk``, and ``vid_clk`` is ``pix_clk``
  inverted through an ODDRX1F, so the image processor sees 6.4 ns of setup and of hold, less the output skew.

Pins
~~~~

``constraints/receiver.lpf`` places all 190 ports, and ``make pins`` checks
them against the Trellis database of the device and the port table of the
interface note. The pin and bank plan gives every ball with its bank, I/O
standard and settings, the bank voltages and the free balls.


Flow
~~~~

``flow/rtl_files.sh TOP`` reads the primitive declarations, every package, the folder of TOP and the shared
library as files, and every other RTL folder as a library path, so a unit that is being edited cannot break
the synthesis of another. One module per file, named after the module, is therefore required.

- ``flow/synth.sh`` runs ``read_slang`` and ``synth_ecp5 -nowidelut``, and maps adders and
  compares of up to 10 bits to LUTs, because nextpnr adds about six logic cells to every carry chain.
  ``-cmp2softlogic`` is not used, because in yosys 0.69 its mapping turns a compare with the constant on
  the left into its non-strict form. ``tb/gate/compare_check.sh`` proves the compares of the flow. The
  large units keep their hierarchy during synthesis and are flattened at the end, which takes about 15
  minutes instead of 21 to 33 and costs about 4% more logic cells. A flat netlist of the same design did
  not finish routing in the time the modular one took, so ``make pnr`` places and routes the modular one.
- ``make pack`` only packs the CI netlist and checks the fit with ``flow/fit_check.py``, which fails more
  than 153 DP16KD or more than 82,495 logic cells (see Resources).
- ``flow/pnr.sh SEED`` packs alone first and stops on an over-full resource, then runs nextpnr-ecp5 with the
  constraint file, the read capture placement and routes of ``constraints/capture_place.py`` and
  ``constraints/capture_route.py``, the static placer and no allow-fail options, then ``flow/timing_report.py``,
  ``flow/crossings.py`` and ``flow/capture_check.py``, then ecppack. The report script matches a clock
  target also by the other public names of its net, and it fails on a clock below its target, on a hold
  violation after routing, on the ``sram_rd_clk`` crossing above 4.2 ns, on more than 153 DP16KD, and on
  a missing report section. The capture check fails on an SRAM read data bit outside its window or off its
  locked route (see the SRAM budget) and on any input it cannot find or read.
- ``flow/ooc.sh UNIT FREQ`` times one unit out of context. It passes ``--timing-allow-fail`` so that nextpnr
  writes its report on a miss, and the report script then fails the run. I/O register requests are
  dropped there, so units with I/O cells (``sram_ctrl``, the I/O wrappers) cannot be timed this way.
  ``sram_ctrl_core`` holds everything of the controller except its pin cells. A fourth argument
  (``make ooc OOC_SEED=n``) runs nextpnr on that seed, and ``OOC_TARGETS`` judges the clock against
  another frequency than the one nextpnr aims at.
- ``make ooc-floor`` runs ``path_merge`` at 200 MHz and fails below 176.1 MHz, the 176.09 MHz of
  commit d73edb4 before the ring numbering and the arrival queues. It takes about 45 s and is a CI
  stage.

The out-of-context figures of ``sram_ctrl_core`` and ``mem_bridge`` are in
the records of the platform timing runs and of the out-of-context runs.


Resources
---------

The design fits the device. Commit 95af1da packs to 82,001 of the 83,640
logic cells (98.0%) with 126 of the 208 DP16KD (record of the read-only SRAM B
bridge, ``runs/2026-12-23-pnr-95af1da.rst``). The requirements limit block
RAM to under 74% of the device and give logic only as estimates. We hold logic
at or below 82,495 cells, the fullest netlist on which ``dec_clk`` met its
target on two seeds of four. At 83,053 cells (99.3%, commit 2ac281b) it met
on none, because the legaliser then moves the decoders' registers away from
the logic they feed. ``flow/fit_check.py`` fails a netlist above either
limit. At 98% fill a seed takes 99 to 104 minutes to place and route on the
present machine.

The block RAM count is derived as follows. Each decoder takes six DP16KD, so
the sixteen take 96, and the rest of the design takes 30: the request FIFOs
of the SRAM A bridges are in LUT RAM, and the arrival queues of the two port
readers take two DP16KD each. The 126 are 61% of the device, inside the limit
of 153 (74% of 208 is 153.9).

On that run ``dec_clk`` reached 81.3 to 91.0 MHz against 93.75 MHz and
``mem_clk`` 120.3 to 128.9 MHz against 150 MHz on the four seeds.
``rgmii_a_rxc`` met 125 MHz on seed 1 only (113.3 to 133.2 MHz),
``rgmii_b_rxc``, ``tx_clk`` and ``pix_clk`` were met on every seed, no seed
had a hold violation, and the read capture check passed on every seed. The earlier runs are in their records, listed in
the record of the specification history
(``runs/2026-12-21-specification-history.rst``), and the share of each unit
is in the record of the full-design fit runs.

Packing faults
~~~~~~~~~~~~~~

Every SRAM I/O register is written as a register of its own and kept, so
yosys does not merge the 36 tristate registers of a data bus, which have
equal inputs, into one register that cannot sit in 36 I/O cells. The read
capture registers sit in the fabric beside the pads, because an I/O cell has
one clock and the output and tristate registers of a data pin run on
``mem_clk``. nextpnr-ecp5 packs an input register of a data pin into its I/O
cell only on ``mem_clk``, and on ``sram_rd_clk`` it stops with "conflicting
clocks". The packing faults that led to these rules are in the record of
the full-design fit runs.

Bit-exact model
---------------

The system half of the bit-exact model makes the detector's frames, sends
them over two modelled links, and runs them through a model of the receiver
from the ports to the video raster. It writes the traces that the top-level
testbench plays into the RGMII pins and the video frames and trailers that it
must see. The codec core (encoder, stream decoder, tier-1 cycle model) sits
behind ``model/j2k_codec.h`` and follows the tier-1, wavelet and parsing
rules above.

The pieces are:

- the scene generator (``model/scenes``), which makes synthetic fluoroscopy
  frames
- the head and link model (``model/system/transport``, ``channel``,
  ``stream``), which packetizes a codestream, paces it and puts it on each link
  with impairments
- the receive port model, which checks each frame as ``rx_port`` does
- the receiver model (``model/system/receiver``), which merges the ports,
  feeds the stream decoder, times the decoders, the wavelet and the raster,
  and applies the 45 ms rule
- the vector writer and the scenario catalogue (``model/system/vectors``,
  ``scenarios``, ``model/tools/make_vectors``).

Scene generator
~~~~~~~~~~~~~~~

A frame is made in normalized coordinates (the longer side runs from -1 to
1), so every size shows the same anatomy. The signal is an attenuation model:
the open-field level (3,400 DN) is multiplied by a vignette of
1 - 0.3 (r / 1.06)^2 inside a round field of radius 1.06 and by
exp(-path), where the path adds soft tissue (an elliptical body, lungs, heart,
smaller organs and low-frequency texture), bone (a spine of vertebrae with a
cortical rim and pedicle rings, and ribs) and devices (a guidewire and a
hollow catheter). A dark offset of 64 DN is added. Noise is Gaussian with a
variance of g times the signal plus the read noise squared, so it grows with
the signal as quantum noise does. Frames of a sequence move slowly: breathing
(period 90 frames), heartbeat (25 frames), a table pan of 0.0008 per frame and
a guidewire tip that advances 0.003 per frame.

.. list-table::
   :header-rows: 1

   * - Kind
     - g (DN per quantum)
     - Read noise (DN rms)
     - Collimator
   * - nominal
     - 0.12
     - 0.6
     - none
   * - collimated
     - 0.12
     - 0.45
     - rectangle of about half the width and half the height of the frame,
       everything outside at the dark level
   * - noisy
     - 1.35
     - 2.0
     - none

The anatomy depends only on the seed, and the noise on the seed and the frame
number, so any frame of a sequence can be made alone. The random numbers are
xoshiro256** seeded through splitmix64. Frames are written as binary PGM with
maxval 4095 and big-endian samples, with the command that made them in a
comment.

The compression ratios below are 1.5 bytes per sample against the encoder's
codestream size, as the mean of frames 0 and 1 at seed 1
(``envelope_run --size WxH --frames 2 --cycles-only``, model of commit
9d841ff, record of the specification history).

.. list-table::
   :header-rows: 1

   * - Kind
     - 1536 x 1536
     - 768 x 512
     - 512 x 256
   * - nominal
     - 2.04:1
     - 1.80:1
     - 1.71:1
   * - collimated
     - 4.08:1
     - 3.85:1
     - 3.60:1
   * - noisy
     - 1.63:1
     - 1.49:1
     - 1.45:1

Short frames compress less because the same anatomy is drawn with fewer
pixels. At seeds 2 and 3 the 1536 x 1536 frames give 2.04:1 to 2.05:1
(nominal), 4.02:1 to 4.15:1 (collimated) and 1.63:1 (noisy).

Head and links
~~~~~~~~~~~~~~

The head cuts a frame's codestream into payloads of 1,448 bytes, the last one
shorter, and numbers them with a 32-bit sequence that runs across frames. The
transport header fields follow the interface note. The tile field is the Isot
of the last SOT at or before payload byte 0 (0 in the main header), and the
marker field the offset of the first SOT or SOP that starts in the payload.
Markers and tiles are taken from the clean codestream, while the payload and
its CRC come from the bytes as sent, so a source-side error passes every
transport check.

Each datagram becomes a full Ethernet frame: 7 bytes of 0x55, the SFD 0xD5,
the MAC header with EtherType 0x0800, an IPv4 header (IHL 5, DF set,
identification equal to the low 16 bits of the sequence, TTL 64, protocol 17,
correct checksum), a UDP header with checksum 0, the transport header, the
payload and the FCS (least significant byte first).

.. list-table::
   :header-rows: 1

   * - Field
     - Link A
     - Link B
   * - Source MAC
     - 02:4A:32:00:00:01
     - 02:4A:32:00:00:02
   * - Source IPv4
     - 169.254.74.1
     - 169.254.75.1
   * - Source UDP port
     - 18995
     - 18995
   * - Destination
     - port A reset values of the interface note
     - port B reset values

A paced frame of n datagrams starting at t puts datagram i at
t + i (P - 24.6 us) / n, with P = 33,333,333 ns. A burst puts datagram i at
t + 12,304 i ns (line rate). The end-of-frame message follows the last
datagram by 12,304 ns and repeats every 1 ms until the next frame starts.
A head restart in mid-frame sends no end-of-frame message for the cut frame.

Each link serializes the frames at 8 ns per byte. A frame starts at the later
of its send time plus the link's skew and the end of the previous frame plus
12 bytes. The channel can drop a datagram (its wire time stays idle), flip one
payload bit and recompute the FCS (caught by the CRC), flip one bit anywhere
after the SFD (caught by the FCS), take the link down or stop its receive
clock for an interval (a frame on the wire at the start is cut there, and
frames that would start inside are not sent), and issue a soft reset of the
port (the wire carries on). Random impairments draw from a hash of the seed,
the link and the sequence number, so they do not depend on the order of the
run.

Receive port model
~~~~~~~~~~~~~~~~~~

The port model checks a frame in this order and counts the first failure:

#. cut by an outage or hit by a soft reset while on the wire: ``RX_TRUNCATED``
#. preamble, SFD or FCS wrong: ``RX_FCS_ERRORS``
#. destination MAC, EtherType, IPv4 version and IHL, fragment bits, protocol,
   header checksum, IPv4 and UDP lengths, destination IPv4 or UDP port:
   ``RX_FILTERED``
#. transport magic, version, reserved flags, length (0 with a CRC of 0 in an
   end-of-frame message, 1,448 unless ``LAST``, at most 1,448) or payload CRC:
   ``RX_CRC_ERRORS``.

A good datagram is committed 200 ns after its last byte. A link down or a
clock stop (detected after 2 us) resets the port, which clears its counters.

The order differs from that of ``rx_port`` (section Classification and
counters), but both give the same counter for every frame that the link model
makes. The link model sets no RX_ER and never shortens a frame except by an
outage or a soft reset, and both of those reset the port, which clears its
counters in the model and in the RTL alike. A frame with a flipped bit in its
preamble or SFD counts in ``RX_FCS_ERRORS`` in both. The port commits two
receive clocks (16 ns) after the frame end, and the 184 ns between that and
the model's commit are far below the model's 10 us tick.
The port accepts frames again 100 us after the link or clock comes back, and
3 us after a soft reset, because the clock has already run steadily and the
receiver releases the port once the merge has drained it (within 3 us in the
clock and reset testbench). The merge treats the port as dead from the
detection until then.

Merge model
~~~~~~~~~~~

The merge model follows the path merge rules above, at the granularity of
whole datagrams. What it adds or leaves out is listed here.

- Each port has a receive FIFO of 1,024 words, the size of the receive port
  as built. A datagram takes 6 header words and its payload in whole words, and
  one that does not fit when it is committed is dropped and counted as
  overflow.
- The merge takes the FIFO head that was committed first among the heads it
  can take. Accepting a datagram occupies the merge for 2.5 us (368 words at
  150 MHz plus SRAM waits), and a dropped copy or a message for 100 ns. The
  front-end pipeline, its forwarding and the arbitration by cycles are not
  modelled.
- Sync, the classification of a FIFO head, the horizons, the reader's four
  actions (stream boundary, frame end at an end-of-frame message, data with
  the frame ends around it, loss) and the head restart follow the Murphi
  rules, including the serial comparison of stream numbers, the ports that
  are waited for while their FIFO holds data, and the 200 us timer that runs
  only while slot(R) is released.
- The head restart uses one ring numbering across streams, as the merge unit
  does. At the commit the model numbers the new stream on from b, queues the
  boundary (four entries, a commit waits while all four are taken), sets K to
  b and switches S at once. A current-stream message whose ring sequence is
  below the newest boundary is dropped as late. Such a message can only come
  from a port that was not live at the commit.
- The reader's tokens carry transport sequence numbers, because the decoder
  timing below is laid out in the head's numbers. Only the merge's own tests
  use ring numbers, and ``read_sequence`` is not modelled.
- Ring slots are released in one order across streams, as F is.
- ``link_next`` is kept as the highest sequence a link has shown and is not
  dragged along with R, because no modelled run comes near the wrap that the
  drag protects against.
- Late copies and duplicates are counted as the register map names them. An
  end-of-frame message below R is dropped without a count.
- A frame's time is the earliest commit among the copies of its last
  datagram and its end-of-frame messages that the merge accepts, drops as
  duplicates or takes. A frame with neither takes the time at which it is
  closed.
- A frame cut by a head restart takes the time of the commit, when neither it
  nor a later frame of its stream has a time yet. The reader can reach the
  boundary much later, so the time at which it closes the frame would be late.

Decoder and wavelet timing
~~~~~~~~~~~~~~~~~~~~~~~~~~

The stream decoder gives the content. The timing is computed from the head's
layout of each frame (tile starts and packet ends in the codestream) and the
times at which the reader hands each slot on.

- The parser is past a tile when the slot holding the next tile's SOT is
  handed on, and past the last tile when the frame's last slot is (it holds
  the EOC). A frame end or stream end token closes the frame at once.
- A packet is published when the slot holding its last body byte is handed
  on. A code-block can start once its packet is published, the code-block
  before it has started (tile order), a decoder is free (the lowest-numbered
  free decoder takes it) and its tile has a tile buffer.
- A decoder takes the cycle model's count for the block at 93.75 MHz. A
  decoder hold stretches every job that overlaps it.
- There are 8 tile buffers, and a tile's buffer is free again when the wavelet
  has finished the tile that used it 8 tiles earlier.
- A tile is released to the wavelet when its blocks are done, and never before
  the tile ahead of it. A tile with a lost block, or never received, is done
  when the parser has passed it.
- The wavelet takes 72,270 ``mem_clk`` cycles per tile, one tile at a time,
  the most that its bench gives with stalled memories (section Throughput),
  so the model never finishes a tile earlier than the RTL. A tile waits for a
  free back buffer, except a tile of a skipped frame, which is discarded at
  once.
- Ring slots of a tile are released at the later of its decode and the parser
  passing it, up to the slot that holds the next tile's SOT, and never before
  the slots of the tile ahead of it. A tile with a lost block is done as soon as
  the parser passes it, and a release frees every slot below it, so without
  this order such a tile would free slots that the decoders still read, which
  ``F`` of the merge rules never does.
- The reader can enter a new stream in the middle of a frame whose first
  datagrams overflowed. That frame is timed from the first slot the reader
  hands, as the parser decodes it.
- The parser stops at the first code-block of a tile until a tile buffer is
  free for it, because the dispatcher takes the buffer at the tile's first
  event. The reader then hands at most 18 slots past the one that holds the
  end of that packet (16 in the token FIFO and the parser's two token
  registers) and waits. A committed stream switch drains the old stream at
  the same pace, so the new stream's datagrams wait at the FIFO heads.

Because the stream decoder only gives a tile's cycles and lost blocks after
the tile is decoded, the model runs the whole stream more than once. The
first pass takes every block as lost for timing. Each later pass uses the
cycles and losses of the pass before, until two passes decode the same
content (at most five passes). Every scenario converged, 34 of the 36 in two
passes. Overloaded envelope runs, where the datagrams that overflow differ
from pass to pass, are marked where they did not.

Frame sequencer and raster model
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A line takes 20,480 ns (1,600 clocks at 78.125 MHz), and lines start on a
fixed grid from time 0, or from the last ``pix_clk`` reset. The rules follow
section Frame sequencer.

- A frame is complete when the wavelet has finished its last tile.
- It is swapped in once it is complete, the previous frame's trailer line has
  ended, and the raster has reached blanking line 21 (``VID_VBLANK`` - 2).
- Line 0 starts at the first line start at least one line after the swap and
  at least 23 lines after the previous trailer line.
- A frame is skipped when it has not been swapped in 44.94 ms (4,494 ticks)
  after its time. The back buffer is free at once, and its remaining tiles are
  discarded.
- The latency is line 0 minus the frame time.
- The counts "since the previous trailer" (lost datagrams, skipped frames and
  their numbers) are taken when the last pixel enters the line FIFO, which the
  model places at the start of line H - 1. A skip after that point goes to the
  next trailer.

The trailer follows the interface note. The rolled-back and lost code-block
fields count the blocks of the frame, and bit 1 of the flags is the stream
decoder's ``closed_by_loss`` of the last tile.

Resets of the ``mem_clk`` and ``pix_clk`` domains are modelled as section
Resets of one domain gives them. A ``pix_clk`` reset cuts the frame on
the raster, which is still counted as sent, and restarts the raster in
blanking with a new line grid. A ``mem_clk`` reset empties both receive
FIFOs' read sides, the ring, the decoders' work and both frame buffers, cuts
the frame on the raster without counting it, and clears the merge and frame
counters. The stream is then found again from the next first-of-frame
datagram or end-of-frame message. A frame that ended before that message has
nothing in the ring, so it gets no frame end token.

Profile encoder
~~~~~~~~~~~~~~~

The model's encoder writes the main header above, one tile-part per tile in
raster order (Psot filled, TPsot 0, TNsot 1), four packets per tile with SOP
(Nsop 0 to 3) and EPH, and EOC. A code-block with no nonzero coefficient is
not included, and its leaf in the zero bit-plane tree is set to ``Mb`` so that
it never lowers a parent. Every code-block is coded with all its passes, so
the frame is lossless. The encoder refuses an image when a coefficient needs
more than ``Mb`` or 14 bit-planes, which no 12-bit image does.

For images in the profile, ``opj_compress -n 4 -b 64,64 -t 256,256 -M 53 -SOP
-EPH -GuardBits 2`` (OpenJPEG 2.5.3) writes the same codestream byte for byte,
apart from a COM segment after QCD. The profile parser counts that segment as
a header error where the first tile-part is due, then finds the SOT by the
scan, so no tile is damaged.

Vector files
~~~~~~~~~~~~

``make_vectors --scenario NAME --out DIR`` writes a folder ``DIR/NAME`` with
the files below. Every integer in the binary files is little-endian.

Trace files
^^^^^^^^^^^

``link_a.trace`` and ``link_b.trace`` hold the events of each link in time
order, and ``control.trace`` the events that are not on a link.

.. list-table::
   :header-rows: 1

   * - Bytes
     - Field
   * - 0 to 7
     - ASCII ``J2KTRACE``
   * - 8 to 11
     - version, 1
   * - 12 to 15
     - 0 for link A, 1 for link B, 2 for control
   * - 16 to 23
     - number of events
   * - 24 to 31
     - end of the scenario in ns, after which the bench only drains

Each event is a 16-byte record followed by its bytes.

.. list-table::
   :header-rows: 1

   * - Bytes
     - Field
   * - 0
     - kind
   * - 1
     - domain
   * - 2 to 3
     - flags, bit 0 set when the frame was cut by the event after it
   * - 4 to 7
     - number of bytes that follow
   * - 8 to 15
     - time in ns (for a frame, when the first preamble byte starts)

.. list-table::
   :header-rows: 1

   * - Kind
     - Event
     - Bytes
   * - 0
     - frame on the wire, driven one byte per 8 ns
     - every byte driven, preamble to FCS (fewer when cut)
   * - 1, 2
     - PHY link down, link up
     - none
   * - 3, 4
     - receive clock stops, starts again
     - none
   * - 5
     - write of ``SOFT_RESET`` with the bit given by the domain (0 port A,
       1 port B, 2 ``mem_clk``, 3 ``pix_clk``, 4 ``tx_clk``)
     - none
   * - 6
     - flip bit 0 of one byte lane of a ring word in SRAM B
     - slot (2 bytes), word in the slot (2 bytes), lane (1 byte)
   * - 7
     - hold every decoder (domain 1) or let them go (domain 0)
     - none

Kinds 5 to 7 appear only in ``control.trace``. Kind 7 is not a pin event.

Expected video
^^^^^^^^^^^^^^

``expected.video`` starts with ASCII ``J2KVIDEO``, the version (4 bytes, 1)
and the number of frames (4 bytes). Each frame is:

.. list-table::
   :header-rows: 1

   * - Field
     - Size
   * - frame number
     - 2
   * - W, H
     - 2 each
   * - flags, bit 0 set when the lost-datagrams words are exact, bit 1 set
       when a reset cuts the frame short (no trailer line, compare only the
       lines that came out), bit 2 set when the model skipped the frame
     - 2
   * - model latency, 10 us units
     - 4
   * - latency tolerance, 10 us units (50)
     - 4
   * - pixels, row-major
     - 2 W H
   * - trailer words
     - 2 W
   * - compare mask per trailer word
     - 2 W

A trailer word with mask 0xFFF must equal the model's. Words 26 and 27 (the
latency) are checked against the model latency within the tolerance, and
words 28 to 30 by recomputing the CRC over the words received. Words 10 and
11 have mask 0 when a loss declaration lies within 1 ms of either latch time.
A cut frame has every mask word 0. The files of a timed scenario differ as
given under Timed scenarios below.

Counters and scenario note
^^^^^^^^^^^^^^^^^^^^^^^^^^

``expected.counters`` has one line per register: address, name, mode and
values. The modes are ``exact V``, ``minimum V``, ``sum ADDR V`` (this register
plus the one at ADDR equals V) and ``near V T`` (within T of V). A port whose
reset cleared its counters has no lines. After a ``mem_clk`` reset the merge,
frame, decoder and parser counters (0x30 to 0x49) count from the reset, in the
model as in the receiver, and ``FRAMES_SKIPPED`` and
``LATENCY_MAX`` have no lines. Where a FIFO overflows, ``RX_FRAMES``,
``RX_OVERFLOW``, ``MERGE_ACCEPTED`` and ``MERGE_LOST`` are given as near, and
the duplicate and late sum is left out, because which datagram still fits
depends on cycle timing. A timed scenario has its own rules (see Timed
scenarios below), in which ``minimum 0`` marks a register that is read only
so that the runner can judge the scenario's condition.

``scenario.txt`` has lines ``name``, ``size``, ``frames_sent``, ``match``,
``end_ns``, optionally ``decoders`` (the decoder count of the bench build,
sixteen when the line is absent), ``summary``, optionally ``pins``, and the
command that made the folder. With ``match exact`` the frames out must be exactly the expected
frames in order. With ``match by_number`` each frame out must equal the
expected frame with its number, because timing decides which frames are
skipped.

Tier-1 vector file
^^^^^^^^^^^^^^^^^^

``codec_t1_vectors`` writes one text file of cases, each as the lines below.
Numbers are decimal and separated by spaces or line ends.

.. list-table::
   :header-rows: 1

   * - Line
     - Content
   * - ``case id``
     - case number
   * - ``block band size mb zero passes``
     - band 0 LL, 1 HL, 2 LH, 3 HH, size 32 or 64, ``Mb``, zero bit-planes,
       pass count
   * - ``lengths l0 l1 ...``
     - one byte count per pass
   * - ``erased e0 e1 ...``
     - one erasure flag (0 or 1) per pass
   * - ``bytes n`` and hex lines
     - the passes back to back, ``n`` bytes as hex, 32 per line
   * - ``parity k i1 i2 ...``
     - ``k`` byte indices (into the bytes above) that must read with a ring
       parity error
   * - ``status s0 s1 ...``
     - expected pass status codes
   * - ``result kept rolled_back cycles``
     - passes kept, 1 when rolled back, cycle model count without ``L``
   * - ``coefficients`` and ``size`` lines
     - expected coefficients after rollback and reconstruction, row-major,
       signed decimal
   * - ``end``
     - end of the case

Scenarios
~~~~~~~~~

``make_vectors --list`` prints the catalogue. The CI sizes are 512 x 256,
or 768 x 512 where a frame needs more than two tiles. Every scenario can be
made at 1536 x 1536 with ``--size``.

.. list-table::
   :header-rows: 1

   * - Name
     - What happens
     - Not at the pins, or matched by number
   * - ``clean_paced``
     - three 768 x 512 frames, paced, every tile clean (DR-06)
     -
   * - ``dr01_drop_fifo_empty``
     - link A down 300 us from mid-datagram, FIFO empty
     -
   * - ``dr01_drop_fifo_busy``
     - 30 short frames at line rate fill the ring, link A drops while its FIFO
       holds at least three datagrams
     - frames matched by number
   * - ``dr02_loss_tile_edge``, ``dr02_loss_frame_edge``
     - both links lose the datagram before tile 1's SOT, or the last datagram
       of frame 1
     -
   * - ``dr03_slow_then_fast``
     - frame 1 over 20 ms, frame 2 at line rate behind it
     -
   * - ``dr03_tiles_missing``
     - both links lose every datagram inside tile 2 of a 768 x 512 frame
     -
   * - ``dr04_corrupt_one_link``, ``dr04_corrupt_both_links``
     - payload errors on 20% of link A, or on the same two datagrams on both
     -
   * - ``dr04_ring_parity``
     - one ring byte of a packet body fails parity
     - the bench flips the bit in its SRAM B model
   * - ``dr05_head_restart``, ``dr05_sequence_wrap``
     - restart halfway through frame 2, sequence starting 60 below 2^32 with
       10% loss on link A
     -
   * - ``dr07_dense_last_tile``
     - dense last tile, then a flat first tile, at line rate
     -
   * - ``dr08_gaps_and_bursts``
     - frames at line rate with gaps of 18, 3 and 9 ms
     -
   * - ``dr09_skew_0``, ``dr09_skew_12us``, ``dr09_skew_100us``
     - link B skewed, 10% loss on link A
     -
   * - ``dr10_collimated_stall``
     - collimated stream, every decoder held 70 ms, one frame skipped
     - the bench holds the decoder handshakes
   * - ``dr12_spi_stopped_port``, ``dr12_spi_domain_reset``
     - port B clock stops for good, or port A soft reset, during register reads
     - the reads are the bench's own
   * - ``dr20_bead_tile``
     - four black frames with the bead once per tile at all eight shifts,
       paced
     -
   * - ``one_link_loss``
     - 5% loss and 3% FCS errors on link A
     -
   * - ``last_datagram_lost_pause``
     - link B down, link A loses the last datagram of frame 1, 60 ms pause
     -
   * - ``burst_ring_full``
     - three frames at line rate after a gap
     - frames matched by number, and three short frames fit in the ring
   * - ``skipped_frame_reuse``
     - twelve 768 x 512 frames at line rate, a skip, then a restart in the
       middle of the next frame
     - frames matched by number
   * - ``clock_stop_fifo_wrap``
     - port A clock stops while the merge reads a datagram that wraps FIFO A
     - the wrap point assumes the FIFO format above
   * - ``dr05_mem_reset``
     - ``mem_clk`` reset during frame 2, link B 100 us behind, 10% loss on A
     -
   * - ``reset_rx_a``, ``reset_rx_b``, ``reset_mem``, ``reset_pix``,
       ``reset_tx``
     - soft reset of one domain in mid-traffic
     - status replies are not in the expected output

   * - ``murphi_c1_old_stream_after_sync``
     - ``mem_clk`` reset at a head restart, link B 100 us behind with the
       old stream
     -
   * - ``murphi_c2_held_slot_restart``
     - restart at sequence 0 while slot 0 is held, port A down
     - decoder hold
   * - ``murphi_c3_always_second_link``
     - link A 12 us behind, B loses a datagram whose slot is held
     - decoder hold, frames matched by number
   * - ``murphi_c4_both_ports_reset_draining``
     - full ring, both links down 40 ms with data in both FIFOs
     - decoder hold, frames matched by number
   * - ``murphi_c5_same_datagram_both_ports``
     - both copies of every datagram within cycles of each other
     - the bench checks one SRAM B write burst per datagram and sweeps the
       phase with its clock drift
   * - ``short_corruption``
     - two frames at line rate, a body bit flipped and an SOP broken at the
       source in frame 0, one datagram of frame 1 corrupted on both links
     -
   * - ``short_reset_rx_a``, ``reset_rx_a_in_burst``
     - two frames at line rate, port A soft reset in the last datagram of
       frame 0, or in datagram 10 with eight more due in the next 100 us
     -
   * - ``restart_twice_skewed``
     - 256 x 256, frame 1 on both links, then 300 us later stream 0x22 sends
       a flat frame 10 on link B only and stream 0x23 sends frame 20 on both
       links with link A 60 us behind
     -
   * - ``restart_during_decode``
     - 256 x 256, four decoders, frame 0 at line rate, frame 1 cut after 20
       datagrams by a restart, then frames 5 and 6 of stream 0x22 from a new
       sequence number while the decoders still work on stream 0x21, link B
       20 us behind
     - four-decoder bench
   * - ``burst_both_links_skew``
     - 768 x 512, frames 1 to 4 of uniform 12-bit noise at line rate, 100 to
       500 us apart, link B 80 us behind, one datagram in eight missing or
       with a bad FCS on one link, four datagrams of frames 1 to 3 missing
       on both
     -
   * - ``restart_one_link_latency``
     - 256 x 256, frame 0 on both links, then stream 0x22 sends frame 1 (one
       datagram) and its end-of-frame message on link A only, while link B
       stays up and silent until the message repeat 1 ms later
     -
   * - ``four_decoder_frame``
     - 256 x 256, four decoders, one clean frame at line rate
     - four-decoder bench

``make system-vectors-full`` makes four of them at 1536 x 1536
(``clean_paced``, ``one_link_loss``, ``burst_ring_full`` and
``dr10_collimated_stall``). The model's results for them are in the record of
the recovery, cycle and envelope runs.

Figures
~~~~~~~

The model's recovery, cycle and envelope runs are in the record of those
runs (``runs/2026-12-20-recovery-and-envelope.rst``, model of commit
6a5ce19). The design rests on three of their results:

- Under the decoder's cycle rules the noisy scene, the heaviest of the
  reference scenes, needs 39.63 M decoder cycles per frame at seed 1 and
  39.53 to 39.78 M on seeds 1 to 3, 99% of the 40 M budget.
- A paced nominal stream starts every frame at most 1.33 ms after its last
  datagram, far inside the 45 ms limit.
- Loss and corruption on the links left no damaged tile unflagged. One bit
  flipped at the source before the payload CRC left 154 of 288 damaged tiles
  unflagged (0.53 per error), which no check of the receiver can catch.


Limits of the profile
~~~~~~~~~~~~~~~~~~~~~

- The 15th HH plane is never coded, and the parser refuses a block that
  would code it. The worst 12-bit image found reaches 15,484 in HH3
  (``codec_guard_margin``), 900 below 2^14. The L1 bound of 15,488 leaves out
  the rounding of the lifting steps. No bound on that rounding was derived,
  but every reached value lies within 4 of its L1 bound.
- The MQ termination check lets 5.0% of corrupted random segments through
  (2,000,000 valid and 483,586 corrupted segments, ``codec_mq_test 2000000``).
  On tier-1 passes of scene blocks (``codec_t1_test 400``), one corrupted byte
  escaped every check in 1.19% of MQ significance and refinement passes,
  0.02% of cleanup passes and 65.1% of raw passes. Both runs are of the
  model of commit 9d841ff (record of the specification history). A raw bit
  error that keeps the length and padding is invisible, which is why the
  payload CRC and ring parity exist.
- A scan-found SOP is placed by the slot's tile index when the SOT before it
  in the same slot was lost. The placement is never later than the true tile,
  and a packet placed too early can only enter a tile that already has an
  error, so no tile is wrongly left clean by it.

Limits of the model
~~~~~~~~~~~~~~~~~~~

- Time is modelled per datagram, not per cycle, so latencies are compared
  within a tolerance and timing-bound scenarios match frames by number.
- The wavelet time and the merge write time are taken from the unit
  sections above, not from their RTL in a common run.
- Slot release is per tile, which holds slots a little longer than the
  hardware, which releases per code-block.
- The reader waits for the parser only while a tile waits for its tile
  buffer. The receiver's parser also stops while every decoder is busy or the
  dispatcher's queue of 64 blocks is full, because the dispatcher then takes
  no event.
- There is no model of status replies or of register reads.
- A tile of a frame whose time is not yet known when the tile is timed is
  never discarded, which matters only with a wavelet backlog above 45 ms.
- Port counters after a port reset are not predicted, because the reset
  clears them, except ``RX_LINK_DROPS``, which the model keeps from the
  board reset. A link loss counts there only from the end of the port's
  last reset, not from the first in-band status after it.
- ``MERGE_PARITY`` is predicted where the decoder counters are. The model
  counts a word once for the parser if the parser took any byte of it, and
  once for every code-block whose decoded passes cover it. A word that the
  parser reads again after a restart counts only once in the model, and no
  scenario places a parity error there.
- Cycles per code-block are the codec's cycle model, and the dispatch rule
  (tile order, lowest free decoder) is the model's own reading of the
  architecture.
- The latch of the trailer counts is placed at the start of line H - 1, where
  the line FIFO takes the last pixel, so the lost-datagrams words are masked
  when a loss lies within 1 ms of a latch.
- Scenes use the host's ``exp``, ``log``, ``pow`` and trigonometric functions,
  so another C library could round a few samples differently. The committed
  cases in ``tests/cases`` fix the frames that other tests read.

Verification
------------

Merge models
~~~~~~~~~~~~

``make model`` runs both models through ``model/murphi/murphi.mk``. Each case is
generated from the model source with ``sed`` into ``build/murphi``, compiled with
``rumur --deadlock-detection stuck --threads 2`` and ``gcc -O2 -mcx16``, and run
under a 300 s limit. A case passes only if the verifier exits with 0 and prints
``No error found``. A broken copy passes only if the verifier exits with an error
that contains its expected message. A time-out fails either way.

The message model (``merge_messages.m``) contains the head, two lossy links with
skew between them, the two FIFOs with the reset handshake, the merge front end,
the ring tags, the reader and the decoders. Its slot tag has four states (free,
being written, full, held by the decoders), which the pipeline model refines
into the tag RAM, the ready flops and F. Ring writes take two steps, so a copy
can meet another one being written. The head may restart twice, and the
second restart comes while the switch to the first is pending, so that one
link shows the first new stream and the other the second. The merge numbers
each new stream on from b with its own delta, queues the boundaries, and the
reader passes each boundary as its own action before any other. It checks:

* ownership: a write starts only on a free slot in the window, and no other slot
  holds the same sequence,
* data: handed data has the sequence, stream and lap of R (stream and lap are
  ghosts of the reader's stream and of ring sequence wraps),
* order: R only advances by one, a data token never belongs to an ended frame,
  ``frame_end`` tokens are in frame order, and no old-stream slot is full or
  being written when the reader passes a boundary,
* unexpected messages: a FIFO entry behind an acknowledged port, an unknown
  stream on a live port, a slot of the window holding another sequence,
* with link A lossless and never reset, no sequence is ever erased,
* a datagram that both links deliver is never erased while a copy is queued,
  and no copy of it is dropped while its ring sequence is ahead of R and not in
  the ring (the head commits both copies at once, so the test looks for the
  same datagram in the other FIFO and needs no ghost),
* the invariants that K and a recorded EOFM are less than half the range above
  R, that every valid ``link_next`` lies between R and K, and that the queued
  boundaries lie in order between R and K,
* no stuck state, and, where the liveness check is on, that from every state the
  merge can drain both FIFOs and catch R up with K.

The pipeline model (``merge_pipeline.m``) contains the head, two lossy FIFOs, the
arbiter, stages 1 to 3, the tag RAM with its write register and the read timing
above, the three forwarded accepts, the pending clear, a ring writer, the ready
flops, the reader with the loss rule and its token register, and F. The reader
acts only while the token register is empty, and the parser may leave a token
there for any number of edges.
The head may restart twice, at sequence 0 or just below the wrap. The merge
sets ``pending`` at the first newer stream, stalls a second one behind it,
commits when each FIFO head is of a newer stream or the FIFO is empty and the
timer has run out, and then queues the boundary, sets K to b and switches S on
the same edge. Stage 1 takes the tag read address from the ring sequence, and
a header whose ring sequence changed with a commit since it was selected is
retried. F and the release test count in ring numbers with no drain rule. A
ghost flag per slot marks data handed and not yet passed by F, and ghosts of
stream and lap go with the ring data. The model checks the same ownership,
data, lossless and progress properties, plus one copy of a sequence in the
ring, no clear of another sequence's tag, no write into a slot whose flag is
set, and no old-stream data or ring write left when the reader passes a
boundary.

Model sizes
^^^^^^^^^^^

========================================= ============== ==================
Constant                                  Messages       Pipeline
========================================= ============== ==================
ring slots and window                     2              2
sequence modulus                          8              8
FIFO depth                                1 (2 in one)   2 (1 with restart)
head lead over R                          2              2
new-stream datagrams before its switch    1              1
head lead over oldest queued              1 past horizon 1 past horizon
streams                                   modulus 8, 3   3
boundary queue                            2              2
frame modulus                             8              none
frames open ahead of E                    3 (2 restart)  none
datagrams per frame                       1              none
ring write                                2 steps        1 cycle
========================================= ============== ==================

The head bounds are environment limits. They keep every number in flight within
half the serial range, which the real 32-bit numbers also satisfy by a wide
margin. The limit of one new-stream datagram before its switch is needed at a
sequence modulus of 8, because b can lie a window above R. With two, a
restart put K half the range above R (the invariant failed on the head's
numbers, not on a rule). A modulus of 16 ran past the limit.

What the models leave out
^^^^^^^^^^^^^^^^^^^^^^^^^

* The message model runs in three configurations: two head restarts without
  port resets, port resets without a head restart, and port resets with two
  datagrams per FIFO. The combination of restart and resets was cut, as it
  was with one restart (21.2 million states unfinished at 290 s). The restart
  configuration lets the head run at most two frames ahead of E, because
  with three it went past the limit, and it has the liveness check off, as
  has the two-datagram one. Both still check for stuck states.
* A current-stream message below the newest boundary is dropped as late. It
  can only come from a port that was not live at the commit, so the restart
  configuration, which has no port resets, does not reach the rule.
* In the message model the second restart comes only while the first switch
  is pending. A second restart after the first commit, while its boundary is
  still queued, was cut because the run went past the limit (17.6 million
  states explored and 1.1 million queued at 300 s, in a version that kept a
  ghost flag per FIFO entry). The pipeline model has it.
* With two restarts and two queue entries a commit never waits for a free
  entry. The wait of a fifth commit in the design is not checked.
* FIFO overflow is a loss on the link in both models, because the head does
  not commit to a full FIFO. How long a head stalls is therefore not checked,
  and a stall that overflows a FIFO in the design shows in the top-level
  scenarios only.
* Frames are one datagram long, so every datagram is first and last of its
  frame. Dropping non-first datagrams before sync and a frame whose last
  datagram is lost while its first arrived are not exercised. With two
  datagrams per frame the port-reset configuration ran past 200 s with 14.4
  million states unfinished.
* FIFOs hold one committed datagram in the message model, except in the
  two-datagram configuration, which has no head restart. A ``mem_clk`` reset
  is only the initial state, with the head at a frame boundary.
* The message model keeps a held state per slot, which stands for the
  design's release rule. The pipeline model has the rule itself, but its
  restart case holds one datagram per FIFO and has the liveness check off,
  because either runs past the limit with two restarts (one datagram per FIFO
  explored 6.0 million states in 162 s on one thread, and its liveness proof
  then had 5.9 million constraints left at 300 s). The pipeline case without
  a restart keeps two and the liveness check.
* The parser may hold a token for any number of edges in the pipeline case
  without a restart. The restart case takes every token on the next edge,
  because with the hold it ran past the limit (15.1 million states explored at
  300 s on two threads, in the record of the model check of the registered tag
  write). With one datagram per FIFO that case never brings a
  second copy three decisions behind the first, and a copy without the oldest
  forwarded accept passes it, so that forward is checked only in the case
  without a restart.
* The reader acts on one edge from the state of that edge. The five cycles of
  the reader as built, and the freeze of stage 0 that keeps its tests true
  until it acts, are not modelled.
* Neither model has the absence rule for an older stream (DR-21). It is
  covered by the merge unit bench (``lower_stream``) and the top-level
  scenario ``dr21_lower_stream``.
* Only link A is ever the lossless one. The links are symmetric in the model.
* EOFM repeats are sent only while no copy of the last one is queued, which is
  all that 1 ms of idle adds.
* The 200 us and 1 ms timers are not counted. Each may run out at any step at
  which every port that is waited for has delivered whatever was sent before
  the trigger, which is what 200 us > 100 us skew guarantees.
* Decoders release slots in any order in the message model. In the pipeline
  model F advances at will, but is forced on when it falls more than a window
  behind R, because erased sequences hold no decoder.
* The pipeline model has no EOFMs, frames or port resets, its streams are
  numbered 0 to 2 in order, and the merge starts synced at R = 0.
* ``read_sequence`` (R less the reader's delta) is not modelled.
* A tag that has not been written for 2^32 sequences (every datagram of one slot
  lost for about 33 hours) could equal a new sequence. The reader's clear of the
  valid bit removes this for every slot that is handed, so only a slot that is
  never handed is exposed, and its old tag is invalid after the first hand-off.

Results
^^^^^^^

Every case passes and every broken copy is caught, in 12 min 11 s for the
whole target including generation and compilation. The largest case is
``pipeline_restart`` with 16.5 million states in 222 s on two threads, and
``messages_restart`` takes 11.7 million states in 195 s. The copy
``pipeline_forward_two``, which forwards only the two newest accepts, fails,
which shows that the pipeline case reaches a second copy deciding three edges
after the first copy's accept. Two copies that forbid a second queued boundary
fail, which shows that both models reach two restarts within one drain
(record of the model check of the registered tag write, models of commit
fa060c9). No counterexample of the rules was found at these sizes.


Counterexamples and testbench cases
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Each counterexample is listed with its fix and the testbench case that must
cover it. Sequence numbers below are relative
to the start of the case.

C1. Old stream on the other link after sync
  The head restarted just after a ``mem_clk`` reset. The merge synced on link A's
  new-stream datagram 0 while link B still held old-stream datagram 0. The old
  stream was then taken for a newer one and a switch back to it was started.
  Fix: stream numbers are compared in serial arithmetic and an older stream is
  dropped.
  Testbench: reset ``mem_clk`` while the head restarts. Link A carries the new
  stream from sequence 0 at once. Link B is delayed 100 us and carries the last
  three old-stream datagrams first. The parser must see only new-stream data and
  no ``stream_end``.

C2. Stalled head counted as past
  After a head restart both links carried new-stream datagram 0, but slot 0 was
  still held by the decoders for old-stream datagram 0. Link B's head stalled and
  its horizon was set to 1, so "every live link is past 0" erased datagram 0 while
  link B, lossless, was holding it.
  Fix: a stalled datagram q sets ``link_next`` to q only.
  Testbench: hold the decoders' release of slot 0 for 1 ms across a head
  restart, with link A in reset and link B clean. Datagram 0 of the new stream
  must reach the parser as data once the slot is released. The broken copy
  ``messages_stalled_past`` reproduces this rule and must stay caught.

C3. Horizon of an always-second link wraps
  Link A, lossless, delivered every datagram after link B, so each copy was late
  or a duplicate and ``link_next[A]`` stayed at its first value. After half the
  sequence range it looked ahead of R, and a datagram that B had lost was erased
  although A's copy was at its FIFO head behind a held slot. In the design this
  takes 2^31 datagrams, about 16 hours at the nominal rate.
  Fix: ``link_next`` is dragged along with R.
  Testbench: skew link A 12 us behind link B for the whole run and drop one
  datagram on B while its slot is still held. A's copy must be handed as data.
  The bench also asserts that ``link_next`` is never below R, since the wrap
  itself is too long to simulate.

C4. Both ports in reset erase a draining FIFO
  Each frame was one datagram. Link A held datagrams 0 and 1, and link B held
  datagram 2, which stalled beyond the window. Both ports then reset. With no
  live link, "every live link is past R" held at once, so 0, 1 and 2 were erased
  while they still sat in the FIFOs of the ports in reset. Three whole frames
  went without ``frame_end`` tokens, and the frame number of the next datagram
  wrapped onto an ended frame. The wrap comes from frame numbers modulo 4,
  which is why the model counts frames modulo 8.
  Fix: a port is waited for while its FIFO holds data. A ``frame_end`` token
  also ends every frame up to its number, so a long outage gives one token and
  not one per frame.
  Testbench: fill the ring so that datagram q + 1,024 stalls at link B's FIFO
  head, then drop both links together and release the decoders. Every committed
  datagram must reach the parser, then a single ``frame_end`` must close the
  frames lost while both links were down.

C5. Tag read meets the other copy's write
  Both ports received datagram 2. Link B's copy decided and wrote the tag on the
  same edge that link A's copy registered its tag read, so A's copy read the old
  tag, and with only one forwarding register it was accepted a second time.
  Fix: stage 3 forwards every accept that the tag read cannot see, three of
  them with the registered tag write.
  Testbench: deliver the same datagram to both ports so that B's header wins
  arbitration one cycle ahead of A's, with the ring writer idle, and repeat with
  a gap of two and three cycles. The SRAM B write burst for the datagram must
  occur exactly once. The broken copies ``pipeline_forward_one`` and
  ``pipeline_forward_two`` must stay caught.

Top-level testbench
~~~~~~~~~~~~~~~~~~~

The top-level testbench drives ``receiver_top`` at its pins from the model's
vector files and compares what comes out of the video port, the register bus
and the SRAM pins with the model. It is a Verilator C++ bench in ``tb/top``.
It builds against whatever top exists, with stub units or with the
integrated design, and every scenario that fails is reported by name.

Structure
^^^^^^^^^

One bench process runs one scenario folder written by ``make_vectors``
(``link_a.trace``, ``link_b.trace``, ``control.trace``, ``expected.video``,
``expected.counters``, ``scenario.txt``). The harness keeps its own event
queue in picoseconds and evaluates the model once per time slot in which some
input changes or some harness clock has an edge.

.. list-table::
   :header-rows: 1

   * - Part
     - File
     - What it does
   * - Clocks
     - ``harness.cpp``, ``bench_pll.sv``
     - ``ref_clk`` at 25 MHz, the PLL outputs, the board reset
   * - RGMII drivers
     - ``bench_link.h``
     - one per link, plays the link trace into ``rxc``, ``rx_ctl`` and ``rxd``
   * - SRAM models
     - ``bench_sram.h``
     - both SRAMs at the pins, with protocol checks and the ring flip hook
   * - Video capture and checker
     - ``bench_video.h``
     - raster checks, frames and trailers against ``expected.video``
   * - SPI master
     - ``bench_link.h``
     - mode 0 at 10 MHz, register reads and writes
   * - File readers, counter checker
     - ``bench_files.h``
     - vector formats and the four counter modes
   * - Runner
     - ``run_bench.py``
     - runs the scenario list, applies ``known_misses.txt``
   * - Self-test
     - ``selftest.cpp``, ``runner_selftest.py``
     - every checker and the runner on good and bad inputs, without the
       design

Clocks
""""""

``ref_clk`` runs at 25 MHz. The PLL outputs (``mem_clk``, ``sram_rd_clk``,
``dec_clk``, ``tx_clk``, ``pix_clk``) are driven by the harness. The bench
build leaves the ``EHXPLLL`` of ``tb/models/ecp5_models.sv`` out and reads
``tb/top/bench_pll.sv`` in its place. That module keeps the primitive's ports
and parameters, publishes the multiplier, the dividers and the phase steps of
each instance, and takes its output clocks and ``LOCK`` from the harness. The
harness derives every output from the 40 ns reference period exactly as the
primitive does (VCO = CLKI x CLKFB_DIV x feedback divider / CLKI_DIV, a phase
step of 1/8 VCO period), so ``sram_rd_clk`` lies 2.17 ns after ``mem_clk``
and ``pix_clk`` runs at 78.125 MHz. Lock is asserted at 1 us.

We drive the outputs from the harness for two reasons. The behavioural model
aborts under Verilator's timing mode at the moment of lock, because outputs
left at their default phase get a negative start delay. And a model with
delays needs Verilator's timing mode, which the rest of the design does not
need. The other primitives (``DP16KD``, ``IDDRX1F``, ``ODDRX1F``, ``BB``,
``DELAYG``) come from ``tb/models/ecp5_models.sv`` unchanged. ``DELAYG`` has no
delay in a build without timing.

Each RGMII receive clock runs at 125 MHz with its own frequency offset,
+100 ppm on link A and -100 ppm on link B by default (``--ppm-a``,
``--ppm-b``), and every edge moves by a uniform random jitter of up to 30 ps
(``--jitter``). A clock stops and restarts where the trace says so.

Resets
""""""

The board reset falls at 100 ns and rises at 2 us. It starts high because a
signal that starts low gives Verilator no edge, and the asynchronous resets
need one. Trace time zero is placed at 150 us, after the ports' 100 us of
steady clock, and the bench fails the scenario if a receive port or the
``mem_clk`` domain is still in reset at that moment. Domain resets in a
scenario are ``SOFT_RESET`` writes over SPI at the times of the control trace.

The bench reads the reset of every domain inside ``receiver_top`` through
``tb/top/bench.vlt`` (``mem_rst_n``, ``dec_rst_n``, ``pix_rst_n``, ``tx_rst_n``,
``rx_a_rst_n``, ``rx_b_rst_n``) and ``spi_miso_enable``. When a domain other
than ``dec_clk`` leaves reset during a scenario, an SPI read of ``STATUS``
starts in the same time slot, which is the access in the first cycle after
the reset ends. The read must be answered, with bits 31 to 18 zero and PLL0
locked. The end of the board reset gets an ID read instead (see
``reset_board``).

RGMII drivers
"""""""""""""

A frame event starts at the first rising edge of the drifting clock at or
after its time, and never less than 12 idle periods after the previous frame,
so a slow clock delays a burst by about one period per frame. Each byte is
sent low nibble first. Data and ``rx_ctl`` change a quarter period before each
edge, which centres them on both edges. ``rx_ctl`` carries RX_DV at the rising
edge and RX_DV xor RX_ER at the falling edge. Between frames ``rxd`` carries
the in-band status of a full-duplex 1000 Mb/s link (0xD), or 0 while the link
is down. A link-down event also pulls ``phy_x_int_n`` low until link up. A
link-down or clock-stop event ends the frame on the wire, and frames timed
inside a clock stop are not sent. The MDIO pins see only a pull-up.

SRAM models
"""""""""""

Each SRAM model holds the whole part (512K or 2M words of 36 bits) with random
start contents. It samples address and control at every rising edge of
``sram_x_clk``, takes write data two edges after the address, and drives read
data at the FPGA pin from tCO after the next edge until tDOH after the edge
after that, with random bits outside that window. The delays are those of the
SRAM budget: the FPGA output delay plus flight (4.6 ns by default,
``--board``), 0.4 ns back, tCO 3.4 ns and tDOH 1.3 ns. The pins have no input
delay in this bench. With these figures a word is at the pins from 1.60 ns
before to 2.97 ns after the third ``mem_clk`` edge, so the capture on
``sram_rd_clk`` at 2.17 ns falls inside the window, and a capture a cycle off
reads random bits.

The model counts a protocol violation when:

- a read and a write to the same word are in flight together (either order)
- the FPGA drives DQ at the edge that ends a read data slot (contention)
- a byte lane enabled for a write is not driven at the write data edge
- address, control or data change less than 1.5 ns before or 0.5 ns after an
  SRAM clock edge
- an access is launched while the ``mem_clk`` domain is in reset (an access
  launched by the edge that asserts the reset still completes, so only one
  launched half a ``mem_clk`` period or more into the reset counts)
- ADV/LD is high on an access, the address is out of range, or a write has
  every lane disabled.

The first four SRAM clock edges are skipped, because with random initial
values the controller's request register is unknown until the first
``mem_clk`` edge applies the reset. A control event of kind 6 flips bit 0 of
the given lane of ring word ``slot * 384 + word`` in the SRAM B model
(``dr04_ring_parity``).

Video capture and checker
"""""""""""""""""""""""""

Video pins are sampled on every rising edge of ``vid_clk`` once ``pix_clk``
has left its first reset. The capture checks the raster on every line: a
line period of 1,600 clocks, HSYNC high for 32 clocks, DE rising 48 clocks
after HSYNC (clock 0 of the line), exactly W pixels per DE run, VSYNC rising
at a line start and high for four lines, no DE during VSYNC, and at least 23
blanking lines between a trailer line and the next line 0. A frame is the
H + 1 DE runs between two VSYNC pulses. A ``pix_clk`` reset closes the frame
on screen as cut.

Frames are matched to the expected file in order (``match exact``) or by the
frame number in trailer words 2 and 3 (``match by_number``). Pixels are
compared one by one, and the first twelve differences are reported with
frame, line, pixel, received and expected value. Trailer words are compared
under their mask. Words 26 and 27 must be within the file's tolerance of the
model latency, and words 28 to 30 must hold the CRC-32 of words 0 to 27 as
received. A cut frame is compared on the lines that came out. Every expected
frame must come out, except that in ``by_number`` mode a frame listed as
skipped in a received trailer may be missing.

Registers
"""""""""

The SPI master runs mode 0 at 10 MHz with the frame of the interface note
(command, address, a dummy byte, four data bytes). A read counts as answered
only if ``spi_miso_enable`` is high at every sample of the data bytes, and
MISO must not be enabled while ``spi_cs_n`` is high.

At the end of a scenario, after the drain, the bench reads every register of
``expected.counters`` (and the partner of each ``sum`` line) and applies the
rule of its line. A read with STALE set fails every rule.

In ``dr12_*`` scenarios the bench reads ``RX_FRAMES`` of both ports every
20 us. A read that starts at least 20 us after the last change of the port's
clock or reset must show STALE with zero value bits exactly when the port's
receive clock is stopped or its domain is in reset.

Drain
"""""

After the end time of the traces the bench drains until every expected frame
has come out and 2 ms more have passed, or for at most 50 ms
(``--drain-ms``). If no HSYNC was seen during the whole run, it stops at the
end time, because a raster that never ran cannot deliver frames.

Decoder hold
""""""""""""

A control event of kind 7 holds every decoder (domain 1) or lets them go
(domain 0). The model starts no job during a hold and stretches every job
that overlaps it. The bench makes every decoder look busy for the length of
the hold. ``cb_dispatch`` sees ``job_ready`` and ``done_valid`` of
``receiver_top`` forced low, and each ``t1_decoder`` sees its own
``job_valid`` input forced low, through nets that ``tb/top/bench.vlt`` makes
forceable. The dispatcher's ``job_valid`` is never forced, because Verilator
applies a force on that net to the register that drives it, which then
drops a standing job offer and leaves its decoder marked busy for good. A
done that is already offered when the hold starts is let through, since a
decoder never withdraws one, and ``done_ready`` is never forced. The hold
changes only while ``dec_clk`` is low, so both sides of a hand-off see it
at the same edge. No decoder takes a job during the hold, and a busy decoder
finishes its code-block and keeps its result until the release, so its ring
slots and its tile stay held as in the model. Such a block ends up to one
decode time earlier than in the model.

At every ``dec_clk`` edge the bench checks the decoder hand-offs. Both sides
must agree on each job taken, a job or done offer must stay up until it is
taken, and ``done_ready`` may go only to a decoder that offers a done. A
scenario fails if one of these checks fails, if the forced value does not
reach the nets, or if a hold is still on at the end. The gate-level build
has no such nets and fails a hold event.

Timed scenarios
"""""""""""""""

In the scenarios matched by number (``burst_ring_full``,
``dr01_drop_fifo_busy``, ``skipped_frame_reuse``, ``murphi_c3_*`` and
``murphi_c4_*``) a full ring or a decoder hold puts frames close to the
45 ms limit. Cycle timing then decides which of them are shown, and also
which datagrams still fit a receive FIFO. The model's decoder timing is an
estimate, so we fix only the outcomes that timing cannot change. Every other
outcome is free, and the bench must accept any value of it.

.. list-table::
   :header-rows: 1

   * - Outcome
     - Rule
   * - pixels of a frame that is shown
     - fixed, compared one by one with the model's decode of that frame
   * - trailer words 0 to 7 and 12 to 15, and bits 0 and 1 of word 8 (number,
       damage map, degraded, closed by loss, rolled-back and lost code-blocks)
     - fixed, mask 0xFFF (0xFFB in word 8)
   * - latency of a frame that is shown (words 26 and 27), ``LATENCY_MAX``
     - within the limit, 0 to 4,500 units (written as 2,250 within 2,250)
   * - whether a frame is shown or skipped
     - free, but a frame that does not come out must be listed as skipped
       in a trailer that does
   * - skip flag, skip count and skipped numbers (bit 2 of word 8, words 16
       to 25), lost datagrams since the last trailer (words 10 and 11)
     - free, mask 0
   * - ``RX_FCS_ERRORS``, ``RX_FILTERED``, ``RX_CRC_ERRORS``,
       ``RX_TRUNCATED``, ``RX_LINK_DROPS``, ``MERGE_PARITY``,
       ``MERGE_RESTARTS``
     - fixed, exact
   * - ``RX_FRAMES`` and ``RX_OVERFLOW`` of a port
     - their sum is fixed (every frame on the wire), each alone is free
   * - ``MERGE_ACCEPTED`` and ``MERGE_LOST``
     - their sum is fixed where a FIFO overflows and the head does not
       restart, otherwise as in untimed scenarios; with an overflow and a
       restart both are free, because the restart declares lost whatever of
       its frame has not arrived
   * - ``FRAMES_OUT`` and ``FRAMES_SKIPPED``
     - their sum is fixed where no FIFO overflows, because every frame is
       then shown or skipped; with an overflow a whole frame can be lost, so
       only ``FRAMES_OUT`` of at least 1 is fixed
   * - ``FRAMES_DEGRADED``, ``TILES_DAMAGED``, code-block and parser counters
     - free

The expected video of a timed scenario therefore holds the frames that the
model skipped as well, with flag bit 2 set. Such a frame may come out, and is
then judged like any other. A frame that the model showed may stay out if a
trailer lists it. Note that a trailer lists only the last four frames skipped
since the previous trailer, so a run that skips more than four in a row
reports the earlier ones as missing.

A timed scenario can pass without the receiver ever reaching the state it is
named after, for example when the decoders keep up and nothing is skipped.
``run_bench.py`` therefore fails a run whose own figures (the registers read
at the end and the bench's summary lines) do not show the condition below,
and also fails it when a figure is missing from the output.

.. list-table::
   :header-rows: 1

   * - Scenario
     - Condition
     - Figures
   * - ``dr01_drop_fifo_busy``
     - port A reset by its link drop, FIFO B overflowed behind the full ring,
       a frame skipped
     - reset ends at least 1, ``RX_OVERFLOW`` of port B and
       ``FRAMES_SKIPPED`` at least 1
   * - ``skipped_frame_reuse``
     - a frame skipped, the head restart taken, datagrams lost, damaged
       tiles shown
     - ``FRAMES_SKIPPED``, ``MERGE_LOST`` and ``TILES_DAMAGED`` at least 1,
       ``MERGE_RESTARTS`` exactly 1
   * - ``murphi_c3_always_second_link``
     - the decoders held and let go, the datagram beyond the held ring taken
       from link A, frames shown afterwards
     - two hold changes, ``MERGE_ACCEPTED`` at least 1,025, ``MERGE_LOST``
       0, at least one frame out
   * - ``murphi_c4_both_ports_reset_draining``
     - the decoders held and let go, both ports reset and back, the frames
       sent while the links were down lost, frames shown afterwards
     - two hold changes, reset ends at least 2, ``MERGE_LOST`` at least 1,
       at least one frame out

The bench does not report the receive FIFO's fill at a link drop, so the
runner cannot see that FIFO A held datagrams when link A went down in
``dr01_drop_fifo_busy``. The overflow of FIFO B, which fills behind the same
ring, is the nearest figure it has.

Expectations from the stimulus
""""""""""""""""""""""""""""""

The model's merge and frame times can be wrong in the same way as the RTL,
so the restart and burst scenarios also carry expectations that follow from
their traces alone. ``run_bench.py`` judges them like the conditions above.
A missing figure fails the run, and so does a ``frame shown`` line or a
register reading that it cannot parse.

The bench reads ``RX_OVERFLOW`` of both ports, ``MERGE_LOST`` and
``LATENCY_LAST`` at the end of every run, whether the model gives a rule for
them or not. It also prints one line per frame shown, with the figures of
its trailer and the whole 10 us units from the end of the frame's last
datagram on the wire (the first copy of either link) to its line 0. The
latency error of a frame is its trailer latency less that count. A receiver
that times the frame from the tick in which the datagram ends gives an error
of 0 or 1.

.. list-table::
   :header-rows: 1

   * - Scenario
     - Expectation
     - Figures
   * - ``restart_twice_skewed``
     - every datagram of frame 20 reaches both ports, so none is lost
     - ``MERGE_LOST`` 0, ``RX_OVERFLOW`` 0 on port A and at most 34 on port B,
       frame 20 with no damaged tile and no lost datagram in its trailer.
       Port B leads with stream S+1 alone, so its FIFO fills while the switch
       waits for link A (section Receive FIFO words), and link A delivers
       every datagram that port B drops
   * - ``restart_during_decode``
     - every datagram of frames 5 and 6 reaches both ports
     - ``MERGE_LOST`` 0, ``RX_OVERFLOW`` 0 on both ports, frames 5 and 6
       with no damaged tile, frame 5 with no lost datagram in its trailer
   * - ``burst_both_links_skew``
     - only the four datagrams missing on both links are lost
     - ``MERGE_LOST`` exactly 4, ``RX_OVERFLOW`` 0 on both ports, frame 4
       with no damaged tile and no rolled-back code-block
   * - ``restart_one_link_latency``
     - frame 1 is timed from the end of its datagram on link A
     - ``MERGE_LOST`` 0, latency error of frame 1 from -1 to 1, and
       ``LATENCY_LAST`` less the count of the last frame shown from -1 to 1
   * - ``four_decoder_frame``
     - the frame is decoded on the four decoders
     - frame 0 shown with no damaged tile

Decoder cycle count
"""""""""""""""""""

The bench adds up ``done_cycles`` of every done handshake between
``cb_dispatch`` and the decoders, read from the top-level nets that
``tb/top/bench.vlt`` makes public, and prints the sum per run and per frame.
A block event carries no frame number, so a job is counted under the tile
entry (``ev_entry``) of the last block event accepted before it, and the
entry takes its frame from its tile-close event. Nothing is counted before
the first board reset ends, because the decoders start in random states. A
run with expected frames fails when it saw no job or no done handshake, when
every ``done_cycles`` read was zero, when a done came from a decoder with no
job, or when a decoder reports more cycles than passed since it took its job.
The gate-level build prints no count.

Scenarios
^^^^^^^^^

The scenario list is ``tb/top/scenarios.txt``, the 46 names of the scenario
table of the system model that run on sixteen decoders and one scenario of
the bench's own, ``reset_board``. The vectors are the short ones (512 x 256,
or 768 x 512 where a frame needs more tiles, 256 x 256 for the restart
cases). ``make bench-all`` runs the whole list. The CI stage (``make
bench-test``) runs only ``tb/top/scenarios_ci.txt``, because the whole list
takes hours on the integrated design (see Run time). It holds the three
scenarios of the table that are shortest in simulated time, the two made for
CI, ``short_corruption`` and ``short_reset_rx_a``, which end 7 ms into the
trace, and ``restart_twice_skewed`` and ``restart_one_link_latency``, which
take 90 to 120 s each. ``burst_both_links_skew`` takes about 5 minutes and
runs only in ``make bench-all``.

``four_decoder_frame`` and ``restart_during_decode`` are modelled with four
decoders, and their scenario notes carry the line ``decoders 4``. ``make
bench-four`` builds the bench a second time with ``-GDECODER_COUNT=4``, the
build of the diagnostic place and route, and runs them from
``tb/top/scenarios_four.txt`` against ``tb/top/known_misses_four.txt``. The
harness binds only the decoders that are built, and each bench refuses a
scenario whose decoder count is not its own. The four-decoder bench runs
outside CI, because its build adds several minutes to the stage. Any bench
fails a run in which ``cb_dispatch`` offers a job to a slot without a
decoder. ``make bench-full`` runs
``clean_paced``, ``noisy_paced``, ``collimated_paced``, ``one_link_loss``,
``burst_ring_full`` and ``dr10_collimated_stall`` at 1536 x 1536 from
``build/vectors-full``, two at a time, and writes the model's decoder cycles
of each scenario (``envelope_run --scenario``) next to the bench logs.

``reset_board`` plays the ``dr09_skew_0`` traces and pulls ``reset_n`` low for
2 us at 60 ms of trace time, inside frame 1. The model has no output for it,
so the rules are looser. Frames are matched by number, a missing frame is
allowed, one frame may be cut, a frame whose trailer says degraded is checked
only for its trailer CRC, every other frame must be exact, and at least one
frame must come out whole and exact. The counters are not checked. When
``dec_rst_n`` rises, an ID read starts in the same time slot. It may be
ignored, because ``spi_cs_n`` was never high since the reset, but if it is
answered it must read 0x4A320001, and the read after it must.

.. list-table::
   :header-rows: 1

   * - Scenario
     - Video
     - Counters
     - Bench-side action or check
   * - ``clean_paced``, ``dr01_drop_fifo_empty``, ``dr02_*``, ``dr03_*``,
       ``dr04_corrupt_*``, ``dr05_head_restart``, ``dr05_sequence_wrap``,
       ``dr07_dense_last_tile``, ``dr08_gaps_and_bursts``, ``dr09_*``,
       ``one_link_loss``, ``last_datagram_lost_pause``,
       ``clock_stop_fifo_wrap``, ``murphi_c5_*``
     - exact
     - per file
     - link events from the traces
   * - ``dr01_drop_fifo_busy``, ``burst_ring_full``,
       ``skipped_frame_reuse``, ``murphi_c3_*``, ``murphi_c4_*``
     - by number
     - per file
     - link events from the traces
   * - ``dr04_ring_parity``
     - exact
     - per file
     - flips one ring bit in the SRAM B model
   * - ``dr05_mem_reset``, ``reset_rx_a``, ``reset_rx_b``, ``reset_mem``,
       ``reset_pix``, ``reset_tx``, ``murphi_c1_*``
     - exact
     - per file
     - ``SOFT_RESET`` write, ``STATUS`` read at the end of each reset
   * - ``dr12_spi_stopped_port``, ``dr12_spi_domain_reset``
     - exact
     - per file
     - ``RX_FRAMES`` polled every 20 us, STALE judged
   * - ``dr10_collimated_stall``, ``murphi_c2_*``, ``murphi_c3_*``,
       ``murphi_c4_*``
     - as above
     - per file
     - decoder hold (see below)
   * - ``short_corruption``, ``short_reset_rx_a``, ``reset_rx_a_in_burst``
     - exact
     - per file
     - link events and a ``SOFT_RESET`` write from the traces
   * - ``restart_twice_skewed``, ``restart_during_decode``,
       ``burst_both_links_skew``, ``restart_one_link_latency``,
       ``four_decoder_frame``
     - exact
     - per file
     - link events from the traces, and the expectations from the stimulus
       below

Every scenario also carries the SRAM protocol checks, the raster checks and
the reset accesses.

Known misses
""""""""""""

``tb/top/known_misses.txt`` lists each scenario that is known to fail, with
its reason. The runner reports a listed failure with its reason and still
counts it as failed. With ``--accept`` (``make bench-test``) it exits with 0
only when the failures are exactly the listed ones, so an unlisted failure
fails the stage, and so does a listed scenario that now passes, until it is
taken off the list. The four-decoder bench has its own list,
``tb/top/known_misses_four.txt``, and a name on either list must be a
scenario of ``tb/top/scenarios.txt`` or of the list being run.

Self-test
^^^^^^^^^

``selftest`` runs each checker without the design, once on a good input and
once on each bad input below, and fails if a bad input passes or a good one
fails. ``runner_selftest.py`` runs the runner against a stand-in bench. Both
run first in ``make bench-test``.

.. list-table::
   :header-rows: 1

   * - Checker
     - Bad inputs
   * - video
     - one flipped pixel, a trailer CRC word changed, a damage map word
       changed with its CRC recomputed, latency one unit outside the
       tolerance, the last frame missing, two frames swapped (exact mode), a
       short HSYNC, a DE gap inside a line
   * - SRAM
     - write then read of one word in flight, read then write, an enabled
       write lane not driven, FPGA drive in a read slot, an access in reset,
       a setup and a hold violation, ADV/LD high
   * - counters
     - exact value off by one, wrong sum, outside ``near``, below
       ``minimum``, STALE, register not read
   * - RGMII driver
     - frames decoded back at +100 and -100 ppm with 50 ps jitter against the
       trace, and against a trace with one byte changed, a clock stop in
       mid-frame
   * - SPI master
     - read of 0x4A320001 from a slave model at 10 MHz, a read with MISO not
       enabled
   * - files
     - truncated trace, trace of the wrong link, unknown counter mode
   * - runner
     - an unlisted failure, a listed miss that passes, a listed name that is
       no scenario, a bench without a verdict line, with two verdict lines,
       with a PASS line but a failing exit code, a timed scenario that passes
       without reaching its condition, one whose output lacks the figures,
       a frame timed from the merge instead of its datagram, a frame line
       that cannot be parsed, and an expectation whose frame line is missing

Other runs
^^^^^^^^^^

- ``make bench-coverage`` builds the bench a second time with
  ``--coverage-line``, runs every scenario and reports the line coverage of
  the files under ``rtl/`` per folder, against a target of 90%.
- ``tb/top/xcheck.sh OUT`` (``make bench-xcheck``) runs two four-state
  benches in Icarus. ``xcheck_tb.sv`` holds ``receiver_top`` with the
  platform's SRAM models and idle links, and from 1 us after the last domain
  reset ends it fails on any unknown value of the video clock, DE and syncs,
  SRAM clock and control, RGMII ``txc`` and ``tx_ctl``, ``irq_n``,
  ``spi_miso_enable``, the PHY resets, MDC, ``flash_cs_n`` and one LED.
  Icarus 13 cannot compile the top, so this part fails.
  ``xcheck_units_tb.sv`` holds both SRAM controllers with the SRAM models and
  ``video_out`` with ``video_io`` in blanking, and checks the video clock,
  DE, syncs and every SRAM clock and control pin the same way. The register
  bus and the status replies are left out, because Icarus rejects
  ``spi_slave.sv`` (an enum assigned from a conditional) and ``tx_status.sv``
  (``'{default: ...}`` patterns). Outputs are sampled 50 ps after every edge
  of the clocks, because Icarus does not pass a forced value on through a
  continuous assignment. ``tb/top/xcheck.sh OUT plant`` forces the register
  behind ``vid_de`` unknown for 20 ns and must fail.
- ``make bench-gate`` synthesizes ``receiver_top`` with ``synth_ecp5`` into a
  Verilog netlist and runs the shortest clean scenario
  (``dr08_gaps_and_bursts``) on it. The cells come from ``cells_sim.v`` and
  ``simcells.v`` of the installed yosys, read in place. ``TRELLIS_IO`` is
  replaced by ``tb/top/gate_io.sv``, read first, because the library model
  drives an input pad with Z, which Verilator rejects on a top-level input.
  ``IDDRX1F``, ``ODDRX1F``, ``DELAYG`` and ``USRMCLK`` come from the platform's
  models and ``EHXPLLL`` from ``bench_pll.sv``. The internal resets and
  ``spi_miso_enable`` keep their names in the netlist, so the same harness
  runs, built with ``BENCH_GATE``.
- ``make bench-unit-t1`` builds ``tb/unit/t1/t1_unit.cpp``, the unit bench
  of ``t1_decoder`` from the interface note and the tier-1 vector format
  (records and ring bytes at random places, memory ports with random ready
  and latency, every coefficient word, ``done_passes``, ``done_rolled_back``
  and, with ideal memories, a constant offset of ``done_cycles`` from the
  model), and runs 150 cases with ideal memories, the same cases with 60%
  ready and latency up to 15, and a copy with one coefficient changed, which
  must fail. The unit benches in ``tb/unit`` have their own fragment and CI
  stage, so this target is not a CI stage.

Run time
^^^^^^^^

On the integrated design the bench simulates about 0.18 ms of device time
per second of wall time (``reset_pix``, 141.8 ms in 780 s, record of the
top-level bench runs). The short scenarios add up to 5.3 s of simulated time,
about eight CPU hours, so the whole list cannot run in a CI stage. The CI
stage runs the three shortest scenarios and the two short cases made for it
(``short_corruption`` and ``short_reset_rx_a``, 16.0 ms each, 88 s and 90 s on
a free core at seeds 701 and 702).

Results
^^^^^^^

The runs of the bench, with the scenarios passed and the line coverage of
each, are in the record of the top-level bench runs
(``runs/2026-12-20-top-bench.rst``) and of the full-length runs
(``runs/2026-12-21-full-length-runs.rst``). The scenarios that fail are
listed with their measured causes in ``tb/top/known_misses.txt``.


Not checked
^^^^^^^^^^^

- A decoder that is busy when a hold starts ends its block at the release,
  up to one block's decode time earlier than in the model. How much of the
  latency differences of ``murphi_c4`` this explains has not been measured.
- A frame that comes out and is also listed as skipped in a trailer is not
  caught, because the checker uses the skip lists only to excuse frames
  that are missing.
- Status replies on the RGMII transmit pins are not decoded, because the
  model does not predict them.
- ``murphi_c5_same_datagram_both_ports`` is checked on its video and
  counters only. The count of ring write bursts per datagram is not checked.
- A datagram in the first cycle after a port reset ends is not sent. The
  traces fix the datagram times and the bench does not add frames.
- The board reset in mid-traffic has no scenario, because the model has no
  expected output for it.
- The MDIO master, the flash pins and the LEDs are not exercised.
- RGMII input timing is zero-delay apart from the quarter-period data offset,
  so the input cell timing is covered only by the platform's budget.

Unit benches
~~~~~~~~~~~~

The unit benches check single units against this specification and the bit-exact
model, without the rest of the receiver around them. They live in ``tb/unit``
and run from ``tb/unit/unit.mk``.

.. list-table::
   :header-rows: 1

   * - Target
     - Stage
     - Contents
     - Time
   * - ``unitbench-test``
     - CI
     - tier-1 decoder bench, path merge bench, four-state runs
     - 107 s (``flow/run_stages.sh unitbench-test``, with the benches
       already built), 139 s after an RTL change
   * - ``unitbench-full``
     - ``make full``
     - tier-1 decoder bench with 4,000 cases per run, gate-level smoke test
     - 8 min 30 s (``make unitbench-full``)

Each runner fails when a check cannot run (missing tool, vector file or
result line, a build error or a crash). Failures that are known and explained
are listed in ``tb/unit/known_misses.txt``. A runner passes only when exactly
those fail, so a listed miss that starts to pass must be taken off the list.
The same list holds the ``+holds`` run of ``tb_link_state`` (``rx-test
link_state holds``) and the ``limit`` run of the video pair bench
(``video-test limit``), which ``tb/rx/run.sh`` and ``tb/video/run.sh``
accept as failed only while they are listed.

Tier-1 decoder bench
^^^^^^^^^^^^^^^^^^^^

``tb/unit/t1/t1_unit.cpp`` is a Verilator C++ bench of ``t1_decoder``. It reads
the tier-1 vector files of ``codec_t1_vectors`` and runs every case as one job.

For each case we place the code-block record at a random entry and block of
the record table in SRAM A, and the block's bytes in the ring of SRAM B at a
random slot and byte offset, so that blocks cross slot boundaries and the ring
wraps from slot 1,023 to 0. Each ring byte carries odd parity in its lane, and
the bytes that the vector lists get even parity. Lanes in the same words that
do not belong to the block hold random bytes, half of them with bad parity,
because they belong to other blocks in the system. The output address and
stride follow the tile buffer layout (level 1, level 2 or level 3 subband).

Both memory ports follow the memory port rules. Every request gets one
response, in order, at most one per cycle. The latency of each request is
drawn from a range, and due times are kept increasing, so a latency drawn up
to 16 never answers later than 16 cycles after the request. ``req_ready`` can
be dropped at random. The decoder takes every response in the cycle it is
presented.

Checks
""""""

- Every coefficient pair of the block is written exactly once, with all four
  byte enables, and equals the model's pair in sign and magnitude.
- No SRAM A word outside the block is written.
- Exactly 21 distinct record words are read, all inside the record.
- Ring reads walk the ring in order from the block's first word, skipping
  words 362 to 383 of each slot. Reads past the block's last byte are counted
  and printed but do not fail, because the reader issues them before it knows
  the byte count and the memory port allows them.
- ``done_passes`` and ``done_rolled_back`` equal the model's kept passes and
  rollback flag.
- ``done_valid`` rises only after the response to the last coefficient write,
  with no ring read unanswered, and the result fields hold while
  ``done_ready`` is low.
- ``job_ready`` stays low while a block is in progress and for at least 1,024
  cycles after a reset, and no handshake output is high during reset.
- No more than 16 requests are outstanding on either port, and the ring port
  never writes.

``done_cycles`` is compared in one of two ways:

- With ``req_ready`` always high and every latency in 1 to 15 cycles,
  ``done_cycles`` must equal the model's count plus L, where L is the response
  cycle minus the request cycle of the last coefficient write.
- With random stalls, ``done_cycles`` must lie between model + L and model + L
  plus the number of cycles in which either port held a request that was not
  taken.

Runs
""""

.. list-table::
   :header-rows: 1

   * - Run
     - Vectors
     - Ports
     - Other
   * - ``clean``
     - 600 error-free cases, seed 41
     - ready always, latency 1 to 15
     - exact cycles
   * - ``mixed_exact``
     - 600 cases with errors, seed 42
     - ready always, latency 1 to 15
     - exact cycles, ``done_ready`` low 30% of cycles, a reset in the middle
       of 5% of the jobs
   * - ``mixed_stall``
     - 600 cases with errors, seed 43
     - ready 70%, latency 1 to 16
     - cycle range, ``done_ready`` low 50%, resets in 5% of the jobs

A fourth run, ``zero_pass``, takes four records without a pass (32 x 32 and
64 x 64), which the model's vector files never contain. Their coefficients
must all be zero and ``done_cycles`` must be 40 + 1 + size * size / 2 + 5 + L,
from the cycle rules.

A job that is reset part-way is offered again from the first cycle after the
reset, and its second run is checked in full. The full run uses 4,000 cases
per file (seeds 61, 62 and 63).

Planted faults, each of which must make the bench fail:

- the first coefficient of the first case changed by one in the vector file
- the first case's cycle count raised by one (exact comparison)
- the first case's cycle count raised by 100,000 (range comparison)
- ``t1_decoder`` with the sign bit of the row-below memory tied to zero
- ``t1_fetch`` wrapping to the next slot after word 362 instead of 361

The RTL faults are made in scratch copies under the build folder.

Not checked: ``done_cycles`` saturation at 2^20 - 1, a job offered while a
block is in progress, and records with a lost or invalid flag (the dispatcher
never sends those).

Path merge bench
^^^^^^^^^^^^^^^^

``tb/unit/merge/merge_unit.cpp`` is a Verilator C++ bench of ``path_merge``. It
drives both FIFO read sides with whole datagrams in ring format, the
``port_reset`` inputs, the 10 us tick (every 1,500 cycles) and the release
sequence, and it models the SRAM B port with random stalls and latencies. The
payload bytes are a function of stream, sequence and position, so every ring
burst tells which datagram it holds.

A small head model sends frames of a few datagrams with an end-of-frame
message after each frame, on both ports with a delay and a drop filter per
port. The release side frees every data token after a random hold (or holds
everything until a given time), in order, and returns a ``stream_end``
sequence once every earlier slot is done. The first data token of a stream is
found by its ring image and fields, which gives the bench the stream's
``delta``.

Checks on every token and ring write
""""""""""""""""""""""""""""""""""""

- Data, lost and stream end tokens carry consecutive ring sequences, a stream
  end the same one as the token after it, and ``slot`` is the sequence
  modulo 1,024.
- A data token names a datagram that a port delivered, its fields equal that
  datagram's header, and its ring slot holds exactly the payload followed by
  zero words with parity.
- No sequence is handed twice or written to the ring twice, and no ring write
  of a sequence follows its token (a late copy).
- No ring write goes into a slot whose data token has not been released, and
  no ring write of ring sequence q happens while q - F is 1,024 or more, with
  F the last release value sent. The second test is made once the stream's
  ``delta`` is known.
- A lost token for q comes only after a datagram above q, or an end-of-frame
  message with N above q, has been delivered. It must not come within 210 us
  of R reaching q when a copy of q was delivered to a FIFO.
- A data token of frame g follows ``frame_end(g - 1)`` or data of frame g, and
  the token after a last datagram is ``frame_end`` of its frame.
- ``token_valid`` holds with unchanged fields until ``token_ready``.
- ``port_reset_ack`` is only high while the port's FIFO is empty, and never
  more than two cycles after ``port_reset`` falls.
- Only writes with all byte enables, at most 16 outstanding, inside words 0
  to 361 of a slot.
- ``fifo_ready``, ``token_valid`` and ``req_valid`` are low in reset.

Cases
"""""

.. list-table::
   :header-rows: 1

   * - Case
     - Stimulus
     - Expected
   * - ``clean_skew``
     - 4 frames, link B 12 us behind
     - all data, 4 frame ends, no loss
   * - ``duplicates``
     - copies 0 to 3 cycles apart in both orders, tokens mostly stalled
     - each sequence written once
   * - ``duplicates_held``
     - copies on B after every ring write of A's copies has finished, token
       side stopped, then another frame
     - each sequence written once, all data
   * - ``late_copies``
     - link B 300 us behind
     - each sequence written once, late copies counted
   * - ``stall_unreleased``
     - 1,100 datagrams while every slot is held
     - sequence 1,024 not written before the release, then all data
   * - ``loss_after_later``
     - sequence 5 lost on both links, 1 ms pause without end-of-frame message
     - no loss during the pause, then 5 lost
   * - ``frame_end_from_eofm``
     - last datagram of frame 0 lost on both links
     - lost token, then ``frame_end(0)``
   * - ``stream_switch``
     - head restart from stream 1 (sequence 40,000) to stream 2 (sequence 7)
     - both streams whole, one ``stream_end``
   * - ``switch_before_frame``
     - the merge syncs on an idle head's end-of-frame messages, and the head
       restarts before it sends a frame
     - ``stream_end`` carries the synced N
   * - ``restart_backlog``
     - the decoders hold every old-stream slot when the head restarts onto
       those slots
     - the first new datagram is written before the stream end comes back
   * - ``switch_timer``
     - restart with the new stream on A only, B live and silent
     - both streams whole, ``stream_end`` 1,000 to 1,100 us after the first
       new datagram
   * - ``two_newer_streams``
     - A carries stream 2 and then stream 3, B misses stream 2 and shows
       stream 3 while the switch to 2 is pending
     - all three streams whole, two ``stream_end``, ``MERGE_RESTARTS`` 2
   * - ``lower_stream``
     - stream 100 goes silent, stream 60 starts 2 ms later with one frame a
       millisecond on both links
     - nothing of the first 8 ms of stream 60 handed, ``stream_end`` 10.0 to
       11.5 ms after stream 100 fell silent, frames 9 to 15 whole, no loss,
       ``MERGE_RESTARTS`` 1 and stream 60
   * - ``sequence_wrap``
     - sequences 2^32 - 6 to 9, one copy lost on B
     - all data, no loss
   * - ``c1_old_stream_after_sync``
     - ``mem_clk`` reset, A carries stream 6 from 0, B first the last three
       stream-5 datagrams, 100 us late
     - only stream 6 data, no ``stream_end``
   * - ``c2_stalled_head``
     - slots held 1 ms across a restart, A in reset, B clean
     - new sequence 0 handed as data
   * - ``c3_second_link``
     - A 12 us behind B, B loses sequence 9 while slots are held
     - A's copy of 9 handed
   * - ``c4_both_ports_reset``
     - one datagram per frame, 1,025 frames with every slot held, both ports
       reset, release, 20 frames never sent
     - every delivered datagram handed, 20 lost, one ``frame_end(1044)``
   * - ``c4_draining_fifo``
     - A holds sequence 10 behind a late copy of 9, B has delivered 11, both
       ports reset
     - 10 handed, no loss
   * - ``c5_tag_forwarding``
     - the same datagram on B, then on A 1 to 3 cycles later, writer idle
     - each sequence written once
   * - ``restart_lower_copy``
     - tokens held from the start, sequence 303 lost on both links, restart
       on A only with the switch on the 1 ms timer, then B delivers new-stream
       sequence 49, below A's first 50
     - no ``stream_end`` before the tokens flow, 49 dropped as late
       (``MERGE_LATE`` one up), 303 lost, both streams otherwise whole
   * - ``port_reset_mid_stream``
     - port B reset for 300 us in mid-stream
     - acknowledge seen, no loss
   * - ``random_links`` (seeds 1 to 6)
     - 40 frames of 6 datagrams with random pacing and idle gaps, B skewed by
       up to 100 us, 5% of copies dropped on each link, random decoder holds
     - every datagram that reached a port handed as data, the rest lost

Planted faults, each of which must make the bench fail:

- ``planted_fields``, a case that compares a data token with a changed header
- ``path_merge`` accepting a duplicate (``accept`` without the duplicate
  test), caught by ``duplicates_held``
- ``path_merge`` waiting only for live ports, caught by ``c4_draining_fifo``
- ``path_merge`` ignoring the release distance, caught by ``stall_unreleased``
  (ring writes of sequences 1,024 and up with F at 0)
- ``path_merge`` without the late test below b (``mutant_start``), caught by
  ``restart_lower_copy`` through the window check
- ``path_merge`` counting only the pending stream as switched
  (``mutant_second_stream``), caught by ``two_newer_streams``
- ``path_merge`` dropping every older stream (``mutant_absent``), caught by
  ``lower_stream``

The RTL mutations are applied to scratch copies by exact text, so a runner
fails with "not applied" when the owner rewrites one of those lines, and the
line must then be chosen again.

Not checked: a restart of the head while a switch to an older stream is pending, the dead-link timeout, the counters other than a lower
bound on duplicates and late copies, the frame time reports, the event
outputs, and the wrap of ``link_next`` itself (it takes 2^31 datagrams). The
C2 rule (a stalled head sets ``link_next`` to q only) is exercised but not
shown to be caught, because a stalled head is selected again every few cycles
and stays in the pipeline when the reader tests R.

Four-state runs
^^^^^^^^^^^^^^^

``tb/unit/xcheck/run.sh`` runs each unit alone in Icarus (``-g2012``) with
``tb/models/ecp5_models.sv``. ``make_harness.py`` writes a harness from the
unit's port list, which yosys reads with ``read_slang``. Every clock input gets
its own period between 6 and 13 ns, every reset input is asserted for 300 ns and
released on a falling edge of the first clock, and every other input is idle
(names ending in ``_n`` high, the rest low). An inout reads low when the unit
does not drive it.

From 1 us after the reset ends, every control output is checked for X or Z at
every change, first for 2 us with idle inputs and then for 2 us with random
known values on every input. Control outputs are the 1-bit outputs and the
outputs with enable, strobe or active-low names, except fields of a bundle
that has its own ``_valid``. X on data outputs is counted and printed only.

``receiver_top`` is tried first. Units that Icarus 13 cannot compile are
listed misses. A run with ``vid_de`` of ``video_io`` forced to X for 20 ns
must fail.

Gate-level smoke test
^^^^^^^^^^^^^^^^^^^^^

``tb/unit/gate/run.sh`` synthesizes ``t1_decoder`` with ``synth_ecp5
-nowidelut``, writes the netlist and runs it in the tier-1 bench with the ECP5
cell models of the installed yosys, read in place. The DP16KD of that library
declares parameters only and drives no output, so the DP16KD model of
``tb/models/ecp5_models.sv`` is read first and the netlist's DP16KD parameters
that the model does not declare are removed. 20 error-free and 20 mixed
cases must match the model exactly, cycles included, and a flipped expected
coefficient must fail.

Results
^^^^^^^

The results are in the record of the unit bench runs
(``runs/2026-12-20-unit-benches.rst``) and, for the decoder of commit 9e05937,
in the record of the tier-1 timing run.

Known misses
""""""""""""

- Icarus 13 cannot compile ``receiver_top`` (packed array parameter),
  ``path_merge`` (``inside``), ``tx_status`` (assignment pattern to a struct),
  ``spi_slave`` and ``reg_bus`` (enum from a conditional without a cast). The
  four-state run of the top level therefore does not run, and these units have
  no four-state run.

Weaknesses
""""""""""

- The stalled tier-1 run checks ``done_cycles`` against a range. The upper
  bound (one cycle per stalled request cycle) is the bench's own assumption
  and not a rule of the specification.
- The four-state harness drives units with idle or random inputs, not with
  their protocols, so it shows that reset leaves no unknown control output
  but exercises little else. Random inputs can break a unit's protocol.
- The gate-level run uses the bench's DP16KD model, zero delays and only
  ``t1_decoder``.
- The merge bench has directed cases and one short random case. Its FIFOs
  have no depth limit,
  and the loss-timer check allows 210 us from the last change of R.

Development benches
~~~~~~~~~~~~~~~~~~~

The development benches served the bring-up of their units and are still
the checks of several planted-fault rows. Their cases, results and planted
bugs are in the record of the development benches
(``runs/2026-12-20-development-benches.rst``).

.. list-table::
   :header-rows: 1

   * - Bench
     - Checks
   * - ``tb_rx_port`` (``make rx-test``)
     - every counter and every committed word of good and faulty frames
   * - ``tb/rx/tb_link_state.sv`` (``make rx-test``)
     - ``RX_LINK_DROPS`` of ``link_state`` after each cause in turn (in-band
       link loss, clock stops with ``link_up`` falling one cycle before, with
       and up to two cycles after the clock watch, disabled port, soft
       reset, held PHY with and without a clock stop, clock stop of a
       disabled port, a fall right after the port leaves reset), the
       four-cycle ``link_down`` of a link loss, and saturation. A second run
       (``+holds``) drives ``port_in_reset`` and ``link_up`` itself and
       judges each case alone: a 24 us ``PHY_CONTROL`` hold in which the PHY
       drops its link from three cycles before to two cycles after
       ``port_in_reset`` rises, keeps its clock and links again 5 us after
       the release, and a ``SOFT_RESET`` of the port with ``link_up``
       falling from two cycles before to two cycles after it. None may count
   * - ``tb_merge_datapath``
     - ring slot contents through ``rx_port``, the commit FIFO, the port
       reader and the ring writer
   * - ``tb_path_merge``
     - token order, token fields and ring contents of every data token, no
       delivered datagram declared lost, ``link_next`` never behind R, the
       full tag on every duplicate, the counters, and after a restart the
       ring numbering of the tokens, two restarts with the reader held, a
       full boundary queue, b at R + 1,024 and a new-stream copy below b
   * - ``tb_tx_status``
     - every reply decoded, with its FCS, header checksum and fields
   * - ``tb/t1/t1_bench.cpp`` (``make t1-test``)
     - every coefficient word, ``done_passes``, ``done_rolled_back`` and, with
       ``--check-cycles``, ``done_cycles`` against the tier-1 vector file, and
       one ``parity_error`` pulse for a case whose parity pass is decoded and
       none otherwise. A vector file with one pass status changed to a
       parity error must fail
   * - ``tb/parser/parser_tb.sv`` (``make parser-test``)
     - records and events against the generator and the model, and the
       parser's ``parity_error`` pulses against the words with a failing lane
       that it takes bytes of, followed on the bench's own ring image
   * - ``tb/idwt/run.sh``
     - every pixel word of ``idwt53`` against a whole-tile synthesis written
       from the standard and against the model's inverse transform
   * - ``tb/video/run.sh``
     - ``frame_seq`` and ``video_out`` with their crossings: raster timing,
       pixels, trailer fields and CRC, latency, skips, counters and events.
       The ``limit`` run keeps ticks and clocks at their real rates with
       ``VID_HTOTAL`` 1,953. It finds by bisection the latest tile write that
       still puts line 0 two line ends later, then writes frames there whose
       datagram ended just after a tick edge 4,495 ticks before, from two
       cycles before that edge to six after it, and some 4,491 ticks old.
       Every frame shown must have line 0 within 45 ms of its datagram, and
       the sweep must both show and skip frames


Planted faults
~~~~~~~~~~~~~~

We check the checks by planting faults in copies of the design and its flow.
A script draws the lines and picks each fault from a fixed list of operators,
and the result goes into a table that is committed before it is run. The CI
stage ``mutation-test`` then runs every row in its own copy of the repository
and requires the row's check to fail.

Drawing
^^^^^^^

``tools/mutate.py draw --seed N --count K --files GLOB...`` reads the named
files and keeps every line (comments and blank lines excepted) to which at
least one operator applies. For each new row it picks a file at random, then a
line of that file, then one of the operators that apply to the line. The draw
is reproducible from the seed and the file contents. Rows are appended to
``tests/mutations.tsv`` with the next free identifier, and a line that already
has a row is not drawn again.

A draw reads only committed text, so it refuses to run while the table, the
draw log or a named file has uncommitted changes. It appends one line to
``tests/mutation_draws.tsv`` with its first and last row, the seed, the count,
the commit and the expanded file list. The stage replays every logged draw on
the files of its commit (``git show``), with the rows below its first row as
the lines already taken, and fails any row that the replay does not give
exactly. Rows M001 to M013 were drawn before draws were logged, and for them
the stage can only test that the row's operator gives its mutated text from
its original line. Every row must come from a draw. No row is written or
moved by hand.

The operators are fixed. Each applies only to the files of its kind.

.. list-table::
   :header-rows: 1

   * - Operator
     - Kind
     - Change
   * - ``invert-condition``
     - RTL
     - the condition of an ``if`` is negated
   * - ``swap-equality``
     - RTL
     - one ``==`` becomes ``!=`` or the reverse
   * - ``swap-logic``
     - RTL
     - one ``&&`` becomes ``||`` or the reverse
   * - ``step-constant``
     - RTL
     - one literal in a statement goes up by one (down by one where a sized
       literal would overflow), declarations excepted
   * - ``step-index``
     - RTL
     - one number inside a bit or part select moves by one, declarations
       excepted
   * - ``drop-reset-assignment``
     - RTL
     - an assignment in a reset branch becomes an empty statement
   * - ``swap-ports``
     - RTL
     - the signals of two port connections on one line are exchanged
   * - ``move-ball``
     - constraints
     - a ``LOCATE`` moves to a free ball of another bank of the CABGA381
       package, taken from the Trellis device database
   * - ``swap-io-type``
     - constraints
     - ``LVCMOS25`` and ``LVCMOS33`` are exchanged
   * - ``change-frequency``
     - constraints, flow
     - a ``FREQUENCY`` value, a ``--freq`` value or a clock target of the
       timing summary is multiplied by 0.8
   * - ``drop-lpf``
     - flow
     - the ``--lpf`` option is removed from the nextpnr command
   * - ``change-device``
     - flow
     - the package, the speed grade or the device size given to nextpnr
       changes to another value the database knows
   * - ``allow-timing-fail``
     - flow
     - ``--timing-allow-fail`` is added to the nextpnr command

Table
^^^^^

Every row holds the identifier, the file, the exact text of the original line
(stripped of indentation), its occurrence among identical lines of the file,
the operator, the mutated text, the check expected to catch it, a status and a
note. The line is found by its text, not its number, so a row survives edits
elsewhere in the file. The rules are:

- The table is committed before it is run, and later draws only add rows.
- A row leaves the table only when its line is gone or its mutant does not
  build, and only in a commit that also holds a new draw. It then keeps its
  line with the status ``retired`` and the reason in its note, and the stage
  lists it without running it.
- A row whose mutant is not caught, and whose behaviour can be shown to be
  unchanged, stays in the table with the status ``equivalent`` and the
  argument in its note. Another row is then drawn for the same files.
- Every other row has the status ``live`` and must be caught.

Checks
^^^^^^

A check must be fast, because the whole stage should stay near five minutes
with three rows at a time. The checks in use are below. The benches that have
no make target of their own print ``PASS`` and exit with zero either way, so
their check looks for the ``PASS`` line.

.. list-table::
   :header-rows: 1

   * - Check
     - Files
     - What runs
   * - ``make lib-test``
     - ``rtl/lib`` except the cell declarations
     - the Icarus FIFO and synchronizer benches
   * - ``make platform-test``
     - SRAM controller, bridge, clock and reset files of ``rtl/platform``
     - the Icarus SRAM controller, bridge and clock-reset benches
   * - ``link bench``
     - ``rtl/rx/link_state.sv``
     - the Icarus bench ``tb_link_state``
   * - ``rx bench``, ``tx bench``, ``merge bench``
     - the other files of ``rtl/rx``, ``rtl/tx``, ``rtl/merge``
     - the Verilator benches ``tb_rx_port``, ``tb_tx_status``,
       ``tb_path_merge``
   * - ``make t1-test``
     - ``rtl/t1``
     - lint and the vector benches of the tier-1 decoder
   * - ``idwt bench``, ``video bench``
     - ``rtl/idwt``, ``rtl/video``
     - the Verilator benches of ``idwt53`` and of ``frame_seq`` with
       ``video_out``
   * - ``make pins``
     - ``constraints/receiver.lpf``
     - the flow settings check and the pin check, the latter on the ports of
       an elaboration of ``receiver_top`` (``make -o synth pins``), because a
       synthesis would take minutes
   * - ``make flow-check``
     - ``flow/pnr.sh``, ``flow/ooc.sh``
     - ``tools/check_flow.py``, described below

The flow settings check compares every ``FREQUENCY`` of the constraint file
and every clock target of the timing summary in ``flow/pnr.sh`` with the clock
table of the interface note. Every constrained clock needs a target, except
``ref_clk``, which only feeds the PLLs, and ``sram_rd_clk``, whose transfer is
judged by its crossing limit. The nextpnr command of ``flow/pnr.sh`` must read
``constraints/receiver.lpf`` and must not allow a timing failure, and every
nextpnr command of the flow must name the 85k device, the CABGA381 package
and speed grade 8. ``make pins`` runs it first.

Running
^^^^^^^

``tools/mutate.py run`` copies the tracked files of the repository, and the
untracked ones in the design folders, into ``build/mutation/ID/``, replaces
the row's line and runs the row's check there. Each check also runs once on an
unchanged copy, because a check that fails without a fault proves nothing. A
stage stamp that still matches its inputs counts as that run. Before the
check, an RTL mutant is linted by Verilator without style warnings and a
flow script is parsed by bash. A mutant that fails there, or a bench that does
not compile, is reported as not building.

Each row ends in exactly one of the verdicts below. The stage prints one line
per row and then ``N passed, N failed``, and it exits non-zero when anything
failed.

.. list-table::
   :header-rows: 1

   * - Verdict
     - Counts as
   * - caught (the check exits non-zero)
     - passed
   * - does not build
     - passed, and the row may be removed
   * - line gone (its file or original text no longer exists)
     - failed, the row must be redrawn
   * - equivalent row not caught
     - passed
   * - live row not caught
     - failed
   * - equivalent row caught
     - failed, the argument in its note is wrong
   * - check fails on the unchanged copy
     - failed for every row of that check
   * - time-out (900 s), or exit 126 or 127
     - failed
   * - no logged draw gives the row, or its operator does not give its text
     - failed
   * - retired
     - listed, not run

The stage also fails when fewer than three live rows are caught, or when none
of the caught rows is in the constraints or the flow settings.

Rows
^^^^

The table holds rows M001 to M022. M008, M009, M010 and M012 are retired,
because they were moved or written by hand, and M014 to M022 were drawn in
their place (draws of seeds 5 to 12). The argument of each equivalent row is
in its note in the table. The first runs of the stage, which made three checks
stronger and showed M003 equivalent, are in the record of the planted faults
(``runs/2026-12-20-planted-faults.rst``).


Weaknesses
^^^^^^^^^^

- Rows M001 to M013 are tested only against their operator. A row moved by
  hand to another line that the same operator can change would pass that
  test, and only the draw log closes this for later rows.
- ``change-frequency`` applies to any ``name=number`` of a flow script, so
  it also takes the ``status=1`` lines of ``flow/pnr.sh``. Such a row is
  equivalent (M019 to M021), because the script's last test fails on 0.8 as
  on 1. The operator is kept as it is, because a change would break the
  replay of the logged draws.
- The replay needs the history of the repository. A shallow clone fails the
  stage, because the logged commits cannot be read.
- The stage copies the working tree. A copy taken while a file is being
  edited can fail its build. CI runs on a clean checkout, where this cannot
  happen.
- An RTL mutant that builds under Verilator but not under the tool of its
  bench (Icarus for the library and platform benches) counts as caught.
- The copies of ``make pins`` elaborate the whole design, so an unrelated unit
  that does not elaborate fails every constraint row.
- A moved ball that stays in the same bank group (banks 1 and 2, or 6 and 7)
  with the same standard would not be caught by the pin check, because the
  interface note gives banks only per group. No such row has been drawn.
- The wavelet and video benches build with three Verilator jobs of their own,
  so the stage can briefly run more than three processes.

Known weaknesses of the platform
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- nextpnr-ecp5 lists hold violations in its log only when there are some, so
  ``flow/timing_report.py`` takes a hold result from the log after routing
  and fails when a listed violation has no count. No seed of the place and
  route of commit c514a3c reported a hold violation.
- The cycle rules assume one coefficient write per cycle in the readout.
  The decoders' readouts come in bursts, because the code-blocks of a packet
  are dispatched together, and the readouts of a burst share SRAM A, one
  request a ``mem_clk`` cycle for both bridges together, so they end
  together. A decoder alone is also held by its 16 requests in flight when
  the answers queue behind the other bridge clients. On the full-length
  noisy scene the readout waits 5,300 cycles a job, 3.6 M decoder cycles a
  frame that the rules do not count (record of the SRAM A write path).
- The static placer of nextpnr did not converge on a FIFO whose DP16KD blocks were four rows deep
  (4096 x 36 and 4096 x 18 in the 18-bit shape, stopped after 600 s and 150 s, and 8192 x 9 in the 9-bit
  shape, stopped after 150 s). The heap placer finished the first of them. Shapes with more than two
  rows are therefore avoided.
- The FIFO pointers rely on their configuration value. The testbenches start them from zero by declaration.
- A reset asserted with no relation to a running clock (board reset, PLL lock loss) can catch a pointer in
  mid-update. Both sides then flush, which restores a consistent state, but the flush has only been
  simulated for resets aligned to a clock.

Open
----

Where two notes disagreed, the points below were settled. Each gives the
decision and its arithmetic. Where the decision needs a change of the RTL,
the model or a part figure, the change is listed under Changes still open
and has not been made.

Settled
~~~~~~~

- SRAM B load. The loads are 74.1 M words/s on SRAM B and 71.6 M on SRAM A
  (section Rates and budgets). The 74.2 M of the architecture plan sums the
  rounded terms. Both fit the requirement's 105 M words/s and the 100 M that
  the controller carries when it inserts the most turnaround cycles.
- Wavelet cycles. The RTL figures are those of section Throughput, from the
  bench on commit 9d841ff: 66,795 to 66,797 cycles per tile with ideal
  memories and 72,015 to 72,270 with stalled ones. The earlier figures
  (72,021 to 72,335 on commit 0a88ad5, 71,967 to 72,301 on commit f0de1aa)
  are in the record of the wavelet cycles. The model took 70,000 cycles, up
  to 2,270 fewer, so with stalls it could finish a frame up to 36 x 2,270 =
  81,720 cycles (0.545 ms) early. Since commit c901ed6 it takes 72,270.
- Start of line 0. The raster begins line 0 at the first line start that is
  more than one full line after it holds the frame header and after at
  least ``VID_VBLANK`` blanking lines. The interface note now states this
  rule, because the wait lets the reader fill line 0 before it is sent. It
  costs at most one line (20.48 us at 1,600 clocks), inside the 50 us of
  ``GUARD_TICKS`` (5 ticks against two lines, 40.96 us).
- Line length and the 45 ms limit. ``GUARD_TICKS`` covers two lines from the
  swap to line 0 only while a line lasts at most 25 us, that is
  ``VID_HTOTAL`` up to 1,953 clocks. A raster of 1,560 lines at the
  detector's 33.33 ms needs at most 33.33 ms x 78.125 MHz / 1,560 = 1,669
  clocks a line anyway, so the interface note limits ``VID_HTOTAL`` to
  1,953 and no RTL change is needed.
- Frame reports to ``tx_clk``. The report crosses from ``mem_clk`` through one
  ``handshake_sync`` of 150 bits (16 frame, 2 flags, 36 damage and four 24-bit
  counts), whose ready is not used. Two reports are at least ten blanking
  lines apart, 41 us at the shortest legal line of 320 clocks, because a
  frame is released at the end of its trailer line or at a ``pix_clk`` reset,
  and the next swap waits for ``raster_ready`` at blanking line
  ``VID_VBLANK`` - 2. The handshake takes a few cycles of each clock and two
  replies take 2 x 101 x 8 ns = 1.6 us, so no report meets a busy handshake
  and at most one waits in ``tx_clk``. The live links cross from ``dec_clk``
  through a ``sync_bit`` each, not from ``mem_clk`` as the clock and reset
  plan had it.
- ``MERGE_PARITY``. A user reads the register to find a fault of SRAM B or its
  interface, which the tile flags alone do not show. The interface note's
  meaning stays, made exact: every ring word that the parser or a decoder
  reads with at least one lane failing parity counts once per read, in
  ``dec_clk``, cleared with the decode work. Until commit 7fdf595 no reader
  reported a parity error and 0x34 read 0. That commit adds the reports and
  the counter (section Register sources), commit af85e73 moves the decoder's
  report off its critical paths (record of the counter change), and commit
  c901ed6 gives the model the same rule.
- ``RX_TRUNCATED``. The interface note counted frames cut off by a link fault
  or a port reset. The port counts a frame whose EtherType and IPv4 total
  length were seen and that ends short of that length (section
  Classification and counters), and a frame cut by a port reset is never
  seen, because the reset clears the counters. The interface note now gives
  the RTL's rule.
- ``RX_LINK_DROPS``. A user reads the register to find cable and PHY faults.
  A port disabled in ``CONTROL``, a PHY held in ``PHY_CONTROL`` or a soft
  reset of the port is the controller's own action and must not count. The
  interface note's meaning stays: one count for each stop of the receive
  clock and for each in-band link loss that resets the port. Until commit
  ae0c242 the RTL counted every entry of the port into reset, a disabled port
  and a soft reset included. That commit counts the fall of the clock watch
  and the link loss instead (section Link state and port resets), and a
  clock stop while ``PHY_CONTROL`` holds the PHY does not count either,
  because a PHY in reset can stop its clock. The model kept the count only
  up to the next port reset, never above one. Since commit c901ed6 it keeps a
  running count from the board reset and predicts the register for every
  port.

Changes still open
~~~~~~~~~~~~~~~~~~

- Model, counters it does not predict. The model gives no value for the port
  counters after a port reset (``RX_LINK_DROPS`` excepted), for
  ``FRAMES_SKIPPED`` and ``LATENCY_MAX`` after a ``mem_clk`` reset, for
  ``LATENCY_LAST`` at all, and for any counter after a board reset, and it
  has no error log, interrupts or status replies. The
  rows it does predict agree with section Counters at each reset: the port
  counters go on through a ``mem_clk``, ``pix_clk`` or ``tx_clk`` reset, the
  merge, frame and decoder counters are cleared by a ``mem_clk`` reset and
  kept through a port reset, and the frame on the raster is counted as sent
  at a ``pix_clk`` reset and not counted at a ``mem_clk`` reset.
- Text, tier-1 cycles per frame. Section Figures gives 39.63 M decoder
  cycles per noisy frame under the cycle rules of the model of commit
  6a5ce19. The model of commit 9d841ff gives 33.82 M (record of the decoder
  cycle budget, and the run in the record of the specification history),
  and the full-length runs gave 42.5 to 43.0 M ``done_cycles`` a noisy frame
  against the 40 M budget (record of the decoder cycle budget). The section
  must be brought up to date together with the decoder's cycle rules.
- Part figure, SRAM write followed by read. The budget has no tCLZ, and a
  part with a tCLZ below 3.93 ns drives the bus while the FPGA still does
  (section External SRAMs). An idle cycle in this direction too would cost
  up to one slot per request, 2 x 74.1 = 148.2 M slots/s on SRAM B, against
  the 148.4 M that section gives from the rounded 74.2 M.
- RTL, start of a main header. A wrong byte among the first four of a main
  header (FF 4F FF 51) fails in the parser as a marker (event 0x05) and
  starts a scan, which counts a resync and can then place tiles. The rules
  and the model reject such a frame as a mismatch. The parser must follow
  the rules.
- Model, main header cut by the end of the frame's bytes. The model reads
  the cut header as lost and counts a resync, where the rules and the parser
  count none. The model must follow the rules.
