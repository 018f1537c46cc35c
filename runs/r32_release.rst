r32: release run of 2.1
=======================

``signoff run signoff/home_engine_1g.toml --release --out build/signoff/release_home_engine_1g -j
8`` in the clean clone of r31, on r31's build, in about 27 minutes, at first beside a rebuild of
the released levels, which was stopped after three minutes so that the two would not run the
machine out of memory (it ran again as r33, below). The release bars leave nothing open, and the
project has no list of open items.

.. code-block:: text

    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS home_engine_1g: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every recorded figure equals r31's in ``runs/signoff.csv``: setup +26.2 ps, hold +9.0 ps,
24.804 mW (goal at most 35 mW), 177.69 requests per 1,000 cycles, 4.187 microinstructions a
request, write-back 4 and wake 3 cycles, 48,748 cells in synthesis, 9,447.8 um2 of standard
cells.

IR drop at all 32 landings
--------------------------

``make ir-landings`` on r31's final DEF (``2a4aec58``) in the same clone, four and later seven
at a time beside the release run and the rebuild of r33, each landing with 2 mW added to every
SRAM on top of its workload power (the specification's figure for an active SRAM, design review
Q6), about 13 minutes a landing. Every landing holds 3% on both rails: 1.02% (VDD) and 1.11%
(VSS) at the origin, 1.03% at the best landing, offset (62.5, 37.5) um, and 1.39% at the worst,
offset (37.5, 12.5) um, at the context-store banks of the south band (2.0 in r28, without the
added 2 mW and with every SRAM clock running: 2.08%, 1.91% and 2.51%). The sign-off's own IR
check at the workload power alone reads 0.55% and 0.49% (r31).

.. list-table::
   :header-rows: 1

   * - x (um)
     - y (um)
     - VDD (%)
     - VSS (%)
     - peak
   * - 0
     - 0
     - 1.02
     - 1.11
     - VSS at ``u_pipeline.u_context_store.g_register[5].u_bank.u_macro``
   * - 0
     - 12.5
     - 1.16
     - 1.23
     - VSS at ``u_pipeline.u_context_store.g_register[4].u_bank.u_macro``
   * - 0
     - 25
     - 1.15
     - 0.88
     - VDD at ``u_pipeline.u_context_store.g_register[5].u_bank.u_macro``
   * - 0
     - 37.5
     - 1.10
     - 0.89
     - VDD at ``u_pipeline.u_context_store.g_register[4].u_bank.u_macro``
   * - 12.5
     - 0
     - 1.03
     - 1.10
     - VSS at ``u_pipeline.u_context_store.g_register[6].u_bank.u_macro``
   * - 12.5
     - 12.5
     - 1.13
     - 1.21
     - VSS at ``u_pipeline.u_context_store.g_register[5].u_bank.u_macro``
   * - 12.5
     - 25
     - 1.26
     - 0.85
     - VDD at ``u_pipeline.u_context_store.u_header.u_macro``
   * - 12.5
     - 37.5
     - 1.17
     - 0.90
     - VDD at ``u_pipeline.u_context_store.g_register[6].u_bank.u_macro``
   * - 25
     - 0
     - 1.06
     - 1.17
     - VSS at ``u_pipeline.u_context_store.u_header.u_macro``
   * - 25
     - 12.5
     - 1.16
     - 1.29
     - VSS at ``u_pipeline.u_context_store.u_header.u_macro``
   * - 25
     - 25
     - 1.11
     - 1.02
     - VDD at ``u_pipeline.u_context_store.u_header.u_macro``
   * - 25
     - 37.5
     - 1.13
     - 1.08
     - VDD at ``u_pipeline.u_context_store.u_header.u_macro``
   * - 37.5
     - 0
     - 1.09
     - 1.25
     - VSS at ``u_pipeline.u_context_store.u_header.u_macro``
   * - 37.5
     - 12.5
     - 1.20
     - 1.39
     - VSS at ``u_pipeline.u_context_store.u_header.u_macro``
   * - 37.5
     - 25
     - 1.07
     - 1.03
     - VDD at ``u_pipeline.u_context_store.u_header.u_macro``
   * - 37.5
     - 37.5
     - 1.11
     - 1.12
     - VSS at ``u_pipeline.u_context_store.g_register[3].u_bank.u_macro``
   * - 50
     - 0
     - 1.09
     - 0.95
     - VDD at ``u_pipeline.u_context_store.g_register[4].u_bank.u_macro``
   * - 50
     - 12.5
     - 1.19
     - 1.11
     - VDD at ``u_pipeline.u_context_store.g_register[4].u_bank.u_macro``
   * - 50
     - 25
     - 1.11
     - 0.95
     - VDD at ``u_pipeline.u_context_store.u_header.u_macro``
   * - 50
     - 37.5
     - 1.04
     - 1.03
     - VDD at ``u_pipeline.u_context_store.u_header.u_macro``
   * - 62.5
     - 0
     - 1.18
     - 0.98
     - VDD at ``u_pipeline.u_context_store.g_register[6].u_bank.u_macro``
   * - 62.5
     - 12.5
     - 1.28
     - 1.09
     - VDD at ``u_pipeline.u_context_store.g_register[5].u_bank.u_macro``
   * - 62.5
     - 25
     - 1.16
     - 0.96
     - VDD at ``u_pipeline.u_context_store.g_register[3].u_bank.u_macro``
   * - 62.5
     - 37.5
     - 1.03
     - 1.02
     - VDD at ``u_pipeline.u_context_store.g_register[1].u_bank.u_macro``
   * - 75
     - 0
     - 1.14
     - 1.18
     - VSS at ``u_pipeline.u_context_store.g_register[2].u_bank.u_macro``
   * - 75
     - 12.5
     - 1.24
     - 1.31
     - VSS at ``u_pipeline.u_context_store.g_register[2].u_bank.u_macro``
   * - 75
     - 25
     - 1.07
     - 1.01
     - VDD at ``u_pipeline.u_context_store.g_register[4].u_bank.u_macro``
   * - 75
     - 37.5
     - 1.04
     - 1.09
     - VSS at ``u_pipeline.u_context_store.u_header.u_macro``
   * - 87.5
     - 0
     - 1.12
     - 1.23
     - VSS at ``u_pipeline.u_context_store.g_register[3].u_bank.u_macro``
   * - 87.5
     - 12.5
     - 1.23
     - 1.35
     - VSS at ``u_pipeline.u_context_store.g_register[3].u_bank.u_macro``
   * - 87.5
     - 25
     - 1.08
     - 1.02
     - VDD at ``u_pipeline.u_context_store.g_register[5].u_bank.u_macro``
   * - 87.5
     - 37.5
     - 1.07
     - 1.15
     - VSS at ``u_pipeline.u_context_store.u_header.u_macro``

32 of 32 landings read; worst 1.39% at offset (37.5, 12.5) um.

The landings' logs went with the replaced machine; r37 ran them again on the new machine and
wrote the same table (``runs/r34_r35_repeat.rst``).

Rebuild of the released levels (r33)
------------------------------------

``make released THREADS=4`` in the working tree at 601ae56, alone apart from this release run's
first minutes and the IR landings above. It derived the 900 MHz levels' bench from the locked
bench (equal to 2fab9b3's, file by file), took 2.0's as it stands (equal to 5895e9a's), and
rebuilt all four levels to their closing runs' final DEFs (``7056d81f``, ``5c66736d``,
``6907f886`` and ``d695d205``). Its sign-offs ran one at a time: ``home_engine`` (1.1)
``SIGNOFF PASS`` with 29 passed (record 22 of 22), ``home_engine_eco1`` (1.2) and
``home_engine_eco2`` (1.3) ``SIGNOFF PASS`` with 31 passed, and the own checks of 2fab9b3 passed
on all three. The machine was shut down while release 2.0's sign-off (``home_engine_1g-2.0``)
was running, after 25 of its checks had passed, so r33 gives no verdict on 2.0; its logs went
with the machine, and the figures above were read from them before it stopped. The rebuild ran
again on the new machine as r36 (``runs/r36_released.rst``).

