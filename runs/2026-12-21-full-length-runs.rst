Full-length rate runs with the decoders' own cycle counts
=========================================================

The release needs full-length Verilator runs at 1536 x 1536 and 30 frame/s,
and a check that the reference scenes fit 80% of the decoder array's cycles
when counted by the RTL itself. The array gives 16 x 93.75 MHz x 33.3 ms =
50 M cycles a frame, so the budget is 40 M.

The top-level bench now adds up ``done_cycles`` of every done handshake
between ``cb_dispatch`` and the decoders and prints the sum per frame. A job
is counted under the tile entry of the last block event that the dispatcher
accepted before it, and the entry takes its frame from its tile-close event.
The model's figure for the same vectors comes from ``envelope_run
--scenario NAME``, which builds the scenario exactly as ``make_vectors``
does and runs it with the RTL cycle rules. Note that the model's rules
assume that SRAM A and SRAM B take every request at once, while
``done_cycles`` counts every cycle from the job to the done state.

Commands
--------

We ran the bench of commit 9cd0e8b (RTL of fb6a520) and the model of commit
7ba31ec. The six scenarios ran two at a time on a shared machine, because a
run may use at most two cores there. ``make bench-full`` runs the same
commands, but was not run as a whole target::

    make system-vectors-full
    make bench-build
    envelope_run --scenario NAME --size 1536x1536 > NAME.model
    python3 tb/top/run_bench.py --bench build/bench/obj/bench --vectors build/vectors-full \
      --only clean_paced noisy_paced collimated_paced one_link_loss burst_ring_full \
      dr10_collimated_stall --jobs 2 --seed 1 --timeout 86400 --cycles --log build/runs-full

The runner gives each scenario the seed 1 plus its place in the list, so the
seeds below are 1 to 6. The seed moves the link clocks, jitter and SRAM
answer times of the bench, not the vectors.

Results
-------

.. list-table::
   :header-rows: 1

   * - Scenario
     - Result
     - Frames out
     - Skipped
     - Pixel mismatches
     - ``LATENCY_MAX``
     - Simulated
     - Wall time
     - Seed
   * - ``clean_paced``
     - pass
     - 3 of 3
     - 0
     - 0
     - 1.73 ms (model 1.33 ms)
     - 135.3 ms
     - 906 s
     - 1
   * - ``noisy_paced``
     - pass
     - 3 of 3
     - 0
     - 0
     - 1.74 ms (model 1.44 ms)
     - 135.3 ms
     - 869 s
     - 2
   * - ``collimated_paced``
     - fail
     - 3 of 3
     - 0
     - 0
     - 2.56 ms (model 0.75 ms)
     - 136.0 ms
     - 784 s
     - 3
   * - ``one_link_loss``
     - pass
     - 4 of 4
     - 0
     - 0
     - 1.75 ms (model 1.33 ms)
     - 168.6 ms
     - 1,046 s
     - 4
   * - ``burst_ring_full``
     - fail
     - 2 of 3
     - 1 (model 0)
     - 585,998
     - 28.87 ms (model 43.81 ms)
     - 164.5 ms
     - 959 s
     - 5
   * - ``dr10_collimated_stall``
     - fail
     - 1 of 5
     - 1 (model 1)
     - 0
     - 2.51 ms (model 40.24 ms)
     - 253.2 ms
     - 1,388 s
     - 6

Decoder cycles per frame, in millions, against the 40 M budget:

.. list-table::
   :header-rows: 1

   * - Scenario
     - Frame
     - RTL
     - Of 40 M
     - Model
     - RTL / model
   * - ``clean_paced``
     - 0, 1, 2
     - 41.59, 42.10, 42.08
     - 104 to 105%
     - 34.76, 34.79, 34.78
     - 1.20 to 1.21
   * - ``noisy_paced``
     - 0, 1, 2
     - 46.90, 47.06, 47.08
     - 117 to 118%
     - 39.63, 39.62, 39.65
     - 1.18 to 1.19
   * - ``collimated_paced``
     - 0, 1, 2
     - 34.78, 35.64, 35.73
     - 87 to 89%
     - 20.15, 20.17, 20.18
     - 1.73 to 1.77
   * - ``one_link_loss``
     - 0 to 3
     - 41.59, 42.11, 42.18, 41.94
     - 104 to 105%
     - 34.76, 34.79, 34.78, 34.76
     - 1.20 to 1.21
   * - ``burst_ring_full``
     - 0, 1
     - 41.85, 32.51 (532 blocks)
     - 105%, 81%
     - 34.76, 34.79 (684 blocks)
     - 1.20, 0.93
   * - ``dr10_collimated_stall``
     - 0, 1
     - 34.78, 15.30 (297 blocks)
     - 87%, 38%
     - 20.15, skipped
     - 1.73

Every frame of the paced scenes had all 684 code-blocks decoded, as in the
model. Lines from the noisy run::

  PASS noisy_paced
    simulated 135.311 ms in 868.8 s, 291760312 time slots, frames out 3 of 3 expected, pixel mismatches 0
    decoder cycles 141038069 in 2052 jobs (2052 done, 0 saturated), dec_clk 12685188 cycles at 93.75 MHz, array busy 9469976 cycles, decoder busy 141042178 cycles
    decoder frame 0: 684 blocks, 46897980 cycles (117.2% of 40000000), span 3224785 dec_clk cycles

What failed
-----------

- The nominal and noisy scenes do not fit 40 M cycles a frame by the RTL's
  own count. The nominal scene takes 41.6 to 42.2 M (84% of the array) and
  the noisy scene 46.9 to 47.1 M (94% of the array). Both still decode
  within the frame time, every frame comes out pixel-exact and the latency
  stays under 2 ms, but the 80% target is not met.
- ``collimated_paced`` fails its latency check. The trailers read 2.51,
  2.56 and 2.24 ms against the model's 0.73 to 0.75 ms within 0.5 ms, and
  ``LATENCY_MAX`` reads 256 against 75. The frames are pixel-exact and far
  inside the 45 ms limit.
- ``burst_ring_full`` fails at full size. The receive ports overflowed on
  1,433 datagrams against the model's 143, so frame 1 came out degraded with
  9 damaged tiles and 532 of its 684 blocks decoded, and frame 2 was lost
  and skipped. Frame 0 is pixel-exact, but its trailer word 10 reads 0x248
  against 0x08F and its latency 14.31 ms against the model's 9.42 ms. The ring drains more slowly than in
  the model because every block takes longer, so the burst finds less room.

  ::

    counter 0x15 RX_OVERFLOW is 1433, expected 143 within 39
    counter 0x33 MERGE_LOST is 1429, expected 143 within 39
    simulated 164.515 ms in 958.6 s, 343824223 time slots, frames out 2 of 3 expected, pixel mismatches 585998
- ``dr10_collimated_stall`` stops after the 70 ms decoder hold. Frame 0
  came out exact, 297 blocks of frame 1 were decoded and frame 1 was
  skipped, and then no frame came out in the remaining 150 ms. The merge
  accepted 1,771 datagrams against the model's 3,324, the ports overflowed
  on 1,819 against 269, and ``MERGE_LOST``, ``BLOCKS_LOST`` and
  ``TILES_DAMAGED`` stayed at zero. The 14 jobs beyond those of frames 0 and
  1 belong to tiles that never closed. We did not find the cause in this
  run. At 512 x 256 the scenario is in the short list and is not a listed
  miss.

  ::

    counter 0x40 FRAMES_OUT is 1, expected exactly 5
    counter 0x15 RX_OVERFLOW is 1819, expected 269 within 71
    counter 0x33 MERGE_LOST is 0, expected 269 within 71

The RTL spends 6.8 to 7.4 M cycles a frame more than the model on the
nominal and noisy scenes, and 14.6 to 15.6 M more on the collimated scene.
The earlier unit bench records show ``t1_decoder`` matching the cycle rules
exactly when its memory answers at once (not rerun here), so the extra
cycles are most likely waits for SRAM A. Every block writes its coefficients there in its readout (2,048 words for a
64 x 64 block), and sixteen decoders share one bridge with the wavelet's
reads. The collimated scene has short coding passes, so more decoders are in
readout at the same time, which would explain its larger ratio and its later
frames. We did not measure the waits per block, so this cause is not proven.
The budget figures of the specification rest on the model's rules and need
the SRAM A wait added before they can be used for sign-off.

Checks of the count
-------------------

A run with expected frames fails when the count saw no job or no done
handshake, when every ``done_cycles`` read was zero, when a done came from a
decoder with no job, or when a decoder reports more cycles than passed since
its job. In every full-length run the count of done handshakes equals the
count of jobs. In the five runs without a decoder hold, the cycles from job
to done seen by the bench exceed the sum of ``done_cycles`` by two cycles a
job.

We planted a fault by hand in a copy of the harness that set the sampled
done handshakes to zero, rebuilt only the harness, and ran
``dr08_gaps_and_bursts`` at 512 x 256. It failed as it should::

  FAIL dr08_gaps_and_bursts: decoder cycle count: 152 job and 0 done handshakes seen

The first short run of the unplanted harness also failed, with one done
without a job and frames of 57 and 19 blocks where 38 were due. The
decoders start in random states before the board reset, and block events
carry no frame number (``ev_frame`` is set only on tile-close events). The
count now starts when the first board reset ends and takes the frame from
the tile entry. The plant was made on that first version, whose checks are
the same as in the committed one. The corrected harness was not run on the
short scenario again before the full-length runs.

Not run
-------

- ``make bench-full`` as one target, and any run from a clean checkout.
- Runs on a second seed.
- The six scenarios side by side, because of the two-core limit. The whole
  set took 55 min 44 s of wall time two at a time.
