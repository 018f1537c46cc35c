; expect: bad register 'r8'
        .org    ENTRY_GETS
        rds     r7, ADDRESS
        add     r8, r7, 1
        end     fail=ENTRY_GETS
