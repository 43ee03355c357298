Full-size sequence on the top-level bench
=========================================

The clean paced stream at full size ran on the Verilator bench at the pins
of ``receiver_top`` with all sixteen decoders. The vectors were made with
``make_vectors --scenario clean_paced --size 1536x1536`` (three frames of the
nominal scene at 30 frame/s, both links clean, 3,596 datagrams a link) and run
with ``tb/top/run_bench.py --only clean_paced --seed 1`` on a bench binary
built by the ``bench_verilate`` recipe of ``tb/top/bench.mk``. ``make
bench-full`` runs the same scenario.

.. list-table::
   :header-rows: 1

   * - RTL
     - Result
     - Frames
     - Pixel mismatches
     - Simulated
     - Wall time
   * - commit 3592da0 (RTL of 999c463)
     - pass
     - 3 of 3
     - 0
     - 135.2 ms
     - 695 s
   * - commit 4b5e943, ``make bench-full`` in a clean clone
     - pass
     - 3 of 3
     - 0
     - 135.3 ms
     - 644 s

Lines from the bench log::

  PASS clean_paced
    simulated 135.206 ms in 694.5 s, 291239307 time slots, frames out 3 of 3 expected, pixel mismatches 0
    SRAM A 3582036 reads 3565889 writes, SRAM B 3684301 reads 3677670 writes, link A 3596 frames (0 dropped), link B 3596 frames (0 dropped), seed 1

The second run has the smaller decoders, the registered bridge ports (a
client hands over one request every third ``dec_clk`` cycle) and the reset
and restart changes. The nominal scene still decodes in time, with the same
SRAM traffic. The noisy scene was not run at full size.

A pass means every pixel and every trailer word of the three frames, the end
counters of the register map (``FRAMES_OUT`` 3, no degraded or skipped frame,
no rolled-back or lost code-block, ``LATENCY_MAX`` within 0.5 ms of the model's
1.32 ms) and the SRAM and raster protocol checks. The SRAM A traffic is
3.58 M reads and 3.57 M writes for three frames, which is the two-samples-a-word
figure of the requirements (1.18 M words a frame each way).

Not run at full size: the one-link-loss, ring-full and collimated-stall
sequences that ``make system-vectors-full`` also writes, and any run on a
synthesized netlist.
