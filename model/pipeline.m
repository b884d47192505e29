-- SIZES AND RULES
const
  CORES: 2;
  SLOTS: 2;                  -- one queue, slot s in slice s
  WAITERS: 1;                -- waiter entries per core
  RSP_DEPTH: 1;              -- response buffer entries per port
  TICKETS: 3;
  VALUES: 2;                 -- push data is the core number

  READ_DELAY: 2;             -- decision register to SRAM read edge (end of cycle 5)
  WRITE_DELAY: 2;            -- decision register to SRAM write edge (end of cycle 5)
  RESULT_DELAY: 5;           -- decision register to port capture (end of cycle 8)
  WAKE_DELAY: 6;             -- wake register to waiter table compare

  WAKE_ON_STATE: true;       -- false: a granted push wakes one pop and a granted pop one push
  REPLAY_IN_ORDER: true;     -- false: a replay is granted whatever its ticket
  CREDIT_EVERY_GRANT: true;  -- false: only pops take a response credit

-- TYPES
type
  core_t: 0..CORES-1;
  warp_t: 0..1;              -- warp 0 pushes, warp 1 pops
  dir_t: 0..1;               -- 0 push, 1 pop
  slot_t: 0..SLOTS-1;
  pointer_t: 0..2*SLOTS-1;
  ticket_t: 0..TICKETS-1;
  value_t: 0..VALUES-1;
  age_t: 0..RESULT_DELAY;
  stage_t: 1..WAKE_DELAY;
  inject_t: 0..2;            -- none, PUSH, POP

  opcode_t: enum { PUSH, POP };
  status_t: enum { OK, RETRY };
  result_t: enum { RESPONSE, PARK, BOUNCE };
  warp_state_t: enum {
    IDLE,
    QUEUED,                  -- new request in the centre FIFO
    SLOTTED,                 -- replay in the centre replay slot
    GRANTED,                 -- arbitrated, decided next cycle
    DECIDED,                 -- on its way to the port
    PARKING,                 -- PARK at the port, entry written this cycle
    PARKED,
    WOKEN,                   -- presented by the waiter table
    LINKED,                  -- replay on the link to the centre
    ANSWERED                 -- in the response buffer
  };

  warp_r: record
    state: warp_state_t;
    opcode: opcode_t;
    data: value_t;
    may_park: boolean;
    replay: boolean;
    ticket: ticket_t;
    age: age_t;
    result: result_t;
    status: status_t;
    slot: slot_t;
    expected: value_t;       -- checker only
  end;

  port_r: record
    warp: array [warp_t] of warp_r;
    fifo: array [0..1] of warp_t;
    fifo_count: 0..2;
    credit: 0..RSP_DEPTH;    -- kept at the centre
  end;

  state_r: record
    port: array [core_t] of port_r;
    cell: array [slot_t] of value_t;
    head: pointer_t;
    tail: pointer_t;
    next_ticket: array [dir_t] of ticket_t;
    wake_ticket: array [dir_t] of ticket_t;
    serve_ticket: array [dir_t] of ticket_t;
    wake: array [dir_t] of array [stage_t] of ticket_t;
    shadow: array [slot_t] of value_t;   -- checker copy of the queue
    shadow_count: 0..SLOTS;
  end;

var
  s: state_r;

-- COUNTS
function entries(var x: state_r): 0..SLOTS;
begin
  return (x.tail - x.head + 2*SLOTS) % (2*SLOTS);
end;

function available(var x: state_r; d: dir_t): 0..SLOTS;
begin
  if d = 0 then
    return SLOTS - entries(x);
  else
    return entries(x);
  endif;
end;

function span(from: ticket_t; upto: ticket_t): 0..TICKETS-1;
begin
  return (upto - from + TICKETS) % TICKETS;
end;

function unwoken(var x: state_r; d: dir_t): 0..TICKETS-1;
begin
  return span(x.wake_ticket[d], x.next_ticket[d]);
end;

function woken(var x: state_r; d: dir_t): 0..TICKETS-1;
begin
  return span(x.serve_ticket[d], x.wake_ticket[d]);
end;

function outstanding(var x: state_r; d: dir_t): 0..TICKETS-1;
begin
  return span(x.serve_ticket[d], x.next_ticket[d]);
end;

function wake_needed(var x: state_r; d: dir_t): boolean;
begin
  return WAKE_ON_STATE & unwoken(x, d) != 0 & available(x, d) > woken(x, d);
end;

function direction(op: opcode_t): dir_t;
begin
  return (op = PUSH ? 0 : 1);
end;

function takes_credit(op: opcode_t): boolean;
begin
  return CREDIT_EVERY_GRANT | direction(op) = 1;
end;

-- A warp holds a waiter entry from its PARK result until the result of its
-- granted replay reaches the port.
function holds_entry(w: warp_r): boolean;
begin
  switch w.state
  case PARKING, PARKED, WOKEN, LINKED, SLOTTED:
    return true;
  case GRANTED, DECIDED:
    return w.replay;
  else
    return false;
  endswitch;
end;

-- Parked, or woken and not yet granted OK.
function unserved(w: warp_r): boolean;
begin
  switch w.state
  case PARKING, PARKED, WOKEN, LINKED, SLOTTED:
    return true;
  case GRANTED:
    return w.replay;
  case DECIDED:
    return w.result != RESPONSE;
  else
    return false;
  endswitch;
end;

function occupied(var x: state_r; c: core_t): 0..2;
var n: 0..2;
begin
  n := 0;
  for w: warp_t do
    if holds_entry(x.port[c].warp[w]) then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function reserved(var x: state_r; c: core_t): 0..2;
var n: 0..2;
begin
  n := 0;
  for w: warp_t do
    if x.port[c].warp[w].state = QUEUED | x.port[c].warp[w].state = GRANTED
       | x.port[c].warp[w].state = DECIDED then
      if !x.port[c].warp[w].replay & x.port[c].warp[w].may_park then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

function answered(var x: state_r; c: core_t): 0..2;
var n: 0..2;
begin
  n := 0;
  for w: warp_t do
    if x.port[c].warp[w].state = ANSWERED then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

-- ARBITRATION (CYCLE 2)
function has_candidate(var x: state_r; c: core_t): boolean;
begin
  return x.port[c].fifo_count > 0
    | exists w: warp_t do x.port[c].warp[w].state = SLOTTED endexists;
end;

function candidate(var x: state_r; c: core_t): warp_t;
begin
  for w: warp_t do
    if x.port[c].warp[w].state = SLOTTED then
      return w;
    endif;
  endfor;
  return x.port[c].fifo[0];
end;

function eligible(var x: state_r; c: core_t; d: dir_t): boolean;
var w: warp_t;
begin
  if !has_candidate(x, c) then
    return false;
  endif;
  w := candidate(x, c);
  return direction(x.port[c].warp[w].opcode) = d
    & (x.port[c].credit > 0 | !takes_credit(x.port[c].warp[w].opcode));
end;

-- A choice between ports matters only when both can be granted.
function pick_valid(var x: state_r; d: dir_t; p: core_t): boolean;
begin
  return p = 0 | forall c: core_t do eligible(x, c, d) endforall;
end;

function winner(var x: state_r; d: dir_t; p: core_t; c: core_t): boolean;
begin
  if !eligible(x, c, d) then
    return false;
  endif;
  if forall k: core_t do eligible(x, k, d) endforall then
    return c = p;
  endif;
  return true;
end;

-- CHECKS
function wake_in_flight(var x: state_r; d: dir_t; t: ticket_t): boolean;
begin
  return exists k: stage_t do
    !isundefined(x.wake[d][k]) & x.wake[d][k] = t
  endexists;
end;

function quiet(var x: state_r): boolean;
begin
  return (forall c: core_t do forall w: warp_t do
            x.port[c].warp[w].state = IDLE | x.port[c].warp[w].state = PARKED
            | x.port[c].warp[w].state = ANSWERED
          endforall endforall)
    & (forall d: dir_t do forall k: stage_t do isundefined(x.wake[d][k]) endforall endforall)
    & !wake_needed(x, 0) & !wake_needed(x, 1);
end;

function stored(var x: state_r): -2*SLOTS..2*SLOTS;
var n: -2*SLOTS..2*SLOTS;
begin
  n := 0;
  for k: slot_t do
    if !isundefined(x.cell[k]) then
      n := n + 1;
    endif;
  endfor;
  for c: core_t do
    for w: warp_t do
      if x.port[c].warp[w].state = DECIDED & x.port[c].warp[w].result = RESPONSE
         & x.port[c].warp[w].status = OK then
        if w = 0 & x.port[c].warp[w].age < WRITE_DELAY then
          n := n + 1;
        endif;
        if w = 1 & x.port[c].warp[w].age < READ_DELAY then
          n := n - 1;
        endif;
      endif;
    endfor;
  endfor;
  return n;
end;

-- SEQUENCER LOOP (CYCLE 3)
-- Decides the granted request of direction d of port c from the start-of-cycle
-- state now, and writes the outcome into s.
procedure decide(var now: state_r; c: core_t; d: dir_t; parks_beside: boolean);
var blocked: boolean; t: ticket_t;
begin
  alias w: s.port[c].warp[d] do
    w.state := DECIDED;
    w.age := 0;
    w.result := RESPONSE;
    if w.replay then
      t := w.ticket;
      if REPLAY_IN_ORDER & t != now.serve_ticket[d] then
        w.result := BOUNCE;
        return;
      endif;
      if t != now.serve_ticket[d] then
        error "parked request served out of ticket order";
      endif;
      if available(now, d) = 0 then
        error "woken request finds no entry or slot";
      endif;
      s.serve_ticket[d] := (s.serve_ticket[d] + 1) % TICKETS;
      undefine w.ticket;
      blocked := false;
    else
      blocked := outstanding(now, d) != 0 | available(now, d) = 0;
      if !blocked then
        if exists k: core_t do unserved(now.port[k].warp[d]) endexists then
          error "new request completes ahead of a parked one";
        endif;
      endif;
    endif;

    if blocked then
      if w.may_park then
        w.result := PARK;
        w.ticket := now.next_ticket[d];
        s.next_ticket[d] := (now.next_ticket[d] + 1) % TICKETS;
      else
        w.status := RETRY;
      endif;
      return;
    endif;

    w.status := OK;
    if d = 0 then
      w.slot := now.tail % SLOTS;
      s.tail := (now.tail + 1) % (2*SLOTS);
      if !WAKE_ON_STATE & (unwoken(now, 1) != 0 | parks_beside) then
        s.wake[1][1] := now.wake_ticket[1];
        s.wake_ticket[1] := (now.wake_ticket[1] + 1) % TICKETS;
      endif;
    else
      w.slot := now.head % SLOTS;
      w.expected := now.shadow[0];
      s.head := (now.head + 1) % (2*SLOTS);
      if !WAKE_ON_STATE & (unwoken(now, 0) != 0 | parks_beside) then
        s.wake[0][1] := now.wake_ticket[0];
        s.wake_ticket[0] := (now.wake_ticket[0] + 1) % TICKETS;
      endif;
    endif;
  endalias;
end;

-- A request of direction d that parks this cycle, for the same-cycle wake that
-- goes with waking on each grant.
function parks(var now: state_r; d: dir_t): boolean;
begin
  return exists c: core_t do
    now.port[c].warp[d].state = GRANTED & !now.port[c].warp[d].replay
    & now.port[c].warp[d].may_park
    & (outstanding(now, d) != 0 | available(now, d) = 0)
  endexists;
end;

-- ONE CLOCK EDGE
-- Every stage computes from the start-of-cycle copy now, so the push and the pop
-- decided in one cycle see the same pointers and tickets. A request carries a
-- fixed age down the pipeline because no stage after arbitration stalls.
procedure clock(inject0: inject_t; inject1: inject_t; drain0: boolean; drain1: boolean;
                push_pick: core_t; pop_pick: core_t);
var
  now: state_r;
  op: opcode_t;
  inject: inject_t;
  drain: boolean;
  w: warp_t;
  matches: 0..2*CORES;
  shadow_removed: boolean;
begin
  now := s;

  -- wake registers and the wake pipeline
  for d: dir_t do
    for k := WAKE_DELAY to 2 by -1 do
      if isundefined(now.wake[d][k-1]) then
        undefine s.wake[d][k];
      else
        s.wake[d][k] := now.wake[d][k-1];
      endif;
    endfor;
    undefine s.wake[d][1];
    if wake_needed(now, d) then
      s.wake[d][1] := now.wake_ticket[d];
      s.wake_ticket[d] := (now.wake_ticket[d] + 1) % TICKETS;
    endif;
  endfor;

  -- sequencer loop, pop before push so that the shadow keeps queue order
  shadow_removed := false;
  for c: core_t do
    if now.port[c].warp[1].state = GRANTED then
      decide(now, c, 1, parks(now, 0));
      if s.port[c].warp[1].result = RESPONSE & s.port[c].warp[1].status = OK then
        shadow_removed := true;
      endif;
    endif;
  endfor;
  if shadow_removed then
    for k: slot_t do
      if k + 1 < now.shadow_count then
        s.shadow[k] := now.shadow[k+1];
      endif;
    endfor;
    s.shadow_count := now.shadow_count - 1;
    undefine s.shadow[s.shadow_count];
  endif;
  for c: core_t do
    if now.port[c].warp[0].state = GRANTED then
      decide(now, c, 0, parks(now, 1));
      if s.port[c].warp[0].result = RESPONSE & s.port[c].warp[0].status = OK then
        s.shadow[s.shadow_count] := s.port[c].warp[0].data;
        s.shadow_count := s.shadow_count + 1;
      endif;
    endif;
  endfor;

  -- arbitration
  for c: core_t do
    for d: dir_t do
      if winner(now, d, (d = 0 ? push_pick : pop_pick), c) then
        w := candidate(now, c);
        if now.port[c].warp[w].state = QUEUED then
          if s.port[c].fifo_count = 2 then
            s.port[c].fifo[0] := s.port[c].fifo[1];
          endif;
          s.port[c].fifo_count := s.port[c].fifo_count - 1;
          undefine s.port[c].fifo[s.port[c].fifo_count];
        endif;
        s.port[c].warp[w].state := GRANTED;
        if takes_credit(now.port[c].warp[w].opcode) then
          s.port[c].credit := s.port[c].credit - 1;
        endif;
      endif;
    endfor;
  endfor;

  -- slot store, results at the port
  for k: slot_t do
    if exists c: core_t do
         now.port[c].warp[0].state = DECIDED & now.port[c].warp[0].result = RESPONSE
         & now.port[c].warp[0].status = OK & now.port[c].warp[0].age + 1 = WRITE_DELAY
         & now.port[c].warp[0].slot = k
       endexists
       & exists c: core_t do
         now.port[c].warp[1].state = DECIDED & now.port[c].warp[1].result = RESPONSE
         & now.port[c].warp[1].status = OK & now.port[c].warp[1].age + 1 = READ_DELAY
         & now.port[c].warp[1].slot = k
       endexists then
      error "read meets a write of its row";
    endif;
  endfor;
  for c: core_t do
    for v: warp_t do
      if now.port[c].warp[v].state = DECIDED then
        alias x: s.port[c].warp[v] do
          x.age := now.port[c].warp[v].age + 1;
          if x.result = RESPONSE & x.status = OK then
            if v = 0 & x.age = WRITE_DELAY then
              if !isundefined(now.cell[x.slot]) then
                error "push overwrites a live entry";
              endif;
              s.cell[x.slot] := x.data;
            endif;
            if v = 1 & x.age = READ_DELAY then
              if isundefined(now.cell[x.slot]) then
                error "pop reads a slot before its push wrote it";
              endif;
              if now.cell[x.slot] != x.expected then
                error "pop returns the wrong entry";
              endif;
              undefine s.cell[x.slot];
            endif;
          endif;
          if x.age = RESULT_DELAY then
            switch x.result
            case RESPONSE:
              if answered(now, c) = RSP_DEPTH then
                error "response buffer overflow";
              endif;
              x.state := ANSWERED;
            case PARK:
              x.state := PARKING;
              x.replay := true;
              undefine x.may_park;
              if takes_credit(x.opcode) then
                s.port[c].credit := s.port[c].credit + 1;
              endif;
            case BOUNCE:
              x.state := WOKEN;
              if takes_credit(x.opcode) then
                s.port[c].credit := s.port[c].credit + 1;
              endif;
            endswitch;
            undefine x.age;
            undefine x.result;
            undefine x.status;
            undefine x.slot;
            undefine x.expected;
            if x.state = ANSWERED then
              undefine x.data;
              undefine x.may_park;
              undefine x.replay;
              undefine x.ticket;
            endif;
          endif;
        endalias;
      endif;
    endfor;
  endfor;

  -- waiter tables: park writes, wake compares with the same-cycle bypass
  for c: core_t do
    for v: warp_t do
      if now.port[c].warp[v].state = PARKING then
        s.port[c].warp[v].state := PARKED;
      endif;
    endfor;
  endfor;
  for d: dir_t do
    if !isundefined(now.wake[d][WAKE_DELAY]) then
      matches := 0;
      for c: core_t do
        if (now.port[c].warp[d].state = PARKED | now.port[c].warp[d].state = PARKING)
           & now.port[c].warp[d].ticket = now.wake[d][WAKE_DELAY] then
          matches := matches + 1;
          s.port[c].warp[d].state := WOKEN;
        endif;
      endfor;
      if matches = 0 then
        error "wake finds no waiter entry";
      endif;
      if matches > 1 then
        error "wake matches two waiter entries";
      endif;
    endif;
  endfor;

  -- replay path: presented, sent on the link, held in the replay slot
  for c: core_t do
    for v: warp_t do
      if now.port[c].warp[v].state = WOKEN then
        s.port[c].warp[v].state := LINKED;
      endif;
      if now.port[c].warp[v].state = LINKED then
        s.port[c].warp[v].state := SLOTTED;
      endif;
    endfor;
  endfor;

  -- cores: responses taken, new requests
  for c: core_t do
    drain := (c = 0 ? drain0 : drain1);
    inject := (c = 0 ? inject0 : inject1);
    for v: warp_t do
      if drain & now.port[c].warp[v].state = ANSWERED then
        if takes_credit(now.port[c].warp[v].opcode) then
          s.port[c].credit := s.port[c].credit + 1;
        endif;
        undefine s.port[c].warp[v];
        s.port[c].warp[v].state := IDLE;
      endif;
    endfor;
    if inject != 0 then
      op := (inject = 1 ? PUSH : POP);
      w := direction(op);
      s.port[c].warp[w].may_park := occupied(now, c) + reserved(now, c) < WAITERS;
      s.port[c].warp[w].state := QUEUED;
      s.port[c].warp[w].opcode := op;
      s.port[c].warp[w].replay := false;
      if w = 0 then
        s.port[c].warp[w].data := c;
      endif;
      s.port[c].fifo[s.port[c].fifo_count] := w;
      s.port[c].fifo_count := s.port[c].fifo_count + 1;
    endif;
  endfor;
end;

-- Only one drain answer per core is kept when it has nothing to take.
function input_valid(c: core_t; inject: inject_t; drain: boolean): boolean;
begin
  if drain & answered(s, c) = 0 then
    return false;
  endif;
  if inject = 0 then
    return true;
  endif;
  -- the port sends a replay instead of taking a request
  if exists v: warp_t do s.port[c].warp[v].state = WOKEN endexists then
    return false;
  endif;
  return s.port[c].warp[inject - 1].state = IDLE;
end;

ruleset inject0: inject_t; inject1: inject_t; drain0: boolean; drain1: boolean;
        push_pick: core_t; pop_pick: core_t do
  rule "clock"
    input_valid(0, inject0, drain0) & input_valid(1, inject1, drain1)
    & pick_valid(s, 0, push_pick) & pick_valid(s, 1, pop_pick)
  ==>
  begin
    clock(inject0, inject1, drain0, drain1, push_pick, pop_pick);
  end;
end;

-- RESET
startstate
begin
  undefine s;
  for c: core_t do
    for w: warp_t do
      s.port[c].warp[w].state := IDLE;
    endfor;
    s.port[c].fifo_count := 0;
    s.port[c].credit := RSP_DEPTH;
  endfor;
  s.head := 0;
  s.tail := 0;
  s.shadow_count := 0;
  for d: dir_t do
    s.next_ticket[d] := 0;
    s.wake_ticket[d] := 0;
    s.serve_ticket[d] := 0;
  endfor;
end;

-- PROPERTIES
invariant "no lost wake-up"
  quiet(s) ->
  forall c: core_t do forall w: warp_t do
    s.port[c].warp[w].state = PARKED -> available(s, w) = 0
  endforall endforall;

invariant "parked entry is still due a wake"
  forall c: core_t do forall w: warp_t do
    (s.port[c].warp[w].state = PARKED | s.port[c].warp[w].state = PARKING
     | (s.port[c].warp[w].state = DECIDED & s.port[c].warp[w].result = PARK)) ->
      (span(s.wake_ticket[w], s.port[c].warp[w].ticket) < unwoken(s, w)
       | wake_in_flight(s, w, s.port[c].warp[w].ticket))
  endforall endforall;

invariant "tickets unique"
  forall c1: core_t do forall c2: core_t do forall w: warp_t do
    c1 != c2 & unserved(s.port[c1].warp[w]) & unserved(s.port[c2].warp[w])
    -> s.port[c1].warp[w].ticket != s.port[c2].warp[w].ticket
  endforall endforall endforall;

invariant "entries conserved"
  entries(s) = s.shadow_count & stored(s) = s.shadow_count;

invariant "waiter room"
  forall c: core_t do occupied(s, c) <= WAITERS endforall;

-- COVERAGE
cover "pop parks beside a granted push"
  exists c: core_t do exists k: core_t do
    s.port[c].warp[1].state = DECIDED & s.port[c].warp[1].age = 0
    & s.port[c].warp[1].result = PARK
    & s.port[k].warp[0].state = DECIDED & s.port[k].warp[0].age = 0
    & s.port[k].warp[0].result = RESPONSE & s.port[k].warp[0].status = OK
  endexists endexists;

cover "push parks beside a granted pop"
  exists c: core_t do exists k: core_t do
    s.port[c].warp[0].state = DECIDED & s.port[c].warp[0].age = 0
    & s.port[c].warp[0].result = PARK
    & s.port[k].warp[1].state = DECIDED & s.port[k].warp[1].age = 0
    & s.port[k].warp[1].result = RESPONSE & s.port[k].warp[1].status = OK
  endexists endexists;

cover "pop reads the slot pushed one cycle earlier"
  exists c: core_t do exists k: core_t do
    s.port[c].warp[1].state = DECIDED & s.port[c].warp[1].age = 0
    & s.port[c].warp[1].result = RESPONSE & s.port[c].warp[1].status = OK
    & s.port[k].warp[0].state = DECIDED & s.port[k].warp[0].age = 1
    & s.port[k].warp[0].result = RESPONSE & s.port[k].warp[0].status = OK
    & s.port[k].warp[0].slot = s.port[c].warp[1].slot
  endexists endexists;

cover "two pops parked"
  forall c: core_t do s.port[c].warp[1].state = PARKED endforall;

cover "two pushes parked"
  forall c: core_t do s.port[c].warp[0].state = PARKED endforall;

cover "woken replay waits for a response credit"
  exists c: core_t do exists w: warp_t do
    s.port[c].warp[w].state = SLOTTED & s.port[c].credit = 0
  endexists endexists;

cover "replay bounced"
  exists c: core_t do exists w: warp_t do
    s.port[c].warp[w].state = DECIDED & s.port[c].warp[w].result = BOUNCE
  endexists endexists;
