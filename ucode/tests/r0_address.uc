; expect: r0 as the address of memrd reads the request's line; write 'line'
        .org    ENTRY_GETS
        memrd   r0
        end     fail=ENTRY_GETS
