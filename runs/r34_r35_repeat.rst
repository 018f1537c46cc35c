r34, r35 and r37: sign-off, release run and IR landings of 2.1, repeated on a new machine
=========================================================================================

The machine of r31 to r33 was replaced before their records landed, and its build folders and
logs went with it. The records of r31 and r32 were written from those logs while they stood;
these three runs make the same results again from committed files alone, on the new machine.

r34: ``make signoff``
---------------------

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` from a clean clone of da63435 (design commit
57a90d9; the commits after it add run records, documents and tool notes) with an empty build
folder, beside the rebuild of the released levels (r36, four threads). It took 24 minutes 57
seconds and exited 0.

.. code-block:: text

    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    figures: ... power_mw=24.804 period_ns=1 setup_slack_ns=0.026227 hold_slack_ns=0.009003 ...
    SIGNOFF PASS home_engine_1g: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures that it wrote to ``runs/signoff.csv`` are r31's, digit for digit (the clone's file
was unchanged after the run), and the final DEF is r31's, ``2a4aec58``. The project's checks
passed as in r31:

.. code-block:: text

    spare cells: 72 clusters of 16 cells, 1152 cells, 129.1 um2, 1.47% of the standard-cell area
    PASS spare_reach: worst 16.90 um at 238.0 57.1 (at most 20 um)
    32 passed, 0 failed                                   (floorplan)
    SLOT PASS: outline, 1344 pins and 30 blockages as the reference
    PASS skew_clk_ss: 64.5 ps, at most 100 ps
    PASS slvt_share: 591 of 56375 cells, 1.0%
    5 passed, 0 failed                                    (clocks)
    gate enables: worst setup 56.2 ps at SS, worst hold 114.2 ps at FF, 34 gates
    SCAN SHIFT PASSED: 16 chains at 100 MHz
    RESET X CHECK PASSED: control outputs and SRAM clocks known for 400 cycles after reset
    17 passed, 0 failed                                   (bus plan)
    1338 ports of the block, 1338 of the model, 0 beyond 2.0 ps or unmatched   (SS and FF)

r35: release run
----------------

``signoff run signoff/home_engine_1g.toml --release --out build/signoff/release_home_engine_1g -j
8`` in the same clone on r34's build, beside the rebuild of the released levels (r36). It took 24
minutes 11 seconds and exited 0. The record compares every figure with ``runs/signoff.csv`` as
committed (r31's):

.. code-block:: text

    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS home_engine_1g: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Both runs give release 2.1's figures of r31 and r32 again: setup +26.2 ps at SS, hold +9.0 ps
at FF, 24.804 mW at the workload (goal at most 35 mW), 48,748 cells in synthesis, 9,447.8 um2
of standard cells.

r37: IR drop at all 32 landings
-------------------------------

``make ir-landings -j 7 THREADS=1`` in the same clone on r34's final DEF (``2a4aec58``), beside
the rebuild of the released levels (r36), in 74 minutes 47 seconds, exit 0. Each landing is one
run of the sign-off's IR check with 2 mW added to every SRAM on top of its workload power
(design review Q6). The table that it wrote (``reports/ir_landings.rst`` of the build) equals
r32's in ``runs/r32_release.rst`` line for line: 32 of 32 landings read, every one within 3% on
both rails, 1.02% (VDD) and 1.11% (VSS) at the origin, worst 1.39% at offset (37.5, 12.5) um.

Seven landings at 3.4 GB each beside a sign-off of 8 to 13 GB were too many: the kernel stopped
the sign-off of release 1.3 in r36 for want of memory (its record says more). The landings
themselves all completed.

