; expect: send.end.wait cannot wait, because the context ends
        .org    ENTRY_GETS
        send.end.wait DATA_S, line, req, MEM, table, fail=ENTRY_GETS

        .table  table
        .others end fail=ENTRY_GETS
