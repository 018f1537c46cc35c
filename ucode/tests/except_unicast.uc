; expect: 'except' needs send.multicast
        .org    ENTRY_GETX
        dirrd   r1, line
        send    INV, line, r2 except req
        end     fail=ENTRY_GETX
