        .org    0x100
top:    dirrd.case r1, line, cases                              ; word 8080000100000140
        dirrd.case r3, r5, cases                                ; word 81d0000100000140
        dirwr.claim r1, line, {req}, state=S, fail=top          ; word 8480842100000100
        dirwr.claim r1, line, r2, state=M, owner=req, fail=top  ; word 8484c80100000100
        dirwr   r1, line, r2|{req}                              ; word 8484001000000000
        dirwr   r1, line, {owner}|{req}, state=S                ; word 8480843000000000
        dirwr   r1, line, 0, state=I                            ; word 8481800000000000
        dirwr   r3, line, r2, state=T                           ; word 85848c0000000000
        send    RECALL_X, r5, owner(r1)                         ; word a0d0100a00000000
        send.multicast INV, r5, r2                              ; word a054200800000000
        send.count.wait INV, line, r3, ACKS, resume             ; word a006881800000120
        send.wait RECALL_S, line, owner(r1), RECALL, resume     ; word a080904900000120
        send.multicast.wait INV, line, r2 except req, ACKS|MEM, resume ; word a004e03800000120
        memwr.wait r5, ACKS|RECALL, resume                      ; word a850805000000120
        memrd.wait line, MEM, filled                            ; word a400802000000130
        send.end WB_ACK, line, owner(r1), fail=top              ; word a080140d00000100

        .org    0x120
        .table  resume
        .others jmp top

; A case may run through the entry of the expected flags, which goes on after the wait instead.
        .table  filled
        .others jmp top
        .case   0
        add     r3, r0, 1
        add     r3, r3, 1
        jmp     top

        .dirtable cases
        .others end fail=top
        .case   free
        dirwr.claim r1, line, {req}, state=S, fail=top
        memrd.wait line, MEM, filled
        send.end DATA_S, line, req, fail=top
        .case   shared
        jmp     top
