; expect: case 8 runs into entry 9 of its table, which a reply can select
        .org    ENTRY_GETX
        rds     r7, ADDRESS
        send    RECALL_X, r7, 3
        wait    RECALL, recalled
stop:   jmp     stop

        .table  recalled
        .others jmp stop
        .case   DATA
        send    DATA_X, r7, 4
        end     fail=ENTRY_GETX
