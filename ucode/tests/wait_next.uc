; expect: the expected reply goes on to 0x011, which holds no instruction
        .org    ENTRY_GETS
        memrd.wait line, MEM, table

        .table  table
        .others end fail=ENTRY_GETS
