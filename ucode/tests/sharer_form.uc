; expect: sharers '{owner}' must be b, b|{req}, {req} or {owner}|{req}
        .org    ENTRY_GETS
        dirrd   r1, line
        dirwr   r1, line, {owner}, state=S
        end     fail=ENTRY_GETS
