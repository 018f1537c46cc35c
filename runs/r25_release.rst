r25: release runs of 1.3, three levels
======================================

``signoff run signoff/<level>.toml --release -j 7`` for each level on r24's build (clean clone
of d8dad08, design commit 2fab9b3), two at a time: 1.1 beside ECO 1's rerun of r24, then ECO 2
beside 1.1, then ECO 1 beside ECO 2.

.. code-block:: text

    SIGNOFF PASS home_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS home_engine_eco1: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS home_engine_eco2: 31 passed; not applicable: antenna, rebuilt, levels

.. list-table::
   :header-rows: 1

   * - level
     - time
     - equivalence
     - record
   * - ``home_engine`` (1.1)
     - 24 min 58 s
     - 6 of 6, 186 s
     - 22 of 22 figures within their bounds of r24's
   * - ``home_engine_eco1`` (1.2)
     - 28 min 15 s
     - 6 of 6, 938 s
     - 22 of 22
   * - ``home_engine_eco2`` (1.3)
     - 28 min 48 s
     - 6 of 6, 1,126 s
     - 22 of 22

Every recorded figure is within its bound of r24's, and the timing and power figures are equal:
setup +57.0 ps at SS on all three, hold +1.55, +1.18 and +1.02 ps at FF, power 94.107, 94.107
and 94.108 mW, synthesis 47,819, 48,396 and 48,379 cells. ``signoff/pending`` is empty, so nothing is open. ECO 2's
``frozen`` table held 20 of 20 items against ECO 1's final DEF, its goals 10 of 10 (7 nets
rerouted), and its fault, the change taken back out, failed the bench as it must.
