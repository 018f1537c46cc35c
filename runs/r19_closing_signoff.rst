r19: closing sign-off of release 1.2
====================================

``make signoff THREADS=7`` from a clean clone of cae7ba6 (design commit f08087b) with an
empty build folder. It built release 1.1 to GDS and its views, then the ECO on 1.1's final
database and its views, and signed the two levels off side by side, 7 threads each, in 41
minutes 44 seconds (exit 0).

.. code-block:: text

    === home_engine
    SIGNOFF PASS home_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    === home_engine_eco1
    SIGNOFF PASS home_engine_eco1: 31 passed; not applicable: antenna, rebuilt, levels

Release 1.1 came out with the same final DEF as r14 (md5 ``7056d81f``), and the ECO with the
same as r18 (``5c66736d``), so both levels repeat exactly. The project's checks passed on both:
floorplan, layers and spare cells 32 of 32, clocks and SLVT share 5 of 5, scan shift through
all 16 chains, outputs known after reset for 400 cycles, bus plan 17 of 17, and the timing
models against the block (1,338 ports, none beyond 2 ps, at SS and FF). On a copy of the ECO's
folder without its list of cells, the floorplan check failed 4 items (scan coverage 12,808 of
12,807, and spare protection, wiring and scan on the 13 cells taken), so the list is what
exempts them.

The ECO
-------

.. list-table:: Cells taken (``reports/eco_cells.rpt``)
   :header-rows: 1

   * - cluster
     - cells
     - at (um)
   * - spare_66
     - SDFHx1, NAND2x1 x2, NOR2x1 x2, INVx4, AOI22x1, INVx2 x2, AOI21x1, AO22x1
     - (88.4, 160.0) to (90.9, 160.3)
   * - spare_40
     - BUFx4, beside ``wb_correct``
     - (120.4, 85.2)
   * - spare_48
     - BUFx4, beside the reset tree's tap ``_022409_``
     - (66.4, 99.5)

That is 13 of the 1,152 spare cells; 1,139 stay tied, among them all of 69 clusters and the
BUFx2, BUFx4 (of spare_66), OAI21 and OAI22 of spare_66. The logic cluster had the least summed
reach of the free clusters, 228.0 um, against 283.8 um for spare_70, the next. Sign-off's
frozen check found no change of ports, pins, pin order, outline, placement, base layers or the
clock tree, and none on V0, V4 to V9, M5 to M9 or the pad layer; its goals found no cell
added, removed, resized or moved, and 26 nets rerouted (at most 26): the 12 new nets, and
``_012344_`` (``~wb_correct``), ``_042302_`` (read strobe), ``_023025_`` (upper address
decode), ``_006920_``, ``net859``, ``_006922_`` (address bits 0 to 2), ``_022409_`` (reset),
``net8894`` (scan enable), ``_042320_`` (the old next state of ``read_data[4]``), ``_005558_``
(the scan hop into ``ucode_write_data[72]``) and the three clusters' tie nets. The wire length
grew by 434.8 um (809,057.6 to 809,492.4 um) and the vias by 110.

.. list-table:: Timing, power and IR drop at sign-off, 1.1 and ECO (same run)
   :header-rows: 1

   * - figure
     - 1.1
     - ECO
   * - setup, func, SS
     - +57.0 ps
     - +57.0 ps (the same path, round robin into fetch bank 0's address)
   * - hold, func, FF
     - +1.6 ps
     - +1.2 ps (the same path, ``scan_in[3]`` into a resume register's SI)
   * - setup, shift, SS
     - +194.0 ps
     - +172.3 ps (``request_address[0]`` into ``ucode_write_data[60]``)
   * - power at the workload
     - 94.1069 mW
     - 94.1070 mW (leakage 2.8644 mW in both)
   * - IR drop, VDD and VSS
     - 1.586% and 1.874%
     - 1.586% and 1.874%

The hold path's 0.4 ps moved with the port budget's reference, the registers' mean clock
arrival, which now counts the new register. The shift setup path starts at the address
register whose QN the ECO taps for ``~address[0]``.

``make eco-paths`` with sign-off's parasitics, on the builds of r14's repeat and r18, whose final DEFs equal these, gives the paths through the
nets that the ECO rewired, before and after (worst setup at SS, worst hold at FF, ps):

.. code-block:: text

    net               setup before  after   hold before  after
    _012344_ ~wb_correct    164.0   144.9        28.3    36.1
    _042302_ read strobe    325.1   299.4        78.4    84.7
    _023025_ upper decode   280.9   268.2       110.8   114.5
    _006920_ ~address[0]    193.2   171.6        29.5    35.5
    net859   ~address[1]    251.2   219.4       142.8   156.0
    _006922_ ~address[2]    206.0   189.4        43.5    48.6
    _022409_ reset          200.6   184.6       119.6   119.8
    _042320_ old next state 392.6   318.0        44.4    59.3
    _005558_ scan hop       664.0   660.8        23.8    27.8

and through the new cells at least +318.0 ps of setup (the AO22 into ``read_data[4]``) and
+27.8 ps of hold (the scan hop into the new register's SI); the new register's D has +621.0 ps
and +59.9 ps. None of these paths comes near the block's worst.

Not run here: the IR drop at the other 31 landings of the bump grid on the ECO level, since
the ECO changes no supply shape and its power moved by 0.1 uW; r14's table stands for it.
