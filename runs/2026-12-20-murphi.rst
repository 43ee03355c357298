Model check of the path merge
=============================

``make model`` builds both Murphi models with rumur (``--deadlock-detection
stuck --threads 3``), compiles them with ``gcc -O2 -mcx16`` and runs each case
under a 300 s limit. A case passes only on exit 0 with "No error found", and
each deliberately broken copy must fail with its expected message.

.. list-table::
   :header-rows: 1

   * - Case
     - States
     - Time
     - Result
   * - messages_restart
     - 7,452,164
     - 107 s
     - no error, liveness not checked
   * - messages_reset
     - 1,622,428
     - 55 s
     - no error, liveness checked
   * - messages_reset_deep (FIFO depth 2)
     - 5,795,782
     - 84 s
     - no error, liveness not checked
   * - pipeline
     - 124,592
     - 5 s
     - no error, liveness checked
   * - broken copy: stalled datagram counted as past
     - 6,125
     - 0 s
     - caught, "datagram lost with a lossless link"
   * - broken copy: one forwarding register
     - 3,205
     - 0 s
     - caught, "write into a slot the reader has not passed"

Five counterexamples found during the work changed the rules (C1 to C5 in the
specification): serial stream numbers, a stalled head not counted as past, the
per-link horizon dragged along with R, ports with data waited for, and
forwarding from both of the last two tag writes.

Not checked: a head restart together with port resets in one run (21.2 M
states unfinished at 290 s), liveness in the restart and deep cases, frames
longer than one datagram, more than one head restart, and a third stream
arriving while a switch is pending.
