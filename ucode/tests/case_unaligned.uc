; expect: dirrd.case table 0x048 is not aligned to 32
        .org    ENTRY_GETS
        dirrd.case r1, line, status
        .org    0x048
status: end     fail=ENTRY_GETS
