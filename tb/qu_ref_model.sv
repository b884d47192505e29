`timescale 1ns/1ps

package qu_ref_model_pkg;
  import qu_pkg::*;
  import qu_bench_pkg::*;

  localparam int PARK_NEVER = 0;
  localparam int PARK_ALLOWED = 1;
  localparam int PARK_UNDECIDED = 2;

  typedef struct {
    int          id;
    int          core;                  // -1 for a remote push
    logic [1:0]  opcode;
    int          queue;
    logic [63:0] data;
    int          may_park;             // PARK_*
  } model_request_t;

  typedef struct {
    int          id;
    int          core;
    bit          parked;                // parked now, its response comes with a later outcome
    logic [1:0]  status;                // remote push: OK accepted, FULL refused
    logic [63:0] data;
  } model_outcome_t;

  // Transaction-level model of the queues. It applies requests in decision order and serves parked
  // requests as soon as their queue allows, which gives the response that every request will
  // eventually receive, whatever the wake and replay timing.
  class qu_ref_model;
    logic [63:0]     entries[QUEUES][$];
    model_request_t  waiters[QUEUES][2][$];
    int              parked_by_core[CORES];
    int unsigned     push_count;
    int unsigned     pop_count;
    int unsigned     park_count;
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
      end
      for (int k = 0; k < CORES; k++)
        parked_by_core[k] = 0;
      push_count = 0;
      pop_count = 0;
      park_count = 0;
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
      foreach (requests[i]) begin
        if (requests[i].opcode[0])
          pops.push_back(requests[i]);
        else
          pushes.push_back(requests[i]);
      end
      while (pushes.size() != 0 || pops.size() != 0) begin
        model_request_t slot_requests[$];
        if (pushes.size() != 0)
          slot_requests.push_back(pushes.pop_front());
        if (pops.size() != 0)
          slot_requests.push_back(pops.pop_front());
        decide_slot(slot_requests);
      end
    endfunction

    local function void decide_slot(model_request_t requests[$]);
      bit blocked[$];

      foreach (requests[i]) begin
        int q = requests[i].queue;
        if (requests[i].opcode[0])
          blocked.push_back(is_empty(q) || waiters[q][1].size() != 0);
        else
          blocked.push_back(is_full(q) || waiters[q][0].size() != 0);
      end

      foreach (requests[i])
        apply(requests[i], blocked[i]);
      serve_parked();
    endfunction

    local function void apply(model_request_t request, bit blocked);
      model_outcome_t outcome;
      int q = request.queue;
      outcome.id = request.id;
      outcome.core = request.core;
      outcome.parked = 0;
      outcome.data = '0;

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
            outcomes.push_back('{id: waiter.id, core: waiter.core, parked: 0, status: ST_OK,
                                 data: entries[q].pop_front()});
            parked_by_core[waiter.core]--;
            pop_count++;
            progress = 1;
          end
          while (waiters[q][0].size() != 0 && !is_full(q)) begin
            model_request_t waiter = waiters[q][0].pop_front();
            entries[q].push_back(waiter.data);
            outcomes.push_back('{id: waiter.id, core: waiter.core, parked: 0, status: ST_OK,
                                 data: '0});
            parked_by_core[waiter.core]--;
            push_count++;
            progress = 1;
          end
        end
      end
    endfunction

  endclass

endpackage
