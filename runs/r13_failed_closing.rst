r13: first closing attempt of release 1.1, stopped
===================================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a clean clone of 09e1f74 with an empty
build folder. The flow reached GDS as in trial r12 d, and the sign-off command could not read
the routed netlist::

    ERROR rtl          0 of 1 items passed, 40 s
            error run: yosys exited with 1: .../layout/final.v:233996: ERROR: Cannot add cell
            `\sram_clock_feed_13' because a signal with the same name was already created at
            .../layout/final.v:57762.7-57762.25!
    ERROR structure    0 of 1 items passed, 40 s
    ERROR crossings    0 of 1 items passed, 40 s
    ERROR equiv        0 of 1 items passed, 60 s

Cause and fix
-------------

The clock stage of 1.1 feeds each SRAM driver from a feed buffer beside a tree buffer, and
named the buffer and its output net alike (``sram_clock_feed_N``). The database allows it,
but a Verilog module has one name space for nets and instances, so the netlist that the
flow writes was not legal Verilog. The feed nets are now ``sram_feed_clock_N`` (ec15030).
The change renames 36 nets and nothing else: the flow's timing reports of the renamed run
are byte for byte those of r12 d.

The project's own checks did not catch it. The equivalence of ``make equivalence`` reads the
placed netlist, which has no clock tree yet, and the scan-shift and reset runs read the
routed netlist of trial r12 c and passed, since their simulator accepts the clash.

Not run
-------

We stopped the run once these four checks had failed, since every check that reads the
netlist would have to run again. Lock, size and design had passed. Nothing of this run was
recorded in ``runs/signoff.csv``.
