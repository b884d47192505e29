`timescale 1ns/1ps

package qu_ref_model_pkg;
  import qu_pkg::*;
  import qu_bench_pkg::*;

  localparam int PARK_NEVER = 0;
  localparam int PARK_ALLOWED = 1;
  localparam int PARK_UNDECIDED = 2;

  localparam int ANSWER_NONE = 0;
  localparam int ANSWER_DONE = 1;
  localparam int ANSWER_REFUSED = 2;     // FULL, EMPTY, RETRY or a refused remote push

  typedef struct {
    int          id;
    int          core;                  // -1 for a remote push
    logic [1:0]  opcode;
    int          queue;
    logic [63:0] data;
    int          may_park;             // PARK_*
    longint      cycle;                 // accepted, or sent for a remote push
    int          slot;                  // requests of one slot see the same start state
    int          answer;                // ANSWER_*: what the port has answered so far
  } model_request_t;

  typedef struct {
    int          id;
    int          core;
    bit          parked;                // parked now, its response comes with a later outcome
    bit          maybe_parked;          // OK either way, but it may have parked first
    logic [1:0]  status;                // remote push: OK accepted, FULL refused
    logic [63:0] data;
  } model_outcome_t;

  typedef struct {
    int          id;
    int          direction;
    longint      answered;              // -1 while unanswered
  } replay_t;

  // Transaction-level model of the queues. It applies requests in decision order and serves parked
  // requests as soon as their queue allows, which gives the entry or slot that every parked request
  // will receive, whatever the wake and replay timing.
  //
  // A woken request is served only when its replay reaches the centre, and until its answer is seen
  // its direction may still be held back and its entry or slot not yet moved. A request accepted
  // in that window can be decided either way. A PUSH or POP that may park gets the same entry or
  // slot in both cases and is predicted at once, while any other request waits for its own answer,
  // with the later requests of its queue behind it.
  class qu_ref_model;
    logic [63:0]     entries[QUEUES][$];
    model_request_t  waiters[QUEUES][2][$];
    model_request_t  undecided[QUEUES][$];
    replay_t         replays[QUEUES][$];
    int              undecided_queue[int];
    longint          answered_at[int];
    int              slot_count;
    int              parked_by_core[CORES];
    int unsigned     push_count;
    int unsigned     pop_count;
    int unsigned     park_count;
    int unsigned     maybe_park_count;
    int unsigned     retry_count;
    int unsigned     refuse_count;
    model_outcome_t  outcomes[$];

    function new();
      clear();
    endfunction

    function void clear();
      for (int q = 0; q < QUEUES; q++) begin
        entries[q].delete();
        waiters[q][0].delete();
        waiters[q][1].delete();
        undecided[q].delete();
        replays[q].delete();
      end
      undecided_queue.delete();
      answered_at.delete();
      slot_count = 0;
      for (int k = 0; k < CORES; k++)
        parked_by_core[k] = 0;
      push_count = 0;
      pop_count = 0;
      park_count = 0;
      maybe_park_count = 0;
      retry_count = 0;
      refuse_count = 0;
      outcomes.delete();
    endfunction

    function bit is_full(int queue);
      return entries[queue].size() == SLOTS;
    endfunction

    function bit is_empty(int queue);
      return entries[queue].size() == 0;
    endfunction

    // DECISIONS
    // Requests of one cycle see the start-of-cycle state. Requests beyond one per direction are
    // taken as later cycles, in the order given.
    function void decide_cycle(model_request_t requests[$]);
      model_request_t pushes[$];
      model_request_t pops[$];
      bit touched[QUEUES];
      foreach (requests[i]) begin
        if (requests[i].opcode[0])
          pops.push_back(requests[i]);
        else
          pushes.push_back(requests[i]);
      end
      while (pushes.size() != 0 || pops.size() != 0) begin
        if (pushes.size() != 0)
          enter(pushes.pop_front(), touched);
        if (pops.size() != 0)
          enter(pops.pop_front(), touched);
        slot_count++;
      end
      for (int q = 0; q < QUEUES; q++)
        if (touched[q])
          decide_queue(q);
    endfunction

    local function void enter(model_request_t request, ref bit touched[QUEUES]);
      request.slot = slot_count;
      request.answer = ANSWER_NONE;
      undecided[request.queue].push_back(request);
      undecided_queue[request.id] = request.queue;
      touched[request.queue] = 1;
    endfunction

    // The answer of a request, seen at its port.
    function void answered(int id, longint cycle, bit refused);
      answered_at[id] = cycle;
      for (int q = 0; q < QUEUES; q++)
        for (int i = 0; i < replays[q].size(); i++)
          if (replays[q][i].id == id)
            replays[q][i].answered = cycle;
      if (undecided_queue.exists(id)) begin
        int q = undecided_queue[id];
        for (int i = 0; i < undecided[q].size(); i++)
          if (undecided[q][i].id == id)
            undecided[q][i].answer = refused ? ANSWER_REFUSED : ANSWER_DONE;
        decide_queue(q);
      end
    endfunction

    local function bit is_blocked(model_request_t request);
      int q = request.queue;
      if (request.opcode[0])
        return is_empty(q) || waiters[q][1].size() != 0;
      return is_full(q) || waiters[q][0].size() != 0;
    endfunction

    // Whether a replay that had not reached the centre yet, when the request was decided, would
    // have blocked it.
    local function bit replay_may_block(model_request_t request);
      int q = request.queue;
      int waiting[2];
      for (int i = 0; i < replays[q].size(); i++)
        if (replays[q][i].answered < 0 || replays[q][i].answered > request.cycle)
          waiting[replays[q][i].direction]++;
      if (request.opcode[0])
        return waiting[1] != 0 || entries[q].size() <= waiting[0];
      return waiting[0] != 0 || entries[q].size() + waiting[1] >= SLOTS;
    endfunction

    local function bit parks_if_blocked(model_request_t request);
      return request.core >= 0 && !request.opcode[1] && request.may_park == PARK_ALLOWED;
    endfunction

    // Decides the requests of one queue in order, one slot at a time, up to one whose outcome
    // hangs on replay timing and is not yet answered.
    local function void decide_queue(int q);
      while (undecided[q].size() != 0) begin
        model_request_t group[$];
        bit blocked[$];
        bit unsure[$];

        group.push_back(undecided[q][0]);
        if (undecided[q].size() > 1 && undecided[q][1].slot == group[0].slot)
          group.push_back(undecided[q][1]);
        for (int i = replays[q].size() - 1; i >= 0; i--)
          if (replays[q][i].answered >= 0 && replays[q][i].answered <= group[0].cycle)
            replays[q].delete(i);

        foreach (group[i]) begin
          blocked.push_back(is_blocked(group[i]));
          unsure.push_back(!blocked[i] && replay_may_block(group[i]));
          if (unsure[i] && !parks_if_blocked(group[i]) && group[i].answer == ANSWER_NONE)
            return;
        end

        foreach (group[i]) begin
          void'(undecided[q].pop_front());
          undecided_queue.delete(group[i].id);
          if (unsure[i] && !parks_if_blocked(group[i]) && group[i].answer == ANSWER_REFUSED) begin
            group[i].may_park = PARK_NEVER;
            apply(group[i], 1, 0);
          end else begin
            apply(group[i], blocked[i], unsure[i] && !group[i].opcode[1] && group[i].core >= 0);
          end
        end
        serve_parked();
      end
    endfunction

    local function void apply(model_request_t request, bit blocked, bit maybe_parked);
      model_outcome_t outcome;
      int q = request.queue;
      outcome.id = request.id;
      outcome.core = request.core;
      outcome.parked = 0;
      outcome.maybe_parked = maybe_parked;
      outcome.data = '0;
      if (maybe_parked) begin
        replays[q].push_back('{id: request.id, direction: request.opcode[0],
                               answered: answered_at.exists(request.id) ? answered_at[request.id] : -1});
        maybe_park_count++;
      end

      if (!blocked) begin
        outcome.status = ST_OK;
        if (request.opcode[0]) begin
          outcome.data = entries[q].pop_front();
          pop_count++;
        end else begin
          entries[q].push_back(request.data);
          push_count++;
        end
      end else if (request.core < 0) begin
        outcome.status = ST_FULL;
        refuse_count++;
      end else if (request.opcode == OP_TRY_PUSH) begin
        outcome.status = ST_FULL;
      end else if (request.opcode == OP_TRY_POP) begin
        outcome.status = ST_EMPTY;
      end else if (request.may_park == PARK_UNDECIDED) begin
        bench_fail($sformatf("request %0d of core %0d must park, and its waiter room is not known",
                             request.id, request.core));
        outcome.status = ST_RETRY;
      end else if (request.may_park == PARK_ALLOWED) begin
        outcome.parked = 1;
        waiters[q][request.opcode[0]].push_back(request);
        parked_by_core[request.core]++;
        park_count++;
      end else begin
        outcome.status = ST_RETRY;
        retry_count++;
      end
      outcomes.push_back(outcome);
    endfunction

    // Parked requests are served in parking order while their queue has an entry or a free slot.
    local function void serve_parked();
      bit progress = 1;
      while (progress) begin
        progress = 0;
        for (int q = 0; q < QUEUES; q++) begin
          while (waiters[q][1].size() != 0 && !is_empty(q)) begin
            model_request_t waiter = waiters[q][1].pop_front();
            outcomes.push_back('{id: waiter.id, core: waiter.core, parked: 0, maybe_parked: 0, status: ST_OK,
                                 data: entries[q].pop_front()});
            replays[q].push_back('{id: waiter.id, direction: 1,
                                   answered: answered_at.exists(waiter.id) ? answered_at[waiter.id] : -1});
            parked_by_core[waiter.core]--;
            pop_count++;
            progress = 1;
          end
          while (waiters[q][0].size() != 0 && !is_full(q)) begin
            model_request_t waiter = waiters[q][0].pop_front();
            entries[q].push_back(waiter.data);
            outcomes.push_back('{id: waiter.id, core: waiter.core, parked: 0, maybe_parked: 0, status: ST_OK,
                                 data: '0});
            replays[q].push_back('{id: waiter.id, direction: 0,
                                   answered: answered_at.exists(waiter.id) ? answered_at[waiter.id] : -1});
            parked_by_core[waiter.core]--;
            push_count++;
            progress = 1;
          end
        end
      end
    endfunction

  endclass

endpackage
