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

Figures below are from commit `COMMIT` and the runs named in `runs/`.

Met:

- Every port has its ball and I/O standard, no bank mixes 2.5 V and 3.3 V, and the receive clocks sit
  on PCLK balls (`make pins`: 190 port bits, 0 faults against the device database).
- The integrated top level decodes end to end in the Verilator top-level bench, driven at the pins
  with drifting RGMII clocks and SRAM models, bit-exact against the model: clean_paced, dr08, dr07,
  burst_ring_full, murphi_c5, reset_pix, reset_rx_a, reset_tx, dr04_ring_parity and both DR-12
  scenarios pass (see `runs/2026-12-20-top-bench.rst`).
- The model decodes and is decoded by OpenJPEG bit-exactly, loss on one link degrades no frame, every
  tile damaged on the links is flagged, and the decoder array needs 87% of its cycle budget on the
  nominal scene and 99% on the noisy one.
- `make model` passes: both Murphi models finish in under five minutes, and two broken copies are caught.
- Every unit except `t1_decoder` meets its in-system clock out of context; `rx_port`, `j2k_parser`,
  `cb_dispatch`, `video_out` and `sram_ctrl_core` also meet their out-of-context targets.
- CI plants the faults of `tests/mutations.tsv` in copies of the design and its constraints and flow,
  and every live row is caught.

Open (known issues):

- The full design does not fit the device: about 97,800 logic cells after packing against 83,640,
  with the sixteen decoders at about 4,355 cells each. `pack` is a listed miss in `make test`, and no
  full-size place and route, Fmax or routed crossing delay exists. A four-decoder build gives the
  real-I/O figures in `runs/2026-12-20-diagnostic-pnr.rst`; it is a diagnostic, not the release.
- `t1_decoder` closes 101.0 MHz out of context against its 125 MHz target (DR-11), `idwt53` 161 MHz
  and `frame_seq` 187 MHz against 200 MHz (DR-13), `path_merge` 156 MHz against 200 MHz, `tx_status`
  156 MHz against 167 MHz and the bridges' dec_clk side about 107 MHz against 125 MHz.
- A `mem_clk` soft reset leaves the decode side waiting for responses that the bridge flush discards,
  so no frame comes out afterwards (`reset_mem` and `dr01_drop_fifo_busy` are listed misses of the
  top-level bench; the second also differs from the model in its timing counters).
- A head restart can leave the merge waiting forever for the old stream's release (DR-19), one guard
  bit cannot code some images such as a full-contrast marker bead (DR-20), and a head that returns
  with a lower stream number is never followed (DR-21).
- The four-state run of the whole top level cannot run, because Icarus 13 rejects constructs in five
  units; 18 units pass it one by one. The gate-level run covers `t1_decoder` only.
- Line coverage of the RTL by the top-level bench has not reached the 90% target, and most top-level
  scenarios run only in `make full`, because each takes 5 to 20 minutes of simulation.
- The SRAM and RGMII timing budgets rest on assumed part and board figures, marked as assumed in the
  specification. No hardware has been run.
- Block RAM use is 120 of 208, under the limit of 153.
