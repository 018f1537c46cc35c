; expect: send.wait takes its node from a register or owner(), because imm holds the resume base
        .org    ENTRY_GETS
        send.wait RECALL_S, line, 5, RECALL, table
        end     fail=ENTRY_GETS

        .table  table
        .others end fail=ENTRY_GETS
