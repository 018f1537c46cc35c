; expect: resume base 0x048 is not aligned to 16
        .org    ENTRY_GETS
        rds     r7, ADDRESS
        memrd   r7
        wait    MEM, gets_data

        .org    0x048
gets_data:
        jmp     gets_data
        end     fail=ENTRY_GETS
