; expect: resume entry 0x025 (reply index 5) holds no instruction
        .org    ENTRY_GETS
        rds     r7, ADDRESS
        memrd   r7
        wait    MEM, gets_data

        .table  gets_data
        .case   MEM
        end
        .case   MEM|RACE|WB
        end
        .case   MEM|WB
        end
