; expect: register 'r7' not allowed here (r1 to r6)
        .org    ENTRY_GETS
        dirrd.case r7, line, status

        .dirtable status
        .others end fail=ENTRY_GETS
