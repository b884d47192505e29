// Wake broadcast to the waiter tables, and the event and answer flits on net_out.
module qu_notifier import qu_pkg::*; (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        wake_pop_valid,
  input  logic [4:0]  wake_pop_queue,
  input  logic [TICKET_W-1:0] wake_pop_ticket,
  input  logic        wake_push_valid,
  input  logic [4:0]  wake_push_queue,
  input  logic [TICKET_W-1:0] wake_push_ticket,
  // broadcast to all slices, arriving at their wake input registers 5 cycles after the sequencer's
  output logic        slice_wake_pop_valid,
  output logic [4:0]  slice_wake_pop_queue,
  output logic [TICKET_W-1:0] slice_wake_pop_ticket,
  output logic        slice_wake_push_valid,
  output logic [4:0]  slice_wake_push_queue,
  output logic [TICKET_W-1:0] slice_wake_push_ticket,
  input  logic [QUEUES-1:0] queue_full,
  input  logic [QUEUES-1:0] queue_empty,
  input  logic        answer_valid,
  input  logic [4:0]  answer_source,
  input  logic [4:0]  answer_queue,
  input  logic        answer_accepted,
  input  logic [4:0]  cluster_id,
  output logic        net_out_valid,
  output logic [63:0] net_out_flit,
  input  logic        net_out_credit,
  output logic        count_event        // one pulse per event flit sent
);

  // Four stages here and the slice's own wake input register make the five cycles from the
  // sequencer's wake register to the waiter tables. The park path from the same decision is
  // never longer, so a wake always finds its entry written or being written.
  localparam int WAKE_STAGES = 4;
  localparam int CREDIT_W = 5;           // up to 31 credits held for net_out

  logic send;
  logic send_answer;
  logic send_event;

  // ---------------------------------------------------------------- WAKE BROADCAST

  logic [WAKE_STAGES-1:0]               pop_stage_valid;
  logic [WAKE_STAGES-1:0][4:0]          pop_stage_queue;
  logic [WAKE_STAGES-1:0][TICKET_W-1:0] pop_stage_ticket;
  logic [WAKE_STAGES-1:0]               push_stage_valid;
  logic [WAKE_STAGES-1:0][4:0]          push_stage_queue;
  logic [WAKE_STAGES-1:0][TICKET_W-1:0] push_stage_ticket;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop_stage_valid <= '0;
      push_stage_valid <= '0;
    end else begin
      pop_stage_valid <= {pop_stage_valid[WAKE_STAGES-2:0], wake_pop_valid};
      push_stage_valid <= {push_stage_valid[WAKE_STAGES-2:0], wake_push_valid};
    end
  end

  always_ff @(posedge clk) begin
    pop_stage_queue <= {pop_stage_queue[WAKE_STAGES-2:0], wake_pop_queue};
    pop_stage_ticket <= {pop_stage_ticket[WAKE_STAGES-2:0], wake_pop_ticket};
    push_stage_queue <= {push_stage_queue[WAKE_STAGES-2:0], wake_push_queue};
    push_stage_ticket <= {push_stage_ticket[WAKE_STAGES-2:0], wake_push_ticket};
  end

  assign slice_wake_pop_valid = pop_stage_valid[WAKE_STAGES-1];
  assign slice_wake_pop_queue = pop_stage_queue[WAKE_STAGES-1];
  assign slice_wake_pop_ticket = pop_stage_ticket[WAKE_STAGES-1];
  assign slice_wake_push_valid = push_stage_valid[WAKE_STAGES-1];
  assign slice_wake_push_queue = push_stage_queue[WAKE_STAGES-1];
  assign slice_wake_push_ticket = push_stage_ticket[WAKE_STAGES-1];

  // ---------------------------------------------------------------- EVENTS

  // Pending bit per queue, set on every change of its full or empty flag
  logic [QUEUES-1:0] full_seen;
  logic [QUEUES-1:0] empty_seen;
  logic [QUEUES-1:0] changed;
  logic [QUEUES-1:0] event_pending;
  logic [QUEUES-1:0] event_pick;
  logic [QUEUES-1:0] event_sent;
  logic [4:0]        event_queue;
  logic              event_full;
  logic              event_empty;

  assign changed = (queue_full ^ full_seen) | (queue_empty ^ empty_seen);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full_seen <= '0;
      empty_seen <= '1;
      event_pending <= '0;
    end else begin
      full_seen <= queue_full;
      empty_seen <= queue_empty;
      event_pending <= changed | (event_pending & ~event_sent);
    end
  end

  qu_round_robin #(
    .N(QUEUES)
  ) u_event_pick (
    .clk(clk),
    .rst_n(rst_n),
    .request(event_pending),
    .advance(send_event),
    .grant(event_pick)
  );

  // The flit carries the queue's state as it stands when the flit is sent.
  always_comb begin
    event_queue = '0;
    for (int q = 0; q < QUEUES; q++) begin
      event_queue = event_queue | (q[4:0] & {5{event_pick[q]}});
    end
    event_full = |(event_pick & queue_full);
    event_empty = |(event_pick & queue_empty);
  end

  // ---------------------------------------------------------------- ANSWERS

  // One answer per source cluster, since each may have only one remote push unanswered
  logic [CLUSTERS-1:0]      answer_pending;
  logic [CLUSTERS-1:0]      answer_ok;
  logic [CLUSTERS-1:0][4:0] answer_store_queue;
  logic [CLUSTERS-1:0]      answer_arrives;
  logic [CLUSTERS-1:0]      answer_pick;
  logic [CLUSTERS-1:0]      answer_sent;
  logic [4:0]               answer_destination;
  logic [4:0]               answer_pick_queue;
  logic                     answer_pick_ok;

  always_comb begin
    for (int c = 0; c < CLUSTERS; c++) begin
      answer_arrives[c] = answer_valid && answer_source == c[4:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_pending <= '0;
      answer_ok <= '0;
    end else begin
      for (int c = 0; c < CLUSTERS; c++) begin
        if (answer_arrives[c]) begin
          answer_pending[c] <= 1'b1;
          answer_ok[c] <= answer_accepted;
        end else if (answer_sent[c]) begin
          answer_pending[c] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CLUSTERS; c++) begin
      if (answer_arrives[c]) begin
        answer_store_queue[c] <= answer_queue;
      end
    end
  end

  qu_round_robin #(
    .N(CLUSTERS)
  ) u_answer_pick (
    .clk(clk),
    .rst_n(rst_n),
    .request(answer_pending),
    .advance(send_answer),
    .grant(answer_pick)
  );

  always_comb begin
    answer_destination = '0;
    answer_pick_queue = '0;
    for (int c = 0; c < CLUSTERS; c++) begin
      answer_destination = answer_destination | (c[4:0] & {5{answer_pick[c]}});
      answer_pick_queue = answer_pick_queue | (answer_store_queue[c] & {5{answer_pick[c]}});
    end
    answer_pick_ok = |(answer_pick & answer_ok);
  end

  // ---------------------------------------------------------------- NET_OUT

  // Credits start at zero and arrive from the partner once its reset has ended
  logic [CREDIT_W-1:0] credits;
  logic                answer_turn;    // an answer goes next if both are waiting

  assign send = credits != '0 && (|event_pending || |answer_pending);
  assign send_answer = send && |answer_pending && (answer_turn || !(|event_pending));
  assign send_event = send && !send_answer;
  assign event_sent = event_pick & {QUEUES{send_event}};
  assign answer_sent = answer_pick & {CLUSTERS{send_answer}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= '0;
      answer_turn <= 1'b0;
    end else begin
      if (net_out_credit && !send) begin
        credits <= credits + 1'b1;
      end else if (send && !net_out_credit) begin
        credits <= credits - 1'b1;
      end
      if (send) begin
        answer_turn <= send_event;
      end
    end
  end

  // Flit register: only the type, cluster, queue and the two low bits vary.
  logic [3:0] flit_type;
  logic [4:0] flit_cluster;
  logic [4:0] flit_queue;
  logic [1:0] flit_state;
  logic       valid_held;                // net_out_valid before the reset gate

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_held <= 1'b0;
      count_event <= 1'b0;
      flit_type <= '0;
      flit_cluster <= '0;
      flit_queue <= '0;
      flit_state <= '0;
    end else begin
      valid_held <= send;
      count_event <= send_event;
      if (send_answer) begin
        flit_type <= FLIT_ANSWER;
        flit_cluster <= answer_destination;
        flit_queue <= answer_pick_queue;
        flit_state <= {1'b0, answer_pick_ok};
      end else if (send_event) begin
        flit_type <= FLIT_EVENT;
        flit_cluster <= cluster_id;
        flit_queue <= event_queue;
        flit_state <= {event_full, event_empty};
      end
    end
  end

  // The reset asserts at once, so no flit is offered at an edge while rst_n is low.
  assign net_out_valid = valid_held & rst_n;
  assign net_out_flit = {flit_type, flit_cluster, flit_queue, 48'd0, flit_state};

  // ---------------------------------------------------------------- CHECKS

  // Checks start once the reset has acted, because the state before it is unknown.
  logic reset_applied = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_applied <= 1'b1;
    end
  end

  one_answer_per_source: assert property (@(posedge clk) disable iff (!rst_n || !reset_applied) (answer_arrives & answer_pending) == '0);
  answer_source_known: assert property (@(posedge clk) disable iff (!rst_n || !reset_applied) !answer_valid || answer_source < 5'(CLUSTERS));
  credits_bounded: assert property (@(posedge clk) disable iff (!rst_n || !reset_applied) !(net_out_credit && !send && credits == '1));

endmodule
