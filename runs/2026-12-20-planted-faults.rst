Planted faults, first runs
==========================

The first runs of the planted-fault stage found three checks too weak and one
equivalent row. The text and tables below stood in the specification, section
Planted faults, until the specification was cut back to the design.

Sources. Rows M001 to M008 were drawn in commit 9901529, and the checks were
made stronger and rows M009 and M010 drawn in commit 83eeb63. The first run is
of commit 9901529 or a later one before 83eeb63, and the latest run of
M001 to M010 of commit 83eeb63 or a later one before 7c0d521, where the text
entered. The exact commits cannot be determined. Rows M011 (commit c81dfcf)
and M012 (commit a645f03) came later, and their runs are not in this record.

The first draw gave rows M001 to M008: one row each for ``rtl/lib``,
``rtl/platform``, ``rtl/rx`` with ``rtl/tx``, ``rtl/merge`` with ``rtl/t1``
and ``rtl/idwt`` with ``rtl/video``, two rows in the constraint file and one
in ``flow/pnr.sh``, all with seed 1. The first run caught three of them and
missed four. M003 was then shown equivalent, and rows M009 and M010 were drawn
(seed 2) for the receive and platform files. The three other misses were gaps
in the checks, and the checks were made stronger. No row was changed except
the status of M003 and the check of M008.

.. list-table::
   :header-rows: 1

   * - Row
     - Fault
     - Check
     - First run
     - Latest run
   * - M001
     - ``sync_bit`` output taken one stage early
     - ``make lib-test``
     - missed
     - caught
   * - M002
     - ``sram_io`` pad ports ``I`` and ``B`` exchanged
     - ``make platform-test``
     - does not build
     - does not build
   * - M003
     - ``mac_rx`` reset of ``error_seen`` dropped
     - ``rx bench``
     - missed
     - equivalent
   * - M004
     - ``merge_tables`` read clock and read address exchanged
     - ``merge bench``
     - caught
     - caught
   * - M005
     - ``idwt_fifo`` stays empty after a push into an empty FIFO
     - ``idwt bench``
     - missed
     - caught
   * - M006
     - ``sram_b_addr[0]`` at LVCMOS33
     - ``make pins``
     - caught
     - caught
   * - M007
     - ``rgmii_b_txd[0]`` moved to ball U2 (bank 8)
     - ``make pins``
     - caught
     - caught
   * - M008
     - ``tx_clk`` target of the timing summary at 100 MHz
     - ``make pack``, then ``make flow-check``
     - missed
     - caught
   * - M009
     - ``tx_status`` byte 2 of the head MAC on byte 3
     - ``tx bench``
     -
     - caught
   * - M010
     - ``sram_ctrl_core`` request taken when not valid
     - ``make platform-test``
     -
     - caught

The first run was ``tools/mutate.py run`` on M001 to M008. It took 3 min 38 s
and ended with ``4 passed, 4 failed``. The latest run of the same command, on
M001 to M010, took 3 min 47 s and ended with ``10 passed, 0 failed``. Some of
its lines, cut to fit:

.. code-block:: text

   caught  M001 rtl/lib/sync_bit.sv step-index by make lib-test (exit 2: make: *** [Makefile:61:
           lib-test] Error 1, 19 s)
   equivalent M003 rtl/rx/mac_rx.sv drop-reset-assignment by rx bench: not caught, as recorded (72 s)
   caught  M005 rtl/idwt/idwt_fifo.sv step-constant by idwt bench (exit 1: FAIL cycle 266388:
           tile slower than 67,000 cycles with ready memories, 14 s)
   caught  M008 flow/pnr.sh change-frequency by make flow-check (exit 2: FAULT: flow/pnr.sh:
           target tx_clk=100, the clock runs at 125 MHz, 0 s)
   10 passed, 0 failed

M003 is equivalent. ``error_seen`` is read only in state ``FRAME``, every path
into ``FRAME`` after a reset passes through ``IDLE``, and ``IDLE`` clears
``error_seen`` in every cycle. Its reset value is therefore never seen.

The misses of the first run were closed as follows:

- M001 takes the synchronizer output after one flop instead of two. The
  library bench only checked that the output was a recent input. It now
  requires the input of exactly two destination edges before, and reports
  1,110 errors on the mutant.
- M005 delays the empty flag of the line FIFO. Pixels stay exact, but a tile
  took 88,819 cycles instead of 66,796 with ready memories. The wavelet bench
  now fails a tile above 67,000 cycles in its two cases with ready memories.
- M008 lowers a target of the timing summary. Place and route still passed,
  because nothing compared the targets with the clock frequencies, and a place
  and route of the whole design takes longer than the stage allows. The row
  now names the flow settings check, which reports the target.
