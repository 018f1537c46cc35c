; expect: unknown case 'hit', expected one of victim, free, none, shared, transient, owned, mine
        .org    ENTRY_GETS
        dirrd.case r1, line, status

        .dirtable status
        .others end fail=ENTRY_GETS
        .case   hit
        end     fail=ENTRY_GETS
