; expect: send.multicast takes a node mask, not owner()
        .org    ENTRY_GETX
        dirrd   r1, line
        send.multicast INV, line, owner(r1)
        end     fail=ENTRY_GETX
