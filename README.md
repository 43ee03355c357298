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
    make lint | synth | pins | pnr SEED=n | ooc UNIT=name FREQ=MHz [OOC_SEED=n] | ooc-floor
    make capture-scripts-test   # the read capture scripts against the SRAM budget, about 9 minutes

`.ci/run` installs the Debian packages it uses (make, g++, python3, libopenjp2-tools) and runs
`make test` with an empty HOME. yosys with `read_slang`, nextpnr-ecp5, ecppack, Verilator 5 and
Icarus Verilog 13 are taken from the path and checked first. Results of long stages are kept in
`build/` and redone when the content of their inputs changes.

## State

Release 1.0 is not reached: no seed meets every clock, three top-level scenarios are listed misses,
and the gate-level smoke test has not finished. Each figure below names its run in `runs/` and the
commit it comes from. The place and route figures are of commit `95af1da`, placed and routed in a clean
clone of it (`runs/2026-12-23-pnr-95af1da.rst`); later commits change tests, documents, run records
and the logic limit of `flow/fit_check.py`, none of them the netlist. The last local clean-clone CI run (`.ci/run` with an empty HOME,
`env -i`) checked commit `dc4e909`, the state of this README but for this sentence and the timing of
`make test` below: 21 stages passed, 0 failed, in 20.6 minutes of wall time. The later commit `c00ccce`
only names the bridge bench sources once in `tb/platform/run.sh`, and `make platform-test` passed on it
with the same counts. `path_merge` reached
193.42 MHz in its `make ooc-floor` stage.

Met:

- The whole design fits the LFE5U-85F: 82,001 of 83,640 logic cells (98.0%) and 126 of 208 DP16KD,
  inside the block RAM limit of 153 (place and route of commit `95af1da`,
  `runs/2026-12-23-pnr-95af1da.rst`, placement of seed 1 in `runs/2026-12-23-pnr-95af1da-placement.png`).
  Logic has no limit in the requirements. `flow/fit_check.py` (`make pack` in CI) holds it at or
  below 82,495 cells, the fullest netlist on which `dec_clk` met on two seeds, and fails the 83,053 of
  `2ac281b`. Bridge B, whose clients only read, carries neither write flag nor write data (DR-31),
  1,052 logic cells fewer.
- On that run `dec_clk` meets on seeds 1 and 4 (94.5 and 99.4 MHz), `rgmii_a_rxc` on seeds 2 and 4
  (131.9 and 126.3), `rgmii_b_rxc`, `tx_clk` and `pix_clk` on all four seeds, and no seed has a hold
  violation. `flow/crossings.py` lists every crossing of the netlist with its synchronizer, FIFO or
  handshake and its routed delay, and finds none unsynchronized and no bus over its bound;
  `sram_rd_clk` into `mem_clk` is 1.46 to 2.33 ns against the 4.2 ns that the read budget leaves.
- SRAM read capture: every read data bit of both SRAMs reaches its capture register 1.56 to 1.64 ns
  after its pad, input buffer included, inside the read budget's window of 1.13 to 2.06 ns with
  0.42 ns to spare at each end, on all four seeds of `95af1da`, `2ac281b` and `3e79873`. Each capture register
  is fixed before placement to the flip-flop whose fastest route comes nearest the middle of the
  window, and that route is locked before routing, so every seed gets the same 72 routes (DR-30).
  `flow/capture_check.py` fails a bit outside the window or on a route the router could move; `make
  capture-test` (CI) runs both pin sets alone through the same scripts and check, and `make
  capture-scripts-test` tests the scripts against their rules, 11 of 11 cases passing on `3e0289f` (497 s, outside CI)
  (`runs/2026-12-23-sram-capture-routes.rst`).
- Head restarts no longer stall the links behind the old stream's decode: the ring numbering runs on
  across streams, a switch commits at once into a queue of four boundaries, and the reader goes on into
  the new stream after `stream_end` (DR-29). `restart_twice_skewed` (seed 1304) and, on the
  four-decoder bench, `restart_during_decode` (seed 1302) pass with `MERGE_LOST` 0 and their frames
  clean (`runs/2026-12-22-head-restart-ring.rst`). Both Murphi models follow the new rules with two
  restarts and a boundary queue of two, and `make model` passes with every broken copy caught
  (`runs/2026-12-22-murphi-ring-numbering.rst`). The pipeline model also holds the registered tag write
  of the faster `path_merge` with three forwarded accepts, the copy that forwards two fails, and the
  whole target passes in 12 minutes (`runs/2026-12-23-murphi-tag-write.rst`, models of `fa060c9`).
- SRAM B serves its ports from a wheel of eight slots, three of them the ring writer's, so one link at
  line rate is written whatever the other ports do; the controller bench fails the old round robin on
  the shares and passes the wheel (`runs/2026-12-22-sram-b-wheel.rst`). `burst_both_links_skew`
  passes (seed 1201).
- Frames are timed from the commit of their last datagram or first end-of-frame message at a receive
  port, and the 45 ms guard of six ticks holds for `VID_HTOTAL` up to 1,953 (worst line 0 44,960.14 us
  after the datagram); `restart_one_link_latency` passes (seed 1201) and so does the video `limit` run
  (`runs/2026-12-22-frame-arrival-time.rst`).
- With `DECODER_COUNT` 4 the dispatcher offers jobs only to built decoders (`four_decoder_frame`, seed
  1202), and `RX_LINK_DROPS` leaves out falls of the link during and 1,024 `dec_clk` cycles after a
  port reset, a CONTROL disable, a PHY hold or a SOFT_RESET of the port
  (`runs/2026-12-22-four-decoders-and-link-drops.rst`).
- The decoder cycle budget of 80% of the array is met at full size: the noisy scene takes 37.5 to
  37.6 M decoder cycles a frame (commits `3c15a18` and `ae7faab`), the nominal 33.5 to 33.6 M and the
  collimated 23.6 to 23.9 M (commit `3c15a18`) against 40 M, one seed each
  (`runs/2026-12-21-sram-a-write-path.rst`, `runs/2026-12-21-decoder-cycle-budget.rst`). These were
  not rerun on the SRAM B wheel.
- Out of context: `t1_decoder` 125.7 MHz against 125 (DR-11, commit `438bc25`) and `idwt53` 208.2
  against 200 (commit `f756610`, `runs/2026-12-21-out-of-context-late.rst`); `sram_ctrl_core` 223.7
  (SRAM A) and 225.4 (SRAM B with its wheel) against 200 (commit `b2c0320`,
  `runs/2026-12-22-sram-b-wheel.rst`), the bridges' `dec_clk` side 173.6 and 171.1 (A0,
  A1) against 125 with their `mem_clk` side above 200 (commit `ae7faab`,
  `runs/2026-12-21-sram-a-write-path.rst`), read-only bridge B 144.1 / 278.2 MHz on the default seed and
  150.1 to 152.8 on seeds 1 to 3 (commit `95af1da`; the bridge before it gave 136.4 to 151.0 on the
  same seeds and machine, `runs/2026-12-23-pnr-95af1da.rst`); `j2k_parser` 138.5 against 125
  (`runs/2026-12-21-counters.rst`); `rx_port`, `tx_status`, the dispatcher, register bus and video
  output as in `runs/2026-12-21-out-of-context.rst`.
- Top level: CI's bench list passed on seed 1303 (commit `5c2dfdf`) with the listed misses; on the
  wider SRAM A path `dr07_dense_last_tile` passes and `dr10_collimated_stall` passes on its seed 44
  (`runs/2026-12-21-sram-a-write-path.rst`); `murphi_c4_both_ports_reset_draining` and
  `reset_rx_a_in_burst` pass.
- `MERGE_PARITY` counts ring words read with a failing parity lane (`runs/2026-12-21-counters.rst`).
- Line coverage of `rtl/` from the five CI scenarios was 91.6% (5,537 of 6,048 lines, commit
  `6704209`, `runs/2026-12-21-coverage.rst`); it was not measured again on this state. The whole top
  level runs four-state in Icarus with no unknown output after reset (CI stage `bench-xcheck`), and
  every unit's four-state run passes.
- Interfaces: the SRAM controller leaves an idle cycle between a read and a write, which closes the
  read-to-write bus overlap by arithmetic; the RGMII receive sampling point is closed by arithmetic
  with edge-aligned PHYs; `doc/interface.rst` gives the outcome wherever requests meet on one address
  or resource, and lists every error log unit and code. Every port has its ball and I/O standard
  (`make pins`).
- The model decodes and is decoded by OpenJPEG bit-exactly. CI plants the faults of
  `tests/mutations.tsv` and catches every live row. Every draw since M014 is logged with its seed,
  files and commit in `tests/mutation_draws.tsv` and replayed by the stage, which fails a row that no
  draw gives; M008, M009, M010 and M012, which had been moved or written by hand, are retired and M014
  to M022 were drawn in their place. `make pnr` hashes every file that `flow/pnr.sh` names
  (`flow/pnr_inputs.py`), and `make flow-test` shows a changed crossing checker reruns the stage.

Open (known issues):

- Timing closure. On the run of `95af1da` `mem_clk` reaches 125.5 to 141.6 MHz against 150 on every
  seed, `dec_clk` 86.5 and 88.1 against 93.75 on seeds 2 and 3, and `rgmii_a_rxc` 94.5 and 112.7
  against 125 on seeds 1 and 3, so no seed passes `make pnr` and no bitstream is packed. Against the
  run of `2ac281b` (`runs/2026-12-23-pnr-2ac281b.rst`) `rgmii_a_rxc` is lower on seeds 1 and 3
  (133.2 and 115.9 there) and `mem_clk` on seed 4 (128.9 there); both `rgmii_a_rxc` misses start at a
  port A register placed 40 or more columns from the logic it feeds. The worst `mem_clk` groups are
  the receive FIFOs' read side, the frame sequencer, the SRAM cores and the merge; `dec_clk` misses
  inside one decoder on each failing seed (`runs/2026-12-23-pnr-95af1da.rst`). The same netlist as
  `bf5e0ef` with only the capture routes fixed (`3e79873`) gave `mem_clk` 121.5 to 131.8 and
  `dec_clk` 86.6 to 105.9, so the clock figures move by seed noise of about 10 MHz between runs.
- The pipeline model's restart case takes every token on the next edge, because with the parser's
  hold it ran past the five-minute limit, so the oldest forwarded accept is checked only in the case
  without a restart; the five cycles of the reader and its freeze of stage 0 are not modelled.
- Decoder regions (`constraints/floorplan.py`) could not be legalised at 96% fill, so the flow runs
  without unit regions (`runs/2026-12-21-pnr-b2475f1.rst`).
- Out of context `path_merge` reaches 193.4 MHz on the default seed and 179.4 to 184.5 on seeds 1
  to 3 against 200 (commit `ed66f90`, `runs/2026-12-23-path-merge-ooc.rst`), and `make ooc-floor`
  fails it below 176.1, its figure before the ring numbering and the arrival queues; `frame_seq`
  reaches 197.1 MHz against 200 (`runs/2026-12-22-frame-arrival-time.rst`).
- Listed misses of the top-level bench (`tb/top/known_misses.txt`): `dr01_drop_fifo_busy`,
  `skipped_frame_reuse` and `murphi_c3_always_second_link`, each rerun on the RTL of `5c2dfdf` (seed
  1401) and failing as before: in `dr01_drop_fifo_busy` expected frame 14 never comes out, in
  `skipped_frame_reuse` frame 0 of the new stream differs from the model, and in
  `murphi_c3_always_second_link` frame 7 never comes out. Their causes are not traced.
  `dr10_collimated_stall` did not finish in 1,800 s on seed 4242, so its pass rests on seed 44.
- `burst_both_links_skew` does not reproduce the line-rate loss it was written for: on the old round
  robin it fails only by its overflow check (1 to 4 overflows, which the other link covered, no
  datagram lost), so the SRAM B fix rests on the controller bench and the arithmetic of the
  specification. `restart_twice_skewed` overflows port B 4 times (seed 1301) while the switch waits
  for link A, which the rules allow and link A covers. `restart_during_decode` and the four-decoder bench run outside CI.
- The `RX_LINK_DROPS` wait of 1,024 `dec_clk` cycles also hides a real link loss within 10.9 us of a
  port reset or hold ending; `link_down` still resets the port then.
- The parser and the model disagree on two main-header cases (a wrong byte in the first four bytes,
  and the width byte at which a header is refused); the specification lists both under changes still
  open, and no test covers them.
- At full size, `collimated_paced` missed its latency check against the model and `burst_ring_full`
  overflowed the receive FIFOs more often than the model (`runs/2026-12-21-receive-fifo-overflow.rst`);
  neither was run again at full size on this state.
- The gate-level smoke test (`make gate-run`, netlist of commit `b2475f1`, `dr08_gaps_and_bursts`,
  seed 11) had run for 2.5 hours without a verdict, so the whole-netlist smoke test has still not
  passed. `make gate-units` passed on earlier sources.
- The SRAM and RGMII budgets rest on assumed part and board figures; the write-to-read direction of the
  SRAM bus overlaps if the part's tCLZ is below 3.93 ns, which the budget does not give. No hardware
  has been run.
- `make test` runs its stages side by side (at most four at once). It took 20.6 minutes on the
  present machine on commit `dc4e909`, over the 20-minute aim, with synthesis at 719 s and `top-bench` at
  1,027 s; on the machine before it, 11.4 minutes on commit `3e0289f` (with `capture-test` and `ooc-floor`), 11.8 on `376832a` and 12.9 on `d9c38b2`, 13.4 minutes on `a76f4cc` with place and route
  beside it, and 21.4 minutes on `2383c80` with four place and route seeds beside it; on two cores it
  took 27.8 minutes, over the 20-minute aim.
