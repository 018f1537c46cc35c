r17: ECO 1 trials
=================

Eight trial runs of the ECO script on release 1.1's final database (r14's build), each
from the same start, decided how the changed nets are routed and tapped. The figures are
the script's own, on the router's extraction (1.1 before: setup +44.47 ps, hold +8.06 ps),
and the layer counts come from comparing each final DEF's net wiring with 1.1's.

.. list-table::
   :header-rows: 1

   * - trial
     - routing of the changed nets
     - nets with new wires
     - layers changed
     - result
   * - a
     - global route after the edits, detailed route with M4 on top
     - 13,145 routed anew
     - M2 to M4 throughout
     - 134,241 violations: every net with wire above M4 was routed anew (DRT-9675)
   * - b
     - as a, detailed route M2 to M7, all touched nets' wires destroyed
     - 60
     - M1 to M7
     - clean; 43 neighbours moved, a clock leaf among them
   * - c
     - only nets that lost a pin destroyed; the others keep their wires and gain a branch
     - 44
     - M1 to M7
     - clean; neighbours still moved
   * - d
     - as c, global route limited to M2 to M4
     - 44
     - M1 to M7
     - no change: the incremental global route was started after the edits and saw none
   * - e
     - as d, incremental global route started before the edits
     - 44
     - M1 to M7
     - clean; neighbours still moved by the detailed router
   * - f
     - as e, every other net held as special wiring while the detailed router runs
     - 17
     - M1 to M7
     - clean, no neighbour moved; the changed nets' own 1.1 wires and the long branch of
       ``~correction`` reached M5 to M7
   * - g
     - as f, with taps whose 1.1 wires stay on M1 to M4 and the detailed router's top at M4;
       the STATUS decode formed again from the upper-address decode and three address bits
     - 24
     - M1 to M4, V1 to V3
     - clean, but setup -34.84 ps (TNS -314.85 ps) on reset paths
   * - h
     - as g, with a spare buffer beside each tap more than 20 um from the logic
     - 26
     - M1 to M4, V1 to V3
     - clean, setup +44.47 ps and hold +8.05 ps: the ECO's layout

Trial g's worst path ran from the core reset synchronizer through the reset tree to
``u_front.u_dispatcher.putx_state_q[0]``. The tree runs on x1 inverters, and the tap
``_022409_`` had 177 ps of setup slack before; 75 um of new wire on it slowed every branch
behind it:

.. code-block:: text

    120.08  589.32 ^ _057816_/Y (INVx1_ASAP7_75t_R)
    131.65  720.97 v rebuffer4768/Y (INVx1_ASAP7_75t_R)
    148.70  869.67 ^ rebuffer4772/Y (INVx1_ASAP7_75t_R)
    ...
    -34.84   slack (VIOLATED)

Trial h hangs that branch, and the one from ``wb_correct``, on the BUFx4 of the free cluster
nearest the tap (spare_48 and spare_40), so the tapped nets see one buffer input.

The bench's check of the correction report was first written as a thirteenth run,
``corrected``. The sign-off takes twelve runs at most (``design: bench/runs: 13 runs``), so
the checks now open the ``ecc`` run. The first such run failed: ``ecc`` began while the
traffic of the correction checks was still running (``sharer: bench not idle after 3000
cycles (40 requests outstanding, 2 write-backs)``). The run now drains first, and passes.

Not checked here: the trials' timing on sign-off's extraction. Only the chosen layout went
through sign-off (r18).
