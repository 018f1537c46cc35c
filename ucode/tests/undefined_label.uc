; expect: undefined label or name 'gets_mis'
        .org    ENTRY_GETS
        rds     r7, ADDRESS
        dirrd   r1, r7
        bbc     r1, HIT, gets_mis
gets_miss:
        end     fail=ENTRY_GETS
