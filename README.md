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

The last local clean-clone CI run (`.ci/run` with an empty HOME, `env -i`) checked commit `75da563`:
18 stages passed, 0 failed, in 14.5 minutes of wall time. Each figure below names its run in `runs/`
and the commit it comes from. Release 1.0 is not reached: timing closure, the stop after a decoder
hold and three of the full-size runs are open.

Met:

- The whole design fits the LFE5U-85F: 79,156 of 83,640 logic cells (94.6%) and 138 of 208 DP16KD,
  inside the block RAM limit of 153 (place and route of commit `ec10e2d`,
  `runs/2026-12-21-full-pnr.rst`). Logic has no limit of its own in the requirements and is reported
  as a figure.
- On that run `dec_clk` meets 93.75 MHz on seed 1 (94.2 MHz), both receive clocks, `tx_clk` and
  `pix_clk` meet on all four seeds, and no seed has a hold violation. `flow/crossings.py` lists every
  crossing of the netlist (116 groups, 1,771 paths) with its synchronizer, FIFO or handshake and its
  routed delay; the three groups it flagged were changed afterwards (see Open).
- Out of context (`runs/2026-12-21-out-of-context.rst`): `t1_decoder` 133.1 MHz against 125 (DR-11,
  seeds 1 to 3 also met, cycle count unchanged), `idwt53` 208.3 and `frame_seq` 202.6 against 200,
  `sram_ctrl_core` 223.7 (SRAM A) and 219.8 (SRAM B) against 200, the bridges' `dec_clk` side 173.6 and
  171.1 (A0, A1) and 150.9 (B) against 125 with their `mem_clk` side above 200 (these from
  `runs/2026-12-21-sram-a-write-path.rst`, commit `ae7faab`),
  `rx_port` 195.2 and `tx_status` 204.0 against 167, and the dispatcher, parser, register bus and
  video output above their targets.
- Full-length runs at 1536 x 1536 and 30 frame/s on the top-level bench (`runs/2026-12-21-full-length-runs.rst`,
  RTL of commit `fb6a520`): the nominal, noisy and one-link-lost streams come out bit-exact with no
  frame skipped and a latency of at most 1.75 ms; the collimated stream is bit-exact too. A bridge
  client takes requests back to back (0.80 a cycle alone, 0.94 for four or more clients).
- The decoder cycle budget of 80% of the array is met, with 6% to spare on the noisy scene: with two
  SRAM A bridges, write answers outside the read credits and runs in the SRAM A controller, the
  full-length scenes take 37.5 to 37.6 M (noisy), 33.5 to 33.6 M (nominal) and 23.6 to 23.9 M
  (collimated) decoder cycles a frame against 40 M (`runs/2026-12-21-sram-a-write-path.rst`, commits
  `3c15a18` and `ae7faab`, the design is not yet placed and routed with it). About 5,300 cycles a job on the noisy scene are still readout waits, because the
  readouts of a burst share SRAM A and end together; the model's cycle rules do not count them.
- The top-level bench can hold the decoders from the bench only. Two guard bits (DR-20), a head that returns with a lower
  stream number (DR-21), two newer streams at once, old-stream drops counted as late, and the
  per-slot release rule in the Murphi pipeline model (DR-26, `make model` passes) are built and
  tested. CI runs a corruption scenario and a port reset in mid-burst besides the three short
  streams.
- Line coverage of `rtl/` from the five CI scenarios is 91.1% (5,212 of 5,724 lines, sources of
  commit `68951e3`). The whole top level runs four-state in Icarus with no unknown output after reset
  (CI stage `bench-xcheck`), and every unit's four-state run passes.
- Interfaces: the SRAM controller leaves an idle cycle between a read and a write, which closes the
  read-to-write bus overlap by arithmetic; the RGMII receive sampling point is closed by arithmetic
  with edge-aligned PHYs; `doc/interface.rst` gives the outcome wherever requests meet on one address
  or resource. Every port has its ball and I/O standard (`make pins`).
- The model decodes and is decoded by OpenJPEG bit-exactly, and CI plants the faults of
  `tests/mutations.tsv` and catches every live row.

Open (known issues):

- `mem_clk` reaches 86.4 to 111.2 MHz against 150 MHz on all four seeds, and `dec_clk` misses on
  seeds 2 to 4 (87.0 to 93.6 MHz), so no seed passes `make pnr` and no bitstream is packed. The worst
  `mem_clk` paths run from the bridge B request FIFO into the SRAM B arbiter in the same cycle and
  from the `mem_clk` reset register into reset-gated ready logic across the die; the worst `dec_clk`
  paths from a bridge response register across the decoder array into a decoder's read logic. The
  fixes made after that run (bus turnaround in the issue registers, registered port-reset flags ahead
  of their synchronizers, counter mirror captured in `dec_clk`) were not placed and routed, because a
  seed now takes about 100 minutes.
- At full size, `collimated_paced` misses its latency check against the model (2.56 ms against
  0.75 ms, within 0.5 ms), `burst_ring_full` overflows the receive FIFOs on 1,439 datagrams a port
  against the corrected model's 866 (one frame degraded, one skipped, `runs/2026-12-21-receive-fifo-overflow.rst`),
  and `dr10_collimated_stall` stopped after its decoder hold.
- `dr10_collimated_stall` (seed 44, short) passes again on commit `ae7faab`, with the decoders at the
  model's cycles after the SRAM A change (`runs/2026-12-21-sram-a-write-path.rst`), so DR-10 has a
  passing test; `murphi_c3` still fails on two frames after its decoder hold, cause not traced.
- `path_merge` reaches 146.9 to 155.9 MHz out of context on seven seeds against 200 MHz, below its
  150 MHz clock on three of them, since the DR-21 rules. Its worst paths are the 32-bit release-range
  and reader compares.
- `dr01_drop_fifo_busy` and `skipped_frame_reuse` reach their conditions and keep every fixed rule.
  The model released ring slots out of order and did not wait for the parser, and both are corrected,
  so `skipped_frame_reuse` now overflows exactly as the model. Both still differ from it in a few
  code-blocks or frames, because the decoders take 9 to 32% more cycles than the model's cycle rules
  (`tb/top/known_misses.txt`).
- The gate-level smoke test (`make gate-smoke`) failed with pixel mismatches. The cause was the flow:
  yosys 0.69's `-cmp2softlogic` mapping turns a compare with the constant on the left into its
  non-strict form (148 compares, in the decoders and the frame sequencer). The flow no longer uses it,
  `make gate-units` (a SAT check of constant compares under the flow's options, `line_ram`, `idwt53`
  and the video pair on their netlists) passes, and the whole-netlist smoke test has not finished on
  the fixed netlist.
- The SRAM and RGMII budgets rest on assumed part and board figures; the write-to-read direction of the
  SRAM bus overlaps if the part's tCLZ is below 3.93 ns, which the budget does not give. No hardware
  has been run.
- `make test` runs its stages side by side (at most four at once) and took 14.5 to 16.2 minutes on this
  machine; on two cores it took 27.8 minutes, over the 20-minute aim. Synthesis and the top-level
  bench are the longest stages.
