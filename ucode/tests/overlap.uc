; expect: address 0x011 already holds the instruction of line 4
        .org    ENTRY_GETS
        rds     r7, ADDRESS
        rds     r6, SOURCE
        .org    0x011
        end     fail=ENTRY_GETS
