r36: rebuild of the released levels with release 2.0
====================================================

``make released THREADS=4`` in the working tree at da63435 (with the uncommitted documents of
release 2.1, which the target does not read) on the new machine, with an empty build folder,
beside r34 and r35 and, from its second sign-off on, the IR landings of r37. It took 2 hours
36 minutes.

It exported 2fab9b3 (release 1.3's design commit, for 1.1, 1.2 and 1.3) and 5895e9a (release
2.0's), derived each bench and rebuilt all four levels to their closing runs' final DEFs:

.. code-block:: text

    derived bench: equal to the bench of 2fab9b3, file by file (5 files)
    derived bench: equal to the bench of 5895e9a, file by file (5 files)
    home_engine: final DEF 7056d81f5461d571d3512b53118b76c6, as its closing run
    home_engine_eco1: final DEF 5c66736d08658e9a01ef0224cbcf6219, as its closing run
    home_engine_eco2: final DEF 6907f8864fab7511612d45ffbcb1af5b, as its closing run
    home_engine_1g: final DEF d695d205b0e23b7dc2ccdccd6bcd49b3, as its closing run

Then each level was signed off against today's lock, one at a time, and checked with its design
commit's own checks:

.. code-block:: text

    === home_engine
    SIGNOFF PASS home_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    own checks: no failure printed
    === home_engine_eco1
    SIGNOFF PASS home_engine_eco1: 31 passed; not applicable: antenna, rebuilt, levels
    own checks: no failure printed
    === home_engine_eco2
    own checks: no failure printed
    === home_engine_1g
    SIGNOFF PASS home_engine_1g-2.0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    own checks: no failure printed
    make: *** [Makefile:452: released] Error 1

Release 2.0 (``home_engine_1g-2.0``) passed with the record, 22 of 22 items, so its figures are
r27's: setup +14.6 ps at SS, hold +12.5 ps at FF, 104.1 mW, 48,431 cells in synthesis. Its own
checks passed, the hub slot included (``SLOT PASS: outline, 1344 pins and 30 blockages as the
reference``; clock spread 93.0 ps; SLVT 1.3%; scan shift through 16 chains; bus plan 17 of 17;
timing models 1,338 ports within 2 ps). Releases 1.1 and 1.2 passed with their records (22 of
22 each), and their own checks passed.

Release 1.3's sign-off (``home_engine_eco2``) gave no verdict: the kernel stopped it for want of
memory (``Out of memory: Killed process ... (python3) ... anon-rss:8887676kB``) while seven IR
landings of r37 ran beside it, 3.4 GB each, so the target exited with an error. The IR landings
should not have been started beside a sign-off at seven; the README's figure (eight fit a 47 GB
machine with nothing else on it) says as much. Its own checks had passed. Its sign-off was run
again alone, with the target's own command, on the same build:

.. code-block:: text

    signoff run build/released/config/home_engine_eco2/home_engine_eco2.toml \
      --out build/signoff/released_home_engine_eco2 -j 8 > build/signoff_released_home_engine_eco2.log

It took 27 minutes 57 seconds, alone on the machine, and exited 0:

.. code-block:: text

    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS home_engine_eco2: 31 passed; not applicable: antenna, rebuilt, levels

So all four released levels are signed off against today's lock from their design commits,
with their final DEFs and their records of r24 and r27, and every one passed its own checks.
The target as a whole did not exit 0 in this run, for the reason above.
