r20: release runs of 1.2
========================

``signoff run signoff/<level>.toml --release`` for each level on r19's build (clean clone of
cae7ba6), which holds the release bars: nothing may be open.

.. code-block:: text

    SIGNOFF PASS home_engine_eco1: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS home_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Each level's record check compared its 22 figures with ``runs/signoff.csv``, r14's for
``home_engine`` and r18's for ``home_engine_eco1``, and found every one equal: setup +57.0 ps
in both, hold +1.6 ps and +1.2 ps, power 94.107 mW, 57,941 and 57,945 timed endpoints. The ECO
level's goals held at no cell added, removed, resized or moved and 26 nets rerouted.

The first release run of ``home_engine`` failed without a verdict. It ran beside the ECO
level's release run and two sessions of ``make eco-paths`` on another build, and the kernel
stopped its process for want of memory (``Out of memory: Killed process ... (python3)
total-vm:13901100kB``) about four minutes in, after equiv had passed. It was run again alone,
with 12 threads, on the same build.

Not run here: the project's own checks, which r19 ran on this build and which the release
runs do not change.
