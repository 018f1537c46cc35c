Timing plan of the 1 GHz grade
==============================

The 1 GHz grade (level ``home_engine_1g``) is the same block as release 1.3: the same
function, microcode image, memories, outline, pins, keep-out, layers and fixed latencies,
with the core clock at 1.000 ns at SS, 0.63 V, 100 C. This plan was written before any
change of the RTL for timing. It says where release 1.3 falls short at 1.000 ns, why, and
how each shortfall is to be closed; the trial and closing runs then say what each step
gained (Runs, r26 onwards).

Bars
----

From the grade's limits and the specification (Clocks, resets and modes; Pipeline;
Dispatcher and lock table; Write-back stream):

- ``clk`` 1.000 ns in mode ``func``; ``ring_clk`` 10 ns, asynchronous; scan shift at 10 ns on
  both clocks in mode ``shift``. Uncertainty 35 ps for setup and 8 ps for hold. The SDC's
  variation derates stay: cells and wires 0.95 and 1.05, the SRAM macros 0.90 and 1.10.
- Port budgets from the mean clock arrival, at the same share of the period as at 900 MHz:
  ``xbar_*`` 500 ps, ``mem_*`` 400 ps, ``ring_*`` 4 ns against ``ring_clk``; the crossings
  between the two clocks bounded by one core period, 1.000 ns.
- Fixed latencies: write-back at most 4 cycles (now 4), wake at most 5 cycles (now 3). One
  lookup of the lock table a cycle against all 52 entries, 48 contexts.
- Same outline (264.978 x 189.270 um), keep-out, pin positions and layers (signals M1 to M7,
  M8 and M9 for supply) as 1.3; SLVT at most 25% of the cells; spare cells 1 to 2% of the
  standard-cell area within 20 um.

Release 1.3 at 1.000 ns
-----------------------

Run r26 timed 1.3's routed database (the released level ``home_engine_eco2``, rebuilt to its
final DEF ``6907f886``) against the grade's constraints, with the flow's extraction and
propagated clocks, at SS: ``make retime RETIME_DB=build/released/src/build/home_engine_eco2/final.odb``,
reports ``retime_func.rpt`` and ``retime_shift.rpt`` (excerpts in runs/r26).

- ``func``: 784 endpoints fail, worst -66.5 ps, total -15,005 ps.
- ``shift``: none fails.
- No path from or to a port fails: the budgets keep the same share of the period, and the
  port stages have their own registers.
- The crossings between the clocks, bounded by one core period, keep about 65 ps at 1.000 ns
  (175.7 ps against 1.111 ns on 1.1's database); the core reset's bound shrinks the same way.
- Every path that starts or ends at an SRAM rests on the macros' typical view (0.7 V, 25 C,
  the same file at both corners, with the SDC's 10% derate), so its figures are estimates.

By path class:

.. list-table::
   :header-rows: 1

   * - class
     - endpoints
     - worst (ps)
     - worst path
   * - register to SRAM
     - 76
     - -66.5
     - scheduler round-robin state to the fetch banks' address
   * - register to register
     - 584
     - -59.1
     - directory claims to the response buffer's count
   * - SRAM to register
     - 109
     - -53.8
     - directory way read data to the execute stage's write-back bank select
   * - register to clock-gate enable
     - 15
     - -29.5
     - response buffer head to a context's program-counter gate

By unit, the fourteen worst pairs of start and end:

.. list-table::
   :header-rows: 1

   * - from
     - to
     - endpoints
     - worst (ps)
     - launch / capture clock (ps)
   * - scheduler (round robin)
     - fetch banks (address)
     - 18
     - -66.5
     - 328 / 235
   * - directory (claims)
     - inbound (response count)
     - 14
     - -59.1
     - 311 / 269
   * - inbound (response head)
     - lock table (holder)
     - 14
     - -57.1
     - 328 / 265
   * - execute (operand a)
     - execute (memory result)
     - 21
     - -56.5
     - 318 / 275
   * - memory port (slot context)
     - context store (header address)
     - 4
     - -55.8
     - 312 / 253
   * - directory ways (read data)
     - execute (write-back bank)
     - 27
     - -53.8
     - 280 / 268
   * - directory (claims)
     - dispatcher (PUTX target)
     - 26
     - -53.1
     - 309 / 269
   * - inbound (response head)
     - dispatcher (ready)
     - 59
     - -48.0
     - 328 / 279
   * - directory (claims)
     - lock table (holder)
     - 121
     - -47.1
     - 311 / 265
   * - directory ways (read data)
     - directory (victim pointer)
     - 86
     - -45.6
     - 280 / 267
   * - directory (claims)
     - context store (header write enable)
     - 1
     - -44.9
     - 311 / 253
   * - execute (operand a)
     - dispatcher (program counters)
     - 79
     - -44.8
     - 318 / 261
   * - directory (claims)
     - write-back stream (room)
     - 2
     - -37.4
     - 311 / 270
   * - outbound (slot context)
     - dispatcher (acknowledgement counts)
     - 122
     - -36.5
     - 325 / 266

The bus plan's groups on the same database at 1.000 ns (``make bus-plan BUS_PLAN_DB=...``):
``lookup`` -38.2 ps, ``directory_read`` -42.1 ps and ``directory_write`` -30.4 ps fall short;
``outbound_data`` +50.0, ``send_header`` +65.1, ``writeback`` and ``line_fill`` +68.4 ps, the
rest above +140 ps. At 900 MHz the three short groups had +72.8, +68.9 and +80.6 ps.

Causes
------

C1. The repair stopped at 1.111 ns. Release 1.3 was repaired to its own period: its tree
stage took SLVT to 6.0% of the cells, and the repairs at global route and on extraction run
with SLVT barred, so that the routed netlist kept 1.6% (905 of 56,200 cells). The worst paths
are 12 to 24 cells deep and mostly RVT and LVT, but already hold some SLVT (7 of 23 cells on
the claim path), so sizing alone is not sure to close them.

C2. Clock skew against the path. On the worst register paths above, the capturing register is
clocked 40 to 63 ps before the launching one; into the SRAMs the capture is 75 to 93 ps
early. Out of the directory ways the skew helps (launch 280 ps, capture 267 to 268 ps, 12 ps
against the path). The tree of 1.3 hangs each SRAM's clock at the registers' mean arrival at
FF, which trades the paths into an SRAM against the paths out of it one for one. The paths into
clock-gate enables lose the gate's place above its registers as well (see C5).

C3. Long nets left on weak drivers before the tree. The flow repairs only slew and load
before the tree, so a net that crosses the block keeps a small driver until the repair after
the tree. In trial a (below) the correction write data of the directory, one net to eight
SRAMs across 138 x 133 um, reached the ways through two INVx1 of 203 and 363 ps: placed
slack -122.2 ps on 9 endpoints, total -690.4 ps. On 1.3's database the same bus group fails
from EX instead (operand ``ex_c_owner`` through the SEC-DED encoder into way 7, -30.4 ps, a
92 ps wire with a 212 ps slew at its end).

C4. Logic depth at the lock table, dispatcher and claims, fixed by the specification
(Dispatcher and lock table: all changes of one cycle take effect together at its end, so the
next lookup sees them). The failing claim paths are not the set compare of a DIRWR, which
writes ``claim_valid`` only at the edge; they read the claim of the context in EX
(``claim_valid[ex_ctx]``), then the stale check of a LOCK, the lookup port's priority and the
lock table's address select, and reach allocation, the holder, the PUTX target, the response
count, the header's write enable and the write-back room: 164 endpoints. The failing inbound
paths start at the message type of the response head (bit 1 of ``msg``), the reply decode and
wake, not at the address compare, whose next-head addresses 1.3 already registers a cycle
ahead.

C5. Clock-gate enables. 15 endpoints, worst -29.5 ps; in trial a this class is the worst
register path at +11.1 ps (the response count into a context's program-counter gate, gate
clock 75 ps before the launch, 66 ps of setup at the ICG). The per-context gates are part of
the specification (Clocks, resets and modes), so they stay.

Fixes, in order
---------------

Each step is judged by the sign-off's own timing (slack at SS and FF in both modes), not by
placement alone, since the placed figure moves by tens of picoseconds through the tree and the
router. Every change of function must pass the locked bench, coverage, mutants and the full
seed regression at 1.000 ns nominal.

F1 (C1, sizing and threshold voltage). Re-implement at 1.000 ns: synthesis, placement, tree,
setup repair after the tree with SLVT freed, routing and repair on extraction, all against the
grade's SDC. The SLVT share after routing is counted (``make check-clocks``) against the 25%
bar; if the repairs after the tree fall short with SLVT barred, they may keep it.

F2 (C3, sizing before the tree). A setup repair after ``repair_design`` at placement, with ideal
clocks and without SLVT, so that the placed timing is the netlist's and not that of the drivers
which slew repair happened to choose. With F2 alone the trial's bar is judged at placement;
its cost after routing is judged by the sign-off against F1 alone (see Trials).

F3 (C2 and C5, clock tree). No SRAM feed point moves: a move trades each group's read paths
against its write paths and raises the hold that its inputs need (release 1.0 took 1,657 hold
buffers for late SRAM clocks, doc/floorplan.rst). If a group still falls short, both directions
of that group are timed on the routed database and the hold buffers counted (``make
hold-buffers``) before its feed moves, and no offset is set finer than the macro derate covers
(24 ps on 240 ps). For the gate enables, a gate whose enable path falls short is cloned nearer
its registers or fed from a register, before any RTL change.

F4 (macro placement). The SRAM positions, keep-out, outline and pins stay those of 1.3 (the
hub slot, checked by ``make check-slot``). A move is planned only if the bus plan shows a group
whose wire alone exceeds its share of the period.

F5 (C4, RTL), last, hardest path first, and only for a path that F1 to F4 leave short at the
sign-off. No change may add a cycle to the write-back beat (now 4, at most 4, which rules out a
station on the write-back room path), to the wake (now 3) or to the issue loop, and the lookup
stays one cycle against all entries. Candidates:

- Claims: register the claim of the context entering EX in ID, corrected for a DIRWR of another
  context in EX in the same cycle and for a DIRRD that marks its claim at the end of MEM
  (Pipeline: a DIRWR clears the claim of every other context, including a DIRRD still in MEM
  or WB).
- Reply decode: decode the message type of the next response head a cycle ahead, beside the
  next-head address registers that exist.
- Directory write from EX: split the SEC-DED encoder so that its check bits are formed from
  registers in EX; the correction write from WB keeps its edges (a correction is dropped when a
  DIRWR reached the set at either of the two edges since the read).

Each RTL change must be proved against 1.3's RTL (``make fold-equivalence``) before it is
taken; a change that adds registers can leave that proof undecided, and then it is not taken
without a plan and review of its own. Each also runs the protocol models (``make model``), the
four-state run after reset (``make reset-x``), the scan shift through every chain, directed
resets of each domain in traffic with an access in the first cycle after, the error-injection
cases, and gets a row in the design review.

Risks at the limits
-------------------

- Hold at FF: SLVT and larger drivers shorten the fast corner too. At 900 MHz the flow's
  +8.1 ps of hold was +1.0 to +1.6 ps at the sign-off, so the repair on extraction keeps a hold
  margin of 15 ps, and the hold buffers are counted by group.
- Shift mode: the flow reads only the ``func`` constraints, with ``scan_en`` and ``test_mode``
  held at 0 in every repair but the slew repair. Scan hops are repaired for hold in ``func``
  too, but what only ``shift`` has (the reset bypass with ``test_mode`` at 1, chain 15 on
  ``ring_clk``, the crossing bound at a 10 ns period) is timed only by ``make retime`` (setup at
  SS, hold at FF) and by the sign-off. The scan shift simulation runs on every final netlist.
- Port budgets count from the mean clock arrival, and the sign-off checks the port registers'
  skew against it; any change of the tree is judged again on both.
- The crossings and the core reset are bounded by one core period, 1.000 ns, in both modes.
- Power and IR: SLVT raises leakage; power at the workload and IR at all 32 landings (3% bar)
  are measured again on the routed grade.
- The bench's goals (write-back at most 4 cycles, wake at most 5, at most 6.0 microinstructions
  a request, throughput ratio at least 1.0) are read on every bench run of the grade.

Trials
------

Run r26 records the trials; figures with an SRAM on the path are estimates.

.. list-table::
   :header-rows: 1

   * - trial
     - placed worst / total (ps)
     - flow after routing, setup / hold (ps)
     - sign-off, setup SS / hold FF (ps)
   * - a: the flow of 1.3 at 1.000 ns (F1)
     - -122.2 / -690.4 (9 endpoints)
     - +11.1 / +8.2
     - +23.8 / +6.4
   * - b: a with the setup repair before the tree (F2)
     - +16.1 / 0
     - +2.0 / +8.1
     - +18.3 / +3.1

Both trials pass the sign-off's slack in both modes at every corner. Without F2 the placed
figure is 72 ps beyond the trial's bar of -50 ps and says nothing of the routed result; with
it the placed timing meets the bar with no RTL change, and after routing it costs 5.5 ps of
setup and 3.3 ps of hold at the sign-off against trial a. We keep F2 and pay the hold with a
margin of 15 ps in the repair on extracted wires (Risks at the limits). No path is left short,
so F3 to F5 are not taken and the RTL keeps 1.3's function cycle for cycle.

Outcome
-------

Trial c added the two changes that the project's checks called for on trial b: an SRAM clock
lift that overshoots the registers' mean is undone (the spread over all sinks fell from 109.1
to 93.0 ps, under a tenth of the period), and the repair on extracted wires keeps 15 ps of
hold margin. The closing run r27 built the same database from a clean clone and passed the
sign-off at +14.6 ps of setup (SS) and +12.5 ps of hold (FF), with 1.3% SLVT, no RTL change and
no ECO stage, since no violation was left after routing. Release 1.3's three short bus groups
pass with 54.9 (``lookup``), 30.7 (``directory_read``) and 43.6 ps (``directory_write``) at the
flow's extraction.
