Wavelet cycles per tile
=======================

The specification gave the cycles per tile of ``idwt53`` from its bench
without a commit, and the system model used other figures for the same bench.
We ran the bench again to tie the figures to a commit. The wavelet RTL and its
bench last changed in commit 83eeb63, and the run is of commit f0de1aa.

The commands are those of ``tb/idwt/run.sh`` with two Verilator jobs instead
of three, to stay within two cores, and the output in ``build/idwt``::

    verilator --cc --exe --build -j 2 -Wall -Wno-fatal -O2 --x-assign unique \
      --x-initial unique -CFLAGS "-O2 -std=c++17 -I$root/model" \
      --Mdir build/idwt --top-module idwt53 rtl/idwt/*.sv \
      tb/idwt/idwt53_tb.cpp model/codec/dwt.cpp
    build/idwt/Vidwt53 +verilator+rand+reset+2 +verilator+seed+7

The bench printed, cycles per tile for each tile of the case::

    scene ideal                  pass 66796 66794 66795
    random Mb stalls             pass 72258 71967 72301
    full range                   pass 66793 66796
    lost blocks and discard      pass 66844 66800 66841 66852 0
    reference equals model       pass
    5 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - Case
     - As given in the specification
     - This run
   * - memories always ready
     - 66,793 to 66,796
     - 66,793 to 66,796
   * - read port ready 60%, write port ready 50%
     - 71,967 to 72,301
     - 71,967 to 72,301
   * - system model, ideal and stalled
     - 66,768 and about 70,100 (quoted), 70,000 (used)
     - not run

The bench figures are the same as before. The system model's 70,000 cycles
per tile (``model/system/receiver.h``) lie below the stalled figures by up to
2,301 cycles a tile. The model was not changed, and its figures were not run
again.

Only seed 7 was run. The seeds 9 and 123 of the earlier runs were not
repeated.

Run of commit 9d841ff
---------------------

The wavelet changed again in commits f39d713 (registered ``tile_written``)
and c514a3c (registered buffer return), and the specification then gave
66,793 to 66,797 and 72,021 to 72,335 cycles for commit 0a88ad5, of which no
record was kept. We ran the same commands on commit 9d841ff, whose wavelet
RTL and bench are those of commit c514a3c, again with two Verilator jobs and
seed 7::

    scene ideal                  pass 66797 66797 66795
    random Mb stalls             pass 72270 72015 72218
    full range                   pass 66796 66795
    lost blocks and discard      pass 66857 66813 66842 66844 0
    reference equals model       pass
    5 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - Case
     - Commit f0de1aa
     - Commit 0a88ad5 (as given, no record)
     - Commit 9d841ff
   * - memories always ready
     - 66,793 to 66,796
     - 66,793 to 66,797
     - 66,795 to 66,797
   * - read port ready 60%, write port ready 50%
     - 71,967 to 72,301
     - 72,021 to 72,335
     - 72,015 to 72,270

The ideal figures grow by at most two cycles a tile with the registered
return and ``tile_written``. The stalled figures move with the pattern of the
stalls, which the RTL changes shift, so their spread across commits is not a
trend. The model's 70,000 cycles per tile stay below every stalled figure,
by up to 2,270 cycles on this commit. Only seed 7 was run.
