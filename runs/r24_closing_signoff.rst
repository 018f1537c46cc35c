r24: closing sign-off of release 1.3, three levels
==================================================

``make signoff THREADS=7 SIGNOFF_ARGS=--record`` from a clean clone of d8dad08 (design commit
2fab9b3) with an empty build folder. It built release 1.1 to GDS and its views, then ECO 1 on
1.1's final database, then ECO 2 on ECO 1's, each with its views and patched synthesis, and
signed the three levels off two at a time, 7 threads each, in 44 minutes 46 seconds.

.. code-block:: text

    SIGNOFF PASS home_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS home_engine_eco2: 30 passed; not applicable: antenna, rebuilt, levels, record
    (home_engine_eco1: the sign-off's process was killed by the kernel for want of memory)

ECO 1's sign-off ran beside 1.1's while the seed regression and a review's simulations also
ran on the machine, and the kernel stopped it (11 GB resident). It was run again alone in the
same build with the same command, ``make LEVEL=home_engine_eco1 signoff-level THREADS=7
SIGNOFF_ARGS=--record``, in 29 minutes 12 seconds:

.. code-block:: text

    SIGNOFF PASS home_engine_eco1: 30 passed; not applicable: antenna, rebuilt, levels, record

``record`` is not applicable, since the run wrote each level's figures to ``runs/signoff.csv``;
the release runs r25 compare with them. The clone's only changed file was that table.

The three final DEFs repeat: 1.1 ``7056d81f`` (as r14), ECO 1 ``5c66736d`` (as r18) and ECO 2
``6907f886`` (as the trial of the second form in r23). The project's checks passed on every
level: floorplan, layers and spare cells 32 of 32, clocks and SLVT share 5 of 5, scan shift
through all 16 chains, outputs known after reset, bus plan 17 of 17, and the timing models
against the block (1,338 ports, none beyond 2 ps, at SS and FF).

ECO 2
-----

.. list-table:: Cells taken (``reports/eco_cells.rpt`` lists ECO 1's as well)
   :header-rows: 1

   * - cluster
     - cells
     - at (um)
   * - spare_29
     - NOR2x1, NAND2x1, INVx4
     - about (93.0, 66.4)

- ``frozen`` 20 of 20 against ECO 1's final DEF; ``goals`` 10 of 10: no cell added, removed,
  moved or resized, 7 nets rerouted (at most 7): the three new nets, ``_027268_`` (the
  slot write net, which lost six pins), ``_021278_`` (``multicast_active_q``, tapped 52 um from
  the cluster), ``_027279_`` (``count_q[0][2]``, 7.5 um) and ``spare_29_tie_lo``.
- ``equiv`` 6 of 6 in 1,114 s, every point proved; ``rtl`` 7 of 7 with 239 points on random
  runs, as ECO 1; ``gatesim`` 24 of 24; ``faults`` 1 of 1 (the bench fails with the change
  taken out); ``bench`` 16 of 16 with the directed case.
- Timing at sign-off: setup +57.0 ps at SS (``above_q[1]`` to the fetch bank's address, as
  1.1), hold +1.02 ps at FF (``scan_in[3]`` to a resume register's SI, the same path as 1.1's +1.55 ps and 1.2's +1.18 ps), shift
  setup +172.3 ps as 1.2. Power 94.108 mW, IR drop 1.586% (VDD) and 1.874% (VSS), as 1.2.
- Synthesis of the patched RTL: 48,379 cells (48,223 logic cells), against ECO 1's 48,396.

Paths of ECO 2 on the sign-off's parasitics (``make eco-paths`` on each level of this build,
the figures before with ``LEVEL=home_engine_eco1 ECO_REPORTS=build/home_engine_eco2/reports``):

.. list-table::
   :header-rows: 1

   * - net or cell
     - setup at SS before (ps)
     - after (ps)
     - hold at FF before (ps)
     - after (ps)
   * - ``_021278_`` (``multicast_active_q``, tapped 52 um away)
     - 203.5
     - 149.1
     - 98.5
     - 115.3
   * - ``_027268_`` (slot write)
     - 171.3
     - 180.3
     - 105.1
     - 102.4
   * - ``_027279_`` (``count_q[0][2]``)
     - 790.1
     - 538.8
     - 79.9
     - 89.6
   * - the three new cells, worst
     -
     - 255.0
     -
     - 121.6

The script's own timer gives the block's worst as +56.2 ps setup and +6.4 ps hold on both
levels; the sign-off's figures above (+57.0 and +1.02 ps) are the ones that count. The long tap
costs 54 ps on ``multicast_active_q``'s worst path, which keeps 149 ps.

Seed regression
---------------

On the second form, at d8dad08's sources in the working build (``make regress
LEVEL=home_engine_eco2 THREADS=4``)::

    REGRESS PASS home_engine_eco2 (full): 1112 runs, 1112 passed, 0 failed, 616 s at -j 4

On 1.1 (``LEVEL=home_engine``) the regression was stopped after about 300 of its 1,112 runs, to
free memory for the sign-off; 18 had failed by then, every one with "INV to a node that is not
a sharer".
