; expect: dirwr needs state= with owner=, or it takes both from r1
        .org    ENTRY_GETX
        dirrd   r1, line
        dirwr   r1, line, r2, owner=req
        end     fail=ENTRY_GETX
