Design review
=============

The plan was reviewed before design work by readers who had no part in it and got
only the requirements and the plan. They worked concrete cases through it and
reported each fault with its failing case. A second reading of the plan added the
cases S1 to S6. The table keeps each finding, the fix now in the specification, and
the test or run that covers it. Every bench run named below passes on the RTL and on
the netlists (run r6 in runs/), and both models pass.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - R1
     - GETX to a line with three sharers: the later INV_ACKs arrive while the
       context runs, their wakes merge and the handler waits for ever. A locked
       PUTX reaching a running holder is lost the same way.
     - hang
     - Every reply is recorded when it arrives: a signed acknowledgement count and
       one flag per other reply kind. WAIT names its condition and wakes once, even
       if the condition already holds.
     - bench run ``acks``; pipeline model
   * - R2
     - All contexts busy; the owner's PUTX waits behind a request that waits for a
       context, while the holder waits for that PUTX after RECALL_RACE.
     - deadlock
     - PUTX travels on the response channel, which never waits for a context; an
       unlocked PUTX takes a free context or the one kept for write-backs, and the
       write-back handler never waits for a reply.
     - protocol model; bench run ``putx_race``
   * - R3
     - A miss in a full set recalls a victim but locks only the new line, so a
       second recall, an unlocked PUTX of the victim or a second claim of the same
       way can follow.
     - incoherence
     - The victim line is locked in one of four victim entries before the directory
       changes (LOCK fails on a locked line), and the way is written T with its new
       tag before any WAIT.
     - protocol model; bench run ``evict``
   * - R4
     - Consecutive issue with bypasses only: find-next-sharer uses a stale mask,
       younger instructions run past a branch, a directory write and read share an
       edge; the MEM-to-EX directory bypass is about 1.3 ns.
     - wrong messages, timing
     - A context has one instruction in flight and is selectable again only once
       that instruction has left EX (MEM for DIRRD), so no younger instruction can
       pass a branch, WAIT or END. Results reach the next instruction through the
       context store or a bypass from WB and the write before it. Directory reads
       and writes use the EX/MEM edge, one a cycle; there is no MEM-to-EX bypass.
     - pipeline model; bench run ``pipeline``; placed timing of the directory path
   * - R5
     - Lock match and commit in different cycles: two requests one cycle apart both
       become holders, or an END frees the tail while a new request links behind it.
     - hang, lost data
     - Match, allocation, link and END or UNLOCK take effect in one cycle; an END of
       the tail that a request matches in the same cycle makes the request holder.
     - pipeline model; bench run ``same_line``
   * - R6
     - SEC-DED applied only after the hit select: a one-bit tag error gives a false
       miss or hit; bypassed state is uncorrected; a double error has no action.
     - incoherence
     - Syndromes of all eight ways in MEM; any nonzero syndrome cancels the read, the
       way is rewritten corrected and the read replays; an uncorrectable word parks
       the context with its line locked and reports set, way and context.
     - bench run ``ecc``
   * - R7
     - A core reset alone: the crossbar keeps its credits, flits sent during reset
       are lost, any fixed credit count after reset is wrong.
     - lost or overflowing flits
     - ``xbar_link_up`` and ``mem_link_up`` are low in reset; the peer stops and
       zeroes its count; after the link rises the engine returns its free buffers as
       credits and its outbound counters start at zero.
     - bench run ``reset_core`` (flit offered with the first credit)
   * - R8
     - The lock table and dispatcher region holds half the cell area it needs.
     - timing of the lock match
     - The region is x 34 to 72 um, y 45 to 99 um, and the west-east data path moves
       below y 45.
     - placed timing of the lock match: the worst placed path of r3 ends at the
       lookup register (-39.7 ps placed, met after the tree)
   * - R9
     - Typed coordinates put macros inside the keep-out's halo, and the outline moves
       at freeze.
     - keep-out breached
     - Macros are placed by query from the computed keep-out edges; the script fails
       if the north row does not fit.
     - floorplan check in CI (seen to fail on a way moved into the keep-out)
   * - R10
     - With 40 contexts the occupancy of about 256 cycles gives 0.15 requests a
       cycle, short of one per six cycles.
     - throughput
     - ``CONTEXTS`` is 48; the goal is 95% of min(contexts/240, 1/6).
     - bench run ``workload``: 178.6 requests per 1,000 cycles at 4.19
       instructions a request, ratio 1.07 (r9); r6 had 108.6 at 9.19
   * - R11
     - The IR-drop limit was said to leave nothing for the hub.
     - not taken
     - The block is one level, so its 3% is its own; the feed points on the M9 straps
       are stated in the integration notes.
     - IR check of the sign-off run with those feed points: 2.83% on the worse rail in
       r6, after the grid was rebuilt for the bump feed (r5 read 20.7%)
   * - R12
     - The cell ceiling of 100,000 would pass 150,000 cells in synthesis.
     - not taken
     - The ceiling is twice the estimate on purpose; the count against the 50,000
       estimate is reported with each synthesis.
     - synthesis cell count: 50,630 cells, 47,104 logic cells by the sign-off count
   * - S1
     - Set 9 has one free way; handlers of two different lines in that set both read
       it free and both write it, so one line's entry is lost and a second owner
       appears later.
     - incoherence
     - DIRWR with claim writes only if no other write reached the set since the
       context's last DIRRD; otherwise it branches and the handler reads again.
     - pipeline model; bench run ``evict``
   * - S2
     - INV_ACKs that return while a long INV loop still runs are overwritten when the
       handler sets its count, so the count never reaches zero.
     - hang
     - The count is signed, cleared at allocation, lowered by each INV_ACK and raised
       by ACK with the number sent; it is tested only by the WAIT.
     - bench run ``acks`` (63 sharers, early acknowledgements); protocol model
   * - S3
     - The link opens on a directory of random words and unloaded microcode.
     - deadlock
     - After reset the hardware writes every set invalid with valid check bits; the
       links rise only after that and after ``CONTROL.enable``, which the ring master
       sets once the microcode is loaded.
     - every bench run (load, then enable); bench run ``reset_core``
   * - S4
     - A SEND without outbound credit stalls the single-issue pipeline, the kept
       write-back handler cannot finish, the response channel backs up and nothing
       moves again.
     - deadlock
     - A SEND (and every command) that its unit cannot take is cancelled in EX and
       retried later; the pipeline never stalls.
     - pipeline model with outbound credits; bench run ``random`` (credit stalls)
   * - S5
     - After a core reset alone, a memory read or INV_ACK of the old session reaches
       a context of the new one.
     - wrong data, incoherence
     - The peers discard all traffic of the old session and confirm it on
       ``xbar_link_clear`` and ``mem_link_clear``; a link rises only then. The
       crossbar also has the nodes drop their copies of the slice's lines.
     - bench run ``reset_core``; an assumption of the protocol model
   * - S6
     - A correction write of an old entry, found by one context's read, overwrites a
       newer entry that another context wrote to the same way in between.
     - incoherence
     - A correction is dropped if a DIRWR reached the set at either edge since the
       read; the read replays and corrects again if the error remains.
     - pipeline model

Instruction-set change
----------------------

The change that shortened the handlers (case dispatch, immediate directory fields,
commands with wait, multicast INV and the expected-reply wake) was reviewed the same
way: one reader with no part in it got the requirements and the changed
specification, and worked cases on acknowledgement counts with multicast, credits and
cancel, replay and locks. The findings and what became of them:

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - T1
     - The requester of a new line holds the S victim; the victim's INV leaves it out
       as a GETX leaves out its requester, and a stale copy survives.
     - incoherence
     - An S victim's multicast goes to every sharer, the requester included (the
       microcode never uses ``except req`` there); the Handlers section says so.
     - bench run ``evict`` (the requester holds each S victim; a victim multicast
       with ``except req`` fails it)
   * - T2
     - An upgrade with sharers {R, A} and ``except req``: the count rises by 2 for
       one INV and the context waits for ever.
     - hang
     - The count rises by the number of INVs sent, the mask after the requester is
       taken out.
     - assertion ``a_multicast_count``; bench run ``acks`` (upgrades with 63 sharers)
   * - T3
     - The last INV_ACK, or a memory beat, arrives in the cycle in which the wait
       commits; no later reply comes to wake the context.
     - hang
     - A waiting context tests its conditions every cycle against its reply record,
       whose flags and count persist, so it wakes in the next cycle.
     - bench runs ``acks`` and ``latency`` (reply timing swept across the commit
       cycle; a dispatcher that wakes only on a reply fails both); pipeline model
   * - T4
     - A committed command with wait is both released and waiting.
     - wrong order
     - A committed command with wait is not released; a cancelled one is released at
       its own program counter.
     - every bench run (every handler waits this way); pipeline model
   * - T5
     - A DIRRD cancelled in EX by a correction is never released.
     - lost context
     - A DIRRD passes MEM cancelled and is released from WB at its own program
       counter, committed or cancelled; the interface table says so.
     - bench run ``ecc``; pipeline model
   * - T6
     - SEND with end when the END fails on FLAG_WB: is the message sent?
     - ambiguity
     - The message is sent once and the context continues at imm[9:0], as END does.
     - bench run ``putx_race``; pipeline model (PUTX before END)
   * - T7
     - A steady stream of single request-channel SENDs keeps the request queue
       nonempty and refuses a multicast for ever.
     - starvation
     - A multicast refused for a nonempty queue reserves the port: no other
       request-channel SEND is accepted until a multicast is.
     - bench run ``acks`` (slow crossbar, a 210-cycle bound); assertions
       ``turn_taken`` and ``turn_alone``, which replaced the first form's checks when
       refused multicasts were put in turn
   * - T8
     - The order of the two channels at the output register during a multicast is not
       given, and the interface does not mention multicast.
     - ambiguity
     - A multicast is the head of the request channel, and the channels alternate as
       for queued messages; the interface gives the multicast's flit order.
     - bench run ``reset_core`` (turn after reset); bench run ``acks``
   * - T9
     - An eviction that goes on "as a miss into a free way" would claim again after
       its own T write and fail for ever, landing on a hit in T.
     - livelock
     - The eviction's final DIRWR writes the T way without claim; a hit in T goes to
       the error stop, since only the evicting handler can see it.
     - bench run ``evict``; protocol model
   * - T10
     - An INV_ACK in the cycle of a multicast commit or a SEND with count is lost.
     - hang
     - All changes of the count in one cycle are summed.
     - bench run ``acks`` (early acknowledgements); pipeline model
   * - T11
     - A wake can find flags that an earlier wait consumed and land in the table.
     - editorial
     - Handlers clear consumed flags before the next wait (the eviction clears DATA,
       RACE and WB before its MEMRD).
     - bench run ``evict``
   * - T12
     - Where the case is formed is not said, and the release is a register.
     - ambiguity
     - The case is formed in WB from the registered status word and the requester,
       which travels with the instruction, and ORed into the released program counter.
     - every bench run
   * - T13
     - Whether a cancelled DIRRD moves the victim pointer or marks a claim.
     - ambiguity
     - A cancelled DIRRD reads nothing or moves no pointer; it runs again.
     - bench run ``ecc``
   * - T14
     - SEND field combinations (multicast with count, owner or end, wait with an
       immediate node) are not defined.
     - editorial
     - The assembler refuses them, and the specification names them as undefined.
     - the assembler's failure cases (``make ucode``)
   * - T15
     - The context sizing still assumed eight instructions; the counter for the goal
       is not named.
     - editorial
     - Sizes re-derived from the measured occupancy (269 cycles); the rate counts
       requests and write-backs, and without write-backs it is still above the goal.
     - bench run ``workload``

Request turn
------------

The change that serves refused multicasts in turn was reviewed the same way: one
reader with no part in it got the requirements and the changed specification only,
and worked two contexts refused in consecutive cycles, a refusal beside a correction
cancel, a core reset with a turn held and a multicast with an empty mask, then cases
of their own. Those four cases held. The findings and what became of them:

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - U1
     - A RECALL_X refused for a held turn has no place in the order. GETX multicasts
       keep joining it, since GETS rebuilds sharers on the response channel alone, so
       the order never empties and the recall waits for ever.
     - starvation
     - Every request-channel SEND refused while a turn is held joins the order. A
       single that holds the turn is accepted with room in the queue and no
       multicast under way, and its acceptance passes the turn. A single refused only
       for room, with no turn held, does not take it, because that would cut a
       backed-up request channel to one flit per retry.
     - bench run ``acks`` (a recall among eight multicasts: 3,054 cycles against a
       bound of 1,225 on the earlier RTL, now 810); assertions ``turn_taken``,
       ``turn_alone``
   * - U2
     - The microcode is rewritten while a context holds the turn at its SEND. The
       context leaves the SEND for the new word, may end and be reused, and the turn
       is never released.
     - hang
     - Every microcode write clears the turn and the order, and no SEND joins in the
       write's cycle or the two after it, while older instructions can still be in
       EX. Waiting contexts join again at their next refusal.
     - bench run ``reload`` (the holder's SEND rewritten into a spinning loop of
       single INVs: the recall behind it was held for good on the earlier RTL, now
       leaves 22 cycles after the credits); assertion ``turn_in_place``
   * - U3
     - An S victim's multicast keeps the requester. "The nodes of the mask after the
       requester is taken out" reads as one INV fewer than are sent.
     - ambiguity
     - The count rises by the INVs sent, the nodes of the mask after the requester
       is taken out only with pos bit 4.
     - bench run ``evict`` (the requester holds the victim); assertion
       ``a_multicast_count``
   * - U4
     - With a turn held, "every other request-channel SEND is refused" contradicts
       an empty mask being accepted whatever the port does.
     - ambiguity
     - Only SENDs that send a flit take part. An empty mask is never refused, never
       takes the turn and never joins.
     - bench run ``acks`` (sole-sharer upgrades); assertion ``turn_alone``
   * - U5
     - A multicast of a response type, or with end, is defined only by the assembler,
       yet images arrive over the ring.
     - ambiguity
     - Decode ignores the multicast bit for a response type and end, count and owner
       with a multicast, so no microcode word can break the request order or cancel a
       multicast but at the port. The assembler's refusals now name the response
       types, which it already refused.
     - the assembler's failure case ``multicast_type.uc``; assertion
       ``a_multicast_form``
   * - U6
     - The bound's instants are not defined, a place seems one cycle short, and the
       floor of 4 in Q is not explained.
     - ambiguity
     - Instants are edges, a flit leaves when the output register loads it, the
       holder's last refused try gives the spare cycle, and the floor is three cycles
       a flit with one of margin.
     - bench run ``acks`` (bounds counted at the ports)
   * - U7
     - The bound is silent on ``CONTROL.enable``, a falling link, microcode commits,
       the value of P and what keeps the crossbar returning credits.
     - ambiguity
     - The bound holds with the links up and no microcode written. Enable never stops
       selection, a link falls only at a core reset, the testbench takes P = 8, and
       the chain from node recalls to response-channel progress is written out.
     - bench runs ``acks`` and ``reload``
   * - U8
     - A core reset with a multicast partly sent: late credits could give the engine
       five, and INV_ACKs could reach the next handler of the context.
     - ambiguity
     - Outbound credits restart at zero and count only while ``xbar_link_up`` is
       high. The crossbar lowers ``xbar_link_clear`` at a falling link and raises it
       only after discarding the old session, before ``CONTROL.enable`` is set again.
     - bench run ``reset_core`` (reset with a multicast under way and the turn held)
   * - U9
     - "The turn" names both the multicast order and the output register's channel
       priority, and acceptance is said to end a turn.
     - editorial
     - "Request turn" and "output priority". Acceptance passes the turn, which is free
       only after the last holder's acceptance, a core reset or a microcode write.
     - changed text
   * - U10
     - The order's state reads as 48 successors without a tail, and the holder's
       place in the order is not stated.
     - editorial
     - Holder, tail and a successor per context. The holder is the order's first
       member, and one SEND reaches EX a cycle.
     - changed text; assertion ``turn_holder_apart``
   * - U11
     - Every context in the order retries at least once per 51 cycles, so a long
       order fills the issue slots with cancelled retries.
     - performance
     - Noted in the specification with the bound. No throughput figure was measured
       for a long order; the workload's multicasts are short.
     - changed text

Correction report (ECO 1)
-------------------------

The ECO that adds ``STATUS.corrected`` was reviewed by one reader with no part in it, who
got the requirements, the changed specification and interface notes and the ECO plan
(doc/eco.rst), and worked the set and clear race, both resets, a dropped correction, a
single and a double error in one set, the gate function against the RTL with every flop's
QN, the reset's polarity, the scan insertion and the sign-off configuration. The gate
function, the polarities, the reset, ``wb_correct``'s one pulse per correction write, the
chain balance and the clock of the new register held. The findings:

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - E1
     - The test change was still empty when read, so no simulation checked bit 4 and
       the ECO's fault could not fail the bench.
     - high
     - The test change checks bit 4 at every read of ``STATUS`` against the reference
       model, and adds the correction checks to the ``ecc`` run.
     - bench run ``ecc``; fault ``corrected_never_set``
   * - E2
     - A DIRWR to another way of the set drops the correction, but the faulty word
       stays, so the retried read corrects it and sets the bit. The text said the word
       had been replaced.
     - ambiguity
     - The specification now says which way the DIRWR wrote decides it.
     - bench run ``ecc`` (sweep of a hit around the rewrite of its set)
   * - E3
     - The set and clear order was stated only in internal cycles, which no port shows,
       so a read during traffic had no predictable bit 4.
     - ambiguity
     - The interface notes now say the order is free, with the rule that a model
       checks: a correction is returned by the first or second read after it, and a
       read returns 1 only after a correction.
     - reference model; bench run ``ecc`` (sweep of the correction against the read)
   * - E4
     - A read whose data word the node samples just before ``ring_rst_n`` reaches it
       through the synchronizer still clears the bit, while the pin is already low.
     - ambiguity
     - The interface notes say the outcome is free for a read in flight at the ring
       reset, and the model leaves the next value open.
     - bench run ``ecc`` (ring reset during a read)
   * - E5
     - The bit cannot tell which of the eight macros needs corrections.
     - scope
     - The purpose now reads as a report that corrections keep occurring. A way field
       would take three more flops and a wider read mux than one cluster holds.
     - changed text
   * - E6
     - Arming the same bit in ``INJECT_A`` and ``INJECT_B`` cancels, so "arming both
       gives an uncorrectable word" misleads a test writer.
     - editorial
     - The interface notes say the two bits must differ.
     - changed text
   * - E7
     - Chain 5 grows from 839 to 840 flops, and every hop inverts, so the chain's
       polarity at ``scan_out[5]`` flips against release 1.1.
     - integration
     - Stated in doc/eco.rst and the integration notes. The scan shift simulation takes
       each chain's polarity from the netlist.
     - ``make scan-shift`` on the ECO level
   * - E8
     - The ECO script finds the STATUS decode by its net name and checks only that it
       is an OR4 fed from the address; another OR4 of the read mux passes that check.
     - weakness
     - The script no longer takes the read mux's decode, which is routed up to M7. It
       finds the decode of address bits 7 to 3 by evaluating nets over the 256
       addresses from the cells' Liberty functions, and takes bits 2 to 0 from the
       address registers' QN.
     - sign-off ``equiv``, ``rtl`` and ``gatesim`` on ``home_engine_eco1``
   * - E9
     - The count of rerouted nets had no bound.
     - weakness
     - Bounded by a goal at the count of the nets that the ECO touches (26), now that every
       other net is held while the router runs.
     - sign-off ``goals``
   * - E10
     - The figure of about 160 ps for ``wb_correct``'s path had no source in the
       script's reports, and the new scan hop was not reported.
     - editorial
     - The script reports the path before and after, and the hop into the chain.
     - ``reports/eco_before.rpt``, ``eco_after.rpt``
   * - E11
     - "The next read returns 1 again" implies the sampling read returned 1.
     - editorial
     - Reworded.
     - changed text

Empty multicast (ECO 2)
-----------------------

Releases 1.1 and 1.2 send INVs to nodes that are not sharers when other seeds or clock
periods are run (run r21). The fault and the gaps in verification that let it through:

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - M1
     - A multicast with an empty mask is accepted at once and writes its header into the
       request slot under the write pointer, which holds the header of a multicast under way
       (or the head of a full queue). The rest of that multicast, or the queued recall,
       leaves as INVs with the other handler's line and context: its nodes keep S or M, its
       handler waits for good, a stray INV can reach a node in M, and the stray INV_ACKs
       hang the other handler or let a later one on that context grant M early (run r21).
     - high
     - ECO 2 writes no request slot while a multicast is under way or the queue is full
       (doc/eco2.rst), from three spare cells on 1.2's routed database. Releases 1.1 and 1.2 can load the
       workaround microcode (integration notes).
     - the directed case in the sign-off's bench, assertion ``slot_free``, ``make
       regress``; fault ``empty_multicast_writes_slot``
   * - M2
     - Each of the sign-off's twelve runs uses one seed at one core period and one ring
       phase, so traffic that meets the fault only at other seeds or phases was never run.
     - verification
     - A seed regression of the project's own runs every bench run over many seeds, core
       periods from 0.9 to 1.6 ns and four other ring clocks; CI runs a fixed subset.
     - ``make regress``, ``make regress-ci`` in CI
   * - M3
     - No check watched the request slots: ``multicast_in_order`` checks the commits while a
       multicast is under way and leaves the empty multicast out, since it sends nothing.
     - verification
     - Assertion ``slot_free`` in every slot of both channels: a slot that holds a queued
       entry or the multicast under way is never written. It fails on 1.2's enable.
     - every bench run
   * - M4
     - The review of the request turn read the specification only, where an empty multicast
       is accepted at once, which is right; the slot write lies below it. No mutant of the
       slots' enable was drawn, and a mutant measures how the bench sees a change, not
       whether the design meets its intent.
     - verification
     - The review of ECO 2 (below) read the RTL change, the netlist change, the tests and
       the workaround as well as the specification, and ran its own variants.
     - the review of ECO 2

Review of ECO 2
---------------

The cause, the fix, the netlist change, the new tests and the workaround microcode were
reviewed by one reader with no part in them, who got the requirements, the specification and
interface notes, run r21, doc/eco2.rst, both patches, the regression, the ECO script and its
sign-off configuration, and the microcode. The reader built 1.2, 1.3 and the fault level in
scratch and ran variants of the directed case. The cause was found complete: every other SEND
that is ready writes only a free slot (singles, two-beat data SENDs, nonempty multicasts,
bypassed SENDs, uncommitted SENDs), decode keeps multicasts off the response channel, and a
reset or a microcode write cannot leave an empty multicast waiting. The fix keeps every promise
of the specification, the netlist change implements it exactly, the directed case fails on 1.2
at several periods and seeds with no check loosened, and the workaround removes every empty
multicast. The findings:

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - F1
     - The statement of what the fault does in silicon left out effects that variants of the
       directed case produced on 1.2: a full queue loses its head recall; a stray INV reaches
       a node in M; the empty multicast's own handler can hang on a negative count; the early
       grant happens (DATA_X at cycle 88574 with an INV_ACK due 400 cycles later).
     - medium
     - Run r21 and row M1 state every effect, and r21 no longer says that the early grant
       was not seen.
     - run r21
   * - F2
     - The specification and doc/eco2.rst point to Releases, and M1 to a workaround section
       of the integration notes, which did not yet exist; this review's table was missing.
     - medium
     - Releases states the fault, the releases that carry it and the fix; the integration
       notes have the workaround section; this table.
     - Releases, Integration notes
   * - F3
     - The workaround image was not regressed.
     - low
     - ``make regress LEVEL=home_engine_eco1 UCODE=ucode/workaround.hex`` is recorded in r22,
       and CI runs its subset.
     - ``make ci``
   * - F4
     - The S victim's multicast in the workaround is nonempty only because no handler writes
       an S way with an empty sharer mask.
     - low
     - Stated in the workaround's source.
     - ``ucode/workaround.uc``
   * - F5
     - The enables of slots 0 and 2 also feed the next state of their ``reading_q`` flops,
       which the documents did not mention.
     - low
     - The function is kept, since a data SEND is ready only with at most two entries queued
       and no multicast under way, where the gate is open. doc/eco2.rst says so, and the
       sign-off's equivalence proves it.
     - sign-off ``equiv``
   * - F6
     - ``slot_free`` checks the design's own enable and pointers, not the effect.
     - low
     - Added ``multicast_header_held``: the header and context of a multicast under way stay
       in their slot until its last flit. It fails one cycle after the overwrite on 1.2's
       enable. A check in the reference model that all INVs of one multicast carry one line
       and context was not added, since the model does not see which INVs form one multicast;
       the directed case checks it for its own multicast.
     - every bench run
   * - F7
     - The bench of level ``home_engine`` was edited in place (the ring clock's plusargs), so
       it no longer matches release 1.1's design commit.
     - low
     - Kept in ``tb/``, since the regression varies the ring clock on every level, and
       recorded in Releases: the defaults give 1.1's runs exactly.
     - Releases
   * - F8
     - Wording: the stray INV left 476 cycles after the overwrite, not 270; the bench path; a
       missing section; the model's "DATA_X before the INV_ACK" is bookkeeping, not silicon;
       the enable slack before and after; two long lines.
     - editorial
     - Corrected.
     - changed text
   * - F9
     - ``ECO_REPORTS`` on level ``home_engine_eco1`` defaults to ECO 1's own reports, so ECO
       2's figures before need an override.
     - low
     - The Makefile says to give ``ECO_REPORTS=build/home_engine_eco2/reports`` for them.
     - ``make eco-paths``

The first form of the change (``~(ex_send_multicast & multicast_empty)``) was replaced after
the review, since its equivalence with the layout stayed undecided (runs r22 and r23). The
second form, which blocks every request slot write while a multicast is under way or the
queue is full, was reviewed again by another reader with no part in it, who got the same
documents, the new patch, the ECO script and the final netlist, and ran 348 bench runs with
checks of their own: that every request SEND ready in those two states is an empty multicast,
that every occupied slot still holds what its own SEND wrote, and that no reading flag sits on
a free slot. All passed, and the second check fired on 1.2's enable. 112 empty multicasts met a
blocking state and 1,014 a free slot. The gate was found exact, the free slot that an empty
multicast still writes is never used, bit 2 of the count is ``>= 4`` for all eight values, and
the netlist change matches the RTL for every register value. The findings:

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - G1
     - The README stated the closing and release runs of the second form before they were
       run.
     - medium
     - The README's status follows the records of runs r24 and r25.
     - README
   * - G2
     - The reason why the ``reading_q`` next state keeps its function fitted the first form.
     - low
     - Row F5 and doc/eco2.rst give the second form's reason.
     - changed text
   * - G3
     - The review summary credited the first form.
     - low
     - This paragraph and table.
     - changed text
   * - G4
     - doc/eco2.rst counted two cells leaving the tie net; the change uses three.
     - editorial
     - Corrected.
     - changed text
   * - G5
     - "Bit 2 is set for a count of 4 alone" holds for reachable counts only.
     - editorial
     - doc/eco2.rst says that bit 2 is ``>= 4`` for all eight values. The ECO script's
       comment keeps the shorter wording, since a change of the script after the closing
       run's commit would move the release's design commit.
     - changed text
   * - G6
     - "Hundreds of picoseconds of slack" at the ``multicast_active_q`` tap had no source.
     - editorial
     - doc/eco2.rst quotes the script's reports: 188.8 ps before, 131.8 ps after.
     - ``reports/eco_before.rpt``, ``eco_after.rpt``
   * - G7
     - "Which nothing reads": the head logic reads the free slot, but uses it only when the
       head is valid.
     - editorial
     - Reworded.
     - changed text
   * - G8
     - ``multicast_header_held`` leaves out the slot's data flag, which chooses between the
       launch and the queued path.
     - low
     - Not added in 1.3, whose RTL change was frozen at its design commit. The RTL of record
       of the 1 GHz grade adds the flag to the assertion; a probe variant that inverts only
       the flag on the writes that the fix holds back fails it in run ``acks`` (run r26).
     - ``multicast_header_held``, run r26
   * - G9
     - Every empty multicast that met a full queue came from the directed case; no random
       run produced one.
     - low
     - Noted in run r22 and in the README's weaknesses.
     - run r22

Timing plan of the 1 GHz grade
------------------------------

A reader with no part in the plan read doc/timing_plan.rst against the requirements, the grade's
limits and the specification, and checked its figures against the reports of run r26. The
figures were found right but for those corrected below; the causes of the claim and lookup
paths and three of the four RTL candidates were wrong or already in 1.3.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - P1
     - The plan took F1 and F2 in turn at placement, but trial a (F1) already closed at the
       flow's extraction, and F2 lost 9 ps of setup after routing at the flow.
     - high
     - Steps are now judged by the sign-off's own slack. Both trials were timed by it: a +23.8 /
       +6.4 ps, b +18.3 / +3.1 ps (setup SS / hold FF). F2 is kept for the placed bar, with its
       cost stated.
     - run r26, Trials
   * - P2
     - The claim candidate sped up the set compare of a DIRWR, which writes ``claim_valid`` only
       at the edge; the 164 failing endpoints read the claim of the context in EX.
     - high
     - C4 and the candidate now name the read of ``claim_valid[ex_ctx]`` and its corrections. Not
       taken: no claim path is short after F1 and F2.
     - Timing plan, C4 and F5; run r26
   * - P3
     - Registering the next head's address a cycle ahead is already in 1.3; the failing inbound
       paths start at the head's message type.
     - high
     - C4 says so; the candidate is now the reply decode a cycle ahead. Not taken.
     - Timing plan, C4 and F5
   * - P4
     - Registering the round-robin pick adds a selection stage (wake 3 to 4 cycles, lower
       throughput); forming it a cycle early loads paths that already fail.
     - high
     - Candidate withdrawn. F5 now rules out any change that adds a cycle to the issue loop or
       the wake.
     - Timing plan, F5
   * - P5
     - Moving SRAM feed points later trades read paths for write paths and raises the hold of
       every SRAM input, as in release 1.0 (1,657 hold buffers); the skew range 13 to 93 ps was
       wrong.
     - high
     - F3 moves no feed point; a group is timed both ways and its hold buffers counted first, and
       no offset goes below the macro derate (24 ps). C2 gives 40 to 63 ps on register paths, 75
       to 93 ps into SRAMs and 12 ps out of the directory.
     - Timing plan, C2 and F3
   * - P6
     - Figures on paths through the typical-only SRAM views were not marked as estimates.
     - medium
     - Marked in the plan and in run r26.
     - Timing plan, Release 1.3 at 1.000 ns
   * - P7
     - The clock-gate enable class had no fix, and it limits trial a (+11.1 ps into a
       program-counter gate).
     - medium
     - C5 added; F3 names cloning the gate nearer its registers. Not needed: the class passes at
       the sign-off.
     - Timing plan, C5 and F3; run r26
   * - P8
     - The table of worst pairs left out directory to context store (-44.9 ps) and directory to
       write-back room (-37.4 ps), where no station may be added.
     - medium
     - Both rows added; F5 rules out a station on the write-back room path.
     - Timing plan
   * - P9
     - The directory write candidate aimed at trial a's correction path, not 1.3's write from EX,
       and moved logic into MEM, whose read paths fail most.
     - medium
     - Candidate now splits the encoder in EX and keeps the correction's edges. Not taken.
     - Timing plan, C3 and F5
   * - P10
     - Fold equivalence was assumed for candidates that add registers; model runs and review rows
       were not scheduled.
     - medium
     - F5 requires the proof before a change is taken, the models, and a review row. No RTL
       change was made, and the proof of record stands.
     - Timing plan, F5; make fold-equivalence
   * - P11
     - The test list for RTL changes had no reset, mode, gating or error cases.
     - medium
     - F5 lists the four-state run, scan shift, resets of each domain in traffic and the error
       cases.
     - Timing plan, F5
   * - P12
     - The repairs after the tree bar SLVT and swap it out again, so F1's SLVT lever is undone;
       the 1.6% and depth figures were off.
     - medium
     - C1 corrected (tree stage 6.0% on 1.3, 1.6% routed; 12 to 24 cells). The share after
       routing is counted by ``make check-clocks`` in each closing run; SLVT stays barred after
       the tree while timing passes.
     - Timing plan, C1 and F1; closing run
   * - P13
     - The shift-mode reasoning was wrong: the flow reads only the func constraints and holds the
       test controls at 0 in its hold repairs.
     - medium
     - Corrected. ``make retime`` now reports hold at FF as well as setup at SS in each mode, and
       the sign-off times shift at every corner.
     - Timing plan, Risks; scripts/retime.tcl
   * - P14
     - The crossing figure was wrong (175.7 ps at 1.111 ns on 1.1), and the core reset's bound
       was missing.
     - low
     - Corrected: about 65 ps at 1.000 ns on 1.3's database; the reset bound is listed.
     - Timing plan
   * - P15
     - No hold margin was given; at 900 MHz the flow's +8.1 ps meant +1.0 to +1.6 ps at the
       sign-off.
     - low
     - The repair on extracted wires keeps 15 ps (was 8 ps).
     - tools/pnr_hooks.tcl; closing run
   * - P16
     - Areas quoted as standard cells included the macros; r26 did not exist; the specification's
       clock table read 1.111 ns; the throughput, handler-length and IR bars were missing.
     - low
     - Corrected; the specification's clock table names both grades; the bars are listed.
     - Timing plan; specification, Clocks, resets and modes

Power plan of release 2.1
-------------------------

A reader with no part in the plan read doc/power_plan.rst against the requirements, the
specification, the timing plan of the 1 GHz grade and the integration notes, together with the
RTL and flow changes and 2.0's sign-off reports. The reader found that every gate enable covers
its port in every state, through reset, directory initialization and correction writes,
microcode loads and ring resets, and that the plan's slacks and power figures match 2.0's
reports. The faults were in the timing of the enables, the tree, the checks meant to show them,
and the figures for integration.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - Q1
     - ``alloc_try`` is not as early as the plan says: ``lookup_request`` holds ``~ex_lock_req``,
       which reads the claim of the context in EX, the cone of the header's worst path in 2.0
       (+65.4 ps from ``claim_valid[8]``).
     - high
     - Kept: timed at its gate, the header's write enable has +225.7 ps at SS in trial a, so the
       claim cone is not its worst path there. ``request_known & look_request_q | putx_lookup``
       stays the fallback.
     - ``make gate-enables``, runs r30 and r31
   * - Q2
     - ``make gate-enables`` could not run after the tree, because the macro pin's net is then
       driven by the pin's driver and not by the gate.
     - high
     - Fixed before any routed run: ``sram_clock_gates`` follows the driver to its gate. The
       check runs on the final database and fails on 2.0's, which has no gates.
     - ``make gate-enables``, run r30
   * - Q3
     - By the plan's figures a gate costs 67 to 85 ps against the macro pin, so the directory
       ways (+94.5 to +111.2 ps in 2.0) are near the edge too and not named.
     - medium
     - Measured: the worst gate enables in trial a are line-buffer lane 1's write (+56.2 ps) and
       directory way 6 (+56.9 ps) at SS on the flow's extraction, none below +50 ps.
     - ``make gate-enables``, runs r30 and r31
   * - Q4
     - A lift moves a pin by a tree level, so with the gate inside each branch the pins cannot
       land where 2.0 put them; hold on the macro inputs, the directory's read paths and the
       clock spread rest on no figure.
     - medium
     - Measured in the closing run: the tree stage's offsets for the 34 pins, the clock spread of
       ``make check-clocks`` and the hold buffers by group (see the closing run's record).
     - ``make check-clocks``, ``make hold-buffers``, run r31
   * - Q5
     - ``make reset-x`` looks only at the block's outputs, so an unknown on a gated SRAM clock
       would pass.
     - medium
     - The check now samples the 34 SRAM clock pins in both phases of every cycle for 400 cycles
       after reset. It fails on a netlist copy whose microcode bank 0 gate takes an unknown
       enable.
     - ``make reset-x``
   * - Q6
     - With gated clocks a macro draws 0.3 to 1 mW at the workload, below the 2 mW per active
       SRAM that the requirements take for the IR drop, and the block's power now follows its
       traffic up to 2.0's 104 mW. The integration notes give only 104.1 mW.
     - medium
     - The integration notes give the workload figure, the idle figure and the ceiling with every
       SRAM port enabled, and the IR drop is run at all 32 landings with every SRAM at 2 mW or
       more on top of its workload power.
     - Integration notes, 2.1; ``make ir-landings``
   * - Q7
     - The header's write clock may open in most cycles on the saturated workload, which would
       cost close to a free-running pin (2.69 mW, not 2.5 as the plan said).
     - low
     - Measured by the sign-off's power run and ``make power-groups``; the plan's figure for a
       free-running pin is corrected to 2.69 mW.
     - ``make power-groups``, run r31
   * - Q8
     - Only ``a_clock_on_access`` was shown to fire; the read and write forms and the wider
       header enable were not probed.
     - low
     - Probes in run workload: reads of address 5 dropped from the header's read gate, the
       header write gate on ``putx_lookup`` alone, and a lane's write gate held open each fail
       their assertion. ``make check-clock-gates`` keeps the microcode probe.
     - ``make check-clock-gates``; RTL change, run r30
   * - Q9
     - A register file's read and write clocks now have gates, drivers and climbs of their own,
       so a read and a write of one entry in one cycle could see two edges.
     - low
     - The tree stage hangs both gates of a register file on one feed from one leaf and lifts
       them together, judged by the later pin, so both see one edge.
     - flow/cts.tcl; tree stage report of run r31
