SRAM A write path
=================

RTL of commit 3c15a18 (first version) and ae7faab (final, 32 requests in
flight per bridge instead of 64), bench and benches of the same commits.

The record of the decoder cycle profile left every excess cycle of the
decoders in their readout, with a coefficient write offered to a low
``a_req_ready``. We measured where the write path into SRAM A stops, changed
the bridge and the controller, and ran the top-level bench again.

Cause
-----

The bench now also profiles the path. In every ``mem_clk`` cycle it sorts the
SRAM A slot (a read or write of each port, a turnaround, idle) and counts the
ports that hold a request the controller does not take. In every ``dec_clk``
cycle it counts, per bridge, the clients holding a request and whether the
bridge granted one, stood at its in-flight limit or neither::

    build/bench/obj/bench --scenario build/vectors/noisy_paced --seed 1 --profile

We first built the two changes of the earlier record's copies properly (write
answers outside the credits, runs in the controller) and ran the short noisy
scene on them, with one bridge as before (not committed, so the profile lines
have an older layout). The write path then ran as fast as one bridge can::

    path A: 17084318 mem_clk cycles: idwt53 reads 0.035, bridge reads 0.0004, bridge writes 0.035, turnarounds 0.000, idle 0.930 a cycle
    path A: 10691503 dec_clk cycles, 623086 with a client request held (7.2 clients on average): granted 0.966, at the credit limit 0.000, other 0.033

The bridge granted a request in 97% of the cycles in which any client held
one, SRAM A stood idle 93% of the time, and still the wait per job fell only
from 13,147 to 11,137 cycles. The readouts come in bursts: the dispatcher
hands out the code-blocks of a packet together, so decoders that started
together read out together, and 7.2 clients held a request on average
whenever one did. A bridge passes one request a ``dec_clk`` cycle and serves
its clients in turn, so each readout of such a burst ends only when most of
the burst has been written. With k readouts of 1,725 words at one word a
cycle, each waits about (k - 1) x 1,725 cycles, which at k = 7 is the
10,000 to 11,000 measured.

The credit limit and the controller's alternation, which the earlier record
named, were real but second: with SRAM A mostly idle the controller had no
turnaround to pay, and the credits stopped the bridge in under 0.1% of the
busy cycles once writes no longer used them.

Fix
---

- Two bridges into SRAM A. Bridge A0 serves the parser and the even
  decoders and bridge A1 the odd ones, each into its own controller port.
  The dispatcher gives a job to the lowest free decoder, and a split into
  decoders 0 to 7 and 8 to 15 loaded A0 with 4.8 clients against 2.5. A burst
  is then written at up to 1.6 words a ``dec_clk`` cycle, the whole of SRAM A.
- Write answers outside the credits. The ``mem_clk`` side counts write
  responses in a Gray counter that is synchronized into ``dec_clk``, and the
  order queue, whose entries now say read or write, takes a write's answer
  from the count and a read's from the response FIFO. A write is still
  answered only after the controller has answered it, so the decoders'
  ``done_valid`` after their last write answer (DR-07) keeps its meaning. Up
  to ORDER = 32 requests are in flight per bridge, of which at most 16 are
  reads, and the response FIFO stays 32 deep. The first commit (3c15a18) had
  ORDER = 64. Out of context its 64-deep request FIFO came out as a DP16KD
  with an unregistered output, and the bridge's ``mem_clk`` side reached only
  181.8 and 179.3 MHz (A0, A1) against 200 (DR-13), so ORDER went back to 32,
  which maps to LUT RAM as before.
- Runs in the controller. A port keeps the grant for up to RUN = 8 requests
  of one direction (RUN = 1 on SRAM B), so a run of writes after reads pays
  one turnaround. A waiting SRAM A port is now served within 18 cycles
  instead of 2, and a port that keeps requesting still gets 8 of every 26
  slots, 46.2 M/s, above the wavelet's 35.4 M/s.

Bridge B and the SRAM B controller behave as before: the bridge bench with
17 clients and the controller bench with four ports give the same response
counts and rates on the sources before and after.

Unit benches
------------

``make platform-test`` runs the controller with three ports and RUN = 8 and
the bridge with write answers at both assumed output delays, and the bridges
with the receiver's clients (17 on SRAM B, 9 with write answers on SRAM A).
The new checks:

- every controller response carries the write bit of its request;
- no port takes more than RUN grants in a row while another waits, the
  saturated case (writes on port 0, reads elsewhere) reaches runs of exactly
  RUN, and it pays at most one turnaround per run;
- a waiting port is served within (PORTS - 1) x RUN + ceil(PORTS / 2) cycles;
- a write is never answered to its client before the controller has answered
  it, outside the answers of a ``mem_clk`` reset;
- a write answer was counted while a read ahead of it was still unanswered
  (at least once), and at least three of the seven ``mem_clk`` resets fell
  with writes in flight.

::

    sram_ctrl_tb: saturated, writes on port 0: 1600 grants and 400 turnarounds in 2000 cycles, longest run 1
    sram_ctrl_tb: saturated, writes on port 0: 1920 grants and 80 turnarounds in 2000 cycles, longest run 8
    sram_ctrl_tb: 34075 responses, 17243 reads checked, SRAM 17261 reads 16841 writes, worst wait 17, 0 protocol errors, 0 errors
    mem_bridge_tb: requests per cycle over 2000 cycles: 0.780 one client, 1.000 four, 0.997 all 9, read latency 19 to 20 cycles
    mem_bridge_tb: write answers, 13781 cycles with one counted behind an unanswered read, 6 of 7 mem_clk resets with writes in flight, 0 writes answered early

The first line is SRAM B's four ports with RUN = 1 under a saturated load
(writes on port 0, reads elsewhere), the next two SRAM A's three ports with
RUN = 8, where the same load uses 96% of the slots against 80%. With write
answers, four or more clients keep a bridge busy in every cycle, against 0.89
requests a cycle without them.

Each check was seen to fail once on a planted fault in a copy under
``build/`` (not committed):

.. list-table::
   :header-rows: 1

   * - Plant
     - Caught by
   * - ``rsp_write`` taken one stage early
     - write bit of the response
   * - run bound ``<= RUN`` for ``< RUN``
     - run longer than RUN while others waited
   * - runs never kept (``stay`` tied low)
     - longest run 1 against 8, 498 turnarounds for 1,501 grants
   * - write count not set to the synchronized one in a ``mem_clk`` reset
     - write answered before the controller took it
   * - answer taken from whichever of count or FIFO is ready
     - wrong read data
   * - write responses also pushed into the response FIFO
     - wrong read data
   * - reads only in the bridge bench (bad input)
     - no write answer behind a read, no reset with writes in flight

A first plant against the runs (the run's grant replaced by the round
robin's choice) was not caught, because the round robin mask stays frozen
during a run and still chose the same port, so the runs went on. The plant
that ties ``stay`` low replaced it.

Top-level runs
--------------

RTL of commit 3c15a18 unless a row names ae7faab, seed 1, side by side at most
three at a time::

    build/bench/obj/bench --scenario build/vectors/NAME --seed 1 --profile
    build/bench/obj/bench --scenario build/vectors-full/NAME --seed 1 --profile --timeout 6000

The "before" columns of the full-length scenes are the figures of the record
of the decoder cycle profile (RTL of b8a3a89). The short scenes were run
again here on the sources before this change (9d841ff).

.. list-table:: ``done_cycles`` per frame against the 40 M budget
   :header-rows: 1

   * - Scene
     - Before, M
     - After, M
     - Of 40 M
     - Result
   * - ``noisy_paced``, full length
     - 42.54, 43.00, 42.98
     - 37.58, 37.47, 37.57
     - 93.7 to 94.0%
     - pass
   * - ``noisy_paced``, full length, ae7faab
     - 42.54, 43.00, 42.98
     - 37.58, 37.47, 37.57
     - 93.7 to 94.0%
     - pass
   * - ``clean_paced``, full length
     - 38.82, 39.23, 38.90
     - 33.52, 33.58, 33.47
     - 83.7 to 84.0%
     - pass
   * - ``collimated_paced``, full length
     - 34.02, 35.10, 35.07
     - 23.61, 23.86, 23.85
     - 59.0 to 59.6%
     - latency miss as before
   * - ``noisy_paced``, short (114 blocks a frame)
     - 7.48, 7.48, 7.45
     - 6.64, 6.63, 6.61
     -
     - pass
   * - ``clean_paced``, short
     - 6.88, 6.87, 6.89
     - 5.92, 5.93, 5.92
     -
     - pass

.. list-table:: Readout per job and SRAM A answers, full length
   :header-rows: 1

   * - Scene
     - Writes held by ``a_req_ready``, before / after
     - Writes held by 16 in flight, before / after
     - SRAM A answer, mean and most, before / after
   * - ``noisy_paced``
     - 12,708 / 3,846
     - 126 / 1,451
     - 37.4, 79 / 56.4, 293
   * - ``noisy_paced``, ae7faab
     - 12,708 / 4,876
     - 126 / 436
     - 37.4, 79 / 38.5, 279
   * - ``clean_paced``
     - 12,511 / 2,541
     - 174 / 2,219
     - 37.4, 83 / 54.5, 293
   * - ``collimated_paced``
     - 23,075 / 4,792
     - 57 / 2,461
     - 55.0, 93 / 71.6, 323

The wait per job fell from 12,800 to 5,300 cycles on the noisy scene, and
every frame came out pixel-exact with all 684 blocks. With 32 requests in
flight instead of 64 the frames took within 4,000 cycles of the same sums:
the answers are quicker and the decoders stop less at their own limit, but
wait as much longer for ``a_req_ready``. A decoder now more
often stops at its own 16 writes in flight, because the answers take longer:
requests queue in the bridges while both write, and SRAM A then passes
exactly one request a ``mem_clk`` cycle::

    PASS noisy_paced
      decoder frame 1: 684 blocks, 37473500 cycles (93.7% of 40000000), span 3179348 dec_clk cycles
      profile: write wait ready A        7892155    7.01%     3846.1
      profile: write wait credit A       2976970    2.64%     1450.8
      path A: 20241468 mem_clk cycles: reads idwt53 0.175 A0 0.0011 A1 0.0011, writes A0 0.088 A1 0.088, turnarounds 0.009, idle 0.638 a cycle; port held idwt53 0.042 A0 0.067 A1 0.067
      path A: bridge A0, 2144640 of 12664722 dec_clk cycles with a request held (3.1 clients on average): granted 0.844, at the in-flight limit 0.037, other 0.119; 7.0 requests in flight on average

Over the frame SRAM A is busy 36% of the time, turnarounds take 0.9% of the
cycles, and the wavelet's port waits in 4.2% of them. The rest of the
readout wait is the bursts: the readouts of one burst now share the whole of
SRAM A instead of one bridge, and still end together.

The collimated scene still fails its latency check against the model
(trailers 232, 238 and 181 against 75, 74 and 73 within 50, in 10 us units),
a little less than before (245, 250 and 220).

Steps and a variant not kept
----------------------------

Short noisy scene, seed 1, ``done_cycles`` per frame and the readout wait
per job (held by ``a_req_ready`` plus held by 16 in flight):

.. list-table::
   :header-rows: 1

   * - Build
     - M cycles a frame
     - Wait per job
   * - before (9d841ff)
     - 7.48, 7.48, 7.45
     - 13,147 + 75
   * - one bridge, write answers, ORDER 32, RUN 8
     - 7.25, 7.25, 7.22
     - 11,137 + 47
   * - two bridges, decoders 0 to 7 and 8 to 15, ORDER 32
     - 6.70, 6.70, 6.68
     - 6,152 + 307
   * - two bridges, even and odd decoders, ORDER 64 (committed)
     - 6.64, 6.63, 6.61
     - 4,292 + 1,604

We also tried, in a copy under ``build/``, a lead client in each bridge: the
winner of the round robin is granted whenever it holds a request, for up to
2,048 grants or until it has held none for 64 cycles, so that the readouts of
a burst end one after another. On the full-length noisy scene it gave 37.39,
37.34 and 37.43 M, 0.15 M less than the committed version. The lead client's
requests queue behind those already granted to the others, so at 55 cycles
an answer it is held by its own 16 in flight and gains little. It weakens the
bridges' bound on waiting, so it was not kept.

Out of context
--------------

``flow/ooc.sh UNIT FREQ`` with ``OOC_PARAMETERS`` for each instance of the
receiver, default seed of the static placer. ``--freq 125`` constrains both
clocks of a bridge, so its ``mem_clk`` figure is read against 200 MHz. The
"before" bridge is the single SRAM A bridge of 9d841ff (17 clients, run here
on the same tools). The controller's "before" figure is that of the record of
the out-of-context timing of 2026-12-21.

.. list-table::
   :header-rows: 1

   * - Unit and parameters
     - Target (MHz)
     - Before
     - After
     - Logic cells, FF, LUT RAM cells
   * - ``sram_ctrl_core``, SRAM A: ``PORTS=3 ADDR_BITS=19 RUN=8``
     - 200
     - 227.2 (two ports, no runs)
     - 223.7
     - 319, 556, 0
   * - ``sram_ctrl_core``, SRAM B: defaults (four ports, RUN 1)
     - 200
     - 227.2
     - 219.8
     - 402, 695, 0
   * - ``mem_bridge`` A0: ``CLIENTS=9 ADDR_BITS=19 WRITE_ACKS=1 ORDER=32``
     - 125 / 200
     - 140.2 / 271.8 (one bridge, 17 clients; seeds 1 and 2: 149.1 / 226.0, 143.2 / 225.1)
     - 173.6 / 254.0
     - 1,790, 2,077, 52
   * - ``mem_bridge`` A1: ``CLIENTS=8 ADDR_BITS=19 WRITE_ACKS=1 ORDER=32 LEAD=4``
     - 125 / 200
     -
     - 171.1 / 255.2
     - 1,702, 1,849, 50
   * - ``mem_bridge`` B: ``CLIENTS=17 ADDR_BITS=21``
     - 125 / 200
     - 154.9 / 228.9 (record of 2026-12-21)
     - 150.9 / 237.9
     - 2,643, 3,359, 52
   * - ``mem_bridge`` A0 and A1 with ``ORDER=64`` (commit 3c15a18)
     - 125 / 200
     -
     - 158.2 / 181.8 and 164.1 / 179.3, missed
     - 1,597 and 1,480, with 2 DP16KD each

Every changed unit of the final sources is at least a third above its clock
(125 MHz for 93.75, 200 MHz for 150). The two SRAM A bridges together take
3,492 logic cells against 2,572 for the one bridge before, and 102 LUT RAM
cells against 50, so the design grows by about 900 logic cells. The whole
design was not synthesized or placed again.

A single-bridge build with write answers and 32 in flight (before the split)
reached 140.9 / 187.2 MHz on the default seed and 149.8 / 216.1 and
155.0 / 240.6 on seeds 1 and 2. Its ``mem_clk`` paths ran inside the request
FIFO's read side, which did not change, and the one bridge was not kept.

Listed misses
-------------

.. list-table::
   :header-rows: 1

   * - Scenario, seed
     - RTL
     - Result
   * - ``dr07_dense_last_tile``, 1
     - 3c15a18 and ae7faab
     - pass both, 38 blocks a frame at 3.1 to 5.5% of the budget
   * - ``dr07_dense_last_tile``, 1797843871 (the listed seed)
     - 3c15a18 and 9d841ff
     - stops at 1 us on ``frame_seq``'s assertion "tile grid fields changed
       in the cycle before a new frame's grant", before the board reset ends
   * - ``dr10_collimated_stall``, 44
     - 3c15a18 and ae7faab
     - pass both, 5 of 5 frames pixel-exact, decoders 1.52 to 1.60 M cycles a
       frame against the model's 1.54 M (1.77 to 1.90 M before)
   * - ``murphi_c3_always_second_link``, 803
     - 3c15a18
     - fail, frames 6 and 7 never come out; decoders 2.02 to 2.23 M cycles a
       frame against the model's 2.21 M (2.47 to 2.65 M before)
   * - ``dr01_drop_fifo_busy``, 801, and ``skipped_frame_reuse``, 802
     - none
     - not run to the end (30 and 14 frames, over an hour each here)

``dr10_collimated_stall`` leaves the list. Its miss was the slower decoding
of the backlog after the hold, and that is gone. ``dr07_dense_last_tile``
leaves it too, on seed 1. The start-up assertion is not tied to the
scenario: ``clean_paced`` stops on it with seeds 2 and 16, and of seeds 2 to
20 the final bench stops on ``dr07_dense_last_tile`` with 2, 16 and 20, and
the bench of 9d841ff with 16 of those three. The check in ``frame_seq`` is not armed by a
reset, so random start values of its registers can trip it before the board
reset takes effect. On these sources it made any top-level scenario fail on
about one seed in seven. The cause was the ``mem_clk`` reset copies: a root
held low from time zero gave a copy no edge, so a copy could start
released. Commit 8c2a3e6 starts every copy asserted in simulation, as the
device does after configuration, and with it ``dr07_dense_last_tile`` runs
past 1.9 ms on seeds 2, 16 and 20 (bench of commit 407712a, stopped there
by a 20 s time-out). ``murphi_c3_always_second_link`` stays listed with
its new figures, since the decoder cycles no longer explain the two frames
and the cause was not traced.

What was not run or not met
---------------------------

- The full-length ``clean_paced`` and ``collimated_paced`` and the short
  scenes ran on 3c15a18 (ORDER = 64) only. Of the final sources (ORDER = 32)
  the full-length noisy scene, ``dr10_collimated_stall`` and
  ``dr07_dense_last_tile`` were run, as listed above.
- ``dr01_drop_fifo_busy`` and ``skipped_frame_reuse`` were not run to the
  end, so their entries in the list of misses are unchanged.
- Every run used one seed. ``make bench-test``, ``bench-xcheck``, ``make
  synth``, the place and route and a clean-checkout CI run were not run, so
  the logic cell count of the whole design and the crossing report of the two
  new write-answer synchronizers are not measured.
- ``make t1-test`` passed on ae7faab (its bench built with one Verilator
  job by hand first), ``make lint`` is clean and ``make lib-test`` passed.
  ``tb/platform/run.sh`` passed on ae7faab and ``make platform-test`` on
  3c15a18.
- The noisy scene is at 94% of the decoder budget. The readout still waits
  about 5,300 cycles a job, because the readouts of a burst share SRAM A and
  end together, and the lead client tried above did not help.
- ``collimated_paced`` still misses its latency check.
