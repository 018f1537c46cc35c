r10: release 1.0
================

``signoff run signoff/home_engine.toml --release -j 8`` in the clone of run r9, on r9's
build, after the commit that took r9's figures into ``runs/signoff.csv`` (e0c3259; the
design files are those of ef91a3f). The release bars leave nothing open.

::

    SIGNOFF PASS home_engine: 29 passed; not applicable: frozen, antenna, rebuilt,
    levels, faults

The record check compared 22 figures with ``runs/signoff.csv`` and found every one within
2%. The run took 53 minutes on eight threads; the timing audit of the functional mode at
SS, on one thread, took 33 of them.

.. list-table::
   :header-rows: 1

   * - figure
     - r10
   * - setup slack, SS, func / shift
     - +60.1 ps / +232.4 ps
   * - hold slack, FF / SS / TT, func
     - +3.5 ps / +25.0 ps / +16.0 ps
   * - static IR drop, worst rail, at the assumed bump origin
     - 1.87%
   * - power at the workload (SRAMs)
     - 93.3 mW (85.5 mW)
   * - logic cells, placed cells
     - 45,996, 56,062
   * - utilization, routed
     - 53.6%
   * - lines and branches covered
     - 99.9%, 99.8%
   * - mutants caught, all and control
     - 29 of 30, 19 of 20
   * - DRC markers judged
     - 0 (103 of 513 windows; 77,644 markers in 13 rules that stock blocks also break)

Latencies on the final netlist, from the gate-level run of ``latency`` (seed 1; the two
other random starts and the all-ones start give the same)::

    write-back 0: PUTX sampled at edge 26515, memory write at edge 26520: 4 cycles
    write-back 1: PUTX sampled at edge 26870, memory write at edge 26875: 4 cycles
    write-back 2: PUTX sampled at edge 27232, memory write at edge 27237: 4 cycles
    write-back 3: PUTX sampled at edge 27601, memory write at edge 27606: 4 cycles
    write-back 4: PUTX sampled at edge 27978, memory write at edge 27983: 4 cycles
    write-back 5: PUTX sampled at edge 28362, memory write at edge 28367: 4 cycles
    FIGURE writeback_cycles 4
    wake 0: INV_ACK sampled at edge 32124, WB_ACK sampled at edge 32130: 3 cycles
    wake 1: INV_ACK sampled at edge 32411, WB_ACK sampled at edge 32417: 3 cycles
    wake 2: INV_ACK sampled at edge 32701, WB_ACK sampled at edge 32707: 3 cycles
    wake 3: INV_ACK sampled at edge 32994, WB_ACK sampled at edge 33000: 3 cycles
    FIGURE wake_cycles 3

IR drop at the worst landing of the bump grid. The feed points of the landing that read
worst on r6's layout (offset 87.5, 12.5 um from the assumed origin, a swapped one) were
made from the release database with ``HE_BUMP_ORIGIN="129.58 31.73"``, and ``signoff
run --only ir`` on a copy of the configuration with those sources gave::

    PASS  ir           2 of 2 items passed
          note: static, with ideal supplies: VDD at the 264 points of power.sources;
          VSS at the 191 points of power.sources
    ir_drop_pct 2.27 (15.9 mV)

That is the 2.27% that ``runs/ir_offsets.rst`` predicted for the joined M6 straps (2.39%
on r6's grid).

Not judged: the SRAMs' timing, power and IR rest on abstract views; glitch power is left
out; the DRC deck ran on the windows that the command draws; the netlist proof rests for
250 of 41,193 compare points on random cycles.
