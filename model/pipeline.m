-- SIZES
const
  CONTEXTS: 2;            -- request contexts, and context CONTEXTS is the kept one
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
  SEND_CANCELS: true;         -- a SEND without credit is cancelled, not stalled
  LEVEL_WAKE: true;           -- a wait ends whenever its condition holds
  SIGNED_ACK_COUNT: true;
  ACK_COUNTS_INV_ACK: true;   -- ACK and INV_ACK of one cycle both count
  LOCK_FORWARDING: true;      -- END of a tail in the cycle a request matches it starts the request
  CLAIM_RULE: true;
  CLAIM_AT_READ: true;        -- the claim is marked at the read edge, so a DIRWR behind it clears it
  CORRECTION_DROP: true;
  DIRRD_RELEASE_AT_MEM: true;
  END_TAKES_WRITEBACK: true;  -- END with a PUTX delivered, or being delivered, restarts at the write-back entry

type
  Ctx: 0..CONTEXTS;
  Line: scalarset(LINES);
  Version: 0..VERSIONS;
  Pc: 0..15;
  Program: enum {REQUEST, WRITEBACK};
  Phase: enum {FREE, LOCK_WAIT, SELECTABLE, IN_FLIGHT, WAITING, SLEEPING};
  Reason: enum {FOR_REQUEST_CREDIT, FOR_RESPONSE_CREDIT, FOR_LOOKUP_PORT, FOR_UNLOCK, FOR_DIRECTORY};
  Condition: enum {ACKS_ZERO, RECALL_DONE, WRITEBACK_IN};
  Status: enum {HIT, MISS_FREE, MISS_VICTIM, MISS_NONE};
  WayState: enum {DI, DV, DT};
  Operation: enum {
    DIRRD, BRANCH, SEND_INV, ACK, WAIT_ACKS, UPDATE, CLAIM, END_HANDLER, LOCK, CLAIM_VICTIM,
    SEND_RECALL, WAIT_RECALL, VICTIM_WB_ACK, UNLOCK, INSTALL, INVALIDATE, SEND_WB_ACK, WAIT_WB};
  FlitKind: enum {INV_ACK, RECALL_DATA, RECALL_RACE, PUTX_FIRST, PUTX_SECOND};
  ArrivalKind: enum {NOTHING, REQUEST_FLIT, PUTX_FIRST_BEAT, PUTX_SECOND_BEAT, INV_ANSWER, RECALL_ANSWER};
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
    acks: -2..2;
    flag_data: boolean;
    flag_race: boolean;
    flag_wb: boolean;
    delivery: boolean;    -- the first beat of a PUTX was delivered to this context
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
    credit: boolean;
    inject: boolean;
  end;

  Order: record
    count: 0..REQUESTS;
    entry: array[0..REQUESTS-1] of Ctx;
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

  -- environment
  invs_out: array[Ctx] of 0..2;
  recall_out: array[Ctx] of boolean;
  owned: array[Line] of boolean;        -- a node may write the line back
  putx_out: array[Line] of boolean;     -- PUTX sent and not yet acknowledged
  putx_open: boolean;                   -- second beat still to come
  requests_left: 0..REQUESTS;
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
  if p = WRITEBACK then
    switch pc
    case 0: return DIRRD;
    case 1: return INVALIDATE;
    case 2: return SEND_WB_ACK;
    case 3: return END_HANDLER;
    else return WAIT_WB;
    end;
  end;
  switch pc
  case 0: return DIRRD;
  case 1: return BRANCH;
  case 2, 3: return SEND_INV;
  case 4: return ACK;
  case 5: return WAIT_ACKS;
  case 6: return UPDATE;
  case 7: return CLAIM;
  case 8: return END_HANDLER;
  case 9: return LOCK;
  case 10: return CLAIM_VICTIM;
  case 11: return SEND_RECALL;
  case 12: return WAIT_RECALL;
  case 13: return VICTIM_WB_ACK;
  case 14: return UNLOCK;
  else return INSTALL;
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

-- LOCK TABLE
procedure find_holder(l: Line; var found: boolean; var h: Ctx);
begin
  found := false;
  for c: Ctx do
    if ctx[c].phase != FREE & ctx[c].phase != LOCK_WAIT then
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
    if ctx[c].phase != FREE then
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
    if ctx[c].phase != FREE & ctx[c].phase != LOCK_WAIT then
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

function quiet(): boolean;
begin
  for c: Ctx do
    if ctx[c].phase != FREE then return false; end;
  end;
  for l: Line do
    if putx_out[l] then return false; end;
  end;
  return in_request_count = 0 & in_response_count = 0 & !putx_open;
end;

function lowest_free(with_kept: boolean; var k: Ctx): boolean;
begin
  for c: Ctx do
    if c < CONTEXTS | with_kept then
      if ctx[c].phase = FREE then k := c; return true; end;
    end;
  end;
  return false;
end;

function condition_holds(c: Ctx): boolean;
begin
  alias x: ctx[c] do
    switch x.condition
    case ACKS_ZERO: return x.acks = 0;
    case RECALL_DONE: return x.flag_data | (x.flag_race & x.flag_wb);
    else return x.flag_wb;
    end;
  end;
end;

-- The reply index picks the resume point, and the flags that it used are cleared.
procedure resume(c: Ctx);
begin
  alias x: ctx[c] do
    x.phase := SELECTABLE;
    switch x.condition
    case ACKS_ZERO:
      x.pc := 6;
    case RECALL_DONE:
      if x.flag_data then x.pc := 14; else x.pc := 13; end;
      x.flag_data := false;
      x.flag_race := false;
      x.flag_wb := false;
      x.delivery := false;
    else
      x.pc := 0;
      x.flag_wb := false;
      x.delivery := false;
    end;
    undefine x.condition;
  end;
end;

function awake(k: Ctx): boolean;
begin
  switch ctx[k].reason
  case FOR_REQUEST_CREDIT: return request_credits > 0;
  case FOR_RESPONSE_CREDIT: return response_credits > 0;
  case FOR_LOOKUP_PORT: return !(in_response_count > 0 & in_response[0].kind = PUTX_FIRST);
  case FOR_UNLOCK: return !locked(ctx[k].victim) & !victim.valid;
  else return !ctx[k].unchanged;
  end;
end;

-- ONE CLOCK CYCLE
procedure cycle(var input: Input);
var
  c: Ctx;
  o: Operation;
  executing, cancel, stall, commit: boolean;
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
  ack_add: boolean;
  answered: array[Ctx] of boolean;
  found: boolean;
  r: Ctx;
  f: Flit;
  picked: boolean;
  pick: Ctx;
  k: Ctx;
begin
  -- SEL
  picked := false;
  for step: 1..CONTEXTS+1 do
    k := (last_selected + step) % (CONTEXTS + 1);
    if !picked & ctx[k].phase = SELECTABLE then
      picked := true;
      pick := k;
    end;
  end;
  if picked then
    ctx[pick].phase := IN_FLIGHT;
  end;

  -- EX: cancel or stall
  executing := execute.valid;
  cancel := false;
  stall := false;
  correcting := finish.valid & finish.correct;
  putx_head := in_response_count > 0 & in_response[0].kind = PUTX_FIRST;
  if executing then
    c := execute.ctx;
    o := operation(ctx[c].program, ctx[c].pc);
    if (o = SEND_INV | o = SEND_RECALL) & request_credits = 0 then
      if SEND_CANCELS then cancel := true; else stall := true; end;
      ctx[c].reason := FOR_REQUEST_CREDIT;
    end;
    if (o = SEND_WB_ACK | o = VICTIM_WB_ACK) & response_credits = 0 then
      if SEND_CANCELS then cancel := true; else stall := true; end;
      ctx[c].reason := FOR_RESPONSE_CREDIT;
    end;
    if o = LOCK & putx_head then
      cancel := true;
      ctx[c].reason := FOR_LOOKUP_PORT;
    end;
    if directory_access(o) & correcting then
      cancel := true;
    end;
  end;
  commit := executing & !cancel & !stall;
  lock_port_ex := commit & o = LOCK;

  -- LOOKUP: a PUTX first beat, else LOCK in EX, else the request at the head
  putx_delivers := false;
  putx_allocates := false;
  request_lookup := false;
  tail_found := false;
  if putx_head then
    head := in_response[0];
    find_holder(head.line, putx_delivers, putx_holder);
    if !putx_delivers then
      putx_allocates := lowest_free(true, putx_ctx);
    end;
  elsif !lock_port_ex & in_request_count > 0 then
    request_lookup := lowest_free(false, request_ctx);
    if request_lookup then
      request_line := in_request[0];
      for k: Ctx do
        if ctx[k].phase != FREE then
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

  -- EX: commands
  written := false;
  lock_taken := false;
  freed_entry := false;
  freed_victim := false;
  ack_add := false;
  undefine next_read;
  next_read.valid := false;
  if executing & cancel then
    if isundefined(ctx[c].reason) then
      ctx[c].phase := SELECTABLE;
    else
      ctx[c].phase := SLEEPING;
    end;
  end;
  if stall then
    undefine ctx[c].reason;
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
        if DIRRD_RELEASE_AT_MEM then
          x.phase := IN_FLIGHT;
        else
          x.pc := x.pc + 1;
        end;
      case BRANCH:
        assert x.status_valid "branch on a status that no read has written";
        switch x.status
        case HIT: x.pc := 2;
        case MISS_FREE: x.pc := 7;
        case MISS_VICTIM: x.pc := 9;
        else
          x.pc := 0;
          if x.unchanged then
            x.phase := SLEEPING;
            x.reason := FOR_DIRECTORY;
          end;
        end;
      case SEND_INV:
        request_credits := request_credits - 1;
        invs_out[c] := invs_out[c] + 1;
        x.pc := x.pc + 1;
      case ACK:
        ack_add := true;
        x.pc := 5;
      case WAIT_ACKS:
        x.condition := ACKS_ZERO;
        x.phase := WAITING;
      case WAIT_RECALL:
        x.condition := RECALL_DONE;
        x.phase := WAITING;
      case WAIT_WB:
        x.condition := WRITEBACK_IN;
        x.phase := WAITING;
      case UPDATE:
        assert way.state = DV & way.tag = x.line "update of an entry that another line took";
        assert way.version = x.version "update of an entry that changed since the read";
        written := true;
        new_way := valid_way(x.line, x.version + 1);
        versions[x.line] := x.version + 1;
        x.pc := 8;
      case CLAIM:
        if x.claim | !CLAIM_RULE then
          assert way.state = DI "claim write over the entry of another line";
          written := true;
          new_way := valid_way(x.line, 0);
          installed[x.line] := true;
          versions[x.line] := 0;
          x.pc := 8;
        else
          x.claim := false;
          x.pc := 0;
        end;
      case LOCK:
        if !x.claim then
          x.pc := 0;
        elsif locked(x.victim) | victim.valid then
          x.pc := 0;
          x.phase := SLEEPING;
          x.reason := FOR_UNLOCK;
        else
          lock_taken := true;
          x.pc := 10;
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
        x.pc := 11;
      case SEND_RECALL:
        request_credits := request_credits - 1;
        recall_out[c] := true;
        x.pc := 12;
      case VICTIM_WB_ACK:
        response_credits := response_credits - 1;
        putx_out[x.victim] := false;
        x.pc := 14;
      case UNLOCK:
        if putx_delivers then
          assert head.line != victim.line "PUTX delivered through the victim entry at UNLOCK";
        end;
        freed_victim := true;
        x.pc := 15;
      case INSTALL:
        assert way.state = DT & way.tag = x.line "install over a way that is not held";
        written := true;
        new_way := valid_way(x.line, 0);
        installed[x.line] := true;
        versions[x.line] := 0;
        x.pc := 8;
      case INVALIDATE:
        if x.status = HIT then
          assert way.state = DV & way.tag = x.line & way.version = x.version
            "write-back over an entry that changed since the read";
          written := true;
          new_way := empty_way();
          installed[x.line] := false;
          undefine versions[x.line];
        end;
        x.pc := 2;
      case SEND_WB_ACK:
        response_credits := response_credits - 1;
        putx_out[x.line] := false;
        x.pc := 3;
      case END_HANDLER:
        if x.delivery | (putx_delivers & putx_holder = c) then
          if END_TAKES_WRITEBACK then
            x.program := WRITEBACK;
            x.pc := 4;
          else
            error "PUTX delivered to the holder is dropped at END";
          end;
        else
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
    r := read.ctx;
    next_finish.valid := true;
    next_finish.ctx := r;
    next_finish.way := read.way;
    next_finish.way.syndrome := false;
    next_finish.correct := read.way.syndrome;
    next_finish.dropped := false;
    if read.way.syndrome then
      next_finish.dropped := CORRECTION_DROP & written;
      if DIRRD_RELEASE_AT_MEM then
        ctx[r].phase := SELECTABLE;
      end;
    elsif DIRRD_RELEASE_AT_MEM then
      ctx[r].phase := SELECTABLE;
      ctx[r].pc := ctx[r].pc + 1;
    end;
  end;

  -- WB: status registers, or the correction write
  if finish.valid & !finish.correct then
    alias x: ctx[finish.ctx] do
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
        if SIGNED_ACK_COUNT | x.acks > 0 then
          if !(ack_add & reply.ctx = c) | ACK_COUNTS_INV_ACK then
            x.acks := x.acks - 1;
          end;
        end;
      case RECALL_DATA:
        x.flag_data := true;
      else
        x.flag_race := true;
      end;
    end;
  end;
  if ack_add then
    ctx[c].acks := ctx[c].acks + 2;
  end;
  if in_response_count > 0 & !putx_head then
    if in_response[0].kind = PUTX_SECOND then
      if route = DELIVER then
        ctx[route_ctx].flag_wb := true;
        answered[route_ctx] := true;
      end;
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
    route := STREAM;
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
  if !stall then
    execute := decode;
    decode := fetch;
    undefine fetch;
    fetch.valid := picked;
    if picked then
      fetch.ctx := pick;
      last_selected := pick;
    end;
  elsif picked then
    ctx[pick].phase := SELECTABLE;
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
    request_credits := request_credits + 1;
  case RECALL_ANSWER:
    f.ctx := input.ctx;
    if putx_out[ctx[input.ctx].victim] then
      f.kind := RECALL_RACE;
    else
      f.kind := RECALL_DATA;
      owned[ctx[input.ctx].victim] := false;
    end;
    recall_out[input.ctx] := false;
    request_credits := request_credits + 1;
  else
  end;
  if !isundefined(f.kind) then
    in_response[in_response_count] := f;
    in_response_count := in_response_count + 1;
  end;
  if input.credit then
    response_credits := response_credits + 1;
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
function others_allowed(credit: boolean; inject: boolean): boolean;
begin
  if credit & response_credits = RESPONSE_CREDITS then return false; end;
  if inject & (errors_left = 0 | way.syndrome) then return false; end;
  return true;
end;

ruleset credit: boolean; inject: boolean do

  ruleset a: ArrivalKind do
    rule "cycle"
      others_allowed(credit, inject)
      & (a = NOTHING
         | (a = PUTX_SECOND_BEAT & putx_open & in_response_count < RESPONSE_SLOTS))
    ==>
    var input: Input;
    begin
      undefine input;
      input.arrival := a;
      input.credit := credit;
      input.inject := inject;
      cycle(input);
    end;
  end;

  ruleset l: Line do
    rule "cycle with a request"
      others_allowed(credit, inject)
      & requests_left > 0 & in_request_count < REQUEST_SLOTS
    ==>
    var input: Input;
    begin
      undefine input;
      input.arrival := REQUEST_FLIT;
      input.line := l;
      input.credit := credit;
      input.inject := inject;
      cycle(input);
    end;

    rule "cycle with a PUTX"
      others_allowed(credit, inject)
      & writebacks_left > 0 & !putx_open & owned[l] & !putx_out[l]
      & in_response_count < RESPONSE_SLOTS
    ==>
    var input: Input;
    begin
      undefine input;
      input.arrival := PUTX_FIRST_BEAT;
      input.line := l;
      input.credit := credit;
      input.inject := inject;
      cycle(input);
    end;
  end;

  ruleset k: Ctx do
    rule "cycle with an INV_ACK"
      others_allowed(credit, inject)
      & invs_out[k] > 0 & !putx_open & in_response_count < RESPONSE_SLOTS
    ==>
    var input: Input;
    begin
      undefine input;
      input.arrival := INV_ANSWER;
      input.ctx := k;
      input.credit := credit;
      input.inject := inject;
      cycle(input);
    end;

    rule "cycle with a recall answer"
      others_allowed(credit, inject)
      & recall_out[k] & !putx_open & in_response_count < RESPONSE_SLOTS
    ==>
    var input: Input;
    begin
      undefine input;
      input.arrival := RECALL_ANSWER;
      input.ctx := k;
      input.credit := credit;
      input.inject := inject;
      cycle(input);
    end;
  end;
end;

-- START
startstate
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
  requests_left := REQUESTS;
  writebacks_left := WRITEBACKS;
  errors_left := ERRORS;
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

-- The finished state is the only one that no cycle changes, so that deadlock
-- detection catches every other.
rule "finished"
  quiet()
==>
begin
  idle := !idle;
end;

cover "INV_ACK before ACK"
  exists k: Ctx do ctx[k].phase != FREE & ctx[k].acks < 0 end;

cover "SEND waits for credit while the kept context holds a write-back and a PUTX waits"
  execute.valid & ctx[CONTEXTS].phase != FREE & ctx[CONTEXTS].program = WRITEBACK
  & response_credits = 0 & request_credits = 0
  & in_response_count > 0 & in_response[0].kind = PUTX_FIRST
  & forall k: Ctx do ctx[k].phase != FREE end;

cover "correction and DIRWR race"
  finish.valid & finish.correct & finish.dropped;

cover "two reads see the only way free"
  exists k: Ctx do exists m: Ctx do k < m
    & ctx[k].phase != FREE & ctx[m].phase != FREE
    & ctx[k].claim & ctx[m].claim & way.state = DI
  end end;

cover "request matches a tail that ends in the same cycle"
  execute.valid & ctx[execute.ctx].pc = 8 & ctx[execute.ctx].program = REQUEST
  & in_request_count > 0 & ctx[execute.ctx].tail & in_request[0] = ctx[execute.ctx].line;

cover "PUTX delivered to a holder" route = DELIVER;
