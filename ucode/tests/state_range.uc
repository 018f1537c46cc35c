; expect: state 4 out of range 0 to 3
        .org    ENTRY_GETX
        dirrd   r1, line
        dirwr   r1, line, r2, state=4
        end     fail=ENTRY_GETX
