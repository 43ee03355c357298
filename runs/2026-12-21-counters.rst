MERGE_PARITY, RX_LINK_DROPS and the model's wavelet time
========================================================

Two registers did not count what the interface note says. ``RX_LINK_DROPS``
counted every entry of a port into reset, a disabled port and a soft reset
included, and ``MERGE_PARITY`` read 0 because no reader reported a parity
error. The system model also took 70,000 ``mem_clk`` cycles per wavelet tile,
up to 2,270 fewer than the RTL with stalled memories. The changes are in
commits ae0c242 (link drops), 7fdf595 and af85e73 (parity reports and
counter), and c901ed6 (model). This record gives the runs that decided them.

Link drops
----------

The link state of each port moved out of ``receiver_top`` into ``link_state``,
so that a directed bench can drive it (``tb/rx/tb_link_state.sv``, run by
``make rx-test``). A stopped clock resets the port asynchronously, and
``link_up`` then falls within a cycle of the clock watch in ``dec_clk``. The
bench drives that fall one cycle before, with, and one or two cycles after the
clock watch, and each case must count once. Three faults were planted by hand
in copies of ``link_state.sv`` and each failed the bench:

.. list-table::
   :header-rows: 1

   * - Fault
     - Bench result
   * - count every rise of ``port_in_reset`` (the old rule)
     - 4 errors, first "in-band link loss: RX_LINK_DROPS 0, expected 1"
   * - no clock watch check after a link loss
     - "clock stop, link_up skew -1: RX_LINK_DROPS 3, expected 2", and the
       other skews likewise
   * - no exception for a held PHY
     - "PHY held in PHY_CONTROL, clock stopped: RX_LINK_DROPS 6, expected 5"

Parity reports and the decoder's clock
--------------------------------------

The first version (commit 7fdf595) formed the decoder's report from the four
lane parities of the word FIFO's block RAM output at the head load. Its
out-of-context run put that path at the top::

    posedge clk -> posedge clk: 8.140 ns
      clk-to-q   4.263   4.263  u_fetch.fifo.0.0.DOB11
      routing    1.067   5.330  parity_error_TRELLIS_FF_Q_DI_LUT4_Z_C_...

A second version took the parity of the head register in the cycle of the pop.
Its worst paths were the decoder's own (``mag_fifo`` into ``col_c``, the pass
table into ``raw_q``), but it lost 3 to 6 MHz on every seed. Commit af85e73
takes the four lane flags at the head load next to the marker flags and
registers the pop, its lane and the flags before forming the report, so the
pop drives only one more register. All runs are ``flow/ooc.sh t1_decoder 125``
(default seed of the static placer) and then ``nextpnr-ecp5 --seed N`` on the
same netlist, in MHz:

.. list-table::
   :header-rows: 1

   * - Seed
     - Before (045fee2)
     - Head register (second version)
     - af85e73
   * - default
     - 122.96
     - 120.55
     - 123.08
   * - 1
     - 127.65
     - 124.02
     - 124.97
   * - 2
     - 129.20
     - 117.80
     - 123.76
   * - 3
     - 124.02
     - 120.95
     - 122.96
   * - 4
     - 120.79
     - 113.79
     - 126.01
   * - 5
     - 129.50
     - 117.76
     - 124.53
   * - 6
     - 125.30
     - 123.75
     - 127.62
   * - mean
     - 125.6
     - 119.8
     - 124.7
   * - logic cells, flip-flops
     - 3,361, 1,214
     - 3,369, 1,217
     - 3,341, 1,224

The default seed missed 125 MHz before the change and misses it by the same
margin after it. The spread over seeds is wider than the difference of the
means.

``flow/ooc.sh j2k_parser 125`` gave 132.87 MHz before (commit 045fee2) and
138.47 MHz with the parity report (commit 7fdf595, whose parser differs from
af85e73 only in two comments), 1,727 and 1,731 flip-flops.

Unit benches
------------

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``make rx-test``
     - ``tb_link_state`` 16 cases and ``tb_rx_port`` pass
   * - ``make t1-test`` (af85e73)
     - every vector run passes with the parity report checked (5 cases of
       ``ci_mixed.txt`` and 16 of ``ci_extreme.txt`` decode a parity pass);
       the three planted vector files fail, the new one with "parity reports
       0/1". A copy of ``t1_fetch`` that reports every pop of a bad word
       failed 5 of 120 cases ("parity reports 4/1")
   * - ``make parser-test`` (7fdf595)
     - 45 cases pass. Two of them (``main_erased0``, ``records_loss``) take
       bytes of a word with a failing lane, 2 reports each. A copy of
       ``ring_prefetch`` whose report is tied low fails ``main_erased0`` with
       "0 ring parity reports, 2 words taken with a failing lane". A copy
       that does not count the first word after a restart passed, because no
       case restarts inside a word with a failing lane
   * - ``make regs-test``
     - passes, 0x34 read from its input and never ``STALE``
   * - ``make unitbench-test`` (af85e73)
     - passes: the tier-1 unit bench (600-case runs, 43 and 48 cases with
       parity errors, every planted fault caught), the merge unit bench and
       the four-state runs of 23 units, which do not include ``link_state``
       and ``parity_count``
   * - ``make lint lib-test`` (af85e73)
     - pass
   * - ``make codec-test system-test``
     - pass, 43 stream checks (3 new on parity words) and 13 transport checks
       (1 new on link drops through port resets, which fails with
       ``--plant``)

Top-level scenarios
-------------------

The model change moves the expected output of every scenario, because the
wavelet time enters every latency and trailer, so ``make system-vectors`` on
commit c901ed6 differs from commit 045fee2 in ``expected.counters`` of all 44
scenarios and in ``expected.video`` of 43. We ran the scenarios whose registers
the change concerns, the four listed misses and the CI list, with the bench
of commit af85e73 and the vectors of commit c901ed6::

    python3 tb/top/run_bench.py --bench build/bench/obj/bench --vectors build/vectors \
      --names LIST --jobs 3 --seed 1221 --timeout 7200 --accept tb/top/known_misses.txt \
      --log build/bench/runs-counters

Four runs of that list stopped at 0 or 1 us of simulated time, before any
traffic, on the check of ``frame_seq`` that the tile grid fields do not change
in the cycle before a new frame's grant::

    [1000000] %Fatal: frame_seq.sv:270: Assertion failed in TOP.receiver_top.u_frame_seq:
      frame_seq: tile grid fields changed in the cycle before a new frame's grant

It depends on the seed alone. The bench built from commit 045fee2 stops the
same way on seeds 1228, 1233, 1234 and 1235, and seed 1234 stops
``dr08_gaps_and_bursts`` too, while seeds 1229, 1230 and 5 pass the first 10 s
of wall time. The cause was not traced. The four scenarios were run again with
seeds from 1301.

.. list-table::
   :header-rows: 1

   * - Scenario (seed)
     - Verdict
     - Registers of this change at the end
   * - ``dr04_ring_parity`` (1225)
     - pass
     - ``MERGE_PARITY`` 1, as the model now predicts, ``BLOCKS_ROLLED_BACK`` 1
   * - ``clock_stop_fifo_wrap`` (1226)
     - pass
     - ``RX_LINK_DROPS`` A 1 (one clock stop, counted once), B 0
   * - ``dr12_spi_stopped_port`` (1227)
     - pass
     - ``RX_LINK_DROPS`` B 1
   * - ``dr01_drop_fifo_empty`` (1301)
     - pass
     - ``RX_LINK_DROPS`` A 1 (link loss)
   * - ``reset_rx_a`` (1229)
     - pass
     - ``RX_LINK_DROPS`` A 0 after the soft reset, which the old RTL counted
   * - ``dr05_mem_reset`` (1230)
     - pass
     - ``MERGE_PARITY`` 0 after the ``mem_clk`` reset
   * - ``one_link_loss`` (1231)
     - pass
     - ``RX_LINK_DROPS`` 0 on both ports
   * - ``dr08_gaps_and_bursts`` (1232), ``short_reset_rx_a`` (1236),
       ``burst_ring_full`` (1303), ``short_corruption`` (1304)
     - pass
     - 0 link drops, 0 parity words
   * - ``dr01_drop_fifo_busy`` (1223)
     - listed miss, fails: frames 14 to 16 never came out (15 of 25 out,
       0 pixel mismatches)
     - ``RX_LINK_DROPS`` A 1
   * - ``dr10_collimated_stall`` (1222)
     - listed miss, fails: frame 2 latency 17.32 ms against the model's
       16.78 ms within 0.50 ms
     -
   * - ``murphi_c3_always_second_link`` (1221)
     - listed miss, fails: frames 7 and 2 never came out (6 of 16 out,
       0 pixel mismatches)
     -
   * - ``skipped_frame_reuse`` (1224)
     - listed miss, fails: frame out 7 has no expected frame
     -
   * - ``dr07_dense_last_tile`` (1302)
     - listed miss, fails: trailer latency 186 and 709 against the model's
       132 and 656 within 50 (10 us units), 0.54 and 0.53 ms late
     -

No listed miss changed its verdict, and no scenario that passed before
failed. The listed reasons were measured on other seeds and other vectors,
and their figures were not measured again, so ``tb/top/known_misses.txt`` is
unchanged. The gap of ``dr07_dense_last_tile`` is 0.53 to 0.54 ms with the
model's new wavelet time, against the 0.51 ms of its listed reason.

Not run: the other 27 scenarios of ``tb/top/scenarios.txt``, the
gate-level and four-state runs of the top level and place and route of the
whole design.
