r28: release run of 2.0
========================

``signoff run signoff/home_engine_1g.toml --release --out build/signoff/release_home_engine_1g -j
8`` in the clean clone of r27, on r27's build, in 22 minutes 6 seconds. The release bars leave
nothing open, and the project has no list of open items.

.. code-block:: text

    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS home_engine_1g: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every recorded figure equals r27's in ``runs/signoff.csv``: setup +14.6 ps, hold +12.5 ps,
104.1 mW, 177.69 requests per 1,000 cycles, 4.187 microinstructions a request, write-back 4
and wake 3 cycles, 48,431 cells in synthesis, 9,534.6 um2 of standard cells.

The released 900 MHz levels passed against the same lock in run r26 (``make released``).

The protocol models ran on the same commit: ``make model`` gave ``protocol: PASS, 409005 states``
and ``pipeline: PASS, 11149089 states``, and ``model/run.sh variants`` saw each of the 17
switched-off rules fail (the last, ``pipeline_MULTICAST_TURN``, with ``assertion multicast
accepted out of the order of refusals``). The model checker was installed from the
distribution's package (rumur 2025.02.02) for this run, since the machine had none.

The IR drop at all 32 landings of the hub's bump grid was measured on the same final DEF
(``d695d205``) with ``make ir-landings`` in the working tree at 5895e9a, three and later eight
at a time, in about two hours beside the closing and release runs. Every landing holds 3% on
both rails: 2.08% at the origin (VSS), 1.91% at the best landing, offset (62.5, 37.5) um, and
2.51% at the worst, offset (87.5, 12.5) um, each at the context-store banks of the south band
(1.1 in r14: 1.87%, 1.73% and 2.27%, the worst at the same offset).

.. list-table::
   :header-rows: 1

   * - x (um)
     - y (um)
     - VDD (%)
     - VSS (%)
     - peak
   * - 0
     - 0
     - 1.76
     - 2.08
     - VSS at ``u_pipeline.u_context_store.g_register[4].u_bank.u_macro``
   * - 0
     - 12.5
     - 2.01
     - 2.29
     - VSS at ``u_pipeline.u_context_store.g_register[4].u_bank.u_macro``
   * - 0
     - 25
     - 2.15
     - 1.50
     - VDD at ``u_pipeline.u_context_store.g_register[4].u_bank.u_macro``
   * - 0
     - 37.5
     - 2.05
     - 1.53
     - VDD at ``u_pipeline.u_context_store.g_register[4].u_bank.u_macro``
   * - 12.5
     - 0
     - 1.90
     - 2.03
     - VSS at ``u_pipeline.u_context_store.g_register[5].u_bank.u_macro``
   * - 12.5
     - 12.5
     - 2.07
     - 2.24
     - VSS at ``u_pipeline.u_context_store.g_register[5].u_bank.u_macro``
   * - 12.5
     - 25
     - 2.24
     - 1.59
     - VDD at ``u_pipeline.u_context_store.g_register[5].u_bank.u_macro``
   * - 12.5
     - 37.5
     - 2.16
     - 1.68
     - VDD at ``u_pipeline.u_context_store.g_register[5].u_bank.u_macro``
   * - 25
     - 0
     - 1.99
     - 2.07
     - VSS at ``u_pipeline.u_context_store.g_register[6].u_bank.u_macro``
   * - 25
     - 12.5
     - 2.17
     - 2.31
     - VSS at ``u_pipeline.u_context_store.g_register[6].u_bank.u_macro``
   * - 25
     - 25
     - 2.02
     - 1.92
     - VDD at ``u_pipeline.u_context_store.g_register[5].u_bank.u_macro``
   * - 25
     - 37.5
     - 1.96
     - 2.03
     - VSS at ``u_pipeline.u_context_store.g_register[2].u_bank.u_macro``
   * - 37.5
     - 0
     - 2.05
     - 2.18
     - VSS at ``u_pipeline.u_context_store.u_header.u_macro``
   * - 37.5
     - 12.5
     - 2.25
     - 2.43
     - VSS at ``u_pipeline.u_context_store.u_header.u_macro``
   * - 37.5
     - 25
     - 1.93
     - 1.94
     - VSS at ``u_pipeline.u_context_store.g_register[4].u_bank.u_macro``
   * - 37.5
     - 37.5
     - 1.91
     - 2.11
     - VSS at ``u_pipeline.u_context_store.g_register[3].u_bank.u_macro``
   * - 50
     - 0
     - 2.04
     - 1.73
     - VDD at ``u_pipeline.u_context_store.g_register[4].u_bank.u_macro``
   * - 50
     - 12.5
     - 2.23
     - 1.94
     - VDD at ``u_pipeline.u_context_store.g_register[4].u_bank.u_macro``
   * - 50
     - 25
     - 2.04
     - 1.76
     - VDD at ``u_pipeline.u_context_store.g_register[2].u_bank.u_macro``
   * - 50
     - 37.5
     - 1.79
     - 1.92
     - VSS at ``u_pipeline.u_context_store.g_register[4].u_bank.u_macro``
   * - 62.5
     - 0
     - 2.18
     - 1.80
     - VDD at ``u_pipeline.u_context_store.g_register[5].u_bank.u_macro``
   * - 62.5
     - 12.5
     - 2.36
     - 2.01
     - VDD at ``u_pipeline.u_context_store.g_register[5].u_bank.u_macro``
   * - 62.5
     - 25
     - 2.16
     - 1.71
     - VDD at ``u_pipeline.u_context_store.g_register[3].u_bank.u_macro``
   * - 62.5
     - 37.5
     - 1.91
     - 1.87
     - VDD at ``u_pipeline.u_context_store.g_register[2].u_bank.u_macro``
   * - 75
     - 0
     - 1.98
     - 2.21
     - VSS at ``u_pipeline.u_context_store.g_register[2].u_bank.u_macro``
   * - 75
     - 12.5
     - 2.17
     - 2.44
     - VSS at ``u_pipeline.u_context_store.g_register[2].u_bank.u_macro``
   * - 75
     - 25
     - 2.01
     - 1.87
     - VDD at ``u_pipeline.u_context_store.g_register[4].u_bank.u_macro``
   * - 75
     - 37.5
     - 1.96
     - 1.94
     - VDD at ``u_pipeline.u_context_store.g_register[2].u_bank.u_macro``
   * - 87.5
     - 0
     - 1.93
     - 2.30
     - VSS at ``u_pipeline.u_context_store.g_register[3].u_bank.u_macro``
   * - 87.5
     - 12.5
     - 2.13
     - 2.51
     - VSS at ``u_pipeline.u_context_store.g_register[3].u_bank.u_macro``
   * - 87.5
     - 25
     - 2.02
     - 1.80
     - VDD at ``u_pipeline.u_context_store.g_register[5].u_bank.u_macro``
   * - 87.5
     - 37.5
     - 2.02
     - 2.00
     - VDD at ``u_pipeline.u_context_store.g_register[3].u_bank.u_macro``

32 of 32 landings read; worst 2.51% at offset (87.5, 12.5) um.

