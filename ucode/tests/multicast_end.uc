; expect: send.end.multicast cannot end, because its acknowledgements come back to the context
        .org    ENTRY_GETX
        dirrd   r1, line
        send.end.multicast INV, line, r2, fail=ENTRY_GETX
