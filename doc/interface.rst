Receiver interfaces
===================

The receiver sits between two gigabit PHYs, which carry the same UDP stream
from the detector head, and the image processor, which takes a 12-bit parallel
video stream at 3.3 V. A board controller reads and writes registers over SPI.
Two pipelined synchronous SRAMs hold the codestream ring, the tile buffers and
the frame buffers. This note gives what is seen at every port. The internal
unit interfaces are in the specification.

Ports and banks
---------------

Every port has an LVCMOS standard at the voltage of its bank. Banks 1, 2, 3, 6
and 7 run at 2.5 V and banks 0 and 8 at 3.3 V, so no bank mixes the two. The
ball of each port is fixed in the constraint file, and the pin check of the
build compares it with the device database.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Bank
     - Standard
     - Use
   * - ``ref_clk``
     - 1
     - in
     - 0
     - LVCMOS33
     - 25 MHz board oscillator
   * - ``reset_n``
     - 1
     - in
     - 0
     - LVCMOS33
     - board reset, active low, asynchronous
   * - ``vid_clk``
     - 1
     - out
     - 0
     - LVCMOS33
     - forwarded pixel clock
   * - ``vid_data``
     - 12
     - out
     - 0
     - LVCMOS33
     - pixel or trailer word
   * - ``vid_de``, ``vid_hsync``, ``vid_vsync``
     - 3
     - out
     - 0
     - LVCMOS33
     - data enable and syncs, active high
   * - ``spi_sck``, ``spi_cs_n``, ``spi_mosi``
     - 3
     - in
     - 0
     - LVCMOS33
     - register bus
   * - ``spi_miso``
     - 1
     - out
     - 0
     - LVCMOS33
     - register bus, driven only while ``spi_cs_n`` is low
   * - ``irq_n``
     - 1
     - out
     - 0
     - LVCMOS33
     - interrupt, active low
   * - ``sram_b_dq``
     - 36
     - inout
     - 1, 2
     - LVCMOS25
     - SRAM B data
   * - ``sram_b_addr``
     - 21
     - out
     - 1, 2
     - LVCMOS25
     - SRAM B word address
   * - ``sram_b_clk``, ``sram_b_ce_n``, ``sram_b_we_n``, ``sram_b_adv_ld``
     - 4
     - out
     - 1, 2
     - LVCMOS25
     - SRAM B clock and control
   * - ``sram_b_bw_n``
     - 4
     - out
     - 1, 2
     - LVCMOS25
     - SRAM B byte-lane write enables
   * - ``rgmii_a_rxc``, ``rgmii_a_rx_ctl``, ``rgmii_a_rxd``
     - 6
     - in
     - 3
     - LVCMOS25
     - PHY A receive, ``rxc`` on a PCLK ball
   * - ``rgmii_a_txc``, ``rgmii_a_tx_ctl``, ``rgmii_a_txd``
     - 6
     - out
     - 3
     - LVCMOS25
     - PHY A transmit
   * - ``phy_a_mdc``, ``phy_a_mdio``, ``phy_a_reset_n``, ``phy_a_int_n``
     - 4
     - out, inout, out, in
     - 3
     - LVCMOS25
     - PHY A management
   * - ``rgmii_b_*``, ``phy_b_*``
     - 16
     - as PHY A
     - 3
     - LVCMOS25
     - PHY B
   * - ``sram_a_dq``
     - 36
     - inout
     - 6, 7
     - LVCMOS25
     - SRAM A data
   * - ``sram_a_addr``
     - 19
     - out
     - 6, 7
     - LVCMOS25
     - SRAM A word address
   * - ``sram_a_clk``, ``sram_a_ce_n``, ``sram_a_we_n``, ``sram_a_adv_ld``
     - 4
     - out
     - 6, 7
     - LVCMOS25
     - SRAM A clock and control
   * - ``sram_a_bw_n``
     - 4
     - out
     - 6, 7
     - LVCMOS25
     - SRAM A byte-lane write enables
   * - ``flash_cs_n``, ``flash_mosi``
     - 2
     - out
     - 8
     - LVCMOS33
     - configuration flash in user mode (clock through ``USRMCLK``)
   * - ``flash_miso``
     - 1
     - in
     - 8
     - LVCMOS33
     - configuration flash
   * - ``led``
     - 4
     - out
     - 8
     - LVCMOS33
     - status LEDs, active high

That is 190 of the 205 I/O of the CABGA381 package: 23 in bank 0, 65 in
banks 1 and 2, 32 in bank 3, 63 in banks 6 and 7 and 7 in bank 8.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
   * - ``ref_clk``
     - 25 MHz
     - board oscillator
   * - ``rx_a_clk``, ``rx_b_clk``
     - 125 MHz
     - ``rgmii_a_rxc`` and ``rgmii_b_rxc``
   * - ``mem_clk``
     - 150 MHz
     - PLL0 CLKOP, VCO 750 MHz / 5
   * - ``sram_rd_clk``
     - 150 MHz, phase from the SRAM budget
     - PLL0 CLKOS, / 5
   * - ``dec_clk``
     - 93.75 MHz
     - PLL0 CLKOS2, / 8
   * - ``tx_clk``
     - 125 MHz
     - PLL0 CLKOS3, / 6
   * - ``pix_clk``
     - 78.125 MHz
     - PLL1, VCO 625 MHz / 8

Link format
-----------

The head sends every datagram on both links, as IPv4 UDP over 1000BASE-T full
duplex with Energy-Efficient Ethernet off. A link runs at 1 Gb/s only, and a
PHY that links at a lower speed is treated as link down.

Addressing
~~~~~~~~~~

Each port matches its own MAC address, its own IPv4 address and the UDP
destination port. Frames to other addresses are dropped and counted.

.. list-table::
   :header-rows: 1

   * - Field
     - Port A reset value
     - Port B reset value
     - Register
   * - Destination MAC
     - 02:4A:32:00:00:0A
     - 02:4A:32:00:00:0B
     - ``RX_MAC_HI``, ``RX_MAC_LO``
   * - Destination IPv4
     - 169.254.74.10
     - 169.254.75.10
     - ``RX_IP``
   * - UDP destination port
     - 18994 (0x4A32)
     - 18994 (0x4A32)
     - ``RX_UDP_PORT``

The receiver accepts a frame only with EtherType 0x0800, IPv4 version 4 with
IHL 5, a valid header checksum, no fragmentation (MF clear, offset zero),
protocol 17, lengths that agree with each other and with the frame, and a
correct FCS. The UDP checksum is not checked, because the payload CRC covers the
payload from the point where the codestream is made. The head may send it as
zero.

Transport header
~~~~~~~~~~~~~~~~

Each UDP payload begins with a 24-byte transport header. Multi-byte fields are
big-endian.

.. list-table::
   :header-rows: 1

   * - Bytes
     - Field
     - Value
   * - 0 to 1
     - magic
     - 0x4A32
   * - 2
     - version
     - 1
   * - 3
     - flags
     - bit 0 ``FIRST`` (first datagram of a frame), bit 1 ``LAST`` (last
       datagram of a frame), bit 2 ``EOFM`` (end-of-frame message), others 0
   * - 4 to 7
     - sequence
     - datagram sequence number, running across frames and wrapping at 2^32.
       In an end-of-frame message it is the next sequence number to be sent.
   * - 8
     - stream
     - stream number, incremented by one (modulo 256) at every start of the
       head's stream and kept across its power cycles
   * - 9
     - tile
     - index of the tile that holds payload byte 0, in raster order, 0 while
       payload byte 0 is in the main header
   * - 10 to 11
     - frame
     - frame number, wrapping at 2^16
   * - 12 to 15
     - offset
     - offset of payload byte 0 in the frame's codestream (SOC is byte 0)
   * - 16 to 17
     - marker
     - offset in the payload of the first SOT or SOP marker, 0xFFFF for none
   * - 18 to 19
     - length
     - payload length in bytes, 1,448 in every data datagram of a frame but
       the last, 1 to 1,448 in the last, 0 in an end-of-frame message
   * - 20 to 23
     - CRC
     - CRC-32 of the payload, 0 in an end-of-frame message

The CRC is the IEEE 802.3 CRC-32 (polynomial 0x04C11DB7, reflected, initial
value and final XOR 0xFFFFFFFF, check value 0xCBF43926 over the ASCII string
"123456789"). It covers the payload bytes only, and is sent with its most
significant byte first. A frame whose lengths, magic, version or CRC disagree is
dropped whole and counted. An end-of-frame message carries tile 0, offset 0
and marker 0xFFFF, which the receiver does not read.

Pacing and messages
~~~~~~~~~~~~~~~~~~~

The head spreads each frame's datagrams evenly over the frame period. The
receiver still accepts line-rate bursts and idle gaps of any length on either
link. A burst that outlasts the ring is dropped at the full receive FIFO,
datagram by datagram, and counted in ``RX_OVERFLOW``. The skew between the
links is at most 100 us. After the last datagram of each frame the head sends
an end-of-frame message, and it repeats the message every 1 ms for as long as
it has no frame to send. The message carries the
number of the frame just ended and the next sequence number, so a lost last
datagram is declared lost and its frame completes without waiting for the next
frame. A live link is therefore never silent for more than about 1 ms.

A datagram takes 1,538 bytes of wire time (1,448 payload, 24 transport, 8 UDP,
20 IPv4, 14 Ethernet, 4 FCS, 8 preamble and 12 idle), so a link carries at most
81,274 datagrams per second. A 2:1 frame is about 1,222 datagrams, or 45% of
the link at 30 frame/s.

RGMII
~~~~~

Both ports follow RGMII at 1000 Mb/s. ``rxc`` is the PHY's 125 MHz receive clock,
edge-aligned with the data within 0.5 ns, so the PHY must add no receive clock
delay (and no transmit clock delay either, see below). ``rx_ctl``
carries RX_DV at the rising edge and RX_DV xor RX_ER at the falling edge. The
transmit side forwards ``tx_clk`` on ``txc`` with the data centred on its edges,
through a delay of its own.

Status replies
~~~~~~~~~~~~~~

After each frame leaves the video port, the receiver sends one status datagram
on each port whose link is up (``STATUS`` bit 0 or 1) to the head's address
(registers ``HEAD_MAC_HI``, ``HEAD_MAC_LO``, ``HEAD_IP``, ``HEAD_UDP_PORT``),
from the port's own address.
Every address of a reply is taken when the reply starts, and its IPv4 header
checksum is computed from those values. The IPv4 identification is 0 after the
``tx_clk`` reset, the same in both replies of a report, and one higher for each
report that is sent. The payload is 32 bytes, big-endian.

.. list-table::
   :header-rows: 1

   * - Bytes
     - Field
   * - 0 to 1
     - magic 0x4A33
   * - 2
     - version 1
   * - 3
     - flags: bit 0 frame degraded, bit 1 frames skipped since the last reply,
       bit 2 other link down
   * - 4 to 5
     - frame number
   * - 6 to 7
     - reserved, 0
   * - 8 to 12
     - damage map, tile 0 in bit 0 of byte 12
   * - 13 to 15
     - reserved, 0
   * - 16 to 19
     - lost datagrams since the last reply
   * - 20 to 23
     - rolled-back code-blocks in the frame
   * - 24 to 27
     - lost code-blocks in the frame
   * - 28 to 31
     - latency from the frame's last datagram to its first line, in 10 us units

External SRAMs
--------------

Both SRAMs are pipelined synchronous parts with no bus turnaround cycles
(ADV/LD type), 2.5 V I/O and 36-bit words in four 9-bit byte lanes (lane k is
bits 9k+8 to 9k). The controller drives ``sram_x_clk`` from ``mem_clk`` through
an output DDR cell, holds ``sram_x_adv_ld`` low (no bursts) and registers every
address, control and data signal in the I/O cells. Read data appears at the
pins two clocks after its address, and write data is driven two clocks after
its address. Read data is captured in fabric registers on ``sram_rd_clk`` and
moved to ``mem_clk`` at the next ``mem_clk`` edge. The figures below hold for a
part and board inside the assumed figures of the SRAM budget in the
specification, where they are derived. Times are taken at the clock pins of
the FPGA registers, and E3 is the third ``mem_clk`` edge after the one that
launches the address.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - ``sram_rd_clk`` phase
     - 13 FPHASE steps of PLL0 (2.17 ns) after ``mem_clk``
   * - read data needed at the FPGA pins
     - stable from E3 - 0.19 ns to E3 + 1.57 ns
   * - pad to capture register, each data bit, input buffer and route
     - 1.13 to 2.06 ns, checked on the routed design
   * - capture register to ``mem_clk`` register
     - at most 4.2 ns, checked on the routed design

SRAM A layout
~~~~~~~~~~~~~

SRAM A (512K words) holds eight tile buffers and the code-block records.

.. list-table::
   :header-rows: 1

   * - Word address
     - Contents
   * - 0x00000 to 0x3FFFF
     - tile buffer k at k * 0x8000, k = 0 to 7
   * - 0x40000 to 0x5FFFF
     - record table, entry e (0 to 127) at 0x40000 + e * 0x400
   * - 0x60000 to 0x7FFFF
     - unused

A tile buffer holds the subbands of one tile one after another, each row-major
with two horizontally adjacent coefficients per word (the even column in bits 35
to 18, the odd column in bits 17 to 0). A coefficient is 18 bits in sign and
magnitude form, with the sign in bit 17.

.. list-table::
   :header-rows: 1

   * - Subband
     - Size
     - Offset
     - Words per row
   * - 1HL, 1LH, 1HH
     - 128 x 128
     - 0x0000, 0x2000, 0x4000
     - 64
   * - 2HL, 2LH, 2HH
     - 64 x 64
     - 0x6000, 0x6800, 0x7000
     - 32
   * - 3HL, 3LH, 3HH
     - 32 x 32
     - 0x7800, 0x7A00, 0x7C00
     - 16
   * - 3LL
     - 32 x 32
     - 0x7E00
     - 16

A record table entry holds the records of one tile's 19 code-blocks, block c
at offset c * 32, with c in codestream order: 0 is 3LL, 1 to 3 are 3HL, 3LH and
3HH, 4 to 6 are 2HL, 2LH and 2HH, 7 to 10 are the four 1HL blocks in raster
order, 11 to 14 the 1LH blocks and 15 to 18 the 1HH blocks.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - 35
     - valid
   * - 0
     - 34
     - lost (the packet that holds the block was not parsed)
   * - 0
     - 33 to 28
     - pass count, 0 to 40
   * - 0
     - 27 to 23
     - zero bit-planes
   * - 0
     - 20 to 0
     - ring byte address of the first byte, slot in bits 20 to 11 and byte
       offset in the slot in bits 10 to 0
   * - 1 to 20
     - 35 to 18, 17 to 0
     - pass 2i and pass 2i + 1 of word i + 1: bit 17 of a field is the
       erasure flag, bits 15 to 0 the pass length in bytes

SRAM B layout
~~~~~~~~~~~~~

SRAM B (2M words) holds the codestream ring and two frame buffers.

.. list-table::
   :header-rows: 1

   * - Word address
     - Contents
   * - 0x000000 to 0x05FFFF
     - ring slot s (0 to 1,023) at s * 384
   * - 0x060000 to 0x1217FF
     - frame buffer 0
   * - 0x121800 to 0x1E2FFF
     - frame buffer 1
   * - 0x1E3000 to 0x1FFFFF
     - unused

A slot holds only the payload of one datagram, in words 0 to 361. Payload byte
i is in word i / 4, in lane 3 - (i mod 4), with the byte in the lane's low eight
bits and odd parity in the lane's bit 8. A lane that fails parity is an erasure
of its byte. Bytes past the payload length are written as zero with their
parity.

A frame buffer word holds three pixels of one tile row. Pixel (x, y) is in word
base + y * 516 + (x / 256) * 86 + (x mod 256) / 3, at bits 35 to 24, 23 to 12
or 11 to 0 for (x mod 256) mod 3 = 0, 1 or 2. Word 85 of a tile row holds pixel
255 in bits 35 to 24 and zeros below. The layout keeps a row stride of 516
words for every image size.

Video port
----------

The video port sends one frame as active lines, one trailer line and vertical
blanking, on ``pix_clk`` at 78.125 MHz. Outputs change on the rising edge of
``pix_clk``, and ``vid_clk`` is ``pix_clk`` inverted, so the image processor
samples on the rising edge of ``vid_clk``.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Line length
     - 1,600 clocks (register ``VID_HTOTAL``)
   * - Active pixels
     - clocks 0 to W - 1 of a line, with ``vid_de`` high
   * - HSYNC
     - clocks 1,552 to 1,583 of every line, high
   * - Active lines
     - lines 0 to H - 1
   * - Trailer line
     - line H, ``vid_de`` high for clocks 0 to W - 1
   * - Vertical blanking
     - at least 23 lines (register ``VID_VBLANK``), VSYNC high on blanking
       lines 4 to 7
   * - Frame period
     - at least 1,560 lines or 31.95 ms at 1536 x 1536

W and H are the width and height of the frame from its SIZ marker. The raster
is locked to frames. It stays in vertical blanking, with HSYNC running, until
the next frame is complete and its buffer has been swapped in. The raster
holds the frame's header a few cycles after the swap. Line 0 then begins at
the first line start that is more than one full line later and after at
least ``VID_VBLANK`` blanking lines, so a frame swapped in
during the last blanking line starts one line later than a raster that
began at the next line start. The time from the last datagram of a frame (or
its first end-of-frame message) to its line 0 is at most 45 ms for every
``VID_HTOTAL`` up to 1,953. A frame that cannot start within that limit is
skipped whole and reported in the next trailer.

Latency
~~~~~~~

The 45 ms limit and every latency field (trailer field 13, status reply
bytes 28 to 31, ``LATENCY_LAST`` and ``LATENCY_MAX``) are counted from the
frame's last packet. That is the end of its last datagram, or of its first
end-of-frame message where that came earlier, at a receive port. Of the copies
on the two links the earliest counts, and the time a copy then waits in its
receive FIFO, for example behind a pending stream switch or a full ring, is
part of the latency. The end of a datagram is the moment the port commits it
to its FIFO, two receive clocks after the frame's FCS has passed.

Times are kept in 10 us ticks. A latency field is the tick count at line 0
less the tick count at that commit, so it is within one unit of the exact
figure. A frame cut by a head restart has neither a last datagram
nor an end-of-frame message and is counted from the stream switch.

Trailer line
~~~~~~~~~~~~

The trailer is a sequence of 24-bit fields, each sent as two 12-bit words with
the low half first. The words after the last field are zero.

.. list-table::
   :header-rows: 1

   * - Field
     - Words
     - Contents
   * - 0
     - 0 to 1
     - marker 0xA5F00F
   * - 1
     - 2 to 3
     - frame number (bits 15 to 0)
   * - 2
     - 4 to 5
     - damage map, tiles 0 to 23 (tile t in bit t)
   * - 3
     - 6 to 7
     - damage map, tiles 24 to 35 in bits 11 to 0
   * - 4
     - 8 to 9
     - flags: bit 0 degraded (a tile is damaged), bit 1 closed by loss (no
       SOT or SOP of the last tile was accepted, or a tile of another frame
       closed the frame), bit 2 frames skipped since the previous trailer
   * - 5
     - 10 to 11
     - lost datagrams since the previous trailer, saturating
   * - 6
     - 12 to 13
     - rolled-back code-blocks in the frame
   * - 7
     - 14 to 15
     - lost code-blocks in the frame
   * - 8
     - 16 to 17
     - frames skipped since the previous trailer, saturating
   * - 9 to 12
     - 18 to 25
     - numbers of the last four skipped frames, listed from field 9 on,
       oldest first, 0xFFFFFF where unused
   * - 13
     - 26 to 27
     - latency from the frame's last datagram to its line 0, in 10 us units
   * - 14
     - 28 to 29
     - bits 23 to 0 of a CRC-32 over words 0 to 27
   * - 15
     - 30 to 31
     - bits 31 to 24 of the CRC in bits 7 to 0

The CRC uses the link's CRC-32 over the words taken as two bytes each, most
significant byte first, with bits 15 to 12 zero. A tile is flagged damaged when
any of its code-blocks was lost or rolled back, when a header in it failed, or
when it was never received, in which case its coefficients are zero, so its
pixels read 2048.

Register bus
------------

The board controller drives SPI mode 0 (CPOL 0, CPHA 0) at up to 10 MHz, most
significant bit first. A transfer begins when ``spi_cs_n`` falls. The first
byte is the command, 0x03 for read or 0x02 for write, and the second the
register address. A read continues with one dummy byte and then four data bytes
of the register, and a write with four data bytes. While ``spi_cs_n`` stays
low, the address increments after every four data bytes. A read takes the
whole 32-bit word at the SCK fall after the last bit of the dummy byte, or in
a burst after the last bit of the previous word, and shifts it out
unchanged. The slave sees that fall within 32 ns (three ``dec_clk`` cycles of
synchronizer and edge detect), and the word is the register as it stood two
``dec_clk`` cycles before, because the read passes two register stages. A write takes effect
after its fourth data byte, and a write cut short is discarded. Any other
command is ignored until ``spi_cs_n`` rises. After its own reset the slave
ignores a transfer until it has seen ``spi_cs_n`` high.

Registers are 32 bits wide. Registers of other clock domains are mirrored into
``dec_clk``, so a read never waits on another clock. Bit 31 of a mirrored
register is ``STALE``. It is set, with the value bits read as zero, while the
source domain is in reset or its clock has stopped. Counters are therefore 31
bits wide, count up from zero after the reset of their domain and saturate.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x00
     - ``ID``
     - RO
     - 0x4A320001
     - design identifier and register map version
   * - 0x01
     - ``CONTROL``
     - RW
     - 0x00010007
     - bit 0 port A enable, bit 1 port B enable, bit 2 video enable (when
       clear, ``vid_de`` and ``vid_data`` stay low while the raster, the syncs
       and the frame sequence go on), bit 16 status replies enable
   * - 0x02
     - ``SOFT_RESET``
     - WO
     - 0
     - write 1 to reset a domain: bit 0 ``rx_a_clk``, bit 1 ``rx_b_clk``,
       bit 2 ``mem_clk``, bit 3 ``pix_clk``, bit 4 ``tx_clk``
   * - 0x03
     - ``STATUS``
     - RO
     -
     - bit 0 and 1 link A and B up (clear while the port is in reset), bit 2
       and 3 receive clock A and B running, bit 4 and 5 port A and B in
       reset, bit 6 ``mem_clk`` domain in reset, bit 7 ``pix_clk`` domain in
       reset, bit 8 ``tx_clk`` domain in reset, bit 9 PLL0 locked, bit 10
       PLL1 locked, bit 11 stream locked, bit 12 raster in active lines,
       bits 16 and 17 PHY A and B interrupt
   * - 0x04
     - ``IRQ_STATUS``
     - RW1C
     - 0
     - bit 0 frame out, bit 1 degraded frame, bit 2 frame skipped, bit 3 link
       change, bit 4 error log not empty, bit 5 head restart. A write of 1
       does not clear a bit whose event arrives in the same cycle, and bit 4
       stays set while the log holds entries
   * - 0x05
     - ``IRQ_MASK``
     - RW
     - 0
     - a set bit enables the ``IRQ_STATUS`` bit onto ``irq_n``
   * - 0x06
     - ``PHY_CONTROL``
     - RW
     - 0
     - bit 0 and 1 hold PHY A and B in reset
   * - 0x07
     - ``MDIO``
     - RW
     - 0
     - bit 31 busy (RO) and start on write, bit 30 read, bit 29 port B,
       bits 25 to 21 PHY address, bits 20 to 16 register, bits 15 to 0 data.
       MDC runs at ``dec_clk`` / 48 (1.95 MHz), clause 22 of IEEE 802.3, and
       read data is sampled at the rising MDC edge
   * - 0x08
     - ``LED``
     - RW
     - 0
     - bits 3 to 0 override values, bit 8 override enable (LEDs otherwise
       show link A, link B, frame activity and degraded)
   * - 0x09
     - ``FLASH``
     - RW
     - 0x1
     - bit 0 ``flash_cs_n``, bit 1 ``flash_mosi``, bit 2 flash clock, bit 8
       ``flash_miso`` (RO)
   * - 0x10 + 0x10 p
     - ``RX_FRAMES``
     - RO
     - 0
     - frames accepted by port p (p = 0 for A, 1 for B)
   * - 0x11 + 0x10 p
     - ``RX_FCS_ERRORS``
     - RO
     - 0
     - frames with a bad FCS, an RGMII error or a broken preamble
   * - 0x12 + 0x10 p
     - ``RX_FILTERED``
     - RO
     - 0
     - frames for another address, port or protocol, or with a bad IPv4 header
   * - 0x13 + 0x10 p
     - ``RX_CRC_ERRORS``
     - RO
     - 0
     - datagrams with a bad payload CRC, magic, version, flags or length
   * - 0x14 + 0x10 p
     - ``RX_TRUNCATED``
     - RO
     - 0
     - IPv4 frames that end before the length their header gives, such as a
       frame cut off by a link fault. A frame cut off by a reset of the port
       is not counted, because the reset clears the counters
   * - 0x15 + 0x10 p
     - ``RX_OVERFLOW``
     - RO
     - 0
     - datagrams dropped because the receive FIFO was full
   * - 0x16 + 0x10 p
     - ``RX_LINK_DROPS``
     - RO
     - 0
     - receive-clock stops (``STATUS`` bit 2 or 3 falling) and in-band link
       losses that reset the port, counted in ``dec_clk`` from the board
       reset, because the port's own reset would clear it. A port disabled
       in ``CONTROL``, a PHY held in ``PHY_CONTROL`` and a ``SOFT_RESET`` of
       the port do not count. A clock stop counts also while the port is
       disabled, but not while ``PHY_CONTROL`` holds the PHY, nor until the
       clock has run again after that hold. A link loss counts only once the
       port has been out of reset, enabled, with its PHY released and
       without a ``SOFT_RESET`` for 1,024 ``dec_clk`` cycles (10.9 us), and a
       clock stop counts once, not also as a link loss
   * - 0x18 + 0x10 p
     - ``RX_MAC_HI``
     - RW
     - see addressing
     - MAC bits 47 to 32 in bits 15 to 0
   * - 0x19 + 0x10 p
     - ``RX_MAC_LO``
     - RW
     - see addressing
     - MAC bits 31 to 0
   * - 0x1A + 0x10 p
     - ``RX_IP``
     - RW
     - see addressing
     - IPv4 address
   * - 0x1B + 0x10 p
     - ``RX_UDP_PORT``
     - RW
     - 0x4A32
     - UDP destination port in bits 15 to 0
   * - 0x30
     - ``MERGE_ACCEPTED``
     - RO
     - 0
     - datagrams written to the ring
   * - 0x31
     - ``MERGE_DUPLICATES``
     - RO
     - 0
     - copies dropped as duplicates
   * - 0x32
     - ``MERGE_LATE``
     - RO
     - 0
     - copies dropped as older than the reader, and datagrams and
       end-of-frame messages of an older stream or of a newer one on a port
       that is not live
   * - 0x33
     - ``MERGE_LOST``
     - RO
     - 0
     - slots declared lost
   * - 0x34
     - ``MERGE_PARITY``
     - RO
     - 0
     - ring word reads by the parser or a decoder with at least one of the
       four lanes failing parity, once per read, so a word read by both, or
       by the decoders of two code-blocks, counts twice. The parser reads a
       word again when it takes a byte of it after a byte of another word or
       a move to a new position. Words fetched ahead and never taken do not
       count. Counted in ``dec_clk`` and cleared with the decoder counters by
       a ``mem_clk`` reset, never ``STALE``
   * - 0x35
     - ``MERGE_RESTARTS``
     - RO
     - 0
     - head restarts (stream number changes)
   * - 0x36
     - ``MERGE_READ_SEQ``
     - RO
     -
     - bits 30 to 0 of the reader sequence R
   * - 0x37
     - ``MERGE_STREAM``
     - RO
     -
     - bits 7 to 0 current stream number, bit 8 stream locked
   * - 0x40
     - ``FRAMES_OUT``
     - RO
     - 0
     - frames sent on the video port
   * - 0x41
     - ``FRAMES_DEGRADED``
     - RO
     - 0
     - frames sent with a damaged tile
   * - 0x42
     - ``FRAMES_SKIPPED``
     - RO
     - 0
     - frames skipped at the latency limit
   * - 0x43
     - ``TILES_DAMAGED``
     - RO
     - 0
     - tiles flagged damaged
   * - 0x44
     - ``BLOCKS_ROLLED_BACK``
     - RO
     - 0
     - code-blocks rolled back to an earlier pass
   * - 0x45
     - ``BLOCKS_LOST``
     - RO
     - 0
     - code-blocks zero-filled
   * - 0x46
     - ``PARSER_RESYNCS``
     - RO
     - 0
     - scans for the next marker after an error
   * - 0x47
     - ``PARSER_HEADER_ERRORS``
     - RO
     - 0
     - main or packet headers that failed a check
   * - 0x48
     - ``LATENCY_LAST``
     - RO
     - 0
     - latency of the last frame sent, 10 us units
   * - 0x49
     - ``LATENCY_MAX``
     - RO
     - 0
     - largest latency since the ``mem_clk`` reset, 10 us units
   * - 0x50
     - ``VID_HTOTAL``
     - RW
     - 1600
     - clocks per line, at least W + 64 and at most 1,953. The raster uses
       bits 12 to 0 and raises a smaller value to W + 64. In blanking W is
       that of the last frame shown, 256 after the ``pix_clk`` reset
   * - 0x51
     - ``VID_VBLANK``
     - RW
     - 23
     - least number of blanking lines, 12 to 255. The raster uses bits 7 to 0
       and raises a smaller value to 12
   * - 0x60
     - ``ERROR_LOG``
     - RO
     - 0
     - oldest entry: bit 31 valid, bits 27 to 24 unit, bits 23 to 16 code,
       bits 15 to 0 frame number. The entry is removed at the SCK rise of
       the last bit of its word
   * - 0x61
     - ``ERROR_LOG_COUNT``
     - RO, bit 16 RW1C
     - 0
     - bits 6 to 0 entries held, at most 64, bit 16 set when an entry was
       dropped because the log was full
   * - 0x70
     - ``HEAD_MAC_HI``
     - RW
     - 0x024A
     - head MAC bits 47 to 32
   * - 0x71
     - ``HEAD_MAC_LO``
     - RW
     - 0x32000001
     - head MAC bits 31 to 0
   * - 0x72
     - ``HEAD_IP``
     - RW
     - 169.254.74.1
     - head IPv4 address
   * - 0x73
     - ``HEAD_UDP_PORT``
     - RW
     - 0x4A33
     - UDP port of the status replies

A read of an unused address returns zero. The counters of a port count from
its own reset, ``RX_LINK_DROPS`` from the board reset, and the merge, frame,
parity, decoder and parser counters from the ``mem_clk`` reset. A ``pix_clk``
reset counts the frame on the video port as sent, and the board reset clears
every counter. No other reset changes one.

Error log
~~~~~~~~~

Each ``ERROR_LOG`` entry names the unit and event below. The frame number is
that of the frame the event concerns unless the table says otherwise.

.. list-table::
   :header-rows: 1

   * - Unit
     - Code
     - Event
   * - 1 (path merge)
     - 0x01
     - slot declared lost, one entry per slot, with the number of the frame
       after the last one ended
   * - 1
     - 0x02
     - head restart (stream switch), with the number of the last frame ended
       in the old stream
   * - 2 (parser)
     - 0x01
     - main header mismatch in bytes 4 to 73
   * - 2
     - 0x02
     - erased byte where a marker, a marker segment or header bits were due
   * - 2
     - 0x03
     - wrong Isot, TPsot, TNsot or SOD in a tile-part header
   * - 2
     - 0x04
     - packet header bits failed
   * - 2
     - 0x05
     - wrong byte of a marker where it was due: FF 90 00 0A or EOC where a
       tile-part was due, FF 91 00 04, EPH, or FF 4F FF 51 at the start of a
       main header
   * - 2
     - 0x06
     - Nsop not the expected value, or an SOP refused by the scan
   * - 3 (dispatcher)
     - 0x20
     - tile released damaged
   * - 4 (frame sequencer)
     - 0x01
     - frame complete without a time report
   * - 4
     - 0x02
     - frame closed by a tile of another frame
   * - 4
     - 0x03
     - oldest frame time report dropped from a full queue of 16, with the
       number of that report's frame
   * - 4
     - 0x04
     - tile index beyond 35, not written
   * - 5 (video output)
     - 0x10
     - line FIFO underrun, first in the frame
   * - 5
     - 0x11
     - first header word without its second, frame number not defined
   * - 15
     - k
     - events of source k were dropped ahead of the next entry of that source
       (0 ``mem_clk``, 1 ``pix_clk``, 2 parser, 3 dispatcher), frame number 0

Resets
------

.. list-table::
   :header-rows: 1

   * - Domain
     - Reset by
     - Effect
   * - all
     - ``reset_n`` low, PLL0 not locked
     - every domain resets together, SRAM contents are not trusted
   * - ``rx_a_clk``, ``rx_b_clk``
     - receive clock stopped for 2 us, PHY link down, port disabled in
       ``CONTROL``, PHY held in ``PHY_CONTROL``, ``SOFT_RESET``
     - that port drops the datagram it is receiving and holds. The merge
       finishes and drains the committed datagrams of the port, then
       acknowledges. The port leaves reset after the acknowledgement and
       100 us of steady clock. The other port and the merge go on
   * - ``mem_clk``
     - ``SOFT_RESET``
     - the merge, both SRAM controllers, the wavelet and the frame sequencer
       restart. The ring and frame buffers are emptied, the parser, the
       dispatcher and the decoders restart with it (their counters 0x44 to
       0x47 count from zero again), and the raster finishes its line and
       stays in blanking. The stream is found again from the next
       first-of-frame datagram or end-of-frame message
   * - ``dec_clk``
     - ``reset_n`` only, because the register bus runs on it
     - as the reset of all domains
   * - ``pix_clk``
     - ``SOFT_RESET``, PLL1 not locked
     - the raster restarts in vertical blanking, the frame on screen is
       released, and the frame sequencer counts it as sent
   * - ``tx_clk``
     - ``SOFT_RESET``
     - status replies stop until the reset ends, a reply being sent is cut
       short

No port accepts a transfer while the logic behind it is in reset. A port in
reset drops all received frames, and the register bus ignores a transfer that
began during the reset.

Simultaneous requests
---------------------

Where two requests can meet on one register, memory word, FIFO or port, the
tables below give the outcome seen at the ports and registers. Where the order
is free, the row says so and gives what holds in every order. A cycle is a
``dec_clk`` cycle unless the row names another clock.

Registers and error log
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Meeting
     - Outcome
   * - Read of a mirrored register (0x10 to 0x15, 0x20 to 0x25, 0x30 to 0x33,
       0x35 to 0x37, 0x40 to 0x43, 0x48, 0x49) while its source updates it
     - The read returns the mirrored word as it stood when the read took it
       (see Register bus), the old or the new value whole, never a mix of the
       two. Each mirror copies its words in turn, one per handshake, so the
       value is at most one round of its mirror old. A mirror that has copied
       nothing for 4,096 cycles (43.7 us) makes its words read ``STALE``.
   * - Read of a register counted in ``dec_clk`` (0x16, 0x26, 0x34, 0x44 to
       0x47) in the cycle in which it increments
     - The read returns the old or the new value.
   * - Read of a mirrored register just after its domain leaves reset
     - The word reads 0x80000000 until its first update after the reset, and
       then counts from zero. ``STATUS`` can show the domain out of reset
       before every word of the domain has been updated.
   * - Read of ``STATUS`` while several of its bits change
     - Every bit has its own synchronizer, so bits that change together (for
       example a port's link and reset bits) can be read one or two cycles
       apart.
   * - ``IRQ_STATUS`` write that clears a bit in the cycle in which a new event
       of that bit arrives
     - The event wins and the bit stays set, while the other bits written
       with 1 are cleared. An event of a bit not written with 1 is kept as
       usual.
   * - ``IRQ_STATUS`` write of 1 to bit 4 while the error log holds entries
     - Bit 4 stays set and ``irq_n`` does not change. The write clears bit 4
       only when the log is empty in its cycle.
   * - ``SOFT_RESET`` write for ``mem_clk``, ``pix_clk`` or ``tx_clk`` while the
       domain still recovers from an earlier soft reset
     - Nothing is queued. The domain is reset again for 32 of its cycles, and
       everything that follows a reset of the domain starts over, as after a
       single write.
   * - ``SOFT_RESET`` write for a receive port that is still in reset
       (``STATUS`` bit 4 or 5 set)
     - The port stays in reset, and the merge does not drain it again. The
       acknowledge given for the first request also counts for the second, so
       the port leaves reset under the normal rule. ``RX_LINK_DROPS`` counts
       neither request.
   * - ``SOFT_RESET`` write with several bits set
     - Each domain is reset as by a write of its bit alone. The resets run
       independently, end in any order, and every row of this section holds
       for each of them.
   * - ``SOFT_RESET`` write for a receive port and ``mem_clk`` together, or
       overlapping
     - Both resets complete. A port that the merge had not yet acknowledged
       is acknowledged after the merge leaves reset, and it then leaves reset
       under the normal rule.
   * - Register write while the domain that uses the setting is in reset
       (``RX_MAC_*``, ``RX_IP``, ``RX_UDP_PORT``, ``HEAD_*``, ``CONTROL``
       bit 16, ``VID_HTOTAL``, ``VID_VBLANK``)
     - The register takes the value at once and reads it back. A receive
       port stays in reset until its addresses have arrived, up to 0.25 us
       after its reset ends, so it never filters with the reset values.
       ``tx_clk`` starts no reply until its settings have arrived in the same
       way. The video port uses the reset values of ``VID_HTOTAL`` and
       ``VID_VBLANK`` during its reset and for up to 0.25 us after it, and
       the written values from then on. A write in the last 0.25 us before
       the reset ends can arrive one handshake later, as during traffic.
   * - Address written as two words (``RX_MAC_HI`` and ``RX_MAC_LO``,
       ``HEAD_MAC_HI`` and ``HEAD_MAC_LO``) while traffic runs
     - Between the two writes the port filters with, and the status replies
       carry, the new high word with the old low word. A single write always
       reaches its domain whole. To change an address cleanly, clear the
       port's ``CONTROL`` bit (which holds the port in reset) or ``CONTROL``
       bit 16 first.
   * - ``MDIO`` write while bit 31 (busy) is set
     - The whole write is ignored and nothing is queued. The running
       operation goes on, and bits 30 to 16 keep showing its fields. While
       busy, bits 15 to 0 show the operation's write data. Once it has ended
       they show the data of the last read operation, which a write
       operation leaves unchanged.
   * - ``MDIO`` operation addressed to a PHY held in reset by ``PHY_CONTROL``
     - The operation runs its full 64 MDC periods. Read data is not defined.
   * - ``ERROR_LOG`` read while an entry is added
     - The read returns the oldest entry and removes it, and the new entry
       goes in behind it. When the log was empty, the read returns either the
       new entry or zero, and a read that returns zero removes nothing.
   * - ``ERROR_LOG`` read that ends early
     - The entry stays in the log, and the next read of 0x60 returns it
       again. Only a transfer that clocks all 32 bits of the word removes it.
   * - Read of 0x5F, or a burst read that ends at 0x5F
     - At the SCK fall after the last data bit, the slave takes the word of
       the next address (0x60) and drives its bit 31. The log entry is not
       removed, because the master does not clock the rest of the word.
   * - Burst read that continues from 0x60 to 0x61
     - The word of 0x61 counts the entry just read as removed.
   * - Log entry added while the log holds 64 entries, also in the cycle of a
       read that removes one
     - The entry is dropped and ``ERROR_LOG_COUNT`` bit 16 is set. The bit
       stays set until a write of 1 to it or the board reset. A drop in the
       cycle of that write wins, and the bit stays set.
   * - Two error events of one domain in the same cycle, or an event while the
       previous one of its domain is still crossing into ``dec_clk``
     - One event is logged and the other is dropped. A unit 15 entry with code
       k (0 ``mem_clk``, 1 ``pix_clk``, 2 parser, 3 dispatcher) is written
       ahead of the next entry of that source that gets through. Of two
       ``mem_clk`` events in one cycle, the merge's is kept.
   * - Error events of different sources in the same cycle
     - All are logged while the log has room, one per cycle, in the order
       ``mem_clk``, ``pix_clk``, parser, dispatcher.
   * - Counter at its maximum
     - Every counter register stops at 0x7FFFFFFF until the reset of its
       domain, and 0x16 and 0x26 until the board reset. ``BLOCKS_LOST`` goes to
       0x7FFFFFFF as soon as it exceeds 0x7FFFFFEC. ``IRQ_STATUS`` bit 5
       follows bit 0 of ``MERGE_RESTARTS``, so it is no longer set once that
       counter has stopped. ``MERGE_READ_SEQ`` is not a counter and wraps.
       The lost-datagram and skipped-frame fields of the trailer, and the
       lost-datagram field of the status reply, stop at 0xFFFFFF.

Links and merge
~~~~~~~~~~~~~~~

Every datagram of the current stream that reaches the merge is counted once,
in ``MERGE_ACCEPTED``, ``MERGE_DUPLICATES`` or ``MERGE_LATE``. Datagrams and
end-of-frame messages dropped for their stream are counted in ``MERGE_LATE``.
Datagrams dropped before the merge has a stream, and end-of-frame messages of
the current stream, are not counted there.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Meeting
     - Outcome
   * - Both links deliver copies of one datagram (same stream and sequence),
       in either order or in the same cycle
     - Exactly one copy is written to the ring slot, and which link's copy is
       free. The copies are identical. The other copy is dropped before any
       SRAM write and counted in ``MERGE_DUPLICATES``, or in ``MERGE_LATE`` when
       the reader has already passed its sequence.
   * - Both links deliver the first-of-frame datagram of a new stream (head
       restart)
     - The merge switches once. It waits until each live link shows the new
       stream at its FIFO head, or has an empty FIFO and 1 ms has passed, and
       then merges the new stream at once, without waiting for the old one to
       be decoded. The old stream's slots below the known horizon, at most
       1,024 past the reader, are still handed on or declared lost, and the
       interrupted frame's remaining tiles are lost. The new stream follows
       from the lower new-stream sequence at the two heads, and its copies are
       merged as in the row above. A copy of the new stream below that
       sequence which arrives later is dropped and counted in ``MERGE_LATE``.
       Up to four switches can be waiting for the reader, and a fifth holds
       both links until the reader has ended the oldest old stream.
       ``MERGE_RESTARTS`` counts one and ``IRQ_STATUS`` bit 5 is set once.
       The log gets one entry (unit 1, code 0x02), unless the event meets a
       busy crossing (see Registers and error log).
   * - Both links deliver the first-of-frame datagram after a ``mem_clk``
       reset, when the merge has no stream
     - The merge syncs on whichever copy is decided first, which is free, and
       the other copy is a duplicate. The result is the same in either order.
   * - The two links deliver datagrams of two different newer streams (the
       head restarted twice before the switch)
     - The merge switches to the stream it saw first, while the other link's
       head waits. It then switches to the second stream once each live link
       shows it or has an empty FIFO and 1 ms has passed. Each switch counts
       in ``MERGE_RESTARTS`` and logs unit 1, code 0x02.
   * - Datagrams of a lower stream number than the current one (a spare head
       that starts below the stream in use)
     - Dropped and counted in ``MERGE_LATE`` while the current stream was seen
       on either link within the last 10 ms. After 10 ms without it, the
       next such datagram or end-of-frame message on a live link starts a
       switch as a newer stream would, with the same counts and interrupt.
       ``STATUS`` bit 11 stays set throughout.
   * - Newer-stream datagram from a port in reset
     - Dropped and counted in ``MERGE_LATE``, unless a switch is already
       pending. A port in reset cannot start a switch.
   * - The last datagram of a frame on one link and the frame's end-of-frame
       message on the other
     - The frame is ended once. Its latency is counted from whichever of the
       two reached its receive port first.
   * - Datagram on the wire while its port is in reset
     - The port does not receive it and does not count it. The other link's
       copy is merged as usual. When neither copy arrives, the slot is
       declared lost under the loss rules, and the port in reset is waited
       for only while its FIFO holds datagrams.
   * - Frame in progress when its port enters reset
     - Dropped without a commit. It is not counted, because the port's
       counters restart from zero.
   * - Datagrams committed by a port before its reset
     - Merged under the normal rules (accepted, duplicate or late) before the
       merge acknowledges the reset.
   * - Frame in progress when its port leaves reset
     - Dropped and counted as an error, normally in ``RX_FCS_ERRORS``, because
       its preamble was not seen.
   * - Datagram that arrives while the receive FIFO is full
     - Dropped whole and counted in ``RX_OVERFLOW``. The datagrams already
       committed are kept.
   * - New address setting that reaches a port while a frame is received
     - That frame is checked against the old address, the new one or parts of
       both. Every frame that starts later is checked against the new one.

SRAM access
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Meeting
     - Outcome
   * - Requests of several ports of one SRAM in the same ``mem_clk`` cycle
     - One request per cycle reaches the pins, by round robin over the ports
       on SRAM A and by a wheel of fixed shares on SRAM B, and the order
       between ports is free. The requests of each port reach the pins in the
       order of that port, and its responses come back in the same order. On
       SRAM A a port may take up to eight requests of one direction in a row.
       A waiting port is served within eight cycles on SRAM B and 18 on
       SRAM A. A write does not follow a read in the next cycle.
   * - Requests of several decode clients (the parser and the 16 decoders) in
       the same cycle
     - On SRAM B they share one port by round robin. On SRAM A the parser and
       the even decoders share one port and the odd decoders another. The order
       between clients is free. Each client's requests and responses keep its
       own order, and a waiting request is passed by at most 16 others on
       SRAM B and 8 on SRAM A. A write is answered only after the SRAM
       controller has issued it.
   * - Two ports on one SRAM word, one of them writing
     - Does not occur, so the order between ports does not change any result.
       Every area changes hands only after each response of its writer has
       come back. A ring slot is read only after all 362 of its writes and
       rewritten only after the decoders have released it. A record is read
       only after its packet's writes. A tile buffer is read by the wavelet
       only after the decoders' writes, and written again only after the
       wavelet has read it. A frame buffer is shown only after its last pixel
       write, and written again only after the raster has released it.
   * - ``mem_clk`` reset with requests in flight
     - No access reaches the pins during the reset. A write accepted before the
       reset may or may not have reached the SRAM, so the ring and both frame
       buffers count as empty after the reset.

Video port and status replies
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Meeting
     - Outcome
   * - ``VID_HTOTAL`` write during a frame
     - The line length is taken at the end of every blanking line for the
       line that follows. The active lines, the trailer line and the first
       blanking line after them keep the length of line 0, so a new value
       applies from the second blanking line on.
   * - ``VID_VBLANK`` write during blanking
     - It applies to the blanking in progress, from the next line end.
   * - Frame that reaches the 45 ms limit in the cycle in which its swap
       would be decided
     - The frame is skipped. A frame whose swap was decided in an earlier
       ``mem_clk`` cycle is sent.
   * - More than 16 frame times waiting for their frames
     - The oldest time is dropped and logged (unit 4, code 0x03). Its frame
       is then timed from its completion (unit 4, code 0x01), so its latency
       reads low.
   * - ``pix_clk`` reset while a frame is on the port
     - The frame counts as sent. ``FRAMES_OUT``, ``IRQ_STATUS`` bit 0 and a
       status reply follow as for a whole frame, although its remaining lines
       are not sent.
   * - ``mem_clk`` reset while a frame is on the port
     - The line in progress is finished with ``vid_de`` as usual, showing the
       pixels still in the line FIFO and zeros after them. The raster then
       goes to blanking without a trailer line, and no status reply is sent
       for the frame.
   * - Frame report while a status reply is on the line
     - The reply is finished unchanged. The report waits and is sent after the
       reply, or after both replies when both links are live. Two reports are
       at least ten blanking lines apart (41 us at the shortest line of 320
       clocks), because the next frame is swapped in only from blanking line
       ``VID_VBLANK`` - 2, while two replies take 1.6 us. At most one report
       therefore waits.
   * - Frame report that arrives or waits while ``tx_clk`` is in reset
     - The report is lost and no reply is sent for that frame.
   * - Frame report in the first cycles after a ``tx_clk`` reset
     - The report waits until the settings have arrived (up to 0.25 us). Its
       replies are then sent with the written addresses, or dropped when
       ``CONTROL`` bit 16 is clear.
   * - Link that goes down or comes up while a report's replies are sent
     - The ports served and flag bit 2 are fixed when the report is taken. A
       reply in progress is sent to the end.
   * - ``CONTROL`` bit 16 cleared while a reply is on the line
     - The reply is sent to the end. A report taken while the bit is clear is
       dropped without a reply.
   * - ``HEAD_*`` or ``RX_*`` address setting that reaches ``tx_clk`` while a
       reply is on the line
     - The reply is sent whole with the setting it started with. The next
       reply uses the new setting, and that is port B's reply of the same
       report when both links are live. Port B's reply takes its addresses at
       the end of the idle cycles that follow port A's reply.
