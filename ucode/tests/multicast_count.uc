; expect: send.multicast.count raises the count by the nodes in its mask; .count does not apply
        .org    ENTRY_GETX
        dirrd   r1, line
        send.multicast.count INV, line, r2
        end     fail=ENTRY_GETX
