; expect: r0 as a second operand reads the requesting node; write 'req'
        .org    ENTRY_GETX
        dirrd   r1, line
        dirwr   r1, line, r0
        end     fail=ENTRY_GETX
