-- SIZES AND RULES
const
  CORES: 2;
  WARPS: 2;                  -- warp 0 pushes, warp 1 pops
  SLOTS: 2;                  -- one queue, slot s in slice s
  WAITERS: 1;                -- waiter entries per core
  RSP_DEPTH: 1;              -- response buffer entries per port
  REQ_DEPTH: 2;              -- new-request FIFO entries per port
  TICKETS: 3;
  VALUES: 2;                 -- push data is the core number
  CHANNEL: 4;
  COMMANDS: 4;

  WAKE_ON_STATE: true;       -- false: a granted push wakes one pop and a granted pop one push
  REPLAY_IN_ORDER: true;     -- false: a replay is granted whatever its ticket
  CREDIT_EVERY_GRANT: true;  -- false: only pops take a response credit

-- TYPES
type
  core_t: 0..CORES-1;
  warp_t: 0..WARPS-1;
  slot_t: 0..SLOTS-1;
  pointer_t: 0..2*SLOTS-1;
  ticket_t: 0..TICKETS-1;
  value_t: 0..VALUES-1;
  dir_t: 0..1;               -- 0 push, 1 pop

  opcode_t: enum { PUSH, POP, TRY_PUSH, TRY_POP };
  status_t: enum { OK, FULL, EMPTY, RETRY };
  result_t: enum { RESPONSE, PARK, BOUNCE };
  warp_state_t: enum { IDLE, SENT, PARKED, WOKEN, REPLAYING, SERVED, ANSWERED };

  warp_r: record
    state: warp_state_t;
    opcode: opcode_t;
    data: value_t;
    may_park: boolean;
    ticket: ticket_t;        -- while it holds a waiter entry
  end;

  message_r: record
    wake: boolean;
    warp: warp_t;
    result: result_t;
    status: status_t;
    data: value_t;
    expected: value_t;       -- checker only
    dir: dir_t;              -- wake
    ticket: ticket_t;        -- park and wake
  end;

  command_r: record
    write: boolean;
    data: value_t;
    core: core_t;
    warp: warp_t;
    expected: value_t;       -- checker only
  end;

  port_r: record
    warp: array [warp_t] of warp_r;
    fifo: array [0..REQ_DEPTH-1] of warp_t;
    fifo_count: 0..REQ_DEPTH;
    replay_valid: boolean;
    replay_warp: warp_t;
    credit: 0..RSP_DEPTH;    -- kept at the sequencer
    channel: array [0..CHANNEL-1] of message_r;
    channel_count: 0..CHANNEL;
  end;

  slice_r: record
    cell: value_t;
    command: array [0..COMMANDS-1] of command_r;
    command_count: 0..COMMANDS;
  end;

-- STATE
var
  port: array [core_t] of port_r;
  slice: array [slot_t] of slice_r;
  head: pointer_t;
  tail: pointer_t;
  next_ticket: array [dir_t] of ticket_t;
  wake_ticket: array [dir_t] of ticket_t;
  serve_ticket: array [dir_t] of ticket_t;
  shadow: array [slot_t] of value_t;   -- checker copy of the queue
  shadow_count: 0..SLOTS;
  owner: array [dir_t] of array [ticket_t] of core_t;   -- table holding each ticket

-- COUNTS
function entries(): 0..SLOTS;
begin
  return (tail - head + 2*SLOTS) % (2*SLOTS);
end;

function span(from: ticket_t; upto: ticket_t): 0..TICKETS-1;
begin
  return (upto - from + TICKETS) % TICKETS;
end;

function unwoken(d: dir_t): 0..TICKETS-1;
begin
  return span(wake_ticket[d], next_ticket[d]);
end;

function woken(d: dir_t): 0..TICKETS-1;
begin
  return span(serve_ticket[d], wake_ticket[d]);
end;

function outstanding(d: dir_t): 0..TICKETS-1;
begin
  return span(serve_ticket[d], next_ticket[d]);
end;

function available(d: dir_t): 0..SLOTS;
begin
  if d = 0 then
    return SLOTS - entries();
  else
    return entries();
  endif;
end;

function direction(op: opcode_t): dir_t;
begin
  if op = PUSH | op = TRY_PUSH then
    return 0;
  else
    return 1;
  endif;
end;

function holds_entry(s: warp_state_t): boolean;
begin
  return s = PARKED | s = WOKEN | s = REPLAYING | s = SERVED;
end;

function unserved(s: warp_state_t): boolean;
begin
  return s = PARKED | s = WOKEN | s = REPLAYING;
end;

function occupied(c: core_t): 0..WARPS;
var n: 0..WARPS;
begin
  n := 0;
  for w: warp_t do
    if holds_entry(port[c].warp[w].state) then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function reserved(c: core_t): 0..WARPS;
var n: 0..WARPS;
begin
  n := 0;
  for w: warp_t do
    if port[c].warp[w].state = SENT & port[c].warp[w].may_park then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function answered(c: core_t): 0..WARPS;
var n: 0..WARPS;
begin
  n := 0;
  for w: warp_t do
    if port[c].warp[w].state = ANSWERED then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function takes_credit(op: opcode_t): boolean;
begin
  return CREDIT_EVERY_GRANT | direction(op) = 1;
end;

function wake_needed(d: dir_t): boolean;
begin
  return WAKE_ON_STATE & unwoken(d) != 0 & available(d) > woken(d);
end;

-- CHANNELS
-- The sequencer decides one request at a time. Results and wakes for core k
-- share one ordered channel, because the pipeline delivers results in decision
-- order and the wake path is never shorter than the park path. Slot commands
-- keep their order per slice.
procedure send(c: core_t; m: message_r);
begin
  if port[c].channel_count = CHANNEL then
    error "port channel overflow";
  endif;
  port[c].channel[port[c].channel_count] := m;
  port[c].channel_count := port[c].channel_count + 1;
end;

procedure send_result(c: core_t; w: warp_t; r: result_t; s: status_t; t: ticket_t);
var m: message_r;
begin
  undefine m;
  m.wake := false;
  m.warp := w;
  m.result := r;
  if r = RESPONSE then
    m.status := s;
  endif;
  if r = PARK then
    m.ticket := t;
  endif;
  send(c, m);
end;

-- The wake is broadcast to every waiter table, and a table that does not hold
-- the ticket drops it. Only the owner's copy is kept, so that a slow port does
-- not collect copies without bound.
procedure broadcast_wake(d: dir_t);
var m: message_r;
begin
  undefine m;
  m.wake := true;
  m.dir := d;
  m.ticket := wake_ticket[d];
  send(owner[d][wake_ticket[d]], m);
  undefine owner[d][wake_ticket[d]];
  wake_ticket[d] := (wake_ticket[d] + 1) % TICKETS;
end;

procedure command(s: slot_t; k: command_r);
begin
  if slice[s].command_count = COMMANDS then
    error "slice command overflow";
  endif;
  slice[s].command[slice[s].command_count] := k;
  slice[s].command_count := slice[s].command_count + 1;
end;

-- SEQUENCER
procedure grant_push(c: core_t; w: warp_t);
var k: command_r;
begin
  undefine k;
  k.write := true;
  k.data := port[c].warp[w].data;
  k.core := c;
  k.warp := w;
  command(tail % SLOTS, k);
  tail := (tail + 1) % (2*SLOTS);
  shadow[shadow_count] := k.data;
  shadow_count := shadow_count + 1;
  if !WAKE_ON_STATE & unwoken(1) != 0 then
    broadcast_wake(1);
  endif;
end;

procedure grant_pop(c: core_t; w: warp_t);
var k: command_r;
begin
  undefine k;
  k.write := false;
  k.core := c;
  k.warp := w;
  k.expected := shadow[0];
  command(head % SLOTS, k);
  head := (head + 1) % (2*SLOTS);
  shadow_count := shadow_count - 1;
  for i: 0..SLOTS-2 do
    if i < shadow_count then
      shadow[i] := shadow[i+1];
    endif;
  endfor;
  undefine shadow[shadow_count];
  if !WAKE_ON_STATE & unwoken(0) != 0 then
    broadcast_wake(0);
  endif;
end;

procedure grant(c: core_t; w: warp_t; d: dir_t);
begin
  if d = 0 then
    grant_push(c, w);
  else
    grant_pop(c, w);
  endif;
end;

-- A new request on a queue and direction with parked requests must not
-- complete ahead of them.
function entry_outstanding(d: dir_t): boolean;
begin
  return exists c: core_t do exists w: warp_t do
    unserved(port[c].warp[w].state) & direction(port[c].warp[w].opcode) = d
  endexists endexists
  | exists c: core_t do exists i: 0..CHANNEL-1 do
    i < port[c].channel_count & !port[c].channel[i].wake & port[c].channel[i].result = PARK
    & direction(port[c].warp[port[c].channel[i].warp].opcode) = d
  endexists endexists;
end;

procedure decide_new(c: core_t; w: warp_t);
var op: opcode_t; d: dir_t; blocked: boolean;
begin
  op := port[c].warp[w].opcode;
  d := direction(op);
  blocked := outstanding(d) != 0 | available(d) = 0;
  if !blocked then
    if entry_outstanding(d) then
      error "new request completes ahead of a parked one";
    endif;
    grant(c, w, d);
  elsif op = TRY_PUSH then
    send_result(c, w, RESPONSE, FULL, 0);
  elsif op = TRY_POP then
    send_result(c, w, RESPONSE, EMPTY, 0);
  elsif port[c].warp[w].may_park then
    send_result(c, w, PARK, OK, next_ticket[d]);
    owner[d][next_ticket[d]] := c;
    next_ticket[d] := (next_ticket[d] + 1) % TICKETS;
  else
    send_result(c, w, RESPONSE, RETRY, 0);
  endif;
end;

procedure decide_replay(c: core_t; w: warp_t);
var d: dir_t; t: ticket_t;
begin
  d := direction(port[c].warp[w].opcode);
  t := port[c].warp[w].ticket;
  if REPLAY_IN_ORDER & t != serve_ticket[d] then
    send_result(c, w, BOUNCE, OK, 0);
  else
    if t != serve_ticket[d] then
      error "parked request served out of ticket order";
    endif;
    if available(d) = 0 then
      error "woken request finds no entry or slot";
    endif;
    serve_ticket[d] := (serve_ticket[d] + 1) % TICKETS;
    port[c].warp[w].state := SERVED;
    grant(c, w, d);
  endif;
end;

ruleset c: core_t do
  rule "sequencer grants a replay"
    port[c].replay_valid
    & (port[c].credit > 0 | !takes_credit(port[c].warp[port[c].replay_warp].opcode))
  ==>
  var w: warp_t;
  begin
    w := port[c].replay_warp;
    port[c].replay_valid := false;
    undefine port[c].replay_warp;
    if takes_credit(port[c].warp[w].opcode) then
      port[c].credit := port[c].credit - 1;
    endif;
    decide_replay(c, w);
  end;

  rule "sequencer grants a new request"
    !port[c].replay_valid & port[c].fifo_count > 0
    & (port[c].credit > 0 | !takes_credit(port[c].warp[port[c].fifo[0]].opcode))
  ==>
  var w: warp_t;
  begin
    w := port[c].fifo[0];
    port[c].fifo_count := port[c].fifo_count - 1;
    for i: 0..REQ_DEPTH-2 do
      if i < port[c].fifo_count then
        port[c].fifo[i] := port[c].fifo[i+1];
      endif;
    endfor;
    undefine port[c].fifo[port[c].fifo_count];
    if takes_credit(port[c].warp[w].opcode) then
      port[c].credit := port[c].credit - 1;
    endif;
    decide_new(c, w);
  end;
end;

-- WAKE ENGINE
ruleset d: dir_t do
  rule "wake engine"
    wake_needed(d)
  ==>
  begin
    broadcast_wake(d);
  end;
end;

-- SLICES
ruleset s: slot_t do
  rule "slice takes a command"
    slice[s].command_count > 0
  ==>
  var k: command_r; m: message_r;
  begin
    k := slice[s].command[0];
    slice[s].command_count := slice[s].command_count - 1;
    for i: 0..COMMANDS-2 do
      if i < slice[s].command_count then
        slice[s].command[i] := slice[s].command[i+1];
      endif;
    endfor;
    undefine slice[s].command[slice[s].command_count];
    if k.write then
      if !isundefined(slice[s].cell) then
        error "push overwrites a live entry";
      endif;
      slice[s].cell := k.data;
      undefine m;
      m.wake := false;
      m.warp := k.warp;
      m.result := RESPONSE;
      m.status := OK;
      send(k.core, m);
    else
      if isundefined(slice[s].cell) then
        error "pop reads a slot before its push wrote it";
      endif;
      undefine m;
      m.wake := false;
      m.warp := k.warp;
      m.result := RESPONSE;
      m.status := OK;
      m.data := slice[s].cell;
      m.expected := k.expected;
      undefine slice[s].cell;
      send(k.core, m);
    endif;
  end;
end;

-- PORTS AND WAITER TABLES
procedure return_credit(c: core_t; op: opcode_t);
begin
  if takes_credit(op) then
    if port[c].credit = RSP_DEPTH then
      error "response credit returned twice";
    endif;
    port[c].credit := port[c].credit + 1;
  endif;
end;

procedure take_result(c: core_t; m: message_r);
var w: warp_t; s: warp_state_t;
begin
  w := m.warp;
  s := port[c].warp[w].state;
  switch m.result
  case RESPONSE:
    if s != SENT & s != SERVED then
      error "response for a request not in flight";
    endif;
    if s = SERVED & m.status != OK then
      error "woken request not served";
    endif;
    if answered(c) = RSP_DEPTH then
      error "response buffer overflow";
    endif;
    if m.status = OK & direction(port[c].warp[w].opcode) = 1 then
      if m.data != m.expected then
        error "pop returns the wrong entry";
      endif;
    endif;
    port[c].warp[w].state := ANSWERED;
    undefine port[c].warp[w].data;
    undefine port[c].warp[w].may_park;
    undefine port[c].warp[w].ticket;
  case PARK:
    if s != SENT | !port[c].warp[w].may_park then
      error "park for a request that may not park";
    endif;
    port[c].warp[w].state := PARKED;
    port[c].warp[w].ticket := m.ticket;
    undefine port[c].warp[w].may_park;
    return_credit(c, port[c].warp[w].opcode);
  case BOUNCE:
    if s != REPLAYING then
      error "bounce for a request that is not a replay";
    endif;
    port[c].warp[w].state := WOKEN;
    return_credit(c, port[c].warp[w].opcode);
  endswitch;
end;

procedure take_wake(c: core_t; m: message_r);
begin
  for w: warp_t do
    if holds_entry(port[c].warp[w].state)
       & direction(port[c].warp[w].opcode) = m.dir
       & port[c].warp[w].ticket = m.ticket then
      if port[c].warp[w].state != PARKED then
        error "wake for an entry already woken";
      endif;
      port[c].warp[w].state := WOKEN;
    endif;
  endfor;
end;

ruleset c: core_t do
  rule "port takes a message"
    port[c].channel_count > 0
  ==>
  var m: message_r;
  begin
    m := port[c].channel[0];
    port[c].channel_count := port[c].channel_count - 1;
    for i: 0..CHANNEL-2 do
      if i < port[c].channel_count then
        port[c].channel[i] := port[c].channel[i+1];
      endif;
    endfor;
    undefine port[c].channel[port[c].channel_count];
    if m.wake then
      take_wake(c, m);
    else
      take_result(c, m);
    endif;
  end;

  ruleset w: warp_t do
    rule "waiter table sends a replay"
      port[c].warp[w].state = WOKEN & !port[c].replay_valid
    ==>
    begin
      port[c].warp[w].state := REPLAYING;
      port[c].replay_valid := true;
      port[c].replay_warp := w;
    end;

    rule "core takes a response"
      port[c].warp[w].state = ANSWERED
    ==>
    begin
      return_credit(c, port[c].warp[w].opcode);
      port[c].warp[w].state := IDLE;
      undefine port[c].warp[w].opcode;
    end;

    ruleset op: opcode_t do
      rule "core issues a request"
        port[c].warp[w].state = IDLE & port[c].fifo_count < REQ_DEPTH
        & direction(op) = w
      ==>
      begin
        port[c].warp[w].may_park := (op = PUSH | op = POP)
          & occupied(c) + reserved(c) < WAITERS;
        port[c].warp[w].state := SENT;
        port[c].warp[w].opcode := op;
        if op = PUSH | op = TRY_PUSH then
          port[c].warp[w].data := c;
        endif;
        port[c].fifo[port[c].fifo_count] := w;
        port[c].fifo_count := port[c].fifo_count + 1;
      end;
    end;
  end;
end;

-- RESET
startstate
begin
  undefine port;
  undefine slice;
  undefine shadow;
  undefine owner;
  for c: core_t do
    for w: warp_t do
      port[c].warp[w].state := IDLE;
    endfor;
    port[c].fifo_count := 0;
    port[c].replay_valid := false;
    port[c].credit := RSP_DEPTH;
    port[c].channel_count := 0;
  endfor;
  for s: slot_t do
    slice[s].command_count := 0;
  endfor;
  head := 0;
  tail := 0;
  shadow_count := 0;
  for d: dir_t do
    next_ticket[d] := 0;
    wake_ticket[d] := 0;
    serve_ticket[d] := 0;
  endfor;
end;

-- PROPERTIES
function in_flight(): boolean;
begin
  return exists c: core_t do
    port[c].channel_count > 0 | port[c].fifo_count > 0 | port[c].replay_valid
    | exists w: warp_t do
        port[c].warp[w].state = SENT | port[c].warp[w].state = WOKEN
        | port[c].warp[w].state = REPLAYING | port[c].warp[w].state = SERVED
      endexists
  endexists
  | exists s: slot_t do slice[s].command_count > 0 endexists;
end;

function quiet(): boolean;
begin
  return !in_flight() & !wake_needed(0) & !wake_needed(1);
end;

function wake_pending(c: core_t; d: dir_t; t: ticket_t): boolean;
begin
  return exists i: 0..CHANNEL-1 do
    i < port[c].channel_count & port[c].channel[i].wake
    & port[c].channel[i].dir = d & port[c].channel[i].ticket = t
  endexists;
end;

invariant "no lost wake-up"
  quiet() ->
  forall c: core_t do forall w: warp_t do
    port[c].warp[w].state = PARKED
    -> available(direction(port[c].warp[w].opcode)) = 0
  endforall endforall;

invariant "parked entry is still due a wake"
  forall c: core_t do forall w: warp_t do
    port[c].warp[w].state = PARKED ->
      (span(wake_ticket[direction(port[c].warp[w].opcode)], port[c].warp[w].ticket)
         < unwoken(direction(port[c].warp[w].opcode))
       | wake_pending(c, direction(port[c].warp[w].opcode), port[c].warp[w].ticket))
  endforall endforall;

invariant "tickets unique"
  forall c1: core_t do forall w1: warp_t do forall c2: core_t do forall w2: warp_t do
    (c1 != c2 | w1 != w2)
    & unserved(port[c1].warp[w1].state) & unserved(port[c2].warp[w2].state)
    & direction(port[c1].warp[w1].opcode) = direction(port[c2].warp[w2].opcode)
    -> port[c1].warp[w1].ticket != port[c2].warp[w2].ticket
  endforall endforall endforall endforall;

function stored(): -2*SLOTS..2*SLOTS;
var n: -2*SLOTS..2*SLOTS;
begin
  n := 0;
  for s: slot_t do
    if !isundefined(slice[s].cell) then
      n := n + 1;
    endif;
    for i: 0..COMMANDS-1 do
      if i < slice[s].command_count then
        if slice[s].command[i].write then
          n := n + 1;
        else
          n := n - 1;
        endif;
      endif;
    endfor;
  endfor;
  return n;
end;

invariant "entries conserved"
  entries() = shadow_count & stored() = shadow_count;

invariant "waiter room"
  forall c: core_t do occupied(c) <= WAITERS endforall;

liveness "parked requests drain"
  forall c: core_t do forall w: warp_t do
    !holds_entry(port[c].warp[w].state)
  endforall endforall;

-- COVERAGE
function in_channel(r: result_t; st: status_t): boolean;
begin
  return exists c: core_t do exists i: 0..CHANNEL-1 do
    i < port[c].channel_count & !port[c].channel[i].wake
    & port[c].channel[i].result = r & (r != RESPONSE | port[c].channel[i].status = st)
  endexists endexists;
end;

cover "replay bounced" in_channel(BOUNCE, OK);

cover "request answered RETRY" in_channel(RESPONSE, RETRY);

cover "two pops parked"
  forall c: core_t do port[c].warp[1].state = PARKED endforall;

cover "two pushes parked"
  forall c: core_t do port[c].warp[0].state = PARKED endforall;
