Protocol models
===============

Two Murphi models check the protocols of the policer before the dependency
tracker is written. ``model/ring.m`` covers the configuration ring from the
parser through the slices and back, with reset. ``model/pipeline.m`` covers
the issue slot and stages S2 to S6 of one slice cycle by cycle. Both are
checked with the explicit-state checker Rumur (Debian package ``rumur``), and
``make model`` generates, compiles and runs both. The make target fails when a
check fails, when a cover is never reached, when the checker reports a
deadlock, or when a run takes longer than ``MODEL_TIMEOUT`` (300 s).

.. list-table::
   :header-rows: 1

   * - Model
     - Size
     - States
     - Rules fired
     - Run time (4 threads)
   * - ``ring.m``
     - top and 3 slices, 8 ring registers
     - 15,099
     - 90,993
     - 24 s
   * - ``pipeline.m``
     - 2 children, 2 parents, queue of 2, S0 and S2 to S6
     - 10,290,735
     - 29,448,574
     - 83 s

Each model has one rule, a clock cycle, whose parameters are the inputs of
that cycle. Every register is computed from the values of the previous cycle,
and fields of empty slots are left undefined so that they do not multiply the
states.

Ring model
----------

Contents
~~~~~~~~

The top holds the parser, its ring output and input registers and the
registered AND of the slices' ``init_done``. Each slice has a pin register and
an output register on the ring, a one-entry request register and a response
register. The ring order of the slice numbers is 2, 0, 1, as in the first
three positions of the real ring, so a request can be claimed by the first or
the last slice, pass every slice, or return unclaimed.

A host on the configuration stream offers a request in any cycle in which
``cfg_in_ready`` is high. It picks the opcode (read, write or malformed), the
target (one of the slices, the top registers or a target with no slice) and
whether the table or index is bad. It takes response words whenever it likes
(``cfg_out_ready``). A claimed request waits for the issue slot of its slice
for up to 2 cycles, or until the slice's init sweep has ended.

Reset can be asserted in any cycle. The top and each slice enter reset in any
order within 2 cycles of the edge and leave it in any order within 2 cycles of
the release. The release comes only after every part is in reset, which the
minimum reset of 16 cycles guarantees against a reset tree of a few stages.
Each slice then runs its sweep for any number of cycles.

Checks
~~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - How
   * - One response for each request
     - Each request carries a tag (0 to 2) that only the host sees. The
       response header must carry the tag of the outstanding request, and the
       host must have one outstanding.
   * - Right status and length
     - The host computes the status from the request (3 malformed, 1 no
       slice, 2 bad table or index, else 0) and the length (3 words for a
       read that is done, else 1), and compares both with the response.
   * - No duplicate
     - At most one message is in the ring registers, request registers and
       response registers together.
   * - No loss
     - Outside reset, a request waiting on the ring is exactly one message,
       and with none waiting there is no message.
   * - No unexpected message
     - A response at the parser with nothing outstanding, a request for a
       slice whose request register is full, and a response that meets a
       passing message in a slice output register are all errors.
   * - No deadlock
     - A request on the ring is answered within 11 cycles outside reset
       (8 ring registers, 2 cycles of issue wait and the response register),
       and ``cfg_in_ready`` can always rise again.

The covers require that requests are claimed by the first and the last slice,
refused, returned unclaimed, answered with three words, held by
``cfg_out_ready``, caught on the ring by reset and accepted after the edge of
reset, and that a response is cut short by reset.

Decisions
~~~~~~~~~

* Requests for the top registers and malformed requests are answered by the
  parser and never enter the ring. The interface does not say which path a
  top register request takes.
* The top keeps running until its own reset arrives, so it can still accept a
  request and move response words in the cycles after the edge. A request
  that has not completed when the top enters reset is dropped from the host's
  expectations.
* A slice clears its ring registers, request register, response register and
  ``init_done`` in reset.

Results
~~~~~~~

No counterexample was found against the rules as stated. The checks were
shown to fail on seeded faults: a parser that ignores ``init_done`` loses a
request in a slice still in reset and never answers it (ring limit), a slice
that keeps its request register through reset answers a request that nobody
sent (message with nothing outstanding), and a slice that passes on a request
it has claimed duplicates it. The ring limit was shown to be tight, since a
limit of 10 fails.

The model reaches a state in which the response header has moved and reset
cuts off the data words (see the rules below).

Pipeline model
--------------

Contents
~~~~~~~~

The model holds the S0 register with its parent lookup, the input queue, the
issue slot, stages S2 to S6, the ring request register, the refresh engine
and the init sweep. The tables are the parent map and, for each child and
parent, the state entry. Two children and two parents are the smallest size at
which descriptors meet on a child, on a parent, and on a parent that a map
write has changed. The parent map starts as child ``c`` to parent
``c mod 2``, and a refresh of child ``c`` refreshes parent ``c mod 2``
whatever the map says, as the refresh engine does with ``c mod 128``.

In each cycle a descriptor of either child can arrive while the queue and S0
together hold fewer than 2. A ring request can arrive once the previous one has
left S6. It is a child configuration write, a parent configuration write, a
parent map write (moving the child to the other parent), a child state read or
a parent state read. A forced refresh of the child under the refresh pointer
can be raised in any cycle, once for each child.

The slot is given in this order:

#. the init sweep, one child and its parent a slot, until it ends
#. a forced refresh
#. the ring request, when the queue is empty or it has waited 2 cycles
#. the queue head
#. a refresh of the child under the pointer, which then advances

Every candidate passes the tracker first. A descriptor is held while a
descriptor, sweep access or configuration write (including a parent map
write) on its child or parent is in S2 to S6. Refreshes, ring requests and the
sweep are held by any access in S2 to S6 on their entries. A descriptor that
issues clears the pending write-back of every refresh in S2 to S6 on the entry
that they share. A parent map write writes the map at issue and corrects the
parent of queued descriptors of that child and of the lookup in S0 in the same
cycle.

With the rules as stated a forced refresh can be held forever (first
counterexample below). The model therefore adds reservations, and the checked
model includes them. While a forced refresh waits, and while a ring request
that has waited its 2 cycles waits, the queue head is held if it shares a
child or parent with them.

Checks
~~~~~~

The data check keeps, for each state entry, the number of ordered writes
(descriptor, configuration write, sweep) that have issued but are not yet
stored. This is the distance between the version the specification expects
and the version in the table. An access records at issue whether that number
was 0, that is whether it read the latest version.

.. list-table::
   :header-rows: 1

   * - Check
     - How
   * - Ownership
     - At most one write-back is pending, and not cancelled, on each child
       and each parent entry in S2 to S6.
   * - Data
     - Every write-back at S6 was derived from the latest version. A state
       read at issue sees every write that issued before it. An ordered
       write-back is never cancelled.
   * - Parent map
     - A descriptor issues with the parent that the map holds in its issue
       cycle, so no descriptor uses the new parent before an older one.
   * - Progress
     - The queue head issues within 21 cycles, a ring request within 13 and a
       forced refresh within 10. Each limit is the smallest that passes.

Descriptor order is not checked. The model issues only from the head of an
in-order queue into a pipeline of fixed depth, so the order holds by
construction. The testbench must check it on the RTL.

The covers require that a descriptor clears a refresh write-back on its child
and on its parent, that a descriptor is held by another child of its parent,
that a map write corrects a queued descriptor, that a ring request reaches
its wait limit with a descriptor queued, that the queue fills and that a forced refresh
waits.

The checks were shown to fail on seeded faults: without the cancel
(ownership), without the S0 correction (stale parent), without the parent
compare (ownership of the parent entry), without the hold of a state read
(read misses an older write), without the hold of descriptors behind a child
configuration write (ownership), and with refreshes passing descriptors
(ownership).

Decisions
~~~~~~~~~

* A forced refresh ranks above the ring request and the queue. The
  specification gives no order between them.
* Each child falls due for a forced refresh at most once. A write-back
  restarts the age of its entry, and the next forcing is many boundaries of
  the tick counter away, far beyond what the model can reach. Without this
  bound the model finds a ring request held forever behind forced refreshes of
  its own entry that recur every 11 cycles, which the age rule excludes.
* The next ring request reaches the slice only after the previous one has left
  S6. The ring round trip and the parser make the real gap much longer. If
  requests could arrive back to back, a descriptor in conflict with each of
  them would be held without bound.
* A read at issue sees every write stored at the end of the previous cycle.
  When a descriptor issues in the cycle in which a refresh of the same entry
  is in S6, the model cancels that write in the same cycle. Because a refresh
  stores the same balance refilled to a later time, both outcomes are correct
  provided the state bank returns either the whole old word or the whole new
  word on a read during a write of the same address.
* A parent map write occupies S2 to S6 like a configuration write and holds
  descriptors of its child there.
* The sweep accesses pass the tracker like configuration writes. Descriptors
  may arrive in the cycle after the last sweep slot, which is earlier than the
  ready path allows.

Left out
~~~~~~~~

The metering arithmetic, the time base and the ages are not modelled, and the
need for a forced refresh is an input. Configuration reads, index errors and
reset after the first sweep are left out, as is the ready round trip. The
queue holds 2 descriptors, because a queue of 3 took more than five minutes.
The wait limit of a ring request is 2 cycles instead of 8.

Counterexamples
---------------

Forced refresh held forever
~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the hold rules as stated (``RESERVE`` set to false in the model), a
forced refresh of child 1, which also covers parent 1, never issues. After a
map write moves child 0 to parent 1, descriptors of child 0 and configuration
writes of child 1 take turns. Each issues in the cycle in which the other is
in S6, so child 1 or parent 1 is in flight in every cycle, and descriptors do
not wait for the refresh. In the policer two descriptor streams do the same.
For example, child 5 mapped to parent 9 and child 133 on its default parent 5
alternate, each stream one descriptor every 6 cycles. The refresh of child 5
and parent 5 is held in every cycle, and a refresh pointer that waits at
child 5 lets every other entry age towards 7.

The fix is the reservation described above. While a forced refresh waits,
descriptors of its child and of its parent are held at issue, so the refresh
waits only for accesses already in flight. The model then bounds the wait at
10 cycles. Bench test: the two alternating streams above with a short tick,
checking that idle entries are refreshed before they reach age 7.

Ring request wait beyond its limit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A ring request that has waited its limit can still be held by accesses in
flight on its entry. In the trace a child configuration write arrives while
the head descriptor is held. A refresh of the same child takes an idle slot
before the request may take the slot, and holds it for 5 cycles. A forced
refresh of the same child then ranks ahead of it and holds it for 5 more. The
request issues after 13 cycles with a wait limit of 2, which is 11 cycles
beyond the limit. Without the reservation a descriptor that passes a refresh
in S6 can also slip in ahead of the request. Bench test: a configuration write
of a child with a refresh of that child in flight and descriptors of it in
the queue, checking the response time.

Descriptor delay beyond five cycles per conflict
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The queue head waits up to 21 cycles in the model. In the longest trace it
waits for another child of its parent in flight, is then reserved by a ring
configuration write of its own child, which waits behind a refresh and a
forced refresh of that child, and finally waits 5 cycles for that write to
leave S6. Bench test: the same sequence, checking that the verdict order holds
and measuring the latency.

Rules of the specification
--------------------------

* "A configuration access waits at most 8 cycles behind the descriptors in a
  slice's queue before it takes the issue slot" holds only for the wait behind
  the queue. After those 8 cycles the access still waits for accesses in
  flight on its entry and for a forced refresh. Proposed text: "A
  configuration access takes the issue slot ahead of the queue after waiting
  8 cycles. It then waits for accesses in flight on its entry and for a
  forced refresh, at most 11 more cycles." The interface now gives the
  design's bound of 12 more cycles (DR-23).
* "Contention on a child or parent delays a descriptor by up to five cycles
  for each older descriptor in conflict" leaves out configuration accesses and
  forced refreshes, which also hold a descriptor. Proposed addition: "A
  configuration access or forced refresh on the same child or parent delays
  it by up to five cycles more, and each configuration access or refresh that
  takes the slot delays the queue by one cycle."
* The hold rules for refreshes allow a forced refresh to be held forever
  (deadlock of the refresh engine). The specification must add the
  reservation, or let the refresh engine pass over an entry that is held.
* The interface does not state the correction of queued descriptors and of
  the S0 lookup by a parent map write, on which the ordering of map writes
  and descriptors rests. Nor does it state whether a map write holds
  descriptors of its child.
* For a state read the interface allows "the word written by some descriptor,
  or the word before it". The hold of ring accesses gives the stronger rule
  that a read returns every write of a descriptor that issued before it, and
  the interface can state that.
* "Every descriptor and configuration packet that has not completed at the
  pins by the first cycle of reset is discarded" does not define completion,
  and response words can still move for 2 cycles after the edge. A response
  header can move and reset can then cut off its data words. Proposed text:
  "A response packet whose last word has not moved by the time the policer
  enters reset is incomplete and must be discarded by software."
* The interface does not say whether requests for the top registers travel
  the ring. The models assume that the parser answers them.
