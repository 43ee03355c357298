Four-decoder dispatch and link drops across port holds
======================================================

Two faults of small units, fixed in commits f68ae93 (dispatcher) and 264f11f
with 68ed9a6 (link state).

Four-decoder build
------------------

With ``DECODER_COUNT=4`` the dispatcher searched all sixteen slots for an idle
decoder. The busy bits of slots 4 to 15 start clear, so the fifth job went to
slot 4, whose ``job_ready`` is tied low, and the job stayed pending. The
dispatcher now takes the number of built decoders as ``BUILT`` and searches
only those slots. At sixteen decoders the elaborated ``cb_dispatch`` is the
same as before (yosys ``read_slang``, ``proc`` and ``opt_clean`` give RTLIL
that differs only in source attributes).

We ran ``clean_paced`` at 256 x 256 (three frames, 19 code-blocks each) on a
top-level bench built with ``-GDECODER_COUNT=4``, seed 7. The harness of the
bench binds sixteen decoders, so a copy with its decoder count set to four was
used and is not committed. Before the fix::

    FAIL clean_paced: expected frame 0 (number 0) never came out
    decoder cycles 536350 in 11 jobs (11 done, 0 saturated)

After it::

    simulated 109.285 ms in 196.0 s, ..., frames out 3 of 3 expected, pixel mismatches 0
    decoder cycles 3114824 in 57 jobs (57 done, 0 saturated)

.. list-table::
   :header-rows: 1

   * - RTL
     - Jobs taken
     - Frames out
     - Pixel mismatches
     - Trailer latency
   * - main (d73edb4)
     - 11
     - 0 of 3
     - none compared
     - none
   * - f68ae93
     - 57
     - 3 of 3
     - 0
     - 2.53 to 2.54 ms

The run after the fix still fails its latency check (2.54 ms against the
model's 1.21 ms within 0.50 ms), because the model's decoder time is that of
sixteen decoders. The parser and dispatcher bench with slots 4 to 15 never
ready gave 4 of 4 tiles and 76 jobs after the fix (88 of 88 log checks) and
timed out with 0 tiles and 11 jobs before it.

Link drops
----------

``link_state`` counted a fall of ``link_up`` once ``port_settled`` was full,
and ``port_settled`` cleared only the cycle after ``port_in_reset`` rose. A PHY
held in ``PHY_CONTROL`` drops its link before the port reset arrives, and after
a ``SOFT_RESET`` the fall can reach ``dec_clk`` in the same cycle as
``port_in_reset`` or before it. A fall now counts only when none of the port
reset, a clear ``CONTROL`` bit, ``PHY_CONTROL`` and the ``SOFT_RESET`` pulse is
active or has ended in the last 1,024 cycles.

A directed bench outside the repository drove the PHY hold with ``link_up``
falling 0 to 8 cycles after ``phy_reset``, a one-cycle hold whose drop arrives
after the release, ``SOFT_RESET`` with the fall from 3 cycles before to 3
after ``port_in_reset``, a ``CONTROL`` disable with the fall first, and one
real link loss.

.. list-table::
   :header-rows: 1

   * - RTL
     - Holds counted as drops (of 14)
     - Real loss counted
   * - main (d73edb4)
     - 11 (every PHY hold, ``SOFT_RESET`` from 3 cycles before to the same
       cycle, ``CONTROL``)
     - yes
   * - 264f11f
     - 0
     - yes
   * - 264f11f with ``soft_reset`` tied low
     - 3 (``SOFT_RESET`` with the fall 1 to 3 cycles before)
     - yes

``make rx-test`` passes with the 17 cases of ``tb_link_state``. Merged with
the 12 PHY hold and ``SOFT_RESET`` cases of commit 9425221, it passes those
too once their known-miss line is removed. Those ``SOFT_RESET`` cases give no
pulse and pass on the wait left by the case before them.

The top-level bench with sixteen decoders passed ``short_reset_rx_a``,
``dr01_drop_fifo_empty``, ``reset_rx_b`` and ``dr12_spi_domain_reset`` (seed
7), whose ``RX_LINK_DROPS`` values are checked against the model.

Not run
-------

- No top-level scenario holds a PHY in ``PHY_CONTROL``, so input A was run
  only on ``link_state`` alone.
- The remaining CI scenarios and synthesis were not run on these commits.
