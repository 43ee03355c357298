Model check of the registered tag write
=======================================

``path_merge`` now registers its tag write, so an accept reaches the tag RAM
an edge after its decision. A tag read then misses the accepts of the three
decisions before its own, and stage 1 takes a third forwarding flag
(``forward_oldest``) against the write register. The pipeline model still
wrote the tag on the decision edge and forwarded two writes, so it no longer
described the design.

The model now loads an accept or a reader's clear into a tag write register,
which reaches the tag table on the next edge. The decide stage forwards the
accept in the register and the two that reached the table on the last two
edges, the newest winning. The clear waits for an edge without a header
deciding, an accept into its slot drops it, and the reader waits while it is
pending. The old assertion that a clear and an accept never meet on one edge
became the check that a clear only removes the tag of the sequence it was
issued for.

With only these changes a copy forwarding two accepts passed (448,272
states). The model selected a popped port again on the edge of its decision,
one edge earlier than ``path_merge``, whose ``port_taken`` holds the port
until the pop has reached its FIFO, so two copies never decided three edges
apart. With that corrected such pairs were reached (a hand-edited assertion
fired after 8,947 states), but the reader handed the first copy on the edge
after its ring write, and the second copy was always late. The reader now
acts only while its token register is empty, and the parser may hold a token
for any number of edges, as ``token_ready`` allows in the design. The copy
forwarding two accepts then fails, and it is kept as ``pipeline_forward_two``.

With the parser hold the restart case ran past the limit (15.1 million states
explored at 300 s on two threads, alongside another two-thread run, and still
unfinished at 600 s). That case now takes every token on the next edge. A copy
of it that forwards only two accepts passes with the same 16,488,224 states,
so the oldest forward is checked only in the case without a restart.

Runs
----

``make model`` ran on two threads, before on the models of commit 2ac281b
(``PASS murphi (487 s)``) and after on those of commit fa060c9 (``PASS murphi
(731 s)``). Other checks used two more threads during part of the second run.

::

   pipeline:          No error found. 1320384 states, 11941984 rules fired in 101s.
   pipeline_restart:  No error found. 16488224 states, 96490768 rules fired in 222s.
   pipeline_forward_two:  Assertion failed: build/murphi/pipeline_forward_two.m:435.9-70: write into a slot the reader has not passed
   murphi: 5 models passed, 8 broken copies caught

.. list-table::
   :header-rows: 1

   * - Case
     - Before
     - After
   * - ``messages_restart``
     - pass, 11,681,389 states, 195 s
     - pass, 11,681,389 states, 195 s
   * - ``messages_reset``
     - pass, 1,634,268 states, 50 s
     - pass, 1,634,268 states, 50 s
   * - ``messages_reset_deep``
     - pass, 5,836,294 states, 102 s
     - pass, 5,836,294 states, 103 s
   * - ``pipeline``
     - pass, 184,592 states, 7 s
     - pass, 1,320,384 states, 101 s
   * - ``pipeline_restart``
     - pass, 6,022,144 states, 79 s
     - pass, 16,488,224 states, 222 s
   * - ``messages_stalled_past``
     - caught, 4,284 states
     - caught, 3,501 states
   * - ``messages_data_before_boundary``
     - caught, 2,268 states
     - caught, 2,492 states
   * - ``messages_base_off_by_one``
     - caught, 65,838 states
     - caught, 65,705 states
   * - ``messages_one_boundary``
     - caught, 3,939 states
     - caught, 4,343 states
   * - ``pipeline_forward_one``
     - caught, 2,097 states
     - caught, 789 states
   * - ``pipeline_forward_two``
     - not present
     - caught, 34,621 states
   * - ``pipeline_release_transport``
     - caught, 8,454 states
     - caught, 13,954 states
   * - ``pipeline_one_boundary``
     - caught, 232,927 states
     - caught, 245,798 states

Every broken copy failed with its expected message. The copies run on two
threads, so their state counts at the error vary from run to run. Most of the
time of ``pipeline`` goes into its liveness proof.

In the trace of ``pipeline_forward_two`` sequence 2 is handed, and its clear
and the parser, which holds the token for two edges, keep the reader at R = 3.
Link B's copy of 3 is accepted, and on the same edge link A's copy of 3 is
selected, because A's copy of 2 was dropped as a duplicate on the edge before.
A's tag read meets the write of B's accept on the edge it lands, and A decides
three edges after that accept with no accept in the register or landed since.
It sees slot 1 free, and its accept fails "write into a slot the reader has
not passed".

A hand-edited copy in which an accept does not drop a pending clear into its
slot failed "clear of another sequence's tag" after 19,445 states (the case
without a restart, liveness off). It is not kept as a case.

Not checked
-----------

The restart case has no parser hold and one datagram per FIFO, and does not
reach the oldest forward. Its liveness proof stays off. The reader acts on one
edge from that edge's state, so its five cycles as built and the freeze of
stage 0 are not modelled. The model forwards by slot with the newest accept
winning, as the specification states, while ``path_merge`` ORs three compares
of the full sequence. The two agree whenever the forwarded accepts of one slot
carry one sequence, which the model does not check. The field table's clears
are not modelled, and no testbench was run for this change. The merge unit
bench case ``c5_tag_forwarding`` covers gaps of one to three cycles, but with
the 362-cycle ring write the forwarding never changes a decision there.
