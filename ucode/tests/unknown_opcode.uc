; expect: unknown opcode 'frob'
        .org    ENTRY_GETS
        rds     r7, ADDRESS
        frob    r1, r7
        end     fail=ENTRY_GETS
