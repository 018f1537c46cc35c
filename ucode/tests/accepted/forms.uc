        .org    0x100
top:    add     r3, r0, 16                      ; word 0581000000000010
        jidx    r1, table, pos=HIT, len=2       ; word 581000100000010c
        jidx    r1, table, pos=STATE, len=2     ; word 581018100000010c
        send.count INV, line, r3                ; word a006080800000000
        send.count INV, r5, 7                   ; word a051080800000007
        send.end DATA_S, line, req, fail=top    ; word a000040b00000100
        send.end.count INV, r5, r3, fail=top    ; word a0560c0800000100
        end     fail=top                        ; word c400000000000100
        dirwr   r1, line, req                   ; word 8480000000000000
        beq     r3, req, top                    ; word 4030000000000100
        setb    r2, r0, req                     ; word 2500000000000000
        memwr   line                            ; word a800000000000000

        .jtable table, 4
        .case   0
        lock    r4, line                        ; word 9200000000000000
        .case   1
        memrd   r5                              ; word a450000000000000
        .case   2
        ack     req                             ; word b400000000000000
        .case   3
        jmp     top                             ; word 5000000000000100
