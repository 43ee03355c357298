Frame time from the datagram's arrival
======================================

Cause
-----

``path_merge`` took a frame's time from ``tick_count`` in the cycle that
decided the frame's last datagram or end-of-frame message. A datagram that
waited at its FIFO head, behind a pending stream switch or a full ring, was
timed when the wait ended, so the latency fields read low and the 45 ms limit
did not cover the wait. Separately, ``GUARD_TICKS`` 5 left 50 us for the swap
to line 0, while two lines of ``VID_HTOTAL`` 1,953 take 49.997 us and the
registered age and the swap register add five ``mem_clk`` cycles.

Fix
---

- ``async_fifo`` gives one ``rd_commit`` pulse for each commit that becomes
  readable. Each port reader writes ``tick_count`` into a queue of two DP16KD
  on the pulse and reads it back as the datagram's first word is taken. The
  header carries the arrival to stage 4, which reports it as the frame time. A
  later copy of the same frame with an earlier arrival reports it again, and
  ``frame_seq`` takes the later report.
- ``GUARD_TICKS`` is 6, which gives 44,990.28 us from arrival to line 0 at
  ``VID_HTOTAL`` 1,953 (specification, Frame times and the 45 ms limit).
- The model times a frame from the earliest commit of its timed copies, with
  the limit at 44.94 ms.

Runs
----

Out of context at 200 MHz (``make ooc``, nextpnr's default seed, and seeds 2
and 3 run by hand on the same netlists)::

    path_merge, main d73edb4:       clk  176.09  200.00  MISSED
    path_merge, counter addresses:  clk  172.89  200.00  MISSED
    path_merge, LFSR addresses:     clk  169.95  200.00  MISSED
    frame_seq, this branch:         clk  197.08  200.00  MISSED

The worst paths of ``path_merge`` on this branch run from the dead-link timer
to ``eofm_valid`` and from ``stage2.frame`` through the frame compare to
``stage4_first_time``, and on main from ``token_valid`` to the horizon tests.
None of them passes through the new arrival logic. The same netlist moves by
up to 22 MHz between seeds, more than any difference between the versions.

.. list-table::
   :header-rows: 1

   * - Run
     - main (d73edb4), or the named planted fault
     - this branch
   * - ``path_merge`` out of context, default seed, seed 2, seed 3
     - 176.09, 159.46, 181.98 MHz
     - 169.95, 180.73, 176.37 MHz (LFSR addresses), 172.89, 187.44,
       185.94 MHz (incrementers)
   * - ``path_merge`` logic cells and DP16KD
     - 3,606 and 8
     - 3,714 and 12
   * - ``frame_seq`` out of context, default seed
     - 196.9 MHz (earlier record)
     - 197.08 MHz
   * - ``restart_one_link_latency``, trailer latency of frame 1 against the
       model's 661 (tolerance 50), bench seed 11
     - 567, fail
     - 667 (``LATENCY_MAX``), pass on seeds 11 and 12
   * - merge unit case ``frame_time_after_switch``, tick of frame 9 against
       its datagram's commit at tick 36
     - 137 (planted as ``mutant_frame_time``), fail
     - 36, pass
   * - merge unit case ``frame_time_earlier_copy``, reports of frame 3
     - one, with B's later tick (planted as ``mutant_earlier``), fail
     - two, the last with A's tick, pass
   * - whole design packed (``make pack``): logic cells, flip-flops, DP16KD
     - 82,182, 46,149, 122
     - 82,107, 46,306, 126
   * - longest arrival to line 0 at ``VID_HTOTAL`` 1,953, by arithmetic
     - 45,000.28 us
     - 44,990.28 us

The main column of ``restart_one_link_latency`` is main's RTL against the
model of this branch, which times the frame from the arrival. The 100-unit
gap is the 1 ms that the datagram waited behind the pending switch.

Other runs on this branch: ``make lint`` clean, ``tb/lib/run.sh`` (every
``async_fifo`` shape and the spaced commit run) passes, the merge unit bench
passes all 23 cases and six random seeds and catches all eleven planted faults,
``tb/video/run.sh`` passes its three runs, the unit four-state runs of
``path_merge`` and ``frame_seq`` pass, ``make system-test`` and ``make
flow-test`` pass, and ``tb_path_merge``, ``tb/merge/hazard.sh`` and
``tb/merge/rate.sh`` pass. The five scenarios of the CI list
(``dr08_gaps_and_bursts``, ``dr07_dense_last_tile``, ``burst_ring_full``,
``short_corruption`` and ``short_reset_rx_a``) pass on bench seed 11 with the
incrementer addresses, and ``restart_one_link_latency`` passes on seed 12 with
the LFSR addresses, and all five CI scenarios pass again on bench seed 13
with the LFSR addresses. The scenario comes from the branch that adds it.

With the later state of that branch applied on top of this one, its
expectation checks of ``restart_one_link_latency`` pass on bench seed 14::

    frame shown 1: line 0 at 7641.109 us, ..., latency 667, last datagram to line 0 667

Its limit run of the video pair bench at ``VID_HTOTAL`` 1,953 passes on this
``frame_seq``::

    aged frames: 3 shown, 27 skipped, longest line 0 44960141.1 ns after the datagram
    1 passed, 0 failed
    video-test: the limit run passes, take it off tb/unit/known_misses.txt

The last line fails the stage only because that branch lists the run as a
miss, which this branch does not carry.

Not checked
-----------

- The default-seed figure of ``path_merge`` is below main's. Only three seeds
  were run.
- No place and route of the whole design was run, so the four extra DP16KD
  are not in a routed figure, and ``flow/crossings.py`` was not run on a
  routed netlist. ``rd_commit`` adds no crossing, because it is taken from the
  handshake's ``mem_clk`` register.
- The handshake bound of 8 ``rx_x_clk`` and 11 ``mem_clk`` cycles comes from
  reading the RTL and was not measured. The library bench checks the pulse
  count, not the delay.
- The repeated report runs in the merge unit case ``frame_time_earlier_copy``,
  but no bench sends ``frame_seq`` a second report of a frame that already has
  its time.
