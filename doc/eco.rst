ECO 1: report of corrected directory errors
===========================================

Release 1.2 adds ``STATUS.corrected`` (bit 4) to release 1.1 as a metal-only change on
1.1's routed database. The directory has always corrected single-bit errors, but only the
first uncorrectable error was visible in ``STATUS`` and ``ERROR``, so firmware could not see
a directory macro that keeps needing corrections before it fails for good. The function is
in the specification (Correction report) and the interface document (``STATUS``). This
note covers how the change is built.

The patches and scripts that this note names stand in the tree as at the design commit of
release 1.3 (2fab9b3), outside main's build and CI, and its make targets are that commit's: they
run at 2fab9b3, from which ``make released`` rebuilds the released levels (Releases, Building
earlier releases). Main holds the RTL of record, into which both ECOs are folded.

The level ``home_engine`` stays release 1.1: its RTL, flow scripts and settings are those of
1.1, and ``make`` rebuilds its final database. The level ``home_engine_eco1`` is the ECO.

Function
--------

We take the correction write itself as the event. The WB register ``wb_correct`` of the
directory is high for exactly the cycle in which a correction is written, so it is the set.
The clear is the core side's read strobe of the register file for address 0x02. The RTL
change (``eco/rtl.patch``) carries ``wb_correct`` out of the directory as ``correction``, up
through the pipeline and the ring to ``he_core_registers``, and adds:

.. code-block:: text

   corrected' = ~rst & (correction | (corrected & ~status_read))
   status_read = read & (request_address == 0x02)
   STATUS[4]  = corrected

The test change (``eco/tb.patch``) adds the bit to the reference model, checks it at every
read of ``STATUS`` in every run, and adds the run ``corrected``. ``make`` applies both
patches to a copy of ``rtl/`` and ``tb/`` in ``build/home_engine_eco1/src``; the patched RTL
is synthesized there, and that netlist is what the equivalence check of the ECO compares
with.

Netlist change
--------------

Every flop of 1.1 is an ``SDFHx1`` or wider with only QN, which holds the complement of its
register, and the registers keep their RTL names. The ECO may change M1 to M4 and the vias up
to V3, so every existing net that it connects to must have its 1.1 wires on those layers
alone. The script finds each signal by query and takes, of the nets that carry it (the net
and its buffered copies of the same polarity), the one nearest the logic whose wires stay on
M1 to M4:

.. list-table::
   :header-rows: 1

   * - signal
     - how it is found
   * - ``~correction``
     - QN of ``u_pipeline.u_directory.wb_correct``
   * - ``read``
     - the AND4 of the access handshake, whose inverse is input B1 of the OAI22 that holds
       or loads ``read_data[4]``
   * - ``address[7:3] == 0``
     - by function: every net up to four cells behind the address registers is evaluated
       over the 256 addresses from the cells' Liberty functions, and the one that is high
       for addresses 0 to 7 alone is taken
   * - ``~address[2]``, ``~address[1]``, ``~address[0]``
     - QN of ``u_ring.u_node.request_address[2]``, ``[1]`` and ``[0]``
   * - ``rst``
     - the core reset tree, traced from input B of the AOI21 that forms ``error_parked``'s
       next state
   * - scan enable
     - the tree of the scan enable of the flop that the new register goes ahead of
   * - old ``read_data[4]`` next state
     - the OAI22's output

The read mux's own decode of ``STATUS`` is routed up to M7, so the decode is formed again
from the upper-address decode and three address bits. The new logic is eleven cells of one
spare cluster and one buffer each of two others:

.. list-table::
   :header-rows: 1

   * - cell
     - function
   * - NAND2
     - ``near = NAND2(read, address[7:3] == 0)``
   * - NAND2
     - ``low = NAND2(~address[2], ~address[0])``
   * - NOR2
     - ``match = NOR2(near, low)``
   * - INVx4
     - ``match_n = INV(match)``
   * - AOI22
     - ``status_read = AOI22(match_n, match_n, ~address[1], ~address[1])``, a NOR2 of two
       inputs
   * - NOR2
     - ``kept = NOR2(~corrected, status_read)``
   * - INVx2
     - ``kept_n = INV(kept)``
   * - AOI21
     - ``next = AOI21(~correction, kept_n, rst)``
   * - SDFHx1
     - the register; QN is ``~corrected``
   * - INVx2
     - ``corrected = INV(~corrected)``
   * - AO22
     - ``read_data[4]' = AO22(status_read, corrected, old, old)``, since the old mux gives 0
       for ``STATUS``
   * - BUFx2 or BUFx4
     - beside a tap more than 20 um from the logic, so that the long wire loads no existing
       net: ``wb_correct`` is an x1 flop on a path with 164 ps of setup slack at sign-off
       (r14), and the reset tree runs on x1 inverters with 177 ps at the tap, which 75 um of
       wire took to -35 ps in a trial

Cluster choice
--------------

The logic cluster is the free cluster with the least summed distance to what it connects
to: the read mux and ``read_data[4]``, ``wb_correct``, and the nearest net of each of the
read strobe, the upper-address decode, the three address bits and the reset. A buffer comes
from the free cluster whose BUFx2 or BUFx4 is nearest the tap. The choice is made by the
script and written to ``reports/eco_clusters.rpt`` and ``reports/eco_cells.rpt``.

Scan
----

The new register joins the chain that passes nearest, among the chains with the fewest
flops, so that chains 0 to 14 stay within one flop of each other. It goes in ahead of the
nearest flop of that chain whose SI net stays on M1 to M4: it takes that net, and its QN
becomes that flop's SI. The scan report of the ECO level is 1.1's with that chain one flop
longer, and the scan shift simulation runs through every chain of the ECO's netlist. The
chain grows from 839 to 840 flops. Every hop of a chain inverts, so its polarity at its
``scan_out`` is the opposite of release 1.1's; patterns for the chip's scan test must be made
from the ECO's netlist.

Layout
------

No cell is added, removed, moved or resized: the cells are the spares, which were placed,
legal and filled around at 1.1's floorplan. The register's clock pin is already on a leaf of
the tree, so the tree keeps its cells and sinks. The tie-offs of the used inputs are released
from the clusters' tie nets, which stay on the rest.

Only the nets that gained or lost a pin are routed, on M2 to M4. Nets that lost a pin (the
tie nets, the old next state of ``read_data[4]`` and the scan hop) are routed anew; nets that
only gained one keep their wires, and the router adds the branch. The detailed router would
also move the wires of neighbouring nets to make room, so while it runs every other net is
held as special wiring, a copy of its own wires that the router must route around; the
copies are removed after, and the held nets keep their wires exactly. Since every touched net
had its 1.1 wires on M1 to M4, the detailed router takes M4 as its top layer.

The change set is M1 to M4 and V1 to V3. V0, V4 to V9, M5 to M9 and the pad layer are held by
the sign-off's ``[frozen]`` table, with placement, base layers, pins, pin order, outline,
ports and the clock tree.

Timing
------

Setup and hold are reported at SS and FF, before and after, on the router's extraction by
the script (``reports/eco_before.rpt`` and ``eco_after.rpt``) and on sign-off's own
extraction by the sign-off runs of both levels. The paths through the new logic are short:
the status decode and read strobe reach ``read_data[4]`` through four cells and the AO22,
and ``wb_correct`` reaches the new register through a buffer, about 100 um of wire and an
AOI21. No hold buffer is needed; the cluster's own BUFx2 and BUFx4, OAI21 and OAI22 are left
for a later change.

Sign-off
--------

``signoff/home_engine_eco1.toml`` includes the same locked limits as ``home_engine``, and
adds the ``[frozen]`` table, goals of no cell added, removed, moved or resized, the count of
rerouted nets, and a fault that takes the RTL change back out of the patched copy, on which
the bench must fail. ``make signoff`` builds 1.1, then the ECO, and signs off both levels side
by side, each followed by the project's own checks.
