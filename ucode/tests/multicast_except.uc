; expect: send.multicast can leave out only the requester ('except req')
        .org    ENTRY_GETX
        dirrd   r1, line
        send.multicast INV, line, r2 except r3
        end     fail=ENTRY_GETX
