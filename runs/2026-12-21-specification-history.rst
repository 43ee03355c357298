Measurements moved out of the specification
===========================================

The specification is cut back to the design, its rules and its derived
sizes. The measurements below stood in it at commit 9d841ff and had no other
record, or were earlier figures that later runs replaced. They are kept here
with the commit of the sources they were measured on. Where that commit
cannot be determined, the entry says so.

What was moved
--------------

.. list-table::
   :header-rows: 1

   * - Section
     - Passage
     - Sources
     - Now
   * - Main header
     - tier-1 cycles and codestream growth of the second guard bit
     - model of commit 41acf9c
     - below
   * - Throughput (inverse wavelet)
     - cycles per tile of ``idwt53``
     - commits f0de1aa and 0a88ad5
     - record of the wavelet cycles, with a new run of commit 9d841ff
   * - Crossings
     - routed crossing delays of the first full place and route
     - commit 4f88e73
     - record of the first full place and route, and the clock and reset
       plan
   * - Crossings
     - first routed delays with stub units
     - record of the platform timing runs
     - that record
   * - Resources
     - cells and clocks of the first full run and of the run of ec10e2d
     - commits 4f88e73 and ec10e2d
     - below, and their own records
   * - Merge models, Results
     - runs of the pipeline model with the head restart, and the whole
       ``make model`` on two threads
     - models of commit 4ce1253
     - below
   * - Top-level testbench, Results
     - pass count of the whole list and line coverage
     - commits 4b5e943 and 6a5ce19
     - record of the top-level bench runs
   * - Known weaknesses of the platform
     - hold result of the first full place and route
     - commit 4f88e73
     - record of the first full place and route

The specification now gives the place and route of commit c514a3c, the
wavelet bench of commit 9d841ff and the crossing check of commit c514a3c.

Second guard bit
----------------

The profile was coded with two guard bits from commit 9ddfe5b. The
specification stated, from commit 41acf9c on:

    On the six frames of ``tests/cases`` the tier-1 cycle counts are
    unchanged, and each codestream grows by 1 to 10 bytes of tag-tree bits.

The model of that commit is the one measured. The command that gave the
figures is not recorded, so they were not run again here.

Place and route before commit c514a3c
-------------------------------------

.. list-table::
   :header-rows: 1

   * - Commit
     - Logic cells
     - ``dec_clk`` (MHz)
     - ``mem_clk`` (MHz)
     - Record
   * - 4f88e73
     - 74,789 (89.4%)
     - 68.8 to 73.2
     - 93.5 to 105.9
     - first full place and route (``2026-12-20-full-pnr.rst``)
   * - ec10e2d
     - 79,156 (94.6%)
     - 87.0 to 94.2
     - 86.4 to 111.2
     - place and route after the timing changes (``2026-12-21-full-pnr.rst``)
   * - c514a3c
     - 79,379 (94.9%)
     - 77.9 to 93.1
     - 120.0 to 130.7
     - ``2026-12-21-pnr-c514a3c.rst``

Every run used 138 DP16KD and had no hold violation on any seed. On the run
of ec10e2d both receive clocks, ``tx_clk`` and ``pix_clk`` were met. The
specification then added that, against the 74,789 cells of commit 4f88e73,
the faster decoder adds about 1,970 cells and the buffered bridge ports about
1,700, and that a seed took about 100 minutes. No record splits the growth
that way, and it was not measured again.

Murphi models with the head restart
-----------------------------------

The pipeline model gained the head restart in commit 4ce1253. The
specification gave these results for the models of that commit, without a
record of its own:

.. list-table::
   :header-rows: 1

   * - Case
     - States
     - Time
     - Result
   * - ``pipeline`` (no restart, FIFO depth 2)
     - 184,592
     - 12 s
     - no error, liveness checked
   * - ``pipeline_restart`` (FIFO depth 1)
     - 2,351,990
     - 149 s
     - no error, liveness checked
   * - broken copy ``pipeline_release_whole``, a new datagram that waits only
       while every slot is held
     - 31,336
     - 1 s
     - caught, "write into a slot the decoders still hold"
   * - broken copy ``pipeline_forward_one``
     - 4,595
     - 0 s
     - caught, "write into a slot the reader has not passed"

These pipeline cases ran on one thread. With two threads ``make model`` took
519 s in all, with 134 s for ``messages_restart``, 68 s for
``messages_reset``, 123 s for ``messages_reset_deep`` and 116 s for
``pipeline_restart``, and every case passed (stated with commit fd6cd63, on
the models of commit 4ce1253). The 519 s is the whole target, and every case
stays inside its own 300 s limit. None of these runs was repeated here.

Sources named by the time of day
--------------------------------

Some earlier records named the sources of a run by the time of day at which
they were taken. Those names are replaced by commits in the records of the
full-design fit runs, the top-level bench runs, the area cuts and the unit
bench runs. Where the last commit before that time holds only stub units,
the sources were never committed, and the records now say that their commit
cannot be determined.

Model figures run again
-----------------------

The scene ratios and the limits of the profile stood in the specification
without a run or a commit. They were given from commit 7c0d521 on, and the
guard-bit figures from commit 41acf9c. We built the model of commit 9d841ff
(``make -j2 codec build/model/envelope_run``) and ran the commands that the
specification names, in ``build/figs``::

    build/model/codec_guard_margin
    build/model/envelope_run --size 512x256 --frames 2 --cycles-only
    build/model/envelope_run --size 768x512 --frames 2 --cycles-only
    build/model/envelope_run --size 1536x1536 --frames 2 --cycles-only
    build/model/envelope_run --size 1536x1536 --frames 2 --seed 2 --cycles-only
    build/model/envelope_run --size 1536x1536 --frames 2 --seed 3 --cycles-only
    build/model/codec_mq_test 2000000
    build/model/codec_t1_test 400

Some lines of the output::

    band  magnitude  bound  limit G=1  limit G=2  margin G=2
    LL3        5831   5832       4095       8191        2359
    HH3       15484  15488      16383      32767       17279
    bead tile past Mb at 3 of 8 shifts with one guard bit, 0 with two
    | nominal | 1732656 | 2.04 | 1368 | 44103 | 66900 | 21900 | 0.94 | 30.18 | 0.75 |
    | collimated | 866490 | 4.08 | 1368 | 27313 | 63189 | 22119 | 0.88 | 18.69 | 0.47 |
    | noisy | 2170888 | 1.63 | 1368 | 49426 | 68377 | 21908 | 1.01 | 33.82 | 0.85 |
    corrupted segments 483586: passed the check 24221 (5.01%)
      byte errors in MQ significance/refinement passes: 4773, escaped 57 (1.19%)
      byte errors in cleanup passes: 8174, escaped 2 (0.02%)
      byte errors in raw passes: 9752, escaped 6346 (65.07%)

.. list-table::
   :header-rows: 1

   * - Figure
     - As given
     - Commit 9d841ff
   * - ratios at seed 1, 512 x 256 (nominal, collimated, noisy)
     - 1.71, 3.60, 1.45
     - 1.71, 3.60, 1.45
   * - ratios at seed 1, 768 x 512
     - 1.80, 3.85, 1.49
     - 1.80, 3.85, 1.49
   * - ratios at seed 1, 1536 x 1536
     - 2.04, 4.08, 1.63
     - 2.04, 4.08, 1.63
   * - ratios at seeds 2 and 3, 1536 x 1536
     - 2.04 to 2.05, 4.02 to 4.15, 1.63
     - 2.05 and 2.04, 4.15 and 4.02, 1.63
   * - guard bounds, bead peak, smallest margin, HH3 peak
     - 5,832, 4,391, 2,359, 15,484
     - the same
   * - corrupted MQ segments passing the check
     - about 5%
     - 5.01%
   * - escapes in MQ significance and refinement, cleanup, raw passes
     - 1.05%, 0.01%, 64.7%
     - 1.19%, 0.02%, 65.07%

Every figure but the tier-1 escape rates comes out as given. The escape
rates were measured on the model of commit 7c0d521, which coded the profile
with one guard bit, so the scene blocks differ. The specification now gives
the rates of commit 9d841ff. It also gave the HH3 peak as 899 below 2^14,
which is 900.

Not checked
-----------

- Only the wavelet bench and the model figures above were run again. Every
  other figure in this record is copied as the specification gave it.
- The escape rates were not run on the model of commit 7c0d521, so the cause
  of their change is inferred from the guard-bit change and not shown.
