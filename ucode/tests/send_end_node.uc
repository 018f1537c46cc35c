; expect: send.end takes its node from a register
        .org    ENTRY_GETS
        send.end WB_ACK, line, 5, fail=ENTRY_GETS
