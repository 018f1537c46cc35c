; REGISTERS
; line and req are r0 where it reads the request's line address and requesting node
; r1 directory status and r2 its sharers (dirrd r1 writes both)
; r3 replier or scratch, r4 victim lock entry, r5 victim line

        .equ    EMPTY, 6                ; fns gives 64 for an empty mask
        .equ    GETX_TYPE, 1            ; header bit 1 is set for GETX, clear for GETS
        .equ    ENTRIES_BUSY, 4         ; bit of LOCK_FULL
        .equ    BACKOFF, 16

        .fill   jmp stop

; Ways in I and M carry no sharers, and ways in I and S carry owner 0. A claim of a free way
; takes the sharers read with the way, because its imm is the fail target and cannot be 0.

; A command with wait goes on to the next instruction when the reply flags are exactly the
; expected ones (MEM for a memory read, DATA for a recall, none for acknowledgements alone).
; Any other flags resume in the table.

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
gets:   dirrd.case r1, line, gets_status

; The owner was in WB: its PUTX carries the line, and it gets WB_ACK instead of a copy.
gets_recall_race:
        memwr   line
        dirwr   r1, line, {req}, state=S
        send    DATA_S, line, req
        clrf    WB|RACE
        send.end WB_ACK, line, owner(r1), fail=late_writeback

; GETX
        .org    ENTRY_GETX
getx:   dirrd.case r1, line, getx_status

; FLAG_WB is cleared before DATA_X leaves. After it, a PUTX from the new owner would set
; the same flag, and only END may see that one.
getx_recall_race:
        send    WB_ACK, line, owner(r1)
        clrf    WB|RACE
        send.end DATA_X, line, req, fail=late_writeback

; PUTX
        .org    ENTRY_PUTX
putx:   dirrd.case r1, line, putx_status

; LATE WRITE-BACK
; An END fails here when a PUTX for the line was delivered after the handler's last wait.
; The line is still locked, so the directory can be read and changed again.
late_writeback:
        memwr   line
        rds     r3, REPLIER
        dirrd.case r1, line, late_status
late_acknowledge:
        clrf    WB
        send.end WB_ACK, line, r3, fail=late_writeback

; GETS CASES
        .dirtable gets_status
        .others jmp stop
        .case   victim
        shr     r5, r1, LINE
        lock    r4, r5
        jmp     evict
        .case   free
        dirwr.claim r1, line, {req}, state=S, fail=gets
        memrd.wait line, MEM, stop_table
        send.end DATA_S, line, req, fail=late_writeback
        .case   none
        jmp     backoff
        .case   shared
        dirwr   r1, line, r2|{req}
        memrd.wait line, MEM, stop_table
        send.end DATA_S, line, req, fail=late_writeback
        .case   owned
        send.wait RECALL_S, line, owner(r1), RECALL, gets_recalled
        memwr   line
        dirwr   r1, line, {owner}|{req}, state=S
        send.end DATA_S, line, req, fail=late_writeback
; The recorded owner asks again, so it holds no copy and memory is the only one left.
        .case   mine
        dirwr   r1, line, {req}, state=S
        memrd.wait line, MEM, stop_table
        send.end DATA_S, line, req, fail=late_writeback

; GETX CASES
        .dirtable getx_status
        .others jmp stop
        .case   victim
        shr     r5, r1, LINE
        lock    r4, r5
        jmp     evict
        .case   free
        dirwr.claim r1, line, r2, state=M, owner=req, fail=getx
        memrd.wait line, MEM, stop_table
        send.end DATA_X, line, req, fail=late_writeback
        .case   none
        jmp     backoff
; The INVs raise the acknowledgement count by their number as they issue, so the wait
; covers acknowledgements that come back before it. The multicast and DATA_X keep the
; addresses of the shipped handlers (0x072 and 0x073), so that images which patch the shipped
; GETX path fit this one too.
        .case   shared
        clrb    r3, r2, req
        jmp     getx_shared
getx_invalidate:
        send.multicast.wait INV, line, r2 except req, ACKS|MEM, stop_table
        send.end DATA_X, line, req, fail=late_writeback
        .case   owned
        dirwr   r1, line, 0, state=M, owner=req
        send.wait RECALL_X, line, owner(r1), RECALL, getx_recalled
        send.end DATA_X, line, req, fail=late_writeback
        .case   mine
        memrd.wait line, MEM, stop_table
        send.end DATA_X, line, req, fail=late_writeback

; PUTX CASES
; A line that the sender holds in M is in the directory with the sender as owner.
        .dirtable putx_status
        .others send.end WB_ACK, line, req, fail=late_writeback
        .case   mine
        dirwr   r1, line, 0, state=I
        send.end WB_ACK, line, req, fail=late_writeback

; LATE WRITE-BACK CASES
        .dirtable late_status
        .others jmp late_acknowledge
        .case   owned
late_owned:
        ext     r4, r1, pos=OWNER, len=OWNER_BITS
        bne     r4, r3, late_acknowledge
        dirwr   r1, line, 0, state=I
        jmp     late_acknowledge
        .case   mine
        jmp     late_owned

; EVICTION
; r1 holds the victim way and r5 its line, locked in entry r4 unless LOCK failed. The victim
; line is locked before the way changes, so requests and write-backs for it queue behind
; this handler or are delivered to it.
        .org    0x0c0
evict:
        bbs     r4, ENTRIES_BUSY, backoff
        fns     r3, r4
        bbs     r3, EMPTY, retry
; LOCK answers taken if any write reached the set since the read, so a successful LOCK
; leaves the victim way as read. The way then changes under this lock alone, and the T
; write needs no claim. r1 and r2 keep the victim's owner and sharers.
        dirwr   r1, line, r2, state=T
        bbs     r1, STATE_M, evict_owned

; invalidate an S victim
; Its mask is never empty, since every directory write of state S names the requester among
; the sharers. A handler that wrote an S way with no sharer would need a test here.
        send.multicast.wait INV, r5, r2, ACKS, stop_table

; continue as a miss into the claimed way
evict_done:
        unlock  r4
        clrf    DATA|RACE|WB
        rds     r3, HEADER
        bbs     r3, GETX_TYPE, getx_evicted
        dirwr   r1, line, {req}, state=S
        memrd.wait line, MEM, stop_table
        send.end DATA_S, line, req, fail=late_writeback
getx_evicted:
        dirwr   r1, line, 0, state=M, owner=req
        memrd.wait line, MEM, stop_table
        send.end DATA_X, line, req, fail=late_writeback

; recall an M victim
evict_owned:
        send.wait RECALL_X, r5, owner(r1), RECALL, evict_recalled
evict_written:
        memwr   r5
        jmp     evict_done
evict_raced:
        send    WB_ACK, r5, owner(r1)
        jmp     evict_written

; GETX HIT IN S
; In releases 1.1 and 1.2 a multicast with an empty mask overwrites the slot of a multicast
; under way, or the head of a full request queue. r3 holds the sharers but the requester, and
; when it is empty the handler sends nothing and waits for memory alone. The memory read is
; issued before the test, as the shipped handlers issue it before the multicast.
getx_shared:
        dirwr   r1, line, 0, state=M, owner=req
        memrd   line
        bne     r0, r3, getx_invalidate
        wait    MEM, getx_sole_read

; RESUME TABLES
        .table  stop_table
        .others jmp stop

        .table  gets_recalled
        .others jmp stop
        .case   RACE|WB
        jmp     gets_recall_race

        .table  getx_recalled
        .others jmp stop
        .case   RACE|WB
        jmp     getx_recall_race

        .table  evict_recalled
        .others jmp stop
        .case   RACE|WB
        jmp     evict_raced

        .table  getx_sole_read
        .others jmp stop
        .case   MEM
        send.end DATA_X, line, req, fail=late_writeback
