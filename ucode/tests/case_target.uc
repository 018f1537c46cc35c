; expect: dirrd.case target 0x040 is not a .dirtable
        .org    ENTRY_GETS
        dirrd.case r1, line, status
        .org    0x040
status: end     fail=ENTRY_GETS
