; expect: case 'shared' of table 'status' falls into its unused words: 'bbs' goes on to the next address
        .org    ENTRY_GETS
        dirrd.case r1, line, status

        .dirtable status
        .others end fail=ENTRY_GETS
        .case   shared
        bbs     r2, 5, ENTRY_GETS
