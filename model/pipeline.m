-- SIZES
const
  CONTEXTS: 2;            -- request contexts, and context CONTEXTS is the kept one
  OTHERS: 2;              -- contexts after the kept one, serving lines of other sets
  OTHER_HANDLERS: 2;
  TURN_REQUESTS: 2;       -- budgets of the start with handlers of other sets
  TURN_WRITEBACKS: 1;
  TURN_ERRORS: 0;
  LINES: 3;
  REQUESTS: 3;
  WRITEBACKS: 2;
  ERRORS: 1;
  REQUEST_SLOTS: 2;       -- inbound buffers, in flits
  RESPONSE_SLOTS: 2;
  REQUEST_CREDITS: 1;     -- outbound queue and crossbar credits together
  RESPONSE_CREDITS: 1;
  VERSIONS: 3;

-- RULES THAT A VARIANT SWITCHES OFF
const
  LEVEL_WAKE: true;             -- a wait ends whenever its condition holds
  COUNT_AT_ISSUE: true;         -- a multicast adds its INVs to the count in the EX commit
  FUSED_WAIT_CANCELS: true;     -- a command with wait that is cancelled does not wait
  LOCK_FORWARDING: true;        -- END of a tail in the cycle a request matches it starts the request
  CLAIM_RULE: true;
  CLAIM_AT_READ: true;          -- the claim is marked at the read edge, so a DIRWR behind it clears it
  CORRECTION_DROP: true;
  DIRRD_RELEASE_AT_WB: true;    -- DIRRD releases its context after MEM has checked the read
  END_WAITS_FOR_DELIVERY: true; -- END is cancelled while a PUTX is being delivered to its context
  END_TAKES_WRITEBACK: true;    -- END with FLAG_WB set continues at the late write-back path
  MULTICAST_TURN: true;         -- another context's multicast is refused while the turn is held

type
  Ctx: 0..CONTEXTS+OTHERS;
  Line: scalarset(LINES);
  Version: 0..VERSIONS;
  Pc: 0..10;
  Program: enum {REQUEST, WRITEBACK, OTHER_SET};
  Phase: enum {FREE, LOCK_WAIT, SELECTABLE, IN_FLIGHT, WAITING, SLEEPING};
  Reason: enum {FOR_REQUEST_CHANNEL, FOR_RESPONSE_CREDIT, FOR_LOOKUP_PORT, FOR_UNLOCK, FOR_DIRECTORY,
                FOR_DELIVERY};
  Condition: enum {ACKS_ZERO, RECALL_DONE};
  Status: enum {HIT, MISS_FREE, MISS_VICTIM, MISS_NONE};
  WayState: enum {DI, DV, DT};
  Operation: enum {
    DIRRD, UPDATE, MULTICAST, END_HANDLER, CLAIM, LOCK, CLAIM_VICTIM, SEND_RECALL, UNLOCK,
    INSTALL, VICTIM_WB_ACK, INVALIDATE, SEND_WB_ACK};
  FlitKind: enum {INV_ACK, RECALL_DATA, RECALL_RACE, PUTX_FIRST, PUTX_SECOND};
  ArrivalKind: enum {NOTHING, REQUEST_FLIT, PUTX_FIRST_BEAT, PUTX_SECOND_BEAT, INV_ANSWER, RECALL_ANSWER,
                     OTHER_REQUEST};
  CreditKind: enum {NO_CREDIT, REQUEST_CREDIT, RESPONSE_CREDIT};
  Route: enum {NO_ROUTE, DELIVER, STREAM};

  Way: record
    state: WayState;
    tag: Line;
    version: Version;
    syndrome: boolean;    -- the stored word has a single-bit error
  end;

  ContextState: record
    phase: Phase;
    program: Program;
    line: Line;
    pc: Pc;
    status: Status;       -- registers written by DIRRD in WB
    status_valid: boolean;
    version: Version;
    victim: Line;
    claim: boolean;
    condition: Condition;
    reason: Reason;       -- why a sleeping context waits
    unchanged: boolean;   -- no directory write since the last read
    acks: 0..2;           -- never below zero, since a multicast adds its INVs first
    flag_data: boolean;
    flag_race: boolean;
    flag_wb: boolean;
    delivery: boolean;    -- a PUTX for this context has its second beat still to come
    tail: boolean;        -- lock entry, valid while the context is not free
    successor: Ctx;
  end;

  VictimState: record
    valid: boolean;
    line: Line;
    locker: Ctx;
    tail: boolean;
    successor: Ctx;
  end;

  Slot: record
    valid: boolean;
    ctx: Ctx;
  end;

  ReadStage: record       -- DIRRD in MEM, with the word read at the EX/MEM edge
    valid: boolean;
    ctx: Ctx;
    way: Way;
  end;

  FinishStage: record     -- DIRRD in WB
    valid: boolean;
    ctx: Ctx;
    correct: boolean;
    dropped: boolean;
    way: Way;
  end;

  Flit: record
    kind: FlitKind;
    ctx: Ctx;
    line: Line;
  end;

  Input: record
    arrival: ArrivalKind;
    line: Line;
    ctx: Ctx;
    version: Version;     -- odd for a multicast to no node
    credit: CreditKind;
    inject: boolean;
  end;

  Order: record
    count: 0..REQUESTS;
    entry: array[0..REQUESTS-1] of Ctx;
  end;

  Turn: record            -- refused request-channel SENDs, the holder first
    count: 0..CONTEXTS+OTHERS;
    entry: array[0..CONTEXTS+OTHERS-1] of Ctx;
  end;

var
  ctx: array[Ctx] of ContextState;
  victim: VictimState;
  fetch: Slot;
  decode: Slot;
  execute: Slot;
  read: ReadStage;
  finish: FinishStage;
  way: Way;
  in_request: array[0..REQUEST_SLOTS-1] of Line;
  in_request_count: 0..REQUEST_SLOTS;
  in_response: array[0..RESPONSE_SLOTS-1] of Flit;
  in_response_count: 0..RESPONSE_SLOTS;
  route: Route;           -- where the second beat of the current PUTX goes
  route_ctx: Ctx;
  last_selected: Ctx;     -- round robin
  request_credits: 0..REQUEST_CREDITS;
  response_credits: 0..RESPONSE_CREDITS;
  multicast_ctx: Ctx;     -- multicast unit
  multicast_left: 0..2;
  turn: Turn;

  -- environment
  invs_out: array[Ctx] of 0..2;
  recall_out: array[Ctx] of boolean;
  owned: array[Line] of boolean;        -- a node may write the line back
  putx_out: array[Line] of boolean;     -- PUTX sent and not yet acknowledged
  putx_open: boolean;                   -- second beat still to come
  requests_left: 0..REQUESTS;
  others_left: 0..OTHER_HANDLERS;
  writebacks_left: 0..WRITEBACKS;
  errors_left: 0..ERRORS;

  -- reference values
  idle: boolean;
  impossible: boolean;                  -- a delivery that the protocol never makes
  installed: array[Line] of boolean;
  versions: array[Line] of Version;
  order: array[Line] of Order;

-- MICROCODE
function operation(p: Program; pc: Pc): Operation;
begin
  if p = OTHER_SET then
    if pc = 0 then return MULTICAST; end;
    return END_HANDLER;
  end;
  if p = WRITEBACK then
    switch pc
    case 0: return DIRRD;
    case 1: return INVALIDATE;
    else return SEND_WB_ACK;
    end;
  end;
  switch pc
  case 0: return DIRRD;
  case 1: return UPDATE;
  case 2: return MULTICAST;
  case 3: return END_HANDLER;
  case 4: return CLAIM;
  case 5: return LOCK;
  case 6: return CLAIM_VICTIM;
  case 7: return SEND_RECALL;
  case 8: return UNLOCK;
  case 9: return INSTALL;
  else return VICTIM_WB_ACK;
  end;
end;

function case_target(p: Program; s: Status): Pc;
begin
  if p = WRITEBACK then
    if s = HIT then return 1; end;
    return 2;
  end;
  switch s
  case HIT: return 1;
  case MISS_FREE: return 4;
  case MISS_VICTIM: return 5;
  else return 0;
  end;
end;

function directory_access(o: Operation): boolean;
begin
  return o = DIRRD | o = UPDATE | o = CLAIM | o = CLAIM_VICTIM | o = INSTALL | o = INVALIDATE;
end;

function status_of(w: Way; l: Line): Status;
begin
  switch w.state
  case DI: return MISS_FREE;
  case DT: return MISS_NONE;
  else
    if w.tag = l then return HIT; end;
    return MISS_VICTIM;
  end;
end;

-- A context of another set holds no line of the modelled set.
function other(k: Ctx): boolean;
begin
  return k > CONTEXTS;
end;

-- LOCK TABLE
procedure find_holder(l: Line; var found: boolean; var h: Ctx);
begin
  found := false;
  for c: Ctx do
    if ctx[c].phase != FREE & ctx[c].phase != LOCK_WAIT & !other(c) then
      if ctx[c].line = l then h := c; found := true; end;
    end;
  end;
  if victim.valid then
    if victim.line = l then h := victim.locker; found := true; end;
  end;
end;

function locked(l: Line): boolean;
begin
  for c: Ctx do
    if ctx[c].phase != FREE & !other(c) then
      if ctx[c].line = l then return true; end;
    end;
  end;
  if victim.valid then
    if victim.line = l then return true; end;
  end;
  return false;
end;

function holders(l: Line): 0..CONTEXTS+2;
var count: 0..CONTEXTS+2;
begin
  count := 0;
  for c: Ctx do
    if ctx[c].phase != FREE & ctx[c].phase != LOCK_WAIT & !other(c) then
      if ctx[c].line = l then count := count + 1; end;
    end;
  end;
  if victim.valid then
    if victim.line = l then count := count + 1; end;
  end;
  return count;
end;

procedure start(c: Ctx);
begin
  alias o: order[ctx[c].line] do
    assert o.count > 0 "request started that never queued";
    assert o.entry[0] = c "requests to a line started out of order";
    for i: 0..REQUESTS-1 do
      if i < o.count - 1 then o.entry[i] := o.entry[i + 1]; end;
    end;
    o.count := o.count - 1;
    undefine o.entry[o.count];
  end;
  ctx[c].phase := SELECTABLE;
  ctx[c].pc := 0;
  ctx[c].status_valid := false;
end;

procedure open(c: Ctx; p: Program; l: Line);
begin
  undefine ctx[c];
  ctx[c].phase := SELECTABLE;
  ctx[c].program := p;
  ctx[c].line := l;
  ctx[c].pc := 0;
  ctx[c].status_valid := false;
  ctx[c].claim := false;
  ctx[c].acks := 0;
  ctx[c].flag_data := false;
  ctx[c].flag_race := false;
  ctx[c].flag_wb := false;
  ctx[c].delivery := false;
  ctx[c].tail := true;
end;

-- DIRECTORY
procedure write_way(w: Way);
begin
  way := w;
  for c: Ctx do
    if ctx[c].phase != FREE then
      ctx[c].claim := false;
      ctx[c].unchanged := false;
    end;
  end;
end;

function valid_way(l: Line; v: Version): Way;
var w: Way;
begin
  undefine w;
  w.state := DV;
  w.tag := l;
  w.version := v;
  w.syndrome := false;
  return w;
end;

function empty_way(): Way;
var w: Way;
begin
  undefine w;
  w.state := DI;
  w.syndrome := false;
  return w;
end;

-- The DIRRD's case target, taken when it releases its context.
procedure dispatch(c: Ctx; s: Status);
begin
  alias x: ctx[c] do
    x.phase := SELECTABLE;
    x.pc := case_target(x.program, s);
    if s = MISS_NONE & x.unchanged then
      x.phase := SLEEPING;
      x.reason := FOR_DIRECTORY;
    end;
  end;
end;

function quiet(): boolean;
begin
  for c: Ctx do
    if ctx[c].phase != FREE then return false; end;
  end;
  for l: Line do
    if putx_out[l] then return false; end;
  end;
  return in_request_count = 0 & in_response_count = 0 & !putx_open & multicast_left = 0;
end;

function lowest_free(with_kept: boolean; var k: Ctx): boolean;
begin
  for c: Ctx do
    if c < CONTEXTS | (with_kept & c = CONTEXTS) then
      if ctx[c].phase = FREE then k := c; return true; end;
    end;
  end;
  return false;
end;

-- REQUEST TURN
-- The version read stands for the sharers of a hit: an even version has two to
-- invalidate, an odd one none besides the requester. A handler of another set
-- invalidates one node, or none with an odd version.
function sharers(c: Ctx): 0..2;
begin
  if ctx[c].version % 2 = 1 then return 0; end;
  if ctx[c].program = OTHER_SET then return 1; end;
  return 2;
end;

function in_turn(k: Ctx): boolean;
begin
  for i: 0..CONTEXTS+OTHERS-1 do
    if i < turn.count then
      if turn.entry[i] = k then return true; end;
    end;
  end;
  return false;
end;

function holds_turn(k: Ctx): boolean;
begin
  return turn.count > 0 & turn.entry[0] = k;
end;

-- A context refused again keeps its place.
procedure join_turn(k: Ctx);
begin
  if !in_turn(k) then
    turn.entry[turn.count] := k;
    turn.count := turn.count + 1;
  end;
end;

procedure pass_turn();
begin
  for i: 0..CONTEXTS+OTHERS-1 do
    if i < turn.count - 1 then turn.entry[i] := turn.entry[i + 1]; end;
  end;
  turn.count := turn.count - 1;
  undefine turn.entry[turn.count];
end;

-- Only what the port does, without the turn. The request queue and the credits are
-- one count here, so a multicast never waits for the queue to drain.
function port_takes(k: Ctx): boolean;
begin
  if operation(ctx[k].program, ctx[k].pc) = SEND_RECALL then
    return request_credits > 0 & multicast_left = 0;
  end;
  return multicast_left = 0;
end;

function condition_holds(c: Ctx): boolean;
begin
  alias x: ctx[c] do
    if x.condition = ACKS_ZERO then
      return x.acks = 0;
    end;
    return x.flag_data | (x.flag_race & x.flag_wb);
  end;
end;

-- Expected flags continue at the next instruction, others at the resume table.
procedure resume(c: Ctx);
begin
  alias x: ctx[c] do
    x.phase := SELECTABLE;
    if x.program = OTHER_SET then
      x.pc := 1;
    elsif x.condition = ACKS_ZERO then
      -- The abstract hit path's table sends every index to END as well, which takes
      -- a write-back that a PUTX delivered meanwhile.
      x.pc := 3;
    elsif x.flag_data & !x.flag_race & !x.flag_wb then
      x.pc := 8;
    elsif !x.flag_data & x.flag_race & x.flag_wb then
      x.pc := 10;
    else
      error "wake on reply flags that the handler does not expect";
    end;
    undefine x.condition;
  end;
end;

function awake(k: Ctx): boolean;
begin
  switch ctx[k].reason
  case FOR_REQUEST_CHANNEL:
    -- A context outside the order joins it at its next refusal once a turn is held.
    if !in_turn(k) then return turn.count > 0 | port_takes(k); end;
    return port_takes(k)
           & (holds_turn(k) | (!MULTICAST_TURN & operation(ctx[k].program, ctx[k].pc) = MULTICAST));
  case FOR_RESPONSE_CREDIT: return response_credits > 0;
  case FOR_LOOKUP_PORT: return !(in_response_count > 0 & in_response[0].kind = PUTX_FIRST);
  case FOR_UNLOCK: return !locked(ctx[k].victim) & !victim.valid;
  case FOR_DELIVERY: return !ctx[k].delivery;
  else return !ctx[k].unchanged;
  end;
end;

-- ONE CLOCK CYCLE
procedure cycle(var input: Input);
var
  c: Ctx;
  o: Operation;
  executing, cancel, commit: boolean;
  correcting: boolean;
  correction_write: boolean;
  correction_way: Way;
  putx_head: boolean;
  head: Flit;
  putx_holder: Ctx;
  putx_delivers, putx_allocates: boolean;
  putx_ctx: Ctx;
  request_lookup: boolean;
  request_ctx: Ctx;
  request_line: Line;
  tail_found, tail_is_victim: boolean;
  tail_ctx: Ctx;
  lock_port_ex: boolean;
  lock_taken: boolean;
  written: boolean;
  new_way: Way;
  next_read: ReadStage;
  next_finish: FinishStage;
  freed_entry, freed_victim: boolean;
  reply_valid: boolean;
  reply: Flit;
  answered: array[Ctx] of boolean;
  found: boolean;
  r: Ctx;
  f: Flit;
  picked: boolean;
  pick: Ctx;
  k: Ctx;
  invs: 0..2;
begin
  -- SEL
  picked := false;
  for step: 1..CONTEXTS+OTHERS+1 do
    k := (last_selected + step) % (CONTEXTS + OTHERS + 1);
    if !picked & ctx[k].phase = SELECTABLE then
      picked := true;
      pick := k;
    end;
  end;
  if picked then
    ctx[pick].phase := IN_FLIGHT;
  end;

  -- LOOKUP OF A PUTX FIRST BEAT
  putx_head := in_response_count > 0 & in_response[0].kind = PUTX_FIRST;
  putx_delivers := false;
  putx_allocates := false;
  if putx_head then
    head := in_response[0];
    find_holder(head.line, putx_delivers, putx_holder);
    if !putx_delivers then
      putx_allocates := lowest_free(true, putx_ctx);
    end;
  end;

  -- EX: cancel
  executing := execute.valid;
  cancel := false;
  correcting := finish.valid & finish.correct;
  if executing then
    c := execute.ctx;
    o := operation(ctx[c].program, ctx[c].pc);
    -- A single refused while no turn is held does not take it.
    if o = SEND_RECALL & (request_credits = 0 | multicast_left > 0 | (turn.count > 0 & !holds_turn(c))) then
      cancel := true;
      ctx[c].reason := FOR_REQUEST_CHANNEL;
      if turn.count > 0 then join_turn(c); end;
    end;
    -- A multicast to no node is accepted whatever the port does.
    if o = MULTICAST & sharers(c) > 0
       & (multicast_left > 0 | (turn.count > 0 & !holds_turn(c) & MULTICAST_TURN)) then
      cancel := true;
      ctx[c].reason := FOR_REQUEST_CHANNEL;
      join_turn(c);
    end;
    if (o = SEND_WB_ACK | o = VICTIM_WB_ACK) & response_credits = 0 then
      cancel := true;
      ctx[c].reason := FOR_RESPONSE_CREDIT;
    end;
    if (o = END_HANDLER | o = SEND_WB_ACK) & END_WAITS_FOR_DELIVERY
       & (ctx[c].delivery | (putx_delivers & putx_holder = c)) then
      cancel := true;
      ctx[c].reason := FOR_DELIVERY;
    end;
    if o = LOCK & putx_head then
      cancel := true;
      ctx[c].reason := FOR_LOOKUP_PORT;
    end;
    if directory_access(o) & correcting then
      cancel := true;
    end;
  end;
  commit := executing & !cancel;
  lock_port_ex := commit & o = LOCK;

  -- LOOKUP OF A REQUEST, when neither a PUTX nor LOCK takes the port
  request_lookup := false;
  tail_found := false;
  if !putx_head & !lock_port_ex & in_request_count > 0 then
    request_lookup := lowest_free(false, request_ctx);
    if request_lookup then
      request_line := in_request[0];
      for k: Ctx do
        if ctx[k].phase != FREE & !other(k) then
          if ctx[k].line = request_line & ctx[k].tail then
            tail_found := true;
            tail_is_victim := false;
            tail_ctx := k;
          end;
        end;
      end;
      if victim.valid then
        if victim.line = request_line & victim.tail then
          tail_found := true;
          tail_is_victim := true;
        end;
      end;
    end;
  end;

  -- REPLY AT THE HEAD OF THE RESPONSE BUFFER
  reply_valid := false;
  if in_response_count > 0 & !putx_head then
    reply := in_response[0];
    reply_valid := reply.kind != PUTX_SECOND;
  end;

  -- MULTICAST UNIT, one INV a cycle while it holds a credit
  if multicast_left > 0 & request_credits > 0 then
    request_credits := request_credits - 1;
    invs_out[multicast_ctx] := invs_out[multicast_ctx] + 1;
    if !COUNT_AT_ISSUE then
      ctx[multicast_ctx].acks := ctx[multicast_ctx].acks + 1;
    end;
    multicast_left := multicast_left - 1;
    if multicast_left = 0 then
      undefine multicast_ctx;
    end;
  end;

  -- EX: commands
  written := false;
  lock_taken := false;
  freed_entry := false;
  freed_victim := false;
  undefine next_read;
  next_read.valid := false;
  if executing & cancel then
    if !FUSED_WAIT_CANCELS & (o = SEND_RECALL | o = MULTICAST) then
      undefine ctx[c].reason;
      ctx[c].phase := WAITING;
      if o = SEND_RECALL then
        ctx[c].condition := RECALL_DONE;
      else
        ctx[c].condition := ACKS_ZERO;
      end;
    elsif isundefined(ctx[c].reason) then
      ctx[c].phase := SELECTABLE;
    else
      ctx[c].phase := SLEEPING;
    end;
  end;
  if commit then
    alias x: ctx[c] do
      x.phase := SELECTABLE;
      switch o
      case DIRRD:
        next_read.valid := true;
        next_read.ctx := c;
        next_read.way := way;
        if CLAIM_AT_READ then x.claim := true; end;
        x.unchanged := true;
        x.status_valid := false;
        if DIRRD_RELEASE_AT_WB then
          x.phase := IN_FLIGHT;
        else
          dispatch(c, status_of(way, x.line));
        end;
      case UPDATE:
        assert x.status_valid "instruction uses a status that no read has written";
        assert way.state = DV & way.tag = x.line "update of an entry that another line took";
        assert way.version = x.version "update of an entry that changed since the read";
        written := true;
        new_way := valid_way(x.line, x.version + 1);
        versions[x.line] := x.version + 1;
        x.pc := 2;
      case MULTICAST:
        invs := sharers(c);
        if invs > 0 then
          if turn.count > 0 then
            assert turn.entry[0] = c "multicast accepted out of the order of refusals";
            pass_turn();
          end;
        end;
        if COUNT_AT_ISSUE then
          x.acks := x.acks + invs;
        end;
        if invs > 0 then
          multicast_ctx := c;
          multicast_left := invs;
        end;
        x.condition := ACKS_ZERO;
        x.phase := WAITING;
      case SEND_RECALL:
        assert x.status_valid "instruction uses a status that no read has written";
        if turn.count > 0 then
          assert turn.entry[0] = c "recall accepted out of the order of refusals";
          pass_turn();
        end;
        request_credits := request_credits - 1;
        recall_out[c] := true;
        x.condition := RECALL_DONE;
        x.phase := WAITING;
      case CLAIM:
        if x.claim | !CLAIM_RULE then
          assert way.state = DI "claim write over the entry of another line";
          written := true;
          new_way := valid_way(x.line, 0);
          installed[x.line] := true;
          versions[x.line] := 0;
          x.pc := 3;
        else
          x.claim := false;
          x.pc := 0;
        end;
      case LOCK:
        assert x.status_valid "instruction uses a status that no read has written";
        if !x.claim then
          x.pc := 0;
        elsif locked(x.victim) | victim.valid then
          x.pc := 0;
          x.phase := SLEEPING;
          x.reason := FOR_UNLOCK;
        else
          lock_taken := true;
          x.pc := 6;
        end;
      case CLAIM_VICTIM:
        assert way.state = DV & way.tag = x.victim & way.version = x.version
          "victim entry changed after it was locked";
        written := true;
        undefine new_way;
        new_way.state := DT;
        new_way.tag := x.line;
        new_way.syndrome := false;
        installed[x.victim] := false;
        undefine versions[x.victim];
        x.pc := 7;
      case VICTIM_WB_ACK:
        response_credits := response_credits - 1;
        putx_out[x.victim] := false;
        x.pc := 8;
      case UNLOCK:
        if putx_delivers then
          assert head.line != victim.line "PUTX delivered through the victim entry at UNLOCK";
        end;
        freed_victim := true;
        x.flag_data := false;
        x.flag_race := false;
        x.flag_wb := false;
        x.pc := 9;
      case INSTALL:
        assert way.state = DT & way.tag = x.line "install over a way that is not held";
        written := true;
        new_way := valid_way(x.line, 0);
        installed[x.line] := true;
        versions[x.line] := 0;
        x.pc := 3;
      case INVALIDATE:
        assert x.status_valid "instruction uses a status that no read has written";
        assert way.state = DV & way.tag = x.line & way.version = x.version
          "write-back over an entry that changed since the read";
        written := true;
        new_way := empty_way();
        installed[x.line] := false;
        undefine versions[x.line];
        x.pc := 2;
      case SEND_WB_ACK, END_HANDLER:
        if o = SEND_WB_ACK then
          response_credits := response_credits - 1;
          putx_out[x.line] := false;
          x.flag_wb := false;
        end;
        assert invs_out[c] = 0 & !(multicast_left > 0 & multicast_ctx = c) "END with INVs unanswered";
        if x.flag_wb then
          if END_TAKES_WRITEBACK then
            x.program := WRITEBACK;
            x.pc := 0;
          else
            error "PUTX delivered to the holder is dropped at END";
          end;
        else
          assert !x.delivery & !(putx_delivers & putx_holder = c) "END before the second beat of a PUTX to its context";
          freed_entry := true;
          if x.program = REQUEST & !putx_out[x.line] then owned[x.line] := true; end;
        end;
      else
        error "operation without a rule";
      end;
    end;
  end;

  -- MEM: a nonzero syndrome cancels the read and passes the correction on
  undefine next_finish;
  next_finish.valid := false;
  if read.valid then
    next_finish.valid := true;
    next_finish.ctx := read.ctx;
    next_finish.way := read.way;
    next_finish.way.syndrome := false;
    next_finish.correct := read.way.syndrome;
    next_finish.dropped := read.way.syndrome & CORRECTION_DROP & written;
  end;

  -- WB: status registers and case dispatch, or the correction and a replay
  if finish.valid then
    alias x: ctx[finish.ctx] do
      if !finish.correct then
        x.status := status_of(finish.way, x.line);
        x.status_valid := true;
        if x.status = HIT | x.status = MISS_VICTIM then
          x.version := finish.way.version;
        end;
        if x.status = MISS_VICTIM then
          x.victim := finish.way.tag;
        end;
        if !CLAIM_AT_READ then x.claim := true; end;
      end;
      if DIRRD_RELEASE_AT_WB then
        x.phase := SELECTABLE;
        if !finish.correct then
          dispatch(finish.ctx, x.status);
        end;
      end;
    end;
  end;

  -- REPLY RECORD
  for k: Ctx do answered[k] := false; end;
  if reply_valid then
    alias x: ctx[reply.ctx] do
      if x.phase = FREE | x.phase = LOCK_WAIT then
        error "reply to a context that is not running";
      end;
      answered[reply.ctx] := true;
      switch reply.kind
      case INV_ACK:
        x.acks := x.acks - 1;
      case RECALL_DATA:
        x.flag_data := true;
      else
        x.flag_race := true;
      end;
    end;
  end;
  if in_response_count > 0 & !putx_head then
    if in_response[0].kind = PUTX_SECOND then
      if route = DELIVER then
        ctx[route_ctx].flag_wb := true;
        answered[route_ctx] := true;
      end;
      ctx[route_ctx].delivery := false;
      route := NO_ROUTE;
      undefine route_ctx;
    end;
  end;

  -- WAKE
  if commit & ctx[c].phase = WAITING then
    if LEVEL_WAKE & condition_holds(c) then
      resume(c);
    end;
  end;
  for k: Ctx do
    if ctx[k].phase = WAITING & !(commit & k = c) then
      if condition_holds(k) & (LEVEL_WAKE | answered[k]) then
        resume(k);
      end;
    end;
  end;

  -- LOCK TABLE
  if freed_entry then
    found := !ctx[c].tail;
    if found then
      r := ctx[c].successor;
    end;
    undefine ctx[c];
    ctx[c].phase := FREE;
    if found then start(r); end;
  end;
  if freed_victim then
    found := !victim.tail;
    if found then
      r := victim.successor;
    end;
    undefine victim;
    victim.valid := false;
    if found then start(r); end;
  end;
  if lock_taken then
    victim.valid := true;
    victim.line := ctx[c].victim;
    victim.locker := c;
    victim.tail := true;
  end;
  if putx_delivers then
    if ctx[putx_holder].line = head.line then
      impossible := !(way.state = DV & (way.state = DV -> way.tag = head.line));
    end;
    ctx[putx_holder].delivery := true;
    route := DELIVER;
    route_ctx := putx_holder;
  end;
  if putx_allocates then
    open(putx_ctx, WRITEBACK, head.line);
    ctx[putx_ctx].delivery := true;
    route := STREAM;
    route_ctx := putx_ctx;
  end;
  if request_lookup then
    open(request_ctx, REQUEST, request_line);
    alias q: order[request_line] do
      q.entry[q.count] := request_ctx;
      q.count := q.count + 1;
    end;
    if !tail_found then
      start(request_ctx);
    elsif (tail_is_victim & freed_victim) | (!tail_is_victim & freed_entry & tail_ctx = c) then
      if LOCK_FORWARDING then
        start(request_ctx);
      else
        ctx[request_ctx].phase := LOCK_WAIT;
      end;
    else
      ctx[request_ctx].phase := LOCK_WAIT;
      if tail_is_victim then
        victim.tail := false;
        victim.successor := request_ctx;
      else
        ctx[tail_ctx].tail := false;
        ctx[tail_ctx].successor := request_ctx;
      end;
    end;
  end;

  correction_write := correcting & !finish.dropped;
  correction_way := finish.way;

  -- STAGES
  execute := decode;
  decode := fetch;
  undefine fetch;
  fetch.valid := picked;
  if picked then
    fetch.ctx := pick;
    last_selected := pick;
  end;
  read := next_read;
  finish := next_finish;

  -- DIRECTORY EDGE
  if written then
    assert !correcting "directory write and correction at one edge";
    write_way(new_way);
  end;
  if correction_write then
    way := correction_way;
  end;

  -- BUFFERS
  if (putx_head & (putx_delivers | putx_allocates)) | (in_response_count > 0 & !putx_head) then
    for i: 0..RESPONSE_SLOTS-1 do
      if i < in_response_count - 1 then in_response[i] := in_response[i + 1]; end;
    end;
    in_response_count := in_response_count - 1;
    undefine in_response[in_response_count];
  end;
  if request_lookup then
    for i: 0..REQUEST_SLOTS-1 do
      if i < in_request_count - 1 then in_request[i] := in_request[i + 1]; end;
    end;
    in_request_count := in_request_count - 1;
    undefine in_request[in_request_count];
  end;

  -- CROSSBAR
  undefine f;
  switch input.arrival
  case REQUEST_FLIT:
    in_request[in_request_count] := input.line;
    in_request_count := in_request_count + 1;
    requests_left := requests_left - 1;
  case PUTX_FIRST_BEAT:
    f.kind := PUTX_FIRST;
    f.line := input.line;
    owned[input.line] := false;
    putx_out[input.line] := true;
    putx_open := true;
    writebacks_left := writebacks_left - 1;
  case PUTX_SECOND_BEAT:
    f.kind := PUTX_SECOND;
    putx_open := false;
  case INV_ANSWER:
    f.kind := INV_ACK;
    f.ctx := input.ctx;
    invs_out[input.ctx] := invs_out[input.ctx] - 1;
  case RECALL_ANSWER:
    f.ctx := input.ctx;
    if putx_out[ctx[input.ctx].victim] then
      f.kind := RECALL_RACE;
    else
      f.kind := RECALL_DATA;
      owned[ctx[input.ctx].victim] := false;
    end;
    recall_out[input.ctx] := false;
  case OTHER_REQUEST:
    found := false;
    for k: Ctx do
      if other(k) & !found & ctx[k].phase = FREE then
        found := true;
        undefine ctx[k];
        ctx[k].phase := SELECTABLE;
        ctx[k].program := OTHER_SET;
        ctx[k].pc := 0;
        ctx[k].version := input.version;
        ctx[k].status_valid := false;
        ctx[k].claim := false;
        ctx[k].acks := 0;
        ctx[k].flag_data := false;
        ctx[k].flag_race := false;
        ctx[k].flag_wb := false;
        ctx[k].delivery := false;
        ctx[k].tail := true;
      end;
    end;
    others_left := others_left - 1;
  else
  end;
  if !isundefined(f.kind) then
    in_response[in_response_count] := f;
    in_response_count := in_response_count + 1;
  end;
  switch input.credit
  case REQUEST_CREDIT:
    request_credits := request_credits + 1;
  case RESPONSE_CREDIT:
    response_credits := response_credits + 1;
  else
  end;
  if input.inject then
    way.syndrome := true;
    errors_left := errors_left - 1;
  end;

  -- Futile retries are not modelled: a sleeping context issues again once the
  -- condition that stopped it has changed.
  for k: Ctx do
    if ctx[k].phase = SLEEPING then
      if awake(k) then
        ctx[k].phase := SELECTABLE;
        undefine ctx[k].reason;
      end;
    end;
  end;
  idle := false;
end;

-- CLOCK
-- A request credit returns in any cycle after the node has answered its flit, since
-- a node takes a request only when its answer can follow. The crossbar may hold it
-- longer, so a recall can find no credit.
function unanswered(): 0..2*(CONTEXTS+OTHERS+1);
var count: 0..2*(CONTEXTS+OTHERS+1);
begin
  count := 0;
  for k: Ctx do
    count := count + invs_out[k];
    if recall_out[k] then count := count + 1; end;
  end;
  return count;
end;

function others_allowed(credit: CreditKind; inject: boolean): boolean;
begin
  if credit = REQUEST_CREDIT & REQUEST_CREDITS - request_credits <= unanswered() then
    return false;
  end;
  if credit = RESPONSE_CREDIT & response_credits = RESPONSE_CREDITS then return false; end;
  if inject & (errors_left = 0 | way.syndrome) then return false; end;
  return true;
end;

-- A credit returns, and the error is injected, only in a cycle in which no flit
-- arrives. Only coincidences of two such events in one cycle are lost.
ruleset credit: CreditKind; inject: boolean do
  rule "cycle"
    others_allowed(credit, inject)
  ==>
  var input: Input;
  begin
    undefine input;
    input.arrival := NOTHING;
    input.credit := credit;
    input.inject := inject;
    cycle(input);
  end;
end;

function arrival(a: ArrivalKind): Input;
var input: Input;
begin
  undefine input;
  input.arrival := a;
  input.credit := NO_CREDIT;
  input.inject := false;
  return input;
end;

rule "cycle with a PUTX second beat"
  putx_open & in_response_count < RESPONSE_SLOTS
==>
var input: Input;
begin
  input := arrival(PUTX_SECOND_BEAT);
  cycle(input);
end;

ruleset l: Line do
  rule "cycle with a request"
    requests_left > 0 & in_request_count < REQUEST_SLOTS
  ==>
  var input: Input;
  begin
    input := arrival(REQUEST_FLIT);
    input.line := l;
    cycle(input);
  end;

  rule "cycle with a PUTX"
    writebacks_left > 0 & !putx_open & owned[l] & !putx_out[l]
    & in_response_count < RESPONSE_SLOTS
  ==>
  var input: Input;
  begin
    input := arrival(PUTX_FIRST_BEAT);
    input.line := l;
    cycle(input);
  end;
end;

ruleset v: 0..1 do
  rule "cycle in which a handler of another set starts"
    others_left > 0 & exists k: Ctx do other(k) & ctx[k].phase = FREE end
  ==>
  var input: Input;
  begin
    input := arrival(OTHER_REQUEST);
    input.version := v;
    cycle(input);
  end;
end;

ruleset k: Ctx do
  rule "cycle with an INV_ACK"
    invs_out[k] > 0 & !putx_open & in_response_count < RESPONSE_SLOTS
  ==>
  var input: Input;
  begin
    input := arrival(INV_ANSWER);
    input.ctx := k;
    cycle(input);
  end;

  rule "cycle with a recall answer"
    recall_out[k] & !putx_open & in_response_count < RESPONSE_SLOTS
  ==>
  var input: Input;
  begin
    input := arrival(RECALL_ANSWER);
    input.ctx := k;
    cycle(input);
  end;
end;

-- START
procedure initialize(requests: 0..REQUESTS; others: 0..OTHER_HANDLERS; writebacks: 0..WRITEBACKS;
                     errors: 0..ERRORS);
begin
  for k: Ctx do
    undefine ctx[k];
    ctx[k].phase := FREE;
    invs_out[k] := 0;
    recall_out[k] := false;
  end;
  undefine victim;
  victim.valid := false;
  undefine fetch;
  fetch.valid := false;
  undefine decode;
  decode.valid := false;
  undefine execute;
  execute.valid := false;
  undefine read;
  read.valid := false;
  undefine finish;
  finish.valid := false;
  way := empty_way();
  undefine in_request;
  in_request_count := 0;
  undefine in_response;
  in_response_count := 0;
  route := NO_ROUTE;
  undefine route_ctx;
  last_selected := CONTEXTS;
  request_credits := REQUEST_CREDITS;
  response_credits := 0;
  undefine multicast_ctx;
  multicast_left := 0;
  undefine turn;
  turn.count := 0;
  for l: Line do
    owned[l] := true;
    putx_out[l] := false;
    installed[l] := false;
    undefine versions[l];
    undefine order[l];
    order[l].count := 0;
  end;
  putx_open := false;
  idle := false;
  impossible := false;
  requests_left := requests;
  others_left := others;
  writebacks_left := writebacks;
  errors_left := errors;
end;

startstate "modelled set alone"
begin
  initialize(REQUESTS, 0, WRITEBACKS, ERRORS);
end;

startstate "with handlers of other sets"
begin
  initialize(TURN_REQUESTS, OTHER_HANDLERS, TURN_WRITEBACKS, TURN_ERRORS);
end;

-- PROPERTIES

-- Nodes are abstract and may write back any line that a handler granted. The
-- directory of the protocol never has an owner for a line that it misses, so a
-- PUTX never reaches the holder of such a line.
assume "a PUTX reaches its own holder only while the directory holds the line" !impossible;

invariant "one holder per line"
  forall l: Line do holders(l) <= 1 end;

invariant "the directory keeps every entry"
  forall l: Line do
    installed[l] = (way.state = DV & (way.state = DV -> way.tag = l))
  end;

invariant "entries hold their latest value"
  way.state = DV -> way.version = versions[way.tag];

-- Nothing but its acceptance may take a context in the order off its SEND.
invariant "every context in the turn order stays at its SEND"
  forall i: 0..CONTEXTS+OTHERS-1 do
    i < turn.count
    -> ctx[turn.entry[i]].phase != FREE & ctx[turn.entry[i]].phase != WAITING
       & (operation(ctx[turn.entry[i]].program, ctx[turn.entry[i]].pc) = MULTICAST
          | operation(ctx[turn.entry[i]].program, ctx[turn.entry[i]].pc) = SEND_RECALL)
  end;

-- The finished state is the only one that no cycle changes, so that deadlock
-- detection catches every other.
rule "finished"
  quiet()
==>
begin
  idle := !idle;
end;

cover "INV_ACK back before the last INV of its multicast leaves"
  multicast_left > 0 & ctx[multicast_ctx].program = REQUEST
  & invs_out[multicast_ctx] + multicast_left < 2;

cover "multicast waits for a credit while the kept context holds a write-back and a PUTX waits"
  multicast_left > 0 & request_credits = 0
  & ctx[CONTEXTS].phase != FREE & ctx[CONTEXTS].program = WRITEBACK
  & in_response_count > 0 & in_response[0].kind = PUTX_FIRST
  & forall k: Ctx do other(k) | ctx[k].phase != FREE end;

cover "recall cancelled without a request credit"
  execute.valid & operation(ctx[execute.ctx].program, ctx[execute.ctx].pc) = SEND_RECALL
  & request_credits = 0;

cover "hit with no sharer to invalidate"
  execute.valid & operation(ctx[execute.ctx].program, ctx[execute.ctx].pc) = MULTICAST
  & ctx[execute.ctx].program = REQUEST & ctx[execute.ctx].version % 2 = 1;

cover "recall wake takes the resume table"
  exists k: Ctx do ctx[k].phase != FREE & ctx[k].program = REQUEST & ctx[k].pc = 10 end;

cover "END waits for a PUTX delivery"
  exists k: Ctx do ctx[k].phase = SLEEPING & ctx[k].reason = FOR_DELIVERY end;

cover "correction and DIRWR race"
  finish.valid & finish.correct & finish.dropped;

cover "two reads see the only way free"
  exists k: Ctx do exists m: Ctx do k < m
    & ctx[k].phase != FREE & ctx[m].phase != FREE
    & ctx[k].claim & ctx[m].claim & way.state = DI
  end end;

cover "request matches a tail that ends in the same cycle"
  execute.valid & ctx[execute.ctx].pc = 3 & ctx[execute.ctx].program = REQUEST
  & in_request_count > 0 & ctx[execute.ctx].tail & in_request[0] = ctx[execute.ctx].line;

cover "PUTX delivered to a holder" route = DELIVER;

cover "two contexts in the turn order" turn.count > 1;

cover "multicast refused for the turn alone"
  execute.valid & operation(ctx[execute.ctx].program, ctx[execute.ctx].pc) = MULTICAST
  & sharers(execute.ctx) > 0 & turn.count > 0 & !holds_turn(execute.ctx) & multicast_left = 0;

cover "recall refused for the turn alone"
  execute.valid & operation(ctx[execute.ctx].program, ctx[execute.ctx].pc) = SEND_RECALL
  & turn.count > 0 & !holds_turn(execute.ctx) & request_credits > 0 & multicast_left = 0;

cover "recall holds the turn"
  turn.count > 0 & operation(ctx[turn.entry[0]].program, ctx[turn.entry[0]].pc) = SEND_RECALL;

cover "multicast to no node while another context holds the turn"
  execute.valid & operation(ctx[execute.ctx].program, ctx[execute.ctx].pc) = MULTICAST
  & sharers(execute.ctx) = 0 & turn.count > 0;
