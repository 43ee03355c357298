# doldrums-j2k

A JPEG2000 Part 1 receiver for the LFE5U-85F (speed grade 8, CABGA381). Two gigabit links carry the
same UDP codestream from a fluoroscopy detector head. The receiver merges them, decodes the
1536 x 1536, 12-bit, 30 frame/s lossless stream with sixteen tier-1 decoders, survives corrupted
streams and drives a 3.3 V parallel video port, with two external synchronous SRAMs and an SPI
register bus. The RTL is SystemVerilog. A C++17 bit-exact model, with an encoder for the detector
profile, gives the expected output of every test.

The ports, link format, memory layouts, video raster and registers are in `doc/interface.rst`, the
units and their rules in `doc/spec.rst`, the review findings and their tests in
`doc/design_review.rst`, and the hand-off plans in `doc/pin_plan.rst`, `doc/clock_reset_plan.rst` and
`doc/floorplan.rst`. `runs/` keeps a record of each run that decided something.

## Running

    make test        # what CI runs (.ci/run), ends with "N passed, N failed"
    make full        # full-size simulation, figures, synthesis, place and route on seeds 1 to 4,
                     # and the four-decoder diagnostic place and route
    make model       # Murphi models of the path merge (needs the rumur package)
    make lint | synth | pins | pnr SEED=n | ooc UNIT=name FREQ=MHz

`.ci/run` installs the Debian packages it uses (make, g++, python3, libopenjp2-tools) and runs
`make test` with an empty HOME. yosys with `read_slang`, nextpnr-ecp5, ecppack, Verilator 5 and
Icarus Verilog 13 are taken from the path and checked first. Results of long stages are kept in
`build/` and redone when the content of their inputs changes.

## State

The code tested by the last local clean-clone CI run is commit `ff7fa19`. Later commits change
documents and run records, and drop one alias wire from `sram_ctrl_core` (lint, `make platform-test`,
its planted fault and its four-state check were run on that). Each figure below names its run in `runs/`.

Met:

- The whole design fits the LFE5U-85F: 74,772 of 83,640 logic cells (89%) and 138 of 208 DP16KD in the
  netlist that CI packs and place and route uses (`make pack`). A flat netlist packs to 71,304 cells
  (85%) but did not finish routing (`runs/2026-12-20-area-cuts.rst`). Block RAM is under the limit
  of 153.
- The whole design is placed and routed on four seeds with no hold violation, every clock crossing
  inside its destination period, `tx_clk` and `pix_clk` met on all seeds and both receive clocks on
  seeds 3 and 4, and the configuration of seed 3 packs into a bitstream
  (`runs/2026-12-20-full-pnr.rst`).
- The full main path decodes full-size frames bit-exactly: three 1536 x 1536 frames of the clean paced
  stream pass at the pins with all sixteen decoders (`runs/2026-12-20-full-size-bench.rst`).
- Every port has its ball and I/O standard, no bank mixes 2.5 V and 3.3 V, and the receive clocks sit
  on PCLK balls (`make pins`: 190 port bits, 0 faults against the device database).
- The top-level bench runs every design-review scenario on the integrated design. 30 of 37 pass
  bit-exactly, among them every single-domain reset with `mem_clk` included, both head-restart cases
  of DR-05, the DR-09 skews and both DR-12 cases. The other seven are listed misses in
  `tb/top/known_misses.txt` (`runs/2026-12-20-top-bench.rst`).
- The model decodes and is decoded by OpenJPEG bit-exactly, loss on one link degrades no frame, and
  every tile damaged on the links is flagged.
- `t1_decoder` meets 125 MHz out of context (DR-11) on the default seed (133.1 MHz) and on seeds
  1 to 3 (127.3, 129.9 and 126.0 MHz) with its cycle count unchanged, and its four-state run passes
  (`runs/2026-12-21-tier1-timing.rst`).
- `make model` passes: every case of both Murphi models finishes in under five minutes (134 s at most on two
  threads), and three broken copies are caught.
- CI plants the faults of `tests/mutations.tsv` in copies of the design, its constraints and its flow,
  and every live row is caught.

Open (known issues):

- Logic has no limit of its own in the requirements (their "under 74%" is the block RAM limit, 153 of
  208 DP16KD, which holds at 138). Logic use is reported as a figure, 89% of the device, and is cut only
  where that serves routing or timing.
  The timing change of `runs/2026-12-21-tier1-timing.rst` adds 123 cells a decoder (1,970 in all),
  which the placed figures above do not include yet.
- `dec_clk` reaches 68.8 to 73.2 MHz against 93.75 MHz and `mem_clk` 93.5 to 105.9 MHz against
  150 MHz on every seed, and one receive clock misses on seeds 1 and 2. The worst paths run through the
  dispatcher's combinational done handshake across the decoder array and through the merge's 32-bit
  sequence compares. No seed passes `make pnr`, so the bitstream was packed by hand.
- Out of context, `idwt53` reaches 176.8 MHz, `path_merge` 146.9 to 155.9 MHz on the default seed and seeds 2 to 7 and `frame_seq` 190.0 MHz
  against 200 MHz (DR-13), `tx_status` 158.9 MHz against 167 MHz. `path_merge` is below its 150 MHz in-system clock on its own on three of those seeds, and
  the restart rules of DR-21 cost it about 4% against the same seeds before them (149.4 to 164.6 MHz).
- A bridge client hands over one request every third `dec_clk` cycle since the ready path was
  registered. By arithmetic, not by a run, the readout of a code-block then costs about 2.4 M more
  decoder cycles a frame, which would put the noisy scene near 42 M cycles against the 40 M budget.
- A `mem_clk` reset now restarts the parser, dispatcher and decoders, so `PARSER_RESYNCS`,
  `PARSER_HEADER_ERRORS`, `BLOCKS_ROLLED_BACK` and `BLOCKS_LOST` count from it, which the model does
  not do.
- `dr01_drop_fifo_busy` and `skipped_frame_reuse` differ from the model's timing. With the bench's decoder hold,
  `dr10_collimated_stall` and `murphi_c2_held_slot_restart` pass, while `murphi_c3` and `murphi_c4` read
  low latencies for the frames whose time reports the 8-entry queue of `frame_seq` dropped. A port
  reset in mid-burst rejoins sooner in the RTL than in the model (`reset_rx_a_in_burst`). One guard bit cannot code some images (DR-20).
- The four-state run of the whole top level cannot run, because Icarus 13 rejects constructs in
  `path_merge` and `spi_slave`, and the unit harness cannot drive the array ports of
  `tx_status` (`tb/unit/known_misses.txt`). Line coverage was last measured at 90.2% before these changes,
  and the gate-level run covers `t1_decoder` only.
- The SRAM and RGMII timing budgets rest on assumed part and board figures, marked as assumed in the
  specification. No hardware has been run. `make test` now runs its stages side by side in the
  order they need. A clean-clone run of commit `86fd8d2` held to two cores took 27.8 minutes (17
  stages passed), over the 20-minute aim. Synthesis (977 s) and the top-level bench (933 s) are the
  longest stages. The serial run before took 38 minutes.
