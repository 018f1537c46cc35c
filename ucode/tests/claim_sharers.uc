; expect: dirwr.claim takes its sharers from a register, because imm holds the fail target
        .org    ENTRY_GETX
        dirrd   r1, line
        dirwr.claim r1, line, 0, state=M, owner=req, fail=ENTRY_GETX
        end     fail=ENTRY_GETX
