; expect: case 'free' of table 'status' holds more than 4 instructions
        .org    ENTRY_GETS
        dirrd.case r1, line, status

        .dirtable status
        .others end fail=ENTRY_GETS
        .case   free
        dirwr.claim r1, line, {req}, state=S, fail=ENTRY_GETS
        add     r3, r0, 1
        add     r3, r3, 1
        memrd.wait line, MEM, resume
        send.end DATA_S, line, req, fail=ENTRY_GETS

        .table  resume
        .others end fail=ENTRY_GETS
