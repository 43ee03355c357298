Decoder cycle budget
====================

The full-length runs gave ``done_cycles`` sums of 41.6 to 42.1 M a frame for
the nominal scene and 46.9 to 47.1 M for the noisy one, against the budget of
40 M (80% of 16 decoders at 93.75 MHz). The model's cycle rules gave 34.8 M
and 39.6 M. We measured where the decoder's cycles go, shortened the symbol
loop, and found that the rest of the excess is waiting for SRAM A in the
readout, which the decoder cannot remove by itself.

Profile
-------

The top-level bench now takes ``--profile``. It reads the state and loop
nets of every ``t1_decoder`` in the last time slot before each ``dec_clk``
edge and sorts each counted cycle into one share: setup, record words still
due, the pass states, the loop cycle kinds (scan, MQ lookup, MQ decode, raw
bit), loop stalls on stream bits with the ring queue empty (SRAM B) or not,
stalls on the column queue, and in the readout a write taken, a write held by
``a_req_ready`` low, a write held by 16 requests in flight, and the flush. It
also times every SRAM request of the decoders from take to response. The
shares add up to ``done_cycles`` exactly.

Short runs, 768 x 512, three frames, seed 1, RTL of ``a023a90`` (bench of
``7e798e3``)::

    build/bench/obj/bench --scenario build/vectors/NAME --seed 1 --profile

.. list-table:: Cycles per job before the change (342 jobs each)
   :header-rows: 1

   * - Share
     - ``clean_paced``
     - ``noisy_paced``
   * - setup (40) and record wait on SRAM A
     - 40 + 140
     - 40 + 140
   * - pass states (entry, skip, load, drain, segmentation, check)
     - 553
     - 563
   * - scan cycles
     - 17,621 (26.6%)
     - 18,226 (24.9%)
   * - MQ lookup and decode
     - 18,402 (27.8%)
     - 21,777 (29.7%)
   * - raw bits
     - 17,663 (26.7%)
     - 19,379 (26.4%)
   * - loop stalls on SRAM B or the column queue
     - 0
     - 0
   * - coefficient writes taken
     - 1,725
     - 1,725
   * - writes waiting on ``a_req_ready``
     - 9,900 (15.0%)
     - 11,347 (15.5%)
   * - writes waiting on 16 in flight, flush
     - 67 + 28
     - 70 + 27
   * - total
     - 66,144
     - 73,298
   * - SRAM A answer, mean and most (cycles)
     - 30.5, 49
     - 32.2, 45
   * - SRAM B answer, mean and most
     - 19.4, 47
     - 19.4, 55

Loop cycles by pass kind for ``noisy_paced`` (millions over the run): cleanup
5.76 (1.81 of them scan), significance 3.23, refinement 1.45, raw significance
3.50 (1.62 scan), raw refinement 6.36 (1.62 scan). Every column of a raw pass
cost a scan cycle on top of its bits.

The waits on SRAM B were nil, because the 16-word ring queue covers the
19-cycle answer. The waits on SRAM A were the whole difference from the
model: about 10,000 cycles per job, nearly all with the write offered and
``a_req_ready`` low.

Loop changes
------------

We counted, in the model, what each kind of loop cycle paid for on the
reference frames (1536 x 1536, seed 1). On the noisy frame 3.68 M of the raw
passes' scan cycles were spent leaving columns that had raw bits, and 2.10 M
cleanup scan cycles lay in stripes at the bottom of a block where every sample
was already significant or visited.

- After the last raw bit of a column the next pick is now the first coded
  sample of the next column, and the raw cycle that codes it moves the
  window. A raw column with bits costs its bits, and one with none still
  costs one scan cycle.
- The refinement pass notes, as its columns leave the window, the run of
  stripes at the bottom of the block that are done, and the cleanup pass after
  it ends at the first of them. Only a run at the bottom can be left out,
  because the stripe below a skipped one would need its last row from the
  row-above store.

The model follows with ``raw_column`` 0 and the cleanup end, and
``make t1-test`` matches it exactly.

.. list-table:: Model cycles per reference frame (``codec_decode``), millions
   :header-rows: 1

   * - Scene
     - Before
     - After
   * - nominal
     - 34.76
     - 30.16
   * - noisy
     - 39.63
     - 33.82
   * - collimated
     - 20.15
     - 18.67

A third change, leaving out refinement-pass stripes with no significant
sample, saved a further 0.49 M (noisy) and 0.72 M (nominal) in the model and
matched the RTL exactly, but it grew the decoder to 3,465 logic cells (5.6%)
and missed 125 MHz at 113.2 MHz on the default seed, so it was not kept.

Timing and size
---------------

``flow/ooc.sh t1_decoder 125``, with seeds 1 to 3 placed again from the same
netlist:

.. list-table::
   :header-rows: 1

   * - Netlist
     - Default seed
     - Seed 1
     - Seed 2
     - Seed 3
     - Logic cells
     - TRELLIS_FF
   * - before
     - 133.05 MHz
     - 127.31 MHz
     - 129.92 MHz
     - 125.99 MHz
     - 3,281
     - 1,199
   * - after (``b8a3a89``)
     - 122.96 MHz
     - 127.65 MHz
     - 129.20 MHz
     - 124.02 MHz
     - 3,361
     - 1,214

Two of seeds 1 to 3 meet 125 MHz, the default seed and seed 3 do not. The
first version of the cleanup end took its done test from the sample memories'
unregistered outputs and reached 117.2 MHz. It now reads the column leaving
the window. The worst paths of the later runs moved between seeds, through
the stream's byte formation into the ring reader's word count and read
address, the magnitude queue's read address and the next pick. The magnitude
read address and the word count now select their late term last.

Full-length runs
----------------

The three paced scenes at 1536 x 1536 on the RTL of ``b8a3a89``, one at a
time or two side by side, each with seed 1 (the earlier record gave the
scenes seeds 1 to 3). The model's figures are from ``envelope_run --scenario
NAME --size 1536x1536`` with the new rules::

    make system-vectors-full     # only the three paced scenes were made
    build/bench/obj/bench --scenario build/vectors-full/NAME --seed 1 --profile --timeout 6000

.. list-table:: ``done_cycles`` per frame, millions, against the 40 M budget
   :header-rows: 1

   * - Scene
     - Before (earlier record)
     - After
     - Of 40 M
     - Model after
     - RTL / model
   * - ``clean_paced``
     - 41.59, 42.10, 42.08
     - 38.82, 39.23, 38.90
     - 97.1 to 98.1%
     - 30.16, 30.18, 30.17
     - 1.29 to 1.30
   * - ``noisy_paced``
     - 46.90, 47.06, 47.08
     - 42.54, 43.00, 42.98
     - 106.3 to 107.5%
     - 33.82, 33.80, 33.84
     - 1.26 to 1.27
   * - ``collimated_paced``
     - 34.78, 35.64, 35.73
     - 34.02, 35.10, 35.07
     - 85.1 to 87.8%
     - 18.67, 18.69, 18.69
     - 1.82 to 1.88

Every frame came out pixel-exact with all 684 blocks decoded.
``clean_paced`` and ``noisy_paced`` passed. ``collimated_paced`` failed its
latency check as before (trailers 2.45, 2.50 and 2.20 ms against the model's
0.73 to 0.75 ms within 0.5 ms)::

    PASS noisy_paced
      decoder frame 1: 684 blocks, 42995832 cycles (107.5% of 40000000), span 3183260 dec_clk cycles
      profile: write wait ready A       26077570   20.29%    12708.4
      profile: SRAM A 3582036 requests answered, latency 37.4 cycles on average, at most 79

.. list-table:: Cycles per job after the change, full length (2,052 jobs each)
   :header-rows: 1

   * - Share
     - ``clean_paced``
     - ``noisy_paced``
     - ``collimated_paced``
   * - setup (40) and record wait on SRAM A
     - 40 + 173
     - 40 + 190
     - 40 + 274
   * - pass states
     - 497
     - 522
     - 270
   * - scan cycles
     - 8,343
     - 7,802
     - 4,648
   * - MQ lookup and decode
     - 19,363
     - 22,865
     - 15,828
   * - raw bits
     - 14,131
     - 16,482
     - 4,804
   * - loop stalls on SRAM B or the column queue
     - 0
     - 131
     - 0
   * - coefficient writes taken
     - 1,725
     - 1,725
     - 1,725
   * - writes waiting on ``a_req_ready``
     - 12,511 (22.0%)
     - 12,708 (20.3%)
     - 23,075 (45.4%)
   * - writes waiting on 16 in flight, flush
     - 174 + 33
     - 126 + 34
     - 57 + 53
   * - total
     - 56,995
     - 62,628
     - 50,778
   * - SRAM A answer, mean and most
     - 37.4, 83
     - 37.4, 79
     - 55.0, 93
   * - SRAM B answer, mean and most
     - 23.4, 177
     - 34.0, 180
     - 20.0, 112

Less the record wait, the SRAM B stalls, the held writes and the flush, a
job takes 44,104 (nominal), 49,439 (noisy) and 27,319 (collimated) cycles on
average, and the model's rules give 44,103, 49,439 and 27,319 for the same
frames. The rules are exact, and the whole excess of the RTL is waiting on
the memories, 96 to 98% of it with a coefficient write offered to a low
``a_req_ready``. The SRAM B waits of the noisy scene (131 per job) come from
dense raw refinement passes, where the ring queue now empties at answers of
up to 180 cycles.

SRAM A
------

Every job writes its coefficients through bridge A, 2,048 words for a 64 x 64
block, and ``done_valid`` waits for the last answer (DR-07). The waits are
outside the decoder:

- ``sram_ctrl_core`` serves its ports in turn and leaves an idle cycle before
  a write that follows a read. While ``idwt53`` reads, the bridge gets at most
  one write in three ``mem_clk`` cycles, 50 M/s or 0.53 a ``dec_clk`` cycle.
- ``mem_bridge`` keeps at most 16 requests in flight, which at the measured
  37-cycle answer is 0.43 a cycle for all 16 decoders together.
- The array needs 1.18 M coefficient words a frame, 0.38 a ``dec_clk`` cycle
  over the frame. A readout therefore shares the write path with the
  readouts of other decoders most of the time, and the faster loop makes
  readouts overlap more, which raised the wait per job from about 10,200 to
  12,700 cycles.

We tried two platform changes in copies of the design under ``build/`` (not
committed, sources otherwise those of the row above) with the noisy scene:

.. list-table::
   :header-rows: 1

   * - Copy
     - Run
     - Writes held by ``a_req_ready`` per job
     - SRAM A answer
     - ``done_cycles`` per frame
   * - as committed
     - short, RTL of ``a023a90``
     - 11,347
     - 32.2
     - 8.38, 8.37, 8.33 M (114 blocks)
   * - bridge A with ``CREDITS(32)``
     - short, RTL of ``a023a90``
     - 10,369
     - 31.0
     - 8.26, 8.25, 8.21 M
   * - as committed
     - full length, ``b8a3a89``
     - 12,708
     - 37.4
     - 42.54, 43.00, 42.98 M
   * - ``CREDITS(32)`` and a controller that keeps the grant on a port for up
       to 8 requests in a row
     - full length, ``b8a3a89``
     - 10,203
     - 31.6
     - 41.03, 40.91, 40.96 M

Neither change alone nor both together bring the noisy scene under 40 M. The
decoders' readouts are limited by the one bridge into SRAM A, which passes at
most about one request a ``dec_clk`` cycle (0.94 for four or more clients in
the bridge's own bench) while each readout could write one word a cycle.

What was not run or not met
---------------------------

- The noisy scene misses the 40 M budget by 6.3 to 7.5% and the nominal scene
  is at 97 to 98% of it. The budget is open until the SRAM A write path is
  widened.
- ``collimated_paced`` misses its latency check against the model.
- The two platform copies were run on the noisy scene only and are not
  committed.
- ``t1_decoder`` misses 125 MHz out of context on the default seed and seed 3
  after the change.
- The full-length runs used seed 1 only.
