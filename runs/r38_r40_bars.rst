r38 to r40: the throughput bar at 1.0 and the IR bar of 2 mW per SRAM in make signoff
=====================================================================================

The locked limits now hold the throughput goal at 1.0 of min(contexts/240, 1/6) for both
levels, and the locked bench prints that goal. ``make signoff`` now ends with the IR drop at all
32 landings of the hub's bump grid with 2 mW added to every SRAM (``make ir-landings``),
failing above 3% on either rail. The design is release 2.1's (design commit 57a90d9); nothing of
the RTL, microcode or layout changed.

r38: bench lane
---------------

``make bench THREADS=6`` in /work/main at c0e8051's content (the locked limits and bench just
copied in), 3 minutes 52 seconds, beside the flow of this checkout's build:

.. code-block:: text

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 8 s
    PASS  bench        16 of 16 items passed, 37 s
    PASS  coverage     5 of 5 items passed, 40 s
    PASS  mutants      2 of 2 items passed, 230 s
    figures: bench_requests_per_kcycle=177.69 bench_contexts=48 bench_microinstructions_per_request=4.187 ...
    workload: 2199 handlers started, 2198 completed in 12370 cycles; goal 200.00 per kcycle

Mutants 28 of 30 (one other proved equivalent) and 19 of 20, as at release 2.1. The bench lane
does not judge the goals; the throughput ratio is a goal of the whole run (r39 below).

r39: ``make signoff``
---------------------

``make signoff THREADS=8`` from a clean clone of 3fdf9a1 with an empty build folder, with the
probe r40 beside it during the sign-off. It took 82 minutes 32 seconds (the sign-off command about 24 minutes, the 32 landings about
53) and exited 0. The flow rebuilt
r31's final DEF (``2a4aec58``). The sign-off command compared every figure with
``runs/signoff.csv`` (r31's):

.. code-block:: text

    PASS  ir           2 of 2 items passed, 900 s        (the workload's power alone)
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    figures: ... power_mw=24.804 period_ns=1 setup_slack_ns=0.026227 hold_slack_ns=0.009003 ... throughput_ratio=1.0661
    SIGNOFF PASS home_engine_1g: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's checks that follow passed with r31's figures:

.. code-block:: text

    32 passed, 0 failed                                   (floorplan; spare reach 16.90 um)
    SLOT PASS: outline, 1344 pins and 30 blockages as the reference
    PASS skew_clk_ss: 64.5 ps, at most 100 ps
    PASS slvt_share: 591 of 56375 cells, 1.0%
    gate enables: worst setup 56.2 ps at SS, worst hold 114.2 ps at FF, 34 gates
    SCAN SHIFT PASSED: 16 chains at 100 MHz
    RESET X CHECK PASSED: control outputs and SRAM clocks known for 400 cycles after reset
    17 passed, 0 failed                                   (bus plan)
    1338 ports of the block, 1338 of the model, 0 beyond 2.0 ps or unmatched   (SS and FF)

Then the IR drop with 2 mW added to every SRAM at the 32 landings, eight at a time
(``reports/ir_landings.rst`` of the build):

.. code-block:: text

    x (um)  y (um)  VDD (%)  VSS (%)  peak
    0       0       1.02     1.11     VSS at u_pipeline.u_context_store.g_register[5].u_bank.u_macro
    37.5    12.5    1.20     1.39     VSS at u_pipeline.u_context_store.u_header.u_macro
    32 of 32 landings read; worst 1.39% at offset (37.5, 12.5) um.

The table equals r32's (and r37's) line for line. Both bars of the requirements hold on 2.1's
layout: throughput 1.066 against 1.0, IR drop 1.39% at the worst landing against 3%.

r40: the IR bar on a bad input
------------------------------

``make check-ir-landings THREADS=1`` in /work/main on this session's build of the same final
DEF, 14 minutes 28 seconds, exit 0. The assumed landing with 12 mW on every SRAM in place of
2 mW ran, was read, and failed the bar, so the table exited 1:

.. code-block:: text

    FAIL  ir           0 of 2 items passed, 864 s
            fail drop/VDD: 4.1606 % (at most 3), 29.1 mV at u_pipeline.u_context_store.u_header.u_macro (172.052, 15.024)
            fail drop/VSS: 4.8203 % (at most 3), 33.7 mV at u_pipeline.u_context_store.g_register[4].u_bank.u_macro (136.9, 15.024)
    Missing or failed: x0_y0: fail, worst 4.82%
    IR PROBE PASSED: x0_y0: worst 4.82% beyond 3.0%, ir check fail
