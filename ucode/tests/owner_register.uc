; expect: register 'r0' not allowed here (r1 to r7)
        .org    ENTRY_GETX
        send    RECALL_X, line, owner(r0)
        end     fail=ENTRY_GETX
