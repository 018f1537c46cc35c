; expect: resume base 0x048 is not aligned to 16
        .org    ENTRY_GETS
        memrd.wait line, MEM, resume
        end     fail=ENTRY_GETS
        .org    0x048
resume: end     fail=ENTRY_GETS
