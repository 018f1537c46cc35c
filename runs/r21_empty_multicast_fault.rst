r21: INVs to nodes that are not sharers, on releases 1.1 and 1.2
===============================================================

The sign-off's bench passes on releases 1.1 and 1.2, but other seeds of the random run, and
other core periods, fail with the reference model's "INV to a node that is not a sharer".
This run reproduces each case, traces it to the cycle, and states the cause and what it does
in silicon.

Cases
-----

Each case is the sign-off's bench alone on 1.2's RTL and bench (``rtl/`` and ``tb/`` with
ECO 1's patches), with one run's plusargs or the core period changed and the ring clock at
10 ns::

    make LEVEL=home_engine_eco1 regress

runs all of them among the others (run r22 has its table). A single case repeats with the
bench binary that the regression builds, for example::

    build/home_engine_eco1/regress/obj/bench +test=random +seed=2 +period_ns=1.111

.. list-table::
   :header-rows: 1

   * - run
     - seed
     - core period (ns)
     - first failure
   * - random
     - 2
     - 1.111
     - cycle 49285: INV to node 2 for line 0x0045000f07, which has no sharer
   * - random
     - 4
     - 1.111
     - cycle 36364: INV to node 26 for line 0x0042000628, sharer node 36
   * - random
     - 8
     - 1.111
     - cycle 33558: INV to node 39 for line 0x0047001518, sharer node 2
   * - random
     - 10
     - 1.111
     - cycle 36702: INV to node 21 for line 0x004100033a, sharer node 27
   * - reload
     - 1
     - 1.0
     - cycle 35748: INV to node 58 for line 0x004000007e, sharer node 59
   * - reload
     - 1
     - 1.05
     - cycle 35571: INV to node 25 for line 0x0041000338, sharer node 15
   * - reset_ring
     - 1
     - 1.2
     - cycle 33591: INV to node 1 for line 0x0045000f26, sharer node 26
   * - random
     - 1
     - 1.3
     - cycle 38619: INV to node 63 for line 0x004a001e0d, sharer node 55

Trace
-----

A monitor in a scratch copy of the outbound port printed every request-channel SEND that was
accepted while a multicast was under way or the request queue held a message, and every
multicast that the port loaded. In all eight cases exactly one such SEND came before the
failure, and it was a multicast with an empty mask. Random seed 2:

.. code-block:: text

    54212000  multicast load  context 13  mask 0x4 (node 2)  line 0x0040000042
    54227000  empty multicast context 44  commits, writes request slot 3
              slot 3 held   INV  line 0x0040000042  context 13   (the multicast under way)
              slot 3 gets   INV  line 0x0045000f07  context 44
    cycle 49285  out vc0 INV node 2 context 44 line 0x0045000f07   BENCH FAIL

Context 44 was serving a GETX from node 6, the only sharer of line 0x0045000f07, so the
handler's INV to the sharers but the requester had an empty mask. Context 13's INV to node 2
was waiting for a request credit. It left 476 cycles after the overwrite (cycle 48809), with
context 44's header, and 270 cycles after context 44 had sent its DATA_X.

The other seven cases are the same, with the empty multicast 1 to 20 cycles after the other
context's multicast was loaded:

.. list-table::
   :header-rows: 1

   * - case
     - multicast under way (context, line, nodes)
     - empty multicast (context, line)
   * - random 2
     - 13, 0x0040000042, 1
     - 44, 0x0045000f07
   * - random 4
     - 45, 0x00400000c8, 8
     - 12, 0x0042000628
   * - random 8
     - 24, 0x004b00211e, 1
     - 35, 0x0047001518
   * - random 10
     - 4, 0x0041000339, 5
     - 2, 0x004100033a
   * - reload 1.0 ns
     - 45, 0x0041000349, 3
     - 17, 0x004000007e
   * - reload 1.05 ns
     - 32, 0x0044000c1f, 2
     - 38, 0x0041000338
   * - reset_ring 1.2 ns
     - 29, 0x0044000c73, 2
     - 37, 0x0045000f26
   * - random 1.3 ns
     - 28, 0x00400000cb, 3
     - 30, 0x004a001e0d

Cause
-----

The wrong INV is formed in the outbound port (``he_outbound``), in the cycle in which the
empty multicast is in EX. Release 1.1 made a multicast with an empty mask ready at once, so
that it neither waits nor takes the request turn (commit 3086023)::

    assign send_ready = (ex_send_multicast & multicast_empty) | ...

The request slots are written through clock gates whose enable is ``mine & send_ready &
(first | second)``, which that change left as it was. So the empty multicast wrote its header
into the slot under the write pointer. A multicast under way keeps its header in exactly
that slot (the queue is empty while it runs), and each of its flits takes the header from
the slot and only the destination from the mask. Every flit after the write left with the
empty multicast's line and context. A full request queue has its head under the write
pointer, so an empty multicast would overwrite the head there as well.

Release 1.0 refused a multicast, empty or not, until the request queue was empty and no
multicast was under way, so the slot was free when it was written. Release 1.0 (9bc4692),
with its own bench, passes all eight cases, and reload and reset_ring at seed 2.

What it does in silicon
-----------------------

With the reference model's first check turned into a message in a scratch copy, the eight
cases went on to fail as follows:

.. list-table::
   :header-rows: 1

   * - case
     - next failure
   * - random 2, 4, 10 and random at 1.3 ns
     - the bench never drains: 1 to 32 requests outstanding after 40,000 cycles
   * - random 8, reload at 1.0 and 1.05 ns, reset_ring at 1.2 ns
     - DATA_X to the requester of the empty multicast's line before the INV_ACK of the node
       that got the stray INV. This is the model's own bookkeeping of the stray INV, not an
       effect in silicon.

Further scratch variants of the directed case (r22) on 1.2's RTL showed the rest. Together:

- The nodes left in the first multicast's mask get no INV for its line. They keep their S
  copies, and its handler waits for their INV_ACKs, which never come to it: the request never
  completes, the line stays locked and the context is lost. Requests to that line wait behind
  the lock, and repeated faults use up the contexts.
- With a full request queue the head is lost instead: a RECALL_S or RECALL_X leaves as an INV
  to node 0 for the other line with the other context's number. The recalling handler waits
  for good and the owner keeps M.
- A stray INV can reach the other line's requester after its DATA_X, in M. The protocol never
  sends INV to a node in M, and what the node does then is not specified; it may drop dirty
  data.
- Each stray INV_ACK subtracts one from the other context's count. While the empty
  multicast's own handler still waits for memory, its count falls below zero and it never
  wakes. While the context is free, the INV_ACK is lost, since allocation clears the record. A
  later handler on that context wakes one acknowledgement early for each stray, or never if
  the strays outnumber its INVs. A variant saw DATA_X leave for node 50 at cycle 88574 while
  node 62's INV_ACK for the same handler's INV was due about 400 cycles later. An early wake
  grants M, or frees an S victim's way, while a sharer still holds S, and that sharer's late
  INV_ACK then acts on the next handler on the context.

A true sharer can therefore be missed, and requests can hang. The trigger is a multicast with
an empty mask while another context's multicast is under way or the request queue is full.
Handlers issue an empty mask for a GETX or upgrade from the only sharer of a line. It needs
neither a refused multicast, the request turn, a microcode write nor a reset: the runs reload
and reset_ring meet it only because their traffic is dense, and a changed seed or clock phase
moves the two SENDs together.

Verification that let it through
--------------------------------

- Each of the sign-off's twelve runs uses one seed at one core period and one ring phase.
  At seed 1 and 1.111 ns no empty multicast met a multicast under way.
- No assertion watched the slots. ``multicast_in_order`` checks commits while a multicast is
  under way and leaves out the empty multicast, since it sends nothing.
- The review of the request turn (Design review, Request turn) read the specification only.
  It worked a multicast with an empty mask there, where it is accepted at once, which is
  right; the slot write is below the specification's level.
- The mutants are drawn at random over the RTL. No mutant of the request slots' enable was
  drawn, and a mutant measures how well the bench sees a change, not whether the design is
  right.

Not run
-------

The cases were run on RTL only; the final netlists of 1.1 and 1.2 share the fault by
construction, since the sign-off's equivalence proves them equal to that RTL. What a node in
M does with an INV is outside the protocol, so the loss of dirty data is a possibility, not a
result.
