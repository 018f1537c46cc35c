r2: trial layout of the first netlist
=====================================

The first netlist of the whole RTL (44,780 cells, 12,027 flops) was taken through
the new layout flow from floorplan to GDS, in a scratch build, to judge the
floorplan and the long paths before the sign-off run. Timing is the flow's own, at
SS in ``func`` with 5% derates and 35 ps uncertainty.

Two RTL changes came before it, both from synthesis estimates of the halves:

- The lock match started from the inbound buffer heads, through the buffer
  selection, into 52 comparators of 40 bits and the allocation. The dispatcher now
  registers the next lookup's address one cycle ahead, so the match starts from a
  register (worst path of the front's estimate: met by 1 ps at 850 ps).
- The DIRRD release (``mem_release``, ``mem_next_pc``) came out of the MEM stage
  behind the eight syndromes, about 650 ps after the edge at the port to the front,
  and missed by 36 ps with the front's budget. It now leaves registers at the end of
  MEM, so the context is selectable one cycle later after a DIRRD.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - notes
   * - placement (ideal clocks)
     - +15.8
     - 0
     -
     - utilization 53.1%
   * - clock tree
     - +6.6
     - 0
     - +5.4
     - 3,690 hold buffers, 1,500 on scan hops; SLVT 4.9%
   * - routing
     - +29.4
     - 0
     - +4.3
     - 0 router violations; 117 global-route edges over the adjusted capacity

Worst placed paths::

    u_front.u_inbound.in_flit_q[1] -> u_front.u_dispatcher.look_address_q[27]   +15.8 ps, 16 cells
    ring_out_data[*] (4 ns output budget)                                      +18.6 ps
    xbar_in_valid (555 ps input budget) -> u_front.u_dispatcher.look_address_q  +20 ps

The lookahead register is the block's timing pinch: it takes the inbound head or
the incoming flit one cycle early, so it also carries the input budget of
``xbar_in_valid``. The floorplan held: the directory row leaves the hit select
+59.7 ps (bus plan), and the keep-out stayed free of cells and M1 to M7 wires.

Unchecked here: sign-off timing on extracted parasitics and the ``shift`` mode; both
came with r3.
