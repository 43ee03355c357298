# doldrums-j2k

A JPEG2000 Part 1 receiver for an LFE5U-85F (speed grade 8, CABGA381). Two gigabit links carry the same
codestream from the detector head. The receiver merges them, decodes every frame losslessly and sends the
1536 x 1536, 12-bit image on a 3.3 V parallel video port at 30 frame/s. The RTL is SystemVerilog, and a
C++17 model gives the bit-exact expected output. The ports and registers are described in
`doc/interface.rst` and the units in `doc/spec.rst`.

## Layout

| Folder | Contents |
|---|---|
| `rtl/lib` | synchronizers, reset synchronizer, asynchronous FIFO, block RAM wrapper, tick generator |
| `rtl/platform` | PLLs and resets, I/O wrappers, SRAM controller, dec_clk bridge |
| `rtl/<unit>` | the receiver units |
| `rtl/stubs` | placeholders for unit slots that are not yet connected in `rtl/receiver_top.sv` |
| `constraints` | pins, I/O standards and clock frequencies |
| `flow` | synthesis, place and route, timing summaries, stage runner |
| `tools` | pin check against the device database and the interface note |
| `tb` | testbenches and models of the device primitives and the SRAM |
| `model` | bit-exact model, encoder, system model and Murphi models |

## Running

    make test        # what CI runs, ends with "N passed, N failed"
    make lint        # Verilator lint of the platform and of receiver_top
    make synth       # yosys read_slang and synth_ecp5 of receiver_top
    make pins        # pin and bank check
    make pnr SEED=1  # nextpnr-ecp5 with the constraint file, then ecppack
    make full        # full-size runs and place and route on seeds 1 to 4
    make model       # Murphi models, outside CI
    make ooc UNIT=sram_ctrl_core FREQ=200

`.ci/run` installs the Debian packages it needs and calls `make test`. yosys with `read_slang`,
nextpnr-ecp5, ecppack, Verilator 5 and Icarus Verilog 13 must already be on the path.

## State

Met so far:

- all 190 ports have a ball and an I/O standard, no bank mixes 2.5 V and 3.3 V, and the receive clocks
  sit on PCLK balls (`make pins`)
- the skeleton, with stubs in most unit slots, places, routes and packs on seed 1 with every clock met
- the library and platform testbenches pass, including resets of each side alone in mid-traffic

Open:

- most unit slots of `receiver_top` still hold stubs
- the top-level testbench does not exist yet, so its stage fails
- lint of the whole design fails on warnings in `rtl/t1/t1_pkg.sv`
- the SRAM and RGMII timing budgets rest on assumed part and board figures
- hold time is not checked, because nextpnr-ecp5 does not analyse it
