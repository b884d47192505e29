// Core request and response port, with the link to the centre and the parking bookkeeping.
module qu_core_port import qu_pkg::*; (
  input  logic        clk,
  input  logic        rst_n,             // synchronous, core domain
  // core request / response
  input  logic        req_valid,
  output logic        req_ready,
  input  logic [1:0]  req_opcode,
  input  logic [4:0]  req_queue,
  input  logic [5:0]  req_warp,
  input  logic [7:0]  req_tag,
  input  logic [63:0] req_data,
  output logic        rsp_valid,         // from the response buffer's output register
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
  localparam int SUM_W = COUNT_W + 1;
  localparam int OWED_W = $clog2(RSP_DEPTH + 3);
  localparam int RSP_W = 2 + 6 + 8 + 64;

  logic result_release;                  // a marked request came back, its reservation ends
  logic result_bounce;

  // REQUEST CREDITS AND REPLAY SLOT
  // The replay is chosen a cycle ahead from the presented entry, which the waiter table holds
  // until it is taken, so that req_ready and replay_take come straight from flops.
  logic [CREDIT_W-1:0] request_credits;
  logic                replay_busy;      // our replay slot at the centre is in use
  logic                replay_send;      // the presented replay goes out this cycle
  logic                accept;
  logic [CREDIT_W-1:0] credits_next;
  logic                busy_next;
  logic                send_next;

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
      req_ready <= 1'b0;
    end else begin
      request_credits <= credits_next;
      replay_busy <= busy_next;
      replay_send <= send_next;
      req_ready <= (credits_next != '0) & ~send_next;
    end
  end

  // PARKING ROOM
  logic [COUNT_W-1:0] occupied;          // waiter entries in use
  logic [COUNT_W-1:0] reserved;          // marked requests in flight
  logic               room_available;    // occupied + reserved < WAITERS
  logic               mark;
  logic [COUNT_W-1:0] occupied_next;
  logic [COUNT_W-1:0] reserved_kept;
  logic [SUM_W-1:0]   committed;

  assign mark = accept & ~req_opcode[1] & room_available;
  assign occupied_next = occupied + COUNT_W'(park_valid) - COUNT_W'(done_valid & done_free);
  assign reserved_kept = reserved - COUNT_W'(result_release);
  assign committed = SUM_W'(occupied_next) + SUM_W'(reserved_kept);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupied <= '0;
      reserved <= '0;
      room_available <= 1'b1;
    end else begin
      occupied <= occupied_next;
      reserved <= reserved_kept + COUNT_W'(mark);
      room_available <= mark ? (committed + 1'b1 < SUM_W'(WAITERS)) : (committed < SUM_W'(WAITERS));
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

  always_ff @(posedge clk) begin
    if (replay_send) begin
      link_opcode <= {1'b0, replay_dir};
      link_queue <= replay_queue;
      link_warp <= replay_warp;
      link_tag <= replay_tag;
      link_data <= replay_data;
      link_ticket <= replay_ticket;
      link_index <= replay_index;
    end else if (accept) begin
      link_opcode <= req_opcode;
      link_queue <= req_queue;
      link_warp <= req_warp;
      link_tag <= req_tag;
      link_data <= req_data;
    end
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

  always_ff @(posedge clk) begin
    if (result_valid) begin
      park_dir <= result_dir;
      park_queue <= result_queue;
      park_warp <= result_warp;
      park_tag <= result_tag;
      park_data <= result_data;
      park_ticket <= result_ticket;
      done_index <= result_index;
    end
  end

  // RESPONSE BUFFER
  // Entry 0 drives the core, and the others shift down behind it as it leaves. A response that
  // finds the buffer empty is written straight into entry 0, so it is seen in the next cycle.
  logic                            rsp_leave;
  logic [RSP_W-1:0]                rsp_word;
  logic [RSP_DEPTH-1:0]            rsp_full;
  logic [RSP_DEPTH-1:0]            full_shifted;
  logic [RSP_DEPTH-1:0]            rsp_target;
  logic [RSP_DEPTH-1:0][RSP_W-1:0] rsp_entry;

  assign rsp_leave = rsp_full[0] & rsp_ready;
  assign rsp_word = {result_status, result_warp, result_tag, result_data};
  assign full_shifted = rsp_leave ? (rsp_full >> 1) : rsp_full;
  assign rsp_target = rsp_write ? (~full_shifted & {full_shifted[RSP_DEPTH-2:0], 1'b1}) : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_full <= '0;
    end else begin
      rsp_full <= full_shifted | rsp_target;
    end
  end

  for (genvar i = 0; i < RSP_DEPTH; i++) begin : gen_rsp_entry
    if (i < RSP_DEPTH - 1) begin : gen_shift
      always_ff @(posedge clk) begin
        if (rsp_target[i]) begin
          rsp_entry[i] <= rsp_word;
        end else if (rsp_leave & rsp_full[i + 1]) begin
          rsp_entry[i] <= rsp_entry[i + 1];
        end
      end
    end else begin : gen_last
      always_ff @(posedge clk) begin
        if (rsp_target[i]) begin
          rsp_entry[i] <= rsp_word;
        end
      end
    end
  end

  assign rsp_valid = rsp_full[0];
  assign {rsp_status, rsp_warp, rsp_tag, rsp_data} = rsp_entry[0];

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
  request_credits_bounded : assert property (@(posedge clk) disable iff (!rst_n)
    request_credits <= CREDIT_W'(REQ_DEPTH));

  take_follows_presentation : assert property (@(posedge clk) disable iff (!rst_n)
    !replay_take || replay_valid);

  response_finds_room : assert property (@(posedge clk) disable iff (!rst_n)
    !rsp_write || |rsp_target);

  park_finds_room : assert property (@(posedge clk) disable iff (!rst_n)
    !park_valid || occupied < COUNT_W'(WAITERS));

  release_has_reservation : assert property (@(posedge clk) disable iff (!rst_n)
    !result_release || reserved != '0);

  credits_owed_bounded : assert property (@(posedge clk) disable iff (!rst_n)
    credits_owed <= OWED_W'(RSP_DEPTH));

endmodule
