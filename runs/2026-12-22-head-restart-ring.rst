Head restart with one ring numbering
====================================

Cause
-----

A newer stream stalled at both FIFO heads from the moment its switch was
pending until R reached K of the old stream. R got there only after the old
stream had gone through the parser and the decoders, because the reader
waited in its read state while the old stream drained. Two restarts in a
row, or one with a frame of old stream still in the ring, held both links
for more than a millisecond, and both 1,024-word receive FIFOs overflowed
(34 datagrams lost on each port with sixteen decoders, 35 with four).

Fix
---

``path_merge`` numbers the ring in one ring sequence across streams, the
transport sequence plus a ``delta`` of the stream the front end classifies.
A commit empties the front-end pipeline, takes b as K or R + 1,024, queues
{b, E_new, ``delta``} in a four-entry boundary queue and switches S at once.
The reader sends ``stream_end`` when R reaches the oldest b and goes on into
the new stream. The drain rules are gone. While a boundary is queued, a
message of S below b is late, because its slot belongs to the stream before,
and K is set to b at the commit. The ring sequence of each head is registered
a cycle after the port reader loads it, so the decision stage sees only
registered offsets.

Out-of-context timing of the merge on the head of ``merge-rtl`` (commit
``c66b995``), ``make ooc UNIT=path_merge FREQ=200``::

    clk                             179.95    200.00  MISSED
    posedge clk -> posedge clk: 5.557 ns
      clk-to-q   0.395   0.395  tables.tag_ram[0].ram.addr_b_LUT4_Z_5_C_TRELLIS_FF_Q.Q

The first build reached 140.2 MHz, with a path from the tick through the
dead-link compare, the commit and the clock enable of E. The dead-link compare
was registered and the commit kept off it (170.9 MHz), and the lap test of
K - R was moved behind a register (179.95 MHz).

.. list-table::
   :header-rows: 1

   * - Check
     - ``main`` (d73edb4)
     - ``merge-rtl`` (c66b995)
   * - ``path_merge`` out of context
     - 176.09 MHz
     - 179.95 MHz
   * - logic cells, flip-flops, LUT RAM cells
     - 3,606, 2,281, 0
     - 4,103, 2,618, 20
   * - ``tb/unit/merge/run.sh``
     - 21 cases, 6 seeds, 8 planted faults caught
     - 22 cases, 6 seeds, 8 planted faults caught
   * - ``tb_path_merge``
     - pass
     - pass, with four restart scenarios added
   * - four-state run of ``path_merge`` alone
     - not run
     - pass

The new development-bench scenarios were seen to fail on scratch copies of
the RTL. Without the cap of b, the stream end came at 6,387 against
R + 1,024 = 4,408, with 3,000 lost tokens. Without the full-queue test, five
boundaries were queued and tokens of the wrong stream followed.

Top-level scenarios
-------------------

The restart scenarios ran on a scratch merge of this branch with the
model of the same rules and the scenarios of the top-level tests, seed 4242
unless named. The sixteen-decoder bench was built twice, with the first and
the later harness and model. ``restart_during_decode`` needs the four-decoder
bench, and its dispatcher offers jobs to slots that have no decoder in that
build, so it ran on a scratch copy whose dispatcher takes only slots 0 to 3
(seed 941).

.. list-table::
   :header-rows: 1

   * - Scenario
     - Result
     - Counters at the end
   * - ``dr05_head_restart``
     - pass with both builds (1,000 and 990 s)
     - MERGE_RESTARTS 1
   * - ``dr05_mem_reset``
     - pass (885 s)
     -
   * - ``murphi_c1_old_stream_after_sync``
     - pass (759 s)
     -
   * - ``murphi_c2_held_slot_restart``
     - pass with the later build and a 3,600 s limit (2,135 s). The first run
       timed out at 1,800 s at 345.9 of 402.5 ms with three of four frames
       out, every one pixel-exact
     -
   * - ``short_reset_rx_a``
     - pass (81 s)
     -
   * - ``restart_twice_skewed``
     - pass against the model's counters with the first harness. The later
       harness requires no overflow on port B and fails
     - RX_OVERFLOW 0 on A and 4 on B, MERGE_LOST 0, MERGE_RESTARTS 2, three
       frames pixel-exact
   * - ``restart_during_decode`` (four decoders)
     - pass (44 s)
     - RX_OVERFLOW 0 on both ports, MERGE_LOST 0, four frames pixel-exact

The four overflows of ``restart_twice_skewed`` are on port B, the only link
that carries stream 0x22. Its head stalls from the pending switch until
link A shows a newer stream, which is the length of the 0x22 frame plus the
60 us skew, and a receive FIFO holds 2.8 datagrams at line rate. The
dropped datagrams are 0x23 copies that link A delivers, so no datagram is
lost and the model gives the same count. A stall from pending to the commit
is part of the rules.

After ``main`` was merged into the branch (commit ``9561d81``, with the
arrival queues of the frame times), ``path_merge`` reaches 164.20 MHz out of
context on the default seed, with 4,211 logic cells and 12 DP16KD. The record
of the frame arrival time gives 169.9 MHz for ``main`` on that seed and 159.5
to 187.4 MHz across three seeds. The worst path is the tag compare into the
accept and the tag RAM write enable (6.090 ns), which the ring numbering does
not touch. Other seeds were not run on the merged RTL.

Not run or not checked
----------------------

- Place and route of the whole design, and ``make test`` as a whole.
- The dead-link drop with a boundary queued, and a commit that finds no
  pending-stream head (it is tried again after a tick), are not reached by
  any bench.
- The head-restart event's frame and the frame time of a frame cut by a
  restart are not compared with the model at the unit level.
