r22: ECO 2's tests, the seed regression, the workaround and ECO 2's first sign-off
==================================================================================

This run records the verification that would have caught the fault of run r21, the
workaround microcode for silicon of 1.1 and 1.2, and the first sign-off of ECO 2
(``home_engine_eco2``) in the working build, whose 1.1 and 1.2 came from run r19.

Directed case
-------------

ECO 2's test change adds a case at the end of run ``acks``. Line 0x0043000996 is shared by
nodes 0 to 7, request credits are held back, and node 40's GETX runs on context 0: its INVs
to nodes 0 to 3 leave at cycles 88081 to 88084 on the four credits, so four INVs stay under
way. At 88183 the GETX of node 20, the only sharer of line 0x0043000997, runs on context 1,
and its multicast has an empty mask. Then lines 0x00430009a0 to 0x00430009a7, held in M,
get GETS from nodes 40 to 47, four RECALL_S fill the request queue, and at 88570 the upgrade
of node 21, the only sharer of line 0x0043000998, issues another empty multicast. Besides the
reference model, the case checks that every INV of the first multicast carries its line and
context, that each of the eight sharers gets one INV, that INVs were still held when the
empty multicast came, that four recalls were queued, and that every owner gets its own
RECALL_S. It prints::

    acks: empty multicasts at edges 88183 and 88570, beside 4 held INVs and 4 queued recalls

.. list-table::
   :header-rows: 1

   * - RTL
     - run ``acks``
   * - 1.2 (rtl/ with ECO 1's patch)
     - ``BENCH FAIL cycle 88235: INV to a node that is not a sharer: line 0043000997 node 4``
   * - 1.2, reference model off (scratch)
     - the case's own check: ``INV 4 of line 0043000996 from context 0 left for line
       0043000997 from context 1 to node 4``
   * - 1.2 with the first variant taken out (scratch)
     - the head RECALL_S to node 34 leaves as an INV to node 0 for line 0043000998
   * - ECO 2
     - ``BENCH PASS``; nodes 4 to 7 get their INVs for line 0x0043000996 at 88235 to 88238
   * - ECO 2 with its fault patch
     - fails as 1.2

Only the directed case reaches the full queue: in 348 runs of a later review, every empty
multicast that met a full request queue came from it, and none from a random run.

The twelve runs took 18.9 s and 23.0 s together in two Verilator builds on a loaded machine
(21.6 s before the case). The sign-off's bench check on ECO 2 below gave 16 of 16 items.

Seed regression
---------------

``make regress LEVEL=<level> THREADS=8`` builds the level's bench once and runs 1,112 runs:
every run at seeds 1 to 8 and core periods 0.9, 1.0, 1.05, 1.111, 1.2, 1.3, 1.4, 1.5 and 1.6
ns; ``random`` at seeds 1 to 64; every run at seeds 1 to 4 with the ring clock at 10 ns from
0.0 and 6.2 ns, and at 9.3 and 12.1 ns from 3.7 ns. A run passes when its last line is
``BENCH PASS`` with no failure or error line and exit 0; a time-out or a crash fails.

.. list-table::
   :header-rows: 1

   * - level
     - microcode
     - result
   * - ``home_engine_eco1`` (1.2)
     - shipped
     - ``REGRESS FAIL home_engine_eco1 (full): 1112 runs, 1049 passed, 63 failed, 381 s at -j 8``
   * - ``home_engine_eco1`` (1.2)
     - ``ucode/workaround.hex``
     - ``REGRESS PASS home_engine_eco1 (full): 1112 runs, 1112 passed, 0 failed, 1139 s at -j 3``
   * - ``home_engine_eco2`` (1.3)
     - shipped
     - ``REGRESS PASS home_engine_eco2 (full): 1112 runs, 1112 passed, 0 failed, 424 s at -j 8``

Every one of the 63 failures on 1.2 is the reference model's "INV to a node that is not a
sharer": reload 28, random 22, reset_ring 7, reset_core 4 and ecc 2; 23 at 1.111 ns and 40 at
the other core periods; 10 with another ring clock. ``random`` fails at 1.111 ns for seeds 2,
4, 8, 10, 19, 21, 26, 53, 60 and 64. The table's rows for r21's cases::

    test=random      2   1.111  10 / 3.7  FAIL  BENCH FAIL cycle 49285: INV to a node that is not a sharer: line 0045000f07 node 2 ...
    test=random      4   1.111  10 / 3.7  FAIL  BENCH FAIL cycle 36364: INV to a node that is not a sharer: line 0042000628 node 26 ...
    test=random      8   1.111  10 / 3.7  FAIL  BENCH FAIL cycle 33558: INV to a node that is not a sharer: line 0047001518 node 39 ...
    test=random      10  1.111  10 / 3.7  FAIL  BENCH FAIL cycle 36702: INV to a node that is not a sharer: line 004100033a node 21 ...
    test=reload      1   1      10 / 3.7  FAIL  BENCH FAIL cycle 35748: INV to a node that is not a sharer: line 004000007e node 58 ...
    test=reload      1   1.05   10 / 3.7  FAIL  BENCH FAIL cycle 35571: INV to a node that is not a sharer: line 0041000338 node 25 ...
    test=reset_ring  1   1.2    10 / 3.7  FAIL  BENCH FAIL cycle 33591: INV to a node that is not a sharer: line 0045000f26 node 1 ...
    test=random      1   1.3    10 / 3.7  FAIL  BENCH FAIL cycle 38619: INV to a node that is not a sharer: line 004a001e0d node 63 ...
    test=ecc         1   1.111  12.1 / 3.7  FAIL  BENCH FAIL cycle 63434: INV to a node that is not a sharer: line 004300094b node 33 ...

``make regress-ci`` takes 27 of the runs (the twelve at 1.3 ns and ``random`` seeds 1 to 8 at
1.111 and 1.3 ns) in about 15 s. On 1.2 it fails 6 (``random`` seeds 2, 4 and 8 at 1.111 ns
and 1, 3 and 5 at 1.3 ns), and on ECO 2 it passes. The runner's own verdicts were seen to
fail on a stand-in bench that timed out, crashed, printed a line after ``BENCH PASS``, printed
an error before it, exited 3 with it, or printed nothing.

Assertions
----------

On 1.2's enable, ``slot_free`` fails at the overwrite itself (random seeds 2 and 4 at 54227000
and 40298000 ps), and ``multicast_header_held``, with ``slot_free`` taken out, fails one cycle
later. With the fix, 41 runs (the twelve, ``random`` seeds 2 to 24 and six runs at other
periods) and the regression pass with both.

Workaround microcode
--------------------

``ucode/workaround.hex`` tests the sharers but the requester in the GETX hit in S and, when
there are none, waits for memory alone. On 1.2's RTL it passes the whole regression (above),
and on 1.1's RTL the twelve runs and r21's eight cases, which fail there with the shipped
handlers. Its cost, on 1.2's RTL at 1.111 ns (run ``workload``): 4.612 against 4.193
microinstructions a request, and 174.13 against 177.70 requests per 1,000 cycles, seed 1;
the mean of seeds 1 to 8 is 4.59 against 4.19 and 175.4 against 177.8. The GETX hit in S runs
8 instructions in place of 5, and the image has 304 words in place of 288.

First sign-off of ECO 2
-----------------------

``make LEVEL=home_engine_eco2 signoff-level THREADS=6 SIGNOFF_ARGS=--record`` in the working
build (1.1 and 1.2 from run r19), while other runs loaded the machine::

    SIGNOFF FAIL home_engine_eco2 (not signed off): 28 passed; failed: equiv, faults;
    not applicable: antenna, rebuilt, levels, record

- ``frozen`` passed 20 of 20 against ECO 1's final DEF, and ``goals`` 10 of 10: no cell
  added, removed, moved or resized, five nets rerouted.
- Setup +57.0 ps at SS and hold +1.24 ps at FF (1.2: +1.18 ps), power 94.108 mW, wire length
  809,522 um (+30 um); the bench 16 of 16, gatesim 24 of 24, coverage and mutants passed. The
  project's checks passed (floorplan 32 of 32, clocks 5 of 5, bus plan 17 of 17, scan shift
  and reset).
- ``faults`` failed because ``eco/eco2/rtl.patch`` gained the assertion
  ``multicast_header_held`` during the run, and the fault patch, written for the new change,
  no longer applied to the copy that the run had patched. Both are consistent in r23.
- ``equiv`` left 7 of 12,808 registers undecided at ``patience = 8``:
  ``u_pipeline.u_execute.wb_bank[5]``, ``wb_bank[6]``, ``wb_release``, ``wb_release_pc[0]``,
  ``[1]`` and two more. ECO 2's new synthesis builds them in another structure than 1.1's.
  The checker's last step, run by hand on its own problem file, proved the seven points
  unsatisfiable in 7.6 s at a conflict limit of 400,000, and the whole problem in 1,066 s
  (every one of 13,609 outputs) at that limit, eight times the run's. ECO 2's configuration
  now sets ``patience = 64``.

The figures were written to ``runs/signoff.csv`` for ECO 2.
