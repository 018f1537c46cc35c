; expect: send.multicast takes its node mask from a register (r1 to r7)
        .org    ENTRY_GETX
        send.multicast INV, line, req
        end     fail=ENTRY_GETX
