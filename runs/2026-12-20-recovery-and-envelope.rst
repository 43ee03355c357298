Recovery figures, cycle figures and throughput envelope
=======================================================

All figures come from the bit-exact model, scored against the clean source
image, on 1536 x 1536 nominal scenes (seed 1) unless the line says
otherwise. The full tables are in the specification, section "Model and
figures".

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
