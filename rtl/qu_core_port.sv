// Core request and response port, with the link to the centre and the parking bookkeeping.
module qu_core_port import qu_pkg::*; (
  input  logic        clk,
  input  logic        rst_n,             // synchronous, core domain
  input  logic        test_enable,       // clock-gate test enable (scan_en)
  // core request / response
  input  logic        req_valid,
  output logic        req_ready,         // registered, forced low at once by the reset
  input  logic [1:0]  req_opcode,
  input  logic [4:0]  req_queue,
  input  logic [5:0]  req_warp,
  input  logic [7:0]  req_tag,
  input  logic [63:0] req_data,
  output logic        rsp_valid,         // from the response buffer's output register, forced low by the reset
  input  logic        rsp_ready,
  output logic [1:0]  rsp_status,
  output logic [5:0]  rsp_warp,
  output logic [7:0]  rsp_tag,
  output logic [63:0] rsp_data,
  // link to the centre (all from the port's link register)
  output logic        link_valid,
  output logic        link_replay,       // 1: replay of a woken waiter entry
  output logic [1:0]  link_opcode,       // replays carry OP_PUSH or OP_POP
  output logic [4:0]  link_queue,
  output logic [5:0]  link_warp,
  output logic [7:0]  link_tag,
  output logic [63:0] link_data,
  output logic        link_may_park,
  output logic [TICKET_W-1:0] link_ticket,          // replays
  output logic [$clog2(WAITERS)-1:0] link_index,    // replays: waiter entry
  input  logic        req_credit,        // centre freed one REQ FIFO entry
  input  logic        replay_credit,     // centre freed the replay slot
  output logic        rsp_credit,        // one response credit back to the centre
  // result from the centre (pop crossbar), captured here at the end of cycle 8
  input  logic        result_valid,
  input  logic [1:0]  result_kind,       // RESULT_*
  input  logic [1:0]  result_status,
  input  logic        result_replay,
  input  logic        result_may_park,
  input  logic        result_dir,        // 0 push, 1 pop
  input  logic [4:0]  result_queue,
  input  logic [5:0]  result_warp,
  input  logic [7:0]  result_tag,
  input  logic [63:0] result_data,       // pop data, or push data of a PARK
  input  logic [TICKET_W-1:0] result_ticket,
  input  logic [$clog2(WAITERS)-1:0] result_index,
  // slice k's waiter table
  output logic        park_valid,
  output logic        park_dir,
  output logic [4:0]  park_queue,
  output logic [5:0]  park_warp,
  output logic [7:0]  park_tag,
  output logic [63:0] park_data,
  output logic [TICKET_W-1:0] park_ticket,
  input  logic        replay_valid,
  input  logic [$clog2(WAITERS)-1:0] replay_index,
  input  logic        replay_dir,
  input  logic [4:0]  replay_queue,
  input  logic [5:0]  replay_warp,
  input  logic [7:0]  replay_tag,
  input  logic [63:0] replay_data,
  input  logic [TICKET_W-1:0] replay_ticket,
  output logic        replay_take,       // the presented replay is sent this cycle
  output logic        done_valid,
  output logic [$clog2(WAITERS)-1:0] done_index,
  output logic        done_free,         // 1: granted, free the entry; 0: bounced, back to the woken pool
  // counters
  output logic        count_retry        // one pulse per RETRY response
);

  localparam int CREDIT_W = $clog2(REQ_DEPTH + 1);
  localparam int COUNT_W = $clog2(WAITERS + 1);
  localparam int OWED_W = $clog2(RSP_DEPTH + 3);
  localparam int RSP_W = 2 + 6 + 8 + 64;

  logic result_release;                  // a marked request came back, its reservation ends
  logic result_bounce;

  // REQUEST CREDITS AND REPLAY SLOT
  // The replay is chosen a cycle ahead from the presented entry, which the waiter table holds
  // until it is taken, so that req_ready and replay_take come straight from flops. The ready
  // flop resets to 1 and the reset itself, which asserts at once, holds req_ready low, so that
  // no request is taken in reset and one is taken in the first cycle after it.
  logic [CREDIT_W-1:0] request_credits;
  logic                ready_held;       // req_ready before the reset gate
  logic                replay_busy;      // our replay slot at the centre is in use
  logic                replay_send;      // the presented replay goes out this cycle
  logic                accept;
  logic [CREDIT_W-1:0] credits_next;
  logic                busy_next;
  logic                send_next;

  assign req_ready = ready_held & rst_n;
  assign accept = req_valid & req_ready;
  assign replay_take = replay_send;
  assign credits_next = request_credits - CREDIT_W'(accept) + CREDIT_W'(req_credit);
  assign busy_next = replay_send | (replay_busy & ~replay_credit);
  assign send_next = replay_valid & ~busy_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_credits <= CREDIT_W'(REQ_DEPTH);
      replay_busy <= 1'b0;
      replay_send <= 1'b0;
      ready_held <= 1'b1;
    end else begin
      request_credits <= credits_next;
      replay_busy <= busy_next;
      replay_send <= send_next;
      ready_held <= (credits_next != '0) & ~send_next;
    end
  end

  // PARKING ROOM
  // The room left (WAITERS less occupied entries and reservations) is kept as one count, so that
  // a new request is marked from a register. A PARK always comes back marked, so its entry only
  // turns the reservation into an occupied entry and leaves the count alone.
  logic [COUNT_W-1:0] room_left;
  logic               room_available;    // room_left != 0
  logic               mark;
  logic [1:0]         room_gain;         // released reservations and freed entries
  logic [COUNT_W-1:0] left_kept;         // room left without a new mark
  logic [COUNT_W-1:0] left_marked;       // room left after a new mark

  assign mark = accept & ~req_opcode[1] & room_available;
  assign room_gain = 2'(result_release && !park_valid) + 2'(done_valid && done_free);
  assign left_kept = room_left + COUNT_W'(room_gain);
  assign left_marked = room_left + COUNT_W'(room_gain) - 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      room_left <= COUNT_W'(WAITERS);
      room_available <= 1'b1;
    end else if (mark) begin
      room_left <= left_marked;
      room_available <= left_marked != '0;
    end else begin
      room_left <= left_kept;
      room_available <= left_kept != '0;
    end
  end

  // LINK REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_valid <= 1'b0;
      link_replay <= 1'b0;
      link_may_park <= 1'b0;
    end else begin
      link_valid <= accept | replay_send;
      link_replay <= replay_send;
      link_may_park <= mark;
    end
  end

  // The fields load in every cycle, because the centre reads them only with link_valid.
  always_ff @(posedge clk) begin
    if (replay_send) begin
      link_opcode <= {1'b0, replay_dir};
      link_queue <= replay_queue;
      link_warp <= replay_warp;
      link_tag <= replay_tag;
      link_data <= replay_data;
    end else begin
      link_opcode <= req_opcode;
      link_queue <= req_queue;
      link_warp <= req_warp;
      link_tag <= req_tag;
      link_data <= req_data;
    end
    link_ticket <= replay_ticket;
    link_index <= replay_index;
  end

  // RESULT CAPTURE
  logic rsp_write;

  assign rsp_write = result_valid & (result_kind == RESULT_RESPONSE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      park_valid <= 1'b0;
      result_bounce <= 1'b0;
      done_valid <= 1'b0;
      done_free <= 1'b0;
      result_release <= 1'b0;
      count_retry <= 1'b0;
    end else begin
      park_valid <= result_valid & (result_kind == RESULT_PARK);
      result_bounce <= result_valid & (result_kind == RESULT_BOUNCE);
      done_valid <= result_valid & ((result_kind == RESULT_BOUNCE) | ((result_kind == RESULT_RESPONSE) & result_replay));
      done_free <= rsp_write;
      result_release <= result_valid & result_may_park;
      count_retry <= rsp_write & (result_status == ST_RETRY);
    end
  end

  // The fields load in every cycle, because the waiter table reads them only with park_valid
  // or done_valid.
  always_ff @(posedge clk) begin
    park_dir <= result_dir;
    park_queue <= result_queue;
    park_warp <= result_warp;
    park_tag <= result_tag;
    park_data <= result_data;
    park_ticket <= result_ticket;
    done_index <= result_index;
  end

  // RESPONSE BUFFER
  // An output register drives the core, and a circular queue of the other entries lies behind
  // it. Every response is written into the queue. One that finds the queue empty and the output
  // register free is also loaded straight into the output register and read out of the queue
  // at once, so it is seen in the next cycle. Queue entries are written through clock gates,
  // which saves a hold multiplexer on every bit.
  localparam int QUEUE_DEPTH = RSP_DEPTH - 1;
  localparam int SLOT_W = $clog2(QUEUE_DEPTH);

  logic                              rsp_leave;
  logic [RSP_W-1:0]                  rsp_word;
  logic                              out_free;          // the output register takes a word
  logic                              queue_empty;
  logic                              queue_read;
  logic [SLOT_W-1:0]                 write_slot;
  logic [SLOT_W-1:0]                 read_slot;
  logic [SLOT_W:0]                   queue_fill;
  logic [QUEUE_DEPTH-1:0][RSP_W-1:0] queue_entry;
  logic [RSP_W-1:0]                  queue_head;
  logic [RSP_W-1:0]                  rsp_out;
  logic                              rsp_held;          // rsp_valid before the reset gate

  assign rsp_leave = rsp_valid & rsp_ready;
  assign rsp_word = {result_status, result_warp, result_tag, result_data};
  assign out_free = ~rsp_held | rsp_ready;
  assign queue_empty = queue_fill == '0;
  assign queue_read = out_free & (~queue_empty | rsp_write);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= '0;
      read_slot <= '0;
      queue_fill <= '0;
      rsp_held <= 1'b0;
    end else begin
      if (rsp_write) begin
        write_slot <= (write_slot == SLOT_W'(QUEUE_DEPTH - 1)) ? '0 : write_slot + 1'b1;
      end
      if (queue_read) begin
        read_slot <= (read_slot == SLOT_W'(QUEUE_DEPTH - 1)) ? '0 : read_slot + 1'b1;
      end
      queue_fill <= queue_fill + (SLOT_W + 1)'(rsp_write) - (SLOT_W + 1)'(queue_read);
      rsp_held <= ~out_free | ~queue_empty | rsp_write;
    end
  end

  assign rsp_valid = rsp_held & rst_n;

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : gen_queue_entry
    logic             write_clk;
    logic [RSP_W-1:0] stored;

    qu_clock_gate u_gate (
      .clk         (clk),
      .enable      (rsp_write && write_slot == SLOT_W'(i)),
      .test_enable (test_enable),
      .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk) begin
      stored <= rsp_word;
    end

    assign queue_entry[i] = stored;
  end

  always_comb begin
    queue_head = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      queue_head = queue_head | (queue_entry[i] & {RSP_W{read_slot == SLOT_W'(i)}});
    end
  end

  always_ff @(posedge clk) begin
    if (queue_read) begin
      rsp_out <= queue_empty ? rsp_word : queue_head;
    end
  end

  assign {rsp_status, rsp_warp, rsp_tag, rsp_data} = rsp_out;

  // RESPONSE CREDITS
  // A response can leave in the cycle in which a PARK or BOUNCE returns its own credit. The
  // credits owed are counted and sent one pulse per cycle, so that none is lost.
  logic [OWED_W-1:0] credits_owed;
  logic [OWED_W-1:0] owed_now;

  assign owed_now = credits_owed + OWED_W'(rsp_leave) + OWED_W'(park_valid | result_bounce);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_owed <= '0;
      rsp_credit <= 1'b0;
    end else begin
      credits_owed <= owed_now - OWED_W'(owed_now != '0);
      rsp_credit <= owed_now != '0;
    end
  end

  // ASSERTIONS
  // Checks start once the reset has acted, because the state before it is unknown.
  logic reset_applied = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_applied <= 1'b1;
    end
  end

  request_credits_bounded : assert property (@(posedge clk) disable iff (!rst_n || !reset_applied)
    request_credits <= CREDIT_W'(REQ_DEPTH));

  take_follows_presentation : assert property (@(posedge clk) disable iff (!rst_n || !reset_applied)
    !replay_take || replay_valid);

  response_finds_room : assert property (@(posedge clk) disable iff (!rst_n || !reset_applied)
    !rsp_write || queue_read || queue_fill != (SLOT_W + 1)'(QUEUE_DEPTH));

  room_in_range : assert property (@(posedge clk) disable iff (!rst_n || !reset_applied)
    room_left <= COUNT_W'(WAITERS));

  park_was_marked : assert property (@(posedge clk) disable iff (!rst_n || !reset_applied)
    !park_valid || result_release);

  credits_owed_bounded : assert property (@(posedge clk) disable iff (!rst_n || !reset_applied)
    credits_owed <= OWED_W'(RSP_DEPTH));

endmodule
