`timescale 1ns/1ps

package qu_scoreboard_pkg;
  import qu_pkg::*;
  import qu_bench_pkg::*;
  import qu_ref_model_pkg::*;

  localparam int VALUE_PENDING = 0;
  localparam int VALUE_STORED = 1;
  localparam int VALUE_REJECTED = 2;

  typedef struct {
    int          core;
    request_t    request;
    longint      accept_cycle;
    int          others_outstanding;    // the core's other unanswered requests at acceptance
    bit          predicted;             // the model has decided it
    bit          expect_parked;         // parked in the model, outcome not known yet
    bit          maybe_parked;          // may have parked behind a replay, so order and latency are free
    logic [1:0]  expect_status;
    logic [63:0] expect_data;
  } record_t;

  typedef struct {
    int          queue;
    int          state;
    bit          popped;
  } value_t;

  typedef struct {
    int          id;
    int          queue;
    logic [63:0] data;
    bit          predicted;
    bit          expect_accepted;
  } remote_t;

  typedef struct {
    bit          full;
    bit          empty;
    longint      cycle;
  } event_t;

  class qu_scoreboard;
    qu_ref_model   model;
    bit            exact;               // predict every outcome with the model

    record_t       outstanding[int];    // by request id
    int            id_of_key[int];
    int            outstanding_by_core[CORES];
    int            in_order[CORES][$];  // requests that must answer in acceptance order
    model_request_t batch[$];

    longint        accepted_cycle[int];
    longint        done_cycle[int];
    logic [1:0]    done_status[int];
    logic [63:0]   done_data[int];
    bit            done_pop[int];

    value_t        values[logic [63:0]];
    int            last_sequence[int];
    bit            queue_touched[QUEUES];

    remote_t       remote_pending[int]; // by source cluster
    int            remote_source_of[int];
    bit            header_seen;
    int            header_source;
    int            header_queue;
    int            next_remote_id = 1 << 30;

    event_t        events[QUEUES][$];
    logic [4:0]    cluster_id;
    logic [4:0]    previous_cluster_id;

    int unsigned   push_ok;
    int unsigned   pop_ok;
    int unsigned   retries;
    int unsigned   refusals;
    int unsigned   discards;
    int unsigned   event_count;
    int unsigned   predicted_count;     // responses compared with the model
    longint        max_pop_latency;
    longint        max_other_latency;
    longint        min_other_latency;

    function new();
      model = new();
      reset_core_domain();
    endfunction

    // CORE-DOMAIN RESET
    // Requests, remote pushes and entries in flight are dropped without an answer.
    function void reset_core_domain();
      foreach (outstanding[id])
        key_in_use.delete(request_key(outstanding[id].core, outstanding[id].request.warp,
                                      outstanding[id].request.tag));
      outstanding.delete();
      id_of_key.delete();
      for (int k = 0; k < CORES; k++) begin
        outstanding_by_core[k] = 0;
        in_order[k].delete();
      end
      batch.delete();
      values.delete();
      last_sequence.delete();
      remote_pending.delete();
      remote_source_of.delete();
      header_seen = 0;
      for (int q = 0; q < QUEUES; q++) begin
        queue_touched[q] = 0;
        events[q].delete();
      end
      cluster_id = 0;
      previous_cluster_id = 0;
      push_ok = 0;
      pop_ok = 0;
      retries = 0;
      refusals = 0;
      discards = 0;
      event_count = 0;
      model.clear();
      clear_latency();
    endfunction

    // Outcomes already predicted no longer hold once other traffic runs outside the model.
    function void set_loose();
      exact = 0;
      foreach (outstanding[id])
        outstanding[id].predicted = 0;
      for (int k = 0; k < CORES; k++)
        in_order[k].delete();
      foreach (remote_pending[source])
        remote_pending[source].predicted = 0;
    endfunction

    function void clear_latency();
      max_pop_latency = 0;
      max_other_latency = 0;
      min_other_latency = 1 << 30;
    endfunction

    function void set_cluster_id(logic [4:0] value);
      previous_cluster_id = cluster_id;
      cluster_id = value;
    endfunction

    // ACCEPTED REQUESTS
    function void accept(accept_t accepted);
      record_t record;
      int key = request_key(accepted.core, accepted.request.warp, accepted.request.tag);
      int id = accepted.request.id;

      if (id_of_key.exists(key))
        bench_fail($sformatf("bench reused warp %0d tag %0d of core %0d while outstanding",
                             accepted.request.warp, accepted.request.tag, accepted.core));
      record.core = accepted.core;
      record.request = accepted.request;
      record.accept_cycle = accepted.cycle;
      record.others_outstanding = outstanding_by_core[accepted.core];
      record.predicted = 0;
      record.expect_parked = 0;
      record.maybe_parked = 0;
      outstanding[id] = record;
      id_of_key[key] = id;
      outstanding_by_core[accepted.core]++;
      accepted_cycle[id] = accepted.cycle;

      if (is_push(accepted.request.opcode))
        add_value(accepted.request.data, accepted.request.queue);

      if (exact)
        batch.push_back('{id: id, core: accepted.core, opcode: accepted.request.opcode,
                          queue: accepted.request.queue, data: accepted.request.data,
                          may_park: may_park(record), cycle: accepted.cycle, slot: 0,
                          answer: ANSWER_NONE});
    endfunction

    // A PUSH or POP parks for sure while its core has fewer than WAITERS other requests unanswered,
    // and answers RETRY for sure while WAITERS of them are parked.
    local function int may_park(record_t record);
      if (record.request.opcode[1])
        return PARK_NEVER;
      if (record.others_outstanding < WAITERS)
        return PARK_ALLOWED;
      if (model.parked_by_core[record.core] >= WAITERS)
        return PARK_NEVER;
      return PARK_UNDECIDED;
    endfunction

    // Decides the requests accepted in one cycle together.
    function void end_cycle();
      if (batch.size() == 0)
        return;
      for (int i = 0; i < batch.size(); i++)
        for (int j = i + 1; j < batch.size(); j++)
          if (batch[i].queue == batch[j].queue && batch[i].opcode[0] == batch[j].opcode[0])
            bench_fail($sformatf("exact check with two %s requests on queue %0d in one cycle",
                                 batch[i].opcode[0] ? "pop" : "push", batch[i].queue));
      model.decide_cycle(batch);
      batch.delete();
      collect_outcomes();
    endfunction

    local function void collect_outcomes();
      while (model.outcomes.size() != 0) begin
        model_outcome_t outcome = model.outcomes.pop_front();
        if (done_status.exists(outcome.id)) begin
          check_late(outcome);
        end else if (outcome.core < 0) begin
          int source = remote_source_of[outcome.id];
          remote_pending[source].predicted = 1;
          remote_pending[source].expect_accepted = outcome.status == ST_OK;
        end else if (!outstanding.exists(outcome.id)) begin
          bench_fail($sformatf("request %0d answered before the model decided it", outcome.id));
        end else begin
          bit first = !outstanding[outcome.id].predicted;
          outstanding[outcome.id].predicted = 1;
          outstanding[outcome.id].expect_parked = outcome.parked;
          outstanding[outcome.id].maybe_parked = outcome.maybe_parked;
          outstanding[outcome.id].expect_status = outcome.status;
          outstanding[outcome.id].expect_data = outcome.data;
          if (first && !outcome.parked && !outcome.maybe_parked) begin
            int at = in_order[outcome.core].size();
            while (at > 0 && in_order[outcome.core][at - 1] > outcome.id)
              at--;
            in_order[outcome.core].insert(at, outcome.id);
          end
        end
      end
    endfunction

    // An outcome that the model could reach only after the answer had come, because it hung on
    // replay timing or waited behind one that did.
    local function void check_late(model_outcome_t outcome);
      string name = outcome.core < 0 ? $sformatf("remote push %0d", outcome.id)
                                     : $sformatf("request %0d of core %0d", outcome.id, outcome.core);
      if (outcome.parked)
        return;
      predicted_count++;
      if (done_status[outcome.id] != outcome.status)
        bench_fail($sformatf("%s answered %s, expected %s", name, status_name(done_status[outcome.id]),
                             status_name(outcome.status)));
      else if (outcome.core >= 0 && outcome.status == ST_OK && done_pop[outcome.id]
               && done_data[outcome.id] !== outcome.data)
        bench_fail($sformatf("%s returned %h, expected %h", name, done_data[outcome.id], outcome.data));
    endfunction

    // RESPONSES
    function void respond(response_t response);
      int key = request_key(response.core, response.warp, response.tag);
      int id;
      record_t record;
      longint latency;
      string name;

      if (!id_of_key.exists(key)) begin
        bench_fail($sformatf("core %0d: response %s for warp %0d tag %0d, which has no outstanding request",
                             response.core, status_name(response.status), response.warp, response.tag));
        return;
      end
      id = id_of_key[key];
      record = outstanding[id];
      latency = response.cycle - record.accept_cycle;
      name = $sformatf("core %0d %s q%0d warp %0d tag %0d (request %0d)", response.core,
                       opcode_name(record.request.opcode), record.request.queue, response.warp,
                       response.tag, id);

      // STATUS ALLOWED FOR THE OPCODE
      case (record.request.opcode)
        OP_PUSH, OP_POP:
          if (response.status != ST_OK && response.status != ST_RETRY)
            bench_fail($sformatf("%s answered %s", name, status_name(response.status)));
        OP_TRY_PUSH:
          if (response.status != ST_OK && response.status != ST_FULL)
            bench_fail($sformatf("%s answered %s", name, status_name(response.status)));
        default:
          if (response.status != ST_OK && response.status != ST_EMPTY)
            bench_fail($sformatf("%s answered %s", name, status_name(response.status)));
      endcase
      if (response.status == ST_RETRY && record.others_outstanding < WAITERS)
        bench_fail($sformatf("%s answered RETRY with only %0d other requests of its core outstanding",
                             name, record.others_outstanding));

      // PREDICTED OUTCOME
      if (record.predicted) begin
        predicted_count++;
        if (record.expect_parked)
          bench_fail($sformatf("%s answered %s, but it must still be parked", name,
                               status_name(response.status)));
        else if (response.status != record.expect_status)
          bench_fail($sformatf("%s answered %s, expected %s", name, status_name(response.status),
                               status_name(record.expect_status)));
        else if (response.status == ST_OK && record.request.opcode[0] && response.data !== record.expect_data)
          bench_fail($sformatf("%s returned %h, expected %h", name, response.data, record.expect_data));
        if (in_order[response.core].size() != 0 && in_order[response.core][0] != id) begin
          foreach (in_order[response.core][i])
            if (in_order[response.core][i] == id) begin
              bench_fail($sformatf("%s answered ahead of request %0d accepted before it", name,
                                   in_order[response.core][0]));
              in_order[response.core].delete(i);
              break;
            end
        end else if (in_order[response.core].size() != 0) begin
          void'(in_order[response.core].pop_front());
        end
        if (!record.expect_parked && !record.maybe_parked && record.request.opcode[0]
            && response.status == ST_OK) begin
          if (latency > max_pop_latency)
            max_pop_latency = latency;
        end else if (!record.expect_parked && !record.maybe_parked) begin
          if (latency > max_other_latency)
            max_other_latency = latency;
          if (latency < min_other_latency)
            min_other_latency = latency;
        end
      end

      // ENTRIES
      if (record.request.opcode[0]) begin
        if (response.status == ST_OK) begin
          pop_ok++;
          take_value(response.core, record.request.queue, response.data, name);
        end
      end else begin
        settle_value(record.request.data, response.status == ST_OK, name);
        if (response.status == ST_OK)
          push_ok++;
      end
      if (response.status == ST_RETRY)
        retries++;

      done_cycle[id] = response.cycle;
      done_status[id] = response.status;
      done_data[id] = response.data;
      done_pop[id] = record.request.opcode[0];
      outstanding.delete(id);
      id_of_key.delete(key);
      key_in_use.delete(key);
      outstanding_by_core[response.core]--;
      if (exact) begin
        model.answered(id, response.cycle, response.status != ST_OK);
        collect_outcomes();
      end
    endfunction

    local function void add_value(logic [63:0] data, int queue);
      if (values.exists(data))
        bench_fail($sformatf("bench pushed value %h twice", data));
      values[data] = '{queue: queue, state: VALUE_PENDING, popped: 0};
    endfunction

    local function void settle_value(logic [63:0] data, bit stored, string name);
      if (!values.exists(data))
        return;
      if (stored) begin
        values[data].state = VALUE_STORED;
        queue_touched[values[data].queue] = 1;
      end else begin
        if (values[data].popped)
          bench_fail($sformatf("%s was refused, but its value %h was popped", name, data));
        values[data].state = VALUE_REJECTED;
      end
    endfunction

    // A popped value must have been pushed to the same queue, once, and each consumer must see
    // every producer's values in the producer's order.
    local function void take_value(int consumer, int queue, logic [63:0] data, string name);
      int order_key;
      int position;
      if ($isunknown(data)) begin
        bench_fail($sformatf("%s returned unknown data %h", name, data));
        return;
      end
      if (!values.exists(data)) begin
        bench_fail($sformatf("%s returned %h, which was never pushed", name, data));
        return;
      end
      if (values[data].queue != queue)
        bench_fail($sformatf("%s returned %h, which was pushed to queue %0d", name, data, values[data].queue));
      if (values[data].popped)
        bench_fail($sformatf("%s returned %h a second time", name, data));
      if (values[data].state == VALUE_REJECTED)
        bench_fail($sformatf("%s returned %h, whose push was refused", name, data));
      values[data].popped = 1;
      queue_touched[queue] = 1;

      order_key = (consumer << 12) | (queue << 6) | value_source(data);
      position = value_sequence(data);
      if (last_sequence.exists(order_key) && position <= last_sequence[order_key])
        bench_fail($sformatf("%s returned entry %0d of source %0d after entry %0d", name, position,
                             value_source(data), last_sequence[order_key]));
      last_sequence[order_key] = position;
    endfunction

    // NETWORK
    function void net_sent(flit_t sent);
      if (!header_seen) begin
        if (sent.flit[63:60] == FLIT_PUSH && sent.flit[59:55] < CLUSTERS) begin
          header_seen = 1;
          header_source = sent.flit[59:55];
          header_queue = sent.flit[54:50];
        end else begin
          discards++;
        end
      end else begin
        header_seen = 0;
        remote_push(header_source, header_queue, sent.flit, sent.cycle);
      end
    endfunction

    local function void remote_push(int source, int queue, logic [63:0] data, longint cycle);
      int id = next_remote_id++;
      if (remote_pending.exists(source))
        bench_fail($sformatf("bench sent a second unanswered remote push from cluster %0d", source));
      add_value(data, queue);
      remote_pending[source] = '{id: id, queue: queue, data: data, predicted: 0, expect_accepted: 0};
      remote_source_of[id] = source;
      if (exact) begin
        model_request_t remote_requests[$];
        remote_requests.push_back('{id: id, core: -1, opcode: OP_PUSH, queue: queue, data: data, may_park: PARK_NEVER,
                                    cycle: cycle, slot: 0, answer: ANSWER_NONE});
        model.decide_cycle(remote_requests);
        collect_outcomes();
      end
    endfunction

    function void net_received(flit_t received);
      logic [63:0] flit = received.flit;
      case (flit[63:60])
        FLIT_ANSWER: answer(flit, received.cycle);
        FLIT_EVENT: event_flit(flit, received.cycle);
        default: bench_fail($sformatf("net_out flit %h has an unknown type", flit));
      endcase
    endfunction

    local function void answer(logic [63:0] flit, longint cycle);
      int source = flit[59:55];
      int queue = flit[54:50];
      bit accepted = flit[0];
      remote_t pending;
      if (flit[49:1] != 0)
        bench_fail($sformatf("answer flit %h has bits set outside its fields", flit));
      if (!remote_pending.exists(source)) begin
        bench_fail($sformatf("answer flit %h for cluster %0d, which has no remote push waiting", flit, source));
        return;
      end
      pending = remote_pending[source];
      if (pending.queue != queue)
        bench_fail($sformatf("answer flit %h names queue %0d, the push was to queue %0d", flit, queue, pending.queue));
      if (pending.predicted && accepted != pending.expect_accepted)
        bench_fail($sformatf("remote push of cluster %0d to queue %0d %s, expected %s", source, queue,
                             accepted ? "accepted" : "refused", pending.expect_accepted ? "accepted" : "refused"));
      settle_value(pending.data, accepted, $sformatf("remote push of cluster %0d", source));
      if (accepted)
        push_ok++;
      else
        refusals++;
      done_status[pending.id] = accepted ? ST_OK : ST_FULL;
      remote_source_of.delete(pending.id);
      remote_pending.delete(source);
      if (exact) begin
        model.answered(pending.id, cycle, !accepted);
        collect_outcomes();
      end
    endfunction

    local function void event_flit(logic [63:0] flit, longint cycle);
      int queue = flit[54:50];
      if (flit[49:2] != 0)
        bench_fail($sformatf("event flit %h has bits set outside its fields", flit));
      if (flit[59:55] != cluster_id && flit[59:55] != previous_cluster_id)
        bench_fail($sformatf("event flit %h carries cluster %0d, CLUSTER_ID is %0d", flit, flit[59:55], cluster_id));
      if (flit[1] && flit[0])
        bench_fail($sformatf("event flit %h shows queue %0d both full and empty", flit, queue));
      events[queue].push_back('{full: flit[1], empty: flit[0], cycle: cycle});
      event_count++;
    endfunction

    // QUERIES
    function int unanswered();
      return outstanding.num();
    endfunction

    function int unanswered_core(int core);
      return outstanding_by_core[core];
    endfunction

    // Unanswered requests that the model does not hold parked (all of them outside exact checking).
    function int waiting_unparked();
      int count = 0;
      foreach (outstanding[id])
        if (!(outstanding[id].predicted && outstanding[id].expect_parked))
          count++;
      return count;
    endfunction

    function void report_stuck(int parked);
      bench_fail($sformatf("no progress: %0d requests unanswered (%0d expected parked), %0d remote pushes unanswered",
                           waiting_unparked(), parked, remote_unanswered()));
      foreach (outstanding[id])
        $display("  unanswered request %0d: core %0d %s queue %0d accepted in cycle %0d", id,
                 outstanding[id].core, opcode_name(outstanding[id].request.opcode),
                 outstanding[id].request.queue, outstanding[id].accept_cycle);
    endfunction

    function int stored_entries(int queue);
      int count = 0;
      foreach (values[data])
        if (values[data].queue == queue && values[data].state != VALUE_REJECTED && !values[data].popped)
          count++;
      return count;
    endfunction

    function int remote_unanswered();
      return remote_pending.num();
    endfunction

    function bit is_answered(int id);
      return done_status.exists(id);
    endfunction

    // Every queue whose state ever changed must have an event flit, and the last one must match
    // the state it ends in.
    function void check_events(bit full[QUEUES], bit empty[QUEUES]);
      for (int q = 0; q < QUEUES; q++) begin
        if (events[q].size() == 0) begin
          if (queue_touched[q] || full[q] || !empty[q])
            bench_fail($sformatf("queue %0d changed state but no event flit was sent", q));
        end else if (events[q][$].full != full[q] || events[q][$].empty != empty[q]) begin
          bench_fail($sformatf("last event flit of queue %0d shows full %0d empty %0d, the queue is full %0d empty %0d",
                               q, events[q][$].full, events[q][$].empty, full[q], empty[q]));
        end
      end
    endfunction

  endclass

endpackage
