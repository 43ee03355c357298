Receive, merge and status reply timing
======================================

These runs timed ``rx_port``, ``path_merge`` and ``tx_status`` out of context
while the units were brought up, and they decided the two-cycle counter
update of the receive port. The text and tables below stood in the
specification until the specification was cut back to the design.

The runs do not name their sources. The first three tables entered the
repository in commit 7c0d521, so they are of that commit's sources or earlier
ones, and the exact commit cannot be determined. The two-cycle counter update
is commit e6c4daf. The ``path_merge`` run with the per-slot release of a head
restart entered in commit 495517d, and the per-slot release itself is commit
4b5e943. The later runs of every unit are in the record of the out-of-context
runs.

All figures below come from the development benches in ``tb/rx``,
``tb/merge`` and ``tb/tx`` run with Verilator 5.046 (``--binary --timing``),
and from out-of-context runs of ``nextpnr-ecp5 --85k --package CABGA381
--speed 8 --out-of-context --placer static`` on the ``synth_ecp5 -nowidelut``
netlist.

.. list-table::
   :header-rows: 1

   * - Unit
     - Target
     - Seed 1
     - Seed 2
     - Seed 3
     - LUT4 (CCU2C)
     - FF
     - DP16KD
   * - ``rx_port``
     - 167 MHz
     - 175.3
     - 165.2
     - 163.5
     - 702 (236)
     - 694
     - 0
   * - ``path_merge``, both ports
     - 200 MHz
     - 159.0
     - 164.6
     - 166.4
     - 2,187 (526)
     - 1,947
     - 8
   * - ``tx_status``
     - 167 MHz
     - 157.2
     - 154.5
     - 148.3
     - 975 (71)
     - 402
     - 0

The shared out-of-context script gives the same picture on its own seed.

.. list-table::
   :header-rows: 1

   * - Command
     - Achieved
     - Result
   * - ``flow/ooc.sh rx_port 167``
     - 179.82 MHz
     - met
   * - ``flow/ooc.sh path_merge 200``
     - 156.23 MHz
     - missed, worst path 6.401 ns from the registered jump flag
   * - ``flow/ooc.sh tx_status 167``
     - 155.52 MHz
     - missed

The receive port and the status replies were run again after the port's
counters moved into one LUT RAM and the replies were sent in turn, with the
current ``flow/ooc.sh`` (short adders mapped to LUTs).

.. list-table::
   :header-rows: 1

   * - Command
     - Achieved
     - ``TRELLIS_COMB``
     - Result
   * - ``flow/ooc.sh rx_port 167``, one-cycle counter update
     - 119.96 MHz (seeds 2, 3: 113.16, 117.94)
     - 961
     - missed, below the 125 MHz receive clock
   * - ``flow/ooc.sh rx_port 167``, counter update over two cycles
     - 170.65 MHz
     - 955
     - met
   * - ``flow/ooc.sh tx_status 167``
     - 158.86 MHz
     - 910
     - missed

With the counter read, incremented and written back in one cycle, the worst
path of the receive port (8.34 ns) ran from the frame error flag of
``mac_rx`` through the increment index and the counter RAM into the 31-bit
incrementer and its saturation test on the RAM's write enable. The port now
reads the counter one cycle after the event and writes it back in the next.
Frame ends are far more than two cycles apart, so two updates never overlap,
and ``counter_busy`` covers both cycles.

``path_merge`` with the per-slot release at a head restart gives 153.7, 148.8
and 154.9 MHz on seeds 1 to 3 (``flow/ooc.sh path_merge 200``, then
nextpnr with ``--seed 2`` and ``--seed 3`` on its netlist), with 3,598 LUT4.
Seed 2 is below the 150 MHz of ``mem_clk``, on the existing path from the tag
RAM to the stage 3 decision.

Every target is missed on at least one seed. The merge misses its 200 MHz
target on all three seeds and clears the 150 MHz of ``mem_clk`` by 6 to 11%.
Its remaining critical paths run from the stage 3 decision into the registers
that a sync loads (R, K, F, E), and through single-cycle 32-bit serial compares
(R against K, F and ``link_next``). Each further step would move a compare into
a cycle of its own, as was done for the reader's tests. ``tx_status`` is limited
by its 74-way byte selector and the CRC behind it.
