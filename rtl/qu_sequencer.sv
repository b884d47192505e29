// Atomic sequencer: request buffering, push and pop arbitration, and the one-cycle pointer and ticket loop.
module qu_sequencer import qu_pkg::*; (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,       // clock-gate test enable (scan_en)
  // links from the eight ports (index = port)
  input  logic [CORES-1:0]        link_valid,
  input  logic [CORES-1:0]        link_replay,
  input  logic [CORES-1:0][1:0]   link_opcode,
  input  logic [CORES-1:0][4:0]   link_queue,
  input  logic [CORES-1:0][5:0]   link_warp,
  input  logic [CORES-1:0][7:0]   link_tag,
  input  logic [CORES-1:0][63:0]  link_data,
  input  logic [CORES-1:0]        link_may_park,
  input  logic [CORES-1:0][TICKET_W-1:0] link_ticket,
  input  logic [CORES-1:0][$clog2(WAITERS)-1:0] link_index,
  output logic [CORES-1:0]        req_credit,
  output logic [CORES-1:0]        replay_credit,
  input  logic [CORES-1:0]        rsp_credit,
  // remote push from the ingress (ninth push requester)
  input  logic        remote_valid,
  input  logic [4:0]  remote_source,
  input  logic [4:0]  remote_queue,
  input  logic [63:0] remote_data,
  output logic        remote_taken,      // granted this cycle (decided next cycle)
  // SRAM commands, registered at the end of cycle 3
  output logic        write_valid,
  output logic [2:0]  write_slice,
  output logic [7:0]  write_row,
  output logic [63:0] write_data,
  output logic        read_valid,
  output logic [2:0]  read_slice,
  output logic [7:0]  read_row,
  // decisions, registered at the end of cycle 3: push lane and pop lane
  output logic        push_lane_valid,   // a port's push-direction request (not remote)
  output logic [2:0]  push_lane_port,
  output logic [1:0]  push_lane_kind,
  output logic [1:0]  push_lane_status,
  output logic        push_lane_replay,
  output logic        push_lane_may_park,
  output logic [4:0]  push_lane_queue,
  output logic [5:0]  push_lane_warp,
  output logic [7:0]  push_lane_tag,
  output logic [63:0] push_lane_data,    // push data (needed for PARK)
  output logic [TICKET_W-1:0] push_lane_ticket,
  output logic [$clog2(WAITERS)-1:0] push_lane_index,
  output logic        pop_lane_valid,
  output logic [2:0]  pop_lane_port,
  output logic [1:0]  pop_lane_kind,
  output logic [1:0]  pop_lane_status,
  output logic        pop_lane_replay,
  output logic        pop_lane_may_park,
  output logic [4:0]  pop_lane_queue,
  output logic [5:0]  pop_lane_warp,
  output logic [7:0]  pop_lane_tag,
  output logic        pop_lane_read,     // OK pop: data comes from read_slice's SRAM
  output logic [TICKET_W-1:0] pop_lane_ticket,
  output logic [$clog2(WAITERS)-1:0] pop_lane_index,
  // remote push answer, registered at the end of cycle 3
  output logic        answer_valid,
  output logic [4:0]  answer_source,
  output logic [4:0]  answer_queue,
  output logic        answer_accepted,
  // wakes, registered (end of cycle W); the notifier adds the broadcast delay
  output logic        wake_pop_valid,
  output logic [4:0]  wake_pop_queue,
  output logic [TICKET_W-1:0] wake_pop_ticket,
  output logic        wake_push_valid,
  output logic [4:0]  wake_push_queue,
  output logic [TICKET_W-1:0] wake_push_ticket,
  // full / empty of every queue, registered (for the notifier's events)
  output logic [QUEUES-1:0] queue_full,
  output logic [QUEUES-1:0] queue_empty,
  // ring register access: entries of queue count_queue (combinational read of registered pointers)
  input  logic [4:0]  count_queue,
  output logic [6:0]  count_value,
  // counter pulses
  output logic        count_push,        // completed push (local or remote)
  output logic        count_pop,
  output logic        count_park,        // 0, 1 or 2 parks this cycle: use count_park2 for the second
  output logic        count_park2,
  output logic        count_refuse
);

  localparam int INDEX_W = $clog2(WAITERS);
  localparam int CREDIT_W = $clog2(RSP_DEPTH + 1);
  localparam int REQUEST_W = 1 + 2 + 5 + 6 + 8 + 64;
  localparam int POINTER_W = $clog2(SLOTS) + 1;
  localparam int REMOTE = CORES;         // push arbiter input of the ingress

  // ---------------------------------------------------------------- CYCLE 1: CAPTURE

  // New requests
  logic [CORES-1:0]                fifo_valid;
  logic [CORES-1:0][REQUEST_W-1:0] fifo_head;
  logic [CORES-1:0]                fifo_read;

  for (genvar p = 0; p < CORES; p++) begin : g_fifo
    qu_request_buffer #(
      .WIDTH(REQUEST_W),
      .DEPTH(REQ_DEPTH)
    ) u_buffer (
      .clk(clk),
      .rst_n(rst_n),
      .test_enable(test_enable),
      .write(link_valid[p] && !link_replay[p]),
      .write_data({link_may_park[p], link_opcode[p], link_queue[p], link_warp[p], link_tag[p], link_data[p]}),
      .read(fifo_read[p]),
      .head_valid(fifo_valid[p]),
      .head_data(fifo_head[p])
    );
  end

  // Replay slots
  logic [CORES-1:0]                slot_valid;
  logic [CORES-1:0]                slot_pop;
  logic [CORES-1:0][4:0]           slot_queue;
  logic [CORES-1:0][5:0]           slot_warp;
  logic [CORES-1:0][7:0]           slot_tag;
  logic [CORES-1:0][63:0]          slot_data;
  logic [CORES-1:0][TICKET_W-1:0]  slot_ticket;
  logic [CORES-1:0][INDEX_W-1:0]   slot_index;
  logic [CORES-1:0]                slot_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
    end else begin
      for (int p = 0; p < CORES; p++) begin
        if (link_valid[p] && link_replay[p]) begin
          slot_valid[p] <= 1'b1;
        end else if (slot_free[p]) begin
          slot_valid[p] <= 1'b0;
        end
      end
    end
  end

  // Each slot is written through a clock gate, which saves a hold multiplexer on every bit.
  for (genvar p = 0; p < CORES; p++) begin : g_slot
    logic                write_clk;
    logic                stored_pop;
    logic [4:0]          stored_queue;
    logic [5:0]          stored_warp;
    logic [7:0]          stored_tag;
    logic [63:0]         stored_data;
    logic [TICKET_W-1:0] stored_ticket;
    logic [INDEX_W-1:0]  stored_index;

    qu_clock_gate u_gate (
      .clk         (clk),
      .enable      (link_valid[p] && link_replay[p]),
      .test_enable (test_enable),
      .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk) begin
      stored_pop <= link_opcode[p][0];
      stored_queue <= link_queue[p];
      stored_warp <= link_warp[p];
      stored_tag <= link_tag[p];
      stored_data <= link_data[p];
      stored_ticket <= link_ticket[p];
      stored_index <= link_index[p];
    end

    assign slot_pop[p] = stored_pop;
    assign slot_queue[p] = stored_queue;
    assign slot_warp[p] = stored_warp;
    assign slot_tag[p] = stored_tag;
    assign slot_data[p] = stored_data;
    assign slot_ticket[p] = stored_ticket;
    assign slot_index[p] = stored_index;
  end

  // ---------------------------------------------------------------- CYCLE 2: ARBITRATION

  // Candidate per port: the replay slot first, else the FIFO head
  logic [CORES-1:0]                cand_valid;
  logic [CORES-1:0]                cand_pop;
  logic [CORES-1:0]                cand_try;
  logic [CORES-1:0]                cand_may_park;
  logic [CORES-1:0][4:0]           cand_queue;
  logic [CORES-1:0][5:0]           cand_warp;
  logic [CORES-1:0][7:0]           cand_tag;
  logic [CORES-1:0][63:0]          cand_data;
  logic [CORES-1:0][TICKET_W-1:0]  cand_ticket_next;

  logic [CORES-1:0][CREDIT_W-1:0]  rsp_credits;
  logic [CORES:0]                  push_request;
  logic [CORES-1:0]                pop_request;
  logic [CORES:0]                  push_grant;
  logic [CORES-1:0]                pop_grant;
  logic [CORES-1:0]                port_grant;

  always_comb begin
    for (int p = 0; p < CORES; p++) begin
      cand_valid[p] = slot_valid[p] || fifo_valid[p];
      cand_pop[p] = slot_valid[p] ? slot_pop[p] : fifo_head[p][REQUEST_W-3];
      cand_try[p] = !slot_valid[p] && fifo_head[p][REQUEST_W-2];
      cand_may_park[p] = !slot_valid[p] && fifo_head[p][REQUEST_W-1] && !fifo_head[p][REQUEST_W-2];
      cand_queue[p] = slot_valid[p] ? slot_queue[p] : fifo_head[p][82:78];
      cand_warp[p] = slot_valid[p] ? slot_warp[p] : fifo_head[p][77:72];
      cand_tag[p] = slot_valid[p] ? slot_tag[p] : fifo_head[p][71:64];
      cand_data[p] = slot_valid[p] ? slot_data[p] : fifo_head[p][63:0];
      cand_ticket_next[p] = slot_ticket[p] + 1'b1;
      push_request[p] = cand_valid[p] && rsp_credits[p] != '0 && !cand_pop[p];
      pop_request[p] = cand_valid[p] && rsp_credits[p] != '0 && cand_pop[p];
    end
    push_request[REMOTE] = remote_valid;
  end

  qu_round_robin #(
    .N(CORES + 1)
  ) u_push_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .request(push_request),
    .advance(1'b1),
    .grant(push_grant)
  );

  qu_round_robin #(
    .N(CORES)
  ) u_pop_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .request(pop_request),
    .advance(1'b1),
    .grant(pop_grant)
  );

  assign port_grant = push_grant[CORES-1:0] | pop_grant;
  assign fifo_read = port_grant & ~slot_valid;
  assign slot_free = port_grant & slot_valid;
  assign remote_taken = push_grant[REMOTE];

  // Response credits: one taken at every grant
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int p = 0; p < CORES; p++) begin
        rsp_credits[p] <= CREDIT_W'(RSP_DEPTH);
      end
    end else begin
      for (int p = 0; p < CORES; p++) begin
        if (port_grant[p] && !rsp_credit[p]) begin
          rsp_credits[p] <= rsp_credits[p] - 1'b1;
        end else if (!port_grant[p] && rsp_credit[p]) begin
          rsp_credits[p] <= rsp_credits[p] + 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_credit <= '0;
      replay_credit <= '0;
    end else begin
      req_credit <= fifo_read;
      replay_credit <= slot_free;
    end
  end

  // Granted fields
  logic [2:0]          push_pick_port;
  logic                push_pick_replay;
  logic                push_pick_try;
  logic                push_pick_may_park;
  logic [4:0]          push_pick_queue;
  logic [5:0]          push_pick_warp;
  logic [7:0]          push_pick_tag;
  logic [63:0]         push_pick_data;
  logic [TICKET_W-1:0] push_pick_ticket;
  logic [TICKET_W-1:0] push_pick_ticket_next;
  logic [INDEX_W-1:0]  push_pick_index;
  logic [QUEUES-1:0]   push_pick_select;
  logic [2:0]          pop_pick_port;
  logic                pop_pick_replay;
  logic                pop_pick_try;
  logic                pop_pick_may_park;
  logic [4:0]          pop_pick_queue;
  logic [5:0]          pop_pick_warp;
  logic [7:0]          pop_pick_tag;
  logic [TICKET_W-1:0] pop_pick_ticket;
  logic [TICKET_W-1:0] pop_pick_ticket_next;
  logic [INDEX_W-1:0]  pop_pick_index;
  logic [QUEUES-1:0]   pop_pick_select;

  always_comb begin
    push_pick_port = '0;
    push_pick_replay = 1'b0;
    push_pick_try = 1'b0;
    push_pick_may_park = 1'b0;
    push_pick_queue = remote_queue & {5{push_grant[REMOTE]}};
    push_pick_warp = '0;
    push_pick_tag = '0;
    push_pick_data = remote_data & {64{push_grant[REMOTE]}};
    push_pick_ticket = '0;
    push_pick_ticket_next = '0;
    push_pick_index = '0;
    for (int p = 0; p < CORES; p++) begin
      push_pick_port = push_pick_port | (p[2:0] & {3{push_grant[p]}});
      push_pick_replay = push_pick_replay | (slot_valid[p] && push_grant[p]);
      push_pick_try = push_pick_try | (cand_try[p] && push_grant[p]);
      push_pick_may_park = push_pick_may_park | (cand_may_park[p] && push_grant[p]);
      push_pick_queue = push_pick_queue | (cand_queue[p] & {5{push_grant[p]}});
      push_pick_warp = push_pick_warp | (cand_warp[p] & {6{push_grant[p]}});
      push_pick_tag = push_pick_tag | (cand_tag[p] & {8{push_grant[p]}});
      push_pick_data = push_pick_data | (cand_data[p] & {64{push_grant[p]}});
      push_pick_ticket = push_pick_ticket | (slot_ticket[p] & {TICKET_W{push_grant[p]}});
      push_pick_ticket_next = push_pick_ticket_next | (cand_ticket_next[p] & {TICKET_W{push_grant[p]}});
      push_pick_index = push_pick_index | (slot_index[p] & {INDEX_W{push_grant[p]}});
    end
    push_pick_select = '0;
    push_pick_select[push_pick_queue] = 1'b1;
  end

  always_comb begin
    pop_pick_port = '0;
    pop_pick_replay = 1'b0;
    pop_pick_try = 1'b0;
    pop_pick_may_park = 1'b0;
    pop_pick_queue = '0;
    pop_pick_warp = '0;
    pop_pick_tag = '0;
    pop_pick_ticket = '0;
    pop_pick_ticket_next = '0;
    pop_pick_index = '0;
    for (int p = 0; p < CORES; p++) begin
      pop_pick_port = pop_pick_port | (p[2:0] & {3{pop_grant[p]}});
      pop_pick_replay = pop_pick_replay | (slot_valid[p] && pop_grant[p]);
      pop_pick_try = pop_pick_try | (cand_try[p] && pop_grant[p]);
      pop_pick_may_park = pop_pick_may_park | (cand_may_park[p] && pop_grant[p]);
      pop_pick_queue = pop_pick_queue | (cand_queue[p] & {5{pop_grant[p]}});
      pop_pick_warp = pop_pick_warp | (cand_warp[p] & {6{pop_grant[p]}});
      pop_pick_tag = pop_pick_tag | (cand_tag[p] & {8{pop_grant[p]}});
      pop_pick_ticket = pop_pick_ticket | (slot_ticket[p] & {TICKET_W{pop_grant[p]}});
      pop_pick_ticket_next = pop_pick_ticket_next | (cand_ticket_next[p] & {TICKET_W{pop_grant[p]}});
      pop_pick_index = pop_pick_index | (slot_index[p] & {INDEX_W{pop_grant[p]}});
    end
    pop_pick_select = '0;
    pop_pick_select[pop_pick_queue] = 1'b1;
  end

  // Grant registers
  logic                push_valid;
  logic                push_remote;
  logic [2:0]          push_port;
  logic                push_replay;
  logic                push_try;
  logic                push_may_park;
  logic [4:0]          push_queue;
  logic [QUEUES-1:0]   push_select;      // one-hot queue, decoded ahead of the loop
  logic [5:0]          push_warp;
  logic [7:0]          push_tag;
  logic [63:0]         push_data;
  logic [TICKET_W-1:0] push_ticket;
  logic [TICKET_W-1:0] push_ticket_next;
  logic [INDEX_W-1:0]  push_index;
  logic [4:0]          push_source;
  logic                pop_valid;
  logic [2:0]          pop_port;
  logic                pop_replay;
  logic                pop_try;
  logic                pop_may_park;
  logic [4:0]          pop_queue;
  logic [QUEUES-1:0]   pop_select;
  logic [5:0]          pop_warp;
  logic [7:0]          pop_tag;
  logic [TICKET_W-1:0] pop_ticket;
  logic [TICKET_W-1:0] pop_ticket_next;
  logic [INDEX_W-1:0]  pop_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_valid <= 1'b0;
      push_remote <= 1'b0;
      push_replay <= 1'b0;
      push_try <= 1'b0;
      push_may_park <= 1'b0;
      push_select <= '0;
      pop_valid <= 1'b0;
      pop_replay <= 1'b0;
      pop_try <= 1'b0;
      pop_may_park <= 1'b0;
      pop_select <= '0;
    end else begin
      push_valid <= |push_grant;
      push_remote <= push_grant[REMOTE];
      push_replay <= push_pick_replay;
      push_try <= push_pick_try;
      push_may_park <= push_pick_may_park;
      push_select <= push_pick_select;
      pop_valid <= |pop_grant;
      pop_replay <= pop_pick_replay;
      pop_try <= pop_pick_try;
      pop_may_park <= pop_pick_may_park;
      pop_select <= pop_pick_select;
    end
  end

  always_ff @(posedge clk) begin
    push_port <= push_pick_port;
    push_queue <= push_pick_queue;
    push_warp <= push_pick_warp;
    push_tag <= push_pick_tag;
    push_data <= push_pick_data;
    push_ticket <= push_pick_ticket;
    push_ticket_next <= push_pick_ticket_next;
    push_index <= push_pick_index;
    push_source <= remote_source;
    pop_port <= pop_pick_port;
    pop_queue <= pop_pick_queue;
    pop_warp <= pop_pick_warp;
    pop_tag <= pop_pick_tag;
    pop_ticket <= pop_pick_ticket;
    pop_ticket_next <= pop_pick_ticket_next;
    pop_index <= pop_pick_index;
  end

  // ---------------------------------------------------------------- CYCLE 3: POINTER AND TICKET LOOP

  // Queue state
  logic [QUEUES-1:0][POINTER_W-1:0] head;
  logic [QUEUES-1:0][POINTER_W-1:0] tail;
  logic [QUEUES-1:0]                empty;
  logic [QUEUES-1:0]                full;
  logic [QUEUES-1:0][TICKET_W-1:0]  push_next_ticket;
  logic [QUEUES-1:0][TICKET_W-1:0]  push_serve_ticket;
  logic [QUEUES-1:0]                push_outstanding;   // next != serve
  logic [QUEUES-1:0][TICKET_W-1:0]  pop_next_ticket;
  logic [QUEUES-1:0][TICKET_W-1:0]  pop_serve_ticket;
  logic [QUEUES-1:0]                pop_outstanding;

  // Lane reads through the one-hot select, all from start-of-cycle state.
  // Every read comes from flops written at the end of the previous cycle, so a queue granted
  // on consecutive cycles needs no forwarding.
  logic                push_full;
  logic                push_waiting;
  logic [POINTER_W-1:0] push_tail;
  logic [TICKET_W-1:0] push_next;
  logic [TICKET_W-1:0] push_serve;
  logic [POINTER_W-1:0] push_head;
  logic                pop_empty;
  logic                pop_waiting;
  logic [POINTER_W-1:0] pop_head;
  logic [POINTER_W-1:0] pop_tail;
  logic [TICKET_W-1:0] pop_next;
  logic [TICKET_W-1:0] pop_serve;

  always_comb begin
    push_full = |(push_select & full);
    push_waiting = |(push_select & push_outstanding);
    pop_empty = |(pop_select & empty);
    pop_waiting = |(pop_select & pop_outstanding);
    push_tail = '0;
    push_head = '0;
    push_next = '0;
    push_serve = '0;
    pop_head = '0;
    pop_tail = '0;
    pop_next = '0;
    pop_serve = '0;
    for (int q = 0; q < QUEUES; q++) begin
      push_tail = push_tail | (tail[q] & {POINTER_W{push_select[q]}});
      push_head = push_head | (head[q] & {POINTER_W{push_select[q]}});
      push_next = push_next | (push_next_ticket[q] & {TICKET_W{push_select[q]}});
      push_serve = push_serve | (push_serve_ticket[q] & {TICKET_W{push_select[q]}});
      pop_head = pop_head | (head[q] & {POINTER_W{pop_select[q]}});
      pop_tail = pop_tail | (tail[q] & {POINTER_W{pop_select[q]}});
      pop_next = pop_next | (pop_next_ticket[q] & {TICKET_W{pop_select[q]}});
      pop_serve = pop_serve | (pop_serve_ticket[q] & {TICKET_W{pop_select[q]}});
    end
  end

  // Push lane outcome
  logic push_blocked;
  logic push_match;
  logic push_last;
  logic push_fresh_ok;
  logic push_replay_ok;
  logic push_ok;
  logic push_park;
  logic push_retry;
  logic push_refused_full;
  logic push_bounce;
  logic remote_refused;

  assign push_blocked = push_full || push_waiting;
  assign push_match = push_ticket == push_serve;
  assign push_last = push_next == push_ticket_next;
  assign push_fresh_ok = push_valid && !push_replay && !push_blocked;
  assign push_replay_ok = push_valid && push_replay && push_match;
  assign push_ok = push_fresh_ok || push_replay_ok;
  assign push_park = push_valid && push_may_park && push_blocked;
  assign push_retry = push_valid && !push_replay && !push_remote && !push_try && !push_may_park && push_blocked;
  assign push_refused_full = push_valid && push_try && push_blocked;
  assign push_bounce = push_valid && push_replay && !push_match;
  assign remote_refused = push_valid && push_remote && push_blocked;

  // Pop lane outcome
  logic pop_blocked;
  logic pop_match;
  logic pop_last;
  logic pop_fresh_ok;
  logic pop_replay_ok;
  logic pop_ok;
  logic pop_park;
  logic pop_retry;
  logic pop_refused_empty;
  logic pop_bounce;

  assign pop_blocked = pop_empty || pop_waiting;
  assign pop_match = pop_ticket == pop_serve;
  assign pop_last = pop_next == pop_ticket_next;
  assign pop_fresh_ok = pop_valid && !pop_replay && !pop_blocked;
  assign pop_replay_ok = pop_valid && pop_replay && pop_match;
  assign pop_ok = pop_fresh_ok || pop_replay_ok;
  assign pop_park = pop_valid && pop_may_park && pop_blocked;
  assign pop_retry = pop_valid && !pop_replay && !pop_try && !pop_may_park && pop_blocked;
  assign pop_refused_empty = pop_valid && pop_try && pop_blocked;
  assign pop_bounce = pop_valid && pop_replay && !pop_match;

  // Per-queue events
  logic [QUEUES-1:0] push_done;          // entry written (new, try, replay or remote)
  logic [QUEUES-1:0] pop_done;           // entry read
  logic [QUEUES-1:0] push_fresh_done;    // written by a request that never parked
  logic [QUEUES-1:0] pop_fresh_done;
  logic [QUEUES-1:0] push_parked;
  logic [QUEUES-1:0] pop_parked;
  logic [QUEUES-1:0] push_served;
  logic [QUEUES-1:0] pop_served;

  assign push_done = push_select & {QUEUES{push_ok}};
  assign pop_done = pop_select & {QUEUES{pop_ok}};
  assign push_fresh_done = push_select & {QUEUES{push_fresh_ok}};
  assign pop_fresh_done = pop_select & {QUEUES{pop_fresh_ok}};
  assign push_parked = push_select & {QUEUES{push_park}};
  assign pop_parked = pop_select & {QUEUES{pop_park}};
  assign push_served = push_select & {QUEUES{push_replay_ok}};
  assign pop_served = pop_select & {QUEUES{pop_replay_ok}};

  // Pointer increments and the counts one step from empty or full, once per lane
  logic [POINTER_W-1:0] tail_plus_one;
  logic [POINTER_W-1:0] head_plus_one;
  logic                 push_fills;      // the push takes the last free slot
  logic                 pop_empties;     // the pop takes the last entry

  assign tail_plus_one = push_tail + 1'b1;
  assign head_plus_one = pop_head + 1'b1;
  assign push_fills = tail_plus_one == {~push_head[POINTER_W-1], push_head[POINTER_W-2:0]};
  assign pop_empties = pop_tail == head_plus_one;

  // Pointers and full / empty flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      empty <= '1;
      full <= '0;
    end else begin
      for (int q = 0; q < QUEUES; q++) begin
        if (push_done[q]) begin
          tail[q] <= tail_plus_one;
        end
        if (pop_done[q]) begin
          head[q] <= head_plus_one;
        end
        if (push_done[q] && !pop_done[q]) begin
          empty[q] <= 1'b0;
          full[q] <= push_fills;
        end else if (pop_done[q] && !push_done[q]) begin
          empty[q] <= pop_empties;
          full[q] <= 1'b0;
        end
      end
    end
  end

  // Tickets: next and serve per queue and direction
  logic [TICKET_W-1:0] push_next_plus_one;
  logic [TICKET_W-1:0] pop_next_plus_one;

  assign push_next_plus_one = push_next + 1'b1;
  assign pop_next_plus_one = pop_next + 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_next_ticket <= '0;
      push_serve_ticket <= '0;
      push_outstanding <= '0;
      pop_next_ticket <= '0;
      pop_serve_ticket <= '0;
      pop_outstanding <= '0;
    end else begin
      for (int q = 0; q < QUEUES; q++) begin
        if (push_parked[q]) begin
          push_next_ticket[q] <= push_next_plus_one;
          push_outstanding[q] <= 1'b1;
        end
        if (push_served[q]) begin
          push_serve_ticket[q] <= push_ticket_next;
          push_outstanding[q] <= !push_last;
        end
        if (pop_parked[q]) begin
          pop_next_ticket[q] <= pop_next_plus_one;
          pop_outstanding[q] <= 1'b1;
        end
        if (pop_served[q]) begin
          pop_serve_ticket[q] <= pop_ticket_next;
          pop_outstanding[q] <= !pop_last;
        end
      end
    end
  end

  // ---------------------------------------------------------------- WAKE ENGINES

  // Room for pops is entries not promised to woken pops, for pushes free slots not promised to
  // woken pushes. A replay that is served moves its promise into the queue and leaves room alone.
  qu_wake_engine #(
    .INITIAL_ROOM(0)
  ) u_pop_wake (
    .clk(clk),
    .rst_n(rst_n),
    .next_ticket(pop_next_ticket),
    .park(pop_parked),
    .gain(push_done),
    .take(pop_fresh_done),
    .wake_valid(wake_pop_valid),
    .wake_queue(wake_pop_queue),
    .wake_ticket(wake_pop_ticket)
  );

  qu_wake_engine #(
    .INITIAL_ROOM(SLOTS)
  ) u_push_wake (
    .clk(clk),
    .rst_n(rst_n),
    .next_ticket(push_next_ticket),
    .park(push_parked),
    .gain(pop_done),
    .take(push_fresh_done),
    .wake_valid(wake_push_valid),
    .wake_queue(wake_push_queue),
    .wake_ticket(wake_push_ticket)
  );

  // ---------------------------------------------------------------- CYCLE 3 OUTPUT REGISTERS

  // SRAM commands: row = queue * 8 + slot / 8, slice = slot mod 8
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_slice <= '0;
      write_row <= '0;
      read_valid <= 1'b0;
      read_slice <= '0;
      read_row <= '0;
    end else begin
      write_valid <= push_ok;
      write_slice <= push_tail[2:0];
      write_row <= {push_queue, push_tail[5:3]};
      read_valid <= pop_ok;
      read_slice <= pop_head[2:0];
      read_row <= {pop_queue, pop_head[5:3]};
    end
  end

  // The push lane carries the same register, for the data of a PARK.
  always_ff @(posedge clk) begin
    write_data <= push_data;
  end

  assign push_lane_data = write_data;

  // Decisions
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_lane_valid <= 1'b0;
      push_lane_port <= '0;
      push_lane_kind <= RESULT_RESPONSE;
      push_lane_status <= ST_OK;
      pop_lane_valid <= 1'b0;
      pop_lane_port <= '0;
      pop_lane_kind <= RESULT_RESPONSE;
      pop_lane_status <= ST_OK;
      pop_lane_read <= 1'b0;
      answer_valid <= 1'b0;
      answer_accepted <= 1'b0;
    end else begin
      push_lane_valid <= push_valid && !push_remote;
      push_lane_port <= push_port;
      if (push_bounce) begin
        push_lane_kind <= RESULT_BOUNCE;
      end else if (push_park) begin
        push_lane_kind <= RESULT_PARK;
      end else begin
        push_lane_kind <= RESULT_RESPONSE;
      end
      if (push_refused_full) begin
        push_lane_status <= ST_FULL;
      end else if (push_retry) begin
        push_lane_status <= ST_RETRY;
      end else begin
        push_lane_status <= ST_OK;
      end
      pop_lane_valid <= pop_valid;
      pop_lane_port <= pop_port;
      if (pop_bounce) begin
        pop_lane_kind <= RESULT_BOUNCE;
      end else if (pop_park) begin
        pop_lane_kind <= RESULT_PARK;
      end else begin
        pop_lane_kind <= RESULT_RESPONSE;
      end
      if (pop_refused_empty) begin
        pop_lane_status <= ST_EMPTY;
      end else if (pop_retry) begin
        pop_lane_status <= ST_RETRY;
      end else begin
        pop_lane_status <= ST_OK;
      end
      pop_lane_read <= pop_ok;
      answer_valid <= push_valid && push_remote;
      answer_accepted <= !push_blocked;
    end
  end

  // A parked request leaves with its new ticket, every other one with its own.
  always_ff @(posedge clk) begin
    push_lane_replay <= push_replay;
    push_lane_may_park <= push_may_park;
    push_lane_queue <= push_queue;
    push_lane_warp <= push_warp;
    push_lane_tag <= push_tag;
    push_lane_ticket <= push_replay ? push_ticket : push_next;
    push_lane_index <= push_index;
    pop_lane_replay <= pop_replay;
    pop_lane_may_park <= pop_may_park;
    pop_lane_queue <= pop_queue;
    pop_lane_warp <= pop_warp;
    pop_lane_tag <= pop_tag;
    pop_lane_ticket <= pop_replay ? pop_ticket : pop_next;
    pop_lane_index <= pop_index;
    answer_source <= push_source;
    answer_queue <= push_queue;
  end

  // Counter pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_push <= 1'b0;
      count_pop <= 1'b0;
      count_park <= 1'b0;
      count_park2 <= 1'b0;
      count_refuse <= 1'b0;
    end else begin
      count_push <= push_ok;
      count_pop <= pop_ok;
      count_park <= push_park || pop_park;
      count_park2 <= push_park && pop_park;
      count_refuse <= remote_refused;
    end
  end

  // ---------------------------------------------------------------- STATUS

  assign queue_full = full;
  assign queue_empty = empty;
  assign count_value = tail[count_queue] - head[count_queue];

  // ---------------------------------------------------------------- CHECKS
  // Checks start once the reset has acted, because the state before it is unknown.
  logic reset_applied = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_applied <= 1'b1;
    end
  end

  one_grant_per_port: assert property (@(posedge clk) disable iff (!rst_n || !reset_applied) (push_grant[CORES-1:0] & pop_grant) == '0);
  grant_with_credit: assert property (@(posedge clk) disable iff (!rst_n || !reset_applied) (port_grant & ~push_request[CORES-1:0] & ~pop_request) == '0);
  replay_slot_free: assert property (@(posedge clk) disable iff (!rst_n || !reset_applied) ((link_valid & link_replay & slot_valid) == '0));
  woken_pop_finds_entry: assert property (@(posedge clk) disable iff (!rst_n || !reset_applied) !(pop_valid && pop_replay && pop_match && pop_empty));
  woken_push_finds_slot: assert property (@(posedge clk) disable iff (!rst_n || !reset_applied) !(push_valid && push_replay && push_match && push_full));

  for (genvar q = 0; q < QUEUES; q++) begin : g_check
    count_in_range: assert property (@(posedge clk) disable iff (!rst_n || !reset_applied) POINTER_W'(tail[q] - head[q]) <= POINTER_W'(SLOTS));
    empty_matches: assert property (@(posedge clk) disable iff (!rst_n || !reset_applied) empty[q] == (tail[q] == head[q]));
    full_matches: assert property (@(posedge clk) disable iff (!rst_n || !reset_applied) full[q] == (POINTER_W'(tail[q] - head[q]) == POINTER_W'(SLOTS)));
    push_outstanding_matches: assert property (@(posedge clk) disable iff (!rst_n || !reset_applied) push_outstanding[q] == (push_next_ticket[q] != push_serve_ticket[q]));
    pop_outstanding_matches: assert property (@(posedge clk) disable iff (!rst_n || !reset_applied) pop_outstanding[q] == (pop_next_ticket[q] != pop_serve_ticket[q]));
    push_outstanding_bound: assert property (@(posedge clk) disable iff (!rst_n || !reset_applied) TICKET_W'(push_next_ticket[q] - push_serve_ticket[q]) <= TICKET_W'(CORES * WAITERS));
    pop_outstanding_bound: assert property (@(posedge clk) disable iff (!rst_n || !reset_applied) TICKET_W'(pop_next_ticket[q] - pop_serve_ticket[q]) <= TICKET_W'(CORES * WAITERS));
  end

  for (genvar p = 0; p < CORES; p++) begin : g_port_check
    rsp_credits_in_range: assert property (@(posedge clk) disable iff (!rst_n || !reset_applied) rsp_credits[p] <= CREDIT_W'(RSP_DEPTH));
  end

endmodule
