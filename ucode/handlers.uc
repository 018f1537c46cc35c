; REGISTERS
; line and req are r0 where it reads the request's line address and requesting node
; r1 directory status and r2 its sharers (dirrd r1 writes both)
; r3 owner, next sharer or replier, r4 victim lock entry, r5 victim line

        .equ    EMPTY, 6                ; fns gives 64 for an empty mask
        .equ    GETX_TYPE, 1            ; header bit 1 is set for GETX, clear for GETS
        .equ    ENTRIES_BUSY, 4         ; bit of LOCK_FULL
        .equ    STATE_OWNER_BITS, 9     ; state, spare bit and owner
        .equ    BACKOFF, 16

        .fill   jmp stop

; Ways in I and M carry no sharers, and ways in I and S carry owner 0. The free and
; write-back paths rely on the sharers read with the way instead of clearing them.

; ERROR STOP
; A reply that the protocol cannot send lands here. The context keeps its line locked and
; waits for acknowledgements that never come, so the fault stays visible.
        .org    0
stop:   ack     64
        wait    ACKS, stop_table

; RETRY THE DIRECTORY READ
retry:  rds     r3, HEADER
        bbs     r3, GETX_TYPE, getx
        jmp     gets

; BACK OFF
; Every way of the set is transient or every victim entry is taken, and only replies to
; other handlers free them. Spin on registers alone before the next read.
backoff:
        add     r3, r0, BACKOFF
backoff_loop:
        sub     r3, r3, 1
        bbc     r3, 63, backoff_loop
        jmp     retry

; GETS
        .org    ENTRY_GETS
gets:   dirrd   r1, line
        jidx    r1, gets_status, pos=HIT, len=2

        .jtable gets_status, 4
        .others jmp stop
        .case   0
        jmp     evict
        .case   1
        jidx    r1, gets_hit, pos=STATE_S, len=1
        .case   2
        setb    r1, r1, STATE_S
        setb    r2, r0, req
        dirwr.claim r1, line, r2, fail=gets
gets_fill:
        memrd   line
        wait    MEM, gets_data

; hit in S
        .jtable gets_hit, 2
        .case   0
        jmp     gets_owned
        .case   1
        setb    r2, r2, req
        dirwr   r1, line, r2
        memrd   line
        wait    MEM, gets_data

; GETX
        .org    ENTRY_GETX
getx:   dirrd   r1, line
        jidx    r1, getx_status, pos=HIT, len=2

        .jtable getx_status, 4
        .others jmp stop
        .case   0
        jmp     evict
        .case   1
        jidx    r1, getx_hit, pos=STATE_S, len=1
        .case   2
        setb    r1, r1, STATE_M
        ins     r1, r1, req, pos=OWNER, len=OWNER_BITS
        dirwr.claim r1, line, r2, fail=getx
getx_fill:
        memrd   line
        wait    MEM, getx_data

; PUTX
; A line that the sender holds in M is in the directory, so only the owner is compared.
        .org    ENTRY_PUTX
putx:   dirrd   r1, line
        ext     r3, r1, pos=OWNER, len=OWNER_BITS
        bne     r3, req, putx_done
        ins     r1, r1, DIR_I, pos=STATE, len=STATE_OWNER_BITS
        dirwr   r1, line, r2
putx_done:
        send.end WB_ACK, line, req, fail=late_writeback

; GETX, HIT IN S
        .org    0x040
        .jtable getx_hit, 2
        .case   0
        jmp     getx_owned
        .case   1
        clrb    r2, r2, req
        memrd   line
        ins     r1, r1, DIR_M, pos=STATE, len=STATE_BITS
        ins     r1, r1, req, pos=OWNER, len=OWNER_BITS
        fns     r3, r2
        bbs     r3, EMPTY, getx_invalidated
getx_invalidate:
        send.count INV, line, r3
        clrb    r2, r2, r3
        fns     r3, r2
        bbc     r3, EMPTY, getx_invalidate
getx_invalidated:
        dirwr   r1, line, r2
        wait    ACKS|MEM, getx_data

; GETX, HIT IN M
getx_owned:
        ext     r3, r1, pos=OWNER, len=OWNER_BITS
        beq     r3, req, getx_fill
        ins     r1, r1, req, pos=OWNER, len=OWNER_BITS
        dirwr   r1, line, r2
        send    RECALL_X, line, r3
        wait    RECALL, getx_recalled

; FLAG_WB is cleared before DATA_X leaves. After it, a PUTX from the new owner would set
; the same flag, and only END may see that one.
getx_recall_race:
        send    WB_ACK, line, r3
        clrf    WB|RACE
        send.end DATA_X, line, req, fail=late_writeback

; GETS, HIT IN M
gets_owned:
        ext     r3, r1, pos=OWNER, len=OWNER_BITS
        beq     r3, req, gets_from_owner
        send    RECALL_S, line, r3
        wait    RECALL, gets_recalled

gets_recall_data:
        memwr   line
        setb    r2, r0, r3
        setb    r2, r2, req
        ins     r1, r1, DIR_S, pos=STATE, len=STATE_OWNER_BITS
        dirwr   r1, line, r2
        send.end DATA_S, line, req, fail=late_writeback

gets_recall_race:
        memwr   line
        setb    r2, r0, req
        ins     r1, r1, DIR_S, pos=STATE, len=STATE_OWNER_BITS
        dirwr   r1, line, r2
        send    DATA_S, line, req
        clrf    WB|RACE
        send.end WB_ACK, line, r3, fail=late_writeback

; The recorded owner asks again, so it holds no copy and memory is the only one left.
gets_from_owner:
        setb    r2, r0, req
        ins     r1, r1, DIR_S, pos=STATE, len=STATE_OWNER_BITS
        dirwr   r1, line, r2
        jmp     gets_fill

; LATE WRITE-BACK
; An END fails here when a PUTX for the line was delivered after the handler's last wait.
; The line is still locked, so the directory can be read and changed again.
late_writeback:
        memwr   line
        rds     r3, REPLIER
        dirrd   r1, line
        bbc     r1, HIT, late_acknowledge
        bbc     r1, STATE_M, late_acknowledge
        ext     r4, r1, pos=OWNER, len=OWNER_BITS
        bne     r4, r3, late_acknowledge
        ins     r1, r1, DIR_I, pos=STATE, len=STATE_OWNER_BITS
        dirwr   r1, line, r2
late_acknowledge:
        clrf    WB
        send.end WB_ACK, line, r3, fail=late_writeback

; EVICTION
; r1 holds the victim way. The victim line is locked before the way changes, so requests
; and write-backs for it queue behind this handler or are delivered to it.
evict:
        bbs     r1, NONE, backoff
        shr     r5, r1, LINE
        lock    r4, r5
        bbs     r4, ENTRIES_BUSY, backoff
        fns     r3, r4
        bbs     r3, EMPTY, retry
; LOCK answers taken if any write reached the set since the read, so a successful LOCK
; leaves the victim way as read. The way then changes under this lock alone, and the T
; write needs no claim.
        ins     r3, r1, DIR_T, pos=STATE, len=STATE_BITS
        dirwr   r3, line, r2
        bbs     r1, STATE_M, evict_owned

; invalidate an S victim
        fns     r3, r2
        bbs     r3, EMPTY, evict_done
evict_invalidate:
        send.count INV, r5, r3
        clrb    r2, r2, r3
        fns     r3, r2
        bbc     r3, EMPTY, evict_invalidate
        wait    ACKS, evict_acked

; recall an M victim
evict_owned:
        ext     r3, r1, pos=OWNER, len=OWNER_BITS
        send    RECALL_X, r5, r3
        wait    RECALL, evict_recalled
evict_raced:
        send    WB_ACK, r5, r3
evict_written:
        memwr   r5

; continue as a miss into the claimed way
evict_done:
        unlock  r4
        clrf    DATA|RACE|WB
        rds     r3, HEADER
        bbs     r3, GETX_TYPE, getx_evicted
        ins     r1, r1, DIR_S, pos=STATE, len=STATE_OWNER_BITS
        setb    r2, r0, req
        dirwr   r1, line, r2
        jmp     gets_fill
getx_evicted:
        ins     r1, r1, DIR_M, pos=STATE, len=STATE_BITS
        ins     r1, r1, req, pos=OWNER, len=OWNER_BITS
        dirwr   r1, line, r2
        jmp     getx_fill

; RESUME TABLES
        .table  gets_data
        .others jmp stop
        .case   MEM
        send.end DATA_S, line, req, fail=late_writeback

        .table  getx_data
        .others jmp stop
        .case   MEM
        send.end DATA_X, line, req, fail=late_writeback

        .table  gets_recalled
        .others jmp stop
        .case   DATA
        jmp     gets_recall_data
        .case   RACE|WB
        jmp     gets_recall_race

        .table  getx_recalled
        .others jmp stop
        .case   DATA
        send.end DATA_X, line, req, fail=late_writeback
        .case   RACE|WB
        jmp     getx_recall_race

        .table  evict_acked
        .others jmp stop
        .case   0
        jmp     evict_done

        .table  evict_recalled
        .others jmp stop
        .case   DATA
        jmp     evict_written
        .case   RACE|WB
        jmp     evict_raced

        .table  stop_table
        .others jmp stop
