r3: first whole sign-off
========================

The first run of ``make signoff`` from a clean build folder, at commit 7dcb1bb (the
RTL of 82f0f78). Synthesis, floorplan, placement with scan, clock trees, routing,
fill and GDS ran in about 15 minutes on 8 threads; the sign-off command took 36
minutes more.

Result
------

::

    SIGNOFF FAIL home_engine (not signed off): 23 passed; failed: coverage, gatesim,
    electrical, record; open: mutants, ir; not applicable: frozen, antenna, rebuilt,
    levels, faults

Timing passed in both modes at every corner: setup +28.2 ps at SS and hold +0.3 ps
at FF in ``func``, setup +149.7 ps in ``shift``. The clock tree of ``clk`` has
290 ps of insertion at SS and 34 ps of skew. DRC found no marker beyond the 13 rules
that stock blocks break (58,725 markers on 103 of 513 windows), routing no violation,
LVS no fault. All bench runs passed on the RTL in 18 s, with the goals met:
throughput ratio 0.998, write-back 4 cycles, wake 3 cycles.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells (synthesis, logic)
     - 47,104
   * - registers
     - 12,036
   * - placed cells (with buffers, taps, fill aside)
     - 58,106
   * - cell area
     - 9,207 um2
   * - macro area
     - 17,041 um2
   * - utilization
     - 54.1%
   * - SLVT share (flow's count after the tree)
     - 2.8%
   * - wire length
     - 811 mm, M2 to M7
   * - power (workload, typical corner)
     - 136.7 mW, of which macros 129.2 mW
   * - IR drop (fed over every M9 pin)
     - 3.60% on VDD, 3.59% on VSS

Failures by class
-----------------

::

    ERROR coverage   run test=workload ... BENCH FAIL cycle 36942: second beat of DATA_X
                     on channel 1 not sent in the next cycle although credits were held
    OPEN  mutants    with no mutant on, run test=workload ... does not pass on the RTL
                     as Yosys reads it ... 0 handlers started
    FAIL  gatesim    (all 24) BENCH FAIL cycle 1: xbar_link_up rose before xbar_link_clear
    FAIL  electrical slew/func/SS: 24 pins over; worst
                     u_front.u_memory_port.g_slot[2].u_data_gate.u_icg/SE 0.3838 ns (at most 0.32)
                     port_buffers: 39 ports meet logic with no buffer or pad between
    OPEN  ir         drop/VDD: 3.5974 % (at most 3), 25.2 mV at
                     u_pipeline.u_context_store.g_register[3].u_bank.u_macro
    ERROR record     runs/signoff.csv has no row for home_engine

What each class needs:

- coverage: the coverage build of the bench sees the second beat of a data message
  one cycle late where the plain build does not. Either the bench samples at the edge
  in a race with the design, or the design skips a cycle that the interface promises;
  the bench is being checked first. Coverage itself was not measured.
- mutants: the RTL as Yosys reads it starts no handler. Some construct is read
  differently by Yosys than by both simulators.
- gatesim: the bench judges ``xbar_link_up`` in the first cycles, before the reset
  synchronizer has acted, while the netlist starts from random register values. The
  bench must wait for the reset.
- electrical: ``scan_en`` has no buffer tree, because the ``func`` constraints hold it
  by case analysis and repair leaves constant nets alone; 39 ports lack the buffer
  that sign-off asks for at every switching port.
- ir: without the hub's feed points every M9 pin feeds the grid, and the drop is
  still 3.6%, all of it at the context-store macros in the south band, whose M4 pins
  hang on the M5 straps of the macro grid. The power counts each SRAM's Liberty
  power plus the 2 mW that the limits add, 5.9 mW a macro on average.
- record: ``runs/signoff.csv`` is written by a run with ``--record`` once the figures
  settle.
