; expect: jidx target 0x012 is not a .jtable
        .org    ENTRY_GETS
        dirrd   r1, line
        jidx    r1, status, pos=HIT, len=1
status: end     fail=ENTRY_GETS
        end     fail=ENTRY_GETS
