Tests of the restart, burst, latency start, dispatch, link drop and limit faults
================================================================================

Six faults of the RTL of commit d73edb4 had been shown by hand: a head restart
that stalls both links until the old stream is handed on, a ring writer that
falls behind a line-rate burst, a frame timed when the merge takes its
datagram instead of when it arrives, jobs given to decoder slots that are not
built, link drops counted for PHY holds and soft resets, and the 45 ms limit
at ``VID_HTOTAL`` 1,953. We wrote a test for each from the behaviour that the
interface note and the specification ask for, not from a fixed RTL. Each
fails on d73edb4 and is listed as a known miss until its fix lands.

Tests
-----

The top-level scenarios are checked against the model as before, and also
against expectations that follow from their traces alone, because the merge
and frame-time parts of the model are being changed too. The harness now
prints a line per frame shown, and the runner fails a run whose figures are
missing or cannot be parsed. The four-decoder bench (``make bench-four``)
builds ``receiver_top`` with ``DECODER_COUNT`` 4 and fails a run at the first
job offered to a slot without a decoder.

``tb_link_state +holds`` drives ``port_in_reset`` and the in-band link itself
and sweeps the order of their edges. The ``limit`` run of the video pair bench
places the tile write and the tick edges so that a frame is swapped at the
last cycle at which its age reads 4,494 ticks, with line 0 two line ends
later.

Results on d73edb4
------------------

.. list-table::
   :header-rows: 1

   * - Test
     - Seed
     - Result
   * - ``restart_twice_skewed``
     - 901
     - ``RX_OVERFLOW`` 28 (A) and 33 (B), ``MERGE_LOST`` 28, frame 20 with 15
       code-blocks lost and 2 rolled back
   * - ``restart_one_link_latency``
     - 903
     - trailer latency and ``LATENCY_LAST`` 567, 667 units from the end of
       the datagram to line 0 (error -100)
   * - ``burst_both_links_skew``
     - 961, 971
     - ``RX_OVERFLOW`` 1 and 0 (A), 4 and 3 (B), ``MERGE_LOST`` 4, frame 4
       clean
   * - ``four_decoder_frame``
     - 911
     - job offered to slot 4 at 301.1 us, no frame
   * - ``restart_during_decode``
     - 942
     - job offered to slot 4 at 301.1 us
   * - ``tb_link_state +holds``
     -
     - 7 of 12 cases count a drop (hold with the fall 3 to 0 cycles before
       ``port_in_reset``, soft reset 2 to 0 cycles before)
   * - video ``limit``
     - 13
     - 15 frames shown, 15 skipped, 12 with line 0 past 45 ms

``make bench-test`` (seed 1000) passed with the two listed misses, the five
older CI scenarios passing with the new harness, and ``make bench-four``
(seed 1100) passed with its two. Each bench refuses a scenario made for the
other decoder count. ``make rx-test`` and ``tb/video/run.sh`` pass with their
listed misses and exit 1 when the list line is removed.

Some lines of the reports::

    frame shown 20: line 0 at 13539.349 us, damaged tiles 1, lost datagrams 0,
      rolled back 2, lost blocks 15, latency 1205, last datagram to line 0 1205
    run_bench: condition not reached: no datagram lost: 0x33 is 28, needs 0 to 0
    frame shown 1: line 0 at 7641.109 us, damaged tiles 0, lost datagrams 0,
      rolled back 0, lost blocks 0, latency 567, last datagram to line 0 667
    ERROR SOFT_RESET, link_up falls 0 cycles from port_in_reset: RX_LINK_DROPS 7, expected 6
    frame 317: age 4495 ticks, write -69 cycles before a line end, 1 after a tick
      edge, shown, trailer latency 4500, line 0 45000151.5 ns after the datagram

Before and after
----------------

No fix was merged here. To see that the tests pass when a fault is mended as
its report asks, we ran them on copies with a trial change, none of which is
kept.

.. list-table::
   :header-rows: 1

   * - Test
     - d73edb4
     - Trial change
     - With it
   * - ``four_decoder_frame``
     - stalls at slot 4
     - the dispatcher change of commit f68ae93, applied on a local copy
     - passes (seed 921)
   * - ``restart_during_decode``
     - stalls at slot 4
     - the same
     - fails on the restart: 78 overflows on each port, ``MERGE_LOST`` 78,
       frames 5 and 6 with 15 and 19 code-blocks lost (seed 941)
   * - ``tb_link_state +holds``
     - 7 of 12 fail
     - a fall ignored while ``phy_reset`` or ``port_in_reset`` is high, and a
       pending count dropped when either rises
     - 12 of 12 pass, and the 16 old cases
   * - video ``limit``
     - 12 frames past 45 ms, longest 45,000,148 ns
     - ``GUARD_TICKS`` 6
     - 3 shown, 27 skipped, longest 44,960,141 ns

What failed or went unchecked
-----------------------------

- At 256 x 256 the burst never overflowed a receive FIFO. Nine variants
  (gaps of 100 to 500 us, 40 or 80 us of skew on either link, uniform noise
  or the noisy scene, eight frames) kept slot writes at 3 to 5.1 us in
  windows of 250 us. At 768 x 512 the FIFOs overflow, but the other link
  fills those slots, so the loss of 6 datagrams seen before is not
  reproduced. The scenario fails on its overflow expectation only.
- ``restart_during_decode`` with frame 1 cut after 4 or 10 datagrams passed
  on the four-decoder bench with that dispatcher change, whatever the gap or
  the pacing of frame 0. It needs 20 datagrams of the cut frame.
- No scenario was run on a fix of the merge or of the frame time, and
  ``restart_during_decode`` was not run on sixteen decoders.
- Neither ``make test`` nor ``make bench-all`` ran as a whole, and the
  gate-level build of the changed harness was not compiled.
  ``burst_both_links_skew`` takes about 5 minutes and is left out of the CI
  list, and the four-decoder bench is outside CI.
