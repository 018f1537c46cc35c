ECO 2: a multicast with an empty mask writes no request slot
============================================================

Release 1.3 is release 1.2 with one fault fixed as a metal-only change on 1.2's routed
database (level ``home_engine_eco1``). The fault came with release 1.1's request turn and is
described in the run record r21 and in Releases. A multicast SEND with an empty mask is
accepted at once, and the outbound port wrote its header into the request slot under the
write pointer. While another context's multicast is under way, that slot holds the active
multicast's header, so its remaining INVs left with the other handler's line and context.

The patches and scripts that this note names stand in the tree as at the design commit of
release 1.3 (2fab9b3), outside main's build and CI, and its make targets are that commit's: they
run at 2fab9b3, from which ``make released`` rebuilds the released levels (Releases, Building
earlier releases). Main holds the RTL of record, into which both ECOs are folded.

The level ``home_engine_eco2`` is the ECO. The levels ``home_engine`` (1.1) and
``home_engine_eco1`` (1.2) stay as released, and ``make`` rebuilds both.

Function
--------

The request channel's slots are written through clock gates whose enable is the SEND with
room, ``mine & send_ready``, and the slot under the write pointer. The slot under the pointer
is in use only while a multicast is under way or the queue is full, and then the only request
SEND that can be ready is a multicast with an empty mask. The RTL change
(``eco/eco2/rtl.patch``, applied after ECO 1's) writes no request slot in those two states:

.. code-block:: text

   slot_write = mine & send_ready & ~(multicast_active_q | count_q[0] >= 4)   request channel
   enable[s]  = slot_write & (first[s] | second[s])

The empty multicast is still accepted at once and raises the acknowledgement count by 0, as
the specification (Multicast SEND) requires. At other times it still writes the free slot
under the pointer, which nothing uses before a later SEND writes it, as every SEND with room
does.

A first form of the change gated the enable with the empty multicast itself
(``ex_send_multicast & multicast_empty``). It passed every test, but its synthesis rebuilt the
cone of ``send_ready`` into the execute stage, and the sign-off's equivalence left seven of its
write-back registers undecided against the layout (runs r22 and r23). The form above uses two
registers alone, so the cone keeps its structure, and the equivalence is proved. The change also adds the assertion
``slot_free``: no slot that holds a queued entry or the header of the multicast under way is
written. On 1.2's enable it fails at the overwrite itself.

The change adds a second assertion, ``multicast_header_held``, on the effect: the header and
context of a multicast under way stay in their slot until its last flit has left. It fails one
cycle after the overwrite on 1.2's enable.

The test change (``eco/eco2/tb.patch``) adds a directed case of the failing sequence to the
end of run ``acks``: an empty multicast while four INVs of another handler's multicast are
held back, then another while four recalls fill the request queue. The seed regression
(``make regress``) runs every bench run over many seeds and clock periods. Run r22 records
both.

Netlist change
--------------

In 1.2's netlist the four request-slot gates (``u_front.u_outbound.g_queue[0].g_slot[0..3]
.u_gate.u_icg``) take their enables from two AO32 and two OA211 cells, which share one input
net, the AND3 of the SEND, the request channel and ``send_ready``. The two registers have only
QN, and inverters behind them give the signals. The script finds:

.. list-table::
   :header-rows: 1

   * - signal
     - how it is found
   * - the four slot gates
     - by their RTL instance names
   * - ``slot_write`` before the change
     - the one net that all four enable drivers read, driven by an AND cell
   * - ``multicast_active_q``, ``count_q[0][2]``
     - the nets behind an odd number of inverters from each register's QN, of which the one
       nearest the logic whose wires stay on M1 to M4 is taken (bit 2 is set for counts 4
       to 7, and the count never exceeds 4, so bit 2 alone is ``count_q[0] >= 4``)

It then takes a NOR2, a NAND2 and an INVx4 of one free spare cluster:

.. code-block:: text

   idle         = NOR2(multicast_active_q, count_q[0][2])
   slot_write_n = NAND2(slot_write, idle)
   slot_write'  = INVx4(slot_write_n)        to the six enable-driver pins that read slot_write

The AND4 that also reads ``slot_write`` keeps it. The enable drivers of slots 0 and 2 also
feed the next state of those slots' ``reading_q`` flops, together with the data SEND. A data
SEND is ready only when the request queue holds at most two entries and no multicast is under
way, so the gate is open whenever the data term is true, and their function is kept. The sign-off's equivalence proves the final
netlist against the RTL with both patches.

Cluster choice
--------------

The cluster is the free one with the least summed distance to the four enable drivers and
the nearest net of each signal whose wires stay on M1 to M4 (``reports/eco_clusters.rpt``).
The tap of ``multicast_active_q`` lies 52 um from the cluster, on a net of an INVx2. At the
router's extraction the worst path through it went from 188.8 ps of setup slack to 131.8 ps,
and the enables from 280.2 ps to 237.3 ps, so no tap needs a spare buffer. The script
reports the paths through both taps before and after.

Layout
------

The rules are ECO 1's. No cell is added, removed, moved or resized, and no flop is added, so
the scan chains are 1.2's. The tie-offs of the three cells are released from their cluster's
tie net. Only the nets that gained or lost a pin are routed, on M2 to M4, with every other
net held as special wiring. Every touched net had its wires on M1 to M4 before the change.
The change set is M1 to M4 and V1 to V3; the sign-off's ``[frozen]`` table holds the rest
against 1.2's final layout.

Sign-off
--------

``signoff/home_engine_eco2.toml`` includes the locked limits and the common settings, and
adds the ``[frozen]`` table against ECO 1's final DEF, goals of no cell added, removed,
moved or resized, at most seven rerouted nets (three new ones, ``slot_write``, the two
register signals and the tie net), and a fault that takes the RTL change back out, on which
the bench must fail. ``make signoff`` builds the three levels in turn and signs them off two at a time.
