; expect: bit position 64 out of range 0 to 63
        .org    ENTRY_GETS
        rds     r7, ADDRESS
        bbs     r7, 64, done
done:   end     fail=ENTRY_GETS
