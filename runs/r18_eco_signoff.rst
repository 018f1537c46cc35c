r18: first sign-off of the ECO level
====================================

The level ``home_engine_eco1`` was signed off twice on the build of r14's repeat: once on
trial f of r17 (the layout with M1 to M7 changed), which failed, and once on the ECO's
layout (trial h) after the fixes below, which passed and recorded the level's figures in
``runs/signoff.csv``.

First run: equivalence undecided
--------------------------------

.. code-block:: text

    SIGNOFF FAIL home_engine_eco1 (not signed off): 29 passed; failed: equiv, record
    error registers 169 of 12808 registers' next states are undecided:
          u_pipeline.u_directory.victim_pointer[0], ... wb_correct, wb_error_way[0] and 164 more
    error macros 16 of 3126 macro inputs are undecided: ...g_way[7].u_way.u_macro/wd_in[121], ...

Every undecided point lies in the directory's read and check logic: the 128 bits of
``wb_word``, the syndrome, error way, victim pointer and correction flags, the check bits 121
and 127 of each way's write word, and the execute stage's write-back registers that a read
error cancels. These are the points that sign-off's proof against the RTL leaves to random
cycles on release 1.1 too (253 points, README). The check compares the ECO's final netlist,
which keeps 1.1's gates, with the patched RTL synthesized anew, and that synthesis builds the
wide XOR networks in another structure.

Three synthesis runs of trial RTL showed why. Plumbing the new port alone, with no new logic,
gave 1.1's netlist byte for byte. The register and read mux of bit 4 without the port from the
directory changed 518,584 lines of the netlist, and the same logic in a module kept apart by
synthesis changed 659,433: any change of logic re-forms the whole netlist. A run of the
equivalence check alone with ``patience = 8`` proved all 6 items in 711 s, so the ECO's
configuration sets that value, with its reason.

The project's own equivalence tool was tried on the same pair (final ECO netlist against the
patched RTL), once with the patched synthesis' stages as hints and once with 1.1's. Both ended
INCONCLUSIVE after about 500 s without a relation between the registers, so the ECO level has
no proof by the project's tool; the sign-off's ``equiv`` and ``rtl`` checks stand.

``record`` failed since ``runs/signoff.csv`` held no figure of the new level, as expected.

The project's checks after it found two faults of their own:

- ``make check-final``: ``FAIL routing_layers: top signal routing layer M4``. The ECO script
  set the signal layers to M2 to M4 for its routing and wrote the database with that setting.
  It now sets the flow's range back before writing.
- ``make scan-shift`` stopped with ``key "D" not known in dictionary``: the count of spare
  flops that an ECO took read the D pin of every spare cell, also of the tie cells. It now
  reads it of flops alone.

Second run: SIGNOFF PASS
------------------------

On the ECO's layout, with ``patience = 8``, ``make LEVEL=home_engine_eco1 signoff-level
SIGNOFF_ARGS=--record``:

.. code-block:: text

    PASS  frozen       20 of 20 items passed
    PASS  equiv        6 of 6 items passed, 799 s
    PASS  gatesim      24 of 24 items passed
    PASS  faults       1 of 1 items passed
    PASS  goals        9 of 9 items passed
            note: nets_rerouted = 26, with no bound
    SIGNOFF PASS home_engine_eco1: 30 passed; not applicable: antenna, rebuilt, levels, record

The project's checks all passed on the ECO level: floorplan, layers and spare cells 32 of 32,
clocks and SLVT share 5 of 5, scan shift through all 16 chains (chain 5 now 840 flops and not
inverting, was 839 and inverting), outputs known after reset, bus plan 17 of 17, and the
timing models against the block (1,338 ports, none beyond 2 ps, at SS and FF).

.. list-table:: Figures against release 1.1 (r14, same build)
   :header-rows: 1

   * - figure
     - 1.1
     - ECO level
   * - setup slack (sign-off, SS)
     - +57.0 ps
     - +57.0 ps
   * - hold slack (sign-off, FF)
     - +1.6 ps
     - +1.2 ps, the same path (``scan_in[3]`` into a resume register's SI)
   * - power at the workload
     - 94.107 mW
     - 94.107 mW
   * - timed endpoints
     - 57,941
     - 57,945
   * - wire length
     - 809,058 um
     - 809,492 um
   * - synthesized cells
     - 47,819
     - 48,396 (the patched RTL synthesized anew)

The hold path's 0.4 ps moved with the port budget's reference, the mean clock arrival of the
registers, which now counts the ECO's register; nothing on the path changed.

The bench on 1.1's RTL
----------------------

The test change, applied to a clean clone of 1.1 (395c9b9) with 1.1's RTL, makes the ``ecc`` run
fail at its first check, as it must:

.. code-block:: text

    fail run/test=ecc: BENCH FAIL cycle 28272: STATUS reads 0007 after two corrections,
                       corrected should be 1

While the checks were still a run of their own (``corrected``, r17), scratch copies of the
patched RTL with the clear winning over the set, a dropped correction that sets the bit, no
clear by reset, a clear by any read, no clear at all, or an uncorrectable error that sets the
bit each made it fail. Those copies were not run again after the checks moved into ``ecc``.
The sign-off's fault, which takes the RTL change back out, fails the ``ecc`` run in every
whole run of the level.
