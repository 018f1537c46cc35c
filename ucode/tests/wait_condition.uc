; expect: wait condition 0 out of range 1 to 7
        .org    ENTRY_GETS
        memrd.wait line, 0, table
        end     fail=ENTRY_GETS

        .table  table
        .others end fail=ENTRY_GETS
