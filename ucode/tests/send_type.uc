; expect: message type 4 is not sent by the home
        .org    ENTRY_GETS
        rds     r7, ADDRESS
        send    INV_ACK, r7, 1
        end     fail=ENTRY_GETS
