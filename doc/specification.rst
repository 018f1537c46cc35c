Home engine specification
=========================

The home engine keeps the lines of one address-interleaved home slice coherent for up
to 64 nodes. Requests arrive from the hub crossbar, each one takes a handler context,
and microcode runs the protocol: it reads and updates the directory, sends messages
to nodes or to home memory, and suspends the context until the reply comes back. The
hub carries four copies. The block is closed flat, as ``home_engine``, in ASAP7 with
22 SRAM macros, in two speed grades of the same RTL, outline and pins: 900 MHz
(releases 1.1 to 1.3) and 1 GHz (level ``home_engine_1g``).

What is seen at the ports and registers is in the interface document (Interface of
the home engine); this document says how the engine produces it, and derives the main
sizes and margins.

The engine follows the model of a multithreaded protocol processor described in
"Scylla: A Memory Controller with Integrated Protocol Engines" (sections Protocol
Processors and Multi-threading in Protocol Engines): every transaction has a thread
(here a handler context), a thread runs until it waits for a response, a matching
response makes it active again, and the wait is a multi-way branch on the response.
Microcode is loaded at run time, there from the bus or the network, here over the
register ring.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - job
     - main state
   * - inbound port
     - ``he_inbound``
     - input register, one four-flit buffer per virtual channel, credit return,
       ``xbar_link_up``
     - 2 x 4 flits
   * - lock table
     - ``he_lock_table``
     - one line address per context and per victim entry, one lookup a cycle
     - 52 x (valid, holder, tail, successor, address)
   * - dispatcher
     - ``he_dispatcher``
     - allocates contexts, records replies, wakes contexts, selects one a cycle
     - state, program counter, resume base, reply record per context
   * - write-back stream
     - ``he_writeback``
     - carries unlocked PUTX beats from the west to the memory port
     - three stations of 256 bits
   * - line buffers
     - ``he_line_buffer``
     - one line per context, byte-masked, one read and one write port
     - 4 macros of 128 x 64
   * - outbound port
     - ``he_outbound``
     - request and response queues, credit counters, output register, the order of
       refused request-channel SENDs
     - 2 x 4 entries; holder, tail and a successor per context
   * - memory port
     - ``he_memory_port``
     - request queue, write data, read return into the line buffers,
       ``mem_link_up``
     - 4 entries
   * - fetch
     - ``he_fetch``
     - microcode store, run-time microcode writes
     - 2 macros of 256 x 128
   * - context store
     - ``he_context_store``
     - registers r1 to r7 and the request header of every context
     - 8 macros of 64 x 64
   * - execute
     - ``he_execute``
     - decode, operands, ALU, bit fields, find-next-sharer, branches, commands
     - stage registers
   * - directory
     - ``he_directory``
     - 8 ways of 256 sets, tag compare, hit select, SEC-DED, victim choice,
       initialization, correction
     - 8 macros of 256 x 128
   * - ring node
     - ``he_ring_node``
     - ring forwarding, ring registers, the ring side of the handshake
     - ring-clock domain
   * - core registers
     - ``he_core_registers``
     - control, status, error, injection, counters, microcode commit
     - core domain
   * - resets
     - ``he_reset``
     - two-flop reset synchronizers of both domains
     -

``he_front`` groups the first seven units, ``he_pipeline`` the next four and
``he_ring`` the ring node and core registers. SRAMs (``he_sram_*``), clock gates
(``he_clock_gate``) and synchronizers (``he_sync``, ``he_reset_sync``) sit behind
wrappers.

``CONTEXTS`` is 48. Context 47 is kept for unlocked write-backs; contexts 0 to 46
serve requests and write-backs.

Sizes
-----

Workload. The sizes below are derived for the workload that the testbench's run
``workload`` offers, and the throughput goal is measured on it. It stays fixed while
the handlers and the instruction set change:

- Up to three times a cycle a random node picks a random line from a pool of 1,530
  (six tags in each of sets 0 to 254), while fewer than 110 requests are
  outstanding, which is beyond the 47 request contexts, so the engine is saturated.
  A node in I asks GETS (65%) or GETX (35%). A node in S drops its copy silently
  (0.5%), asks GETX as an upgrade (30% of the rest) or does nothing.
- In 1.5% of cycles one line that a node holds in M is picked, and evicted with
  PUTX if the node has held it for 200 cycles.
- Memory answers 240 cycles after it takes a request, and nodes answer INV and
  recalls 240 cycles after they receive them.
- Six tags a set in eight ways leave free ways, so no eviction occurs.
- The rate is counted over 12,000 cycles after 3,000 cycles of warm-up.

The handlers split as below over the 12,000-cycle window (shares of handlers). The
sharers of a GETX hit in S were 1.1 on average besides the requester. The mix moves
towards hits at the higher rate of the new microcode, since lines stay cached longer
between evictions.

.. list-table:: Handler length by path, workload run, seed 1
   :header-rows: 1

   * - path
     - r6 share
     - r6 length
     - new share
     - new length
   * - GETS, miss into a free way
     - 34.9%
     - 8
     - 26.6%
     - 4
   * - GETS, hit in S
     - 15.2%
     - 8
     - 23.0%
     - 4
   * - GETS, hit in M, RECALL_DATA
     - 6.7%
     - 15
     - 10.9%
     - 5
   * - GETS, hit in M, raced PUTX
     - 0.3%
     - 16
     - 0.2%
     - 8
   * - GETX, miss into a free way
     - 21.5%
     - 8
     - 15.7%
     - 4
   * - GETX, hit in S, k other sharers
     - 7.7%
     - 12 + 4k
     - 12.1%
     - 5
   * - GETX, hit in M, RECALL_DATA
     - 3.4%
     - 11
     - 5.7%
     - 4
   * - GETX, hit in M, raced PUTX
     - 0.3%
     - 14
     - 0.1%
     - 7
   * - PUTX from the owner
     - 9.9%
     - 6
     - 5.4%
     - 3
   * - average, by the ``ISSUED`` and ``HANDLERS`` counters
     -
     - 9.19
     -
     - 4.19

Paths the workload does not reach: a requester that already owns the line (GETS 4,
GETX 3, was 13 and 9), PUTX from a node that is not the owner (2, was 4), eviction of
an S victim (17, was 27 + 4k) or an M victim (19, 22 after a race, was 28 and 29), and
the late write-back (9 to 10 on an owner match, was 11).

In r6 every short path spent its first three instructions on the directory read and
two JIDX, three or four on building state, owner and sharers for the DIRWR, one on a
WAIT after its MEMRD or SEND and, after a recall, one on a jump out of the resume
table; each invalidation took four. The instruction forms of the Microinstructions
section (case dispatch, immediate directory fields, commands with wait, multicast and
the expected-reply wake) remove each of these.

Contexts. A request holds its context for the 240-cycle reply latency plus the issue
time of its handler. In the workload run at seed 1 the engine completes 178.4
requests and write-backs per 1,000 cycles with every context busy, so a context is
held for 48 / 0.1784 = 269 cycles on average, 29 cycles beyond the reply. To sustain
one request per six cycles the engine therefore needs 269 / 6 = 45 contexts busy at
once. With 48 (47 for requests and one kept for write-backs) it carries 48 / 269 =
0.178 requests a cycle, 7% above the goal of 1/6 = 0.167; with 40 it would carry
0.149, and with 32 only 0.119, both below it. ``CONTEXTS`` stays 48, the largest
setting allowed. The handlers average 4.19 microinstructions, so the pipeline, which
issues about one instruction a cycle, is busy 75% of the time and is no longer the
limit. Write-backs are 5% of the completions; without them the rate is 169 requests
per 1,000 cycles, still above the goal.

The first synthesis of the whole RTL (slow corner, RVT and LVT, registers kept as
written) counted the block at three settings:

.. list-table::
   :header-rows: 1

   * - ``CONTEXTS``
     - cells
     - registers
     - cell area (um2)
   * - 32
     - 42,636
     - 10,548
     - 23,273
   * - 40
     - 46,552
     - 11,292
     - 23,829
   * - 48
     - 50,630
     - 12,036
     - 24,346

Each context costs about 500 cells, four times the plan's estimate, because its
reply record, program counter, resume base and lock entry (40-bit address, links,
clock gate) are all in flops. 48 is both the setting nearest the planned 50,000
cells and the one that the throughput goal needs, so the planned size stands. The
cell area includes the 22 macros (17,040 um2); standard cells alone are about
7,300 um2 before scan.

Directory entry. The entry holds a 32-bit tag, a 2-bit state, a 6-bit owner and a
64-bit sharer mask: 104 bits, padded to 120 with zeros. A SEC-DED code over 120 data
bits needs 7 Hamming check bits and one overall parity bit, so the entry fills the
128-bit word exactly.

Line buffers. 48 contexts x 2 beats = 96 entries of 256 bits, held as 64-bit lanes
in four 128 x 64 macros addressed by ``{context, beat}``.

Microcode. 1,024 instructions of 64 bits fill two 256 x 128 macros: bit 9 of the
program counter selects the macro, bits 8:1 the word and bit 0 the half.

Flits
-----

Header layout, message codes, beats and credits are in the interface document
(Interface of the home engine, sections Flits and Credit flow control).

Protocol
--------

The engine runs a home-centric (four-hop) MSI protocol. A node holds a line in I, S
or M, or in WB (write-back pending) between sending PUTX and receiving WB_ACK. Data
that a node receives always comes from the home's line buffers; only an unlocked
write-back streams to memory without them.

Node rules, which the testbench's node model follows:

- A node has at most one request per line outstanding, and sends no request for a
  line while in WB.
- A node may drop an S copy silently; it answers INV in any state but M and WB with
  INV_ACK and goes to I.
- In M, RECALL_S is answered with RECALL_DATA and the node goes to S; RECALL_X is
  answered with RECALL_DATA and the node goes to I.
- In WB, RECALL_S and RECALL_X are answered with RECALL_RACE, and the node stays in
  WB until WB_ACK.
- A node in M evicts with PUTX, carrying the line, and enters WB.
- A node whose GETS is outstanding answers INV with INV_ACK, uses the DATA_S that
  follows once and stays in I. The INV can overtake the DATA_S, since the two travel
  on different channels.
- A node whose GETX is outstanding holds a RECALL_S or RECALL_X until its DATA_X has
  arrived and then answers as from M. An eviction's recall can overtake the DATA_X
  in the same way.

The crossbar keeps the order of flits between one node and the home on one channel,
and none between the two channels.

Directory states: I (free way), S (sharers), M (one owner, whose copy may be dirty)
and T (transient: a handler has claimed the way for a new line and is evicting the
old one). Memory holds the line's value whenever the state is I or S.

Handlers
~~~~~~~~

Every handler runs with its line locked. The line address, requester and request
type are in the context's request header. Within a handler the order of the
directory write and the messages is free, since the lock keeps every other handler
of the line out; the microcode writes the directory first. A handler that waits
twice clears with CLRF the flags that the first wait consumed, because a wake
compares all four flags with the expected ones.

GETS
   - Hit in S: add the requester to the sharers, read memory, wait, send DATA_S.
   - Hit in M: send RECALL_S to the owner and wait for the recall. With RECALL_DATA,
     send DATA_S, write the line to memory and make the owner and the requester the
     sharers. With RECALL_RACE and the PUTX, send DATA_S and WB_ACK to the old
     owner, write the line to memory, and make the requester the only sharer.
   - Miss: claim a free way (or evict, below), read memory, wait, send DATA_S and
     make the requester the only sharer.

GETX
   - Hit in S: send INV to every sharer but the requester, raise the acknowledgement
     count by the number sent, read memory, wait for the acknowledgements and the
     data, send DATA_X and make the requester the owner.
   - Hit in M: send RECALL_X to the owner and wait. With RECALL_DATA send DATA_X;
     with RECALL_RACE and the PUTX send DATA_X and WB_ACK. The requester becomes the
     owner; memory is not written.
   - Miss: as GETS, ending in M with the requester as owner.

PUTX, unlocked
   The beats stream to memory. The handler reads the directory, writes the way
   invalid if the sender is its owner, and sends WB_ACK.

Eviction
   A miss with no free way gets a victim way from the directory read (never a T
   way). The handler locks the victim line with LOCK; if that fails it reads the set
   again, which offers another way. LOCK also fails when any write has reached the
   set since the read, so a successful LOCK leaves the victim way as it was read and
   only this handler can change it. The handler then writes the way to T with the new
   tag, with no claim, and keeps the victim's owner and sharers in its registers.
   The victim's MEMWR is issued before its UNLOCK. An S victim's sharers are all
   invalidated by one multicast INV, the requester of the new line included, since
   it may hold the victim; an M victim is
   recalled with RECALL_X and its data (from RECALL_DATA or the raced PUTX, which
   then gets WB_ACK) is written to memory. The handler unlocks the victim entry and
   goes on as for a miss into a free way.

Directory errors
   A directory read whose eight ways carry a single-bit error is cancelled, the
   first such way is rewritten corrected, and the read is retried. An uncorrectable
   error parks the context with its line locked, blocks its writes and records set,
   way and context in ``ERROR`` and ``ERROR_CONTEXT``. From release 1.2 every
   correction write also sets ``STATUS.corrected``, which firmware polls to see that
   corrections keep occurring, before a macro fails for good. The bit does not say
   which way was corrected.

The handlers are microcode source in ``ucode/handlers.uc``; ``ucode/assemble.tcl``
builds ``ucode/handlers.hex``, which the testbench loads over the ring.

Microinstructions
-----------------

A microinstruction is 64 bits:

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - use
   * - 63:58
     - opcode
     -
   * - 57:55
     - rd
     - destination register; third source of DIRWR
   * - 54:52
     - ra
     - first source register
   * - 51:49
     - rb
     - second source register
   * - 48
     - b_imm
     - the second operand *b* is the immediate instead of ``rb``
   * - 47:42
     - pos
     - bit position
   * - 41:36
     - len
     - field length minus one
   * - 35:32
     - aux
     - message type, flag mask, wait condition or special operand
   * - 31:0
     - imm
     - immediate, sign-extended to 64 bits; bits 9:0 are a branch target or a resume
       base

r1 to r7 are 64-bit registers of the context. Register 0 ignores writes and reads
as zero, except where it names the context's own request: as the first operand of
DIRRD, DIRWR, SEND, MEMRD, MEMWR and LOCK it reads the request's line address, and
as the second operand register of any instruction (``rb`` = 0 without ``b_imm``) it
reads the requesting node. *a* is register ``ra``, *b* is register ``rb`` or the
immediate. Handlers thus need no instruction to fetch the two fields that almost
every one of them uses.

.. list-table::
   :header-rows: 1

   * - code
     - name
     - operation
   * - 0x00
     - NOP
     -
   * - 0x01
     - ADD
     - rd = a + b
   * - 0x02
     - SUB
     - rd = a - b
   * - 0x03
     - AND
     - rd = a & b
   * - 0x04
     - OR
     - rd = a | b
   * - 0x05
     - XOR
     - rd = a ^ b
   * - 0x06
     - ANDN
     - rd = a & ~b
   * - 0x07
     - SHL
     - rd = a << b[5:0]
   * - 0x08
     - SHR
     - rd = a >> b[5:0] (logical)
   * - 0x09
     - SETB
     - rd = a | (1 << b[5:0])
   * - 0x0A
     - CLRB
     - rd = a & ~(1 << b[5:0])
   * - 0x0B
     - EXT
     - rd = (a >> pos) & (2^(len+1) - 1)
   * - 0x0C
     - INS
     - rd = a with bits pos+len:pos replaced by b[len:0]; bits above 63 are dropped
   * - 0x0D
     - FNS
     - rd = index of the lowest set bit of a, or 64 if a is zero
   * - 0x10
     - BEQ
     - branch to imm[9:0] if a == b
   * - 0x11
     - BNE
     - branch if a != b
   * - 0x12
     - BBS
     - branch if a[pos] is 1
   * - 0x13
     - BBC
     - branch if a[pos] is 0
   * - 0x14
     - JMP
     - branch always
   * - 0x15
     - BLTU
     - branch if a < b, unsigned
   * - 0x16
     - JIDX
     - branch to imm[9:0] + ((a >> pos) & (2^(len+1) - 1)), within 10 bits
   * - 0x18
     - RDS
     - rd = special operand aux: 0 request header, 1 line address (header bits
       61:22), 2 requesting node (header bits 9:4), 3 reply record, 4 last replier,
       5 own context number
   * - 0x20
     - DIRRD
     - read the set of line a: rd = status word, rd+1 = sharers of the status way
       (rd from 1 to 6). With aux bit 0 (case) the context continues at the case
       table ``{imm[9:5], case, 2'b00}`` instead of the next instruction
   * - 0x21
     - DIRWR
     - write way rd.way of the set of line a: tag from a, state and owner from rd,
       sharers b (register rb). With aux bit 0 (claim) the write happens only if no
       other write reached the set since this context's last DIRRD; otherwise
       nothing is written and the instruction branches to imm[9:0]. With pos bit 5
       the state is pos[1:0] and the owner is the requester if pos bit 4 is set,
       else 0. len[1:0] selects the sharers (below)
   * - 0x22
     - LBRD
     - rd = word imm[2:0] of the context's line (word w is bytes 8w+7:8w)
   * - 0x23
     - LBWR
     - write a into word imm[2:0] of the context's line, bytes enabled by imm[15:8]
   * - 0x24
     - LOCK
     - lock line a in a free victim entry: rd = entry + 1 (1 to 4); 0 if the line is
       locked already, or if a write has reached the set since this context's last
       DIRRD; 0x10 if the line is not locked, the claim is valid and every victim
       entry is busy
   * - 0x25
     - UNLOCK
     - free victim entry a - 1; a request waiting behind it starts
   * - 0x28
     - SEND
     - send message aux to node b[5:0] for line a, on the channel of its type, with
       this context's number; DATA_S and DATA_X carry the context's line. With pos
       bit 1 (count) the acknowledgement count is raised by one. With pos bit 0
       (end) the context also ends as by END, and b comes from ``rb``. With pos
       bit 2 (owner) the node is the owner field of register rd. With pos bit 3
       (multicast) b is a node mask, see below. With pos bit 5 (wait) the context
       then waits as by WAIT, with the conditions in len[2:0] and the resume base
       imm[9:0]
   * - 0x29
     - MEMRD
     - read line a from memory into the context's line buffer; FLAG_MEM is set when
       both beats are in. With pos bit 5 (wait) the context then waits, as for SEND
   * - 0x2A
     - MEMWR
     - write the context's line to memory at line a, all bytes. With pos bit 5
       (wait) the context then waits, as for SEND
   * - 0x2C
     - CLRF
     - clear the reply flags named in aux
   * - 0x2D
     - ACK
     - add b[7:0], signed, to the acknowledgement count
   * - 0x30
     - WAIT
     - suspend until every condition in aux holds, then continue at
       ``{imm[9:4], reply index}``; with pos bit 5, at the next instruction if the
       reply flags are the expected ones
   * - 0x31
     - END
     - free the context and its lock entry; the next request for the line starts.
       If FLAG_WB is set, nothing ends and the context continues at imm[9:0]

Status word of DIRRD (and source of DIRWR):

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 0
     - hit
   * - 1
     - free: miss, and ``way`` is invalid
   * - 2
     - none: miss, no free way and every valid way is T
   * - 5:3
     - way: the hit way, else the first free way, else the victim
   * - 7:6
     - state of ``way`` (0 I, 1 S, 2 M, 3 T)
   * - 14:9
     - owner of ``way``
   * - 63:24
     - line address held by ``way`` (its tag and the set)

The victim is the first valid way that is not T, starting from a pointer that
advances by one at every DIRRD that reports a victim. A DIRRD cancelled in EX reads
nothing, and one cancelled in MEM by a syndrome moves no pointer; both run again. The
victim pointer is 0 after a core reset.

Cases of a DIRRD with case dispatch. Each case has four instructions, so a short path
runs inside its table without a jump. The case is formed in WB from the status word
and the requester.

.. list-table::
   :header-rows: 1

   * - case
     - status
   * - 0
     - miss, a victim way is offered
   * - 1
     - miss, free way
   * - 2
     - miss, none
   * - 4
     - hit in S
   * - 5
     - hit in T
   * - 6
     - hit in M, owner is not the requester
   * - 7
     - hit in M, owner is the requester

Case 3 is never formed. A hit always has state S, M or T.

Sharers that DIRWR writes (len[1:0]): 0 the operand b; 1 b with the requester
added; 2 the requester alone; 3 the owner field of rd and the requester. The
requester is the requesting node of the context's header.

Multicast SEND. The operand b comes from register rb and is a node mask; with pos
bit 4 the requester is taken out of it. The outbound port sends message aux for line
a to every node of the mask, lowest node first, one flit a cycle as credits allow,
each with this context's number. When the SEND commits, the acknowledgement count
rises by the number of flits sent, whatever the message type, which is the number of
nodes in the mask after the requester is taken out with pos bit 4, and with the
requester when pos bit 4 is clear (an S victim's multicast). A WAIT on the count
therefore cannot see zero before every flit has left and been answered. An empty mask
sends nothing, and its SEND is accepted at once, whatever the port is doing, and
raises the count by 0; with the wait bit its context then waits as after any SEND. It
changes no slot that holds a message, so a multicast under way and every queued message keep
their headers: no request slot is written while a multicast is under way or the
request queue is full (releases 1.1 and 1.2 wrote the slot under the write pointer
then, as Releases describes). While a multicast is under way it is the head of the request
channel. The outbound port holds one multicast: a multicast SEND is accepted only when
no multicast is under way and the request queue is empty, and no other request-channel
SEND is accepted until the multicast has sent its last flit. Request-channel messages therefore leave in the
order in which they were issued.

Only request-channel messages without data (INV, RECALL_S, RECALL_X) are multicast.
Decode ignores pos bit 3 when aux is a response-channel type, and such a word is an
ordinary SEND to node b[5:0]. With pos bit 3, decode also ignores end, count and
owner, so a multicast never ends its context and is cancelled in EX by the outbound
port alone, whatever the microcode word holds. The assembler refuses all of these
forms.

Request turn. The request channel serves refused SENDs in the order of their first
refusal. A request-channel SEND counts here only if it sends a flit, so an
empty-mask multicast is never refused, never takes the turn and never joins the
order.

- The first multicast SEND that the port refuses while no context holds the turn
  takes it, and its context becomes the holder.
- Every request-channel SEND of another context that is refused while the turn is
  held joins the order behind the last context in it, single SENDs and multicasts
  alike. The holder is the first member of the order.
- The holder alone can send on the request channel. Its single SEND is accepted when
  no multicast is under way and the request queue has room, and its multicast when
  no multicast is under way and the queue is empty.
- The holder's acceptance passes the turn to the next context in the order, in the
  next cycle. With the order empty, the turn is free.
- A context in the order keeps its place when it is refused again, because a
  refusal leaves its program counter on the SEND and it comes back to the same SEND.

Only one SEND reaches EX in a cycle, so two contexts refused in consecutive cycles
join in that order and are served in that order. A single SEND refused for a full
queue or a multicast under way while no turn is held does not take the turn. Its
wait then depends only on singles, each of one flit, which leave at one a credit,
and it joins the order at its first refusal after a multicast has taken the turn.
We chose this because a single that took the turn on a full queue would hold every
other single until its own retry came round, up to *R* = 51 cycles (below), and a
backed-up request channel would then carry one flit per retry instead of one per
credit.

Response-channel SENDs are never held, and this cannot deadlock: the queue drains by
credits that the crossbar returns (see the Bound's conditions), and every context in
the order comes back to its SEND.

The turn is free only when the order is empty after the last holder's acceptance,
after a core reset, or after a microcode write:

- A core reset clears the turn and the order with the contexts. INVs of a multicast
  that had already left, their credits and their INV_ACKs belong to the old link
  session. The outbound credit counters restart at zero and count pulses only while
  ``xbar_link_up`` is high, and the crossbar discards the old session before it
  raises ``xbar_link_clear`` (interface document, Links and resets). So no old credit
  is counted and no old reply reaches a context of the new session.
- A microcode write (``ucode_write``) clears the turn and the order, and no SEND joins
  in that cycle or the two after it, while instructions fetched before the write can
  still be in EX. A rewrite can move a context in the order off its SEND, and that
  context would otherwise hold the turn for good. The contexts that still wait retry
  and join again at their next refusal, so nothing is lost but their places.

No other event moves a context off its SEND. A directory correction cancels only
DIRRD and DIRWR. An uncorrectable error parks only the context of a DIRRD, and the
engine does not stop. A context in the order cannot end, so it cannot be given to a
new request either. ``CONTROL.enable`` only lets the links rise and never stops
selection, and a link falls only at a core reset.

Output priority. The output register gives the request channel a fair share. Every
flit that loads it gives priority to the other channel, and a core reset gives it to
the request channel. A request flit with a credit and priority goes ahead of a
response SEND from EX and of the first beat of a response data message. Only the
second beat of a data message already launched can come before it. In the worst case
a request flit waits for two response beats, so a request flit that holds a credit at
the head of its channel leaves within three cycles (assertion ``request_served``).

Bound. The bound holds while the engine runs with its links up and no microcode is
written. It assumes that the crossbar returns a request-channel credit at least once
every *P* cycles while the engine holds fewer than four. The hub's crossbar gives no
figure for *P*; the testbench checks the bound at *P* = 8. The crossbar can keep that
promise because the engine's side of the chain never waits on its request channel:
response SENDs are never held, an INV_ACK, RECALL_DATA or RECALL_RACE is taken at the
head of the inbound response buffer in the cycle after it arrives, a PUTX waits
there only for a context or memory room, and the write-back handler on context 47
sends only WB_ACK. A node that holds a recall until its DATA_X arrives therefore
always gets that DATA_X.

Instants are edges of ``clk``. A flit leaves when it is loaded into the output
register, and a SEND is refused or accepted at the edge at the end of its EX cycle.

- A credit pulse reaches the counter two cycles after it is sampled, and a request
  flit with a credit leaves within three cycles. With *Q* = max(*P*, 4) a run of *F*
  request flits queued by an edge leaves within *F* Q + 5 cycles of it. Three cycles
  a flit would do for a fast crossbar. The floor of 4 keeps one cycle a flit of
  margin, and it is the figure that the testbench checks.
- A refused context is selectable in the next cycle, is selected after at most one
  instruction of each of the other 47 contexts and reaches EX three cycles later. It
  thus tries again within *R* = 51 cycles of the edge that refused it. Each microcode
  commit blocks selection for one cycle and would add it, which is why the bound
  holds only between microcode writes.
- At a refusal the request channel holds at most 64 flits: a multicast under way (an
  S victim's multicast includes the requester, so up to 64; a GETX takes it out, so
  up to 63) or four queued singles.

The holder is accepted at its first try after the last flit ahead of it has left
and, for a single, the queue has room. Its predecessor's acceptance at edge *a* puts
at most 64 flits in the channel, which have left by *a* + 64 Q + 5. The holder's
last refused try came at or before that edge, so it tries again by *a* + 64 Q + 5 + R
and is accepted then. One cycle of the allowance below is spare. A request-channel
SEND with *k* other contexts ahead of it in the order is accepted within

    (k + 1) (64 Q + R + 6) cycles

of its first refusal. The holder (k = 0) waits at most 64 Q + 57 cycles, which is
313 cycles for a crossbar that returns a credit every four cycles or faster and 569
cycles at one credit in eight. A context has one SEND at a time, so at most 46 other
request contexts can be ahead (context 47 sends only WB_ACK), and the longest wait is
47 (64 Q + 57) cycles, 14,711 at Q = 4. The first flit of an accepted SEND leaves
within P + 8 more cycles.

Each context in the order retries at least once every *R* cycles, and each retry is a
cancelled issue slot. With many contexts in the order most issue slots are retries,
so the rate of the other handlers falls while the order is long. The workload's
multicasts are short (1.1 other sharers on average), so its throughput does not show
this cost.

Reply record of a context (RDS 3): bits 3:0 the flags (bit 0 FLAG_MEM, bit 1
FLAG_WB, bit 2 FLAG_RACE, bit 3 FLAG_DATA), bits 15:8 the acknowledgement count
(signed). The last replier (RDS 4) is the source of the last RECALL_DATA,
RECALL_RACE or delivered PUTX, and reads 0 until the first of them reaches the
handler.

Wait conditions (aux of WAIT, len[2:0] of a command with wait): bit 0 the
acknowledgement count is zero; bit 1 FLAG_MEM; bit 2 FLAG_DATA, or FLAG_RACE and
FLAG_WB. The reply index is the flags at the wake, ``{FLAG_DATA, FLAG_RACE, FLAG_WB,
FLAG_MEM}``, and a wake resumes at ``{base[9:4], reply index}``, one of 16 entries of
a table aligned to 16. The expected flags are FLAG_MEM if bit 1 is set and FLAG_DATA
if bit 2 is set, and no other. A command with wait, and a WAIT with pos bit 5, whose
wake finds exactly the expected flags continues at the instruction after the waiting
one instead, so the usual reply lands on the work and the table holds only the races
and the faults. A waiting context tests its conditions in every cycle against its
reply record, whose flags and count persist, so a condition that came true in the
cycle of the wait's commit wakes the context in the next cycle.

A command with wait (SEND, MEMRD or MEMWR with pos bit 5) is one instruction: if its
unit cannot take the command, the instruction is cancelled and runs again, and the
context does not wait. It cannot be combined with end. The assembler refuses the
forms that the handlers must not use: a multicast of a response-channel message or
with count, end, owner or an immediate b, a wait on a SEND whose node is the
immediate, a case table that is not aligned to 32 and a resume table that is not
aligned to 16. The hardware behaviour of the multicast forms is given above, and a
multicast with an immediate b takes the sign-extended immediate as its mask.

END waits, cancelled and retried, while a PUTX delivery to its context is under
way, while the second beat of the PUTX that started its write-back handler has not
yet left the head of the response buffer (a request to the line could otherwise
overtake that beat on the other channel and read memory ahead of it), and while the
lookup port serves a PUTX that may still find a lock. A PUTX that
waits at the head for a free context after its lookup found no lock does not hold
END back, since it cannot find one later and would otherwise keep every context from
ending. A PUTX that reaches a handler just before its END is thus never lost: the
END fails on FLAG_WB and the handler writes the line back, answers WB_ACK and ends
again. Handlers clear FLAG_WB only after they have used the write-back it stands
for, never before a recall, and before their END. With the shipped handlers the END
is part of the last SEND, which leaves no window for a later PUTX, so the late
write-back path is kept as a guard and is reached only by special microcode images.

SEND with data and MEMWR read the line buffer when their flit or request leaves its
queue, not when they issue. A handler therefore writes its line (LBWR, MEMRD) only
after such a command when the order is otherwise safe: a MEMRD after a MEMWR is,
because the memory queue is in order and the write reads its line before the read is
sent. A context is not given to a new handler while a queued data beat or memory
write still has to read its line, so a SEND with end may carry data.

A context's record is cleared when it is allocated. INV_ACK subtracts one from the
count; ACK, SEND with count and a multicast SEND add. All changes of one cycle are
summed. A flag is set when its reply has fully arrived and stays set until
CLRF. Replies are recorded whether the context waits, runs or is in the pipeline.

Handler entries: GETS at 0x010, GETX at 0x020, unlocked PUTX at 0x030.

Pipeline
--------

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - SEL
     - the dispatcher chooses one selectable context (round robin) and its program
       counter; microcode and context-store addresses go to the macros
   * - IF
     - microcode word and all eight context-store banks are read; bypass of the
       context's last results
   * - ID
     - decode, operand select, special operands
   * - EX
     - ALU, bit fields, find-next-sharer, branch decision, next program counter;
       commands to the dispatcher, lock table, outbound and memory ports and line
       buffers; directory address and write data
   * - MEM
     - eight directory ways read, tag compare, hit select, syndromes; line-buffer
       word
   * - WB
     - correction, status word, context-store write

A context has one instruction in flight. It becomes selectable again in the cycle
after its instruction leaves EX, or in the cycle after WB for DIRRD (whose release
comes from registers at the end of MEM), with the next program counter known: no younger instruction of a context can be in flight when a branch,
WAIT or END resolves, and a cancelled instruction simply runs again. Results reach
the context's next instruction through the context store, or through a bypass from
the WB stage and from the write of the cycle before, so every instruction sees all
results of the one before it.

An instruction in EX is cancelled, and its context's program counter stays, when
the unit it needs cannot take it that cycle: a full outbound queue (SEND), a full
memory queue (MEMRD, MEMWR), a multicast under way, a nonempty request queue or
a request turn held by another context (a multicast SEND with a nonempty mask), a
multicast under way or a request turn held by another context (any other
request-channel SEND), a busy line-buffer port (LBRD, LBWR), a busy lookup port (LOCK), the END rule above (END, SEND with end) or a directory correction in WB
(DIRRD, DIRWR). A DIRRD is cancelled in MEM by a nonzero syndrome in any way. WAIT is
never cancelled; a command with wait is cancelled as its command is.

A parked context is not released. A DIRRD whose set holds both a single and a double
error parks its context and corrects nothing.

Correction report (release 1.2). ``STATUS.corrected`` is a core register. It is set
at the edge that ends the cycle of a correction write, and cleared at the edge that
ends a core-side read of ``STATUS``, which returns the value before that edge. Set
wins over clear, so a correction in the cycle that a read samples is returned by
the next read, and no correction goes unreported between two reads. The rules
below follow from taking the correction write itself as the event:

- A dropped correction (a DIRWR reached the set since the read) sets nothing. If
  the DIRWR wrote the faulty way, that word is new, with new check bits; if it wrote
  another way, the retried read finds the same error, corrects it and sets the bit.
- A read that finds a single-bit error in one way and an uncorrectable error in
  another corrects nothing, so it leaves the bit as it was; bit 3 and ``ERROR``
  report it.
- A core reset clears the bit. A ring reset alone never changes it. A ring reset
  abandons a read in flight; if the core side of that read has already taken place,
  the bit is cleared and the value it returned is lost with the response. Firmware
  that resets the ring reads ``STATUS`` again and may miss one report, never an
  uncorrectable error, which ``ERROR`` keeps.

The directory is read and written at the EX/MEM edge, one access a cycle, so a read
sees every earlier write. A correction write uses the edge at the end of WB and
wins over any directory access in EX. A correction is dropped when a DIRWR reached
the same set at either of the two edges since the read.

Claim tracking: a DIRRD records its set for its context and marks the claim valid
at the end of MEM (again at its replay). Every DIRWR that writes clears the claim of
every other context that recorded the same set, including a DIRRD still in MEM or
WB. A DIRWR with claim fails when its context's claim is not valid. Every DIRWR,
successful or not, leaves the writer's own claim cleared.

The victim pointer is one for the whole directory. For status ``none`` the way is 0,
the entry fields are zero and the address is the set alone. For a free way the fields
are those stored in it.

Dispatcher and lock table
-------------------------

Context states: free, lock-wait, selectable, in flight, waiting, parked.

The lock table has one entry per context (entries 0 to 47) and four victim entries
(48 to 51), each with valid, holder, tail, a successor and a 40-bit line address. One
lookup a cycle compares a line address with every valid entry. Priority of the
lookup: the first beat of a PUTX at the head of the response buffer, then a LOCK in
EX, then the request at the head of the request buffer.

- A request (GETS, GETX) needs a free context from 0 to 46. With no match it takes
  the entry as holder and tail and becomes selectable at its handler entry. With a
  match it is linked as successor of the matching tail, which stops being tail, and
  waits in lock-wait.
- A PUTX with no match takes a free context, or else context 47, as holder and tail
  with the write-back handler, and its beats stream to memory. With no context at
  all it waits at the head of the response buffer. A PUTX that matches is delivered
  to the holder of the matching entries (for a victim entry, the context that
  locked it): its beats go to the holder's line buffer and FLAG_WB is set with the
  second beat.
- LOCK takes a free victim entry as holder and tail if the address matches no
  entry. A locked line answers 0 even when every victim entry is busy.
- Flits of a known type on the wrong channel are dropped like unknown types.
- END frees its context's entry; UNLOCK frees a victim entry. The successor of the
  freed entry becomes holder and selectable at its handler entry.

All changes of one cycle take effect together at its end, so the next lookup sees
them. An END or UNLOCK of a tail in the cycle in which a request matches it makes
the request holder and selectable at once.

A context is first selectable in the cycle after its request header has been written
to the context store.

Replies: INV_ACK, RECALL_RACE and the second beats of RECALL_DATA and of a delivered
PUTX update the context named in the header (for PUTX, the holder) in the cycle after
the flit reaches the head of the response buffer. In that same cycle a waiting
context whose condition now holds becomes selectable with its program counter set to
the instruction after the waiting one (expected flags) or to the resume base plus
the reply index; it can be selected in the next cycle. Memory
read beats update FLAG_MEM the same way.

Write-back stream
-----------------

The first beat of a PUTX is looked up while it is at the head of the response buffer
(the input register, when the buffer is empty). It moves on only when a context is
free for the write-back handler and the memory port holds room for both beats. An
unlocked PUTX's beats then pass station 1, station 2, the east staging register and
the memory write-data output register: four edges from the input register to the
output register. The memory port holds four entries and returns credits to the
west, so the stream never stalls in flight. A delivered PUTX's beats go from the
head of the response buffer into the holder's line buffer instead.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - ``func``
     - ``shift``
   * - core
     - ``clk``
     - 1.000 ns (1 GHz grade); 1.111 ns (900 MHz grade, releases 1.1 to 1.3)
     - 10 ns
   * - ring
     - ``ring_clk``
     - 10 ns, asynchronous to ``clk``
     - 10 ns

Setup uncertainty is 35 ps and hold 8 ps on every clock. In ``shift``, ``scan_en``
and ``test_mode`` are 1.

``rst_n`` and ``ring_rst_n`` pass two-flop synchronizers in their own domains and
drive synchronous resets; ``test_mode`` bypasses the synchronizers. The ring reaches
the core through a four-phase request and acknowledge handshake: the ring side holds
address, data and direction in a register and raises its request; the core side
sees it after a two-flop synchronizer, performs the access, holds the read data in
a register and raises its acknowledge; the ring side sees it after its own two-flop
synchronizer, takes the data and lowers the request. The core's reset state
reaches the ring side as a core-ready level through a synchronizer of its own, for
the not-ready answer, and the ring side returns its synchronized copy to the core.
After a core reset the core takes a new request only once that echo has shown the
ring side the reset and the request is low; without it, a short core reset that
ends just before a request rises could answer not-ready and still perform the
access, and the master's retry would perform it twice. These levels and the held
registers are the only crossings between the domains.

Scan: 16 chains, ``scan_in[15:0]`` and ``scan_out[15:0]``, declared in the RTL and
tied low there; the flow stitches them. Ring-domain flops are on chain 15 alone.
Integrated clock gates (ICGx1, test enable from ``scan_en``) gate the pipeline stage
registers, the lock-table entries, the line-buffer data path and the per-context
state.

From release 2.1 each of the 34 SRAM clock pins has a gate of its own inside its wrapper,
enabled by its port's enable: the context store's read and write clocks, the line-buffer lanes'
read and write clocks, the directory ways and the microcode banks. Two gates take a wider enable
that settles earlier: both microcode banks open on ``sel_valid | ucode_write``, and the header
bank's write clock opens on ``alloc_try`` (``lookup_request | putx_lookup``), a superset of
``alloc_valid``. A macro whose clock does not tick does nothing, so the function is that of an
ungated macro. Each wrapper asserts that its gated clock ticks at every edge at which its port is
enabled, and passes an edge only with its gate's enable (Power plan of release 2.1).

Directory initialization: after core reset the directory writes all eight ways of
every set with the all-zero entry, which is a valid codeword in state I, one set a
cycle. The links stay low until it is done.

Unit interfaces
---------------

``home_engine`` wires three groups: ``he_front``, ``he_pipeline`` and ``he_ring``.
Between the front and the pipeline the signals below pass, named by the stage in
which they are valid. Outputs of a unit that the other unit's stage logic uses in
the same cycle are driven from registers or from short logic on registers.

.. list-table:: Front to pipeline
   :header-rows: 1

   * - signal
     - cycle
     - meaning
   * - ``sel_valid``, ``sel_ctx``, ``sel_pc``
     - SEL
     - the selected context and its program counter; the pipeline sends them to the
       microcode and context-store read ports. Never high while ``fetch_block``
       (``ucode_write``) is high
   * - ``alloc_valid``, ``alloc_ctx``, ``alloc_header``
     - any
     - a context was allocated; the pipeline writes the header into bank 7 at the
       end of the cycle
   * - ``id_reply_flags``, ``id_ack_count``, ``id_replier``
     - ID
     - reply record of ``id_ctx``
   * - ``send_ready``
     - EX
     - the queue of ``ex_send_vc`` has room for the message (two entries with data);
       for a multicast with a nonempty mask, no multicast is under way, the request
       queue is empty and no other context holds the request turn; for any other
       request-channel message, no multicast is under way and no other context holds
       the request turn; always for an empty mask
   * - ``mem_cmd_ready``
     - EX
     - the memory queue takes a command
   * - ``lb_ready``
     - EX
     - the line-buffer port that ``ex_lb_write`` names is free
   * - ``lock_ready``, ``lock_result``
     - EX
     - the lookup port is free, and the LOCK result (0, 1 to 4, or 0x10)
   * - ``end_ready``
     - EX
     - END of ``ex_ctx`` may commit: no PUTX delivery to it under way, and no PUTX
       at the lookup port that may still find a lock
   * - ``ex_wb_flag``
     - EX
     - FLAG_WB of ``ex_ctx``
   * - ``lb_rdata``
     - MEM
     - the word read by a committed LBRD in the cycle before

.. list-table:: Pipeline to front
   :header-rows: 1

   * - signal
     - cycle
     - meaning
   * - ``id_ctx``
     - ID
     - context in ID
   * - ``ex_commit``, ``ex_ctx``
     - EX
     - the instruction in EX takes effect. Every command below acts only with
       ``ex_commit``; the ``*_req`` signals ask, and their ready answers decide
       ``ex_commit``, never the other way
   * - ``ex_release``, ``ex_next_pc``
     - EX
     - the instruction leaves EX, committed or cancelled, and its context is
       selectable again at ``ex_next_pc`` from the next cycle. Not for DIRRD (released
       from WB, committed or cancelled), WAIT, a committed command with wait and a
       committed END (a cancelled or failed END is released)
   * - ``ex_wait``, ``ex_wait_cond``, ``ex_wait_base``
     - EX
     - WAIT, or a committed command with wait: the context waits on the three
       conditions, with resume base bits 9:4
   * - ``ex_end``
     - EX
     - END
   * - ``ex_unlock``, ``ex_unlock_entry``
     - EX
     - UNLOCK of victim entry 0 to 3
   * - ``ex_clrf``, ``ex_clrf_mask``
     - EX
     - CLRF; a flag set by a reply in the same cycle stays set
   * - ``ex_ack``, ``ex_ack_add``
     - EX
     - ACK; an INV_ACK in the same cycle also counts
   * - ``ex_send_req``, ``ex_send_vc``, ``ex_send_header``, ``ex_send_data``
     - EX
     - SEND; with data the outbound port reads both beats of ``ex_ctx``'s line
   * - ``ex_send_multicast``, ``ex_send_mask``
     - EX
     - the SEND is a multicast to the nodes of the mask, the requester already taken
       out
   * - ``ex_mem_req``, ``ex_mem_write``, ``ex_mem_address``
     - EX
     - MEMRD (tag ``ex_ctx``) or MEMWR of ``ex_ctx``'s line
   * - ``ex_lb_req``, ``ex_lb_write``, ``ex_lb_word``, ``ex_lb_wdata``, ``ex_lb_wmask``
     - EX
     - LBRD or LBWR of ``ex_ctx``'s line
   * - ``ex_lock_req``, ``ex_lock_address``
     - EX
     - LOCK
   * - ``mem_release``, ``mem_ctx``, ``mem_next_pc``
     - WB
     - a DIRRD has left MEM, committed or cancelled; its context is selectable again
       from the next cycle. The release is a register loaded at the end of MEM; the
       program counter is that register with the case of a case dispatch ORed into
       bits 4:2, formed from the WB status register
   * - ``mem_park``
     - WB
     - registered: the DIRRD found an uncorrectable error; ``mem_ctx`` is parked
   * - ``init_done``
     - any
     - the directory is written after reset

Between ``he_ring`` and the others: ``engine_enable`` (``CONTROL.enable``);
``ucode_write`` with ``ucode_write_pair`` and ``ucode_write_data``, a one-cycle
register pulse that writes one pair into the microcode store, blocks selection in
that cycle and clears the request turn; ``inject_a`` and ``inject_b`` (``INJECT_A`` and ``INJECT_B``) with
``inject_done``, a pulse when a directory write has used them; ``error_report`` with
``error_set``, ``error_way`` and ``error_ctx``, a pulse at an uncorrectable error;
``correction`` (release 1.2), the WB register that writes a correction, a pulse in
the cycle of the correction write;
``issue_pulse``, one per instruction that completes without cancel; and
``handler_start``, one per context allocated.
