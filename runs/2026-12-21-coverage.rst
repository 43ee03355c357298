Line coverage of commit 6704209
===============================

Line coverage of ``rtl/`` from the five CI scenarios of the top-level bench,
on the RTL of commit 6704209 (the wider SRAM A path, the counters and the
timing changes of the day), with seed 31::

    make bench-coverage BENCH_SEED=31 BENCH_COVERAGE_LIST=tb/top/scenarios_ci.txt

All five scenarios passed (``dr08_gaps_and_bursts``, ``short_corruption``,
``burst_ring_full``, ``dr07_dense_last_tile``, ``short_reset_rx_a``), and the
check passed::

    PASS line coverage of rtl/: 5537 of 6048 lines, 91.6% (target 90%), 5 runs

.. list-table::
   :header-rows: 1

   * - Folder
     - Lines hit
     - Lines
     - Coverage
   * - ``rtl/regs``
     - 245
     - 313
     - 78.3%
   * - ``rtl/parser``
     - 888
     - 1,097
     - 80.9%
   * - ``rtl/lib``
     - 141
     - 156
     - 90.4%
   * - ``rtl/rx``
     - 305
     - 336
     - 90.8%
   * - ``rtl/merge``
     - 766
     - 836
     - 91.6%
   * - ``rtl/video``
     - 549
     - 584
     - 94.0%
   * - ``rtl/tx``
     - 215
     - 227
     - 94.7%
   * - ``rtl/t1``
     - 1,138
     - 1,197
     - 95.1%
   * - ``rtl`` (top)
     - 96
     - 99
     - 97.0%
   * - ``rtl/idwt``
     - 569
     - 575
     - 99.0%
   * - ``rtl/dispatch``
     - 290
     - 292
     - 99.3%
   * - ``rtl/platform``
     - 271
     - 272
     - 99.6%
   * - ``rtl/top``
     - 64
     - 64
     - 100.0%

The register bus and the parser are the lowest. Which of their lines the CI
scenarios leave unexecuted was not examined. The earlier figure
of 91.1% (5,212 of 5,724 lines, sources of commit 68951e3) has no record of
its own and is superseded by this one.
