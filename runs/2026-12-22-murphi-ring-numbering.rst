Model check of the ring numbering across head restarts
======================================================

A head restart stalled both receive FIFOs from the commit of the switch until
the old stream had drained through the parser (DR-29). The merge now numbers
the new stream on from b in the ring, queues the boundary and switches at
once, and the reader goes on into the new stream after ``stream_end``. Both
Murphi models were changed to these rules and now let the head restart twice,
so that a second commit can come while the first boundary is still queued.
The boundary queue has two entries in the models.

The first runs of the message model failed the invariant "reader within
known-sent horizon". The new stream had sent two datagrams before its switch,
b lay two slots above R, and K reached half the sequence range above R. This
comes from the model's sequence modulus of 8, not from a rule, so the head now
sends at most one datagram of a new stream before the merge has switched to
it. A modulus of 16 ran past the 300 s limit instead. The message model with
two restarts then ran past the limit as well (17.6 million states explored and
1.1 million queued at 300 s, two threads). Its second restart now comes only
while the first switch is pending, and the ghost flag that marked datagrams
committed to both FIFOs was replaced by a search of the other FIFO. That still
ran past the limit (17.3 million states at 289 s), so the restart case lets
the head run at most two frames ahead of E.

Runs
----

``make model`` on two threads, models of commit 6b09240, 8 min 20 s of
wall time for the whole target including generation and compilation
(``PASS murphi (500 s)``).

::

   messages_restart:  No error found. 11681389 states, 98597618 rules fired in 213s.
   pipeline_restart:  No error found. 6022144 states, 35075968 rules fired in 75s.
   messages_base_off_by_one:  datagram both links deliver is lost
   pipeline_release_transport:  write into a slot the decoders still hold

.. list-table::
   :header-rows: 1

   * - Case
     - Before (models of f0298a9, three threads)
     - After (two threads)
   * - ``messages_restart``
     - one restart, 7,452,164 states, 107 s
     - two restarts, 11,681,389 states, 213 s
   * - ``messages_reset``
     - 1,622,428 states, 55 s
     - 1,634,268 states, 51 s
   * - ``messages_reset_deep``
     - 5,795,782 states, 84 s
     - 5,836,294 states, 104 s
   * - ``pipeline``
     - 124,592 states, 5 s
     - 184,592 states, 7 s
   * - ``pipeline_restart``
     - one restart, drain rules, liveness checked
     - two restarts, 6,022,144 states, 75 s, liveness off

Every broken copy was caught with its expected message:

.. list-table::
   :header-rows: 1

   * - Copy
     - States
     - Message
   * - ``messages_stalled_past``
     - 3,519
     - datagram lost with a lossless link
   * - ``messages_data_before_boundary``
     - 2,034
     - stale or foreign data handed
   * - ``messages_base_off_by_one``
     - 65,799
     - datagram both links deliver is lost
   * - ``messages_one_boundary``
     - 4,341
     - at most one boundary queued
   * - ``pipeline_forward_one``
     - 1,844
     - write into a slot the reader has not passed
   * - ``pipeline_release_transport``
     - 8,612
     - write into a slot the decoders still hold
   * - ``pipeline_one_boundary``
     - 232,877
     - at most one boundary queued

The two ``one_boundary`` copies forbid a second queued boundary, so their
failure shows that both models reach two restarts within one drain. Two other
checks were seen to fail on copies edited by hand and not kept as cases: b
always at R + 2 with K left unchanged fails "boundaries in order between reader
and known-sent horizon", and a reader that passes the boundary one sequence
early fails "old-stream slot left at the boundary".

Not checked
-----------

The liveness proof is off in both restart cases. Restart and port resets are
still not combined, so the late drop of a current-stream message below the
newest boundary, which only a port that was not live at the commit can bring,
is never reached. A commit that waits for a free boundary entry is not reached
with two entries and two restarts. FIFO overflow is a loss on the link in both
models, so the length of a stall, which caused DR-29, is left to the
top-level scenarios ``restart_twice_skewed`` and ``restart_during_decode``.
