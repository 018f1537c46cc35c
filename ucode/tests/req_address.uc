; expect: 'req' stands for r0 only as a second operand register
        .org    ENTRY_GETS
        dirrd   r1, req
        end     fail=ENTRY_GETS
