; REGISTERS
; r1 directory status and r2 its sharers (dirrd r1 writes both)
; r3 owner or next sharer, r4 victim lock entry, r5 victim line
; r6 requester, r7 line

        .equ    EMPTY, 6                ; fns gives 64 for an empty mask
        .equ    GETX_TYPE, 1            ; header bit 1 is set for GETX, clear for GETS
        .equ    ENTRIES_BUSY, 4         ; bit of LOCK_FULL
        .equ    BACKOFF, 16

        .fill   jmp stop

; ERROR STOP
; A reply that the protocol cannot send lands here. The context keeps its line locked and
; waits for acknowledgements that never come, so the fault stays visible.
        .org    0
stop:   ack     64
        wait    ACKS, stop_table

; RETRY THE DIRECTORY READ
retry:  rds     r3, HEADER
        bbs     r3, GETX_TYPE, getx_read
        jmp     gets_read

; BACK OFF
; Every way of the set is transient or every victim entry is taken, and only replies to
; other handlers free them. Spin on registers alone before the next read.
backoff:
        add     r3, r0, BACKOFF
backoff_loop:
        sub     r3, r3, 1
        bne     r3, r0, backoff_loop
        jmp     retry

; GETS
        .org    ENTRY_GETS
gets:   rds     r7, ADDRESS
        rds     r6, SOURCE
gets_read:
        dirrd   r1, r7
        bbc     r1, HIT, gets_miss
        bbs     r1, STATE_M, gets_owned

; hit in S
        setb    r2, r2, r6
        dirwr   r1, r7, r2
gets_fill:
        memrd   r7
        wait    MEM, gets_data

; miss into a free way
gets_miss:
        bbc     r1, FREE, evict
        setb    r1, r1, STATE_S
        setb    r2, r0, r6
        dirwr.claim r1, r7, r2, fail=gets_read
        memrd   r7
        wait    MEM, gets_data

; GETX
        .org    ENTRY_GETX
getx:   rds     r7, ADDRESS
        rds     r6, SOURCE
getx_read:
        dirrd   r1, r7
        bbc     r1, HIT, getx_miss
        bbs     r1, STATE_M, getx_owned

; hit in S
        ins     r1, r1, DIR_M, pos=STATE, len=STATE_BITS
        ins     r1, r1, r6, pos=OWNER, len=OWNER_BITS
        dirwr   r1, r7, r0
        memrd   r7
        clrb    r2, r2, r6
        fns     r3, r2
        bbc     r3, EMPTY, getx_invalidate
        wait    ACKS|MEM, getx_data

; PUTX
        .org    ENTRY_PUTX
putx:   rds     r7, ADDRESS
        rds     r6, SOURCE
        dirrd   r1, r7
        bbc     r1, HIT, putx_done
        ext     r3, r1, pos=OWNER, len=OWNER_BITS
        bne     r3, r6, putx_done
        ins     r1, r1, DIR_I, pos=STATE, len=STATE_BITS
        dirwr   r1, r7, r0
putx_done:
        send    WB_ACK, r7, r6
        end

; GETS, HIT IN M
        .org    0x040
gets_owned:
        ext     r3, r1, pos=OWNER, len=OWNER_BITS
        beq     r3, r6, gets_from_owner
        send    RECALL_S, r7, r3
        wait    RECALL, gets_recalled

gets_recall_data:
        send    DATA_S, r7, r6
        memwr   r7
        setb    r2, r0, r3
        setb    r2, r2, r6
        ins     r1, r1, DIR_S, pos=STATE, len=STATE_BITS
        dirwr   r1, r7, r2
        end

gets_recall_race:
        send    DATA_S, r7, r6
        send    WB_ACK, r7, r3
        memwr   r7
        setb    r2, r0, r6
        ins     r1, r1, DIR_S, pos=STATE, len=STATE_BITS
        dirwr   r1, r7, r2
        end

; The recorded owner asks again, so it holds no copy and memory is the only one left.
gets_from_owner:
        setb    r2, r0, r6
        ins     r1, r1, DIR_S, pos=STATE, len=STATE_BITS
        dirwr   r1, r7, r2
        jmp     gets_fill

; GETX, HIT IN M
getx_owned:
        ext     r3, r1, pos=OWNER, len=OWNER_BITS
        beq     r3, r6, getx_fill
        ins     r1, r1, r6, pos=OWNER, len=OWNER_BITS
        dirwr   r1, r7, r0
        send    RECALL_X, r7, r3
        wait    RECALL, getx_recalled

getx_recall_race:
        send    WB_ACK, r7, r3
getx_recall_data:
        send    DATA_X, r7, r6
        end

; GETX, MISS INTO A FREE WAY
getx_miss:
        bbc     r1, FREE, evict
        setb    r1, r1, STATE_M
        ins     r1, r1, r6, pos=OWNER, len=OWNER_BITS
        dirwr.claim r1, r7, r0, fail=getx_read
getx_fill:
        memrd   r7
        wait    MEM, getx_data

; GETX, INVALIDATE SHARERS
getx_invalidate:
        send    INV, r7, r3
        ack     1
        clrb    r2, r2, r3
        fns     r3, r2
        bbc     r3, EMPTY, getx_invalidate
        wait    ACKS|MEM, getx_data

; EVICTION
; r1 holds the victim way. The victim line is locked before the way changes, so requests
; and write-backs for it queue behind this handler or are delivered to it.
evict:
        bbs     r1, NONE, backoff
        shr     r5, r1, LINE
        lock    r4, r5
        beq     r4, r0, retry
        bbs     r4, ENTRIES_BUSY, backoff
evict_claim:
        ins     r3, r1, DIR_T, pos=STATE, len=STATE_BITS
        dirwr.claim r3, r7, r2, fail=evict_reread
        bbs     r1, STATE_M, evict_owned

; invalidate an S victim
        fns     r3, r2
        bbs     r3, EMPTY, evict_done
evict_invalidate:
        send    INV, r5, r3
        ack     1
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
        ins     r1, r1, DIR_S, pos=STATE, len=STATE_BITS
        setb    r2, r0, r6
        dirwr   r1, r7, r2
        jmp     gets_fill
getx_evicted:
        ins     r1, r1, DIR_M, pos=STATE, len=STATE_BITS
        ins     r1, r1, r6, pos=OWNER, len=OWNER_BITS
        dirwr   r1, r7, r0
        jmp     getx_fill

; Another write reached the set after the read. The locked victim cannot move, so read it
; again by its own line and claim once more; if it has left the set, start over.
evict_reread:
        dirrd   r1, r5
        bbs     r1, HIT, evict_claim
        unlock  r4
        jmp     retry

; RESUME TABLES
        .table  gets_data
        .others jmp stop
        .case   MEM
        send    DATA_S, r7, r6
        end

        .table  getx_data
        .others jmp stop
        .case   MEM
        send    DATA_X, r7, r6
        end

        .table  gets_recalled
        .others jmp stop
        .case   DATA
        jmp     gets_recall_data
        .case   RACE|WB
        jmp     gets_recall_race

        .table  getx_recalled
        .others jmp stop
        .case   DATA
        jmp     getx_recall_data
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
