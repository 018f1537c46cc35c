; expect: owner= takes req or 0
        .org    ENTRY_GETX
        dirrd   r1, line
        dirwr   r1, line, r2, state=M, owner=r3
        end     fail=ENTRY_GETX
