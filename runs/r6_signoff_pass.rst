r6: sign-off pass
=================

``make signoff SIGNOFF_ARGS=--record`` at commit 9433ce9: the frozen RTL (59def37), the
power grid rebuilt for the bump feed (dense M8 and M9 straps, a stronger grid over the
register files) and the feed points that ``make feed-points`` derives from this
layout. The run wrote ``runs/signoff.csv``, so its record check reads not applicable.

Result
------

::

    SIGNOFF PASS home_engine: 28 passed; not applicable: frozen, antenna, rebuilt,
    levels, faults, record

The project's own checks passed after it: floorplan and layers (27 of 27), clocks and
SLVT share (5 of 5), scan shift through all 16 chains at 100 MHz, outputs known for 400
cycles after reset, and the bus plan (17 of 17, worst +62.8 ps on the directory read
bus).

.. list-table::
   :header-rows: 1

   * - figure
     - r5
     - r6
   * - setup slack, SS, func
     - +33.7 ps
     - +17.0 ps
   * - hold slack, FF
     - +3.4 ps
     - +5.9 ps
   * - setup slack, SS, shift
     - +318.4 ps
     - +298.7 ps
   * - clock latency, skew, clock-pin slew
     - 278 ps, 35 ps
     - 281 ps, 32 ps, 31 ps
   * - port-register skew
     - 21 ps
     - 17 ps
   * - IR drop, worst rail, at the bump pads
     - 20.7%
     - 2.83% (19.8 mV)
   * - power (workload, typical corner)
     - 136.9 mW
     - 137.2 mW, macros 129.3 mW
   * - placed cells, cell area
     - 61,238
     - 61,483, 9,487 um2
   * - utilization
     - 54.2%
     - 54.2%
   * - SLVT share
     - 5.9%
     - 6.4%
   * - wire length
     - 779 mm
     - 796 mm
   * - DRC, router violations
     - 0, 0
     - 0, 0

The setup slack fell by 17 ps: the worst path is a west-port input into the dispatcher's
lookahead register, away from the new straps, and the stage before the tree read the
same -132 ps as r5, so we read it as placement variation. The new straps take about a
fifth of the M5 to M7 tracks over the register files, where signals used less.

Weaknesses that stay:

- The VSS drop at the bump pads leaves 0.17% of margin. Moving the bump grid by 12.5 to
  37.5 um gave 2.8 to 3.1% in the flow's own analysis; the hub must place its pads as
  the integration notes state.
- The power counts each SRAM at its Liberty power plus the 2 mW of the limits, 4.5 to
  7 mW a macro, where the requirements take 2 mW; the IR figure is therefore
  pessimistic.
- Three mutants survive (a line-buffer lane written while idle, a one-cycle delay of
  the response head, the outbound turn after reset); the bar is met at 27 of 30.
