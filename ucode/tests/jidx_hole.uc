; expect: entry 2 of table 'status' holds no instruction
        .org    ENTRY_GETS
        dirrd   r1, line
        jidx    r1, status, pos=HIT, len=2

        .jtable status, 4
        .case   0
        end     fail=ENTRY_GETS
        .case   1
        end     fail=ENTRY_GETS
        .case   3
        end     fail=ENTRY_GETS
