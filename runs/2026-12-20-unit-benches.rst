Unit bench runs
===============

These are the results of the unit benches of ``tb/unit`` (tier-1 decoder,
path merge, four-state runs and the gate-level smoke test). The text and table
below stood in the specification, section Unit benches, until the
specification was cut back to the design. The benches themselves and their
checks are described there.

The repeated tier-1 runs below entered the repository in commit 495517d and
are of the decoder after commits 0579fa3 and a461f4e (tracker of unread groups,
seven DP16KD). The merge bench run with the per-slot release and the parser's
stream-end hold is of commit 4b5e943. The later runs on the decoder of the
tier-1 timing work are in the record of that run.

Runs on the RTL of commits b1a1c6c to 252eda7. The ``latency16`` row
was run again with the derived write wait on the decoder of the tier-1
timing work (commit 77c6fcf).

.. list-table::
   :header-rows: 1

   * - Run
     - Cases
     - Result
   * - t1 ``clean`` (CI)
     - 600
     - 600 passed, ``done_cycles`` = model + L on every case
   * - t1 ``mixed_exact`` (CI)
     - 600 (211 rolled back, 51 with erasures, 43 with parity errors)
     - 600 passed, exact cycles, 22 jobs reset part-way
   * - t1 ``mixed_stall`` (CI)
     - 600 (222 rolled back, 50 with erasures, 48 with parity errors)
     - 600 passed, ``done_cycles`` - (model + L) from 174 to 967, 30 resets
   * - t1 ``clean`` (full)
     - 4,000
     - 4,000 passed, exact cycles
   * - t1 ``mixed_exact`` (full)
     - 4,000 (1,375 rolled back, 316 with erasures, 303 with parity errors)
     - 4,000 passed, exact cycles, 205 resets
   * - t1 ``mixed_stall`` (full)
     - 4,000 (1,449 rolled back, 338 with erasures, 312 with parity errors)
     - 4,000 passed, 169 to 997 cycles over model + L, 200 resets
   * - t1 ``latency16`` (CI)
     - 600 (211 rolled back, 51 with erasures, 43 with parity errors)
     - 600 passed, exact cycles with the write wait of the cycle rules
   * - t1 ``zero_pass`` (CI)
     - 4 records without a pass
     - 4 passed, exact cycles
   * - merge, directed cases
     - 17
     - 17 passed
   * - merge, ``random_links``
     - 6 seeds, 240 sequences each
     - 6 passed (0 to 2 sequences lost on both links per seed, each declared
       lost)
   * - four-state runs
     - 24 units
     - 19 passed, 5 not compiled by Icarus 13 (listed)
   * - gate-level ``t1_decoder``
     - 20 clean, 20 mixed
     - 40 passed, exact cycles

The netlist of the gate-level run had 3,046 LUT4, 375 CCU2C, 1,565
TRELLIS_FF, 40 TRELLIS_DPR16X4 and 6 DP16KD. With the DP16KD of
``cells_sim.v`` as shipped, every case failed (0 passes kept), which is how the
missing block RAM behaviour was found.

The tier-1 runs were repeated on the current decoder (seven DP16KD, the
narrower column queue and the stream's tracker of unread groups):

- ``make t1-test`` passed (60 clean and 120 mixed cases with
  ``--check-cycles``, the stalled and the reset run, both planted files
  rejected), in 70 s.
- ``tb/unit/t1/run.sh build/unit ci`` passed every case set of the table
  above with the same case counts. ``mixed_stall`` had 29 resets and 176 to 983
  cycles over model + L. Latency 16 is still the listed miss (31 to 127
  cycles over), and all five planted faults were caught.
- ``tb/unit/gate/run.sh build/gate`` passed 20 clean and 20 mixed cases with
  exact cycles on a netlist of 2,551 LUT4, 258 CCU2C, 1,156 TRELLIS_FF, 17
  TRELLIS_DPR16X4 and 7 DP16KD, and caught its planted coefficient.
- ``make t1-full`` passed 2,000 clean and 4,000 mixed cases (1,415 rolled
  back) with ``--check-cycles``, and 1,000 mixed cases with ``--stall 30
  --latency 14``, in 17 minutes.

With the per-slot release and the parser's stream-end hold,
``tb/unit/merge/run.sh`` passed 19 directed cases and 6 random seeds and
caught its 5 planted faults. The parser restart sweep
(``tb/parser/restart_sweep.sh``, ``make parser-restart-sweep``, outside CI)
passed all 336 restart points, of which 55 were stuck before the change, and
``tb/parser/regress.sh`` passed 42 cases.
