; expect: unknown opcode 'send.end.end'
        .org    ENTRY_GETS
        send.end.end WB_ACK, line, req, fail=ENTRY_GETS
