Tier-1 cycle model on the reference scenes
==========================================

The decoder array must decode the reference sequence in at most 80% of its
cycles, which is 40 M cycles per frame (16 decoders at 93.75 MHz, 30 frame/s).
The tier-1 RTL uses the two-cycles-per-MQ-symbol loop, the fallback of the
plan, so we ran the model's cycle count for both loops on one 1536 x 1536
frame of each scene kind before accepting it.

Commands (model built by ``make -f`` with ``model/codec.mk`` and
``model/system.mk``)::

    make_scene --kind KIND --size 1536x1536 --seed 1 --out KIND
    codec_encode KIND_0000.pgm KIND.j2k
    codec_decode KIND.j2k out.pgm
    codec_decode --two-cycle-symbols KIND.j2k out.pgm

.. list-table::
   :header-rows: 1

   * - Scene
     - Ratio
     - One symbol per cycle
     - Two cycles per symbol
     - Largest block (two cycles)
     - Share of the 40 M budget
   * - nominal
     - 2.04:1
     - 24.4 M
     - 31.2 M
     - 66,282
     - 78%
   * - collimated
     - 4.09:1
     - 13.4 M
     - 18.9 M
     - 64,257
     - 47%
   * - noisy
     - 1.63:1
     - 27.6 M
     - 35.6 M
     - 69,429
     - 89%

All three frames decoded losslessly with no damaged tile. The two-cycle loop
fits the budget on every scene, with the noisy case closest at 89% of the
budget (71% of the array's cycles). We therefore keep the fallback and do not
need one symbol per cycle to close.

A later run with the RTL's exact cycle rules (a scan cycle per raw-pass
column and the measured per-pass and readout constants, now the model's
default) gives 34.6 to 35.0 M cycles per frame for the nominal scene (86 to
88% of the budget) and 39.5 to 39.8 M for the noisy scene (99%), seeds 1 to
3, with ``envelope_run --cycles-only``. The fallback still fits, with almost
no margin on the noisy scene.

Not covered here: the spread of load over the sixteen decoders and the wait
for in-order tile release, which the system model's throughput envelope adds.
The per-pass and setup constants of the RTL were still being matched to the
model when these figures were taken, so the two-cycle column is the model's
draft rule, and the RTL measured 23% above the one-symbol column on the
tier-1 vectors.
