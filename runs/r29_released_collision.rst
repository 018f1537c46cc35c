r29: rebuild of the released levels with release 2.0, stopped
=============================================================

``make released THREADS=7`` on the working tree at dadacfb with the change that adds release
2.0 (landed as 828cedb), with an empty ``build/released``. It exported 2fab9b3 and 5895e9a, built
all four levels and found every final DEF equal to its closing run's::

    home_engine: final DEF 7056d81f5461d571d3512b53118b76c6, as its closing run
    home_engine_eco1: final DEF 5c66736d08658e9a01ef0224cbcf6219, as its closing run
    home_engine_eco2: final DEF 6907f8864fab7511612d45ffbcb1af5b, as its closing run
    home_engine_1g: final DEF d695d205b0e23b7dc2ccdccd6bcd49b3, as its closing run

The sign-offs did not complete. While the first was running, ``make -n released`` was given in
the same tree to look at the recipe. Make runs a recipe line that holds ``$(MAKE)`` even under
``-n``, and the whole loop of the target is one such line, so a second set of sign-offs started
on the same output folders. With the closing run r31 of 2.1 running too, the kernel ran out of
memory and stopped two sign-off processes; the other runs then refused the busy folders
(``SIGNOFF ERROR: another run is using ...``). Only ``home_engine`` completed once
(``SIGNOFF PASS home_engine: 29 passed``), in a log that the second run also wrote.

No figure of this run is used. The sign-offs were run again by r33, alone. A dry run of
``make released`` must not be used to read its recipe; the Makefile is the place to read it.
