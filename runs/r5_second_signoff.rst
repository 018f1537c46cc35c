r5: second whole sign-off
=========================

``make signoff`` at commit 9a812ed: the RTL with the Yosys-safe staging write and the
write-back END rule, the flow with port buffers, the ``scan_en`` tree and feed points
at the hub's bump pads. The bench files changed while the run went on: the bench,
coverage and gate-level checks ran on the bench of 4ebf83b, the mutant check on the
bench of the commit after 9a812ed, which adds the two checks that catch survivors.

Result
------

::

    SIGNOFF FAIL home_engine (not signed off): 26 passed; failed: mutants, record;
    open: ir; not applicable: frozen, antenna, rebuilt, levels, faults

    FAIL  mutants   fail pending/*: nothing fails under the pending row home_engine:mutants
    OPEN  ir        drop/VDD: 11.63 % (at most 3), 81.4 mV at u_front.u_line_buffer.g_lane[2]
                    drop/VSS: 20.729 % (at most 3), 145 mV at u_front.u_line_buffer.g_lane[2]
    ERROR record    runs/signoff.csv has no row for home_engine

The mutant check met both bars (27 of 30 over all modules); it failed only on the
pending row that the run still read, which is now removed. Every other check of r3
that failed now passes:

.. list-table::
   :header-rows: 1

   * - check
     - r3
     - r5
   * - coverage
     - error (bench race in the coverage build)
     - 100% of lines and branches, two exclusions
   * - gatesim
     - 0 of 24
     - 24 of 24
   * - electrical
     - 24 slew misses at clock-gate SE pins, 39 ports without a buffer
     - 13 of 13
   * - mutants
     - no handler started on the RTL as Yosys reads it
     - 27 of 30 caught; control bar met

.. list-table::
   :header-rows: 1

   * - figure
     - r3
     - r5
   * - setup slack, SS, func
     - +28.2 ps
     - +33.7 ps
   * - hold slack, FF
     - +0.3 ps
     - +3.4 ps
   * - setup slack, SS, shift
     - +149.7 ps
     - +318.4 ps
   * - placed WNS (before timing repair)
     - -39.7 ps
     - -132.6 ps
   * - clock latency, skew (SS)
     - 290 ps, 34 ps
     - 278 ps, 35 ps
   * - port skew
     -
     - 21 ps
   * - logic cells
     - 47,104
     - 50,049
   * - placed cells
     - 58,106
     - 61,238
   * - die
     - 263.8 x 188.5 um
     - 265.0 x 189.3 um
   * - utilization
     - 54.1%
     - 54.2%
   * - SLVT share
     - 2.8%
     - 5.9%
   * - power
     - 136.7 mW
     - 136.9 mW
   * - IR drop, worst rail
     - 3.6% (every M9 pin feeding)
     - 20.7% (bump pads feeding)
   * - DRC, router violations
     - 0, 0
     - 0, 0

The placed WNS is worse because every port now has a buffer: the worst placed path
runs from ``xbar_in_flit[1]`` (555 ps input budget) through the new port buffer into
the lookahead register ``look_address_q``, 620 ps of logic with ideal clocks. Setup
repair after the tree closes it (+4.6 ps after the tree, +21.3 ps routed, +33.7 ps at
sign-off).

The project's own checks all passed on this database: floorplan and layers (27),
clocks and SLVT share (5), scan shift through all 16 chains, outputs known after
reset, and the bus plan (17 groups, worst +90.6 ps on the directory read bus).

IR drop
-------

With the feed at the bump pads, only 4 of about 10 pads per net cover an M9 strap of
their net, because the strap pairs stand 43.2 um apart and the pads 50 um. The drop
then builds across the M8 and M7 mesh to the line-buffer macros in the south-east,
and is worse on VSS, whose pads land on fewer straps. The grid needs its M9 straps on
the bump columns and a stronger macro grid in the south band; that rework is the next
run.

The clock check was seen to fail on a copy of this database in which one directory
way's clock pin was moved from its leaf buffer onto the root net: ``skew_clk_ss: 382.4
ps, at most 111 ps``.
