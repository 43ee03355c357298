Floorplan
=========

We constrain the placement and routing of only the 72 SRAM read capture
registers, because the read budget of the specification allows little
spread in the route from pad to capture. Before placement each register is
fixed to the free flip-flop whose fastest route from its pad comes nearest
the middle of the window (``constraints/capture_place.py``), and before
routing that route is bound and locked (``constraints/capture_route.py``).
``flow/pnr.sh`` applies both on every run. The registers land two to seven
columns or rows in from their pads. The pin plan fixes where each interface enters
the device, and the placer is left to pull every other unit towards its pins
and its block RAMs. This note gives where the units are expected to land and
why, so that a routed result can be judged against it.

Device grid
-----------

The LFE5U-85F has a grid of 127 columns by 96 rows of tiles. In the Trellis
database the I/O banks of the CABGA381 package lie on the edges as follows.

.. list-table::
   :header-rows: 1

   * - Bank
     - Edge
     - Tiles
     - Use
   * - 0
     - top, left half
     - row 0, columns 4 to 65
     - video, SPI, reference clock
   * - 1
     - top, right half
     - row 0, columns 69 to 121
     - SRAM B lane 3, address, ADV/LD
   * - 2
     - right, upper
     - column 126, rows 11 to 44
     - SRAM B lanes 0 to 2
   * - 3
     - right, lower
     - column 126, rows 47 to 92
     - both RGMII PHYs
   * - 6
     - left, lower
     - column 0, rows 47 to 92
     - SRAM A lane 3, address, control
   * - 7
     - left, upper
     - column 0, rows 11 to 44
     - SRAM A lanes 0 to 2, clock, byte writes
   * - 8
     - bottom, left
     - row 95, columns 4 to 18
     - flash, LEDs

Bank 4 (bottom right) has no balls in this package. The 208 DP16KD sit in
four rows of block RAM tiles (rows 22, 46, 70 and 82). The
multiplier rows are not used.

Expected placement
------------------

- The decoder array holds 112 of the 208 DP16KD (seven per decoder) and most
  of the logic, so it takes the middle of the device across the block RAM
  rows at 46 and 70. The dispatcher and the parser sit next to it, because
  their job and event buses run to all sixteen decoders.
- SRAM A serves the decoders (through ``u_bridge_a0`` and ``u_bridge_a1``)
  and the wavelet. Its controller and bridges land near banks 6 and 7 on the
  left edge, with the I/O registers in the pins' own cells.
- SRAM B serves the merge, the parser and decoder ring reads, the wavelet
  and the frame sequencer. Its controller lands near the corner of banks 1
  and 2, top right.
- The receive ports sit near bank 3 on the right edge, because their input
  registers are in the I/O cells and their receive FIFOs are block RAMs. The
  merge lies between them and SRAM B, on the right side.
- The wavelet (nine DP16KD) reads SRAM A on the left and writes SRAM B at the
  top right, so it is expected in the upper middle. The frame sequencer and
  the line FIFO lie between SRAM B and the video pins, and ``video_out`` sits
  near bank 0 at the top left.
- The register bus and the clock and reset block have no strong pull. In the
  run with stub units nextpnr put the two PLLs in the top corners (``EHXPLL_UL`` and
  ``EHXPLL_UR``).

The longest unit-to-unit wires are then those between the decoder array and
the two SRAM controllers. Each bridge crosses through asynchronous FIFOs, so
we expect it to land near its controller and leave the long wires on the
``dec_clk`` side, which runs at 93.75 MHz.

Placement runs
--------------

``tools/placement_png.py`` draws a routed netlist (written by nextpnr-ecp5
with ``--write``) as a PNG of the tile grid, with every placed cell coloured
by its top-level instance and the banks in grey on the edge.

A top level with stub units was placed first. On it (nextpnr-ecp5
seed 1, static placer, 1,347 placed cells) the I/O cells sit in the banks of
the pin plan, SRAM A on the left edge, SRAM B on the top right and right upper
edge and the PHYs on the right lower edge, and the remaining logic (bridges,
receive FIFOs, clock and reset block) forms one cluster near the centre of the
device.

The first synthesis of the full design maps to 84,744 LUT4, 9,193 CCU2C, 1,161
``TRELLIS_DPR16X4``, 50,738 flip-flops and 102 DP16KD. That is more LUT4 than
the 83,640 of the device before the carry chains and LUT RAM are counted, so
the design cannot place until the units shrink (the record of the
full-design fit runs shares the total out by unit). On that netlist nextpnr-ecp5 (seed 1,
static placer) stops earlier, in packing, because it cannot put the tristate
register ``float_q`` of the SRAM B pin wrapper, marked ``syn_useioff``, into
the I/O logic. The packing faults of later sources are listed in the
specification, section Packing faults.

A build with four of the sixteen decoders (``make pnr-diag``) has since been
placed and routed as a diagnostic. There the SRAM A controller sits by banks
6 and 7 and SRAM B by banks 1 and 2, as expected above, while the four
decoders split into a top-left and a bottom-left region with the bridges at
the top centre. The worst ``dec_clk`` path of that run crossed the device
through the bridge arbiter, from a decoder's request valid to another's
ready. The bridge now buffers each client's requests behind a registered
ready and registers the granted request per group of four clients, so no
path runs from one client through the arbiter to another.

The first full place and route (four seeds, 89% of the logic cells) placed
the decoder array over the left two thirds of the die, with the wavelet,
merge, parser, frame sequencer and video units between it and banks 1 to 3 on
the right, the receive ports and register bus in the lower right near banks 3
and 4, and the bridges in two strips inside the decoder array. The SRAM A controller stays by
banks 6 and 7, and SRAM B by banks 1 and 2. The worst ``dec_clk`` path then
ran through the dispatcher's done handshake across the decoder array, which
has since been registered.

The run of commit ec10e2d (94.6% of the logic cells, seed 1 drawn in
``runs/2026-12-21-full-pnr-placement.png``) keeps the same arrangement: the
decoder array over the left two thirds, the bridges spread through it, the
parser, merge and wavelet in the upper right by banks 1 and 2, and the frame
sequencer, status replies and register bus in the lower right by banks 3 and
4. No unit is held in a region, because no unit region has been shown to help. The
worst ``dec_clk`` paths now run from a bridge A response register across
the array into a decoder's read handling (4.3 ns of routing), and the worst
``mem_clk`` paths from the bridge B request FIFO into the SRAM B arbiter and
from the ``mem_clk`` reset register into reset-gated ready logic.

Region constraints were tried once. On the run of commit c514a3c the static
placer split several decoders, leaving the MQ coder and bit stream unit 20 to
60 tiles from the decoder's core, so ``constraints/floorplan.py`` gives each
decoder a region (decoders 0 to 3 in rows 1 to 30, 4 to 7 in rows 31 to 54,
8 to 15 in rows 55 to 94, each a slice of the columns). ``flow/pnr.sh``
applies it when ``FLOORPLAN`` names the script. On commit b2475f1 (96% of the
logic cells) the placer could not legalise with it: seed 1 stopped with
"Unable to find legal placement for all cells" and seeds 2 to 4 did not leave
the final legalisation in 15 to 20 minutes (record of the place and route of
b2475f1). The flow therefore runs without decoder regions, and the decoders' long
internal paths were shortened in the RTL instead.

The run of commit 95af1da (98.0% of the logic cells, seed 1 drawn in
``runs/2026-12-23-pnr-95af1da-placement.png``) keeps the decoder array over the
left two thirds of the die. The two SRAM A bridges and bridge B lie in a band
across the middle, the parser, merge and wavelet by banks 1 and 2, the frame
sequencer and register bus in the lower right with the receive ports by bank
3, and the SRAM A controller on the left, inside the array near bank 7. The
remaining ``mem_clk`` failures lie in the receive FIFOs' read side, the frame
sequencer, the SRAM cores and the merge. The ``rgmii_a_rxc`` failures of seeds
1 and 3 start at a configuration register and a FIFO pointer synchronizer of
port A placed 40 or more columns away from the logic they feed.

The pictures are drawn from the routed netlist with:

.. code-block:: sh

   tools/placement_png.py routed.json placement.png
