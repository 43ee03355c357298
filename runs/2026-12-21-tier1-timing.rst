Tier-1 decoder out of context at 125 MHz
========================================

``t1_decoder`` reached 115.4 MHz with ``flow/ooc.sh t1_decoder 125`` against
the 125 MHz of DR-11, and 105.2 and 112.3 MHz on seeds 2 and 3 of the same
netlist. We read the routed critical path of each run and the arrival time of
every register endpoint in ``report.json``. The flattened netlist keeps few
register names, so we also ran the same synthesis with a ``keep`` attribute on
every ``*_q`` wire to name the endpoints. That copy only served to find the
paths, and every figure below is from the netlist that ``flow/ooc.sh`` writes.

Causes and fixes
----------------

The worst paths were spread over the symbol loop, the bit stream and the
control of the passes. Most ran 10 to 12 LUT levels.

- The decode cycle formed the next symbol from the column window. The path ran
  from the column head through the context formers of four rows, the row
  priority and the next-symbol mux to the decision select. The lookup cycle
  now forms the after, entry and sign candidates from the window as the decode
  cycle will see it, and registers them. The decode cycle only selects by the
  decision.
- abc sees the outputs of the MQ carry chains as early inputs, so it had folded
  the decision deep into the next-symbol cone. The MQ and raw selects are now
  formed apart, and a raw pass gets its own former that gives a row only,
  because a raw bit carries no context.
- A scan cycle now loads its result whether it found a column or not, and the
  column head holds the end marker itself when it is empty. The loop state has
  its own flop.
- The segment start was decoded from the state and reset the whole stream
  unit. It is now a flop set on the way out of ``S_SKIP``.
- The late raw bit fed the buffer shifter of the stream. The buffer is now
  moved by the MQ shift first, and then by the raw bit, which is exact because
  a raw segment has no MQ shift and a group is only taken into 24 or 25 bits.
  The byte balance is selected from precomputed values in the same way.
- The weight of a pending MQ carry (a compare and a shift by the stuffed bit's
  place) sat on the decision path. The place is now stored and the weight is
  formed after the register. The termination check reads the C register,
  which holds the last carry from the cycle after the last decode, four cycles
  or more before the check result is taken.
- The erased flag of a pass, read late from the pass table's block RAM, enabled
  the segment terms. They are now loaded at every pass entry, and the flag only
  steers the state.
- The ring reader's 22-bit limit compare drove the issue and every enable
  behind it. The compare is now registered for both outcomes of the issue.
  While the limit still grows, the older limit can only hold an issue back, so
  no read past the old bound is added.
- The ring skip kept its zero test in a flag, and the byte limit is summed
  under a count of the passes still to add.

Results
-------

``flow/ooc.sh t1_decoder 125`` places with nextpnr's default seed, and seeds 1
to 3 were placed and routed again by hand from the same netlist with
``--seed``.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Default seed
     - Seed 1
     - Seed 2
     - Seed 3
     - Logic cells
     - TRELLIS_FF
     - DP16KD
   * - before (``b82a48f``)
     - 115.38 MHz
     - 111.73 MHz
     - 105.23 MHz
     - 112.27 MHz
     - 3,158
     - 1,156
     - 7
   * - after
     - 133.05 MHz
     - 127.31 MHz
     - 129.92 MHz
     - 125.99 MHz
     - 3,281
     - 1,199
     - 7

Every seed meets 125 MHz with no hold violation. The decoder grew by 123
logic cells (3.9%), so the sixteen copies take about 1,970 cells more. The
worst path of the default seed now ends at the next-symbol register from a scan
(7.52 ns), and that of seed 3 at the enables of the readout stage, from the
write issue (7.94 ns).

The cycle count did not change. Every case of ``make t1-test`` and of
``tb/unit/t1/run.sh`` gives exactly the model's count, and the model's cycle
rules were left as they are. The tier-1 cost per sample on the reference scenes
is therefore that of the tier-1 cycle model record (34.6 to 35.0 M cycles per
frame for the nominal scene and 39.5 to 39.8 M for the noisy one, against the
40 M budget). On the unit vectors it is 16.98 cycles per sample for 600 clean
cases and 12.90 for 600 cases with errors, before and after.

Latency 16
----------

The listed miss ``t1 latency16`` was not a fault of the cycle rules. The
decoder counts its outstanding SRAM A requests in a register, so a write can
follow the 16th write before it one cycle after that write's answer at the
earliest. With every answer L cycles late, write k issues no earlier than
write k - 16 plus L + 1 cycles. For L up to 15 this never stops the stream of
one write a cycle. For L = 16 every group of 16 coefficient writes after the
first waits one cycle, which adds width * height / 32 - 1 cycles, that is 31
for a 32 x 32 block and 127 for a 64 x 64 block. These are exactly the excesses
that the miss showed. The bench now adds (width * height / 32 - 1) * (L - 15)
to the exact count when every answer takes the same L above 15, and the run
passes 600 cases with errors at L = 16. The same run on the planted cycle count
fails.

Four-state run
--------------

Icarus 13 rejected the struct assignment patterns and the variable selects on
members of packed structs and on fields of array elements. They are rewritten
as field assignments and plain vector copies, and the four-state run of
``t1_decoder`` passes (4 outputs, no unknown control output in 4 us after
reset).

Checks
------

- ``make lint`` is clean.
- ``make t1-test`` passed 60 clean and 120 mixed cases with exact cycles, the
  stalled and the reset run, and rejected both planted files.
- ``tb/unit/t1/run.sh build/unit-t1 ci`` passed every run of its table and
  ``latency16``, and caught all six planted faults, among them the planted
  cycle count at latency 16. The decoder before the change gave the same totals
  on ``mixed_exact`` and ``mixed_stall`` (26,630,339 and 26,737,546 cycles) and
  the same 25 and 10 ring reads past the block.
- ``tb/unit/gate/run.sh`` passed 20 clean and 20 mixed cases with exact cycles
  on a netlist of 2,692 LUT4, 278 CCU2C, 1,199 TRELLIS_FF, 17 TRELLIS_DPR16X4
  and 7 DP16KD, and caught its planted coefficient.
- ``tb/unit/xcheck/run.sh`` passed 19 of 24 units, and the other five are
  listed. The planted unknown was caught.
- ``make bench-test`` passed its three scenarios, and no listed miss changed.

Not run: the place and route of the whole design with this decoder, ``make
t1-full``, the full unit runs and the scene cycle runs, which would repeat the
unchanged cycle rules.
