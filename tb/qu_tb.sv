`timescale 1ns/1ps

module qu_tb;
  import qu_pkg::*;
  import qu_bench_pkg::*;
  import qu_ref_model_pkg::*;
  import qu_ring_master_pkg::*;
  import qu_scoreboard_pkg::*;
  import qu_stimulus_pkg::*;

  localparam real RING_PERIOD_NS = 10.0;
  localparam real SENSOR_PERIOD_NS = 50.0;
  localparam int LATENCY_LIMIT = 12;
  localparam int REPLAY_INTERVAL = 4;     // cycles between replays of one port

  // CLOCKS, RESETS AND PORTS
  real         period_ns = 1.0666;
  logic        clk = 0;
  logic        ring_clk = 0;
  logic        rst_n;
  logic        ring_rst_n;
  logic        partner_rst_n = 0;
  logic        scan_en = 0;
  logic        test_mode = 0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;
  logic        ring_in_valid = 0;
  logic [31:0] ring_in_data = '0;
  logic        ring_out_valid;
  logic [31:0] ring_out_data;

  logic        req_valid [CORES];
  logic        req_ready [CORES];
  logic [1:0]  req_opcode [CORES];
  logic [4:0]  req_queue [CORES];
  logic [5:0]  req_warp [CORES];
  logic [7:0]  req_tag [CORES];
  logic [63:0] req_data [CORES];
  logic        rsp_valid [CORES];
  logic        rsp_ready [CORES];
  logic [1:0]  rsp_status [CORES];
  logic [5:0]  rsp_warp [CORES];
  logic [7:0]  rsp_tag [CORES];
  logic [63:0] rsp_data [CORES];

  logic        net_in_valid;
  logic [63:0] net_in_flit;
  logic        net_in_credit;
  logic        net_out_valid;
  logic [63:0] net_out_flit;
  logic        net_out_credit;

  bobolink_qu dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .core0_req_valid  (req_valid[0]),
    .core0_req_ready  (req_ready[0]),
    .core0_req_opcode (req_opcode[0]),
    .core0_req_queue  (req_queue[0]),
    .core0_req_warp   (req_warp[0]),
    .core0_req_tag    (req_tag[0]),
    .core0_req_data   (req_data[0]),
    .core0_rsp_valid  (rsp_valid[0]),
    .core0_rsp_ready  (rsp_ready[0]),
    .core0_rsp_status (rsp_status[0]),
    .core0_rsp_warp   (rsp_warp[0]),
    .core0_rsp_tag    (rsp_tag[0]),
    .core0_rsp_data   (rsp_data[0]),
    .core1_req_valid  (req_valid[1]),
    .core1_req_ready  (req_ready[1]),
    .core1_req_opcode (req_opcode[1]),
    .core1_req_queue  (req_queue[1]),
    .core1_req_warp   (req_warp[1]),
    .core1_req_tag    (req_tag[1]),
    .core1_req_data   (req_data[1]),
    .core1_rsp_valid  (rsp_valid[1]),
    .core1_rsp_ready  (rsp_ready[1]),
    .core1_rsp_status (rsp_status[1]),
    .core1_rsp_warp   (rsp_warp[1]),
    .core1_rsp_tag    (rsp_tag[1]),
    .core1_rsp_data   (rsp_data[1]),
    .core2_req_valid  (req_valid[2]),
    .core2_req_ready  (req_ready[2]),
    .core2_req_opcode (req_opcode[2]),
    .core2_req_queue  (req_queue[2]),
    .core2_req_warp   (req_warp[2]),
    .core2_req_tag    (req_tag[2]),
    .core2_req_data   (req_data[2]),
    .core2_rsp_valid  (rsp_valid[2]),
    .core2_rsp_ready  (rsp_ready[2]),
    .core2_rsp_status (rsp_status[2]),
    .core2_rsp_warp   (rsp_warp[2]),
    .core2_rsp_tag    (rsp_tag[2]),
    .core2_rsp_data   (rsp_data[2]),
    .core3_req_valid  (req_valid[3]),
    .core3_req_ready  (req_ready[3]),
    .core3_req_opcode (req_opcode[3]),
    .core3_req_queue  (req_queue[3]),
    .core3_req_warp   (req_warp[3]),
    .core3_req_tag    (req_tag[3]),
    .core3_req_data   (req_data[3]),
    .core3_rsp_valid  (rsp_valid[3]),
    .core3_rsp_ready  (rsp_ready[3]),
    .core3_rsp_status (rsp_status[3]),
    .core3_rsp_warp   (rsp_warp[3]),
    .core3_rsp_tag    (rsp_tag[3]),
    .core3_rsp_data   (rsp_data[3]),
    .core4_req_valid  (req_valid[4]),
    .core4_req_ready  (req_ready[4]),
    .core4_req_opcode (req_opcode[4]),
    .core4_req_queue  (req_queue[4]),
    .core4_req_warp   (req_warp[4]),
    .core4_req_tag    (req_tag[4]),
    .core4_req_data   (req_data[4]),
    .core4_rsp_valid  (rsp_valid[4]),
    .core4_rsp_ready  (rsp_ready[4]),
    .core4_rsp_status (rsp_status[4]),
    .core4_rsp_warp   (rsp_warp[4]),
    .core4_rsp_tag    (rsp_tag[4]),
    .core4_rsp_data   (rsp_data[4]),
    .core5_req_valid  (req_valid[5]),
    .core5_req_ready  (req_ready[5]),
    .core5_req_opcode (req_opcode[5]),
    .core5_req_queue  (req_queue[5]),
    .core5_req_warp   (req_warp[5]),
    .core5_req_tag    (req_tag[5]),
    .core5_req_data   (req_data[5]),
    .core5_rsp_valid  (rsp_valid[5]),
    .core5_rsp_ready  (rsp_ready[5]),
    .core5_rsp_status (rsp_status[5]),
    .core5_rsp_warp   (rsp_warp[5]),
    .core5_rsp_tag    (rsp_tag[5]),
    .core5_rsp_data   (rsp_data[5]),
    .core6_req_valid  (req_valid[6]),
    .core6_req_ready  (req_ready[6]),
    .core6_req_opcode (req_opcode[6]),
    .core6_req_queue  (req_queue[6]),
    .core6_req_warp   (req_warp[6]),
    .core6_req_tag    (req_tag[6]),
    .core6_req_data   (req_data[6]),
    .core6_rsp_valid  (rsp_valid[6]),
    .core6_rsp_ready  (rsp_ready[6]),
    .core6_rsp_status (rsp_status[6]),
    .core6_rsp_warp   (rsp_warp[6]),
    .core6_rsp_tag    (rsp_tag[6]),
    .core6_rsp_data   (rsp_data[6]),
    .core7_req_valid  (req_valid[7]),
    .core7_req_ready  (req_ready[7]),
    .core7_req_opcode (req_opcode[7]),
    .core7_req_queue  (req_queue[7]),
    .core7_req_warp   (req_warp[7]),
    .core7_req_tag    (req_tag[7]),
    .core7_req_data   (req_data[7]),
    .core7_rsp_valid  (rsp_valid[7]),
    .core7_rsp_ready  (rsp_ready[7]),
    .core7_rsp_status (rsp_status[7]),
    .core7_rsp_warp   (rsp_warp[7]),
    .core7_rsp_tag    (rsp_tag[7]),
    .core7_rsp_data   (rsp_data[7]),
    .net_in_valid   (net_in_valid),
    .net_in_flit    (net_in_flit),
    .net_in_credit  (net_in_credit),
    .net_out_valid  (net_out_valid),
    .net_out_flit   (net_out_flit),
    .net_out_credit (net_out_credit)
  );

  for (genvar k = 0; k < CORES; k++) begin : g_core
    qu_core_agent #(.CORE(k)) u_agent (
      .clk        (clk),
      .rst_n      (rst_n),
      .req_valid  (req_valid[k]),
      .req_ready  (req_ready[k]),
      .req_opcode (req_opcode[k]),
      .req_queue  (req_queue[k]),
      .req_warp   (req_warp[k]),
      .req_tag    (req_tag[k]),
      .req_data   (req_data[k]),
      .rsp_valid  (rsp_valid[k]),
      .rsp_ready  (rsp_ready[k]),
      .rsp_status (rsp_status[k]),
      .rsp_warp   (rsp_warp[k]),
      .rsp_tag    (rsp_tag[k]),
      .rsp_data   (rsp_data[k])
    );
  end

  qu_net_partner u_partner (
    .clk            (clk),
    .rst_n          (rst_n),
    .partner_rst_n  (partner_rst_n),
    .net_in_valid   (net_in_valid),
    .net_in_flit    (net_in_flit),
    .net_in_credit  (net_in_credit),
    .net_out_valid  (net_out_valid),
    .net_out_flit   (net_out_flit),
    .net_out_credit (net_out_credit)
  );

  // CLOCKS
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The ring clock starts off the core clock's edges; the two are asynchronous.
  initial begin
    #2.7;
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(posedge ring_clk)
    ring_cycle <= ring_cycle + 1;

  // SCOREBOARD FEED
  qu_scoreboard board = new();
  longint       last_activity;
  longint       window_start = -1;
  longint       window_end = -1;
  int           window_pushes;
  int           window_pops;
  longint       first_accept[CORES];
  longint       first_net_send;

  // Both resets are low from time zero. From a random start there may be no falling edge, and the
  // synchronizers then clear at their first clock edge instead.
  initial begin
    rst_n = 0;
    ring_rst_n = 0;
    for (int k = 0; k < CORES; k++)
      rsp_ready_percent[k] = 100;
  end

  always @(negedge clk) begin
    if (response_log.size() != 0 || accept_log.size() != 0)
      last_activity = cycle;
    while (response_log.size() != 0) begin
      response_t response;
      response = response_log.pop_front();
      count_in_window(response);
      board.respond(response);
    end
    while (accept_log.size() != 0) begin
      accept_t accepted;
      accepted = accept_log.pop_front();
      if (first_accept[accepted.core] < 0 && accepted.cycle >= core_cycle_zero)
        first_accept[accepted.core] = accepted.cycle;
      board.accept(accepted);
    end
    board.end_cycle();
    while (net_sent_log.size() != 0) begin
      flit_t sent;
      sent = net_sent_log.pop_front();
      if (first_net_send < 0 && sent.cycle >= core_cycle_zero)
        first_net_send = sent.cycle;
      board.net_sent(sent);
    end
    while (net_received_log.size() != 0)
      board.net_received(net_received_log.pop_front());
    if (errors > 40) begin
      $display("BENCH FAIL: stopped after %0d errors", errors);
      $finish;
    end
  end

  // Throughput is counted at the OK responses, which follow their decisions by a fixed delay
  // while every port drains its responses at once.
  function automatic void count_in_window(response_t response);
    int key = request_key(response.core, response.warp, response.tag);
    logic [1:0] opcode;
    if (response.cycle < window_start || response.cycle >= window_end || response.status != ST_OK)
      return;
    if (!board.id_of_key.exists(key))
      return;
    opcode = board.outstanding[board.id_of_key[key]].request.opcode;
    if (opcode[0])
      window_pops++;
    else
      window_pushes++;
  endfunction

  // RING MONITOR AND DRIVER
  typedef struct {
    bit          valid;
    bit          header;
    logic [31:0] data;
  } ring_word_t;

  ring_word_t  ring_in_seen[longint];
  int          ring_hold = 2;
  longint      ring_last_reset = 0;
  bit          ring_judged;             // reset has acted on ring_out
  bit          ring_started;

  always @(posedge ring_clk) begin
    ring_word_t word;
    longint source;
    bit reset_now;
    bit expect_valid;

    reset_now = !ring_rst_n || ring_hold != 0;
    if (!ring_rst_n)
      ring_hold = 2;
    else if (ring_hold != 0)
      ring_hold--;

    // WORD TAKEN AT THIS EDGE
    word.valid = ring_in_valid && !reset_now;
    word.data = ring_in_data;
    word.header = word.valid && !(ring_in_seen.exists(ring_cycle - 1) && ring_in_seen[ring_cycle - 1].header);
    ring_in_seen[ring_cycle] = word;
    if (ring_in_seen.exists(ring_cycle - 64))
      ring_in_seen.delete(ring_cycle - 64);

    // WORD LEAVING AT THIS EDGE
    // The value sampled at the first edge in reset was driven before reset acted, so it is not
    // judged.
    source = ring_cycle - 8;
    expect_valid = ring_in_seen.exists(source) && ring_in_seen[source].valid && ring_last_reset < source;
    if (ring_judged && ring_last_reset < ring_cycle - 1 && $isunknown(ring_out_valid)) begin
      bench_fail("ring_out_valid is unknown");
    end else if (ring_judged && ring_last_reset == ring_cycle - 1 && ring_out_valid !== 1'b0) begin
      bench_fail("ring_out_valid is not 0 during ring reset");
    end else if (ring_judged && ring_out_valid === 1'b1) begin
      if (!expect_valid)
        bench_fail($sformatf("ring word %h leaves with no word taken 8 cycles earlier", ring_out_data));
      else
        check_ring_word(source, ring_out_data);
      ring_out_seen[ring_cycle] = ring_out_data;
    end else if (expect_valid && ring_rst_n) begin
      bench_fail($sformatf("ring word %h taken in ring cycle %0d did not leave 8 cycles later",
                           ring_in_seen[source].data, source));
    end
    if (reset_now) begin
      ring_last_reset = ring_cycle;
      ring_judged = 1;
    end else if (ring_last_reset == ring_cycle - 2) begin
      ring_started = 1;
    end

    // NEXT WORD
    if (ring_schedule.exists(ring_cycle + 1)) begin
      ring_in_valid <= 1;
      ring_in_data <= ring_schedule[ring_cycle + 1];
      ring_schedule.delete(ring_cycle + 1);
    end else begin
      ring_in_valid <= 0;
      ring_in_data <= $urandom;
    end
  end

  function automatic void check_ring_word(longint source, logic [31:0] out);
    ring_word_t in = ring_in_seen[source];
    ring_word_t header;
    logic [31:0] expected;
    if (in.header) begin
      if (in.data[31]) begin
        if (out !== in.data)
          bench_fail($sformatf("ring response %h passed as %h", in.data, out));
      end else if (in.data[29:24] != 0) begin
        expected = in.data;
        expected[29:24] = in.data[29:24] - 1;
        if (out !== expected)
          bench_fail($sformatf("ring request %h passed as %h, expected %h", in.data, out, expected));
      end else if (out[31] !== 1'b1 || out[30] !== in.data[30] || out[29:24] !== 6'd0
                   || out[23:12] !== in.data[23:12] || out[11:2] !== 10'd0 || out[1:0] === 2'd3) begin
        bench_fail($sformatf("ring request %h answered with header %h", in.data, out));
      end
    end else if (ring_in_seen.exists(source - 1)) begin
      header = ring_in_seen[source - 1];
      if ((header.data[31] || header.data[29:24] != 0) && out !== in.data)
        bench_fail($sformatf("ring payload %h passed as %h", in.data, out));
    end
  endfunction

  // RING ACCESS
  qu_ring_master ring = new();

  function automatic logic [31:0] ring_header(bit write, logic [11:0] address, int hop = 0);
    return ring.header(write, address, hop);
  endfunction

  function automatic longint ring_free_slot(longint earliest);
    return ring.free_slot(earliest);
  endfunction

  task automatic ring_packet(input logic [31:0] header, input logic [31:0] payload, input longint at,
                             output logic [31:0] out_header, output logic [31:0] out_payload,
                             output bit delivered);
    ring.packet(header, payload, at, out_header, out_payload, delivered);
  endtask

  task automatic ring_access(input bit write, input logic [11:0] address, input logic [31:0] payload,
                             output logic [1:0] status, output logic [31:0] data, input longint at = 0);
    ring.access(write, address, payload, status, data, at);
  endtask

  task automatic ring_expect(input bit write, input logic [11:0] address, input logic [31:0] payload,
                             input logic [1:0] expect_status, input logic [31:0] expect_data = '0);
    ring.expect_access(write, address, payload, expect_status, expect_data);
  endtask

  task automatic ring_read(input logic [11:0] address, output logic [31:0] data);
    ring.read(address, data);
  endtask

  task automatic ring_write(input logic [11:0] address, input logic [31:0] data);
    ring.expect_access(1, address, data, RING_OK);
  endtask

  task automatic set_cluster_id(input logic [4:0] value);
    ring_write(REG_CLUSTER_ID, 32'(value));
    board.set_cluster_id(value);
  endtask

  // REQUEST HELPERS
  qu_stimulus stimulus = new();

  function automatic int issue(int core, logic [1:0] opcode, int queue, int warp = -1, longint at = 0);
    return stimulus.issue(core, opcode, queue, warp, at);
  endfunction

  function automatic void remote_push(int source, int queue, longint at = 0);
    void'(stimulus.remote_push(source, queue, at));
  endfunction

  function automatic bit agents_busy();
    for (int k = 0; k < CORES; k++)
      if (core_requests[k].size() != 0 || core_presenting[k])
        return 1;
    return 0;
  endfunction

  function automatic void drop_queued_requests();
    for (int k = 0; k < CORES; k++) begin
      foreach (core_requests[k][i])
        key_in_use.delete(request_key(k, core_requests[k][i].warp, core_requests[k][i].tag));
      core_requests[k].delete();
    end
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_until_cycle(longint target);
    while (cycle < target)
      @(negedge clk);
  endtask

  // Waits until every request has been presented and answered, except those parked in the model
  // and `parked` more, and until remote pushes are answered while net_out has credits.
  task automatic settle(int parked = 0, int limit = 3000);
    longint start = cycle;
    int quiet = 0;
    while (quiet < 24) begin
      @(negedge clk);
      if (agents_busy() || board.waiting_unparked() > parked || net_requests.size() != 0
          || (!net_out_hold && board.remote_unanswered() != 0))
        quiet = 0;
      else
        quiet++;
      if (cycle - start > limit) begin
        board.report_stuck(parked);
        return;
      end
    end
  endtask

  // Waits until nothing has been accepted or answered for `count` cycles.
  task automatic wait_quiet(int count = 40);
    while (agents_busy() || cycle - last_activity < count || net_requests.size() != 0)
      @(negedge clk);
  endtask

  task automatic wait_answered(int id, int limit = 200);
    longint start = cycle;
    while (!board.is_answered(id) && cycle - start < limit)
      @(negedge clk);
    if (!board.is_answered(id))
      bench_fail($sformatf("request %0d unanswered after %0d cycles", id, limit));
    wait_cycles(2);
  endtask

  task automatic expect_status(int id, logic [1:0] status, string what);
    if (!board.is_answered(id))
      bench_fail($sformatf("%s: request %0d is unanswered", what, id));
    else if (board.done_status[id] != status)
      bench_fail($sformatf("%s: request %0d answered %s, expected %s", what, id,
                           status_name(board.done_status[id]), status_name(status)));
  endtask

  task automatic expect_data(int id, logic [63:0] value, string what);
    if (!board.is_answered(id))
      bench_fail($sformatf("%s: request %0d is unanswered", what, id));
    else if (board.done_status[id] != ST_OK || board.done_data[id] !== value)
      bench_fail($sformatf("%s: request %0d answered %s %h, expected OK %h", what, id,
                           status_name(board.done_status[id]), board.done_data[id], value));
  endtask

  // Exact checking starts from empty queues and no unanswered request.
  task automatic begin_exact();
    settle();
    if (board.unanswered() != 0)
      bench_fail($sformatf("exact checking started with %0d requests unanswered", board.unanswered()));
    for (int q = 0; q < QUEUES; q++)
      if (board.stored_entries(q) != 0)
        bench_fail($sformatf("exact checking started with queue %0d holding %0d entries", q, board.stored_entries(q)));
    board.model.clear();
    board.exact = 1;
  endtask

  task automatic end_exact();
    settle();
    board.set_loose();
  endtask

  task automatic fill_queue(int core, int queue, int count);
    repeat (count)
      void'(issue(core, OP_PUSH, queue));
  endtask

  // Serves whatever is parked: a push for every parked pop and a pop for every parked push.
  task automatic release_parked();
    for (int round = 0; round < 40; round++) begin
      int pops[QUEUES];
      int pushes[QUEUES];
      wait_quiet(40);
      if (board.unanswered() == 0)
        return;
      foreach (board.outstanding[id]) begin
        if (board.outstanding[id].request.opcode == OP_POP)
          pops[board.outstanding[id].request.queue]++;
        else if (board.outstanding[id].request.opcode == OP_PUSH)
          pushes[board.outstanding[id].request.queue]++;
      end
      for (int q = 0; q < QUEUES; q++) begin
        repeat (pops[q])
          void'(issue(q % CORES, OP_PUSH, q));
        repeat (pushes[q])
          void'(issue(q % CORES, OP_POP, q));
      end
    end
    bench_fail($sformatf("%0d parked requests could not be served", board.unanswered()));
  endtask

  // Empties every queue and checks that it ends empty.
  task automatic drain_all();
    int probe[QUEUES];
    release_parked();
    settle();
    for (int q = 0; q < QUEUES; q++)
      repeat (board.stored_entries(q))
        void'(issue(q % CORES, OP_POP, q));
    settle();
    for (int q = 0; q < QUEUES; q++)
      probe[q] = issue(q % CORES, OP_TRY_POP, q);
    settle();
    for (int q = 0; q < QUEUES; q++)
      expect_status(probe[q], ST_EMPTY, $sformatf("queue %0d after draining", q));
  endtask

  // With net_out credits flowing, the last event flit of every queue matches its state.
  task automatic check_final_events();
    bit full[QUEUES];
    bit empty[QUEUES];
    net_out_hold = 0;
    settle();
    wait_cycles(60);
    for (int q = 0; q < QUEUES; q++) begin
      full[q] = board.stored_entries(q) == SLOTS;
      empty[q] = board.stored_entries(q) == 0;
    end
    board.check_events(full, empty);
  endtask

  task automatic check_counters(bit with_parks = 0, int unsigned parks = 0);
    logic [31:0] value;
    settle();
    wait_cycles(40);
    ring_read(REG_PUSH_COUNT, value);
    if (value != board.push_ok)
      bench_fail($sformatf("PUSH_COUNT is %0d, expected %0d", value, board.push_ok));
    ring_read(REG_POP_COUNT, value);
    if (value != board.pop_ok)
      bench_fail($sformatf("POP_COUNT is %0d, expected %0d", value, board.pop_ok));
    ring_read(REG_RETRY_COUNT, value);
    if (value != board.retries)
      bench_fail($sformatf("RETRY_COUNT is %0d, expected %0d", value, board.retries));
    ring_read(REG_REFUSE_COUNT, value);
    if (value != board.refusals)
      bench_fail($sformatf("REFUSE_COUNT is %0d, expected %0d", value, board.refusals));
    ring_read(REG_EVENT_COUNT, value);
    if (value != board.event_count)
      bench_fail($sformatf("EVENT_COUNT is %0d, expected %0d", value, board.event_count));
    ring_read(REG_NET_DISCARDS, value);
    if (value != board.discards)
      bench_fail($sformatf("NET_DISCARDS is %0d, expected %0d", value, board.discards));
    // Requests that may have parked behind a replay count in PARK_COUNT or not.
    if (with_parks) begin
      ring_read(REG_PARK_COUNT, value);
      if (value < parks || value > parks + board.model.maybe_park_count)
        bench_fail($sformatf("PARK_COUNT is %0d, expected %0d to %0d", value, parks,
                             parks + board.model.maybe_park_count));
    end
  endtask

  task automatic check_queue_count(int queue, int expected);
    logic [31:0] value;
    ring_read(REG_QUEUE_COUNT + 12'(4 * queue), value);
    if (value != expected)
      bench_fail($sformatf("QUEUE_COUNT[%0d] is %0d, expected %0d", queue, value, expected));
  endtask

  // RESETS
  // The unit's first cycle out of reset is cycle zero; the partner leaves its own reset `skew`
  // cycles later (earlier when negative).
  task automatic release_core_reset(int skew);
    if (skew < -2) begin
      @(negedge clk);
      partner_rst_n = 1;
      repeat (-skew - 2)
        @(negedge clk);
      #(period_ns * 0.3);
      rst_n = 1;
      core_cycle_zero = cycle + 2;
    end else begin
      @(negedge clk);
      #(period_ns * 0.3);
      rst_n = 1;
      core_cycle_zero = cycle + 2;
      repeat (skew + 2)
        @(negedge clk);
      partner_rst_n = 1;
    end
  endtask

  // Asserts rst_n inside a cycle, so that a response at the next edge still counts as delivered.
  task automatic assert_core_reset();
    @(negedge clk);
    #(period_ns * 0.2);
    rst_n = 0;
    partner_rst_n = 0;
    @(posedge clk);
    @(negedge clk);
    #(period_ns * 0.1);
    board.reset_core_domain();
    net_requests.delete();
    net_credit_cycles.delete();
    first_net_send = -1;
    for (int k = 0; k < CORES; k++)
      first_accept[k] = -1;
  endtask

  // Both resets are held low for at least 100 ns (10 ring_clk cycles), as the interface requires,
  // so that the sensor domain sees two of its 50 ns edges in reset.
  task automatic power_on();
    rst_n = 0;
    ring_rst_n = 0;
    partner_rst_n = 0;
    repeat (10)
      @(posedge ring_clk);
    #3.3;
    ring_rst_n = 1;
    repeat (6)
      @(negedge clk);
    release_core_reset(0);
    wait_until_cycle(core_cycle_zero + 40);
    wait (ring_started);
  endtask

  // The unit pulses net_in_credit in cycles 32 to 35 after its reset, once each.
  task automatic check_initial_credits();
    wait_until_cycle(core_cycle_zero + 40);
    if (net_credit_cycles.size() < NET_IN_DEPTH)
      bench_fail($sformatf("%0d net_in credits after reset, expected %0d", net_credit_cycles.size(), NET_IN_DEPTH));
    for (int i = 0; i < NET_IN_DEPTH && i < net_credit_cycles.size(); i++)
      if (net_credit_cycles[i] != core_cycle_zero + NET_GRANT_DELAY + i)
        bench_fail($sformatf("net_in credit %0d in cycle %0d after reset, expected %0d", i,
                             net_credit_cycles[i] - core_cycle_zero, NET_GRANT_DELAY + i));
  endtask

  // RESPONSE TIMING HELPERS
  function automatic void sort_by_response(ref int ids[$]);
    for (int i = 1; i < ids.size(); i++)
      for (int j = i; j > 0 && board.done_cycle[ids[j]] < board.done_cycle[ids[j - 1]]; j--) begin
        int swap = ids[j];
        ids[j] = ids[j - 1];
        ids[j - 1] = swap;
      end
  endfunction

  // Responses to the requests, all answered, leave exactly spacing cycles apart: requests of
  // several cores to one queue are decided one per cycle, and woken requests of one port
  // replay every REPLAY_INTERVAL cycles.
  function automatic void check_spacing(int ids[$], int spacing, string what);
    int sorted[$] = ids;
    foreach (ids[i])
      if (!board.is_answered(ids[i])) begin
        bench_fail($sformatf("%s: request %0d unanswered", what, ids[i]));
        return;
      end
    sort_by_response(sorted);
    for (int i = 1; i < sorted.size(); i++)
      if (board.done_cycle[sorted[i]] != board.done_cycle[sorted[i - 1]] + spacing)
        bench_fail($sformatf("%s: responses %0d and %0d in cycles %0d and %0d, not %0d apart", what, i - 1, i,
                             board.done_cycle[sorted[i - 1]], board.done_cycle[sorted[i]], spacing));
  endfunction

  function automatic void check_latency(int id, string what);
    longint latency;
    if (!board.is_answered(id))
      return;
    latency = board.done_cycle[id] - board.accepted_cycle[id];
    if (latency > LATENCY_LIMIT)
      bench_fail($sformatf("%s: answered after %0d cycles, limit %0d", what, latency, LATENCY_LIMIT));
  endfunction

  // TEST basic
  task automatic run_basic();
    int ids[CORES][8];
    int wake[CORES];
    int fill[$];
    int probe;

    ring_expect(0, REG_ID, '0, RING_OK, 32'h5155_0100);
    begin_exact();

    // EVERY OPCODE FROM EVERY CORE
    for (int k = 0; k < CORES; k++) begin
      ids[k][0] = issue(k, OP_PUSH, k);
      ids[k][1] = issue(k, OP_PUSH, k);
      ids[k][2] = issue(k, OP_TRY_PUSH, k);
      ids[k][3] = issue(k, OP_POP, k);
      ids[k][4] = issue(k, OP_TRY_POP, k);
      ids[k][5] = issue(k, OP_POP, k);
      ids[k][6] = issue(k, OP_TRY_POP, k);
      ids[k][7] = issue(k, OP_POP, k);
    end
    settle();
    for (int k = 0; k < CORES; k++) begin
      expect_status(ids[k][0], ST_OK, "push");
      expect_status(ids[k][1], ST_OK, "push");
      expect_status(ids[k][2], ST_OK, "try-push");
      expect_data(ids[k][3], stimulus.pushed_value[ids[k][0]], "pop");
      expect_data(ids[k][4], stimulus.pushed_value[ids[k][1]], "try-pop");
      expect_data(ids[k][5], stimulus.pushed_value[ids[k][2]], "pop");
      expect_status(ids[k][6], ST_EMPTY, "try-pop on an empty queue");
      if (board.is_answered(ids[k][7]))
        bench_fail($sformatf("pop of core %0d on an empty queue answered instead of parking", k));
    end

    // WAKE FROM ANOTHER CORE
    for (int k = 0; k < CORES; k++)
      wake[k] = issue((k + 3) % CORES, OP_PUSH, k);
    settle();
    for (int k = 0; k < CORES; k++)
      expect_data(ids[k][7], stimulus.pushed_value[wake[k]], "parked pop woken by another core");

    // EVERY SLICE
    for (int i = 0; i < SLOTS; i++)
      fill.push_back(issue(0, OP_PUSH, 31));
    probe = issue(0, OP_TRY_PUSH, 31);
    settle();
    expect_status(probe, ST_FULL, "try-push on a full queue");
    check_queue_count(31, SLOTS);
    for (int i = 0; i < SLOTS; i++)
      void'(issue(5, OP_POP, 31));
    probe = issue(5, OP_TRY_POP, 31);
    settle();
    expect_status(probe, ST_EMPTY, "try-pop after emptying");
    check_queue_count(31, 0);

    check_counters(1, board.model.park_count);
    end_exact();
  endtask

  // TEST full_empty
  task automatic run_full_empty();
    int fill[$];
    int pops[$];
    int probe;
    int parked;
    int first;
    longint start;

    begin_exact();

    // FILL FROM EVERY CORE, ONE PUSH PER CYCLE
    start = cycle + 4;
    for (int i = 0; i < SLOTS; i++)
      fill.push_back(issue(i % CORES, OP_PUSH, 3, -1, start + i));
    probe = issue(2, OP_TRY_PUSH, 3, -1, start + SLOTS + 8);
    settle();
    expect_status(probe, ST_FULL, "try-push on a full queue");
    check_queue_count(3, SLOTS);

    // FULL EDGE
    parked = issue(2, OP_PUSH, 3);
    settle();
    if (board.is_answered(parked))
      bench_fail("push to a full queue answered instead of parking");
    first = issue(6, OP_POP, 3);
    settle();
    expect_data(first, stimulus.pushed_value[fill[0]], "pop of a full queue");
    expect_status(parked, ST_OK, "parked push after a pop");

    // EMPTY FROM EVERY CORE
    start = cycle + 4;
    for (int i = 0; i < SLOTS; i++)
      pops.push_back(issue((i + 3) % CORES, OP_POP, 3, -1, start + i));
    probe = issue(1, OP_TRY_POP, 3, -1, start + SLOTS + 8);
    settle();
    for (int i = 0; i < SLOTS - 1; i++)
      expect_data(pops[i], stimulus.pushed_value[fill[i + 1]], "pop in entry order");
    expect_data(pops[SLOTS - 1], stimulus.pushed_value[parked], "pop of the entry of a parked push");
    expect_status(probe, ST_EMPTY, "try-pop on an empty queue");
    check_queue_count(3, 0);

    // POINTER WRAP WITH BOTH EDGES
    for (int round = 0; round < 3; round++) begin
      fill_queue(1, 4, SLOTS - 1);
      settle();
      void'(issue(1, OP_TRY_PUSH, 4));
      void'(issue(1, OP_TRY_PUSH, 4));
      settle();
      repeat (SLOTS - 1)
        void'(issue(6, OP_POP, 4));
      settle();
      void'(issue(6, OP_TRY_POP, 4));
      void'(issue(6, OP_TRY_POP, 4));
      settle();
    end

    // EVERY QUEUE
    for (int q = 0; q < QUEUES; q++) begin
      void'(issue(q % CORES, OP_PUSH, q));
      void'(issue(q % CORES, OP_TRY_POP, q));
      void'(issue(q % CORES, OP_TRY_POP, q));
      void'(issue(q % CORES, OP_TRY_PUSH, q));
      void'(issue(q % CORES, OP_POP, q));
    end
    settle();
    end_exact();
  endtask

  // TEST park_wake
  task automatic run_park_wake();
    int waiters[$];
    int pushes[$];
    int parked[$];
    int probe;
    int first;
    int second;
    logic [31:0] parks_before;
    logic [31:0] parks_after;
    longint start;

    begin_exact();

    // R2: WAITERS IN EVERY SLICE, PUSHES ON CONSECUTIVE CYCLES
    ring_read(REG_PARK_COUNT, parks_before);
    start = cycle + 4;
    for (int i = 0; i < 2 * CORES; i++)
      waiters.push_back(issue(i % CORES, OP_POP, 4, -1, start + 4 * i));
    settle();
    foreach (waiters[i])
      if (board.is_answered(waiters[i]))
        bench_fail("pop on an empty queue answered instead of parking");
    start = cycle + 4;
    for (int i = 0; i < 2 * CORES; i++)
      pushes.push_back(issue(3, OP_PUSH, 4, -1, start));
    settle();
    foreach (waiters[i])
      expect_data(waiters[i], stimulus.pushed_value[pushes[i]], "waiter served in parking order");
    ring_read(REG_PARK_COUNT, parks_after);
    if (parks_after - parks_before != 2 * CORES)
      bench_fail($sformatf("PARK_COUNT rose by %0d for %0d waiters, so some parked twice",
                           parks_after - parks_before, 2 * CORES));

    // PARKED PUSHES IN PARKING ORDER
    fill_queue(0, 10, SLOTS);
    settle();
    start = cycle + 4;
    for (int k = 0; k < CORES; k++)
      parked.push_back(issue(k, OP_PUSH, 10, -1, start + 4 * k));
    settle();
    repeat (SLOTS + CORES)
      void'(issue(5, OP_POP, 10));
    settle();

    // R3: A POP THAT PARKS IN THE CYCLE OF A PUSH IS WOKEN
    start = cycle + 4;
    first = issue(7, OP_PUSH, 12, -1, start);
    second = issue(0, OP_POP, 12, -1, start);
    settle();
    expect_data(second, stimulus.pushed_value[first], "pop parked beside a push");
    start = cycle + 4;
    first = issue(0, OP_PUSH, 12, -1, start);
    second = issue(7, OP_POP, 12, -1, start);
    settle();
    expect_data(second, stimulus.pushed_value[first], "pop parked beside a push");

    // R3: A PUSH THAT PARKS IN THE CYCLE OF A POP IS WOKEN
    fill_queue(2, 13, SLOTS);
    settle();
    start = cycle + 4;
    first = issue(0, OP_PUSH, 13, -1, start);
    second = issue(7, OP_POP, 13, -1, start);
    settle();
    expect_status(first, ST_OK, "push parked beside a pop");
    repeat (SLOTS)
      probe = issue(4, OP_POP, 13);
    settle();
    expect_data(probe, stimulus.pushed_value[first], "entry of a push parked beside a pop");

    // S1: A POP PARKED BEHIND A WOKEN POP IS WOKEN BY THE SECOND ENTRY
    first = issue(1, OP_POP, 5);
    settle();
    start = cycle + 4;
    pushes.delete();
    pushes.push_back(issue(0, OP_PUSH, 5, -1, start));
    pushes.push_back(issue(0, OP_PUSH, 5, -1, start + 1));
    second = issue(2, OP_POP, 5, -1, start + 2);
    settle();
    expect_data(first, stimulus.pushed_value[pushes[0]], "first parked pop");
    expect_data(second, stimulus.pushed_value[pushes[1]], "pop that parked behind a woken pop");

    // S1 MIRROR: A PUSH PARKED BEHIND A WOKEN PUSH IS WOKEN BY THE SECOND FREE SLOT
    fill_queue(3, 6, SLOTS);
    settle();
    first = issue(1, OP_PUSH, 6);
    settle();
    start = cycle + 4;
    void'(issue(0, OP_POP, 6, -1, start));
    void'(issue(0, OP_POP, 6, -1, start + 1));
    second = issue(2, OP_PUSH, 6, -1, start + 2);
    settle();
    expect_status(first, ST_OK, "first parked push");
    expect_status(second, ST_OK, "push that parked behind a woken push");
    repeat (SLOTS)
      void'(issue(4, OP_POP, 6));
    settle();

    // WAITER TABLE UNDER LOAD
    replay_beside_bounces();
    woken_sweep();
    wake_beside_park();
    end_exact();
  endtask

  // WAITER TABLE OF ONE CORE UNDER LOAD
  // The cases below run mostly in core 0's table, the one of slice 0, with queues of their own:
  // 8 to 11 for the woken pops beside bouncing replays, 18 and 22 for the wakes beside parks,
  // and 24 to 27 for the woken entries spread through the table.
  localparam int BOUNCE_QUEUE = 8;      // core 1's pop first, then core 0's
  localparam int BESIDE_QUEUE = 9;      // one pop of core 0 on another queue
  localparam int HOLD_QUEUE = 11;       // pops of core 0 that fill its table
  localparam int WOKEN_QUEUE = 18;      // pops woken while a core parks on PARKED_QUEUE
  localparam int PARKED_QUEUE = 22;     // differs from WOKEN_QUEUE in queue bit 2 only
  localparam int FLOOR_QUEUE = 24;      // pops of core 0 that stay parked below a round
  localparam int SPACER_QUEUE = 25;     // pops of core 0 parked between the woken entries
  localparam int LATE_QUEUE = 26;       // full: pushes of core 0 woken second
  localparam int EARLY_QUEUE = 27;      // full: pushes of core 0 woken first

  // S3 WITH A FULL TABLE: core 1 holds the first ticket of a queue and has no response room, so
  // that the later tickets of that queue, thirteen pops of core 0, are woken but must wait. A pop
  // of core 0 on another queue, woken meanwhile, is served: other queues go on.
  task automatic replay_beside_bounces();
    localparam int BEHIND = 13;
    int held;
    int beside;
    int behind[$];
    int pushes[$];
    int wake;

    held = issue(1, OP_POP, BOUNCE_QUEUE);
    settle();
    beside = issue(0, OP_POP, BESIDE_QUEUE);
    repeat (WAITERS - 1 - BEHIND)
      void'(issue(0, OP_POP, HOLD_QUEUE));
    for (int i = 0; i < BEHIND; i++)
      behind.push_back(issue(0, OP_POP, BOUNCE_QUEUE));
    settle();
    if (board.unanswered_core(0) != WAITERS || board.unanswered_core(1) != 1)
      bench_fail($sformatf("%0d pops of core 0 and %0d of core 1 parked, expected %0d and 1",
                           board.unanswered_core(0), board.unanswered_core(1), WAITERS));

    fill_response_path(1);
    for (int i = 0; i <= BEHIND; i++)
      pushes.push_back(issue(2, OP_PUSH, BOUNCE_QUEUE));
    wait_cycles(60);
    wake = issue(3, OP_PUSH, BESIDE_QUEUE);
    wait_cycles(300);
    expect_data(beside, stimulus.pushed_value[wake],
                "pop of core 0 on another queue while core 1's woken pop waits");
    foreach (behind[i])
      if (board.is_answered(behind[i]))
        bench_fail($sformatf("pop %0d of core 0 served ahead of the earlier woken pop of core 1", i));

    rsp_ready_percent[1] = 100;
    settle();
    expect_data(held, stimulus.pushed_value[pushes[0]],
                "woken pop of core 1 after its response room came back");
    foreach (behind[i])
      expect_data(behind[i], stimulus.pushed_value[pushes[i + 1]], "pop of core 0 parked behind core 1's");
    repeat (WAITERS - 1 - BEHIND)
      void'(issue(3, OP_PUSH, HOLD_QUEUE));
    settle();
  endtask

  // One round of woken entries in core 0's table. The layout parks, in order, pushes on the full
  // EARLY_QUEUE ("E") and LATE_QUEUE ("L") and pops on the empty SPACER_QUEUE ("S"). Core 0's
  // response path is held full while the early pushes are woken and then the late ones, so
  // that all of them wait together, and then freed: every parked push must complete OK. The
  // spacers are released last, and the caller settles.
  task automatic woken_round(string layout);
    int parked[$];
    int early;
    int late;
    int spacers;

    foreach (layout[i]) begin
      if (layout[i] == "E") begin
        parked.push_back(issue(0, OP_PUSH, EARLY_QUEUE));
        early++;
      end else if (layout[i] == "L") begin
        parked.push_back(issue(0, OP_PUSH, LATE_QUEUE));
        late++;
      end else begin
        void'(issue(0, OP_POP, SPACER_QUEUE));
        spacers++;
      end
    end
    settle();
    foreach (parked[i])
      if (board.is_answered(parked[i]))
        bench_fail($sformatf("push %0d of layout %s answered instead of parking on a full queue",
                             i, layout));

    fill_response_path(0);
    repeat (early)
      void'(issue(3, OP_POP, EARLY_QUEUE));
    wait_cycles(25);
    repeat (late)
      void'(issue(3, OP_POP, LATE_QUEUE));
    wait_cycles(25);
    rsp_ready_percent[0] = 100;
    settle();
    foreach (parked[i])
      expect_status(parked[i], ST_OK, $sformatf("woken push %0d of layout %s", i, layout));
    repeat (spacers)
      void'(issue(3, OP_PUSH, SPACER_QUEUE));
  endtask

  // Woken entries at every height of core 0's table. Each step leaves one more pop parked on
  // FLOOR_QUEUE, so that the rounds of the next step park above it. The first round of a step
  // wakes two late pushes two entries apart after three early ones parked above them, so that
  // they are found after the table wraps round; every sixteen steps a second round wakes two
  // late pushes sixteen entries apart above three early ones. Every pushed value is checked
  // when the two full queues are emptied at the end.
  task automatic woken_sweep();
    string apart = "EEEL";
    int level = 0;

    fill_queue(5, LATE_QUEUE, SLOTS);
    fill_queue(6, EARLY_QUEUE, SLOTS);
    settle();
    repeat (15)
      apart = {apart, "S"};
    apart = {apart, "L"};
    while (level + 6 <= WAITERS) begin
      woken_round("LSLEEE");
      if (level % 16 == 4 && level + apart.len() <= WAITERS) begin
        settle();
        woken_round(apart);
      end
      void'(issue(0, OP_POP, FLOOR_QUEUE));
      settle();
      level++;
    end
    repeat (level)
      void'(issue(3, OP_PUSH, FLOOR_QUEUE));
    repeat (SLOTS)
      void'(issue(4, OP_POP, LATE_QUEUE));
    repeat (SLOTS)
      void'(issue(7, OP_POP, EARLY_QUEUE));
    settle();
  endtask

  // A core parks pops on PARKED_QUEUE, one after the other, while pops parked earlier on
  // WOKEN_QUEUE are woken, one a cycle, by pushes from two other cores; the two queues differ
  // only in queue bit 2. The wakes go faster than the core parks, so that the wake of each
  // parking rank on WOKEN_QUEUE passes the core's park of the same rank. None of the core's
  // pops is woken by them: each is served only when its own queue gets an entry, pushed one at
  // a time. Cores 0 and 5 park, the pushes starting 1 and 5 cycles after the parks.
  task automatic wake_beside_park();
    localparam int RANKS = 40;
    int parked[$];
    int pushes[$];
    int core;
    longint start;

    for (int round = 0; round < 2; round++) begin
      core = round == 0 ? 0 : 5;
      parked.delete();
      pushes.delete();
      repeat (RANKS)
        void'(issue(2, OP_POP, WOKEN_QUEUE));
      settle();
      start = cycle + 4;
      for (int i = 0; i < RANKS; i++)
        parked.push_back(issue(core, OP_POP, PARKED_QUEUE, -1, start));
      for (int i = 0; i < RANKS; i++)
        void'(issue(i % 2 ? 3 : 1, OP_PUSH, WOKEN_QUEUE, -1, start + 1 + 4 * round + i));
      settle();
      foreach (parked[i])
        if (board.is_answered(parked[i]))
          bench_fail($sformatf("pop %0d of core %0d on an empty queue answered while another queue woke pops",
                               i, core));
      for (int i = 0; i < RANKS; i++) begin
        pushes.push_back(issue(4, OP_PUSH, PARKED_QUEUE));
        wait_answered(parked[i], 60);
        if (i + 1 < RANKS && board.is_answered(parked[i + 1]))
          bench_fail($sformatf("pop %0d of core %0d answered before its queue held an entry for it",
                               i + 1, core));
      end
      settle();
      foreach (parked[i])
        expect_data(parked[i], stimulus.pushed_value[pushes[i]], "pop parked while another queue woke its pops");
    end
  endtask

  // TEST back_to_back
  task automatic run_back_to_back();
    int pushes[$];
    int pops[$];
    longint start;
    int first;
    int second;

    // ONE RESERVATION PER CYCLE ON ONE QUEUE, FROM ALL CORES AT ONCE
    for (int round = 0; round < 4; round++) begin
      pushes.delete();
      pops.delete();
      start = cycle + 4;
      for (int k = 0; k < CORES; k++)
        pushes.push_back(issue(k, OP_PUSH, 20 + round, -1, start));
      settle();
      check_spacing(pushes, 1, "pushes of eight cores to one queue");
      start = cycle + 4;
      for (int k = 0; k < CORES; k++)
        pops.push_back(issue(k, OP_POP, 20 + round, -1, start));
      settle();
      check_spacing(pops, 1, "pops of eight cores from one queue");
      sort_by_response(pushes);
      sort_by_response(pops);
      foreach (pops[i])
        expect_data(pops[i], stimulus.pushed_value[pushes[i]], "pop order after pushes on consecutive cycles");
    end

    // SUSTAINED FROM FOUR CORES
    pushes.delete();
    pops.delete();
    start = cycle + 4;
    for (int i = 0; i < 16; i++)
      for (int k = 0; k < 4; k++)
        pushes.push_back(issue(k, OP_PUSH, 24, -1, start));
    settle();
    check_spacing(pushes, 1, "sustained pushes of four cores to one queue");
    start = cycle + 4;
    for (int i = 0; i < 16; i++)
      for (int k = 4; k < CORES; k++)
        pops.push_back(issue(k, OP_POP, 24, -1, start));
    settle();
    check_spacing(pops, 1, "sustained pops of four cores from one queue");
    sort_by_response(pushes);
    sort_by_response(pops);
    foreach (pops[i])
      expect_data(pops[i], stimulus.pushed_value[pushes[i]], "pop order after sustained pushes");

    // R1: PUSH AND POP OF ONE SLOT ON CONSECUTIVE CYCLES FROM THE FAR ENDS
    begin_exact();
    for (int i = 0; i < 2 * CORES; i++) begin
      int producer = i % 2 ? 0 : 7;
      start = cycle + 4;
      first = issue(producer, OP_PUSH, 25, -1, start);
      second = issue(7 - producer, OP_POP, 25, -1, start + 1);
      settle();
      expect_data(second, stimulus.pushed_value[first], "pop of a slot pushed in the cycle before");
      check_latency(second, "pop of a slot pushed in the cycle before");
    end

    // POP OF A FULL QUEUE AND PUSH INTO THE SAME SLOT IN THE NEXT CYCLE
    fill_queue(3, 26, SLOTS);
    settle();
    for (int i = 0; i < 4; i++) begin
      int consumer = i % 2 ? 7 : 0;
      start = cycle + 4;
      first = issue(consumer, OP_POP, 26, -1, start);
      second = issue(7 - consumer, OP_PUSH, 26, -1, start + 1);
      settle();
      check_latency(first, "pop of a full queue");
      check_latency(second, "push into the slot popped in the cycle before");
    end
    repeat (SLOTS)
      void'(issue(4, OP_POP, 26));
    settle();

    same_cycle_push_pop();
    end_exact();
  endtask

  // A push and a pop of one queue decided in one cycle, with entries and free slots: both
  // complete and the pop takes the head. The queue holds 63 entries and then 57, so that the
  // push writes the slot 1 or 7 places behind the head. Both pointers move on by one each
  // round, so that in one of the eight rounds the push writes slice 0 in the same row as the
  // pop's read of another slice, and a read of slice 0 that no pop called for would meet the
  // write there.
  task automatic same_cycle_push_pop();
    localparam int QUEUE = 27;
    int held[$];
    int push;
    int pop;
    longint start;

    for (int gap = 1; gap <= 7; gap += 6) begin
      held.delete();
      repeat (SLOTS - gap)
        held.push_back(issue(2, OP_PUSH, QUEUE));
      settle();
      for (int round = 0; round < 8; round++) begin
        start = cycle + 4;
        push = issue(round % 2 ? 0 : 7, OP_PUSH, QUEUE, -1, start);
        pop = issue(round % 2 ? 7 : 0, OP_POP, QUEUE, -1, start);
        settle();
        expect_status(push, ST_OK, "push decided with a pop of its queue");
        expect_data(pop, stimulus.pushed_value[held.pop_front()], "pop decided with a push of its queue");
        if (board.is_answered(push) && board.is_answered(pop) && board.done_cycle[push] != board.done_cycle[pop])
          bench_fail($sformatf("push and pop of round %0d answered in cycles %0d and %0d, so not decided together",
                               round, board.done_cycle[push], board.done_cycle[pop]));
        held.push_back(push);
      end
      foreach (held[j])
        void'(issue(4, OP_POP, QUEUE));
      settle();
      if (board.stored_entries(QUEUE) != 0)
        bench_fail($sformatf("queue %0d holds %0d entries after draining", QUEUE, board.stored_entries(QUEUE)));
    end
  endtask

  // TEST latency
  task automatic run_latency();
    longint pop_latency;

    begin_exact();
    fill_queue(0, 1, SLOTS);
    settle();
    board.clear_latency();

    // ONE REQUEST AT A TIME FROM EVERY CORE
    for (int k = 0; k < CORES; k++) begin
      for (int i = 0; i < 4; i++) begin
        wait_answered(issue(k, OP_POP, 1));
        wait_answered(issue(k, i % 2 ? OP_TRY_PUSH : OP_PUSH, 2 + k));
      end
      wait_answered(issue(k, OP_TRY_POP, 20));
    end
    pop_latency = board.max_pop_latency;
    $display("FIGURE pop_latency_cycles %0d", pop_latency);
    if (pop_latency > LATENCY_LIMIT)
      bench_fail($sformatf("uncontended pop latency %0d cycles, limit %0d", pop_latency, LATENCY_LIMIT));
    if (board.min_other_latency != pop_latency || board.max_other_latency != pop_latency)
      bench_fail($sformatf("responses without parking took %0d to %0d cycles, pops %0d",
                           board.min_other_latency, board.max_other_latency, pop_latency));
    end_exact();
  endtask

  // TEST ordering
  task automatic run_ordering();
    int fill[$];
    int probe;
    int first;
    int second;
    int pop;
    int last[$];
    longint start;

    begin_exact();

    // R3: A AND B OF ONE WARP TO A FULL QUEUE, A PARKED BESIDE A POP
    fill_queue(3, 24, SLOTS);
    settle();
    start = cycle + 4;
    first = issue(1, OP_PUSH, 24, 12, start);
    second = issue(1, OP_PUSH, 24, 12, start + 1);
    pop = issue(4, OP_POP, 24, -1, start);
    settle();
    repeat (SLOTS)
      last.push_back(issue(4, OP_POP, 24));
    probe = issue(4, OP_TRY_POP, 24);
    settle();
    expect_data(last[SLOTS - 1], stimulus.pushed_value[first], "entry A of warp 12");
    expect_data(probe, stimulus.pushed_value[second], "entry B of warp 12");
    probe = issue(4, OP_TRY_POP, 24);
    settle();
    expect_status(probe, ST_EMPTY, "try-pop after emptying");

    // R3: A TRY-POP POLLING EVERY CYCLE DOES NOT STARVE A WOKEN WAITER
    first = issue(2, OP_POP, 8);
    settle();
    board.set_loose();
    last.delete();
    for (int i = 0; i < 60; i++)
      last.push_back(issue(5, OP_TRY_POP, 8));
    start = cycle + 10;
    second = issue(0, OP_PUSH, 8, -1, start);
    wait_until_cycle(start + 80);
    foreach (last[i])
      expect_status(last[i], ST_EMPTY, "try-pop polling beside a woken waiter");
    last.delete();
    for (int i = 0; i < 40; i++)
      last.push_back(issue(5, OP_TRY_POP, 8));
    probe = issue(0, OP_PUSH, 8, -1, cycle + 12);
    settle();
    expect_data(first, stimulus.pushed_value[second], "waiter woken while a try-pop polls");
    pop = 0;
    foreach (last[i])
      if (board.done_status[last[i]] == ST_OK) begin
        pop++;
        expect_data(last[i], stimulus.pushed_value[probe], "polling try-pop");
      end
    if (pop != 1)
      bench_fail($sformatf("%0d polling try-pops took the one entry left for them", pop));
    begin_exact();

    // S2: PUSHES AND POPS WITH RSP_READY HELD LOW
    fill_queue(0, 25, 8);
    settle();
    rsp_ready_percent[2] = 0;
    for (int i = 0; i < 16; i++)
      void'(issue(2, i % 2 ? OP_POP : OP_PUSH, 25));
    wait_cycles(150);
    if (board.unanswered_core(2) != RSP_DEPTH + REQ_DEPTH)
      bench_fail($sformatf("core 2 holding rsp_ready low had %0d requests accepted, expected %0d",
                           board.unanswered_core(2), RSP_DEPTH + REQ_DEPTH));
    rsp_ready_percent[2] = 100;
    settle();
    rsp_ready_percent[2] = 40;
    for (int i = 0; i < 40; i++)
      void'(issue(2, $urandom_range(3), 25));
    settle();
    rsp_ready_percent[2] = 100;
    repeat (board.stored_entries(25))
      void'(issue(6, OP_POP, 25));
    settle();

    // S3: WOKEN POPS SERVED IN PARKING ORDER WHILE CORE 0 HAS NO RESPONSE ROOM
    first = issue(0, OP_POP, 14);
    settle();
    second = issue(7, OP_POP, 14);
    settle();
    fill_response_path(0);
    start = cycle + 4;
    fill.delete();
    fill.push_back(issue(3, OP_PUSH, 14, -1, start));
    fill.push_back(issue(3, OP_PUSH, 14, -1, start + 1));
    probe = issue(5, OP_PUSH, 17, -1, start + 2);
    pop = issue(6, OP_POP, 17, -1, start + 8);
    wait_cycles(120);
    if (board.is_answered(second))
      bench_fail("pop of core 7 served ahead of the earlier parked pop of core 0");
    expect_data(pop, stimulus.pushed_value[probe], "other queue while a replay waits");
    rsp_ready_percent[0] = 100;
    settle();
    expect_data(first, stimulus.pushed_value[fill[0]], "first parked pop");
    expect_data(second, stimulus.pushed_value[fill[1]], "second parked pop");

    // S3 MIRROR: WOKEN PUSHES STORED IN PARKING ORDER
    fill_queue(5, 16, SLOTS);
    settle();
    first = issue(0, OP_PUSH, 16);
    settle();
    second = issue(7, OP_PUSH, 16);
    settle();
    fill_response_path(0);
    start = cycle + 4;
    void'(issue(3, OP_POP, 16, -1, start));
    void'(issue(3, OP_POP, 16, -1, start + 1));
    wait_cycles(120);
    if (board.is_answered(second))
      bench_fail("push of core 7 served ahead of the earlier parked push of core 0");
    rsp_ready_percent[0] = 100;
    settle();
    last.delete();
    repeat (SLOTS)
      last.push_back(issue(6, OP_POP, 16));
    settle();
    expect_data(last[SLOTS - 2], stimulus.pushed_value[first], "entry of the first parked push");
    expect_data(last[SLOTS - 1], stimulus.pushed_value[second], "entry of the second parked push");

    // S3: POPS THAT PARK BEHIND A WAITING REPLAY ARE WOKEN FOR EVERY ENTRY LEFT
    first = issue(0, OP_POP, 11);
    settle();
    fill_response_path(0);
    start = cycle + 4;
    fill.delete();
    for (int i = 0; i < 8; i++)
      fill.push_back(issue(3, OP_PUSH, 11, -1, start + i));
    wait_cycles(60);
    start = cycle + 4;
    last.delete();
    for (int i = 0; i < 8; i++)
      last.push_back(issue(1 + i % 7, OP_POP, 11, -1, start + 4 * i));
    wait_cycles(100);
    foreach (last[i])
      if (board.is_answered(last[i]))
        bench_fail("pop parked behind a waiting replay served ahead of it");
    rsp_ready_percent[0] = 100;
    settle();
    expect_data(first, stimulus.pushed_value[fill[0]], "woken pop that waited for response room");
    for (int i = 0; i < 7; i++)
      expect_data(last[i], stimulus.pushed_value[fill[i + 1]], "pop parked behind a waiting replay");
    if (board.is_answered(last[7]))
      bench_fail("pop parked behind a waiting replay answered with no entry left for it");
    probe = issue(3, OP_PUSH, 11);
    settle();
    expect_data(last[7], stimulus.pushed_value[probe], "last pop parked behind a waiting replay");
    check_counters();
    end_exact();

    // MIXED TRAFFIC FROM EVERY CORE, PER-PRODUCER ORDER
    rsp_ready_percent[2] = 60;
    rsp_ready_percent[5] = 60;
    for (int step = 0; step < 700; step++) begin
      void'(issue($urandom_range(CORES - 1), $urandom_range(3), $urandom_range(5)));
      if (step % 8 == 7)
        wait_cycles($urandom_range(1, 6));
    end
    wait_quiet(40);
    rsp_ready_percent[2] = 100;
    rsp_ready_percent[5] = 100;
    drain_all();
  endtask

  // Fills the response path of a core with eight EMPTY answers that it does not take.
  task automatic fill_response_path(int core);
    rsp_ready_percent[core] = 0;
    repeat (RSP_DEPTH)
      void'(issue(core, OP_TRY_POP, 15));
    wait_cycles(40);
  endtask

  // TEST retry_room
  task automatic run_retry_room();
    int waiters[$];
    int retry_pop;
    int retry_push;
    int probe;
    int producer;
    int late;

    begin_exact();
    fill_queue(5, 11, SLOTS);
    settle();

    // R4: CORE 2'S WAITER TABLE FULL
    for (int w = 0; w < WAITERS; w++)
      waiters.push_back(issue(2, OP_POP, 7, w % 64));
    settle();
    retry_pop = issue(2, OP_POP, 7, 0);
    retry_push = issue(2, OP_PUSH, 11, 1);
    probe = issue(2, OP_TRY_POP, 9, 2);
    void'(issue(2, OP_TRY_PUSH, 9, 3));
    settle();
    expect_status(retry_pop, ST_RETRY, "pop with the waiter table full");
    expect_status(retry_push, ST_RETRY, "push with the waiter table full");
    expect_status(probe, ST_EMPTY, "try-pop with the waiter table full");

    // ITS OWN PRODUCER STILL PUSHES
    producer = issue(2, OP_PUSH, 7, 40);
    settle();
    expect_status(producer, ST_OK, "push of core 2 with its table full");
    expect_data(waiters[0], stimulus.pushed_value[producer], "oldest waiter");
    wait_cycles(60);
    late = issue(2, OP_POP, 7, 41);
    settle();
    if (board.is_answered(late))
      bench_fail("pop with one free waiter entry answered instead of parking");

    // EVERY WAITER SERVED IN ORDER
    repeat (WAITERS)
      void'(issue(2, OP_PUSH, 7, 42));
    settle();
    void'(issue(2, OP_TRY_POP, 9, 4));
    repeat (SLOTS)
      void'(issue(6, OP_POP, 11));
    settle();
    check_counters(1, board.model.park_count);
    end_exact();

    park_storm();
  endtask

  // Core k keeps to queues 4k to 4k+3, so that the model decides every request. Its parked
  // requests go round the four in turn or, weighted, every other one to the first.
  function automatic int storm_queue(int core, int index, bit weighted);
    if (!weighted)
      return 4 * core + index % 4;
    return 4 * core + (index % 2 == 0 ? 0 : 1 + (index / 2) % 3);
  endfunction

  // Every core fills its whole waiter table, first with pushes on full queues, then with pops
  // on empty ones and last with pushes of complemented values, so that every entry of every
  // table is written, replayed and freed. The four queues of a core park equal tickets side by
  // side, and the responses back up in every port while the releasing requests run.
  task automatic park_storm();
    int retry[CORES];
    int probe[QUEUES];

    begin_exact();

    // PARKED PUSHES ON FULL QUEUES
    for (int k = 0; k < CORES; k++)
      for (int j = 0; j < 4; j++)
        fill_queue(k, 4 * k + j, SLOTS);
    settle();
    for (int k = 0; k < CORES; k++)
      for (int i = 0; i < WAITERS; i++)
        void'(issue(k, OP_PUSH, storm_queue(k, i, 0)));
    settle();
    if (board.unanswered() != CORES * WAITERS)
      bench_fail($sformatf("%0d pushes parked on full queues, expected %0d", board.unanswered(), CORES * WAITERS));
    for (int k = 0; k < CORES; k++)
      retry[k] = issue(k, OP_PUSH, 4 * k + 1);
    settle();
    for (int k = 0; k < CORES; k++)
      expect_status(retry[k], ST_RETRY, $sformatf("push of core %0d with its waiter table full of pushes", k));

    // SERVED BY POPS WHILE THE RESPONSES BACK UP
    storm_release(1);

    // PARKED POPS ON EMPTY QUEUES
    for (int k = 0; k < CORES; k++)
      for (int i = 0; i < WAITERS; i++)
        void'(issue(k, OP_POP, storm_queue(k, i, 1)));
    settle();
    if (board.unanswered() != CORES * WAITERS)
      bench_fail($sformatf("%0d pops parked on empty queues, expected %0d", board.unanswered(), CORES * WAITERS));
    for (int k = 0; k < CORES; k++)
      retry[k] = issue(k, OP_POP, 4 * k + 2);
    settle();
    for (int k = 0; k < CORES; k++)
      expect_status(retry[k], ST_RETRY, $sformatf("pop of core %0d with its waiter table full of pops", k));
    storm_release(0);

    // ONE CORE AT A TIME ON ONE QUEUE
    // No other queue wakes a ticket of the same value meanwhile, so every entry must answer to
    // the wake of its own queue.
    for (int k = 0; k < CORES; k++) begin
      int pops[$];
      int pushes[$];
      for (int i = 0; i < WAITERS; i++)
        pops.push_back(issue(k, OP_POP, 4 * k));
      settle();
      for (int i = 0; i < WAITERS; i++)
        pushes.push_back(issue(k, OP_PUSH, 4 * k));
      settle();
      foreach (pops[i])
        expect_data(pops[i], stimulus.pushed_value[pushes[i]], $sformatf("pop %0d of core %0d parked alone", i, k));
    end

    // WOKEN POPS OF ONE CORE DRAIN AT THE REPLAY RATE
    // The other seven cores push one entry a cycle, faster than the port replays, so that the
    // woken pops are never short of entries and the port's replays are answered one every
    // REPLAY_INTERVAL cycles.
    for (int k = 0; k < CORES; k++) begin
      int pops[$];
      longint start;
      for (int i = 0; i < SLOTS; i++)
        pops.push_back(issue(k, OP_POP, 4 * k + 1));
      settle();
      start = cycle + 4;
      for (int i = 0; i < SLOTS; i++)
        void'(issue((k + 1 + i % (CORES - 1)) % CORES, OP_PUSH, 4 * k + 1, -1, start + i));
      settle();
      check_spacing(pops, REPLAY_INTERVAL, $sformatf("woken pops of core %0d", k));
    end

    // PARKED PUSHES WITH COMPLEMENTED VALUES
    // Every entry of every table again holds a parked push, now with its value complemented, so
    // that each stored data bit has held both 0 and 1 in a replayed push. The pops come in
    // batches of at most the entries present, so that none finds its queue empty.
    stimulus.invert_data = 1;
    for (int k = 0; k < CORES; k++)
      fill_queue(k, 4 * k, SLOTS);
    settle();
    for (int k = 0; k < CORES; k++)
      for (int i = 0; i < WAITERS; i++)
        void'(issue(k, OP_PUSH, 4 * k));
    settle();
    stimulus.invert_data = 0;
    for (int left = SLOTS + WAITERS; left > 0; left -= SLOTS) begin
      for (int k = 0; k < CORES; k++)
        repeat (left < SLOTS ? left : SLOTS)
          void'(issue(k, OP_POP, 4 * k));
      settle();
    end

    for (int q = 0; q < QUEUES; q++)
      probe[q] = issue(q / 4, OP_TRY_POP, q);
    settle();
    for (int q = 0; q < QUEUES; q++)
      expect_status(probe[q], ST_EMPTY, $sformatf("queue %0d after the park storm", q));
    check_counters();
    end_exact();
  endtask

  // A pop for every entry and parked push of the storm's queues, or a push for every parked pop.
  // Every port holds rsp_ready low at first, so that its response buffer fills, and then drains
  // it at random.
  task automatic storm_release(bit with_pops);
    for (int k = 0; k < CORES; k++) begin
      rsp_ready_percent[k] = 0;
      if (with_pops) begin
        for (int i = 0; i < 4 * SLOTS + WAITERS; i++)
          void'(issue(k, OP_POP, storm_queue(k, i, 0)));
      end else begin
        for (int i = 0; i < WAITERS; i++)
          void'(issue(k, OP_PUSH, storm_queue(k, i, 1)));
      end
    end
    wait_cycles(150);
    for (int k = 0; k < CORES; k++)
      rsp_ready_percent[k] = 20 + 10 * k;
    wait_cycles(300);
    for (int k = 0; k < CORES; k++)
      rsp_ready_percent[k] = 100;
    settle(0, 8000);
    if (board.unanswered() != 0)
      bench_fail($sformatf("%0d requests unanswered after the storm's release", board.unanswered()));
  endtask

  // TEST remote
  task automatic run_remote();
    int pop;
    int parked;
    logic [63:0] value;

    wait (net_send_credits == NET_IN_DEPTH);
    begin_exact();

    // ACCEPTED REMOTE PUSH
    remote_push(3, 0);
    settle();
    pop = issue(1, OP_POP, 0);
    settle();
    expect_data(pop, entry_value(8 + 3, 0, stimulus.next_position[8 + 3][0] - 1), "entry of a remote push");

    // REFUSED ON A FULL QUEUE
    fill_queue(2, 3, SLOTS);
    settle();
    remote_push(4, 3);
    settle();

    // R5: A REFUSED PUSH DOES NOT BLOCK THE NEXT ONE
    parked = issue(6, OP_POP, 9);
    settle();
    remote_push(5, 3);
    remote_push(6, 9);
    settle();
    expect_data(parked, entry_value(8 + 6, 9, stimulus.next_position[8 + 6][9] - 1), "consumer woken by a remote push");

    // REFUSED BEHIND A PARKED PUSH
    parked = issue(1, OP_PUSH, 3);
    settle();
    remote_push(7, 3);
    settle();
    void'(issue(4, OP_POP, 3));
    settle();
    expect_status(parked, ST_OK, "parked push after a pop");

    // DISCARDED FLITS
    net_requests.push_back('{flit: {4'h7, 60'h123_4567_89AB_CDEF}, not_before: 0});
    net_requests.push_back('{flit: push_header(18, 2), not_before: 0});
    net_requests.push_back('{flit: push_header(31, 2), not_before: 0});
    net_requests.push_back('{flit: {FLIT_EVENT, 60'd0}, not_before: 0});
    remote_push(8, 2);
    settle();
    pop = issue(1, OP_POP, 2);
    settle();
    expect_data(pop, entry_value(8 + 8, 2, stimulus.next_position[8 + 8][2] - 1), "remote push after discarded flits");

    // S6: SEVENTEEN CLUSTERS REFUSED WHILE NET_OUT HAS NO CREDIT
    net_out_hold = 1;
    for (int q = 16; q < 24; q++)
      void'(issue(0, OP_PUSH, q));
    settle();
    wait_cycles(40);
    for (int source = 1; source < CLUSTERS; source++)
      remote_push(source, 3);
    wait_cycles(300);
    if (net_requests.size() != 0)
      bench_fail($sformatf("ingress stopped with %0d flits unsent while net_out had no credit", net_requests.size()));
    if (board.remote_unanswered() != CLUSTERS - 1)
      bench_fail($sformatf("%0d remote pushes unanswered while net_out had no credit, expected %0d",
                           board.remote_unanswered(), CLUSTERS - 1));
    net_out_hold = 0;
    settle();
    for (int source = 1; source < CLUSTERS; source++)
      remote_push(source, 16 + source % 8);
    settle();
    check_counters();
    end_exact();
    drain_all();
  endtask

  // TEST events
  task automatic run_events();
    int flits_before[QUEUES];
    int probe;

    set_cluster_id(9);
    begin_exact();

    // ONE FLIT FOR EACH CHANGE
    void'(issue(0, OP_PUSH, 2));
    settle();
    fill_queue(0, 2, SLOTS - 1);
    settle();
    void'(issue(1, OP_POP, 2));
    settle();
    repeat (SLOTS - 1)
      void'(issue(1, OP_POP, 2));
    settle();
    wait_cycles(30);
    if (board.events[2].size() != 4)
      bench_fail($sformatf("queue 2 gave %0d event flits for 4 changes", board.events[2].size()));
    else if ({board.events[2][0].full, board.events[2][0].empty, board.events[2][1].full, board.events[2][1].empty,
              board.events[2][2].full, board.events[2][2].empty, board.events[2][3].full, board.events[2][3].empty}
             != 8'b00_10_00_01)
      bench_fail("event flits of queue 2 do not follow its changes");

    // R6: CHANGES MERGED WHILE NET_OUT HAS NO CREDIT
    net_out_hold = 1;
    for (int q = 20; q < 26; q++)
      void'(issue(0, OP_PUSH, q));
    settle();
    wait_cycles(40);
    for (int q = 0; q < QUEUES; q++)
      flits_before[q] = board.events[q].size();
    void'(issue(1, OP_PUSH, 10));
    void'(issue(1, OP_POP, 10));
    void'(issue(1, OP_PUSH, 11));
    fill_queue(2, 12, SLOTS);
    fill_queue(3, 13, SLOTS);
    void'(issue(3, OP_POP, 13));
    void'(issue(4, OP_PUSH, 14));
    void'(issue(4, OP_POP, 14));
    void'(issue(4, OP_PUSH, 14));
    repeat (3)
      void'(issue(5, OP_PUSH, 15));
    repeat (3)
      void'(issue(5, OP_POP, 15));
    remote_push(2, 18);
    settle();
    wait_cycles(100);
    for (int q = 10; q < 19; q++)
      if (board.events[q].size() != flits_before[q])
        bench_fail($sformatf("queue %0d sent an event flit while net_out had no credit", q));
    net_out_hold = 0;
    settle();
    wait_cycles(60);
    for (int q = 10; q < 19; q++)
      if (q != 16 && q != 17 && board.events[q].size() != flits_before[q] + 1)
        bench_fail($sformatf("queue %0d sent %0d event flits for its merged changes, expected 1", q,
                             board.events[q].size() - flits_before[q]));
    check_final_events();

    // NEW CLUSTER_ID IN LATER FLITS
    set_cluster_id(5'h11);
    board.set_cluster_id(5'h11);
    probe = issue(6, OP_POP, 11);
    settle();
    wait_cycles(30);
    check_counters();
    end_exact();
    drain_all();
  endtask

  // TEST ring_sensor
  task automatic run_ring_sensor();
    logic [31:0] out_header[6];
    logic [31:0] out_payload[6];
    bit          delivered[6];
    logic [31:0] value;
    longint      at;

    // RESET VALUES
    ring_expect(0, REG_ID, '0, RING_OK, 32'h5155_0100);
    ring_expect(0, REG_STATUS, '0, RING_OK, 32'h0);
    ring_expect(0, REG_SENSOR_CODE, '0, RING_OK, 32'h0);
    ring_expect(0, REG_SENSOR_CFG, '0, RING_OK, 32'h0);
    ring_expect(0, REG_CLUSTER_ID, '0, RING_OK, 32'h0);

    // ERRORS
    ring_expect(0, 12'h008, '0, RING_ERROR);
    ring_expect(0, 12'h102, '0, RING_ERROR);
    ring_expect(0, 12'h280, '0, RING_ERROR);
    ring_expect(0, 12'hFFC, '0, RING_ERROR);
    ring_expect(1, REG_ID, 32'h0000_1234, RING_ERROR);
    ring_expect(1, REG_PUSH_COUNT, 32'h0000_0055, RING_ERROR);
    ring_expect(1, REG_SENSOR_CODE, 32'h0000_0055, RING_ERROR);
    ring_expect(0, REG_PUSH_COUNT, '0, RING_OK, 32'h0);

    // CLUSTER_ID
    set_cluster_id(5'h15);
    ring_expect(0, REG_CLUSTER_ID, '0, RING_OK, 32'h15);
    ring_write(REG_CLUSTER_ID, 32'hFFFF_FFEA);
    board.set_cluster_id(5'h0A);
    ring_expect(0, REG_CLUSTER_ID, '0, RING_OK, 32'h0A);

    // PACKETS FOR OTHER NODES PASS
    at = ring_free_slot(ring_cycle + 2);
    ring_packet(ring_header(1, REG_CLUSTER_ID, 3), 32'h3, at, out_header[0], out_payload[0], delivered[0]);
    ring_packet({1'b1, 1'b0, 6'd5, REG_ID, 10'd0, RING_ERROR}, 32'hDEAD_BEEF, ring_free_slot(ring_cycle + 2),
                out_header[1], out_payload[1], delivered[1]);
    if (!delivered[0] || !delivered[1])
      bench_fail("packet for another node did not pass");
    ring_expect(0, REG_CLUSTER_ID, '0, RING_OK, 32'h0A);

    // BUSY WHILE A CORE-DOMAIN ACCESS IS OUTSTANDING
    at = ring_free_slot(ring_cycle + 2);
    ring.schedule(ring_header(0, REG_CLUSTER_ID), '0, at);
    ring.schedule(ring_header(0, REG_ID), '0, at + 2);
    ring.schedule(ring_header(1, REG_SENSOR_CFG), 32'h1F, at + 4);
    ring.schedule(ring_header(1, REG_CLUSTER_ID, 1), 32'h3, at + 6);
    ring.schedule(ring_header(0, REG_ID), '0, at + 8);
    ring.schedule(ring_header(0, REG_STATUS), '0, at + 10);
    wait (ring_cycle >= at + 20);
    for (int i = 0; i < 6; i++)
      ring.collect(at + 2 * i, out_header[i], out_payload[i], delivered[i]);
    if (out_header[0][1:0] != RING_OK || out_payload[0] != 32'h0A)
      bench_fail($sformatf("core-domain read answered %h %h", out_header[0], out_payload[0]));
    if (out_header[1][1:0] != RING_BUSY || out_header[2][1:0] != RING_BUSY)
      bench_fail($sformatf("requests 2 and 4 cycles after a core-domain read answered %h and %h, expected BUSY",
                           out_header[1], out_header[2]));
    if (out_header[4][1:0] != RING_OK || out_payload[4] != 32'h5155_0100)
      bench_fail($sformatf("request 8 cycles after a core-domain read answered %h %h", out_header[4], out_payload[4]));
    if (out_header[5][1:0] != RING_OK)
      bench_fail($sformatf("request 10 cycles after a core-domain read answered %h", out_header[5]));
    ring_expect(0, REG_SENSOR_CFG, '0, RING_OK, 32'h0);
    at = ring_free_slot(ring_cycle + 2);
    ring.schedule(ring_header(1, REG_CLUSTER_ID), 32'h0A, at);
    ring.schedule(ring_header(0, REG_ID), '0, at + 7);
    ring.schedule(ring_header(0, REG_ID), '0, at + 9);
    wait (ring_cycle >= at + 20);
    ring.collect(at, out_header[0], out_payload[0], delivered[0]);
    ring.collect(at + 7, out_header[1], out_payload[1], delivered[1]);
    ring.collect(at + 9, out_header[2], out_payload[2], delivered[2]);
    if (out_header[0][1:0] != RING_OK || out_header[1][1:0] != RING_BUSY || out_header[2][1:0] != RING_OK)
      bench_fail($sformatf("requests 0, 7 and 9 cycles after a core-domain write answered %h %h %h",
                           out_header[0], out_header[1], out_header[2]));

    // COUNTERS AND QUEUE COUNTS
    begin_exact();
    fill_queue(1, 6, 10);
    fill_queue(2, 7, SLOTS);
    settle();
    repeat (4)
      void'(issue(3, OP_POP, 6));
    void'(issue(4, OP_TRY_PUSH, 7));
    void'(issue(4, OP_PUSH, 7));
    void'(issue(5, OP_POP, 8));
    settle();
    check_queue_count(6, 6);
    check_queue_count(7, SLOTS);
    check_queue_count(8, 0);
    check_counters(1, board.model.park_count);
    end_exact();

    // SENSOR READINGS
    ring_expect(0, REG_STATUS, '0, RING_OK, 32'h0);
    check_sensor();
    drain_all();
  endtask

  // The sensor's model gives {mode, n} ^ trim for its n-th reading since enable rose.
  task automatic check_sensor();
    real         written;
    real         read_at;
    int          count;
    int          previous;
    int          reading;
    logic [31:0] value;

    // ENABLED, MODE 2, TRIM 0x13
    written = $realtime;
    ring_write(REG_SENSOR_CFG, 32'hFFFF_FF9D);
    ring_expect(0, REG_SENSOR_CFG, '0, RING_OK, 32'h9D);
    #1000;
    read_at = $realtime;
    ring_read(REG_SENSOR_CODE, value);
    count = value[23:16];
    reading = value[9:0] ^ 10'h13;
    if (value[11:10] != 2 || ((reading + 1) & 8'hFF) != count)
      bench_fail($sformatf("SENSOR_CODE %h does not match reading count %0d with mode 2 and trim 0x13", value, count));
    if (count > (read_at - written) / SENSOR_PERIOD_NS + 2 || count < (read_at - written - 450.0) / SENSOR_PERIOD_NS)
      bench_fail($sformatf("%0d sensor readings %0.0f ns after enabling", count, read_at - written));
    ring_expect(0, REG_STATUS, '0, RING_OK, 32'h2);

    // READINGS KEEP COMING, NONE LOST
    previous = count;
    written = read_at;
    #500;
    read_at = $realtime;
    ring_read(REG_SENSOR_CODE, value);
    count = value[23:16];
    if (((count - previous) & 8'hFF) < (read_at - written) / SENSOR_PERIOD_NS - 2
        || ((count - previous) & 8'hFF) > (read_at - written) / SENSOR_PERIOD_NS + 2)
      bench_fail($sformatf("%0d sensor readings in %0.0f ns", (count - previous) & 8'hFF, read_at - written));

    // NEW MODE AND TRIM, ENABLE KEPT
    ring_write(REG_SENSOR_CFG, 32'h2B);
    #400;
    ring_read(REG_SENSOR_CODE, value);
    count = value[23:16];
    reading = value[9:0] ^ 10'h5;
    if (value[11:10] != 1 || ((reading + 1) & 8'hFF) != count)
      bench_fail($sformatf("SENSOR_CODE %h does not match reading count %0d with mode 1 and trim 5", value, count));

    // DISABLED
    ring_write(REG_SENSOR_CFG, 32'h0);
    #300;
    ring_read(REG_SENSOR_CODE, value);
    previous = value[23:16];
    #300;
    ring_read(REG_SENSOR_CODE, value);
    if (value[23:16] != previous)
      bench_fail("sensor readings arrived while disabled");

    // ENABLED AGAIN, READINGS COUNT FROM ZERO
    written = $realtime;
    ring_write(REG_SENSOR_CFG, 32'h1);
    #600;
    read_at = $realtime;
    ring_read(REG_SENSOR_CODE, value);
    count = (value[23:16] - previous) & 8'hFF;
    reading = value[9:0];
    if (value[11:10] != 0 || reading + 1 != count || count > (read_at - written) / SENSOR_PERIOD_NS + 2
        || count < (read_at - written - 450.0) / SENSOR_PERIOD_NS)
      bench_fail($sformatf("SENSOR_CODE %h after enabling again, %0d readings since", value, count));
  endtask

  // TEST resets
  bit traffic_on;

  // Random requests on queues 0 to 7 from every core, and remote pushes from clusters 1 to 4.
  // It runs a quarter cycle after the scoreboard has taken the flits sent at the last edge.
  always @(negedge clk)
    if (traffic_on) begin
      #(period_ns / 4.0);
      for (int k = 0; k < CORES; k++)
        if (core_requests[k].size() < 2 && $urandom_range(2) == 0)
          void'(issue(k, 2'($urandom_range(3)), $urandom_range(7)));
      if (net_requests.size() == 0 && $urandom_range(15) == 0)
        traffic_remote_push(1 + $urandom_range(3));
    end

  function automatic void traffic_remote_push(int source);
    if (!board.remote_pending.exists(source))
      remote_push(source, $urandom_range(7));
  endfunction

  task automatic core_reset_case(int skew, bit counters);
    logic [1:0]  status;
    logic [31:0] value;
    longint      at;

    // MID-TRAFFIC
    traffic_on = 1;
    wait_cycles(300);
    assert_core_reset();
    traffic_on = 0;
    wait_cycles(2);
    drop_queued_requests();
    for (int k = 0; k < CORES; k++)
      void'(issue(k, OP_PUSH, 8 + k));
    remote_push(5, 16);

    // DURING RESET
    ring_expect(0, REG_CLUSTER_ID, '0, RING_ERROR);
    ring_read(REG_STATUS, value);
    if (!value[0])
      bench_fail($sformatf("STATUS reads %h while rst_n is held", value));
    wait_cycles(20);

    // FIRST CYCLES AFTER IT
    release_core_reset(skew);
    wait_until_cycle(core_cycle_zero);
    at = ring_free_slot(ring_cycle + 1);
    ring_access(0, REG_CLUSTER_ID, '0, status, value, at);
    if (status == RING_OK && value != 0)
      bench_fail($sformatf("CLUSTER_ID reads %h right after reset", value));
    else if (status != RING_OK && status != RING_ERROR)
      bench_fail($sformatf("ring read in the first cycle after reset answered status %0d", status));
    ring_expect(0, REG_CLUSTER_ID, '0, RING_OK, 32'h0);
    ring_read(REG_STATUS, value);
    if (value[0])
      bench_fail($sformatf("STATUS reads %h after the core domain left reset", value));
    for (int k = 0; k < CORES; k++)
      if (first_accept[k] != core_cycle_zero)
        bench_fail($sformatf("core %0d: first request after reset accepted in cycle %0d, expected 0", k,
                             first_accept[k] - core_cycle_zero));
    check_initial_credits();
    wait_cycles(20);
    if (first_net_send != core_cycle_zero + NET_GRANT_DELAY + 1)
      bench_fail($sformatf("first remote push after reset sent in cycle %0d, expected %0d",
                           first_net_send - core_cycle_zero, NET_GRANT_DELAY + 1));

    // Requests presented through the reset may park on the emptied queues.
    release_parked();
    settle();
    if (counters)
      check_counters();
    drain_all();
    check_final_events();
  endtask

  task automatic ring_reset_case(real offset_ns, bit counters);
    logic [31:0] out_header;
    logic [31:0] out_payload;
    bit          delivered;
    logic [1:0]  status;
    logic [31:0] value;
    longint      at;
    longint      zero;

    set_cluster_id(5'h0B);
    ring_write(REG_SENSOR_CFG, 32'h1);
    traffic_on = 1;
    wait_cycles(200);

    // A CORE-DOMAIN WRITE CROSSING WHEN RING_RST_N FALLS
    at = ring_free_slot(ring_cycle + 2);
    ring.schedule(ring_header(1, REG_CLUSTER_ID), 32'h0C, at);
    wait (ring_cycle == at + 2);
    #(offset_ns);
    ring_rst_n = 0;

    // WORDS SENT DURING RESET ARE IGNORED
    // The reset is held for 10 ring_clk cycles, the least the interface allows.
    ring_schedule[ring_cycle + 2] = ring_header(0, REG_ID);
    ring_schedule[ring_cycle + 3] = '0;
    repeat (10)
      @(posedge ring_clk);
    #(offset_ns);
    ring_rst_n = 1;
    zero = ring_cycle + 2;

    // FIRST CYCLE AFTER IT
    void'(issue(2, OP_TRY_POP, 9, -1, cycle + 1));
    ring_packet(ring_header(1, REG_SENSOR_CFG), 32'h9D, zero, out_header, out_payload, delivered);
    if (!delivered || out_header[1:0] != RING_OK)
      bench_fail($sformatf("SENSOR_CFG write in the first ring cycle after reset answered %h", out_header));
    ring_expect(0, REG_ID, '0, RING_OK, 32'h5155_0100);
    ring_expect(0, REG_SENSOR_CFG, '0, RING_OK, 32'h9D);
    ring_read(REG_CLUSTER_ID, value);
    if (value != 32'h0B && value != 32'h0C)
      bench_fail($sformatf("CLUSTER_ID reads %h after a ring reset during its write, expected 0B or 0C", value));
    board.set_cluster_id(value[4:0]);
    ring_read(REG_SENSOR_CODE, value);
    #600;
    ring_read(REG_SENSOR_CODE, value);
    if (value[23:16] == 0 || value[11:10] != 2 || ((value[9:0] ^ 10'h13) + 1) != value[23:16])
      bench_fail($sformatf("SENSOR_CODE %h after a ring reset", value));

    traffic_on = 0;
    wait_cycles(4);
    release_parked();
    settle();
    if (counters)
      check_counters();
    drain_all();
    check_final_events();
  endtask

  // Event flits are held back by net_out's credits when ring_rst_n falls in mid-traffic, and
  // leave while the ring is in reset; the counters run on through it. EVENT_COUNT is read in the
  // ring's first cycle out of reset and must hold every flit sent.
  task automatic ring_reset_event_case();
    logic [31:0] out_header;
    logic [31:0] out_payload;
    bit          delivered;
    logic [31:0] value;
    int unsigned events_held;
    longint      zero;

    net_out_hold = 1;
    traffic_on = 1;
    wait_cycles(300);

    // RESET WITH EVENTS PENDING
    @(posedge ring_clk);
    #4.4;
    ring_rst_n = 0;
    events_held = board.event_count;
    repeat (2)
      @(posedge ring_clk);
    traffic_on = 0;
    net_out_hold = 0;
    repeat (10)
      @(posedge ring_clk);
    wait_quiet(40);
    wait_cycles(60);
    if (board.event_count == events_held)
      bench_fail("no event flit was held back when ring_rst_n fell");
    @(posedge ring_clk);
    #3.1;
    ring_rst_n = 1;
    zero = ring_cycle + 2;

    // FIRST CYCLE AFTER IT
    ring_packet(ring_header(0, REG_EVENT_COUNT), '0, zero, out_header, out_payload, delivered);
    // The core domain ran on, so the access completes.
    if (!delivered || out_header[1:0] != RING_OK)
      bench_fail($sformatf("EVENT_COUNT read in the first ring cycle after reset answered %h", out_header));
    else if (out_payload != board.event_count)
      bench_fail($sformatf("EVENT_COUNT reads %0d in the first ring cycle after reset, %0d event flits sent",
                           out_payload, board.event_count));
    ring_read(REG_EVENT_COUNT, value);
    if (value != board.event_count)
      bench_fail($sformatf("EVENT_COUNT reads %0d after a ring reset, %0d event flits sent", value, board.event_count));

    release_parked();
    settle();
    check_counters();
    drain_all();
    check_final_events();
  endtask

  task automatic run_resets();
    set_cluster_id(5'h07);

    // R7 AND S4: RST_N ALONE, PARTNER RELEASED 16 CYCLES AFTER AND BEFORE THE UNIT
    core_reset_case(16, 1);
    core_reset_case(-16, 0);

    // R7 AND S5: RING_RST_N ALONE, AT TWO PHASES AGAINST CLK
    ring_reset_case(3.1, 1);
    ring_reset_case(7.77, 0);

    // RING_RST_N ALONE WITH EVENT FLITS PENDING
    ring_reset_event_case();
  endtask

  // TEST workload
  bit stream_on;

  // Three producers, three consumers and two cores that push and pop a queue of their own in turn.
  int produced[CORES];
  int consumed[CORES];
  bit turn[CORES];

  always @(negedge clk)
    if (stream_on) begin
      for (int p = 0; p < 3; p++)
        while (core_requests[p].size() < 4) begin
          void'(issue(p, OP_PUSH, (produced[p] + p) % 8, 56 + produced[p] % 8));
          produced[p]++;
        end
      for (int c = 4; c < 7; c++)
        while (core_requests[c].size() < 4) begin
          void'(issue(c, OP_POP, (consumed[c] + c) % 8, 56 + consumed[c] % 8));
          consumed[c]++;
        end
      for (int t = 3; t < CORES; t += 4)
        while (core_requests[t].size() < 4) begin
          void'(issue(t, turn[t] ? OP_POP : OP_PUSH, t == 3 ? 8 : 9, 56 + produced[t] % 8));
          turn[t] = !turn[t];
          produced[t]++;
        end
    end

  task automatic run_workload();
    localparam int PARKED_POPS = 56;
    localparam int PARKED_PUSHES = 2;
    localparam int WINDOW = 2000;
    int parked;
    real push_gbps;
    real pop_gbps;

    // EVENTS WITHHELD THROUGHOUT
    net_out_hold = 1;

    // R2 AND R4: MANY WARPS PARKED ON OTHER QUEUES, WAITER TABLES NEARLY FULL
    for (int i = 0; i < PARKED_POPS; i++)
      for (int k = 0; k < CORES; k++)
        void'(issue(k, OP_POP, 24 + i % 8, i));
    fill_queue(0, 23, SLOTS);
    settle(CORES * PARKED_POPS);
    for (int i = 0; i < PARKED_PUSHES; i++)
      for (int k = 0; k < CORES; k++)
        void'(issue(k, OP_PUSH, 23, 54 + i));
    parked = CORES * (PARKED_POPS + PARKED_PUSHES);
    wait_quiet(60);
    if (board.unanswered() != parked)
      bench_fail($sformatf("%0d requests parked, expected %0d", board.unanswered(), parked));

    // STREAM QUEUES HALF FULL
    for (int q = 0; q < 8; q++)
      fill_queue(q, q, SLOTS / 2);
    settle(parked);

    // STEADY STATE
    stream_on = 1;
    wait_cycles(300);
    window_start = cycle;
    window_end = cycle + WINDOW;
    window_pushes = 0;
    window_pops = 0;
    wait_until_cycle(window_end + 20);
    stream_on = 0;
    settle(parked);

    push_gbps = 64.0 * window_pushes / (WINDOW * period_ns);
    pop_gbps = 64.0 * window_pops / (WINDOW * period_ns);
    $display("FIGURE push_gbps %0.3f", push_gbps);
    $display("FIGURE pop_gbps %0.3f", pop_gbps);
    if (window_pushes < WINDOW || window_pops < WINDOW)
      bench_fail($sformatf("%0d pushes and %0d pops completed in %0d cycles, expected one of each per cycle",
                           window_pushes, window_pops, WINDOW));

    // R6: LAST FLITS AFTER THE CREDITS RETURN
    net_out_hold = 0;
    for (int q = 24; q < 32; q++)
      for (int i = 0; i < PARKED_POPS; i++)
        void'(issue(i % CORES, OP_PUSH, q));
    repeat (SLOTS + CORES * PARKED_PUSHES)
      void'(issue(5, OP_POP, 23));
    settle();
    drain_all();
  endtask

  // MAIN
  string test_name;
  event test_start;
  bit test_done;
  localparam string TESTS[12] = '{"basic", "full_empty", "park_wake", "back_to_back", "ordering", "retry_room",
                                  "remote", "events", "ring_sensor", "resets", "workload", "latency"};

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "basic";
    if (!(test_name inside {TESTS})) begin
      bench_fail($sformatf("unknown test %s", test_name));
      $finish;
    end
    power_on();
    -> test_start;
    wait (test_done);
    settle();
    if (board.unanswered() != 0)
      bench_fail($sformatf("%0d requests unanswered at the end", board.unanswered()));
    check_final_events();
    $display("test %s: %0d requests and remote pushes answered, %0d of them against the model, %0d event flits, %0d cycles",
             test_name, board.done_status.num(), board.predicted_count, board.event_count, cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    $finish;
  end

  // TEST SELECTION
  // Each test has its own initial block so that the simulator builds one routine per test and
  // not one routine with every test inlined into it, which takes far longer to compile.
  initial begin
    @(test_start);
    if (test_name == "basic") begin
      run_basic();
      test_done = 1;
    end
  end

  initial begin
    @(test_start);
    if (test_name == "full_empty") begin
      run_full_empty();
      test_done = 1;
    end
  end

  initial begin
    @(test_start);
    if (test_name == "park_wake") begin
      run_park_wake();
      test_done = 1;
    end
  end

  initial begin
    @(test_start);
    if (test_name == "back_to_back") begin
      run_back_to_back();
      test_done = 1;
    end
  end

  initial begin
    @(test_start);
    if (test_name == "ordering") begin
      run_ordering();
      test_done = 1;
    end
  end

  initial begin
    @(test_start);
    if (test_name == "retry_room") begin
      run_retry_room();
      test_done = 1;
    end
  end

  initial begin
    @(test_start);
    if (test_name == "remote") begin
      run_remote();
      test_done = 1;
    end
  end

  initial begin
    @(test_start);
    if (test_name == "events") begin
      run_events();
      test_done = 1;
    end
  end

  initial begin
    @(test_start);
    if (test_name == "ring_sensor") begin
      run_ring_sensor();
      test_done = 1;
    end
  end

  initial begin
    @(test_start);
    if (test_name == "resets") begin
      run_resets();
      test_done = 1;
    end
  end

  initial begin
    @(test_start);
    if (test_name == "workload") begin
      run_workload();
      test_done = 1;
    end
  end

  initial begin
    @(test_start);
    if (test_name == "latency") begin
      run_latency();
      test_done = 1;
    end
  end

  // WATCHDOG
  initial begin
    #60us;
    bench_fail("watchdog: the test did not finish");
    $display("BENCH FAIL: watchdog in test %s", test_name);
    $finish;
  end

endmodule
