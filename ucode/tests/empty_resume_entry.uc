; expect: resume entry 0x025 (reply index 5) holds no instruction
        .org    ENTRY_GETS
        rds     r7, ADDRESS
        memrd   r7
        wait    MEM, gets_data

        .table  gets_data
        .case   MEM
        end     fail=ENTRY_GETS
        .case   MEM|RACE|WB
        end     fail=ENTRY_GETS
        .case   MEM|WB
        end     fail=ENTRY_GETS
