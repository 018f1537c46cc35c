-- SIZES
const
  NODES: 2;
  LINES: 2;
  CONTEXTS: 2;          -- request contexts, besides the kept one
  VICTIMS: 1;
  REQUESTS: 3;          -- GETS and GETX outstanding at once
  IN_REQUEST_SLOTS: 2;
  IN_RESPONSE_FLITS: 4;
  OUT_REQUEST_FLITS: 2; -- outbound queue and crossbar credits together
  OUT_RESPONSE_FLITS: 2;
  QUEUE: 4;

-- RULES THAT A VARIANT SWITCHES OFF
const
  NODE_USES_DATA_ONCE: true;  -- a node that got INV while its GETS was out uses DATA_S once
  NODE_HOLDS_RECALL: true;    -- a node whose GETX is out holds a recall until DATA_X
  COUNT_AT_ISSUE: true;       -- a multicast adds its INVs to the count when it issues, not as they leave
  CLAIM_RULE: true;           -- a claim write fails after another write to the set
  LOCK_NEEDS_CLAIM: true;     -- LOCK of a victim fails after another write to the set
  RACE_CLEARS_WB: true;       -- the race path clears FLAG_WB before the END that follows it

type
  Node: scalarset(NODES);
  Line: scalarset(LINES);
  Context: scalarset(CONTEXTS);
  VictimEntry: 1..VICTIMS;
  AckCount: 0..NODES;          -- never below zero, since a multicast adds its INVs first
  NodeCount: 0..NODES;
  QueueIndex: 0..QUEUE-1;
  QueueCount: 0..QUEUE;

  Kind: enum {GETS, GETX, PUTX, INV_ACK, RECALL_DATA, RECALL_RACE,
              INV, RECALL_S, RECALL_X, DATA_S, DATA_X, WB_ACK};

  Message: record
    kind: Kind;
    line: Line;
    node: Node;         -- source towards the home, destination from it
    context: Context;   -- home context that sent or is answered
    current: boolean;   -- the payload holds the latest value
  end;

  Queue: record
    count: QueueCount;
    entry: array[QueueIndex] of Message;
  end;

  -- NODES
  NodeState: enum {NI, NS, NM, NWB};
  Pending: enum {NONE, PENDING_GETS, PENDING_GETX};

  NodeLine: record
    state: NodeState;
    pending: Pending;
    once: boolean;          -- INV came while GETS was outstanding
    held: Kind;             -- recall held until DATA_X
    held_context: Context;
    current: boolean;
  end;

  -- DIRECTORY
  WayState: enum {DI, DS, DM, DT};

  Way: record
    state: WayState;
    tag: Line;
    owner: Node;
    sharers: array[Node] of boolean;
  end;

  -- CONTEXTS
  Phase: enum {FREE, LOCK_WAIT, RUNNING};
  Handler: enum {H_GETS, H_GETX, H_WRITEBACK, H_DELIVERED};
  Path: enum {HIT_S, HIT_M, MISS, EVICT};
  Step: enum {
    READ, WRITE_ENTRY, CLAIM, MULTICAST, RECALL, WAIT_MEMORY, WAIT_RECALL, WAIT_ACKS,
    SEND_DATA, SEND_WB_ACK, SEND_END, LOCK_VICTIM, CLAIM_VICTIM, UNLOCK_VICTIM,
    DELIVERED_WRITE, WB_READ, WB_WRITE, WB_SEND_END};

  ContextState: record
    phase: Phase;
    handler: Handler;
    line: Line;
    node: Node;             -- requester, or sender of the PUTX
    step: Step;
    path: Path;
    view: Way;              -- registers loaded by the last DIRRD
    claim: boolean;
    victim: Line;
    entry: VictimEntry;
    raced: boolean;
    flag_mem: boolean;
    flag_wb: boolean;
    flag_race: boolean;
    flag_data: boolean;
    acks: AckCount;
    replier: Node;
    buffer_line: Line;      -- line buffer
    buffer_current: boolean;
    reading: boolean;       -- memory read in flight
    read_current: boolean;
    tail: boolean;          -- lock entry, valid while the context is not free
    successor: Context;
    invs_out: NodeCount;    -- INVs sent and not yet answered
    recall_out: boolean;    -- recall not yet answered
  end;

  MulticastState: record
    busy: boolean;
    context: Context;
    line: Line;
    targets: array[Node] of boolean;   -- INVs still to leave
  end;

  VictimState: record
    valid: boolean;
    line: Line;
    locker: Context;
    tail: boolean;
    successor: Context;
  end;

  Order: record
    count: 0..CONTEXTS;
    entry: array[0..CONTEXTS-1] of Context;
  end;

var
  node: array[Node] of array[Line] of NodeLine;
  memory: array[Line] of boolean;
  way: Way;
  ctx: array[Context] of ContextState;
  kept: ContextState;
  victims: array[VictimEntry] of VictimState;
  multicast: MulticastState;            -- outbound multicast unit
  up_response: array[Node] of Queue;    -- crossbar, node to home
  in_request: Queue;
  in_response: Queue;
  in_response_flits: 0..IN_RESPONSE_FLITS;
  down_request: array[Node] of Queue;   -- outbound queue and crossbar, home to node
  down_response: array[Node] of Queue;
  out_request_flits: 0..OUT_REQUEST_FLITS;
  out_response_flits: 0..OUT_RESPONSE_FLITS;
  order: array[Line] of Order;          -- requests by the time they left the buffer

-- QUEUES
procedure push(var q: Queue; m: Message);
begin
  assert q.count < QUEUE "queue sized too small";
  q.entry[q.count] := m;
  q.count := q.count + 1;
end;

procedure pop(var q: Queue);
begin
  for i: QueueIndex do
    if i < q.count - 1 then
      q.entry[i] := q.entry[i + 1];
    end;
  end;
  q.count := q.count - 1;
  undefine q.entry[q.count];
end;

function flits(k: Kind): 1..2;
begin
  if k = PUTX | k = RECALL_DATA | k = DATA_S | k = DATA_X then
    return 2;
  end;
  return 1;
end;

function on_request_channel(k: Kind): boolean;
begin
  return k = INV | k = RECALL_S | k = RECALL_X;
end;

function room(k: Kind): boolean;
begin
  if on_request_channel(k) then
    return out_request_flits + flits(k) <= OUT_REQUEST_FLITS;
  end;
  return out_response_flits + flits(k) <= OUT_RESPONSE_FLITS;
end;

function message(k: Kind; l: Line; n: Node): Message;
var m: Message;
begin
  undefine m;
  m.kind := k;
  m.line := l;
  m.node := n;
  return m;
end;

procedure post(m: Message);
begin
  if on_request_channel(m.kind) then
    out_request_flits := out_request_flits + flits(m.kind);
    push(down_request[m.node], m);
  else
    out_response_flits := out_response_flits + flits(m.kind);
    push(down_response[m.node], m);
  end;
end;

procedure send(k: Kind; l: Line; n: Node; c: Context);
var m: Message;
begin
  m := message(k, l, n);
  m.context := c;
  post(m);
end;

procedure send_data(k: Kind; l: Line; n: Node; current: boolean);
var m: Message;
begin
  m := message(k, l, n);
  m.current := current;
  post(m);
end;

procedure reply(n: Node; k: Kind; l: Line; c: Context);
var m: Message;
begin
  m := message(k, l, n);
  m.context := c;
  push(up_response[n], m);
end;

procedure reply_data(n: Node; k: Kind; l: Line; c: Context; current: boolean);
var m: Message;
begin
  m := message(k, l, n);
  m.context := c;
  m.current := current;
  push(up_response[n], m);
end;

-- LOCK TABLE
function locked(l: Line): boolean;
begin
  for i: Context do
    if ctx[i].phase != FREE then
      if ctx[i].line = l then return true; end;
    end;
  end;
  if kept.phase != FREE then
    if kept.line = l then return true; end;
  end;
  for v: VictimEntry do
    if victims[v].valid then
      if victims[v].line = l then return true; end;
    end;
  end;
  return false;
end;

function holders(l: Line): 0..CONTEXTS+VICTIMS+1;
var count: 0..CONTEXTS+VICTIMS+1;
begin
  count := 0;
  for i: Context do
    if ctx[i].phase = RUNNING then
      if ctx[i].line = l then count := count + 1; end;
    end;
  end;
  if kept.phase = RUNNING then
    if kept.line = l then count := count + 1; end;
  end;
  for v: VictimEntry do
    if victims[v].valid then
      if victims[v].line = l then count := count + 1; end;
    end;
  end;
  return count;
end;

-- Links context c behind the tail of line l, if there is one.
procedure link(l: Line; c: Context; var found: boolean);
begin
  found := false;
  for i: Context do
    if ctx[i].phase != FREE & i != c then
      if ctx[i].line = l & ctx[i].tail then
        ctx[i].tail := false;
        ctx[i].successor := c;
        found := true;
      end;
    end;
  end;
  if kept.phase != FREE then
    if kept.line = l & kept.tail then
      kept.tail := false;
      kept.successor := c;
      found := true;
    end;
  end;
  for v: VictimEntry do
    if victims[v].valid then
      if victims[v].line = l & victims[v].tail then
        victims[v].tail := false;
        victims[v].successor := c;
        found := true;
      end;
    end;
  end;
end;

procedure start(c: Context);
begin
  alias l: ctx[c].line do
    assert order[l].count > 0 "request started that never queued";
    assert order[l].entry[0] = c "requests to a line started out of order";
    for i: 0..CONTEXTS-1 do
      if i < order[l].count - 1 then
        order[l].entry[i] := order[l].entry[i + 1];
      end;
    end;
    order[l].count := order[l].count - 1;
    undefine order[l].entry[order[l].count];
  end;
  ctx[c].phase := RUNNING;
  ctx[c].step := READ;
end;

procedure free(var c: ContextState);
var s: Context;
    has_successor: boolean;
begin
  has_successor := !c.tail;
  if has_successor then
    s := c.successor;
  end;
  undefine c;
  c.phase := FREE;
  if has_successor then
    start(s);
  end;
end;

procedure unlock(v: VictimEntry);
var s: Context;
    has_successor: boolean;
begin
  has_successor := !victims[v].tail;
  if has_successor then
    s := victims[v].successor;
  end;
  undefine victims[v];
  victims[v].valid := false;
  if has_successor then
    start(s);
  end;
end;

procedure open(var c: ContextState; h: Handler; l: Line; n: Node);
begin
  undefine c;
  c.phase := RUNNING;
  c.handler := h;
  c.line := l;
  c.node := n;
  c.claim := false;
  c.flag_mem := false;
  c.flag_wb := false;
  c.flag_race := false;
  c.flag_data := false;
  c.acks := 0;
  c.reading := false;
  c.tail := true;
  c.invs_out := 0;
  c.recall_out := false;
end;

-- DIRECTORY
function holds(w: Way; l: Line): boolean;
begin
  if w.state = DS | w.state = DM then
    return w.tag = l;
  end;
  return false;
end;

function tracks(n: Node; l: Line): boolean;
begin
  if !holds(way, l) then return false; end;
  if way.state = DS then return way.sharers[n]; end;
  return way.owner = n;
end;

function bare(s: WayState; l: Line): Way;
var w: Way;
begin
  undefine w;
  w.state := s;
  for n: Node do w.sharers[n] := false; end;
  if s != DI then
    w.tag := l;
  end;
  return w;
end;

function owned(l: Line; owner: Node): Way;
var w: Way;
begin
  w := bare(DM, l);
  w.owner := owner;
  return w;
end;

function shared(l: Line; sharers: array[Node] of boolean): Way;
var w: Way;
begin
  w := bare(DS, l);
  w.sharers := sharers;
  return w;
end;

-- Every write clears the claims of all running contexts, the writer's included.
procedure write(w: Way);
begin
  way := w;
  for i: Context do
    if ctx[i].phase = RUNNING then
      ctx[i].claim := false;
    end;
  end;
end;

-- A plain write belongs to the holder of the line, so the way must still hold it.
procedure write_own(c: ContextState; w: Way);
begin
  assert way.state != DI "plain directory write to a free way";
  assert way.tag = c.line "plain directory write over another line";
  write(w);
end;

-- DATA
procedure store(n: Node; l: Line);
begin
  memory[l] := false;
  for m: Node do
    if m != n & !isundefined(node[m][l].current) then
      node[m][l].current := false;
    end;
  end;
  node[n][l].current := true;
  for m: Node do
    for i: QueueIndex do
      if i < up_response[m].count then
        if up_response[m].entry[i].line = l & !isundefined(up_response[m].entry[i].current) then
          up_response[m].entry[i].current := false;
        end;
      end;
      if i < down_response[m].count then
        if down_response[m].entry[i].line = l & !isundefined(down_response[m].entry[i].current) then
          down_response[m].entry[i].current := false;
        end;
      end;
    end;
  end;
  for i: QueueIndex do
    if i < in_response.count then
      if in_response.entry[i].line = l & !isundefined(in_response.entry[i].current) then
        in_response.entry[i].current := false;
      end;
    end;
  end;
  for i: Context do
    if ctx[i].phase != FREE then
      if !isundefined(ctx[i].buffer_line) then
        if ctx[i].buffer_line = l then ctx[i].buffer_current := false; end;
      end;
      if ctx[i].reading then
        if ctx[i].line = l then ctx[i].read_current := false; end;
      end;
    end;
  end;
  if kept.phase != FREE then
    if !isundefined(kept.buffer_line) then
      if kept.buffer_line = l then kept.buffer_current := false; end;
    end;
  end;
end;

function requests(): 0..NODES*LINES;
var count: 0..NODES*LINES;
begin
  count := 0;
  for n: Node do
    for l: Line do
      if node[n][l].pending != NONE then count := count + 1; end;
    end;
  end;
  return count;
end;

-- HANDLER STEPS
function count(s: array[Node] of boolean): NodeCount;
var k: NodeCount;
begin
  k := 0;
  for n: Node do
    if s[n] then k := k + 1; end;
  end;
  return k;
end;

-- INVs of context i that the multicast unit still holds
function unsent(i: Context): NodeCount;
begin
  if multicast.busy then
    if multicast.context = i then return count(multicast.targets); end;
  end;
  return 0;
end;

function flags_are(c: ContextState; data: boolean; race: boolean; wb: boolean; mem: boolean): boolean;
begin
  return c.flag_data = data & c.flag_race = race & c.flag_wb = wb & c.flag_mem = mem;
end;

function ready(c: ContextState): boolean;
begin
  switch c.step
  case MULTICAST:
    return !multicast.busy;
  case RECALL:
    return room(RECALL_X) & !multicast.busy;
  case SEND_DATA:
    return room(DATA_S);
  case SEND_WB_ACK, WB_SEND_END:
    return room(WB_ACK);
  case SEND_END:
    if c.handler = H_GETS & c.path = HIT_M then
      if c.raced then return room(WB_ACK); end;
    end;
    return room(DATA_S);
  case WAIT_MEMORY:
    if c.handler = H_GETX & c.path = HIT_S then
      return c.flag_mem & c.acks = 0;
    end;
    return c.flag_mem;
  case WAIT_RECALL:
    return c.flag_data | (c.flag_race & c.flag_wb);
  case WAIT_ACKS:
    return c.acks = 0;
  else
    return true;
  end;
end;

procedure start_read(var c: ContextState);
begin
  c.reading := true;
  c.read_current := memory[c.line];
end;

procedure clear_race(var c: ContextState);
begin
  c.flag_race := false;
  c.flag_wb := false;
end;

-- END, or on FLAG_WB the late write-back path with the lock kept
procedure finish(var c: ContextState);
begin
  assert c.invs_out = 0 "END with INVs unanswered";
  assert !c.recall_out "END with a recall unanswered";
  if c.flag_wb then
    c.handler := H_DELIVERED;
    undefine c.path;
    undefine c.view;
    undefine c.raced;
    c.step := DELIVERED_WRITE;
  else
    free(c);
  end;
end;

-- Write-back handler steps, shared by the kept context and the late write-back path.
procedure writeback_step(var c: ContextState);
begin
  switch c.step
  case DELIVERED_WRITE:
    assert c.buffer_line = c.line "delivered write-back without its data";
    memory[c.line] := c.buffer_current;
    c.node := c.replier;
    c.step := WB_READ;
  case WB_READ:
    c.view := way;
    if c.handler = H_WRITEBACK then
      assert holds(way, c.line) & way.state = DM "write-back of a line that has no owner";
      assert way.owner = c.node "write-back from a node that is not the owner";
    end;
    c.step := WB_SEND_END;
    if holds(way, c.line) & way.state = DM then
      if way.owner = c.node then c.step := WB_WRITE; end;
    end;
  case WB_WRITE:
    write_own(c, bare(DI, c.line));
    c.step := WB_SEND_END;
  case WB_SEND_END:
    c.flag_wb := false;
    post(message(WB_ACK, c.line, c.node));
    finish(c);
  end;
end;

function final_entry(c: ContextState): Way;
var sharers: array[Node] of boolean;
begin
  if c.handler = H_GETX then
    return owned(c.line, c.node);
  end;
  for n: Node do sharers[n] := false; end;
  if c.path = HIT_S then
    sharers := c.view.sharers;
  elsif c.path = HIT_M then
    if !c.raced then sharers[c.view.owner] := true; end;
  end;
  sharers[c.node] := true;
  return shared(c.line, sharers);
end;

function same_way(a: Way; b: Way): boolean;
begin
  if a.state != b.state then return false; end;
  if a.state = DI then return true; end;
  if a.tag != b.tag then return false; end;
  if a.state = DM then return a.owner = b.owner; end;
  return a.sharers = b.sharers;
end;

procedure step(i: Context);
var v: VictimEntry;
    found: boolean;
    targets: array[Node] of boolean;
    l: Line;
begin
  alias c: ctx[i] do
  if c.handler = H_WRITEBACK | c.handler = H_DELIVERED then
    writeback_step(c);
    return;
  end;

  switch c.step

  -- DIRECTORY READ WITH CASE DISPATCH
  case READ:
    c.view := way;
    c.claim := true;
    if holds(way, c.line) then
      if way.state = DS then
        c.path := HIT_S;
        c.step := WRITE_ENTRY;
      else
        assert way.owner != c.node "request from the owner";
        c.path := HIT_M;
        if c.handler = H_GETS then
          c.step := RECALL;
        else
          c.step := WRITE_ENTRY;
        end;
      end;
    elsif way.state = DI then
      c.path := MISS;
      c.step := CLAIM;
    elsif way.state = DT then
      assert way.tag != c.line "hit in T";
      c.step := READ;
    else
      c.path := EVICT;
      c.victim := way.tag;
      c.step := LOCK_VICTIM;
    end;

  -- DIRECTORY WRITES
  -- MEMRD and MEMWR of the line are folded into the write beside them. The line is
  -- locked, so no other step reads or writes its memory in between.
  case WRITE_ENTRY:
    write_own(c, final_entry(c));
    if c.path = HIT_M then
      if c.handler = H_GETX then
        c.step := RECALL;
      else
        assert c.buffer_line = c.line "recalled data missing";
        memory[c.line] := c.buffer_current;
        if c.raced then c.step := SEND_DATA; else c.step := SEND_END; end;
      end;
    else
      start_read(c);
      if c.handler = H_GETX & c.path = HIT_S then
        c.step := MULTICAST;
      else
        c.step := WAIT_MEMORY;
      end;
    end;

  case CLAIM:
    if c.claim | !CLAIM_RULE then
      assert way.state = DI "claim write over the entry of another line";
      write(final_entry(c));
      start_read(c);
      c.step := WAIT_MEMORY;
    else
      c.claim := false;
      c.step := READ;
    end;

  -- COMMANDS WITH WAIT
  case MULTICAST:
    targets := c.view.sharers;
    if c.path = EVICT then
      l := c.victim;
    else
      targets[c.node] := false;
      l := c.line;
    end;
    if COUNT_AT_ISSUE then
      c.acks := c.acks + count(targets);
    end;
    if count(targets) > 0 then
      multicast.busy := true;
      multicast.context := i;
      multicast.line := l;
      multicast.targets := targets;
    end;
    if c.path = EVICT then c.step := WAIT_ACKS; else c.step := WAIT_MEMORY; end;

  case RECALL:
    if c.path = EVICT then
      send(RECALL_X, c.victim, c.view.owner, i);
    elsif c.handler = H_GETS then
      send(RECALL_S, c.line, c.view.owner, i);
    else
      send(RECALL_X, c.line, c.view.owner, i);
    end;
    c.recall_out := true;
    c.step := WAIT_RECALL;

  -- WAKES
  -- The expected flags continue at the next step. Any other flags take the resume
  -- table, whose only entry is RECALL_RACE with the PUTX.
  case WAIT_MEMORY:
    if !flags_are(c, false, false, false, true) then
      error "wake on reply flags that the handler does not expect";
    end;
    c.step := SEND_END;

  case WAIT_ACKS:
    if !flags_are(c, false, false, false, false) then
      error "wake on reply flags that the handler does not expect";
    end;
    c.step := UNLOCK_VICTIM;

  case WAIT_RECALL:
    if flags_are(c, true, false, false, false) then
      c.raced := false;
    elsif flags_are(c, false, true, true, false) then
      c.raced := true;
    else
      error "wake on reply flags that the handler does not expect";
    end;
    if c.path = EVICT then
      if c.raced then c.step := SEND_WB_ACK; else c.step := UNLOCK_VICTIM; end;
    elsif c.handler = H_GETS then
      c.step := WRITE_ENTRY;
    elsif c.raced then
      c.step := SEND_WB_ACK;
    else
      c.step := SEND_END;
    end;

  -- SENDS
  case SEND_DATA:
    assert c.buffer_line = c.line "data sent from the wrong line";
    send_data(DATA_S, c.line, c.node, c.buffer_current);
    if RACE_CLEARS_WB then clear_race(c); end;
    c.step := SEND_END;

  case SEND_WB_ACK:
    if c.path = EVICT then
      post(message(WB_ACK, c.victim, c.view.owner));
      c.step := UNLOCK_VICTIM;
    else
      post(message(WB_ACK, c.line, c.view.owner));
      if RACE_CLEARS_WB then clear_race(c); end;
      c.step := SEND_END;
    end;

  case SEND_END:
    found := false;
    if c.handler = H_GETS & c.path = HIT_M then
      found := c.raced;
    end;
    if found then
      post(message(WB_ACK, c.line, c.view.owner));
    else
      assert c.buffer_line = c.line "data sent from the wrong line";
      if c.handler = H_GETS then
        send_data(DATA_S, c.line, c.node, c.buffer_current);
      else
        send_data(DATA_X, c.line, c.node, c.buffer_current);
      end;
    end;
    assert unsent(i) = 0 "END with INVs unanswered";
    finish(c);

  -- EVICTION
  case LOCK_VICTIM:
    if locked(c.victim) then
      c.step := READ;
    elsif LOCK_NEEDS_CLAIM & !c.claim then
      c.step := READ;
    else
      found := false;
      for e: VictimEntry do
        if !found & !victims[e].valid then
          v := e;
          found := true;
        end;
      end;
      if found then
        victims[v].valid := true;
        victims[v].line := c.victim;
        victims[v].locker := i;
        victims[v].tail := true;
        c.entry := v;
        c.step := CLAIM_VICTIM;
      else
        c.step := READ;
      end;
    end;

  -- A successful LOCK leaves the way as read, so T is a plain write.
  case CLAIM_VICTIM:
    assert same_way(way, c.view) "victim entry changed since the read";
    write(bare(DT, c.line));
    c.raced := false;
    if c.view.state = DS then c.step := MULTICAST; else c.step := RECALL; end;

  case UNLOCK_VICTIM:
    if c.view.state = DM then
      assert c.buffer_line = c.victim "victim data missing";
      memory[c.victim] := c.buffer_current;
    end;
    assert !c.flag_wb | c.raced "PUTX delivered through the victim entry is dropped at UNLOCK";
    unlock(c.entry);
    undefine c.entry;
    undefine c.victim;
    undefine c.raced;
    c.flag_data := false;
    c.flag_race := false;
    c.flag_wb := false;
    c.step := WRITE_ENTRY;

  else
    error "step without a rule";
  end;
  end;
end;

-- HANDLERS
ruleset i: Context do
  rule "handler step"
    ctx[i].phase = RUNNING & ready(ctx[i])
  ==>
  begin
    step(i);
  end;

  rule "memory returns data"
    ctx[i].phase = RUNNING & ctx[i].reading
  ==>
  begin
    alias c: ctx[i] do
      c.buffer_line := c.line;
      c.buffer_current := c.read_current;
      undefine c.read_current;
      c.reading := false;
      c.flag_mem := true;
    end;
  end;
end;

-- The unit takes the nodes in any order, which covers the lowest-first order of the engine.
ruleset n: Node do
  rule "multicast sends INV"
    multicast.busy & multicast.targets[n] & room(INV)
  ==>
  begin
    send(INV, multicast.line, n, multicast.context);
    alias c: ctx[multicast.context] do
      c.invs_out := c.invs_out + 1;
      if !COUNT_AT_ISSUE then
        c.acks := c.acks + 1;
      end;
    end;
    multicast.targets[n] := false;
    if count(multicast.targets) = 0 then
      undefine multicast;
      multicast.busy := false;
    end;
  end;
end;

rule "kept context step"
  kept.phase = RUNNING & ready(kept)
==>
begin
  writeback_step(kept);
end;

-- INBOUND
ruleset i: Context do
  rule "request takes a context"
    in_request.count > 0 & ctx[i].phase = FREE
  ==>
  var m: Message;
      found: boolean;
  begin
    m := in_request.entry[0];
    pop(in_request);
    if m.kind = GETS then
      open(ctx[i], H_GETS, m.line, m.node);
    else
      open(ctx[i], H_GETX, m.line, m.node);
    end;
    alias o: order[m.line] do
      o.entry[o.count] := i;
      o.count := o.count + 1;
    end;
    link(m.line, i, found);
    if found then
      ctx[i].phase := LOCK_WAIT;
    else
      start(i);
    end;
  end;

  rule "PUTX streams on a free context"
    in_response.count > 0 & in_response.entry[0].kind = PUTX & !locked(in_response.entry[0].line)
    & ctx[i].phase = FREE
  ==>
  var m: Message;
  begin
    m := in_response.entry[0];
    pop(in_response);
    in_response_flits := in_response_flits - 2;
    memory[m.line] := m.current;
    open(ctx[i], H_WRITEBACK, m.line, m.node);
    ctx[i].step := WB_READ;
  end;
end;

rule "PUTX streams on the kept context"
  in_response.count > 0 & in_response.entry[0].kind = PUTX & !locked(in_response.entry[0].line)
  & kept.phase = FREE & forall i: Context do ctx[i].phase != FREE end
==>
var m: Message;
begin
  m := in_response.entry[0];
  pop(in_response);
  in_response_flits := in_response_flits - 2;
  memory[m.line] := m.current;
  open(kept, H_WRITEBACK, m.line, m.node);
  kept.step := WB_READ;
end;

rule "PUTX goes to the holder"
  in_response.count > 0 & in_response.entry[0].kind = PUTX & locked(in_response.entry[0].line)
==>
var m: Message;
    h: Context;
    found: boolean;
begin
  m := in_response.entry[0];
  pop(in_response);
  in_response_flits := in_response_flits - 2;
  found := false;
  for i: Context do
    if ctx[i].phase = RUNNING then
      if ctx[i].line = m.line then h := i; found := true; end;
    end;
  end;
  for v: VictimEntry do
    if victims[v].valid then
      if victims[v].line = m.line then h := victims[v].locker; found := true; end;
    end;
  end;
  if !found then
    error "PUTX delivered to the kept context";
  end;
  alias c: ctx[h] do
    if c.handler != H_GETS & c.handler != H_GETX then
      error "PUTX delivered to a write-back handler";
    end;
    assert !c.flag_wb "second PUTX delivered";
    c.flag_wb := true;
    c.buffer_line := m.line;
    c.buffer_current := m.current;
    c.replier := m.node;
  end;
end;

rule "reply reaches its context"
  in_response.count > 0 & in_response.entry[0].kind != PUTX
==>
var m: Message;
begin
  m := in_response.entry[0];
  pop(in_response);
  in_response_flits := in_response_flits - flits(m.kind);
  alias c: ctx[m.context] do
    if c.phase != RUNNING then
      error "reply to a context that is not running";
    end;
    switch m.kind
    case INV_ACK:
      if c.invs_out = 0 then
        error "INV_ACK that no INV asked for";
      end;
      c.invs_out := c.invs_out - 1;
      c.acks := c.acks - 1;
    case RECALL_DATA, RECALL_RACE:
      if !c.recall_out then
        error "recall reply that no recall asked for";
      end;
      assert m.node = c.view.owner "recall answered by another node";
      c.recall_out := false;
      c.replier := m.node;
      if m.kind = RECALL_DATA then
        c.flag_data := true;
        c.buffer_line := m.line;
        c.buffer_current := m.current;
      else
        c.flag_race := true;
      end;
    else
      error "request on the response channel";
    end;
  end;
end;

ruleset n: Node do
  rule "crossbar carries a response"
    up_response[n].count > 0
    & in_response_flits + flits(up_response[n].entry[0].kind) <= IN_RESPONSE_FLITS
  ==>
  begin
    in_response_flits := in_response_flits + flits(up_response[n].entry[0].kind);
    push(in_response, up_response[n].entry[0]);
    pop(up_response[n]);
  end;
end;

-- NODES
ruleset n: Node; l: Line do
  rule "node sends GETS"
    node[n][l].state = NI & node[n][l].pending = NONE & requests() < REQUESTS
    & in_request.count < IN_REQUEST_SLOTS
  ==>
  var m: Message;
  begin
    undefine m;
    m.kind := GETS;
    m.line := l;
    m.node := n;
    push(in_request, m);
    node[n][l].pending := PENDING_GETS;
    node[n][l].once := false;
  end;

  rule "node sends GETX"
    (node[n][l].state = NI | node[n][l].state = NS) & node[n][l].pending = NONE
    & requests() < REQUESTS & in_request.count < IN_REQUEST_SLOTS
  ==>
  var m: Message;
  begin
    undefine m;
    m.kind := GETX;
    m.line := l;
    m.node := n;
    push(in_request, m);
    node[n][l].pending := PENDING_GETX;
  end;

  rule "node drops its S copy"
    node[n][l].state = NS
  ==>
  begin
    node[n][l].state := NI;
    undefine node[n][l].current;
  end;

  rule "node stores"
    node[n][l].state = NM
  ==>
  begin
    store(n, l);
  end;

  rule "node writes back"
    node[n][l].state = NM & up_response[n].count < QUEUE
  ==>
  var m: Message;
  begin
    m := message(PUTX, l, n);
    m.current := node[n][l].current;
    push(up_response[n], m);
    node[n][l].state := NWB;
    undefine node[n][l].current;
  end;
end;

ruleset n: Node do
  rule "node takes a response"
    down_response[n].count > 0
  ==>
  var m: Message;
  begin
    m := down_response[n].entry[0];
    pop(down_response[n]);
    out_response_flits := out_response_flits - flits(m.kind);
    alias x: node[n][m.line] do
      switch m.kind
      case DATA_S:
        if x.pending != PENDING_GETS then
          error "DATA_S without GETS";
        end;
        x.pending := NONE;
        if x.once then
          x.once := false;
        else
          x.state := NS;
          x.current := m.current;
        end;
      case DATA_X:
        if x.pending != PENDING_GETX then
          error "DATA_X without GETX";
        end;
        x.pending := NONE;
        x.state := NM;
        x.current := m.current;
        if !isundefined(x.held) then
          reply_data(n, RECALL_DATA, m.line, x.held_context, x.current);
          if x.held = RECALL_S then
            x.state := NS;
          else
            x.state := NI;
            undefine x.current;
          end;
          undefine x.held;
          undefine x.held_context;
        end;
      case WB_ACK:
        if x.state != NWB then
          error "WB_ACK outside WB";
        end;
        x.state := NI;
      else
        error "request kind on the response channel";
      end;
    end;
  end;

  rule "node takes a request"
    down_request[n].count > 0 & up_response[n].count < QUEUE
  ==>
  var m: Message;
  begin
    m := down_request[n].entry[0];
    pop(down_request[n]);
    out_request_flits := out_request_flits - 1;
    alias x: node[n][m.line] do
      switch m.kind
      case INV:
        if x.state = NM | x.state = NWB then
          error "INV in M or WB";
        end;
        reply(n, INV_ACK, m.line, m.context);
        if x.state = NS then
          x.state := NI;
          undefine x.current;
        end;
        if NODE_USES_DATA_ONCE & x.pending = PENDING_GETS then
          x.once := true;
        end;
      case RECALL_S, RECALL_X:
        if x.state = NM then
          reply_data(n, RECALL_DATA, m.line, m.context, x.current);
          if m.kind = RECALL_S then
            x.state := NS;
          else
            x.state := NI;
            undefine x.current;
          end;
        elsif x.state = NWB then
          reply(n, RECALL_RACE, m.line, m.context);
        elsif NODE_HOLDS_RECALL & x.pending = PENDING_GETX & isundefined(x.held) then
          x.held := m.kind;
          x.held_context := m.context;
        else
          error "recall in I or S";
        end;
      else
        error "response kind on the request channel";
      end;
    end;
  end;
end;

-- START
startstate
begin
  for n: Node do
    for l: Line do
      undefine node[n][l];
      node[n][l].state := NI;
      node[n][l].pending := NONE;
      node[n][l].once := false;
    end;
    undefine up_response[n];
    up_response[n].count := 0;
    undefine down_request[n];
    down_request[n].count := 0;
    undefine down_response[n];
    down_response[n].count := 0;
  end;
  for l: Line do
    memory[l] := true;
    undefine order[l];
    order[l].count := 0;
  end;
  undefine way;
  way.state := DI;
  for n: Node do way.sharers[n] := false; end;
  for i: Context do
    undefine ctx[i];
    ctx[i].phase := FREE;
  end;
  undefine kept;
  kept.phase := FREE;
  for v: VictimEntry do
    undefine victims[v];
    victims[v].valid := false;
  end;
  undefine multicast;
  multicast.busy := false;
  undefine in_request;
  in_request.count := 0;
  undefine in_response;
  in_response.count := 0;
  in_response_flits := 0;
  out_request_flits := 0;
  out_response_flits := 0;
end;

-- PROPERTIES
invariant "single writer"
  forall l: Line do forall n: Node do
    node[n][l].state = NM ->
      forall m: Node do m != n -> (node[m][l].state != NM & node[m][l].state != NS) end
  end end;

invariant "every copy holds the latest value"
  forall l: Line do forall n: Node do
    (node[n][l].state = NS | node[n][l].state = NM) -> node[n][l].current
  end end;

function granted(l: Line): boolean;
begin
  for n: Node do
    for i: QueueIndex do
      if i < down_response[n].count then
        if down_response[n].entry[i].kind = DATA_X & down_response[n].entry[i].line = l then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

invariant "memory holds the latest value of an idle line"
  forall l: Line do
    (!locked(l) & !granted(l)
     & forall n: Node do node[n][l].state != NM & node[n][l].state != NWB end)
      -> memory[l]
  end;

invariant "the directory tracks every copy"
  forall l: Line do forall n: Node do
    (node[n][l].state = NS | node[n][l].state = NM) -> (locked(l) | tracks(n, l))
  end end;

invariant "one holder per line"
  forall l: Line do holders(l) <= 1 end;

function quiet(): boolean;
begin
  for n: Node do
    for l: Line do
      if node[n][l].pending != NONE | node[n][l].state = NWB then return false; end;
    end;
    if up_response[n].count > 0 | down_request[n].count > 0 | down_response[n].count > 0 then
      return false;
    end;
  end;
  for i: Context do
    if ctx[i].phase != FREE then return false; end;
  end;
  return kept.phase = FREE & !multicast.busy & in_request.count = 0 & in_response.count = 0;
end;

liveness "every request and write-back completes" quiet();

function multicast_size(c: ContextState): NodeCount;
begin
  if c.path = EVICT then return count(c.view.sharers); end;
  if c.view.sharers[c.node] then return count(c.view.sharers) - 1; end;
  return count(c.view.sharers);
end;

cover "INV_ACK back before the last INV of its multicast leaves"
  multicast.busy
  & ctx[multicast.context].invs_out + unsent(multicast.context) < multicast_size(ctx[multicast.context]);

cover "PUTX waits for a context"
  in_response.count > 0 & in_response.entry[0].kind = PUTX
  & forall i: Context do ctx[i].phase != FREE end & kept.phase != FREE;

cover "write-back on the kept context" kept.phase = RUNNING;

cover "RECALL_RACE and PUTX both recorded"
  exists i: Context do ctx[i].phase = RUNNING & ctx[i].flag_race & ctx[i].flag_wb end;

cover "request waits behind a victim entry"
  exists i: Context do ctx[i].phase = LOCK_WAIT end & exists v: VictimEntry do victims[v].valid end;

cover "node holds a recall"
  exists n: Node do exists l: Line do !isundefined(node[n][l].held) end end;

cover "two handlers may claim the free way"
  exists i: Context do exists j: Context do i != j
    & ctx[i].phase = RUNNING & ctx[j].phase = RUNNING
    & ctx[i].step = CLAIM & ctx[j].step = CLAIM & ctx[i].claim & ctx[j].claim
  end end;
