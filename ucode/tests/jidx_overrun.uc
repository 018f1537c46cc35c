; expect: jidx field selects 8 entries, table 'status' holds 4
        .org    ENTRY_GETS
        dirrd   r1, line
        jidx    r1, status, pos=HIT, len=3

        .jtable status, 4
        .others end fail=ENTRY_GETS
        .case   1
        memrd   line
