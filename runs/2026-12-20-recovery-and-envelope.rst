Recovery figures, cycle figures and throughput envelope
=======================================================

All figures come from the bit-exact model, scored against the clean source
image, on 1536 x 1536 nominal scenes (seed 1) unless the line says
otherwise. The full tables are at the end of this record.

Recovery (``recovery_run --size 1536x1536 --frames 8``)
--------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Degraded frames
     - Tiles differing
     - Escaped
   * - loss 1%, 5% or 20% on link A only
     - 0 of 8
     - 0
     - 0
   * - loss 20% and FCS errors 5% on A, payload errors 5% on B
     - 8 of 8
     - 96
     - 0
   * - loss 2% and payload errors 2% on each link
     - 7 of 8
     - 18
     - 0
   * - source corruption, one bit per tile before the CRC
     - 8 of 8
     - 288
     - 154 (0.53 per injected error)

Loss on one link gives zero degraded frames, as required. Every tile damaged
on the links is flagged. Errors made at the source before the payload CRC
escape at 0.53 per injected error, mostly in raw passes, where no pass check
can see a flipped bit. Nothing in the receiver can catch those.

Tier-1 cycles (``envelope_run --size 1536x1536 --frames 2 --cycles-only``)
--------------------------------------------------------------------------

With the decoder as built (two cycles per MQ symbol) the nominal scene needs
34.6 to 35.0 M cycles per frame (86 to 88% of the 40 M budget), the collimated
scene 19.1 to 20.2 M (48 to 50%) and the noisy scene 39.5 to 39.8 M (99%),
seeds 1 to 3. The largest tile takes 1.2 M cycles.

Latency and envelope (``envelope_run --size 1536x1536 --frames 8``)
-------------------------------------------------------------------

A paced nominal stream starts every frame 1.31 to 1.33 ms after its last
datagram. Frames of up to 2.41 MB paced, and bursts of two frames back to back
at line rate (26.6 ms latency), lose nothing and are never late. Three frames
back to back lose 282 datagrams of the third frame, which then comes out
flagged while the first two are complete (``burst_ring_full`` at full size:
143 datagrams lost, 43.8 ms worst latency).

Not covered: the model times the merge and decoders per datagram and per
code-block, not per cycle, so latencies agree with the RTL to within about
500 us, and the wavelet time per tile is taken from the RTL's measured 66,800
cycles.


Tables as given in the specification
------------------------------------

The tables and text below stood in the specification, section Figures,
until the specification was cut back to the design. They are of the model
as recorded in commit 6a5ce19 (the recovery and envelope runs) and commit
7c0d521 (the single-frame table), and the exact model commit of each run is
not recorded.

The single-frame table and the seed 1 column of the envelope cycle table
differ slightly for the nominal and collimated scenes (34.76 M against 34.79 M,
18.59 M at 4.45:1 against 20.17 M at 4.08:1) and agree for the noisy scene
(39.63 M). They are different runs: the single-frame table is frame 0 alone
through ``codec_decode``, and the envelope table is frames 0 and 1 through
``envelope_run``. We did not run them again to find which difference accounts
for the figures, and the specification now quotes only the noisy scene, on
which both agree.

Recovery tables
~~~~~~~~~~~~~~~

``recovery_run --size 1536x1536 --frames 8`` (seed 1, nominal scene, paced,
flushed at the end). Every tile of every frame out is compared with the clean
source image. An escaped tile differs from the source but is not flagged.

.. list-table::
   :header-rows: 1

   * - Case
     - Frames out
     - Degraded
     - Tiles differing
     - Flagged
     - Escaped
     - Injected errors
     - Escapes per error
   * - loss 1%, 5% or 20% on link A only
     - 8 of 8
     - 0
     - 0
     - 0
     - 0
     - 0 lost slots
     - 0
   * - loss 20% and FCS errors 5% on A, payload errors 5% on B
     - 8 of 8
     - 8
     - 96
     - 96
     - 0
     - 121 lost slots
     - 0
   * - loss 1% on each link
     - 8 of 8
     - 2
     - 2
     - 2
     - 0
     - 2 lost slots
     - 0
   * - loss 5% on each link
     - 8 of 8
     - 8
     - 23
     - 23
     - 0
     - 24 lost slots
     - 0
   * - loss 2% and payload errors 2% on each link
     - 8 of 8
     - 7
     - 18
     - 18
     - 0
     - 20 lost slots
     - 0
   * - source corruption, one bit per tile
     - 8 of 8
     - 8
     - 288
     - 134
     - 154
     - 288 bit flips
     - 0.53

No tile was flagged while it matched the source.

Loss on one link leaves every frame exact. Loss and corruption on both links
lose datagrams, and every damaged tile is flagged, with no escape. Source-side
corruption is another matter. One flipped bit per tile, made before the CRC,
passes every transport check, and 154 of the 288 damaged tiles (0.53 per
injected error) came out unflagged. A flipped bit in a raw-coded pass changes
neither the bit count nor the padding, so no pass check can see it, and an
MQ pass check misses some errors as well. The payload CRC covers the link and
the ring parity covers SRAM B, but nothing in the receiver can catch an error
made before the CRC. The run does not split the escapes by pass type.

Cycles per code-block and per frame
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``envelope_run --size 1536x1536 --frames 2 --seed S --cycle-model M
--cycles-only`` for seeds 1 to 3, frames 0 and 1 of each scene. The model
``rtl`` is the tier-1 cycle model of the decoder as built (two cycles per MQ
symbol), and ``baseline`` the planning rule of one symbol per cycle. The budget
is 80% of 16 decoders at 93.75 MHz, 40 M cycles per frame at 30 frame/s.

.. list-table::
   :header-rows: 1

   * - Scene
     - ``rtl``, M cycles per frame, seeds 1 / 2 / 3
     - Of the budget
     - Largest tile, M cycles
     - ``baseline``, M cycles per frame
     - Of the budget
   * - nominal
     - 34.79 / 34.57 / 35.04
     - 87% / 86% / 88%
     - 1.06 / 1.07 / 1.08
     - 24.39 / 24.19 / 24.63
     - 61% / 60% / 62%
   * - collimated
     - 20.17 / 19.10 / 20.18
     - 50% / 48% / 50%
     - 1.03 / 1.06 / 1.06
     - 13.39 / 12.56 / 13.39
     - 33% / 31% / 33%
   * - noisy
     - 39.63 / 39.53 / 39.78
     - 99% / 99% / 99%
     - 1.18 / 1.19 / 1.20
     - 27.64 / 27.57 / 27.87
     - 69% / 69% / 70%

With the decoder as built every scene fits the budget, the noisy scene
(1.63:1) by less than 1%. A code-block takes 50,841 cycles on average in the
nominal scene (seed 1), the largest 64 x 64 block 75,452 and the largest
32 x 32 block 26,136.

Latency and envelope tables
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``envelope_run --size 1536x1536 --frames 8`` with the ``rtl`` cycle model.
With the nominal scene paced at 30 frame/s, every frame completed 1.28 to
1.30 ms after its last datagram and started 1.31 to 1.33 ms after it.

The envelope runs vary one statistic at a time from that stream. Noisier
scenes raise the bytes and the cycles. Slower decoders stand for code-blocks
that need more cycles (the cycles are given as the equivalent at full speed,
over 16 frames). Bursts send groups of frames back to back at line rate, each
group starting on its own frame period.

.. list-table::
   :header-rows: 1

   * - Stream
     - Bytes per frame
     - Coding passes per frame
     - M cycles per frame, largest
     - Burst
     - Latency, largest
     - Skipped
     - Lost datagrams
   * - paced, nominal
     - 1,732,488 (1,196 datagrams)
     - 16,214
     - 34.81
     -
     - 1.33 ms
     - 0
     - 0
   * - paced, noise variance x16
     - 2,172,165 (1,500 datagrams)
     - 17,068
     - 39.72
     -
     - 1.59 ms
     - 0
     - 0
   * - paced, noise variance x64
     - 2,407,047 (1,662 datagrams)
     - 17,979
     - 42.80
     -
     - 1.71 ms
     - 0
     - 0
   * - paced, cycles x1.5
     - 1,732,423
     - 16,211
     - 52.22
     -
     - 24.67 ms
     - 0
     - 0
   * - paced, cycles x2.0 (not converged)
     - 1,732,423
     - 16,211
     - 69.62
     -
     - 43.28 ms
     - 0
     - 348
   * - bursts of 2 frames
     - 1,732,488
     - 16,214
     - 34.81
     - 29.5 ms
     - 26.62 ms
     - 0
     - 0
   * - bursts of 3 frames
     - 1,732,488
     - 16,214
     - 34.81
     - 44.2 ms
     - 43.82 ms
     - 0
     - 282
   * - bursts of 4 frames
     - 1,732,488
     - 16,214
     - 34.80
     - 59.0 ms
     - 43.82 ms
     - 2
     - 2,094

A row marked not converged still changed its decoded content in the fifth
timing pass, because the datagrams that overflow differ from pass to pass.
Its figures show the overload, not exact counts.

Within these runs no frame is lost or late while the stream stays within:

- 2.4 MB per frame when paced (1,662 datagrams, 61% of the link)
- 42.8 M decoder cycles per frame, with the array's hard limit at 50 M cycles
  per frame (1.5 G cycles/s at 30 frame/s). At 52.2 M the 16 frames stayed
  inside, but the latency had grown to 24.7 ms. Above 50 M the backlog grows
  with every frame, so a longer run would pass 45 ms (not run).
- two frames back to back at line rate (29.5 ms). A third frame overflows the
  ring and the receive FIFOs.

``make_vectors --scenario burst_ring_full --size 1536x1536`` shows the same
at the ring. Of the three frames, 143 datagrams of the last one do not fit
and are lost, that frame comes out degraded, and the first two come out
whole, with a largest latency of 43.81 ms.

Cycles of single frames
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Cycles per frame on the reference scenes (1536 x 1536, 684 code-blocks)
   :header-rows: 1

   * - Scene
     - Ratio
     - RTL rule
     - Mean per block
     - Largest block
     - Share of 40 M
     - Planning rule
   * - nominal
     - 2.04
     - 34.76 M
     - 50,818
     - 75,296
     - 87%
     - 24.36 M
   * - collimated
     - 4.45
     - 18.59 M
     - 27,179
     - 72,436
     - 46%
     - 12.20 M
   * - noisy
     - 1.63
     - 39.63 M
     - 57,941
     - 79,756
     - 99%
     - 27.64 M

The scenes are ``make_scene --kind K --size 1536x1536 --seed 1`` frame 0, and
the figures come from ``codec_decode [--baseline-cycles]`` on the
``codec_encode`` output. The budget is 80% of 1.5 G cycles/s, or 40 M cycles
per frame at 30 frame/s, so the noisy scene uses almost all of it under the
RTL rule.

Full-size scenarios as given in the specification
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This table stood in the specification, section Scenarios of the model, and
entered the repository in commit 7c0d521. The model commit of the run is not
recorded.

``make system-vectors-full`` makes four of them at 1536 x 1536. The model
gives the following for them.

.. list-table::
   :header-rows: 1

   * - Scenario
     - Frames sent, out, skipped
     - Degraded
     - Lost datagrams
     - Largest latency
   * - ``clean_paced``
     - 3, 3, 0
     - 0
     - 0
     - 1.33 ms
   * - ``one_link_loss``
     - 4, 4, 0
     - 0
     - 0
     - 1.33 ms
   * - ``burst_ring_full``
     - 3, 3, 0
     - 1
     - 143
     - 43.81 ms
   * - ``dr10_collimated_stall``
     - 6, 5, 1
     - 2
     - 269
     - 40.25 ms
