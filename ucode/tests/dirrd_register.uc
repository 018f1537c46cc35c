; expect: register 'r7' not allowed here (r1 to r6)
        .org    ENTRY_GETS
        rds     r1, ADDRESS
        dirrd   r7, r1
        end     fail=ENTRY_GETS
