ECO 1: report of corrected directory errors
===========================================

Release 1.2 adds ``STATUS.corrected`` (bit 4) to release 1.1 as a metal-only change on
1.1's routed database. The directory has always corrected single-bit errors, but only the
first uncorrectable error was visible in ``STATUS`` and ``ERROR``, so firmware could not see
a directory macro that keeps needing corrections before it fails for good. The function is
in the specification (Correction report) and the interface document (``STATUS``). This
note covers how the change is built.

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
register, and the registers keep their RTL names. The change needs five existing signals,
which the ECO script finds by name and checks by structure:

.. list-table::
   :header-rows: 1

   * - signal
     - where it is taken
   * - ``~correction``
     - QN of ``u_pipeline.u_directory.wb_correct``
   * - ``~read``
     - input B1 of the OAI22 that holds or loads ``read_data[4]``, driven by an inverter of
       the AND4 of the access handshake
   * - ``~(address == 0x02)``
     - the OR4 of the read mux that is low for ``STATUS`` alone (net ``_023037_``, found by
       evaluating every decode net of the read mux over the 256 addresses); the script checks
       that it is an OR4 fed only from ``request_address``
   * - ``rst``
     - the net of the core reset tree of the reset's polarity that comes nearest the cluster;
       the tree is traced from the input B of the AOI21 that forms ``error_parked``'s next state
   * - old ``read_data[4]`` next state
     - the OAI22's output

The new logic is seven cells of one spare cluster and one buffer of another (the figures of
the run are in its record under runs/):

.. list-table::
   :header-rows: 1

   * - cell
     - function
   * - NOR2
     - ``status_read = NOR2(~read, ~status)``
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
   * - BUFx2
     - ``~correction`` buffered next to ``wb_correct``: that register is an x1 flop on a
       path with 164 ps of setup slack at sign-off (r14), and the logic cluster is 120 um away

Cluster choice
--------------

The logic cluster is the free cluster with the least summed distance to what it connects
to: the read strobe's inverter, the STATUS decode, the read mux and ``read_data[4]``,
``wb_correct`` and the nearest net of the reset tree. The buffer comes from the free cluster
nearest ``wb_correct``. The choice is made by the script and written to
``reports/eco_clusters.rpt``.

Scan
----

The new register joins the chain that passes nearest, among the chains with the fewest
flops, so that chains 0 to 14 stay within one flop of each other. It goes in ahead of the
nearest flop of that chain: it takes that flop's SI net and scan enable, and its QN becomes
that flop's SI. The scan report of the ECO level is 1.1's with that chain one flop longer,
and the scan shift simulation runs through every chain of the ECO's netlist.

Layout
------

No cell is added, removed, moved or resized: the cells are the spares, which were placed,
legal and filled around at 1.1's floorplan. Their clock pin is already on a leaf of the tree,
so the tree keeps its cells and sinks. The tie-offs of the used inputs are released from the
clusters' tie nets, which stay on the rest.

Only the nets that gained or lost a pin are routed. Nets that lost a pin (the two tie nets,
the old next state of ``read_data[4]`` and the scan hop) are routed anew; nets that only
gained one keep their wires, and the router adds the branch. The detailed router would also
move the wires of neighbouring nets to make room, so while it runs every other net is held
as special wiring, a copy of its own wires that the router must route around; the copies are
removed after, and the held nets keep their wires exactly. The global routes of the changed
nets are kept to M2 to M4. The detailed router runs from M2 to M7, because a lower top layer
routes every net that has wire above it anew.

The planned change set was M1 to M4 and V1 to V3. The changed nets themselves reach higher:
the scan hop, the read strobe's complement and the STATUS decode were routed up to M7 in 1.1,
the router redraws parts of them, and it drew the long branch of ``~correction`` on M5 and
M6. So the layers that the ECO changes are M1 to M7 and V1 to V6, on 17 nets and nowhere
else. M8, M9, V7, V8 and V9 (the power grid and the pad) are held by the sign-off's
``[frozen]`` table, with placement, base layers, pins, pin order, outline, ports and the
clock tree. Holding M5 to M7 as well would need taps whose 1.1 wiring stays below M5 and a
detailed route with M4 on top; the STATUS decode has no such tap, and that was not done.

Chain 5 grows from 839 to 840 flops. Every hop of a chain inverts, so its polarity at
``scan_out[5]`` is the opposite of release 1.1's; patterns for the chip's scan test must be
made from the ECO's netlist.

Timing
------

Setup and hold are reported at SS and FF, before and after, on the router's extraction by
the script (``reports/eco_before.rpt`` and ``eco_after.rpt``) and on sign-off's own
extraction by the sign-off runs of both levels. The paths through the new logic are short:
the status decode and read strobe reach ``read_data[4]`` through one AO22 more, and
``wb_correct`` reaches the new register through a buffer, 120 um of wire and an AOI21. No
hold buffer is needed; the spare BUFx2 and BUFx4 of the cluster are left for that.

Sign-off
--------

``signoff/home_engine_eco1.toml`` includes the same locked limits as ``home_engine``, and
adds the ``[frozen]`` table, goals of no cell added, removed, moved or resized, the count of
rerouted nets, and a fault that takes the RTL change back out of the patched copy, on which
the bench must fail. ``make signoff`` builds 1.1, then the ECO, and signs off both levels side
by side, each followed by the project's own checks.
