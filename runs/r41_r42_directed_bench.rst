r41 and r42: the directed bench and its two faults
==================================================

Two one-line faults of the RTL passed every run of the locked bench and CI: the victim
pointer stepping down instead of up (``rtl/he_directory.sv``, the pointer's increment) and a
reset that sets ``ISSUED_HIGH`` to all ones (``rtl/he_core_registers.sv``). No run of the
locked bench reads a high half before its low half, and none checks which way a full set
gives up. The directed bench ``home_engine_directed_tb`` adds both checks (runs ``counters``
and ``victim_order``, described in the testbench cases' section Directed bench); the two
faults stand in ``tests/faults`` as the sign-off command's faults, each judged by ``make
directed``. No RTL, microcode or layout changed.

r41: CI
-------

``.ci/run`` in a clean clone of cf6905c with an empty ``HOME``, an empty build folder and only
``PATH``, ``HOME`` and ``FLOW_HOME`` set, the machine to itself: exit 0 in 5 minutes 59 seconds,
``8 passed, 0 failed``. The bench lane:

.. code-block:: text

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 8 s
    PASS  coverage     5 of 5 items passed, 63 s
    PASS  bench        16 of 16 items passed, 64 s
    PASS  mutants      2 of 2 items passed, 319 s
            note: lines: 100.0% by the design's own bench alone, which is what binds at a release
            note: branches: 100.0% by the design's own bench alone, which is what binds at a release
            note: all: 93.3% by the design's own bench alone, which is what binds at a release
    REGRESS PASS home_engine_1g (ci): 27 runs, 27 passed, 0 failed, 20 s at -j 6
    REGRESS PASS home_engine_1g (directed): 4 runs, 4 passed, 0 failed, 2 s at -j 6

Mutants 28 of 30 (one other proved equivalent) and 19 of 20, the same three survivors as r38;
the directed bench's runs catch none of them. Then the faults, after both lanes:

.. code-block:: text

    PASS  faults       2 of 2 items passed, 12 s

In the copy with ``victim_pointer_down`` planted (``make directed THREADS=2``):

.. code-block:: text

    regress: FAIL test=victim_order,seed=1,period_ns=1,...: BENCH FAIL cycle 34685: miss 1 (tag 9) evicted line 004700154d, expected way 1's line 004100034d (tag 1)
    regress: FAIL test=victim_order,seed=1,period_ns=1.3,...: BENCH FAIL cycle 26942: miss 1 (tag 9) evicted line 004700154d, expected way 1's line 004100034d (tag 1)
    REGRESS FAIL home_engine_1g (directed): 4 runs, 2 passed, 2 failed, 6 s at -j 2

The second miss into the full set took way 7 (tag 7) in place of way 1. With
``issued_high_reset_ones`` planted:

.. code-block:: text

    regress: FAIL test=counters,seed=1,period_ns=1,...: BENCH FAIL cycle 190: register 21 reads ffff after the power-on reset, expected 0000
    regress: FAIL test=counters,seed=1,period_ns=1.3,...: BENCH FAIL cycle 146: register 21 reads ffff after the power-on reset, expected 0000
    REGRESS FAIL home_engine_1g (directed): 4 runs, 2 passed, 2 failed, 6 s at -j 2

The clean copy passed ``make directed`` (4 of 4) in the same check. The read after the core
reset was not seen to fail on its own: the planted fault already fails at the first read.

r42: ``make signoff``
---------------------

``make signoff THREADS=8`` from a clean clone of cf6905c with an empty build folder: exit 0 in
99 minutes 29 seconds. The flow rebuilt r31's final DEF (``2a4aec58``). The sign-off command,
now with the two faults:

.. code-block:: text

    PASS  gatesim      24 of 24 items passed, 1345 s
    PASS  mutants      2 of 2 items passed, 1624 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       2 of 2 items passed, 13 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS home_engine_1g: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    figures: ... power_mw=24.804 period_ns=1 setup_slack_ns=0.026227 hold_slack_ns=0.009003 ... throughput_ratio=1.0661

Every figure as r39 (setup +26.2 ps, hold +9.0 ps, 24.804 mW, throughput ratio 1.0661); the
faults check is the 30th check passed (r39: 29, with no fault to plant). The own checks passed
as in r39 (floorplan 32 of 32, clocks 5 of 5, the bus plan 17 of 17, scan shift through 16
chains, reset X), and the IR drop with 2 mW per SRAM read 32 of 32 landings within 3%, worst
1.39% at offset (37.5, 12.5) um, as r39. The gate-level simulation runs the locked bench's
twelve runs alone (24 items: two netlists); the directed bench is not run on gates.
