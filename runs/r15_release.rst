r15: release 1.1
================

``signoff run signoff/home_engine.toml --release -j 8 --out build/signoff/home_engine.release``
in the clone of the closing run r14 (ec15030), on the build of r14's repeat, whose
``--record`` had written ``runs/signoff.csv`` equal to the committed one (a9eeae8). The
release bars leave nothing open.

::

    PASS  rtl          7 of 7 items passed, 962 s
            note: not a full proof: 253 of 42243 compare points rest on 20000 random cycles
    PASS  gatesim      24 of 24 items passed, 1353 s
    PASS  drc          3 of 3 items passed, 1793 s
            note: the deck ran on 103 of the die's 513 windows; --seed draws others
            note: 79749 markers lie in 13 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 1894 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS home_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
    faults

The record check compared 22 figures with ``runs/signoff.csv`` and found every one equal.
The run took 32 minutes on eight threads, beside the IR runs of the 32 landings.

.. list-table::
   :header-rows: 1

   * - figure
     - r10 (1.0)
     - r15 (1.1)
   * - setup slack, SS, func / shift
     - +60.1 ps / +232.4 ps
     - +57.0 ps / +194.0 ps
   * - hold slack, FF / SS / TT, func
     - +3.5 ps / +25.0 ps / +16.0 ps
     - +1.6 ps / +10.7 ps / +6.4 ps
   * - static IR drop, worst rail, at the assumed bump origin
     - 1.87%
     - 1.87% (VSS; VDD 1.59%)
   * - power at the workload (SRAMs)
     - 93.3 mW (85.5 mW)
     - 94.1 mW (85.5 mW)
   * - logic cells, placed cells
     - 45,996, 56,062
     - 47,705, 56,856
   * - utilization, routed
     - 53.6%
     - 54.0%
   * - lines and branches covered
     - 99.9%, 99.8%
     - 100%, 100%
   * - mutants caught, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - DRC markers judged
     - 0 (103 of 513 windows; 77,644 markers in 13 rules that stock blocks also break)
     - 0 (103 of 513 windows; 79,749 markers in 13 rules that stock blocks also break)

The gate-level runs of all twelve bench runs passed on the synthesis netlist and on the
final netlist, each from seeds 1, 2 and 3 and from all ones. Latencies on the final netlist,
from ``latency`` (seed 1, the first and last of six write-backs and of four wakes; the two
other random starts and the all-ones start give the same)::

    write-back 0: PUTX sampled at edge 26515, memory write at edge 26520: 4 cycles
    write-back 5: PUTX sampled at edge 28362, memory write at edge 28367: 4 cycles
    FIGURE writeback_cycles 4
    wake 0: INV_ACK sampled at edge 32124, WB_ACK sampled at edge 32130: 3 cycles
    wake 3: INV_ACK sampled at edge 32994, WB_ACK sampled at edge 33000: 3 cycles
    FIGURE wake_cycles 3

and the request turn on the final netlist, from ``acks`` (seed 1; the same from the other
starts)::

    acks: 15 multicasts in turn, first INVs at least 274 cycles inside their bound
    acks: RECALL_S among multicasts 810 cycles after its request (bound 1225)
    run acks: 2392 requests answered, 0 write-backs acknowledged, 4676 messages checked

The IR drop at all 32 landings of the hub's bump grid is in the record of r14, on the same
database.

Not judged: the SRAMs' timing, power and IR rest on abstract views; glitch power is left
out; the DRC deck ran on the windows that the command draws; the netlist proof rests for
253 of 42,243 compare points on random cycles.
