r16: the releases of the request turn, against faulty RTL
=========================================================

The specification (Microinstructions, Request turn) frees a held turn in three ways: the
holder's acceptance, a core reset and a microcode write. Run ``reset_core`` resets the core
while a refused multicast holds the turn and a recall waits behind it, and then asks for a
multicast and a recall again; run ``reload`` rewrites the microcode while the turn is held.
On 1.0's RTL, which has no turn, ``reset_core`` passes (run r11), so until this run it had
never been seen to catch a fault; ``reload`` fails there, since 1.0 lets the recall wait
behind multicasts that it does not order. Here each runs against a copy of the current RTL
with the release in question taken out.

What was run
------------

A scratch clone of c4b885f (design files of ec15030), with one change in the outbound port:
the turn and its order are cleared by a reset only once the reset has lasted 12 cycles, so
that the power-on reset (over 20 cycles) still clears them and the minimum-length reset
of ``reset_core`` (4 cycles at the pin) does not::

    logic [4:0] mutant_reset_count_q;
    logic       mutant_long_reset;
    always_ff @(posedge clk)
      mutant_reset_count_q <= rst ? (mutant_reset_count_q == 5'd31 ? 5'd31 : mutant_reset_count_q + 5'd1) : 5'd0;
    assign mutant_long_reset = mutant_reset_count_q >= 5'd12;
    ...
    if ((rst & mutant_long_reset) | turn_clear) begin   // was: if (rst | turn_clear)

In that clone, each time::

    signoff run signoff/home_engine.toml --only design,bench --out OWN_FOLDER -j 8

First with the RTL's own assertions, then with the four assertions on the turn
(``turn_taken``, ``turn_alone``, ``turn_holder_apart`` and ``turn_in_place``) taken out as
well, to see whether the bench's end-to-end check catches the fault alone.

Result
------

With the assertions, ``reset_core`` fails after the short reset, where a context commits
while the kept order still counts it as waiting or as the holder::

    FAIL  bench        15 of 16 items passed, 30 s
            fail run/test=reset_core: %Error: he_outbound.sv:484: Assertion failed in
            home_engine_tb.dut.u_front.u_outbound.turn_in_place: 'assert' failed.

Without them, the bench's own check fails: the multicast after the reset never leaves,
since the turn still names a context that the reset emptied::

    FAIL  bench        15 of 16 items passed, 25 s
            fail run/test=reset_core: BENCH FAIL cycle 73294: multicast and recall after a
            reset with the turn held: bench not idle after 3000 cycles (1 requests
            outstanding, 0 write-backs)

The other eleven runs pass in both, so only ``reset_core`` reaches a reset with the turn
held. Both ways, the run catches a turn that a reset does not release.

A microcode write
-----------------

In a second scratch clone, the turn and its order are no longer cleared by a microcode write
(SENDs still do not join in the three cycles of the write)::

    if (rst) begin  // was: if (rst | turn_clear)

With the assertions, ``reload`` fails at ``turn_in_place`` (line 478 of that copy); without
them, at the bench's own check::

    FAIL  bench        15 of 16 items passed, 30 s
            fail run/test=reload: BENCH FAIL cycle 65899: RECALL_S still held 300 cycles
            after a rewrite with the turn held

The other eleven runs pass again.

Not run
-------

The faults were tried on RTL only, not on a netlist. An error stop and a cancel in EX free
no turn: the specification shows that neither moves a context off its SEND, and the review
of the turn (Design review) covers them by run ``acks`` and the protocol models, not by a
fault.
