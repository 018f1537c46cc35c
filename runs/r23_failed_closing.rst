r23: a closing run that ECO 2's equivalence failed, and the second form of the change
====================================================================================

``make signoff THREADS=7`` from a clean clone of a9eaf5e with an empty build folder, in 74
minutes 55 seconds (exit 2). It built the three levels in turn and signed them off two at a
time:

.. code-block:: text

    SIGNOFF PASS home_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS home_engine_eco1: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF FAIL home_engine_eco2 (not signed off): 30 passed; failed: equiv; not applicable:
    antenna, rebuilt, levels

The three final DEFs repeated those of the working build: 1.1 ``7056d81f`` (as r14), ECO 1
``5c66736d`` (as r18) and ECO 2 ``c706f47f`` (as r22). The project's checks passed on all three
(floorplan 32 of 32, clocks 5 of 5, bus plan 17 of 17, scan shift, reset, timing models). The
release run of 1.1 on this build also passed (``SIGNOFF PASS home_engine: 29 passed``, 25
minutes), but the commit changed after, so it is no release run.

Equivalence of the first form
-----------------------------

ECO 2's configuration had ``patience = 64``, after r22 left seven registers undecided at 8. The
same seven were undecided again::

    ERROR equiv        5 of 6 items passed, 1616 s
            error registers: 7 of 12808 registers' next states are undecided:
            u_pipeline.u_execute.wb_bank[5], u_pipeline.u_execute.wb_bank[6],
            u_pipeline.u_execute.wb_release, u_pipeline.u_execute.wb_release_pc[0],
            u_pipeline.u_execute.wb_release_pc[1] and 2 more

The checker's last step ran with the same conflict limit as at patience 8 (``&fraig -x -C
50000; &sat -a -z -C 50000``): patience multiplies time-outs, not that limit, so no setting of
ours reaches it. By hand, the same step on the same problem file proved every output at a limit
of 400,000 in 1,066 s, and the seven left points at that limit in 7.6 s (run r22).

The seven registers lie behind ``send_ready``, which feeds the commit of a SEND. The first form
of the change (``~(ex_send_multicast & multicast_empty)``) shares the empty multicast with the
``send_ready`` term that accepts it, and synthesis rebuilt that cone, 441 cells fewer than ECO
1's synthesis. The layout keeps 1.1's structure, so the comparison of those cones became hard.

Second form
-----------

While a multicast is under way or the request queue is full, the only request SEND that can be
ready is a multicast with an empty mask: a single needs room and no multicast under way, and a
multicast needs an empty queue and no multicast under way. So blocking every request slot
write in those two states has the same effect at the ports, and uses two registers alone::

    slot_write = mine & send_ready & ~(request channel & (multicast_active_q | count_q[0] >= 4))

Its synthesis has 48,401 cells, against ECO 1's 48,418. On ECO 1's final database the ECO
script took a NOR2, a NAND2 and an INVx4 of ``spare_29`` and touched seven nets (tap of
``multicast_active_q`` 52 um away, of ``count_q[0][2]`` 7.5 um), with the enables' setup slack
at 237.3 ps and hold at 134.2 ps and the block's worst unchanged at the router's extraction.
The sign-off's equivalence of that layout against that synthesis, run alone::

    PASS  equiv        6 of 6 items passed, 849 s

The directed case, the twelve runs, r21's cases and 23 more random seeds (43 runs) passed on
the second form, with both slot assertions. It became commit 2fab9b3, and run r24 is the
closing run of it.
