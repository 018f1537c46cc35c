r26: the RTL of record, the released levels against today's lock, the timing plan and the first 1 GHz trials
=============================================================================================================

Work at 48e73aa to ab8a0dd on one machine of 15 cores and 47 GB.

Fold
----

ECO 1's and ECO 2's RTL patches were applied to ``rtl/``, and ``tb/`` became the locked bench of
release 1.3 (1.1's bench with both ECOs' test changes; ``signoff lock`` passes). The only other
change of the RTL is the data flag in ``multicast_header_held`` (Design review, G8).

- ``make fold-equivalence``: the synthesized RTL of record against a reference of release 1.3's
  RTL (1.1's RTL from 2fab9b3 with both patches), ``EQUIVALENT``, every point, with registers
  free and ``scan_en`` at 0.
- ``make bench`` at 1.000 ns: lock, design, bench 16 of 16, coverage 100% of 1,133 lines and 544
  branches (six points left out by the two listed exclusions), mutants 29 of 30 and 20 of 20.
  The survivor is the one of 1.1 (``launch_take[0]`` stuck at 0: the request channel carries no
  data message). Figures as 1.3: 177.69 requests per 1,000 cycles, 4.187 microinstructions a
  request, write-back 4 cycles, wake 3 cycles.
- ``make regress`` at 1.000 ns nominal: ``REGRESS PASS home_engine_1g (full): 1112 runs, 1112
  passed, 0 failed, 411 s at -j 6``.
- The G8 clause was seen to fail on a bad input: a probe copy in which the data flag alone takes
  the write that the fix holds back, inverted, fails run ``acks`` at 90,970 ns with
  ``he_outbound.sv:506: Assertion failed in ...u_outbound.multicast_header_held``; ``slot_free``
  does not fire there, since the slot's clock gate stays closed.

Released levels
---------------

``make released THREADS=7`` wrote the files of 2fab9b3, derived their bench from the locked one
(``derived bench: equal to the bench of 2fab9b3, file by file (5 files)``), built the three
levels with their own make and signed each off from the project's root, one at a time.

.. code-block:: text

    home_engine: final DEF 7056d81f5461d571d3512b53118b76c6, as r24
    home_engine_eco1: final DEF 5c66736d08658e9a01ef0224cbcf6219, as r24
    home_engine_eco2: final DEF 6907f8864fab7511612d45ffbcb1af5b, as r24
    SIGNOFF PASS home_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS home_engine_eco1: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS home_engine_eco2: 31 passed; not applicable: antenna, rebuilt, levels

Each sign-off compared the project's lock (``lock`` 3 of 3) and the figures of r24 (``record``
22 of 22). The released make's own checks then passed on each level: floorplan 32 of 32,
clocks 5 of 5, scan shift through 16 chains, reset-x, bus plan 17 of 17, and the timing
models against the block (1,338 ports, none beyond 2 ps, at SS and FF). The whole target took
1 hour 34 minutes on seven threads, the three sign-offs one after another (about 25, 27 and 30
minutes), with other work on the machine.

1.3 at 1.000 ns
---------------

``make retime RETIME_DB=build/released/src/build/home_engine_eco2/final.odb`` (flow extraction,
propagated clocks, SS with the SDC's derates and uncertainty):

.. code-block:: text

    retime func: 784 failing endpoints, worst -66.5 ps, total -15005.0 ps; hold at ff 0 failing, worst 0.0 ps
    retime shift: 0 failing endpoints, worst 0.0 ps, total 0.0 ps; hold at ff 0 failing, worst 0.0 ps

    register to macro       76   -66.5  u_front.u_scheduler.u_round_robin.above_q[1]  ...u_fetch.g_bank[0].u_bank.u_macro/addr_in[1]
    register to register   584   -59.1  u_pipeline.u_directory.claim_valid[35]        u_front.u_inbound.u_response_fifo.count_q[2]
    macro to register      109   -53.8  ...u_directory.g_way[0].u_way.u_macro/rd_out[70]  u_pipeline.u_execute.wb_bank[6]
    register to gate        15   -29.5  ...u_response_fifo.g_entry[0].value_q[1]       ...g_context[17].u_pc_gate.u_icg/ENA

The bus plan on the same database at 1.000 ns fails three groups, ``lookup`` -38.2 ps,
``directory_read`` -42.1 ps and ``directory_write`` -30.4 ps. The timing plan lists the unit
pairs and the causes. Paths through the SRAMs rest on their typical view and are estimates.

Trials
------

Trial a is the flow of 1.3 at the grade's constraints on the RTL of record; trial b adds the
setup repair before the tree (flow/place.tcl). Both were routed and finished, and their final
databases timed by the sign-off's own timing checks (corners, parasitics, slack, clocks,
electrical, SDC, constrained, exceptions) with configurations that name their files.

.. list-table::
   :header-rows: 1

   * - trial
     - placed worst / total (ps), failing endpoints
     - flow after routing, setup / hold (ps)
     - sign-off, setup SS / hold FF (ps)
   * - a
     - -122.2 / -690.4, 9 (directory correction write data)
     - +11.1 / +8.2
     - +23.8 / +6.4
   * - b
     - +16.1 / 0, none
     - +2.0 / +8.1
     - +18.3 / +3.1

In trial a the correction write data reached the eight directory ways through two INVx1 of
203.3 and 363.1 ps that slew repair had chosen; the setup repair before the tree sizes them.
Trial b meets the trial's bar of -50 ps at placement with no RTL change, the same cell area,
no SLVT before the tree, scan flops, clock gates, OCV and uncertainty. Placed figures are with
ideal clocks.

Trial c (5895e9a) is trial b with two changes that its own checks called for. Trial b's tree
spread the clock over 109.1 ps of the sinks, against a tenth of the period (100 ps at 1 GHz,
a bound that now follows the SDC): one line-buffer lane had been lifted from +0.8 to -48.9 ps
of the registers' mean. An SRAM lift that takes it further from the mean is now undone (ten
SRAMs went back one level), and the spread is 93.0 ps. The repair on extracted wires keeps a
hold margin of 15 ps, for the 2 to 7 ps by which the sign-off read hold below the flow. The
flow then read +3.0 ps of setup and +15.1 ps of hold, with 761 SLVT cells (1.3%) and 2,267
hold buffers, and every project check passed: floorplan 32 of 32, hub slot, clocks 5 of 5,
scan shift through 16 chains, reset-x, bus plan 17 of 17 and the timing models. The bound's
check fails on 1.3's tree with the period set to 900 ps (``FAIL skew_clk_ss: 91.9 ps, at most
90 ps``).

The sign-off's proof against the RTL was run alone on trial c at four times the default
time-outs (``patience = 4``): 239 of 42,246 compare points still rest on random cycles, the
same points as 1.3 less the round-robin fetch choice (143 of the directory read's SEC-DED, 64
check bits of the directory write, 26 write-back registers that a read error cancels, 6 of
the multicast sharer count). The extra time buys nothing, so the grade's configuration keeps
the default.
