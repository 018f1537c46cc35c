; expect: case 'free' of table 'status' falls into case 'none': 'memrd.wait' goes on to the next address
        .org    ENTRY_GETS
        dirrd.case r1, line, status

        .dirtable status
        .others end fail=ENTRY_GETS
        .case   free
        dirwr.claim r1, line, {req}, state=S, fail=ENTRY_GETS
        add     r3, r0, 1
        add     r3, r3, 1
        memrd.wait line, MEM, resume

        .table  resume
        .others end fail=ENTRY_GETS
