; expect: end needs fail=
        .org    ENTRY_GETS
        memrd   line
        end
