; expect: case 'none' of table 'status' holds no instruction
        .org    ENTRY_GETS
        dirrd.case r1, line, status

        .dirtable status
        .case   victim
        end     fail=ENTRY_GETS
        .case   free
        end     fail=ENTRY_GETS
        .case   shared
        end     fail=ENTRY_GETS
        .case   transient
        end     fail=ENTRY_GETS
        .case   owned
        end     fail=ENTRY_GETS
        .case   mine
        end     fail=ENTRY_GETS
