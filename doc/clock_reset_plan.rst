Clock and reset plan
====================

The receiver has seven clock domains. Two PLLs make five of them from the
25 MHz board oscillator, and the two PHYs supply the receive clocks. Every
unit has ports in one domain only, and the top level joins domains only
through the crossings listed below.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Setting
     - Frequency
     - Out-of-context target
   * - ``ref_clk``
     - board oscillator on B11 (PCLKT0_0)
     -
     - 25 MHz
     -
   * - ``rx_a_clk``, ``rx_b_clk``
     - ``rgmii_a_rxc`` on L19, ``rgmii_b_rxc`` on L20 (PCLK balls)
     -
     - 125 MHz
     - 167 MHz
   * - ``mem_clk``
     - PLL0 CLKOP
     - VCO 750 MHz / 5
     - 150 MHz
     - 200 MHz
   * - ``sram_rd_clk``
     - PLL0 CLKOS
     - VCO / 5, 13 FPHASE steps (2.17 ns) after ``mem_clk``
     - 150 MHz
     - none, it clocks only the 72 read capture registers beside the SRAM data pads
   * - ``dec_clk``
     - PLL0 CLKOS2
     - VCO / 8
     - 93.75 MHz
     - 125 MHz
   * - ``tx_clk``
     - PLL0 CLKOS3
     - VCO / 6
     - 125 MHz
     - 167 MHz
   * - ``pix_clk``
     - PLL1 CLKOP
     - VCO 625 MHz / 8
     - 78.125 MHz
     - 104 MHz

Every out-of-context target is 4/3 of the system frequency, so that a unit
that closes alone keeps a quarter of its period for the routing of the full
device.

PLL settings
~~~~~~~~~~~~

PLL0 runs with CLKI_DIV 1, CLKFB_DIV 6 and internal feedback from CLKOP, so
its phase detector sees 25 MHz and its VCO runs at 750 MHz. One FPHASE step
is 1/8 of a VCO cycle, 167 ps. A zero phase offset is CPHASE = DIV - 1.

PLL1 could reach 625 MHz with CLKOP feedback only by dividing the input by 8,
which leaves its phase detector at 3.125 MHz, the lowest the device accepts.
We therefore feed it back internally through its otherwise unused CLKOS
divider (/5, 125 MHz) with CLKFB_DIV 5, which keeps the phase detector at
25 MHz. Both VCOs lie inside the 400 to 800 MHz range of the device.

The ``sram_rd_clk`` phase comes from the SRAM read budget of the
specification, which counts the input buffer and the route from each data
pad to its capture register. At 13 steps every pad to capture delay must lie
between 1.13 and 2.06 ns. The capture registers are fabric flip-flops, each
placed and routed from its pad before the rest of the design (see the
floorplan), and ``flow/pnr.sh`` checks the window on the routed design. The phase is the ``SRAM_READ_PHASE`` parameter of ``clock_reset``,
set in ``receiver_top``, and must be set again once data sheet figures
replace the assumed ones.

The RGMII transmit clock ``txc`` is ``tx_clk`` through an ODDRX1F and a
DELAYG of 80 steps (2.0 ns at an assumed 25 ps per step, a quarter period), so its edges sit in the
middle of the data. The receive clocks ``rxc`` arrive edge-aligned with their data, because the PHYs
are strapped for plain RGMII, and the insertion delay of the PCLK input and the global network places
the IDDRX1F sampling point inside the data window (specification, section Other interfaces). The video clock ``vid_clk`` and both SRAM clocks are their
domain clocks inverted through an ODDRX1F.

Clock crossings
---------------

Each crossing is made safe by its synchronizer, and the specification
(section Crossings) gives the bound that each needs on the routed delay of
its unsynchronized data. The table below groups the crossings by clock pair.
The worst routed paths are those of seed 3 of the first place and route of
the whole design (commit 4f88e73, record of the first full place and route).
On every seed ``flow/pnr.sh`` runs ``flow/crossings.py``, which lists every
crossing of the netlist with its synchronizer, FIFO or handshake and its
routed delay, and fails the seed on an unsynchronized crossing, on logic of
several registers ahead of a synchronizer, or on a bus whose worst routed
delay exceeds one source clock period. On the place and route of commit
c514a3c it found none of these on any of the four seeds (record of the place
and route of commit c514a3c).

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Crossing
     - Worst routed path
   * - ``rx_a_clk``, ``rx_b_clk``
     - ``mem_clk``
     - receive FIFO (``async_fifo``, 1,024 x 36, commit mode), clock watch
       (receive clock / 4), port reset state
     - 1.48 ns, 1.38 ns
   * - ``mem_clk``
     - ``rx_a_clk``, ``rx_b_clk``
     - port hold synchronizer (three stages), FIFO read pointer
     - 2.54 ns, 2.55 ns
   * - ``dec_clk``
     - ``rx_a_clk``, ``rx_b_clk``
     - port addresses (``config_sync``)
     - 2.85 ns, 1.62 ns
   * - ``rx_a_clk``, ``rx_b_clk``
     - ``dec_clk``
     - port counters (``stat_mirror``), ``link_up`` (``sync_bit``)
     - 4.80 ns, 4.97 ns
   * - ``dec_clk``
     - ``mem_clk``
     - bridge request FIFOs (32 deep), tile job FIFO (63 x 16), release
       sequence (``handshake_sync``), ``link_down`` and soft resets
     - 1.54 ns
   * - ``mem_clk``
     - ``dec_clk``
     - bridge response FIFOs, write answer counts of the SRAM A bridges
       (``sync_bit``), slot token FIFO (127 x 16), tile buffer
       return FIFO (3 x 16), counters (``stat_mirror``), error events
       (``event_sync``), interrupt pulses (``pulse_sync``), stream lock,
       ``mem_clk`` domain in reset
     - 6.06 ns
   * - ``mem_clk``
     - ``pix_clk``
     - line FIFO (13 x 1,024, one DP16KD), ``mem_clk`` domain in reset
       (``sync_bit``)
     - 3.49 ns
   * - ``pix_clk``
     - ``mem_clk``
     - ``raster_ready`` and ``pix_clk`` domain in reset (``sync_bit``),
       ``frame_started`` and ``frame_sent`` (``pulse_sync``)
     - 3.38 ns
   * - ``dec_clk``
     - ``pix_clk``
     - ``VID_HTOTAL``, ``VID_VBLANK`` and the video enable (``config_sync``),
       soft reset
     - 1.33 ns
   * - ``pix_clk``, ``tx_clk``
     - ``dec_clk``
     - domain in reset (``sync_bit``), ``in_active``, video error events
       (``event_sync``)
     - not reported, 1.99 ns
   * - ``dec_clk``
     - ``tx_clk``
     - replies enable, head and port addresses (``config_sync``), live
       links (``sync_bit``), soft reset
     - 1.50 ns
   * - ``mem_clk``
     - ``tx_clk``
     - frame report for the status replies (``handshake_sync``, 150 bits)
     - not reported
   * - pins
     - ``dec_clk``
     - ``phy_a_int_n``, ``phy_b_int_n`` (``sync_bit``), SPI pins (synchronizers
       of ``spi_slave``)
     -
   * - ``sram_rd_clk``
     - ``mem_clk``
     - fixed-phase move of SRAM read data, limit 4.2 ns
     - 1.38 ns

That run's table gives no ``pix_clk`` to ``dec_clk`` and no ``mem_clk`` to
``tx_clk`` figure, and it lists a ``tx_clk`` to ``mem_clk`` path of 0.94 ns
that matches no crossing of the table. On the run of commit c514a3c the
``sram_rd_clk`` transfer was 1.33 to 1.49 ns on the four seeds. The
``sram_rd_clk`` to ``mem_clk`` transfer is the only one that is not
synchronized. It is a fixed-phase move of 4.50 ns (one period less the
2.17 ns phase), less an assumed 0.3 ns skew between the two PLL outputs and
the setup time, and ``flow/timing_report.py`` fails the run when its routed
path exceeds 4.2 ns.

Synchronizers
~~~~~~~~~~~~~

Every crossing is built from the cells of ``rtl/lib`` and ``rtl/top`` below.
Each synchronizer register carries ``keep`` and ``async_reg``, so yosys
neither merges nor retimes it.

.. list-table::
   :header-rows: 1

   * - Cell
     - Construction
     - Reset behaviour
   * - ``sync_bit``
     - two flops, three for the port hold
     - optional asynchronous reset to a set value, initial value the same
   * - ``sync_reset``
     - three flops
     - asserted asynchronously, released on the third edge
   * - ``pulse_sync``
     - toggle in the source, two flops each way
     - the toggle and its copy have no reset, so a reset of one side makes no
       edge, and pulses are dropped while either side is in reset
   * - ``handshake_sync``
     - four-phase request and acknowledge, two flops each way, data held
       from the request until the acknowledge
     - request, acknowledge and data have no reset, so a reset of one side
       leaves a legal phase, ``src_ready`` comes from a flop cleared by the
       source reset, and no ``dst_valid`` is raised in reset
   * - ``config_sync``
     - ``handshake_sync`` of the whole value, repeated
     - the destination holds the reset value until the first value arrives
       (``dst_loaded``)
   * - ``stat_mirror``
     - one counter at a time, toggle request and acknowledge, two flops each
       way, index and value held until the acknowledge and captured into
       ``dec_clk`` registers
     - a request met during the source reset is acknowledged without a
       write, and the words read ``STALE``
   * - ``event_sync``
     - ``handshake_sync`` of 29 bits (flag, unit, code, frame)
     - events met in reset or on a busy handshake are dropped and flagged
   * - ``async_fifo``
     - Gray pointers through ``sync_bit``, or in commit mode the committed
       pointer as one value through a four-phase handshake
     - pointers have no reset. A write side in reset drops its uncommitted
       words and takes words again four clocks after its release, and a read
       side discards every visible entry (specification, section
       Asynchronous FIFO)

Resets
------

Every domain has one reset, asserted asynchronously and released after three
edges of its own clock (``sync_reset`` in ``clock_reset``). In ``mem_clk``
that root reset drives only local copies, one register each, which the large
units take (see Reset copies below). The decode side of ``dec_clk`` has a
second reset, derived from the first (see Decode work reset below). A reset
requested while its clock runs is first brought into that domain, so its
assertion also falls just after a clock edge. Only a stopped receive clock,
the board reset and a loss of PLL lock assert a reset with no relation to the
clock.

.. list-table::
   :header-rows: 1

   * - Domain
     - Asserted by
     - Released
   * - all
     - ``reset_n`` low or PLL0 out of lock
     - per domain, three edges after both are good, four in ``mem_clk``
   * - ``dec_clk``
     - the reset of all domains only, because the register bus runs on it
     - three ``dec_clk`` edges
   * - ``mem_clk``
     - ``SOFT_RESET`` bit 2, held 32 ``mem_clk`` cycles
     - four edges after the hold (three in ``sync_reset``, one in the copy)
   * - ``tx_clk``
     - ``SOFT_RESET`` bit 4, held 32 ``tx_clk`` cycles
     - three edges after the hold
   * - ``pix_clk``
     - ``SOFT_RESET`` bit 3, PLL1 out of lock
     - three edges after the hold and lock
   * - ``rx_a_clk``, ``rx_b_clk``
     - no clock edge for 2 us (300 ``mem_clk`` cycles of a quarter-rate copy
       of the receive clock), ``link_down``, ``SOFT_RESET`` bit 0 or 1
     - after the merge acknowledges and the clock has run for 100 us
       (15,000 ``mem_clk`` cycles), and ``rx_port`` itself once its
       addresses have arrived

The clock watch, the port hold and the soft-reset pulses of the receive ports
run in ``mem_clk`` on a reset of their own (``mem_base_n``), which only the
board reset and PLL0 lock assert. A ``mem_clk`` soft reset therefore leaves
the receive ports running and their holds where they were.

Reset copies
~~~~~~~~~~~~

The ``mem_clk`` reset reaches several thousand flip-flops spread over the
die. On the place and route of commit c514a3c the single net from the
synchronizer took 6.5 ns into the wavelet on seed 1 (record of that run).
Since commit 84384fd each large unit therefore takes its own copy
(``reset_copy``), one register asserted with the root and released one edge
after it, and the rest of the domain shares one more copy. Every part of the
domain leaves reset in the same cycle.

.. list-table::
   :header-rows: 1

   * - Copy
     - Loads
   * - ``u_merge_reset``
     - ``path_merge``
   * - ``u_idwt_reset``
     - ``idwt53``
   * - ``u_seq_reset``
     - ``frame_seq`` except its frame reader
   * - ``u_seq_read_reset``
     - the frame reader of ``frame_seq`` (read issue, word and line queues,
       unpacking, trailer and read credits), since commit 24edb88
   * - ``u_sram_a_reset``, ``u_sram_b_reset``
     - ``sram_ctrl`` of SRAM A and of SRAM B
   * - ``u_mem_reset``
     - ``tick_gen``, the ``mem_clk`` sides of every FIFO, handshake, pulse
       and level synchronizer, counter mirror and event crossing, the
       ``mem_clk`` sides of both bridges, and the ``mem_clk`` reset flag into
       ``pix_clk``

``flow/synth.sh`` keeps the hierarchy of every ``reset_copy`` instance, so
yosys cannot merge the seven registers, which have equal inputs, into one
(commit a4b8e63 matches the per-instance module names that ``read_slang``
gives them).

The ``dec_clk`` copy of the ``mem_clk`` reset state (``mem_in_reset``,
``STATUS`` bit 6, the bridge flush and the tile job hold) is synchronized
from the root, which is released one ``mem_clk`` edge (6.67 ns) before the
copies. Its two-flop synchronizer passes a change no earlier than one
``dec_clk`` period (10.67 ns) after the first flop takes it, so ``dec_clk``
never sees the domain out of reset before the copies are.

The other domains have no copies. The frame sequencer registers the
``pix_clk`` reset flag once more next to its loads (commit c514a3c), so it
sees a ``pix_clk`` reset one ``mem_clk`` cycle after the synchronizer.

Release order
~~~~~~~~~~~~~

After the board reset and PLL0 lock, the domains leave reset in this order:

#. ``dec_clk`` and ``tx_clk``, each three edges of its own clock after both
   conditions hold, and ``mem_clk`` four edges after.
#. ``pix_clk``, three edges after PLL1 has locked as well.
#. The decode work of ``dec_clk``, 64 ``dec_clk`` cycles after ``mem_clk``
   has left reset.
#. ``rx_a_clk`` and ``rx_b_clk``, each once the merge in ``mem_clk`` has
   acknowledged the empty receive FIFO and its receive clock has run for
   100 us. ``rx_port`` leaves reset one receive clock later than the FIFO's
   write side, once its addresses have arrived through ``config_sync``.

No order among the first group is needed, because every crossing holds its
port closed while either side is in reset. The receive ports come last so
that the merge is running before the first datagram is committed.

Ready and valid from registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A reset net used as data reaches every load across the die. The crossings
therefore never gate a ready or valid with a reset:

- ``async_fifo`` clears ``wr_ready`` through a flip-flop whose asynchronous
  reset is the write-side reset, and ``handshake_sync`` does the same for
  ``src_ready`` (commit f39d713).
- ``async_fifo`` drives ``rd_valid`` from a flip-flop, and ``rd_ready`` only
  selects between two output-entry enables decoded from registers (commit
  a971255).
- Each SRAM controller decides its round robin a cycle ahead as a one-hot
  grant from the registered entry counts of its port buffers, and registers
  the write bit of the chosen entry for the turnaround test (commit
  4c5a62d). No path runs from a client's ``req_valid``, or from a reset, into
  the grant of the same cycle.
- The frame sequencer registers its tile grid mask every cycle (commit
  84384fd), from local copies of the grid fields since commit 720bb35.
  ``idwt53`` sets the tile fields at least two cycles before it asks and
  holds them to the grant, so the mask of the cycle before a grant belongs to
  the granted tile. A simulation check in ``frame_seq`` stops on a grant whose
  fields changed in the two cycles before.
- The receive ports' reset flags reach the merge from a register (commit
  720bb35), one ``mem_clk`` cycle after the OR of the hold and the
  synchronized port reset.
- ``handshake_sync`` takes its capture enable from a register, a cycle after
  the acknowledge rises (commit 24edb88). The source holds its data until it
  has seen the acknowledge fall, so the capture still takes stable data, and
  every handshake delivers one destination cycle later.
- The receive FIFO's read hold and write live flags are the last stages of
  their settle chains (commits 720bb35 and 24edb88), so the issue and
  pointer logic see registers.

Decode work reset
~~~~~~~~~~~~~~~~~

The parser, the dispatcher, the sixteen decoders and the ``dec_clk`` read
sides of the slot token FIFO and the tile buffer return FIFO are reset by
``work_rst_n`` instead of ``dec_rst_n``. It is a ``dec_clk`` register,
cleared asynchronously by ``dec_rst_n`` and otherwise loaded with the inverse
of ``tile_jobs_held``, which is high while ``mem_in_reset`` is seen in
``dec_clk`` and for 64 cycles after it falls. A ``mem_clk`` soft reset
therefore restarts the decode side too, and the parser and dispatcher
counters (0x44 to 0x47) start again from zero.

The decode side must stay in reset for the 64 cycles because both bridges
use that time to answer the requests they accepted before the ``mem_clk``
reset, with zero data, at most 35 ``dec_clk`` cycles after the reset is seen.
No answer can then reach a client that has already restarted. The reset comes
from a register so that it cannot glitch, and it is released synchronously
like every other reset. The register bus, the link state and
``RX_LINK_DROPS`` stay on ``dec_rst_n`` and are not disturbed.

Port reset handshake
~~~~~~~~~~~~~~~~~~~~

The handshake runs in ``mem_clk``. ``rx_in_reset[p]`` rises with the request
and stays high until the receive domain is out of reset again. The merge
stops port p at a datagram boundary, drains what the port had committed, and
then holds ``rx_flush_ack[p]`` high until ``rx_in_reset[p]`` falls. The hold
reaches the receive domain through a three-stage synchronizer, which a dead
clock forces high asynchronously, so the domain never leaves reset on a
stale sample when its clock comes back. A port reset drops the uncommitted
words of the receive FIFO and never moves its committed write pointer, so the
merge can never see a torn datagram.

Effects and open ports
~~~~~~~~~~~~~~~~~~~~~~

What each domain reset does at the ports and registers is given in the
interface note, section Resets, and at unit level in the specification,
section Resets of one domain. In every case a port whose logic is in reset
takes no transfer: an ``async_fifo`` side in reset holds ``wr_ready`` or
``rd_valid`` low, a handshake or pulse synchronizer drops requests in reset,
the SRAM controllers make no access while ``mem_clk`` is in reset, a bridge
takes no request from the first ``dec_clk`` cycle of a ``mem_clk`` reset until
it has answered every request accepted before it, and the
SPI slave ignores a transfer until it has seen ``spi_cs_n`` high after its
own reset.
