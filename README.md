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

Release 1.0 is not reached: no seed meets every clock yet, three top-level scenarios are listed misses,
and the gate-level smoke test has not finished. Each figure below names its run in `runs/` and the
commit it comes from. The last local clean-clone CI run (`.ci/run` with an empty HOME, `env -i`)
checked commit `2383c80`, which holds every RTL and flow change of this state: 19 stages passed, 0
failed, in 21.4 minutes of wall time while four place and route seeds ran beside it.

Met:

- The whole design fits the LFE5U-85F: 81,814 of 83,640 logic cells (97.8%) and 126 of 208 DP16KD,
  inside the block RAM limit of 153 (place and route of commit `438bc25`,
  `runs/2026-12-21-pnr-438bc25.rst`, placement of seed 1 in `runs/2026-12-21-pnr-438bc25-placement.png`).
  Logic has no limit of its own in the requirements and is reported as a figure.
- On that run `dec_clk` meets 93.75 MHz on seeds 3 and 4 (99.3 and 96.1 MHz), `rgmii_b_rxc`, `tx_clk`
  and `pix_clk` meet on all four seeds, and no seed has a hold violation. `flow/crossings.py` lists
  every crossing of the netlist with its synchronizer, FIFO or handshake and its routed delay, and
  finds none unsynchronized and no bus over its bound; `sram_rd_clk` into `mem_clk` is 1.30 to 1.71 ns,
  inside its present limit of 4.2 ns.
- SRAM read capture: `sram_rd_clk` runs 2.17 ns after `mem_clk`, and `flow/capture_check.py` fails a
  routed design in which the delay from any data pad of either SRAM to its capture register, input
  buffer included, lies outside 1.13 to 2.06 ns. With the capture registers held beside their pads, all
  72 bits lie at 1.22 to 1.92 ns on the four-decoder build (commit `142efc6`, seed 1,
  `runs/2026-12-22-sram-read-capture.rst`).
- The decoder cycle budget of 80% of the array is met at full size: with two SRAM A bridges, write
  answers outside the read credits and runs of eight in the SRAM A controller, the noisy scene takes
  37.5 to 37.6 M decoder cycles a frame (commits `3c15a18` and `ae7faab`), the nominal 33.5 to 33.6 M
  and the collimated 23.6 to 23.9 M (commit `3c15a18`) against 40 M, one seed each
  (`runs/2026-12-21-sram-a-write-path.rst`). The decoders' own loop matches the model's cycle rules
  exactly; the rest is readout waits on SRAM A (`runs/2026-12-21-decoder-cycle-budget.rst`).
- Out of context: `t1_decoder` 125.7 MHz against 125 (DR-11, commit `438bc25`) and `idwt53` 208.2
  against 200 (commit `f756610`, `runs/2026-12-21-out-of-context-late.rst`); `sram_ctrl_core` 223.7
  (SRAM A) and 225.4 (SRAM B with its wheel) against 200 (commit `b2c0320`,
  `runs/2026-12-22-sram-b-wheel.rst`), the bridges' `dec_clk` side 173.6, 171.1 (A0, A1) and 150.9
  (B) against 125 with their `mem_clk` side above 200 (commit `ae7faab`,
  `runs/2026-12-21-sram-a-write-path.rst`); `j2k_parser` 138.5 against 125
  (`runs/2026-12-21-counters.rst`); `rx_port`, `tx_status`, the dispatcher, register bus and video
  output as in `runs/2026-12-21-out-of-context.rst`.
- Top level: on the wider SRAM A path `dr07_dense_last_tile` passes (seeds 4242, 77 and 78) and
  `dr10_collimated_stall` passes on its seed 44 (`runs/2026-12-21-sram-a-write-path.rst`), so DR-10
  has a passing test. With the decoder hold that leaves the dispatcher's hand-offs alone
  `murphi_c4_both_ports_reset_draining` and `reset_rx_a_in_burst` pass. Two guard bits (DR-20), a head that returns with a lower stream
  number (DR-21), two newer streams at once, old-stream drops counted as late, and the per-slot
  release rule in the Murphi pipeline model (DR-26, `make model` passes) are built and tested. CI runs
  a corruption scenario and a port reset in mid-burst besides the three short streams.
- `MERGE_PARITY` counts ring words read with a failing parity lane and `RX_LINK_DROPS` counts only
  clock stops and in-band link losses, as the interface note says (`runs/2026-12-21-counters.rst`).
- Line coverage of `rtl/` from the five CI scenarios is 91.6% (5,537 of 6,048 lines, commit `6704209`,
  `runs/2026-12-21-coverage.rst`); the lowest folders are `rtl/regs` (78.3%) and `rtl/parser` (80.9%).
  The whole top level runs four-state in Icarus with no unknown output after reset (CI
  stage `bench-xcheck`), and every unit's four-state run passes.
- Interfaces: the SRAM controller leaves an idle cycle between a read and a write, which closes the
  read-to-write bus overlap by arithmetic; the RGMII receive sampling point is closed by arithmetic
  with edge-aligned PHYs; `doc/interface.rst` gives the outcome wherever requests meet on one address
  or resource. Every port has its ball and I/O standard (`make pins`).
- The model decodes and is decoded by OpenJPEG bit-exactly, and CI plants the faults of
  `tests/mutations.tsv` and catches every live row; a row whose line was rewritten now fails the stage.

Open (known issues):

- Timing closure. On the run of `438bc25` `mem_clk` reaches 118.6 to 135.8 MHz against 150, `dec_clk`
  83.6 to 99.3 against 93.75 (met on seeds 3 and 4, not on the committed seed 1) and `rgmii_a_rxc` 87.7
  to 123.2 against 125, so no seed passes `make pnr` and no bitstream is packed. The worst `mem_clk`
  paths are the frame sequencer's reader (up to -1.77 ns) and the merge; `rgmii_a_rxc` fails on one
  endpoint of the port filter, fed by the port's address copy across up to 5.6 ns of routing; the
  `dec_clk` misses are the decoder's coefficient request path. The earlier rounds are in
  `runs/2026-12-21-pnr-b2475f1.rst` and `runs/2026-12-21-pnr-d39de0b.rst`. The landed RTL differs from
  `438bc25` in the SRAM A bridges' in-flight depth (32 instead of 64, request FIFOs in LUT RAM, commit
  `ae7faab`) and a simulation-only start value of the bridge's order queue; these were not placed and
  routed.
- Decoder regions (`constraints/floorplan.py`) could not be legalised at 96% fill, so the flow runs
  without region constraints (`runs/2026-12-21-pnr-b2475f1.rst`).
- Out of context `path_merge` reaches 169.9 MHz with the arrival queues (176.1 before them, and 159.5
  to 187.4 MHz across three seeds of either) and `frame_seq` 197.1 MHz against 200
  (`runs/2026-12-22-frame-arrival-time.rst`, `runs/2026-12-21-out-of-context-late.rst`).
- Listed misses of the top-level bench (`tb/top/known_misses.txt`): `dr01_drop_fifo_busy`,
  `skipped_frame_reuse` and `murphi_c3_always_second_link`. The first two were measured before the
  wider SRAM A path, when the decoders took 9 to 32% more cycles than the model and the ring drained
  later; on the RTL of `407712a` (seed 4242) `dr01_drop_fifo_busy` still fails and
  `skipped_frame_reuse` did not finish in the 1,800 s allowed. `murphi_c3_always_second_link` loses
  frames 6 and 7 after its decoder hold with the decoders at the model's cycle counts, and its cause
  is not traced. `dr10_collimated_stall` did not finish in 1,800 s on seed 4242 either, so its pass
  rests on seed 44.
- Tests of the head restarts, the burst, the latency start, the four-decoder dispatch, `RX_LINK_DROPS`
  and the 45 ms limit at `VID_HTOTAL` 1,953 fail on the RTL of `d73edb4` and are listed misses until
  their fixes land: `restart_twice_skewed`, `restart_one_link_latency` and `burst_both_links_skew`
  in `tb/top/known_misses.txt`, `four_decoder_frame` and `restart_during_decode` of `make bench-four`
  in `tb/top/known_misses_four.txt`, and the `link_state` holds and the video `limit` run in
  `tb/unit/known_misses.txt` (`runs/2026-12-22-restart-and-limit-tests.rst`).
- At full size, `collimated_paced` missed its latency check against the model and `burst_ring_full`
  overflowed the receive FIFOs more often than the model (`runs/2026-12-21-receive-fifo-overflow.rst`);
  neither was run again on the wider SRAM A path.
- The gate-level smoke test (`make gate-run`, netlist of commit `b2475f1`, `dr08_gaps_and_bursts`,
  seed 11) compiled and had run for 2.5 hours without a verdict when this state was written, so the
  whole-netlist smoke test has still not passed. `make gate-units` (constant compares under the flow's
  options, `line_ram`, `idwt53` and the video pair on their netlists) passed on earlier sources.
- The SRAM and RGMII budgets rest on assumed part and board figures; the write-to-read direction of the
  SRAM bus overlaps if the part's tCLZ is below 3.93 ns, which the budget does not give. No hardware
  has been run.
- The read capture placement has not been placed and routed on the full design, so it is not known
  whether its regions legalise at 97.8% fill, and its figures come from one seed of the four-decoder
  build.
- `make test` runs its stages side by side (at most four at once). It took 21.4 minutes on this machine
  with four place and route seeds running beside it and 14.5 to 16.2 minutes without; on two cores it
  took 27.8 minutes, over the 20-minute aim. Synthesis and the top-level bench are the longest stages.
