SRAM B wheel
============

In a line-rate burst on both links, with frames decoded and shown at the same
time, the receive FIFOs overflowed behind the ring writer and the merge lost
two datagrams more than the stimulus. SRAM B served its four ports by round
robin. With every port requesting, a round was R0 W1 idle R2 W3 idle, so each
port got one grant in six cycles (25.0 M words/s), and the ring writer needs
29.9 M words/s for one link at line rate. The 90.2 M words/s total of a burst
fits the controller, but nothing kept the ring writer at its own rate.

Fix
---

``sram_ctrl_core`` takes an optional wheel (``SLOTS``, ``WHEEL``). SRAM B
visits ports 0, 2, 0, 1, 1, 1, 3, 3, so reads and writes are grouped and a
full turn pays one turnaround. Under full load each turn takes nine cycles:
three grants for the ring writer (50.0 M words/s), two each for the video
reader and the pixel writer (33.3 M) and one for the bridge (16.7 M). SRAM A
keeps the round robin with runs of eight, whose code is unchanged. The
arithmetic for every client is in the specification (sections SRAM B shares
and External SRAMs). RTL of commit b2c0320.

The controller bench now runs with the SRAM B wheel. Under full load with the
SRAM B directions it counts each port's grants in 3,600 cycles and requires
2, 3, 1 and 2 in nine cycles on ports 0 to 3. Built with ``SLOTS=0``, which
is the old round robin, it fails::

    sram_ctrl_tb: full load, port 1: 600 grants in 3600 cycles, at least 1197
    305064334 ERROR port 1: 600 grants under full load, below its share of 3 in 9 cycles

and with the wheel it passes at both board delays::

    sram_ctrl_tb: full load, port 0: 800 grants in 3600 cycles, at least 798
    sram_ctrl_tb: full load, port 1: 1200 grants in 3600 cycles, at least 1197
    sram_ctrl_tb: full load, port 2: 400 grants in 3600 cycles, at least 399
    sram_ctrl_tb: full load, port 3: 800 grants in 3600 cycles, at least 798

Out of context
--------------

``make ooc UNIT=sram_ctrl_core FREQ=200`` with ``OOC_PARAMETERS`` set to the
instance parameters, on the default seed of the static placer::

    mem_clk                         225.38    200.00  met     (SLOTS=8 WHEEL=64'h33111020)
    mem_clk                         223.71    200.00  met     (PORTS=3 ADDR_BITS=19 RUN=8)

The figure moves a lot with the netlist. The eight rotations of the same
wheel, which give the same shares, reached 208.3 to 227.3 MHz. With the SRAM A
parameters, earlier arrangements of the same source reached 180.1 to 218.0
MHz with the same 319 logic cells and 556 FF as before. The wheel now sits in
its own block at the end of the module, where SRAM A is back at its earlier
figure, and ``receiver_top`` uses the rotation that starts at the video reads
(225.38 MHz, 231.32 in the arrangement before the move).

Top level
---------

``burst_both_links_skew`` (four 256 x 256 frames at line rate on both links,
link B 80 us behind) was run from the merge of this branch with the scenario's
branch at 9425221, seeds 1 and 2, with ``--merge-profile 0.1``. The same
vectors ran on the old round robin for comparison.

.. list-table::
   :header-rows: 1

   * - Figure
     - Round robin
     - Wheel
   * - Controller bench, grants in 3,600 cycles of full load, ports 0 to 3
     - 600, 600, 600, 600
     - 800, 1,200, 400, 800
   * - ``sram_ctrl_core`` out of context, SRAM B parameters
     - 219.78 MHz, 402 logic cells, 695 FF
     - 225.38 MHz, 416, 699
   * - ``sram_ctrl_core`` out of context, SRAM A parameters
     - 223.71 MHz
     - 223.71 MHz
   * - ``burst_both_links_skew``, slot write from 2.7 to 3.3 ms
     - 3.01 to 5.09 us
     - 2.98 to 4.84 us
   * - ``burst_both_links_skew``, verdict and registers (both seeds)
     - PASS, ``RX_OVERFLOW`` 0 and 0, ``MERGE_LOST`` 4, ``FRAMES_DEGRADED`` 3
     - the same

Both runs read the same registers at the end::

    0x15=0 0x25=0 0x30=284 0x31=3 0x32=247 0x33=4 0x40=4 0x41=3 0x42=0 0x43=3 0x44=4 0x45=0

Open and unchecked
------------------

- The committed scenario does not reproduce the fault. At 256 x 256 the
  video reader takes 0.03 grants a cycle, so SRAM B is never loaded as in the
  failing run (slot writes of 10.0 to 13.6 us, ``RX_OVERFLOW`` 2 and 9), and
  the old round robin passes it too. The shares are shown by the controller
  bench and by arithmetic only.
- In seed 1 the merge profile counts one overflow pulse per port in its first
  0.1 ms, on both RTLs, while the ``RX_OVERFLOW`` registers read 0 at the end.
  We did not trace it.
- No full-size run (``burst_ring_full`` at 1536 x 1536), no place and route
  and no CI top-level list were run on the wheel.
