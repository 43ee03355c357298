Receive FIFO overflow in line-rate bursts
=========================================

``skipped_frame_reuse``, ``dr01_drop_fifo_busy`` and the full-size
``burst_ring_full`` lost far more datagrams to receive FIFO overflow in the
receiver than in the model. We measured the merge in the top-level bench to
find which of the two drains the FIFOs too fast or too slowly. The RTL is that
of commit 75da563 throughout, and only the model and the bench changed.

The bench got a merge profile (``--merge-profile MS``), which prints per
window the datagrams taken from each FIFO, the ring writes on SRAM B port 1
and the cycles they wait, the decisions of stage 3, the overflows of each port
and R and F at the window's end::

    build/bench/obj/bench --scenario build/vectors/skipped_frame_reuse --seed 802 --merge-profile 1

Merge and ring writer
---------------------

Until the ring fills, the merge keeps up with both links. Each port gives 80
to 82 datagrams a millisecond, the line rate of 81.3, and one copy of each is
kept. The ring writer takes 3.0 to 6.8 us a slot against the model's 2.5 us,
because it shares SRAM B with the video reads, the ring reads and the pixel
writes and waits for 6,700 to 52,000 cycles a millisecond. That is still far
below the 12.3 us between two datagrams of one link, and no FIFO overflows
before 24.5 ms::

    merge    9.852 ms: taken A 81 (79 kept) B 81 (2 kept), ... accepts 81, 6.81 us a slot, ring writes 0.196 a cycle with 52256 waits, ...
    merge   24.852 ms: taken A 5 (5 kept) B 5 (0 kept), ... stalls busy 0 idle 56171, dup 5 late 0, overflow A 72 B 72, ...

From 24.5 ms both heads stall with the writer idle. F stays at 1,984 from
22.5 to 28 ms and moves on only as the decoders finish code-blocks, so about
80 datagrams a millisecond overflow on each port until the burst ends at
34 ms. R stays 22 to 75 slots above F. We did not probe the parser, but that
lead fits a parser that waits at the first code-block of a tile until the
dispatcher has a tile buffer::

    merge   25.500 ms: taken A 0 ... overflow A 41 B 41 ... tokens 0, R 2006, F 1984
    merge   28.000 ms: taken A 0 ... overflow A 39 B 39 ... tokens 37, R 2043, F 1984

Model
-----

The receiver follows its rules here, and two model rules were faster than it.

- A tile whose datagrams had overflowed was released as soon as the parser
  passed it, and a release freed every held slot below it. At 28.6 ms such
  releases emptied the whole ring, although frames 4 to 8 were still being
  decoded, so the model took the rest of the burst at line rate. F never does
  that. The model now releases in sequence order.
- The model's reader handed every ready slot to the parser at once, so R and
  a committed stream switch ran ahead of the decoders. The model now stops the
  reader 18 slots past the first code-block of a tile that waits for a tile
  buffer. The stream switch of ``skipped_frame_reuse`` then comes at 75.8 ms
  in the model and at about 76 ms in the receiver, against 50 ms before.

With the first change the new stream's first frame started before the lock of
the switch, because its first datagrams overflowed, and the model did not time
it. A frame is now timed when it ends after the lock. Only the expected video
of ``skipped_frame_reuse`` and ``dr01_drop_fifo_busy`` changed among the vectors
of ``make system-vectors``. Every other file is byte-identical.

Results
-------

.. list-table::
   :header-rows: 1

   * - Scenario
     - Receiver overflows a port
     - Model before
     - Release order
     - Release order and parser wait
   * - ``skipped_frame_reuse``, seed 802
     - 1,010
     - 291 (1,114,018 pixel mismatches)
     - 864 (271,900)
     - 1,010 (13,020)
   * - ``dr01_drop_fifo_busy``, seed 801, port B
     - 735
     - 409 (193,955 as listed, not run again)
     - 693 (65,529)
     - 693 (0, one frame unmatched)
   * - ``burst_ring_full`` at 512 x 256
     - 0
     - 0
     - 0
     - 0 (passes in ``make bench-test``)
   * - ``burst_ring_full`` at 1536 x 1536, seed 5
     - 1,439
     - 143 (585,998 on the RTL of fb6a520)
     - 866
     - 866 (619,345)

The receiver's figures of the short scenarios are the same in every run,
because the link traces do not change. The mismatches in parentheses are
those of the bench against the expected video of that model.
``make bench-test BENCH_JOBS=2 BENCH_SEED=900`` passed its five scenarios
(``5 passed, 0 failed``).

In ``skipped_frame_reuse`` the receiver and the model both accept 2,017
datagrams. The 13,020 pixels are 12 code-blocks of the new stream's frame 0
that the model decoded and the receiver did not have. The model keeps the new
stream's sequences 10 and 11 at the FIFO heads through the switch, while the
receiver's R is 39 after it. In ``dr01_drop_fifo_busy`` every frame shown is
exact, but the receiver shows a frame that the model never formed and leaves
out seven frames that its trailers do not name.

What failed or was not run
--------------------------

- Both short scenarios still fail, as listed in ``tb/top/known_misses.txt``.
  In both the decoders take 12 to 32% (``skipped_frame_reuse``) and 9 to 23%
  (``dr01_drop_fifo_busy``) more cycles a frame than the model's cycle rules,
  so the ring drains at another pace and other datagrams find a full FIFO.
- The model's write time of 2.5 us a slot was left as it is. A longer time
  only delays the first slots after a stall, while the FIFO holds 2.8
  datagrams.
- The model's reader waits only for tile buffers. The dispatcher also takes
  no event while every decoder is busy or its queue of 64 blocks is full, so
  the receiver's parser stops in more cases than the model's.
- The full-size ``burst_ring_full`` still fails. Its ring fills at 35 ms in
  the receiver and at about 55 ms in the model, so each port overflows on
  1,439 datagrams against 866, frame 1 differs in 619,345 pixels and frame 2
  is skipped. Frame 0 takes 41.96 M decoder cycles against the model's
  34.76 M (121%). With all 16 decoders busy that drains 44 slots a
  millisecond instead of 53, while the burst brings 81::

    FAIL burst_ring_full: frame 1 (number 1): line 1024 pixel 512 is 0x3CA, expected 0x3CC
      simulated 164.515 ms in 1091.7 s, 343821701 time slots, frames out 2 of 3 expected, pixel mismatches 619345
      decoder frame 0: 684 blocks, 41959327 cycles (104.9% of 40000000), span 2669819 dec_clk cycles
- The RTL did not change, so ``make merge-test``, the receive port benches and
  the out-of-context runs of ``path_merge`` were not run.
