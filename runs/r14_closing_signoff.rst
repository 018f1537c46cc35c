r14: closing sign-off of release 1.1
====================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a clean clone of ec15030 with an empty
build folder: the request turn, the spare cells, the SRAM clock drivers at their pins, the
scan bands stitched by clock net and the renamed feed nets. The run wrote
``runs/signoff.csv``, so its record check reads not applicable.

Result
------

::

    PASS  rtl          7 of 7 items passed, 1159 s
            note: not a full proof: 253 of 42243 compare points rest on 20000 random cycles
    PASS  drc          3 of 3 items passed, 2676 s
            note: the deck ran on 103 of the die's 513 windows; --seed draws others
            note: 79749 markers lie in 13 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 2783 s
    SIGNOFF PASS home_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
    faults, record

The project's own checks passed after it: floorplan, layers and spare cells (32 of 32,
worst spare reach 16.90 um), clocks and SLVT share (5 of 5), scan shift through all 16
chains at 100 MHz, outputs known for 400 cycles after reset, the bus plan (17 of 17) and the
timing models against the block (1,338 ports at SS and FF, none beyond 2 ps). The flow, the
views, the sign-off and the own checks took 59 minutes on eight threads, beside five IR
runs. The final database is byte for byte that of trial r12 d.

Its build was lost with the machine that ran it. The same command in a new clean clone of
ec15030 with an empty build folder gave the same final DEF (MD5 7056d81f...), the same
sign-off result with ``runs/signoff.csv`` written equal to the committed one, and the same
own-check results; the sign-off took 36 minutes there. The release run r15, the IR drop at
every landing and the hold-buffer counts below were made on that repeated build.

.. list-table::
   :header-rows: 1

   * - figure
     - r9 (1.0)
     - r14 (1.1)
   * - setup slack, SS, func
     - +60.1 ps
     - +57.0 ps
   * - hold slack, worst corner
     - +3.5 ps
     - +1.6 ps (FF)
   * - setup slack, SS, shift
     - +232.4 ps
     - +194.0 ps
   * - cells at synthesis, logic cells
     - 46,084
     - 47,819, 47,705
   * - placed cells (spares)
     - 55,478
     - 56,856 (1,152)
   * - standard-cell area, routed
     - 9,174 um2
     - 9,400 um2
   * - hold buffers, final database
     - 3,865
     - 1,266
   * - SLVT share
     - 1.7%
     - 1.6% (905 of 56,200)
   * - clock insertion and skew at SS, all sinks
     - 295 to 399 ps, 104.3 ps
     - 244.2 to 336.1 ps, 91.9 ps
   * - wire length
     - 789,220 um
     - 809,058 um
   * - power at the workload
     - 93.3 mW
     - 94.1 mW (85.5 mW in the SRAMs)
   * - IR drop at the assumed landing
     - 1.87%
     - 1.87%
   * - requests per 1,000 cycles, microinstructions per request
     - 178.59, 4.189
     - 177.70, 4.193
   * - throughput against min(48/240, 1/6)
     - 1.07
     - 1.066
   * - lines and branches covered
     - 99.9%, 99.8%
     - 100%, 100%
   * - mutants caught, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - write-back and wake latency (RTL bench)
     - 4 and 3 cycles
     - 4 and 3 cycles

Worst paths
-----------

At sign-off the worst setup path at SS runs from the scheduler's round-robin state
(``u_round_robin.above_q[1]``) into fetch bank 0's address, +57.0 ps. The worst hold path
at FF is ``scan_in[3]`` into the SI pin of a context's resume register, +1.6 ps in both
modes; the flow's own extraction gave it +8.1 ps, and its repair keeps a 5 ps margin.

The worst path of 1.0, from the memory port's ``slot_fetch_q`` into the dispatcher's
acknowledgement counts, passes 19 cells and has +101.7 ps at SS with the flow's extraction
(``slot_ctx_q`` into the same counts +85.4 ps). It is still the path that a faster clock
meets first in the front end, since the counts sum every change of one cycle; the request
turn did not touch it.

Hold buffers
------------

Counted on the final database by ``make hold-buffers`` (``scripts/hold_buffers.tcl``): a
buffer on a wire that runs, through buffers alone, from a register's output to scan inputs
only is a scan hop; every other one is classed by the worst hold path through it at FF, with
the flow's extraction. 1.0's figures are those of r9's database.

.. list-table::
   :header-rows: 1

   * - kind
     - r9
     - r14
   * - scan hop
     - 1,528
     - 404
   * - register to an SRAM input
     - 1,657
     - 527
   * - input pin to its register, or to SI
     - 677
     - 331
   * - register to register
     - 3
     - 4
   * - total (BUFx2, BUFx4)
     - 3,865 (2,868, 972)
     - 1,266 (935, 331)

By the registers that the buffers serve, scan hops into them included: ``fill_data_q`` 608
to 269, the response FIFO entries 384 to 23, ``in_flit_q`` 165 to 33, ``first_data_q`` 139 to
11, the lock-table addresses 119 to 17, the outbound header slots 112 to 57, ``wdata_q`` 122
to 4 and the request FIFO 107 to 2. The largest group left is the microcode write data into
the fetch banks, 470 buffers (467 on bank 1's ``wd_in``). Hold-buffer area fell from 310.6
to 101.9 um2, and standard-cell leakage at SS is 228.7 uW. Power at the
workload went from 93.3 to 94.1 mW all the same: the request turn added 1,735 cells at
synthesis and the spare flops' clock pins take 62 uW, against the 2,599 hold buffers that
went.

IR drop at every landing
------------------------

``make ir-landings -j 5 THREADS=1`` on the repeated build, with the last twelve landings
run nine at a time once the release run had ended: for each of the 32 landings of the
hub's bump grid over one period of its checkerboard (x offsets 0 to 87.5 um, y offsets 0 to
37.5 um from the origin of the integration notes, steps of 12.5 um), feed points made from the
final database, a copy of the sign-off configuration with those sources, and ``signoff run
--only ir`` with a folder of its own. The table below is the target's report, as
``scripts/ir_landings.py`` wrote it; the target fails unless all 32 runs passed with both
rails at 3% or less. Each run took about 20 minutes on one thread. Six of them, started
while 14 ran at once, were stopped by the machine's memory limit (an IR solver or the
activity model's compiler killed); the table's first pass listed them as missing and failed,
and they passed when run again, six at a time.

.. list-table::
   :header-rows: 1

   * - x (um)
     - y (um)
     - VDD (%)
     - VSS (%)
     - peak
   * - 0
     - 0
     - 1.59
     - 1.87
     - VSS at ``u_pipeline.u_context_store.g_register[4].u_bank.u_macro``
   * - 0
     - 12.5
     - 1.81
     - 2.07
     - VSS at ``u_pipeline.u_context_store.g_register[4].u_bank.u_macro``
   * - 0
     - 25
     - 1.94
     - 1.36
     - VDD at ``u_pipeline.u_context_store.g_register[4].u_bank.u_macro``
   * - 0
     - 37.5
     - 1.85
     - 1.38
     - VDD at ``u_pipeline.u_context_store.g_register[4].u_bank.u_macro``
   * - 12.5
     - 0
     - 1.72
     - 1.83
     - VSS at ``u_pipeline.u_context_store.g_register[5].u_bank.u_macro``
   * - 12.5
     - 12.5
     - 1.87
     - 2.02
     - VSS at ``u_pipeline.u_context_store.g_register[5].u_bank.u_macro``
   * - 12.5
     - 25
     - 2.03
     - 1.43
     - VDD at ``u_pipeline.u_context_store.g_register[5].u_bank.u_macro``
   * - 12.5
     - 37.5
     - 1.95
     - 1.52
     - VDD at ``u_pipeline.u_context_store.g_register[5].u_bank.u_macro``
   * - 25
     - 0
     - 1.80
     - 1.87
     - VSS at ``u_pipeline.u_context_store.g_register[6].u_bank.u_macro``
   * - 25
     - 12.5
     - 1.97
     - 2.08
     - VSS at ``u_pipeline.u_context_store.g_register[6].u_bank.u_macro``
   * - 25
     - 25
     - 1.82
     - 1.73
     - VDD at ``u_pipeline.u_context_store.g_register[5].u_bank.u_macro``
   * - 25
     - 37.5
     - 1.77
     - 1.84
     - VSS at ``u_pipeline.u_context_store.g_register[2].u_bank.u_macro``
   * - 37.5
     - 0
     - 1.86
     - 1.97
     - VSS at ``u_pipeline.u_context_store.u_header.u_macro``
   * - 37.5
     - 12.5
     - 2.03
     - 2.19
     - VSS at ``u_pipeline.u_context_store.u_header.u_macro``
   * - 37.5
     - 25
     - 1.75
     - 1.76
     - VSS at ``u_pipeline.u_context_store.g_register[4].u_bank.u_macro``
   * - 37.5
     - 37.5
     - 1.73
     - 1.91
     - VSS at ``u_pipeline.u_context_store.g_register[3].u_bank.u_macro``
   * - 50
     - 0
     - 1.85
     - 1.56
     - VDD at ``u_pipeline.u_context_store.g_register[4].u_bank.u_macro``
   * - 50
     - 12.5
     - 2.01
     - 1.75
     - VDD at ``u_pipeline.u_context_store.g_register[4].u_bank.u_macro``
   * - 50
     - 25
     - 1.85
     - 1.59
     - VDD at ``u_pipeline.u_context_store.g_register[2].u_bank.u_macro``
   * - 50
     - 37.5
     - 1.61
     - 1.73
     - VSS at ``u_pipeline.u_context_store.g_register[4].u_bank.u_macro``
   * - 62.5
     - 0
     - 1.96
     - 1.63
     - VDD at ``u_pipeline.u_context_store.g_register[5].u_bank.u_macro``
   * - 62.5
     - 12.5
     - 2.13
     - 1.82
     - VDD at ``u_pipeline.u_context_store.g_register[5].u_bank.u_macro``
   * - 62.5
     - 25
     - 1.95
     - 1.55
     - VDD at ``u_pipeline.u_context_store.g_register[3].u_bank.u_macro``
   * - 62.5
     - 37.5
     - 1.73
     - 1.69
     - VDD at ``u_pipeline.u_context_store.g_register[2].u_bank.u_macro``
   * - 75
     - 0
     - 1.79
     - 2.00
     - VSS at ``u_pipeline.u_context_store.g_register[2].u_bank.u_macro``
   * - 75
     - 12.5
     - 1.96
     - 2.20
     - VSS at ``u_pipeline.u_context_store.g_register[2].u_bank.u_macro``
   * - 75
     - 25
     - 1.81
     - 1.69
     - VDD at ``u_pipeline.u_context_store.g_register[4].u_bank.u_macro``
   * - 75
     - 37.5
     - 1.77
     - 1.75
     - VDD at ``u_pipeline.u_context_store.g_register[2].u_bank.u_macro``
   * - 87.5
     - 0
     - 1.75
     - 2.08
     - VSS at ``u_pipeline.u_context_store.g_register[3].u_bank.u_macro``
   * - 87.5
     - 12.5
     - 1.93
     - 2.27
     - VSS at ``u_pipeline.u_context_store.g_register[3].u_bank.u_macro``
   * - 87.5
     - 25
     - 1.83
     - 1.63
     - VDD at ``u_pipeline.u_context_store.g_register[5].u_bank.u_macro``
   * - 87.5
     - 37.5
     - 1.83
     - 1.80
     - VDD at ``u_pipeline.u_context_store.g_register[3].u_bank.u_macro``

32 of 32 landings read; worst 2.27% at offset (87.5, 12.5) um.

Every landing holds 3% on both rails. The best reads 1.73%; the worst, 2.27% on VSS at
offset (87.5, 12.5) um, is the landing that r6's layout had predicted worst (2.39% there, and
2.27% with the M6 straps joined). VDD reads at most 2.13%. Every peak is on the context-store
banks of the south band.

Not run or not judged
---------------------

- The DRC deck ran on 103 of the die's 513 windows, as the sign-off command draws them;
  79,749 markers in 13 rules that stock blocks also break are not judged.
- The netlist proof (rtl) rests for 253 of 42,243 compare points on 20,000 random cycles
  (the README lists them by group).
- Glitch power is left out; SRAM timing, power and IR rest on abstract views.
- The netlist figures of the latencies come from the release run r15's gate-level runs on
  the same database.
- The hold-buffer counts come from the project's own script, not from the sign-off. Its
  trial version, outside the project, gave 403 scan hops, 315 input and 21 register buffers,
  16 on the lock-table addresses and 53 on the header slots; the committed script puts
  the scan inputs that ports drive with the inputs. On the placed database, which has no
  hold buffer, it fails as it should.
