; expect: 'line' stands for r0 only as the address of dirrd, dirwr, send, memrd, memwr and lock
        .org    ENTRY_GETS
        add     r1, line, 1
        memrd   line
        end     fail=ENTRY_GETS
