; expect: field pos=60 len=8 passes bit 63
        .org    ENTRY_GETS
        rds     r7, ADDRESS
        ext     r3, r7, pos=60, len=8
        end     fail=ENTRY_GETS
