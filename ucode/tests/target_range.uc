; expect: branch target 1024 out of range 0 to 1023
        .org    ENTRY_GETS
        jmp     ENTRY_GETS + 1008
        end     fail=ENTRY_GETS
