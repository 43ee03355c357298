Path merge out of context after the ring numbering
==================================================

Cause
-----

``make ooc UNIT=path_merge FREQ=200`` gave 164.20 MHz on commit 9133c33,
against 176.09 MHz on d73edb4 before the ring numbering and the arrival
queues. The worst path ran from the tag RAM output through the three-bit tag
compare and the accept into the write enable of both tag DP16KD::

    posedge clk -> posedge clk: 6.090 ns
      clk-to-q   0.718   0.718  tables.tag_ram[0].ram.u_ram.DOB11
      routing    0.960   1.678  tag_match_low_LUT4_Z.C
      routing    1.318   3.678  accept_LUT4_Z.D
      routing    0.357   4.215  tables.tag_ram[0].ram.wr_en_LUT4_Z.D
      routing    1.566   5.961  tables.tag_ram[1].ram.u_ram.WEA
      setup      0.129   6.090  tables.tag_ram[1].ram.u_ram.WEA

Behind it, on this seed and on seeds 1 to 3, were cones of four to six LUTs
with long routes between them. We listed every failing endpoint of each seed
on a routed copy of the same netlist, with a scratch variant of
``flow/path_report.py`` that prints each failing path pin by pin (not
committed), and traced them, round by round, to these causes:

- the tag compare drove the tag RAM write enable in the same cycle,
- the tag read address waited for the port choice, whose net also drives the
  149-bit header copy of stage 1,
- the LUT mapper moved the port choice in front of the offset compares of
  each head, and built the zero offset from the subtractor's bit sums in five
  levels,
- ``commit_now`` took three LUTs from the commit and reader states and then
  fed the enables of S, delta, the boundary queue, K and the events,
- the earlier-copy and first-frame tests of the frame time ran from the 24-bit
  arrival and 16-bit frame compares of stage 3 into the enables of 80
  frame-time registers,
- the jump and the reader's actions waited for the token register and for
  two separate sync terms of the plan,
- the port reader added 3 to ``head_length`` on a carry chain in front of its
  state, and the horizon compares chose between q and q + 1 in front of theirs.

Fix
---

The port behaviour is unchanged and no latency at the ports moved.

- The tag write (accept or clear) is registered and reaches the RAM an edge
  after the decision. A third forwarding flag compares each head with the
  sequence in that register, and the window check of the merge unit bench
  compares all three flags with full compares.
- The tag read address takes its port from two kept terms without the freeze
  terms, which only gate the read.
- The offset tests of each port are kept nets ahead of the port choice, and
  the zero offset is registered beside the difference from kept two-bit
  compares.
- The commit and reader ACT states are kept as flags, so ``commit_now`` is
  one LUT from registers. The plan carries one sync flag for the jump, and
  ``act_clear`` takes the token register's state of ACT a cycle early, when
  only ``token_ready`` can empty it.
- The frame-time tests of a header are made in stage 1, against the header
  then in stage 2 and against the last timed frame as the stage 4 header then
  leaves it. Stage 4 only picks one of the two results. The window check
  compares the picked result with the full tests at stage 4.
- The port reader registers its word count, and stage 2 holds q or q + 1 for
  the horizon compares.

Runs
----

``make ooc UNIT=path_merge FREQ=200``, with ``OOC_SEED`` 1 to 3 for the other
seeds. The before column is the RTL of 9133c33 in a scratch copy with the flow
of this run.

.. list-table::
   :header-rows: 1

   * - Run
     - 9133c33
     - ed66f90
   * - default seed
     - 164.20 MHz
     - 193.42 MHz
   * - seed 1
     - 161.66 MHz
     - 179.44 MHz
   * - seed 2
     - 170.01 MHz
     - 183.99 MHz
   * - seed 3
     - 178.22 MHz
     - 184.54 MHz
   * - logic cells, flip-flops, DP16KD
     - 4,211, 2,754, 12
     - 4,429, 2,860, 12
   * - ``make ooc-floor`` (176.1 MHz)
     - fails, 164.20 MHz
     - passes, 193.42 MHz

The worst path of the default seed is now a frame-time compare from stage 1
into its register::

    posedge clk -> posedge clk: 5.170 ns
      clk-to-q   0.395   0.395  stage1_TRELLIS_FF_Q_148.Q
      routing    0.849   3.386  time_first_anyway_LUT4_Z_B_LUT4_A_Z_LUT4_D_C_LUT4_D_Z_LUT4_Z.D
      routing    0.475   4.872  time_first_anyway_LUT4_Z_B_LUT4_A_Z_LUT4_D.D
      setup      0.000   5.170  time_first_anyway_LUT4_Z_B_LUT4_A_Z_LUT4_D_Z_TRELLIS_FF_DI.DI

Seeds 1 to 3 end at 5.573, 5.435 and 5.419 ns, on the horizon drag compare of
R with ``link_next``, the forward compares of stage 1 and the plan of stage 1.
Between the rounds of this run the same sources moved by up to 14 MHz from one
seed to the next. A round that built every 32-bit compare with R from kept
bit pairs gave 187.20, 183.25, 174.46 and 181.65 MHz and was dropped.

``make ooc-floor`` took 46 s of wall time on 9133c33 and 42 s on ed66f90.

Checks on ed66f90, all passing:

- ``tb/unit/merge/run.sh``: 24 cases, six random seeds, every planted fault
  caught
- ``tb/merge/compare.sh 9133c33``, now built from every merge RTL file of the
  reference: the same counters and the same tokens, ring writes, events and
  frame times in all 27 runs. A planted word-count fault in the port reader
  fails it
- ``tb/merge/hazard.sh``, ``tb/merge/rate.sh 9133c33`` (the same rates),
  ``tb_path_merge`` and the four-state run of ``path_merge``
- ``make lint``, ``make flow-test`` (with two new ``timing_report`` cases
  for a floor below the constraint) and ``make flow-check``
- ``make top-bench`` (bench seed 2312): 7 passed, 0 failed
- ``make bench-four`` (bench seed 2312): ``four_decoder_frame`` and
  ``restart_during_decode`` pass

Not run or not checked
----------------------

- Place and route of the whole design, so the ``mem_clk`` groups of the merge
  on the full device (111 to 136 MHz on bf5e0ef) are not remeasured.
- ``make model``. The Murphi model keeps two forwarding flags. The third one
  covers only the registered tag write, and the ring writer's busy time keeps
  any second accept more than three cycles away.
- The listed top-level misses and the rest of ``tb/top/scenarios.txt``.
- 200 MHz out of context is still missed on every seed.
