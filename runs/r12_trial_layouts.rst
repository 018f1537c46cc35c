r12: trial layouts of release 1.1
=================================

Four flow runs (``make finish`` on eight threads, or four where a second run shared the
machine) judged the changes of release 1.1 before the closing run. All four start from one
synthesis of the RTL of fab7fd1 (the request turn with its order read by context number),
so they differ in the floorplan and placement scripts alone.

- **a**, main at 9475877: the clock plan with SRAM drivers at their pins, no spare cells,
  scan chains stitched by height alone.
- **b**, a with the scan bands stitched by clock net (9fff17e).
- **c**, a with the 72 spare-cell clusters (f0a029b).
- **d**, main at a36a8c0: both changes. Its final database is byte for byte the one of the
  closing run r13, which came from a clean clone of the same design files.

Slacks are the flow's own at SS (setup) and FF (hold) in ``func``; run a also had the
sign-off command's slack, electrical and clocks checks.

.. list-table::
   :header-rows: 1

   * - figure
     - a
     - b
     - c
     - d
   * - setup after placement (ps)
     - +27.8
     - +27.8
     - +54.3
     - +53.4
   * - setup after the tree (ps)
     - +33.5
     - +37.1
     - +41.4
     - +36.0
   * - setup after global route (ps)
     - +69.0
     -
     - +22.9
     - +56.2
   * - setup routed (ps)
     - +46.2
     - +20.4
     - +1.9
     - +44.5
   * - hold routed (ps)
     - +8.1
     - +8.1
     - +8.1
     - +8.1
   * - hold buffers after the tree
     - 2,564
     - 1,143
     -
     - 1,258
   * - of them on scan hops
     - 1,691
     - 340
     -
     - 394
   * - hold buffers, final database
     - 2,788
     - 1,246
     -
     - 1,266
   * - logic cells, final (spares)
     - 57,107
     - 55,746
     - 58,385 (1,152)
     - 56,856 (1,152)
   * - standard-cell area (um2)
     - 9,376.3
     - 9,274.8
     - 9,518.8
     - 9,400.3
   * - utilization
     - 53.72%
     - 53.51%
     - 54.01%
     - 53.77%

Sign-off checks on a: ``PASS slack 36 of 36``, ``PASS electrical 13 of 13``; the worst
setup path at SS was +58.5 ps (``u_scheduler.u_round_robin.above_q[0]`` into fetch bank 1's
enable), hold at FF +7.3 ps.

Cause and fix
-------------

- Scan hops. With chains stitched by height, 7,049 of 12,791 hops joined two clock nets.
  Such flops share the tree only near its root, and the derates on the rest leave most of
  those hops a few picoseconds short of hold at FF, one buffer each. Stitching each 10 um
  band by clock net leaves 1,314 such hops (10%); hold buffers after the tree fell from
  2,564 to 1,143. Flop-to-flop scan wire grew by 18% (34,252 to 40,496 um), placed wire by
  0.8%, and global routing had fewer edges over the adjusted capacity (306 to 112 tracks).
- Setup spread. The routed setup slack moved from +46.2 to +20.4 ps with the scan order and
  to +1.9 ps with the spares, and back to +44.5 ps with both. Neither change touches a
  timing path. Each gives a different placement, so the tree and the repair take another
  course, and the worst path moved between a clock-gate enable in the dispatcher (b,
  launched 87 ps after the gate's clock) and the memory port's ``slot_ctx_q`` into the
  dispatcher's acknowledgement counts (c, launched 46 ps after its capture clock). We took
  d, which keeps the margin, and note that one sample of a layout spreads setup by about
  40 ps at the flow's extraction.
- Spare cells. Run d against run b, the same scan order without spares: 1,152 more cells
  (129.1 um2, 1.37% of the standard-cell area), utilization 53.51% to 53.77%, standard-cell
  leakage at SS 244.0 to 228.7 uW (the repair's choices differ by more than the spares'
  own 1.4 uW), and their flops' clock pins add 62 uW of internal power.

Not run
-------

Runs b, c and d had no sign-off checks of their own; d's database went through the closing
run. The hold buffers were counted by a script outside the project that reads the repair's
``hold`` names and classes each buffer by structure (scan hop) or by its worst hold path at
FF; run c's were not counted.
