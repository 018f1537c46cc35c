r9: closing sign-off of the instruction-set change
==================================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a clean clone of ef91a3f with an
empty build folder: the new instruction forms and microcode, the per-channel lookahead
registers, the multicast reservation, synthesis without the equal-arms option and the
register files' M6 straps joined along the south band. The run wrote
``runs/signoff.csv``, so its record check reads not applicable.

Result
------

::

    SIGNOFF PASS home_engine: 28 passed; not applicable: frozen, antenna, rebuilt,
    levels, faults, record

The project's own checks passed after it: floorplan and layers (27 of 27), clocks and
SLVT share (5 of 5), scan shift through all 16 chains at 100 MHz, outputs known for 400
cycles after reset, the bus plan (17 of 17, worst +43.2 ps on the directory write data)
and the timing models against the block (1,338 ports at SS and FF, none beyond 2 ps).
The flow, the views and the sign-off took 67 minutes on eight threads, beside a CI run.

.. list-table::
   :header-rows: 1

   * - figure
     - r6
     - r9
   * - handler length, workload
     - 9.19 microinstructions
     - 4.189
   * - requests per 1,000 cycles, workload
     - 108.6
     - 178.59
   * - throughput against min(48/240, 1/6)
     - 0.65
     - 1.07
   * - setup slack, SS, func
     - +17.0 ps
     - +60.1 ps
   * - hold slack, worst corner
     - +5.9 ps
     - +3.5 ps
   * - placed WNS before repair (flow)
     - -132.2 ps
     - +63.9 ps
   * - cells at synthesis
     - 50,205
     - 46,084
   * - standard-cell area, routed
     - 9,487 um2
     - 9,174 um2
   * - die
     - 264.978 x 189.270 um
     - 264.978 x 189.270 um (frozen)
   * - power at the workload
     - 137.2 mW (2 mW added to each SRAM)
     - 93.3 mW (Liberty alone)
   * - SLVT share
     - 6.4%
     - 1.7%
   * - clock insertion, skew at SS
     - 281 ps, 32 ps
     - 295 to 399 ps over all sinks, 104.3 ps (SRAM pins included)
   * - wire length
     - 795,792 um
     - 789,220 um
   * - mutants caught, all and control
     - 27 of 30, 17 of 20
     - 29 of 30 (one proved equivalent), 19 of 20
   * - write-back and wake latency (RTL bench)
     - 4 and 3 cycles
     - 4 and 3 cycles

Cause and fix, item by item
---------------------------

- Throughput. The handlers spent their first three instructions on a directory read and
  two jumps, three or four on building directory fields, one on each wait and four on
  every invalidation. Case dispatch, immediate directory fields, commands with wait,
  multicast INV and the expected-reply wake took the average from 9.19 to 4.19; the 48
  contexts are now the limit (269 cycles a request), above the goal.
- Mutants. The three r6 survivors are killed by checks that the documents promise: a
  line written word by word reaches DATA_S and memory exactly, every write-back meets 4
  cycles also after a dropped flit, and the request channel has the first turn after a
  core reset. The new draw's survivors 12 and 26 are killed by the 5-cycle wake limit
  beside a memory write and by the scheduler's turns. Survivors 1 and 96 cannot change an
  output: only DATA_S and DATA_X carry data, and they go on the response channel.
- Equal arms. Without the option synthesis gave 4,791 fewer cells (50,227 to 45,436 on
  the same RTL); the one register that went unknown after reset in four-state runs, the
  FLAG_WB copy of the context in ID, is cleared with the reply records at reset.
- Power and IR. The limits no longer add 2 mW to each SRAM; every SRAM type draws more
  than 2 mW by its Liberty at the workload (2.55, 4.97 and 4.98 mW), so none is listed
  as pending. ``runs/ir_offsets.rst`` gives the drop at 32 landings of the bump grid: the
  worst was 2.39% on r6's grid, 2.27% predicted with the M6 joins.
- Placement timing. The lookahead address no longer passes the flit's type decode at the
  west pins; placed WNS went from -132.2 to +63.9 ps before repair.

Not run or not judged
---------------------

- The DRC deck ran on 103 of the die's 513 windows, as the sign-off command draws them;
  77,644 markers in 13 rules that stock blocks also break are not judged.
- The netlist proof (rtl) rests for 250 of 41,193 compare points on 20,000 random cycles.
- Glitch power is left out; SRAM timing, power and IR rest on abstract views.
- The RTL figures of the latencies come from this run's bench; the netlist figures come
  from the release run r10's gate-level runs on the same database.
