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

Results as given in the specification
-------------------------------------

The text and table below stood in the specification, section Merge models,
until the specification was cut back to the design. The models are those of
commit f0298a9, and the run entered the repository in commit 6a5ce19.

The figures below come from ``make -f model/murphi/murphi.mk murphi`` run from
the repository root, with the logs in ``build/murphi``. A later ``make model``
through the top Makefile passed the same cases with the same state counts in
282 s.

============================ ========== ============ ======== ====================================
Case                         States     Rules fired  Time     Verdict
============================ ========== ============ ======== ====================================
messages_restart             7,452,164  64,393,610   107 s    no error
messages_reset               1,622,428  15,447,571   55 s     no error, liveness proved
messages_reset_deep          5,795,782  52,731,047   84 s     no error
pipeline                     124,592    609,984      5 s      no error, liveness proved
messages_stalled_past        6,125      27,841       0 s      caught: datagram lost with a lossless link
pipeline_forward_one         3,205      11,116       0 s      caught: write into a slot the reader has not passed
============================ ========== ============ ======== ====================================

The whole target took 4 min 59 s including generation and compilation. The
state counts of the broken copies change from run to run, because the threads
reach the error in a different order.

The checks were also seen to fail on bad input. Running the ``pipeline`` case
with the forwarding depth edited to 1 fails with "pipeline failed (exit 1)".
Running ``messages_restart`` with ``MURPHI_LIMIT=5`` fails with exit 124. Running
``pipeline_forward_one`` with an empty edit fails with "broken copy
pipeline_forward_one not caught (exit 0)". Running with ``PATH`` set to a
directory without the tools fails at the first missing one.
