Interface of the home engine
============================

The home engine (``home_engine``) connects to the hub crossbar on its west edge, to
its home-memory controller on its east edge, and to the hub's register ring and the
clock, reset and scan pins on its north edge. Everything that a peer sees is given
here; the specification describes how the engine produces it.

All core ports are synchronous to the rising edge of ``clk``. The ring ports are
synchronous to ``ring_clk``, which is asynchronous to ``clk``.

Cycle numbering
---------------

An input is *sampled* at the rising edge of ``clk`` at which the peer holds it. An
output *appears* in the cycle after the edge that loads its output register. Every
port has a register at the pin side, so every output is a register output and every
input goes to a register first.

Ports
-----

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock in functional mode: 1.000 ns (1 GHz grade); 1.111 ns (900 MHz, releases
       1.1 to 1.3); 100 MHz in scan shift
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous assertion; at least 4 ``clk`` cycles long
   * - ``ring_clk``
     - in
     - 1
     - ring clock, 100 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - ring reset, active low, asynchronous assertion; at least 4 ``ring_clk`` cycles long
   * - ``scan_en``
     - in
     - 1
     - scan shift enable; 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     - 1 in scan modes: resets bypass their synchronizers; 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - scan chain outputs; chain 15 holds the ring-clock flops alone

Crossbar inbound
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``xbar_in_valid``
     - in
     - 1
     - a flit is offered this cycle
   * - ``xbar_in_vc``
     - in
     - 1
     - virtual channel of the flit: 0 request, 1 response
   * - ``xbar_in_flit``
     - in
     - 320
     - header in bits 63:0, payload in bits 319:64
   * - ``xbar_in_credit``
     - out
     - 2
     - bit *v* high for one cycle returns one credit of virtual channel *v*
   * - ``xbar_link_up``
     - out
     - 1
     - the engine accepts flits and returns credits
   * - ``xbar_link_clear``
     - in
     - 1
     - the crossbar has discarded all traffic of the previous link session (see Resets)

Crossbar outbound
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``xbar_out_valid``
     - out
     - 1
     - a flit is sent this cycle
   * - ``xbar_out_vc``
     - out
     - 1
     - virtual channel of the flit
   * - ``xbar_out_flit``
     - out
     - 320
     - header in bits 63:0, payload in bits 319:64
   * - ``xbar_out_credit``
     - in
     - 2
     - bit *v* high for one cycle returns one credit of virtual channel *v*

Memory
~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``mem_req_valid``
     - out
     - 1
     - ``mem_req`` (and for a write ``mem_wdata`` and ``mem_wmask``) is valid
   * - ``mem_req_ready``
     - in
     - 1
     - the controller takes the request in a cycle where both are high
   * - ``mem_req``
     - out
     - 64
     - request word (below)
   * - ``mem_wdata``
     - out
     - 256
     - one beat of write data
   * - ``mem_wmask``
     - out
     - 32
     - byte enables of ``mem_wdata``, bit *i* for bits 8i+7:8i
   * - ``mem_rvalid``
     - in
     - 1
     - one beat of read data is returned this cycle
   * - ``mem_rtag``
     - in
     - 6
     - tag of the read request that the beat answers
   * - ``mem_rbeat``
     - in
     - 1
     - which half of the line the beat holds
   * - ``mem_rdata``
     - in
     - 256
     - read data
   * - ``mem_link_up``
     - out
     - 1
     - the engine accepts read data and may send requests
   * - ``mem_link_clear``
     - in
     - 1
     - the controller has discarded all traffic of the previous link session

Ring
~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_in_data`` holds a ring word
   * - ``ring_in_data``
     - in
     - 16
     - ring word from the upstream node
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_out_data`` holds a ring word
   * - ``ring_out_data``
     - out
     - 16
     - ring word to the downstream node

Timing at the ports
-------------------

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay (max)
     - output delay (max)
     - edge
   * - ``xbar_*``
     - ``clk``
     - 500 ps (900 MHz: 555 ps)
     - 500 ps (900 MHz: 555 ps)
     - west; inbound on the lower half, outbound on the upper half
   * - ``mem_*``
     - ``clk``
     - 400 ps (900 MHz: 445 ps)
     - 400 ps (900 MHz: 445 ps)
     - east
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 4 ns
     - 4 ns
     - north

Delays count from the mean arrival of the clock at the port registers. The minimum
input and output delay is 0. Each bus is placed in ascending bit order along its edge.

The inbound crossbar pins and ``mem_req_ready`` reach logic ahead of their pin
registers. The address bits of ``xbar_in_flit`` (61:22) also pass the inbound
buffers' head selects into two registers, one per virtual channel, that hold the
address of the next lock lookup one cycle ahead, so that the lock match starts from a
register. The selects on that path come from registers alone. ``xbar_in_valid``,
``xbar_in_vc`` and the type bits of ``xbar_in_flit`` (3:0) set only the two one-bit
registers that say whether the lookup serves a PUTX or the request head.
``mem_req_ready`` gates the load of the memory output registers, so that a request that
is not taken stays on the port unchanged. These paths are timed against the port
budgets above.

Flits
-----

A flit is 320 bits: a 64-bit header and a 256-bit payload. A 64-byte line travels as
two flits (beats), beat 0 holding bytes 0 to 31 of the line and beat 1 bytes 32 to 63,
each with its own header. The payload of a flit without data is don't-care.

.. list-table:: Header
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 3:0
     - type
     - message type (below)
   * - 9:4
     - source
     - sending node; 0 in messages from the home
   * - 15:10
     - destination
     - receiving node; 0 in messages to the home
   * - 21:16
     - context
     - home context that a message from the home belongs to; a reply carries the
       context of the message that it answers; 0 in GETS, GETX and PUTX
   * - 61:22
     - address
     - line address (physical address bits 45:6)
   * - 62
     - beat
     - 0 or 1 in a data message, 0 otherwise
   * - 63
     - reserved
     - 0

The directory set of a line is address bits 7:0 and its tag is address bits 39:8.

.. list-table:: Message types
   :header-rows: 1

   * - code
     - name
     - direction
     - channel
     - beats
   * - 1
     - GETS
     - node to home
     - request
     - 1
   * - 2
     - GETX
     - node to home
     - request
     - 1
   * - 3
     - PUTX
     - node to home
     - response
     - 2
   * - 4
     - INV_ACK
     - node to home
     - response
     - 1
   * - 5
     - RECALL_DATA
     - node to home
     - response
     - 2
   * - 6
     - RECALL_RACE
     - node to home
     - response
     - 1
   * - 8
     - INV
     - home to node
     - request
     - 1
   * - 9
     - RECALL_S
     - home to node
     - request
     - 1
   * - 10
     - RECALL_X
     - home to node
     - request
     - 1
   * - 11
     - DATA_S
     - home to node
     - response
     - 2
   * - 12
     - DATA_X
     - home to node
     - response
     - 2
   * - 13
     - WB_ACK
     - home to node
     - response
     - 1

The two beats of a data message are sent beat 0 first, and no other flit of the same
virtual channel comes between them. Cycles may separate them. The home sends its two
beats in consecutive cycles when it holds credits for both.

A flit with any other code arriving at the home is dropped.

Credit flow control
-------------------

Each direction has a request and a response virtual channel with four flit buffers
at the receiver. A sender holds one credit for each free buffer of the channel and
sends a flit only with a credit for its channel. A receiver returns a credit by a
one-cycle pulse on the channel's credit bit when it frees a buffer. At most one
credit per channel is returned in a cycle.

- Inbound: the engine returns credits on ``xbar_in_credit``. The crossbar never
  sends a flit without a credit.
- Outbound: the engine starts every link session with zero credits and counts the
  pulses on ``xbar_out_credit``. The crossbar returns four credits per channel at
  the start of a session and one for each flit that it later drains.
- The response channel is always drained by the engine: a response flit never waits
  for a request, a context or an outbound credit of the request channel. It can wait
  for at most one short write-back handler and for the memory port.

Memory port
-----------

.. list-table:: Request word ``mem_req``
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 39:0
     - address
     - line address
   * - 45:40
     - tag
     - context that gets the read data; 0 in writes
   * - 46
     - beat
     - write beat; 0 in reads
   * - 47
     - write
     - 1 write, 0 read
   * - 63:48
     - reserved
     - 0

A read is one request; the controller returns both beats of the line, each as one
cycle of ``mem_rvalid`` with the request's tag in ``mem_rtag`` and the beat number in
``mem_rbeat``, beat 0 first, in any later cycles. A write is two requests, beat 0
then beat 1, each with its data and byte mask; other requests may not be placed
between them by the engine. Idle cycles may separate the two beats of a write. Every
write of the engine enables all 32 bytes of each beat. The controller keeps requests in
the order it takes them, so a read returns the data of every write taken before it.
Read data is never refused: every context has at most one read outstanding and its line
buffer is reserved for it. Read returns of different tags may interleave.

Links and resets
----------------

The core and the ring are reset apart. A reset of one domain leaves the other
running.

Core reset. ``rst_n`` passes a two-flop synchronizer, so the logic enters and leaves
reset two ``clk`` edges after the pin. While the core is in reset, ``xbar_link_up``
and ``mem_link_up`` are low, inbound flits and read data are ignored, no credit is
returned and no output is valid. After reset the engine writes every directory set
invalid (256 cycles). A link rises when all of these hold:

1. the core is out of reset and the directory is written,
2. ``CONTROL.enable`` has been set over the ring (after the microcode is loaded),
3. the peer holds its ``*_link_clear`` input high.

Once up, a link stays up until the next core reset; ``*_link_clear`` and
``CONTROL.enable`` are not looked at again.

A peer, seeing its link low, lowers ``*_link_clear``, sends nothing more, zeroes its
credit count for the engine and discards every message of the old session that it
still holds for the engine or that the engine sent to it, including replies in
flight from nodes. It then raises ``*_link_clear``. The engine cannot tell a level
left high from the old session, so the peer must have lowered it before
``CONTROL.enable`` is set again after the reset. The engine zeroes its
outbound credit counts at a core reset and counts ``xbar_out_credit`` pulses only
while ``xbar_link_up`` is high, so a credit that the crossbar returns for a flit of
the old session is never counted. On the crossbar side this also means that every node
has dropped its copies of lines of this home slice, since the directory that
tracked them is lost. Only then can a reply of an old session never reach a context
of the new one.

When ``xbar_link_up`` rises, the engine returns four credits on each inbound channel,
one per cycle, starting in the cycle after the rise. The crossbar may send the first
flit in the cycle after it sees the first credit. The memory controller may return
read data, and the engine may send requests, from the first cycle that
``mem_link_up`` is high.

Ring reset. ``ring_rst_n`` passes its own synchronizer. While the ring node is in
reset, ``ring_out_valid`` is low and ring words are ignored. The core keeps running,
and a ring access that was under way is abandoned; its core-side effect, if it had
started, completes. A ring reset alone never changes a core register. For a read
of ``STATUS`` that core-side effect is the clear of ``STATUS.corrected``: the report
is then lost with the abandoned response. Whether a read in flight when
``ring_rst_n`` falls has started its core side is free, since the reset reaches the
node through its synchronizer up to two ``ring_clk`` edges later, so the next read of
``STATUS`` may return either value.

Core reset alone. The ring node keeps forwarding. A read of a readable core register or
a write to a writable one is answered with status *not ready* within a ring register's
three to five edges and has no effect; other accesses answer status 2 (Registers).
Ring registers keep their values. The ring side learns that the core has left reset up
to three ``ring_clk`` cycles after it has, so a master retries an access answered not
ready.

Ring
----

The ring is a daisy chain of 16-bit words at 100 MHz. A packet is two words in
consecutive cycles: a header and a data word. The ring master sends one request at a
time and waits for its response before the next, so a node never has to merge a
packet into passing traffic.

.. list-table:: Header word
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 15:14
     - kind
     - 1 write request, 2 read request, 3 response
   * - 13:10
     - hops
     - in a request: nodes still to pass; the node that receives 0 takes the request,
       others decrement and forward it
   * - 9:8
     - status
     - in a response: 0 done, 1 not ready (core in reset), 2 no such register; 0 in
       requests
   * - 7:0
     - register
     - register address; copied into the response

The data word is the write data in a write request, don't-care in a read request,
and the register's value in a response (the request's data word for a write, 0 for a
status other than done). A node forwards every packet that is not for it unchanged,
except that the hops of a request arrive decremented at the next node. A word
sampled at one edge is loaded into the output register at the next, so the next
node samples it two edges after this one. The addressed node does not forward the
request; it sends its response downstream when the access is done (see Registers
for the times). A request that arrives while the node is still busy with an earlier
one is dropped.

Registers
~~~~~~~~~

Core registers sit in the ``clk`` domain and are reached through the handshake
(see the specification). Ring registers sit in the ``ring_clk`` domain.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - domain
     - access
     - reset
     - content
   * - 0x00
     - ``ID``
     - ring
     - read
     - 0x4845
     - block identifier
   * - 0x01
     - ``CONTROL``
     - core
     - read, write
     - 0
     - bit 0 ``enable``: lets the links rise
   * - 0x02
     - ``STATUS``
     - core
     - read
     - 0
     - bit 0 directory written; bit 1 ``xbar_link_up``; bit 2 ``mem_link_up``;
       bit 3 a context is parked on an uncorrectable directory error; bit 4
       ``corrected`` (release 1.2; 0 in 1.1): a single-bit error was corrected since
       the last read of ``STATUS``, cleared by the read that returns it; bits 15:5 zero
   * - 0x03
     - ``ERROR``
     - core
     - read
     - 0
     - bits 7:0 set, bits 10:8 way, bits 15:11 zero; of the first uncorrectable error
   * - 0x04
     - ``ERROR_CONTEXT``
     - core
     - read
     - 0
     - bits 5:0 the context parked by that error
   * - 0x05
     - ``INJECT_A``
     - core
     - read, write
     - 0
     - bits 6:0 bit of the stored directory word; bit 7 armed
   * - 0x06
     - ``INJECT_B``
     - core
     - read, write
     - 0
     - as ``INJECT_A``, a second bit
   * - 0x07
     - ``CONFIG``
     - core
     - read
     - 48
     - bits 5:0 number of contexts
   * - 0x08
     - ``UCODE_ADDRESS``
     - core
     - read, write
     - 0
     - bits 8:0 the pair of microinstructions (address / 2) that the next commit writes;
       it increments after every commit, from 0x1ff to 0
   * - 0x10 to 0x17
     - ``UCODE_DATA0`` to ``UCODE_DATA7``
     - ring
     - read, write
     - 0
     - 128-bit staging word, ``UCODE_DATA0`` holding bits 15:0; bits 63:0 are the even
       microinstruction, bits 127:64 the odd one
   * - 0x18
     - ``UCODE_COMMIT``
     - core
     - write
     - 
     - any write copies the staging word into the microcode store at
       ``UCODE_ADDRESS``; a read answers status 2
   * - 0x20, 0x21
     - ``ISSUED_LOW``, ``ISSUED_HIGH``
     - core
     - read
     - 0
     - 32-bit count of committed microinstructions; reading ``ISSUED_LOW`` copies the
       high half into ``ISSUED_HIGH``
   * - 0x22, 0x23
     - ``HANDLERS_LOW``, ``HANDLERS_HIGH``
     - core
     - read
     - 0
     - 32-bit count that counts each context allocated (requests, also those that wait
       for a locked line, and unlocked write-backs); read as ``ISSUED``

Bits that a row does not name read as 0, and writes to them are ignored. Writes to a
read-only register and accesses to other addresses answer status 2, also while the core
is in reset.
Injection: the next directory write by a microinstruction inverts each armed bit of
the stored 128-bit word and disarms it. Arming both with different bits gives an
uncorrectable word; the same bit in both cancels out. The
stored word holds the sharers in bits 63:0, the tag in 95:64, the state in 97:96, the
owner in 103:98, zeros in 119:104 and the check bits in 127:120.

A response follows its request's data word by three to five ``ring_clk`` edges for a
ring register and by at most eleven for a core register, counted from the edge that
samples the data word to the edge that samples the response header. The
microcode may be rewritten while the engine runs; a commit takes the microcode store
for one cycle, in which no instruction is fetched, and drops the order of the
request channel (see Where requests meet).

Where requests meet
-------------------

Requests to one line
   Requests to a line are handled one at a time, in the order in which they leave the
   inbound request buffer. A request that finds the line locked takes a context that
   waits, linked behind the last one for the line, and starts when its predecessor
   ends. A request that arrives in the cycle in which the line's last holder ends
   starts at once. A request never waits behind a request to another line, while a
   context is free.

No free context
   A request waits in the inbound buffer, and the credits of the request channel
   stop, until a context ends. One context is kept for unlocked write-backs and is
   never given to a request.

Replies to a context that is not waiting
   Every reply is recorded against its context when it arrives, whether the context
   waits, runs or has not yet issued its wait. INV_ACK counts down the context's
   acknowledgement count, which a handler raises by the number of invalidations it
   sends (a multicast: the number of flits sent, whatever the message type), all at
   once before the first leaves; INV_ACKs may arrive before the last invalidation has
   left. A wait ends once when its condition holds, even if it already held when the
   wait issued. A CLRF in the cycle in which a reply sets the same flag leaves it set.

Write-back of an unlocked line
   A PUTX whose line is not locked is written to memory at once, and a write-back
   handler on a free or the kept context locks the line, clears the node's ownership
   and sends WB_ACK. A request to the line that arrives after the PUTX's first beat
   waits for that handler, and then reads the written data from memory.

Write-back racing a recall
   A PUTX whose line is locked goes to the lock's holder as a reply, with its data in
   the holder's line buffer. A node that has sent PUTX answers a recall of the line
   with RECALL_RACE and keeps the line until WB_ACK. The holder waits for both, uses
   the PUTX data and sends WB_ACK.

Evictions
   A miss in a full set evicts a valid way. The handler locks the victim line in one
   of four victim entries before it changes the directory, so requests and PUTX to
   the victim line are held or delivered to the evicting handler as for any locked
   line. A LOCK on a locked line fails and the handler picks again; with every victim
   entry busy it tries again later.

Two handlers and one free way
   Two handlers of different lines in one set can both see the same way free. The
   write that claims a way succeeds only if no other write to the set has happened
   since the handler's directory read; the loser reads the set again.

Handlers ready at once
   The pipeline issues one instruction a cycle. Handlers that are ready to issue in
   the same cycle take turns in the order of their context numbers (round robin),
   starting after the one that issued last, so a ready handler waits for at most one
   instruction of each other handler.

Directory port
   The directory takes one read or one write a cycle. Correction writes of a
   single-bit error take it ahead of instructions, which then retry. A correction is
   dropped if another write reached the set after the read that found the error; the
   read is retried in either case. Only a correction that is written sets
   ``STATUS.corrected``.

Correction and a read of ``STATUS``
   The order is free. A correction is returned by the first or the second read of
   ``STATUS`` whose core side follows it, never by neither, and a read returns 1 only if
   a correction was written since the core side of the read before it. A correction in
   the cycle in which a read samples the register is returned by the next read.

Line-buffer ports
   The line buffers take one read and one write a cycle. Writes: read data from
   memory first, then inbound data beats, then microinstructions, which retry.
   Reads: outbound data beats, then memory writes from the line buffer, then
   microinstructions.

Outbound queues
   A SEND that finds no room in its channel's queue is retried later, while other
   contexts run; the pipeline never stalls on a full queue. When both channels have a
   flit ready and a credit, they alternate. Every flit that the engine sends gives
   priority to the other channel, and a core reset gives it to the request channel.
   The two beats of a data message still leave together, so a request flit with
   priority waits at most for a second beat. A request flit that holds a credit at
   the head of its queue is sent within three cycles.

Multicast invalidation
   A handler that invalidates several sharers issues one multicast. Its INVs leave on
   the request channel lowest node first, one flit a cycle as credits and output
   priority allow, all with the line and the context number of its handler, and no
   other request-channel flit leaves between the first and the last of them. The handler's acknowledgement count covers
   every INV of the multicast before the first leaves, so INV_ACKs may come back in
   any order and at any time after their INV.

Request-channel messages of several handlers
   Once a multicast has been turned away, request-channel messages leave in the order
   in which the request channel first turned their handlers away, single messages and
   multicasts alike. A handler whose message is turned away waits, and no later
   handler's request-channel message leaves before it. A single message turned away
   only because the queue is full or a multicast is under way, with no multicast
   waiting, has no place in this order until it is turned away again behind one.
   A message with *k* others ahead of it in the order starts within
   (k + 1) (64 Q + 57) cycles of being turned away, where Q is the larger of 4 and
   the longest interval in which the crossbar returns a request-channel credit while
   the engine holds fewer than four, and at most 46 messages can be ahead. The bound
   holds while no microcode is written. A core reset or a microcode write drops the
   order, and the handlers then take new places. Response-channel messages are never
   held by it. A multicast to no node sends nothing, is never refused, and changes no
   message that is queued or under way.

Latencies
---------

Write-back beat
   From the edge at which the first beat of an unlocked PUTX is sampled from
   ``xbar_in_*`` to the edge that loads it into the memory write-data output
   register, at most 4 ``clk`` cycles, when no other flit is left in the inbound
   response buffer at that edge, the memory queue is empty and ``mem_req_ready`` is
   high. A flit that the engine takes from the buffer at the same edge, such as one
   that it drops, is not left in it. The controller samples the
   beat on ``mem_req_valid`` and ``mem_wdata`` one edge later, so a testbench counts
   the edges from sampling the PUTX to sampling the write, minus 1. The second beat
   follows one cycle behind.

Reply to first instruction
   From the edge at which a reply is sampled from ``xbar_in_*`` to the edge that
   loads its context's first microinstruction into the decode stage, at most 5
   cycles when the context waits for that reply alone and no other context is
   ready. When that instruction is a SEND of a message without data, the outbound
   channel is empty and holds a credit, and no request flit with a credit waits for
   priority, its flit is loaded into the output register exactly 2 edges after the
   decode edge, and the crossbar samples it one edge later. A testbench counts the edges from sampling the reply to sampling the
   flit, minus 3.

Microcode load
   Microcode is loaded over the ring after every core reset, then ``CONTROL.enable``
   is set. ``CONTEXTS`` reads in ``CONFIG``.
