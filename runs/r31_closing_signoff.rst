r31: closing sign-off of release 2.1
====================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` from a clean clone of ae3d73f (design commit
57a90d9; ae3d73f adds only the design review) with an empty build folder. It built the grade
from synthesis to GDS and its views, signed it off with the power goal of 35 mW and ran the
project's checks. A rebuild of the released levels ran beside it (r29), and the kernel stopped
two of that run's sign-offs for want of memory; this run was not touched.

.. code-block:: text

    PASS  goals        6 of 6 items passed, 0 s
    figures: ... power_mw=24.804 period_ns=1 setup_slack_ns=0.026227 hold_slack_ns=0.009003 ...
    SIGNOFF PASS home_engine_1g: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``record`` is not applicable, since the run wrote the grade's figures to ``runs/signoff.csv``,
which the release run r32 compares with. The final DEF is ``2a4aec58``, the same as the
working tree's build of r30's flow with the pair rule.

The project's checks passed: floorplan, layers and spare cells (spares 1,152 cells, 1.47% of
the standard-cell area, reach 16.9 um), the hub slot against 1.3's final DEF (``SLOT PASS:
outline, 1344 pins and 30 blockages as the reference``), clocks and SLVT share, the gate
enables, scan shift through all 16 chains at 100 MHz (ring flops alone on chain 15), control
outputs and the 34 SRAM clocks known for 400 cycles after reset, bus plan 17 of 17, and the
timing models against the block (1,338 ports, none beyond 2 ps, at SS and FF).

.. list-table::
   :header-rows: 1

   * - figure
     - r31 (2.1)
     - r27 (2.0)
   * - power at the workload, typical corner (goal at most 35 mW)
     - 24.8 mW (SRAMs 15.9 mW)
     - 104.1 mW (SRAMs 94.6 mW)
   * - setup, func at SS
     - +26.2 ps, ``id_instruction[49]`` to ``ex_taken``
     - +14.6 ps
   * - hold, func at FF
     - +9.0 ps, ``mem_rdata[139]`` to ``fill_data_q[139]``
     - +12.5 ps
   * - setup, shift at SS
     - +228.4 ps
     - +181.6 ps
   * - SRAM gate enables, sign-off's timer (34 endpoints)
     - setup +63.3 ps at SS (directory way 6), hold +111.6 ps at FF
     - no gates
   * - SRAM gate enables, flow's extraction (``make gate-enables``)
     - setup +56.2 ps at SS (lane 1 write), hold +114.2 ps at FF
     - no gates
   * - clock insertion at SS (sign-off's mean), port skew
     - 283.5 ps, 41.6 ps (at most 50)
     - 288.3 ps, 25.5 ps
   * - clock spread over all sinks at SS (``make check-clocks``)
     - 64.5 ps (at most 100)
     - 93.0 ps
   * - SLVT cells
     - 591 of 56,375, 1.0%
     - 761 of 57,354, 1.3%
   * - hold buffers (``make hold-buffers``)
     - 1,140, 71.3 um2 (930 delay cells)
     - 2,267, 177.1 um2
   * - cells: synthesis, placed
     - 48,748 and 57,031
     - 48,431 and 58,010
   * - standard-cell area, utilization
     - 9,447.8 um2, 54.1%
     - 9,534.6 um2, 54.3%
   * - IR drop at the assumed landing, VDD and VSS (workload power)
     - 0.551% and 0.487%
     - 1.757% and 2.075%
   * - write-back and wake on the final netlist
     - 4 and 3 cycles
     - 4 and 3 cycles
   * - bench: requests per 1,000 cycles, microinstructions a request
     - 177.69, 4.187 (ratio 1.066)
     - 177.69, 4.187
   * - DRC, LVS
     - 0 violations (103 of 513 windows), LVS 7 of 7
     - the same

Latencies on the final netlist, from the sign-off's gate-level run ``latency``, from all
four starts (three random, all ones)::

    run.test=latency.ones.log: FIGURE writeback_cycles 4 FIGURE wake_cycles 3
    run.test=latency.seed1.log: FIGURE writeback_cycles 4 FIGURE wake_cycles 3
    run.test=latency.seed2.log: FIGURE writeback_cycles 4 FIGURE wake_cycles 3
    run.test=latency.seed3.log: FIGURE writeback_cycles 4 FIGURE wake_cycles 3

Power by group
--------------

From the sign-off's power report (``scripts/power_groups.py``), beside 2.0's of r28:

.. list-table::
   :header-rows: 1

   * - group (mW)
     - 2.1
     - 2.0
   * - context store register banks, read / write / leakage
     - 5.01 / 0.34 / 0.90
     - 18.85 / 18.83 / 0.90
   * - context store header bank, read / write / leakage
     - 0.72 / 0.93 / 0.13
     - 2.70 / 2.69 / 0.13
   * - line-buffer lanes, read / write / leakage
     - 1.64 / 1.25 / 0.52
     - 11.02 / 10.76 / 0.52
   * - directory ways, port / leakage
     - 1.68 / 1.03
     - 21.56 / 1.03
   * - microcode banks, port / leakage
     - 1.45 / 0.26
     - 5.39 / 0.26
   * - clock tree: tree buffers / SRAM clock drivers / feeds
     - 2.60 / 0.10 / 0.11
     - 2.58 / 0.66 / 0.09
   * - clock gates (169 / 135)
     - 0.11
     - 0.08
   * - registers
     - 4.70
     - 4.69
   * - repair, port and hold buffers
     - 0.56 / 0.08 / 0.04
     - 0.54 / 0.08 / 0.05
   * - spare cells, other logic
     - 0.09 / 0.58
     - 0.09 / 0.61
   * - total (leakage 2.86)
     - 24.80
     - 104.10

The header bank's write clock opens on ``alloc_try`` in 34.6% of the cycles (0.93 mW) against
6.2% of allocations, since a request at the head waits with no free context on the saturated
workload; the plan had allowed up to a free-running pin (2.69 mW). The SRAM drivers draw less
than 2.0's because they switch only behind an open gate.

Idle power (``make idle-power``, the project's own run at TT with its stated activity: clocks
running, every other input and every register output still, every clock gate's enable low):
9.07 mW (SRAM leakage 2.84, clock network 2.58, registers 3.63). With all 34 SRAM gates held
open and the rest idle: 101.3 mW.

Hold buffers
------------

1,140 against 2,267 (1.3: 1,266), since hold repair may now take the kit's delay cells:
843 ``HB1xp67``, 82 ``HB2xp67``, 5 larger, and 210 buffers. By kind: 515 on scan hops, 464 on
SRAM inputs, 113 on input pins, 48 between registers. The largest groups are microcode bank
0's write data (188, from the ring's core registers, whose clock leaf is earlier than the
macro pin), the outbound header slots, lock-table addresses and response FIFO entries (68 to 71
scan hops each, where a chain joins two gated branches), and the line-buffer lanes' write data
(187 over four lanes, from the crossbar and memory fill registers). Besides these, hold repair
sized 239 input buffers (``mem_rdata``, ``mem_rbeat`` and others) into delay cells, which adds
no cell. What keeps the rest is the SRAMs' 50 ps of hold on every input and the scan hops
between branches; a later clock leaf for the write-data registers stays untried.

Bus plan
--------

17 of 17 groups pass at SS. Worst slack per group: write-back 80.3 ps, write-back address 139.2,
read return 292.5, line fill 80.3, lookup 66.9, request header 139.2, directory read 22.1,
directory write 32.0, result write 233.3, result bypass 388.5, microcode fetch 324.1, lock
address 472.8, line word write 197.4, line word read 265.0, memory write 453.2, outbound data
125.5, send header 98.7 ps.
