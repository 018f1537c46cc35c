; expect: send.multicast sends only request-channel messages without data (INV, RECALL_S, RECALL_X)
        .org    ENTRY_GETX
        dirrd   r1, line
        send.multicast DATA_S, line, r2
        end     fail=ENTRY_GETX
