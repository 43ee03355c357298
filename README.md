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

The code tested by the last local clean-clone CI run is commit `999c463`; the figures come from the
runs in `runs/`, each of which names its sources and commands.

Met:

- Every port has its ball and I/O standard, no bank mixes 2.5 V and 3.3 V, and the receive clocks sit
  on PCLK balls (`make pins`: 190 port bits, 0 faults against the device database).
- The integrated top level decodes end to end in the Verilator top-level bench, driven at the pins
  with drifting RGMII clocks and SRAM models, bit-exact against the model: 16 scenarios pass, among
  them clean_paced, one_link_loss, burst_ring_full, last_datagram_lost_pause, clock_stop_fifo_wrap,
  dr04_ring_parity, each single-domain reset but `mem_clk` and both DR-12 cases
  (`runs/2026-12-20-top-bench.rst`). The three CI scenarios cover 90.2% of the RTL's lines.
- The model decodes and is decoded by OpenJPEG bit-exactly, loss on one link degrades no frame, and
  every tile damaged on the links is flagged. The decoder array needs 87% of its cycle budget on the
  nominal scene and 99% on the noisy one.
- `make model` passes: both Murphi models finish in under five minutes, and two broken copies are caught.
- Out of context, every unit but `t1_decoder` is above its in-system clock, and `rx_port`,
  `j2k_parser`, `cb_dispatch`, `video_out` and `sram_ctrl_core` meet their out-of-context targets.
- CI plants the faults of `tests/mutations.tsv` in copies of the design, its constraints and its flow,
  and every live row is caught.
- Block RAM use is 120 of 208, under the limit of 153.

Open (known issues):

- The full design does not fit the device: 97,833 logic cells after packing against 83,640, with the
  sixteen decoders at about 4,355 cells each. `pack` is a listed miss of `make test`, and no full-size
  place and route, Fmax, hold result or routed crossing delay exists
  (`runs/2026-12-20-full-design-fit.rst`).
- A four-decoder diagnostic build routes at 54% with no hold violation and crossings of at most
  4.07 ns, but misses `dec_clk` (55 and 63 MHz against 93.75) through the combinational grant of the
  17-client bridge, and `mem_clk` (105 MHz against 150) through the SRAM controller's ready
  (`runs/2026-12-20-diagnostic-pnr.rst`). `tx_clk`, `pix_clk` and both receive clocks meet.
- Out of context, `t1_decoder` reaches 101.0 MHz against 125 MHz (DR-11), `idwt53` 161 MHz and
  `frame_seq` 187 MHz against 200 MHz (DR-13), `path_merge` 156 MHz against 200 MHz, `tx_status`
  156 MHz against 167 MHz and the bridges' `dec_clk` side about 107 MHz against 125 MHz.
- A `mem_clk` soft reset leaves the decode side waiting for responses that the bridge flush drops, so
  no frame comes out afterwards (`reset_mem`).
- A head restart can leave the merge waiting for the old stream's release (DR-19), and
  `skipped_frame_reuse` and `dr05_head_restart` fail after their restart. One guard bit cannot code
  some images, such as a full-contrast marker bead (DR-20), and a head that returns with a lower stream
  number is never followed (DR-21).
- In `dr01_drop_fifo_busy` the frames are exact but the model's timing is slower than the RTL's, so
  the counters differ. These four scenarios and four that need a decoder hold the bench cannot apply
  are listed in `tb/top/known_misses.txt`. 21 scenarios and the full-size sequence have not been run
  on the integrated design, because each takes 5 to 14 minutes of simulation.
- The four-state run of the whole top level cannot run, because Icarus 13 rejects constructs in five
  units. 18 units pass it one by one, and the gate-level run covers `t1_decoder` only.
- The SRAM and RGMII timing budgets rest on assumed part and board figures, marked as assumed in the
  specification. No hardware has been run. The local clean-clone CI run took 36 minutes (14 stages passed
  and `pack` missed as listed), over the 20-minute aim, mostly for synthesis and the top-level bench.
