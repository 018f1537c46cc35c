r11: bench of the request turn
==============================

Refused request-channel SENDs are now served in the order of their first refusal, within
the bound given in the Home engine specification (Microinstructions) and the Interface
of the home engine (Where requests meet). The testbench checks that bound in run ``acks``
(15 multicasts in three rounds, and a recall behind three multicasts), rewrites a held
SEND in run ``reload`` and resets the core with the turn held in run ``reset_core``. We ran the
bench, coverage and mutants on the current design, and the current testbench against the
RTL of release 1.0 (9bc4692) and of the first turn commit (3086023), to record the
failures that the new checks catch.

What was run
------------

On the current design (9475877), three threads::

    signoff run signoff/home_engine.toml --only lock,design,bench,coverage,mutants \
        --out build/signoff/home_engine.bench-main -j 3

For each older RTL, a scratch copy of the current tree with every file of ``rtl/``
replaced by ``git show COMMIT:rtl/FILE``, and in that copy::

    signoff run signoff/home_engine.toml --only design,bench --out OWN_FOLDER -j 3

Both RTL sets compiled with the current testbench as they stand, since the module ports
seen by the testbench did not change. The microcode image (``ucode/handlers.hex``) and
``design.json`` are the same in 1.0 and now. The case files are the current ones, and
``invalidate_singly.hex`` with its entry word, which run ``reload`` loads, exists only
since the review of the turn.

Current design
--------------

::

    PASS  coverage     5 of 5 items passed, 194 s
    PASS  bench        16 of 16 items passed, 196 s
    PASS  mutants      2 of 2 items passed, 710 s
    SIGNOFF PARTIAL home_engine (not signed off): 4 passed; not applicable: lock; ...

    acks: 15 multicasts in turn, first INVs at least 274 cycles inside their bound
    acks: RECALL_S among multicasts 810 cycles after its request (bound 1225)
    reload: RECALL_S 22 cycles after the credits came back, INVs of the rewritten handler 2681

The run took 11 minutes 53 seconds of wall time. The two mutant survivors are both in the
outbound queue: ``launch_take[0]`` stuck at 0 in the queue's used count
(``he_outbound.sv`` line 394), and the slot match of a data SEND's second beat stuck at 0
(line 423, control).

Release 1.0 RTL
---------------

Run ``acks`` fails in the multicasts in turn. There is no order on 1.0, so the multicast
of line ``67c`` leaves ahead of the one of line ``67b``, whose memory read came first::

    72788 first INV for line 004200067c, started at 72179, 609 cycles after it (bound 1722)
    73244 first INV for line 004200067b, started at 71975, 1269 cycles after it (bound 1217)
    BENCH FAIL cycle 73244: first INV for line 004200067b 1269 cycles after its start, bound 1217

Run ``reload`` fails because the recall is still held after the holder's SEND is rewritten::

    BENCH FAIL cycle 66115: RECALL_S still held 300 cycles after a rewrite with the turn held

The bench stops at its first failure, so on 1.0 the recall behind three multicasts is
never reached. To reach it we took the multicasts in turn out of run ``acks`` and let the
first-INV check print instead of fail, in the scratch copy alone. The multicasts then
overtake each other again (line ``683`` at 1,148 against 712), and the recall fails::

    60892 first INV for line 0042000686, started at 58924, 1968 cycles after it (bound 1787)
    61340 first INV for line 0042000689, started at 59461, 1879 cycles after it (bound 2797)
    61788 first RECALL_S for line 004200068c, started at 58730, 3058 cycles after it (bound 1225)
    BENCH FAIL cycle 61788: first RECALL_S for line 004200068c 3058 cycles after its start, bound 1225

The other ten runs pass, ``reset_core`` among them.

First turn commit (3086023)
---------------------------

Before the review fixes the multicasts keep their order, but a single recall refused
under a held turn had no place in it. The recall, requested after the third multicast,
waits behind all eight::

    86708 first INV for line 0042000689, started at 84837, 1871 cycles after it (bound 2797)
    87156 first RECALL_S for line 004200068c, started at 84102, 3054 cycles after it (bound 1225)
    BENCH FAIL cycle 87156: first RECALL_S for line 004200068c 3054 cycles after its start, bound 1225

A microcode write did not yet clear the turn, so run ``reload`` fails as on 1.0::

    BENCH FAIL cycle 65944: RECALL_S still held 300 cycles after a rewrite with the turn held

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 (r9, r10)
     - now (r11)
   * - bench runs passed
     - 12 of 12 with its own bench; 10 of 12 with the current one
     - 12 of 12
   * - lines, branches covered
     - 99.9%, 99.8%
     - 100% (1,126), 100% (540)
   * - mutants caught, all and control
     - 29 of 30 (one proved equivalent), 19 of 20
     - 29 of 30 (one proved equivalent), 19 of 20
   * - write-back and wake latency (RTL bench)
     - 4 and 3 cycles
     - 4 and 3 cycles
   * - requests per 1,000 cycles, workload
     - 178.59
     - 177.70
   * - microinstructions per request, workload
     - 4.189
     - 4.193
   * - throughput against min(48/240, 1/6)
     - 1.07
     - 1.066
   * - worst multicast wait against its bound, run ``acks``
     - 1,269 of 1,217 cycles
     - every one at least 274 cycles inside
   * - recall behind three multicasts
     - 3,058 of 1,225 cycles (adapted bench)
     - 810 of 1,225 cycles

The workload figures of 1.0 were also seen in the scratch run, so the change costs 0.5%
of throughput on the workload. We did not trace which handlers take the extra
microinstructions.

IR-drop table
-------------

The table script of ``make ir-landings`` was seen to fail on a landing report of 3.27% on VDD.
It printed ``Missing or failed: x87.5_y12.5: pass, worst 3.27%`` and exited 1.

Failed or not checked
---------------------

- The lock check was not applicable, because the clone has no locked limits beside it.
- Only design, bench, coverage and mutants ran. Gate-level runs, timing and the layout
  checks were not run on the turn RTL.
- The recall figure of 1.0 needs the adapted bench described above. Its unmodified bench
  stops at the first multicast over its bound.
- Run ``reset_core`` with the turn held passed on both older RTLs, so it has no failing
  output. It guards the reset of the turn but caught no fault here; run r16 shows it
  failing on a copy of the RTL whose turn survives a short reset.
