Platform timing runs
====================

These runs timed the platform's library and controller units out of context
and gave the first routed crossing delays, on a top level whose unit slots
still held stubs. The text and tables below stood in the specification,
sections Asynchronous FIFO, Crossings and Flow, until the specification was
cut back to the design.

Sources. The FIFO shapes and the stub top level entered the repository in
commit 7c0d521. The stub top level is that of commit 39d3c10 or a later one
before commit 136fe22 wired the units in, and the exact commit of either run
cannot be determined. The controller and bridge figures entered in commit
495517d and are of the registered ready paths of commit 3c6993d. The two
17-client bridge rows are the figures that the record of the out-of-context
runs gives for commit 4b5e943.

Asynchronous FIFO shapes
------------------------

Timing at 200 MHz out of context, both sides (yosys ``read_slang -GDEPTH=.. -GWIDTH=.. -GCOMMIT=1``, then
nextpnr with the options of ``flow/ooc.sh``):

.. list-table::
   :header-rows: 1

   * - Shape
     - Blocks
     - ``wr_clk``
     - ``rd_clk``
   * - 4096 x 36, commit
     - 8
     - 265 MHz
     - 230 MHz
   * - 4096 x 25, commit
     - 6
     - 251 MHz
     - 230 MHz
   * - 8192 x 9, commit
     - 5
     - 252 MHz
     - 236 MHz
   * - 2048 x 9, commit
     - 1
     - 264 MHz
     - 243 MHz

Routed crossings of the stub top level
--------------------------------------

Routed delays are from ``make pnr SEED=1`` on a first top level whose unit slots held stubs, so they must be
taken again on the full design. nextpnr does
not time a path between two clocks, so each crossing is bounded by its synchronizer and listed here with the
worst routed path of its clock pair.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Crossing
     - Worst routed path
   * - ``rx_a_clk``, ``rx_b_clk``
     - ``mem_clk``
     - receive FIFO (commit mode), clock watch
     - 0.94 ns, 0.92 ns
   * - ``mem_clk``
     - ``rx_a_clk``, ``rx_b_clk``
     - port hold synchronizer, FIFO read pointer
     - 2.62 ns, 2.19 ns
   * - ``dec_clk``
     - ``mem_clk``
     - bridge request FIFOs, soft resets
     - 0.92 ns
   * - ``mem_clk``
     - ``dec_clk``
     - bridge response FIFOs, status synchronizers
     - 1.94 ns
   * - ``pix_clk``, ``tx_clk``
     - ``dec_clk``
     - status synchronizers
     - 1.07 ns, 1.23 ns
   * - ``sram_rd_clk``
     - ``mem_clk``
     - fixed-phase move of read data, limit 5.5 ns
     - 1.38 ns

The routed delays of the full design are in the record of the first full
place and route (``runs/2026-12-20-full-pnr.rst``).

Controller and bridge
---------------------

Out-of-context results at 200 MHz:

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Achieved
   * - ``sram_ctrl_core`` (4 ports, 21 address bits)
     - ``mem_clk``
     - 235.1 MHz
   * - ``mem_bridge`` (2 clients, 19 address bits)
     - ``mem_clk``, ``dec_clk``
     - 270.1 MHz, 219.4 MHz
   * - ``mem_bridge`` (17 clients, 19 address bits)
     - ``mem_clk``, ``dec_clk``
     - 250.1 MHz, 130.9 MHz
   * - ``mem_bridge`` (17 clients, 21 address bits)
     - ``mem_clk``, ``dec_clk``
     - 246.7 MHz, 124.9 MHz

These are single runs on the default seed with the registered ready paths of
the bridge and the controller. Equivalent rewrites of the bridge arbiter moved
its ``dec_clk`` result by several MHz.
