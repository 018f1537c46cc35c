; expect: acknowledgement count 200 out of range -128 to 127
        .org    ENTRY_GETX
        ack     200
        end     fail=ENTRY_GETX
