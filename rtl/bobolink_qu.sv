// Bobolink-QU queue unit, top level.
module bobolink_qu (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out,
  // core 0
  input  logic        core0_req_valid,
  output logic        core0_req_ready,
  input  logic [1:0]  core0_req_opcode,
  input  logic [4:0]  core0_req_queue,
  input  logic [5:0]  core0_req_warp,
  input  logic [7:0]  core0_req_tag,
  input  logic [63:0] core0_req_data,
  output logic        core0_rsp_valid,
  input  logic        core0_rsp_ready,
  output logic [1:0]  core0_rsp_status,
  output logic [5:0]  core0_rsp_warp,
  output logic [7:0]  core0_rsp_tag,
  output logic [63:0] core0_rsp_data,
  // core 1
  input  logic        core1_req_valid,
  output logic        core1_req_ready,
  input  logic [1:0]  core1_req_opcode,
  input  logic [4:0]  core1_req_queue,
  input  logic [5:0]  core1_req_warp,
  input  logic [7:0]  core1_req_tag,
  input  logic [63:0] core1_req_data,
  output logic        core1_rsp_valid,
  input  logic        core1_rsp_ready,
  output logic [1:0]  core1_rsp_status,
  output logic [5:0]  core1_rsp_warp,
  output logic [7:0]  core1_rsp_tag,
  output logic [63:0] core1_rsp_data,
  // core 2
  input  logic        core2_req_valid,
  output logic        core2_req_ready,
  input  logic [1:0]  core2_req_opcode,
  input  logic [4:0]  core2_req_queue,
  input  logic [5:0]  core2_req_warp,
  input  logic [7:0]  core2_req_tag,
  input  logic [63:0] core2_req_data,
  output logic        core2_rsp_valid,
  input  logic        core2_rsp_ready,
  output logic [1:0]  core2_rsp_status,
  output logic [5:0]  core2_rsp_warp,
  output logic [7:0]  core2_rsp_tag,
  output logic [63:0] core2_rsp_data,
  // core 3
  input  logic        core3_req_valid,
  output logic        core3_req_ready,
  input  logic [1:0]  core3_req_opcode,
  input  logic [4:0]  core3_req_queue,
  input  logic [5:0]  core3_req_warp,
  input  logic [7:0]  core3_req_tag,
  input  logic [63:0] core3_req_data,
  output logic        core3_rsp_valid,
  input  logic        core3_rsp_ready,
  output logic [1:0]  core3_rsp_status,
  output logic [5:0]  core3_rsp_warp,
  output logic [7:0]  core3_rsp_tag,
  output logic [63:0] core3_rsp_data,
  // core 4
  input  logic        core4_req_valid,
  output logic        core4_req_ready,
  input  logic [1:0]  core4_req_opcode,
  input  logic [4:0]  core4_req_queue,
  input  logic [5:0]  core4_req_warp,
  input  logic [7:0]  core4_req_tag,
  input  logic [63:0] core4_req_data,
  output logic        core4_rsp_valid,
  input  logic        core4_rsp_ready,
  output logic [1:0]  core4_rsp_status,
  output logic [5:0]  core4_rsp_warp,
  output logic [7:0]  core4_rsp_tag,
  output logic [63:0] core4_rsp_data,
  // core 5
  input  logic        core5_req_valid,
  output logic        core5_req_ready,
  input  logic [1:0]  core5_req_opcode,
  input  logic [4:0]  core5_req_queue,
  input  logic [5:0]  core5_req_warp,
  input  logic [7:0]  core5_req_tag,
  input  logic [63:0] core5_req_data,
  output logic        core5_rsp_valid,
  input  logic        core5_rsp_ready,
  output logic [1:0]  core5_rsp_status,
  output logic [5:0]  core5_rsp_warp,
  output logic [7:0]  core5_rsp_tag,
  output logic [63:0] core5_rsp_data,
  // core 6
  input  logic        core6_req_valid,
  output logic        core6_req_ready,
  input  logic [1:0]  core6_req_opcode,
  input  logic [4:0]  core6_req_queue,
  input  logic [5:0]  core6_req_warp,
  input  logic [7:0]  core6_req_tag,
  input  logic [63:0] core6_req_data,
  output logic        core6_rsp_valid,
  input  logic        core6_rsp_ready,
  output logic [1:0]  core6_rsp_status,
  output logic [5:0]  core6_rsp_warp,
  output logic [7:0]  core6_rsp_tag,
  output logic [63:0] core6_rsp_data,
  // core 7
  input  logic        core7_req_valid,
  output logic        core7_req_ready,
  input  logic [1:0]  core7_req_opcode,
  input  logic [4:0]  core7_req_queue,
  input  logic [5:0]  core7_req_warp,
  input  logic [7:0]  core7_req_tag,
  input  logic [63:0] core7_req_data,
  output logic        core7_rsp_valid,
  input  logic        core7_rsp_ready,
  output logic [1:0]  core7_rsp_status,
  output logic [5:0]  core7_rsp_warp,
  output logic [7:0]  core7_rsp_tag,
  output logic [63:0] core7_rsp_data,
  // network
  input  logic        net_in_valid,
  input  logic [63:0] net_in_flit,
  output logic        net_in_credit,
  output logic        net_out_valid,
  output logic [63:0] net_out_flit,
  input  logic        net_out_credit
);

  import qu_pkg::*;

  localparam int INDEX_W = $clog2(WAITERS);

  // ======================================================================
  // CLOCKS AND RESETS
  // ======================================================================

  logic core_rst_n;
  logic ring_domain_rst_n;
  logic sensor_clk;
  logic sensor_rst_n;
  logic sensor_clk_out;

  qu_reset_sync #(
    .SYNC_ASSERT(0)
  ) u_core_reset (
    .clk(clk),
    .rst_n_in(rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n)
  );

  qu_reset_sync #(
    .SYNC_ASSERT(0)
  ) u_ring_reset (
    .clk(ring_clk),
    .rst_n_in(ring_rst_n),
    .test_mode(test_mode),
    .rst_n_out(ring_domain_rst_n)
  );

  // In test_mode the sensor-domain flops shift on ring_clk.
  qu_clock_mux u_sensor_clock (
    .clk_func(sensor_clk_out),
    .clk_test(ring_clk),
    .select_test(test_mode),
    .clk_out(sensor_clk)
  );

  qu_reset_sync #(
    .SYNC_ASSERT(0)
  ) u_sensor_reset (
    .clk(sensor_clk),
    .rst_n_in(ring_rst_n),
    .test_mode(test_mode),
    .rst_n_out(sensor_rst_n)
  );

  // ======================================================================
  // INTERNAL NETS
  // ======================================================================

  // Ports to the centre
  logic [CORES-1:0]              link_valid;
  logic [CORES-1:0]              link_replay;
  logic [CORES-1:0][1:0]         link_opcode;
  logic [CORES-1:0][4:0]         link_queue;
  logic [CORES-1:0][5:0]         link_warp;
  logic [CORES-1:0][7:0]         link_tag;
  logic [CORES-1:0][63:0]        link_data;
  logic [CORES-1:0]              link_may_park;
  logic [CORES-1:0][TICKET_W-1:0] link_ticket;
  logic [CORES-1:0][INDEX_W-1:0] link_index;
  logic [CORES-1:0]              req_credit;
  logic [CORES-1:0]              replay_credit;
  logic [CORES-1:0]              rsp_credit;
  logic [CORES-1:0]              count_retry;

  // Results to the ports
  logic [CORES-1:0]              result_valid;
  logic [CORES-1:0][1:0]         result_kind;
  logic [CORES-1:0][1:0]         result_status;
  logic [CORES-1:0]              result_replay;
  logic [CORES-1:0]              result_may_park;
  logic [CORES-1:0]              result_dir;
  logic [CORES-1:0][4:0]         result_queue;
  logic [CORES-1:0][5:0]         result_warp;
  logic [CORES-1:0][7:0]         result_tag;
  logic [CORES-1:0][63:0]        result_data;
  logic [CORES-1:0][TICKET_W-1:0] result_ticket;
  logic [CORES-1:0][INDEX_W-1:0] result_index;

  // Ports to their waiter tables
  logic [CORES-1:0]              park_valid;
  logic [CORES-1:0]              park_dir;
  logic [CORES-1:0][4:0]         park_queue;
  logic [CORES-1:0][5:0]         park_warp;
  logic [CORES-1:0][7:0]         park_tag;
  logic [CORES-1:0][63:0]        park_data;
  logic [CORES-1:0][TICKET_W-1:0] park_ticket;
  logic [CORES-1:0]              replay_valid;
  logic [CORES-1:0][INDEX_W-1:0] replay_index;
  logic [CORES-1:0]              replay_dir;
  logic [CORES-1:0][4:0]         replay_queue;
  logic [CORES-1:0][5:0]         replay_warp;
  logic [CORES-1:0][7:0]         replay_tag;
  logic [CORES-1:0][63:0]        replay_data;
  logic [CORES-1:0][TICKET_W-1:0] replay_ticket;
  logic [CORES-1:0]              replay_take;
  logic [CORES-1:0]              done_valid;
  logic [CORES-1:0][INDEX_W-1:0] done_index;
  logic [CORES-1:0]              done_free;

  // Slot store commands and read data
  logic [CORES-1:0]              slice_write_valid;
  logic [CORES-1:0][7:0]         slice_write_row;
  logic [CORES-1:0][63:0]        slice_write_data;
  logic [CORES-1:0]              slice_read_valid;
  logic [CORES-1:0][7:0]         slice_read_row;
  logic [CORES-1:0][63:0]        slice_read_data;

  // Sequencer outputs
  logic                          remote_valid;
  logic [4:0]                    remote_source;
  logic [4:0]                    remote_queue;
  logic [63:0]                   remote_data;
  logic                          remote_taken;
  logic                          write_valid;
  logic [2:0]                    write_slice;
  logic [7:0]                    write_row;
  logic [63:0]                   write_data;
  logic                          read_valid;
  logic [2:0]                    read_slice;
  logic [7:0]                    read_row;
  logic                          push_lane_valid;
  logic [2:0]                    push_lane_port;
  logic [1:0]                    push_lane_kind;
  logic [1:0]                    push_lane_status;
  logic                          push_lane_replay;
  logic                          push_lane_may_park;
  logic [4:0]                    push_lane_queue;
  logic [5:0]                    push_lane_warp;
  logic [7:0]                    push_lane_tag;
  logic [63:0]                   push_lane_data;
  logic [TICKET_W-1:0]           push_lane_ticket;
  logic [INDEX_W-1:0]            push_lane_index;
  logic                          pop_lane_valid;
  logic [2:0]                    pop_lane_port;
  logic [1:0]                    pop_lane_kind;
  logic [1:0]                    pop_lane_status;
  logic                          pop_lane_replay;
  logic                          pop_lane_may_park;
  logic [4:0]                    pop_lane_queue;
  logic [5:0]                    pop_lane_warp;
  logic [7:0]                    pop_lane_tag;
  logic                          pop_lane_read;
  logic [TICKET_W-1:0]           pop_lane_ticket;
  logic [INDEX_W-1:0]            pop_lane_index;
  logic                          answer_valid;
  logic [4:0]                    answer_source;
  logic [4:0]                    answer_queue;
  logic                          answer_accepted;
  logic                          wake_pop_valid;
  logic [4:0]                    wake_pop_queue;
  logic [TICKET_W-1:0]           wake_pop_ticket;
  logic                          wake_push_valid;
  logic [4:0]                    wake_push_queue;
  logic [TICKET_W-1:0]           wake_push_ticket;
  logic [QUEUES-1:0]             queue_full;
  logic [QUEUES-1:0]             queue_empty;

  // Wake broadcast to every slice
  logic                          slice_wake_pop_valid;
  logic [4:0]                    slice_wake_pop_queue;
  logic [TICKET_W-1:0]           slice_wake_pop_ticket;
  logic                          slice_wake_push_valid;
  logic [4:0]                    slice_wake_push_queue;
  logic [TICKET_W-1:0]           slice_wake_push_ticket;

  // Register ring and sensor
  logic [4:0]                    cluster_id;
  logic [4:0]                    count_queue;
  logic [6:0]                    count_value;
  logic                          count_push;
  logic                          count_pop;
  logic                          count_park;
  logic                          count_park2;
  logic                          count_refuse;
  logic                          count_event;
  logic                          count_discard;
  logic [11:0]                   sensor_code;
  logic                          sensor_toggle;
  logic [7:0]                    sensor_cfg;
  logic                          cfg_toggle;
  logic                          cfg_ack_toggle;
  logic [11:0]                   code;
  logic                          code_valid;
  logic                          cfg_enable;
  logic [1:0]                    cfg_mode;
  logic [4:0]                    cfg_trim;

  // ======================================================================
  // CORE PORTS
  // ======================================================================

  qu_core_port u_port0 (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_enable(scan_en),
    .req_valid(core0_req_valid),
    .req_ready(core0_req_ready),
    .req_opcode(core0_req_opcode),
    .req_queue(core0_req_queue),
    .req_warp(core0_req_warp),
    .req_tag(core0_req_tag),
    .req_data(core0_req_data),
    .rsp_valid(core0_rsp_valid),
    .rsp_ready(core0_rsp_ready),
    .rsp_status(core0_rsp_status),
    .rsp_warp(core0_rsp_warp),
    .rsp_tag(core0_rsp_tag),
    .rsp_data(core0_rsp_data),
    .link_valid(link_valid[0]),
    .link_replay(link_replay[0]),
    .link_opcode(link_opcode[0]),
    .link_queue(link_queue[0]),
    .link_warp(link_warp[0]),
    .link_tag(link_tag[0]),
    .link_data(link_data[0]),
    .link_may_park(link_may_park[0]),
    .link_ticket(link_ticket[0]),
    .link_index(link_index[0]),
    .req_credit(req_credit[0]),
    .replay_credit(replay_credit[0]),
    .rsp_credit(rsp_credit[0]),
    .result_valid(result_valid[0]),
    .result_kind(result_kind[0]),
    .result_status(result_status[0]),
    .result_replay(result_replay[0]),
    .result_may_park(result_may_park[0]),
    .result_dir(result_dir[0]),
    .result_queue(result_queue[0]),
    .result_warp(result_warp[0]),
    .result_tag(result_tag[0]),
    .result_data(result_data[0]),
    .result_ticket(result_ticket[0]),
    .result_index(result_index[0]),
    .park_valid(park_valid[0]),
    .park_dir(park_dir[0]),
    .park_queue(park_queue[0]),
    .park_warp(park_warp[0]),
    .park_tag(park_tag[0]),
    .park_data(park_data[0]),
    .park_ticket(park_ticket[0]),
    .replay_valid(replay_valid[0]),
    .replay_index(replay_index[0]),
    .replay_dir(replay_dir[0]),
    .replay_queue(replay_queue[0]),
    .replay_warp(replay_warp[0]),
    .replay_tag(replay_tag[0]),
    .replay_data(replay_data[0]),
    .replay_ticket(replay_ticket[0]),
    .replay_take(replay_take[0]),
    .done_valid(done_valid[0]),
    .done_index(done_index[0]),
    .done_free(done_free[0]),
    .count_retry(count_retry[0])
  );

  qu_core_port u_port1 (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_enable(scan_en),
    .req_valid(core1_req_valid),
    .req_ready(core1_req_ready),
    .req_opcode(core1_req_opcode),
    .req_queue(core1_req_queue),
    .req_warp(core1_req_warp),
    .req_tag(core1_req_tag),
    .req_data(core1_req_data),
    .rsp_valid(core1_rsp_valid),
    .rsp_ready(core1_rsp_ready),
    .rsp_status(core1_rsp_status),
    .rsp_warp(core1_rsp_warp),
    .rsp_tag(core1_rsp_tag),
    .rsp_data(core1_rsp_data),
    .link_valid(link_valid[1]),
    .link_replay(link_replay[1]),
    .link_opcode(link_opcode[1]),
    .link_queue(link_queue[1]),
    .link_warp(link_warp[1]),
    .link_tag(link_tag[1]),
    .link_data(link_data[1]),
    .link_may_park(link_may_park[1]),
    .link_ticket(link_ticket[1]),
    .link_index(link_index[1]),
    .req_credit(req_credit[1]),
    .replay_credit(replay_credit[1]),
    .rsp_credit(rsp_credit[1]),
    .result_valid(result_valid[1]),
    .result_kind(result_kind[1]),
    .result_status(result_status[1]),
    .result_replay(result_replay[1]),
    .result_may_park(result_may_park[1]),
    .result_dir(result_dir[1]),
    .result_queue(result_queue[1]),
    .result_warp(result_warp[1]),
    .result_tag(result_tag[1]),
    .result_data(result_data[1]),
    .result_ticket(result_ticket[1]),
    .result_index(result_index[1]),
    .park_valid(park_valid[1]),
    .park_dir(park_dir[1]),
    .park_queue(park_queue[1]),
    .park_warp(park_warp[1]),
    .park_tag(park_tag[1]),
    .park_data(park_data[1]),
    .park_ticket(park_ticket[1]),
    .replay_valid(replay_valid[1]),
    .replay_index(replay_index[1]),
    .replay_dir(replay_dir[1]),
    .replay_queue(replay_queue[1]),
    .replay_warp(replay_warp[1]),
    .replay_tag(replay_tag[1]),
    .replay_data(replay_data[1]),
    .replay_ticket(replay_ticket[1]),
    .replay_take(replay_take[1]),
    .done_valid(done_valid[1]),
    .done_index(done_index[1]),
    .done_free(done_free[1]),
    .count_retry(count_retry[1])
  );

  qu_core_port u_port2 (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_enable(scan_en),
    .req_valid(core2_req_valid),
    .req_ready(core2_req_ready),
    .req_opcode(core2_req_opcode),
    .req_queue(core2_req_queue),
    .req_warp(core2_req_warp),
    .req_tag(core2_req_tag),
    .req_data(core2_req_data),
    .rsp_valid(core2_rsp_valid),
    .rsp_ready(core2_rsp_ready),
    .rsp_status(core2_rsp_status),
    .rsp_warp(core2_rsp_warp),
    .rsp_tag(core2_rsp_tag),
    .rsp_data(core2_rsp_data),
    .link_valid(link_valid[2]),
    .link_replay(link_replay[2]),
    .link_opcode(link_opcode[2]),
    .link_queue(link_queue[2]),
    .link_warp(link_warp[2]),
    .link_tag(link_tag[2]),
    .link_data(link_data[2]),
    .link_may_park(link_may_park[2]),
    .link_ticket(link_ticket[2]),
    .link_index(link_index[2]),
    .req_credit(req_credit[2]),
    .replay_credit(replay_credit[2]),
    .rsp_credit(rsp_credit[2]),
    .result_valid(result_valid[2]),
    .result_kind(result_kind[2]),
    .result_status(result_status[2]),
    .result_replay(result_replay[2]),
    .result_may_park(result_may_park[2]),
    .result_dir(result_dir[2]),
    .result_queue(result_queue[2]),
    .result_warp(result_warp[2]),
    .result_tag(result_tag[2]),
    .result_data(result_data[2]),
    .result_ticket(result_ticket[2]),
    .result_index(result_index[2]),
    .park_valid(park_valid[2]),
    .park_dir(park_dir[2]),
    .park_queue(park_queue[2]),
    .park_warp(park_warp[2]),
    .park_tag(park_tag[2]),
    .park_data(park_data[2]),
    .park_ticket(park_ticket[2]),
    .replay_valid(replay_valid[2]),
    .replay_index(replay_index[2]),
    .replay_dir(replay_dir[2]),
    .replay_queue(replay_queue[2]),
    .replay_warp(replay_warp[2]),
    .replay_tag(replay_tag[2]),
    .replay_data(replay_data[2]),
    .replay_ticket(replay_ticket[2]),
    .replay_take(replay_take[2]),
    .done_valid(done_valid[2]),
    .done_index(done_index[2]),
    .done_free(done_free[2]),
    .count_retry(count_retry[2])
  );

  qu_core_port u_port3 (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_enable(scan_en),
    .req_valid(core3_req_valid),
    .req_ready(core3_req_ready),
    .req_opcode(core3_req_opcode),
    .req_queue(core3_req_queue),
    .req_warp(core3_req_warp),
    .req_tag(core3_req_tag),
    .req_data(core3_req_data),
    .rsp_valid(core3_rsp_valid),
    .rsp_ready(core3_rsp_ready),
    .rsp_status(core3_rsp_status),
    .rsp_warp(core3_rsp_warp),
    .rsp_tag(core3_rsp_tag),
    .rsp_data(core3_rsp_data),
    .link_valid(link_valid[3]),
    .link_replay(link_replay[3]),
    .link_opcode(link_opcode[3]),
    .link_queue(link_queue[3]),
    .link_warp(link_warp[3]),
    .link_tag(link_tag[3]),
    .link_data(link_data[3]),
    .link_may_park(link_may_park[3]),
    .link_ticket(link_ticket[3]),
    .link_index(link_index[3]),
    .req_credit(req_credit[3]),
    .replay_credit(replay_credit[3]),
    .rsp_credit(rsp_credit[3]),
    .result_valid(result_valid[3]),
    .result_kind(result_kind[3]),
    .result_status(result_status[3]),
    .result_replay(result_replay[3]),
    .result_may_park(result_may_park[3]),
    .result_dir(result_dir[3]),
    .result_queue(result_queue[3]),
    .result_warp(result_warp[3]),
    .result_tag(result_tag[3]),
    .result_data(result_data[3]),
    .result_ticket(result_ticket[3]),
    .result_index(result_index[3]),
    .park_valid(park_valid[3]),
    .park_dir(park_dir[3]),
    .park_queue(park_queue[3]),
    .park_warp(park_warp[3]),
    .park_tag(park_tag[3]),
    .park_data(park_data[3]),
    .park_ticket(park_ticket[3]),
    .replay_valid(replay_valid[3]),
    .replay_index(replay_index[3]),
    .replay_dir(replay_dir[3]),
    .replay_queue(replay_queue[3]),
    .replay_warp(replay_warp[3]),
    .replay_tag(replay_tag[3]),
    .replay_data(replay_data[3]),
    .replay_ticket(replay_ticket[3]),
    .replay_take(replay_take[3]),
    .done_valid(done_valid[3]),
    .done_index(done_index[3]),
    .done_free(done_free[3]),
    .count_retry(count_retry[3])
  );

  qu_core_port u_port4 (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_enable(scan_en),
    .req_valid(core4_req_valid),
    .req_ready(core4_req_ready),
    .req_opcode(core4_req_opcode),
    .req_queue(core4_req_queue),
    .req_warp(core4_req_warp),
    .req_tag(core4_req_tag),
    .req_data(core4_req_data),
    .rsp_valid(core4_rsp_valid),
    .rsp_ready(core4_rsp_ready),
    .rsp_status(core4_rsp_status),
    .rsp_warp(core4_rsp_warp),
    .rsp_tag(core4_rsp_tag),
    .rsp_data(core4_rsp_data),
    .link_valid(link_valid[4]),
    .link_replay(link_replay[4]),
    .link_opcode(link_opcode[4]),
    .link_queue(link_queue[4]),
    .link_warp(link_warp[4]),
    .link_tag(link_tag[4]),
    .link_data(link_data[4]),
    .link_may_park(link_may_park[4]),
    .link_ticket(link_ticket[4]),
    .link_index(link_index[4]),
    .req_credit(req_credit[4]),
    .replay_credit(replay_credit[4]),
    .rsp_credit(rsp_credit[4]),
    .result_valid(result_valid[4]),
    .result_kind(result_kind[4]),
    .result_status(result_status[4]),
    .result_replay(result_replay[4]),
    .result_may_park(result_may_park[4]),
    .result_dir(result_dir[4]),
    .result_queue(result_queue[4]),
    .result_warp(result_warp[4]),
    .result_tag(result_tag[4]),
    .result_data(result_data[4]),
    .result_ticket(result_ticket[4]),
    .result_index(result_index[4]),
    .park_valid(park_valid[4]),
    .park_dir(park_dir[4]),
    .park_queue(park_queue[4]),
    .park_warp(park_warp[4]),
    .park_tag(park_tag[4]),
    .park_data(park_data[4]),
    .park_ticket(park_ticket[4]),
    .replay_valid(replay_valid[4]),
    .replay_index(replay_index[4]),
    .replay_dir(replay_dir[4]),
    .replay_queue(replay_queue[4]),
    .replay_warp(replay_warp[4]),
    .replay_tag(replay_tag[4]),
    .replay_data(replay_data[4]),
    .replay_ticket(replay_ticket[4]),
    .replay_take(replay_take[4]),
    .done_valid(done_valid[4]),
    .done_index(done_index[4]),
    .done_free(done_free[4]),
    .count_retry(count_retry[4])
  );

  qu_core_port u_port5 (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_enable(scan_en),
    .req_valid(core5_req_valid),
    .req_ready(core5_req_ready),
    .req_opcode(core5_req_opcode),
    .req_queue(core5_req_queue),
    .req_warp(core5_req_warp),
    .req_tag(core5_req_tag),
    .req_data(core5_req_data),
    .rsp_valid(core5_rsp_valid),
    .rsp_ready(core5_rsp_ready),
    .rsp_status(core5_rsp_status),
    .rsp_warp(core5_rsp_warp),
    .rsp_tag(core5_rsp_tag),
    .rsp_data(core5_rsp_data),
    .link_valid(link_valid[5]),
    .link_replay(link_replay[5]),
    .link_opcode(link_opcode[5]),
    .link_queue(link_queue[5]),
    .link_warp(link_warp[5]),
    .link_tag(link_tag[5]),
    .link_data(link_data[5]),
    .link_may_park(link_may_park[5]),
    .link_ticket(link_ticket[5]),
    .link_index(link_index[5]),
    .req_credit(req_credit[5]),
    .replay_credit(replay_credit[5]),
    .rsp_credit(rsp_credit[5]),
    .result_valid(result_valid[5]),
    .result_kind(result_kind[5]),
    .result_status(result_status[5]),
    .result_replay(result_replay[5]),
    .result_may_park(result_may_park[5]),
    .result_dir(result_dir[5]),
    .result_queue(result_queue[5]),
    .result_warp(result_warp[5]),
    .result_tag(result_tag[5]),
    .result_data(result_data[5]),
    .result_ticket(result_ticket[5]),
    .result_index(result_index[5]),
    .park_valid(park_valid[5]),
    .park_dir(park_dir[5]),
    .park_queue(park_queue[5]),
    .park_warp(park_warp[5]),
    .park_tag(park_tag[5]),
    .park_data(park_data[5]),
    .park_ticket(park_ticket[5]),
    .replay_valid(replay_valid[5]),
    .replay_index(replay_index[5]),
    .replay_dir(replay_dir[5]),
    .replay_queue(replay_queue[5]),
    .replay_warp(replay_warp[5]),
    .replay_tag(replay_tag[5]),
    .replay_data(replay_data[5]),
    .replay_ticket(replay_ticket[5]),
    .replay_take(replay_take[5]),
    .done_valid(done_valid[5]),
    .done_index(done_index[5]),
    .done_free(done_free[5]),
    .count_retry(count_retry[5])
  );

  qu_core_port u_port6 (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_enable(scan_en),
    .req_valid(core6_req_valid),
    .req_ready(core6_req_ready),
    .req_opcode(core6_req_opcode),
    .req_queue(core6_req_queue),
    .req_warp(core6_req_warp),
    .req_tag(core6_req_tag),
    .req_data(core6_req_data),
    .rsp_valid(core6_rsp_valid),
    .rsp_ready(core6_rsp_ready),
    .rsp_status(core6_rsp_status),
    .rsp_warp(core6_rsp_warp),
    .rsp_tag(core6_rsp_tag),
    .rsp_data(core6_rsp_data),
    .link_valid(link_valid[6]),
    .link_replay(link_replay[6]),
    .link_opcode(link_opcode[6]),
    .link_queue(link_queue[6]),
    .link_warp(link_warp[6]),
    .link_tag(link_tag[6]),
    .link_data(link_data[6]),
    .link_may_park(link_may_park[6]),
    .link_ticket(link_ticket[6]),
    .link_index(link_index[6]),
    .req_credit(req_credit[6]),
    .replay_credit(replay_credit[6]),
    .rsp_credit(rsp_credit[6]),
    .result_valid(result_valid[6]),
    .result_kind(result_kind[6]),
    .result_status(result_status[6]),
    .result_replay(result_replay[6]),
    .result_may_park(result_may_park[6]),
    .result_dir(result_dir[6]),
    .result_queue(result_queue[6]),
    .result_warp(result_warp[6]),
    .result_tag(result_tag[6]),
    .result_data(result_data[6]),
    .result_ticket(result_ticket[6]),
    .result_index(result_index[6]),
    .park_valid(park_valid[6]),
    .park_dir(park_dir[6]),
    .park_queue(park_queue[6]),
    .park_warp(park_warp[6]),
    .park_tag(park_tag[6]),
    .park_data(park_data[6]),
    .park_ticket(park_ticket[6]),
    .replay_valid(replay_valid[6]),
    .replay_index(replay_index[6]),
    .replay_dir(replay_dir[6]),
    .replay_queue(replay_queue[6]),
    .replay_warp(replay_warp[6]),
    .replay_tag(replay_tag[6]),
    .replay_data(replay_data[6]),
    .replay_ticket(replay_ticket[6]),
    .replay_take(replay_take[6]),
    .done_valid(done_valid[6]),
    .done_index(done_index[6]),
    .done_free(done_free[6]),
    .count_retry(count_retry[6])
  );

  qu_core_port u_port7 (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_enable(scan_en),
    .req_valid(core7_req_valid),
    .req_ready(core7_req_ready),
    .req_opcode(core7_req_opcode),
    .req_queue(core7_req_queue),
    .req_warp(core7_req_warp),
    .req_tag(core7_req_tag),
    .req_data(core7_req_data),
    .rsp_valid(core7_rsp_valid),
    .rsp_ready(core7_rsp_ready),
    .rsp_status(core7_rsp_status),
    .rsp_warp(core7_rsp_warp),
    .rsp_tag(core7_rsp_tag),
    .rsp_data(core7_rsp_data),
    .link_valid(link_valid[7]),
    .link_replay(link_replay[7]),
    .link_opcode(link_opcode[7]),
    .link_queue(link_queue[7]),
    .link_warp(link_warp[7]),
    .link_tag(link_tag[7]),
    .link_data(link_data[7]),
    .link_may_park(link_may_park[7]),
    .link_ticket(link_ticket[7]),
    .link_index(link_index[7]),
    .req_credit(req_credit[7]),
    .replay_credit(replay_credit[7]),
    .rsp_credit(rsp_credit[7]),
    .result_valid(result_valid[7]),
    .result_kind(result_kind[7]),
    .result_status(result_status[7]),
    .result_replay(result_replay[7]),
    .result_may_park(result_may_park[7]),
    .result_dir(result_dir[7]),
    .result_queue(result_queue[7]),
    .result_warp(result_warp[7]),
    .result_tag(result_tag[7]),
    .result_data(result_data[7]),
    .result_ticket(result_ticket[7]),
    .result_index(result_index[7]),
    .park_valid(park_valid[7]),
    .park_dir(park_dir[7]),
    .park_queue(park_queue[7]),
    .park_warp(park_warp[7]),
    .park_tag(park_tag[7]),
    .park_data(park_data[7]),
    .park_ticket(park_ticket[7]),
    .replay_valid(replay_valid[7]),
    .replay_index(replay_index[7]),
    .replay_dir(replay_dir[7]),
    .replay_queue(replay_queue[7]),
    .replay_warp(replay_warp[7]),
    .replay_tag(replay_tag[7]),
    .replay_data(replay_data[7]),
    .replay_ticket(replay_ticket[7]),
    .replay_take(replay_take[7]),
    .done_valid(done_valid[7]),
    .done_index(done_index[7]),
    .done_free(done_free[7]),
    .count_retry(count_retry[7])
  );

  // ======================================================================
  // CENTRE
  // ======================================================================

  qu_sequencer u_sequencer (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_enable(scan_en),
    .link_valid(link_valid),
    .link_replay(link_replay),
    .link_opcode(link_opcode),
    .link_queue(link_queue),
    .link_warp(link_warp),
    .link_tag(link_tag),
    .link_data(link_data),
    .link_may_park(link_may_park),
    .link_ticket(link_ticket),
    .link_index(link_index),
    .req_credit(req_credit),
    .replay_credit(replay_credit),
    .rsp_credit(rsp_credit),
    .remote_valid(remote_valid),
    .remote_source(remote_source),
    .remote_queue(remote_queue),
    .remote_data(remote_data),
    .remote_taken(remote_taken),
    .write_valid(write_valid),
    .write_slice(write_slice),
    .write_row(write_row),
    .write_data(write_data),
    .read_valid(read_valid),
    .read_slice(read_slice),
    .read_row(read_row),
    .push_lane_valid(push_lane_valid),
    .push_lane_port(push_lane_port),
    .push_lane_kind(push_lane_kind),
    .push_lane_status(push_lane_status),
    .push_lane_replay(push_lane_replay),
    .push_lane_may_park(push_lane_may_park),
    .push_lane_queue(push_lane_queue),
    .push_lane_warp(push_lane_warp),
    .push_lane_tag(push_lane_tag),
    .push_lane_data(push_lane_data),
    .push_lane_ticket(push_lane_ticket),
    .push_lane_index(push_lane_index),
    .pop_lane_valid(pop_lane_valid),
    .pop_lane_port(pop_lane_port),
    .pop_lane_kind(pop_lane_kind),
    .pop_lane_status(pop_lane_status),
    .pop_lane_replay(pop_lane_replay),
    .pop_lane_may_park(pop_lane_may_park),
    .pop_lane_queue(pop_lane_queue),
    .pop_lane_warp(pop_lane_warp),
    .pop_lane_tag(pop_lane_tag),
    .pop_lane_read(pop_lane_read),
    .pop_lane_ticket(pop_lane_ticket),
    .pop_lane_index(pop_lane_index),
    .answer_valid(answer_valid),
    .answer_source(answer_source),
    .answer_queue(answer_queue),
    .answer_accepted(answer_accepted),
    .wake_pop_valid(wake_pop_valid),
    .wake_pop_queue(wake_pop_queue),
    .wake_pop_ticket(wake_pop_ticket),
    .wake_push_valid(wake_push_valid),
    .wake_push_queue(wake_push_queue),
    .wake_push_ticket(wake_push_ticket),
    .queue_full(queue_full),
    .queue_empty(queue_empty),
    .count_queue(count_queue),
    .count_value(count_value),
    .count_push(count_push),
    .count_pop(count_pop),
    .count_park(count_park),
    .count_park2(count_park2),
    .count_refuse(count_refuse)
  );

  qu_push_crossbar u_push_crossbar (
    .write_valid(write_valid),
    .write_slice(write_slice),
    .write_row(write_row),
    .write_data(write_data),
    .read_valid(read_valid),
    .read_slice(read_slice),
    .read_row(read_row),
    .slice_write_valid(slice_write_valid),
    .slice_write_row(slice_write_row),
    .slice_write_data(slice_write_data),
    .slice_read_valid(slice_read_valid),
    .slice_read_row(slice_read_row)
  );

  qu_pop_crossbar u_pop_crossbar (
    .clk(clk),
    .rst_n(core_rst_n),
    .read_slice(read_slice),
    .push_lane_valid(push_lane_valid),
    .push_lane_port(push_lane_port),
    .push_lane_kind(push_lane_kind),
    .push_lane_status(push_lane_status),
    .push_lane_replay(push_lane_replay),
    .push_lane_may_park(push_lane_may_park),
    .push_lane_queue(push_lane_queue),
    .push_lane_warp(push_lane_warp),
    .push_lane_tag(push_lane_tag),
    .push_lane_data(push_lane_data),
    .push_lane_ticket(push_lane_ticket),
    .push_lane_index(push_lane_index),
    .pop_lane_valid(pop_lane_valid),
    .pop_lane_port(pop_lane_port),
    .pop_lane_kind(pop_lane_kind),
    .pop_lane_status(pop_lane_status),
    .pop_lane_replay(pop_lane_replay),
    .pop_lane_may_park(pop_lane_may_park),
    .pop_lane_queue(pop_lane_queue),
    .pop_lane_warp(pop_lane_warp),
    .pop_lane_tag(pop_lane_tag),
    .pop_lane_read(pop_lane_read),
    .pop_lane_ticket(pop_lane_ticket),
    .pop_lane_index(pop_lane_index),
    .slice_read_data(slice_read_data),
    .result_valid(result_valid),
    .result_kind(result_kind),
    .result_status(result_status),
    .result_replay(result_replay),
    .result_may_park(result_may_park),
    .result_dir(result_dir),
    .result_queue(result_queue),
    .result_warp(result_warp),
    .result_tag(result_tag),
    .result_data(result_data),
    .result_ticket(result_ticket),
    .result_index(result_index)
  );

  qu_notifier u_notifier (
    .clk(clk),
    .rst_n(core_rst_n),
    .wake_pop_valid(wake_pop_valid),
    .wake_pop_queue(wake_pop_queue),
    .wake_pop_ticket(wake_pop_ticket),
    .wake_push_valid(wake_push_valid),
    .wake_push_queue(wake_push_queue),
    .wake_push_ticket(wake_push_ticket),
    .slice_wake_pop_valid(slice_wake_pop_valid),
    .slice_wake_pop_queue(slice_wake_pop_queue),
    .slice_wake_pop_ticket(slice_wake_pop_ticket),
    .slice_wake_push_valid(slice_wake_push_valid),
    .slice_wake_push_queue(slice_wake_push_queue),
    .slice_wake_push_ticket(slice_wake_push_ticket),
    .queue_full(queue_full),
    .queue_empty(queue_empty),
    .answer_valid(answer_valid),
    .answer_source(answer_source),
    .answer_queue(answer_queue),
    .answer_accepted(answer_accepted),
    .cluster_id(cluster_id),
    .net_out_valid(net_out_valid),
    .net_out_flit(net_out_flit),
    .net_out_credit(net_out_credit),
    .count_event(count_event)
  );

  qu_net_ingress u_net_ingress (
    .clk(clk),
    .rst_n(core_rst_n),
    .net_in_valid(net_in_valid),
    .net_in_flit(net_in_flit),
    .net_in_credit(net_in_credit),
    .remote_valid(remote_valid),
    .remote_source(remote_source),
    .remote_queue(remote_queue),
    .remote_data(remote_data),
    .remote_taken(remote_taken),
    .count_discard(count_discard)
  );

  // ======================================================================
  // REGISTER RING AND SENSOR
  // ======================================================================

  qu_ring_client u_ring_client (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_domain_rst_n),
    .clk(clk),
    .rst_n(core_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .cluster_id(cluster_id),
    .count_queue(count_queue),
    .count_value(count_value),
    .count_push(count_push),
    .count_pop(count_pop),
    .count_park(count_park),
    .count_park2(count_park2),
    .count_retry(count_retry),
    .count_refuse(count_refuse),
    .count_event(count_event),
    .count_discard(count_discard),
    .sensor_code(sensor_code),
    .sensor_toggle(sensor_toggle),
    .sensor_cfg(sensor_cfg),
    .cfg_toggle(cfg_toggle),
    .cfg_ack_toggle(cfg_ack_toggle),
    .raw_rst_n(rst_n),
    .raw_ring_rst_n(ring_rst_n)
  );

  qu_sensor_if u_sensor_if (
    .sensor_clk(sensor_clk),
    .sensor_rst_n(sensor_rst_n),
    .code(code),
    .code_valid(code_valid),
    .cfg_enable(cfg_enable),
    .cfg_mode(cfg_mode),
    .cfg_trim(cfg_trim),
    .sensor_code(sensor_code),
    .sensor_toggle(sensor_toggle),
    .sensor_cfg(sensor_cfg),
    .cfg_toggle(cfg_toggle),
    .cfg_ack_toggle(cfg_ack_toggle)
  );

  thermal_droop_sensor u_sensor (
    .clk_out(sensor_clk_out),
    .code(code),
    .code_valid(code_valid),
    .cfg_enable(cfg_enable),
    .cfg_mode(cfg_mode),
    .cfg_trim(cfg_trim)
  );

  // ======================================================================
  // SLICES
  // ======================================================================

  qu_slice u_slice0 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[1:0]),
    .scan_out(scan_out[1:0]),
    .write_valid(slice_write_valid[0]),
    .write_row(slice_write_row[0]),
    .write_data(slice_write_data[0]),
    .read_valid(slice_read_valid[0]),
    .read_row(slice_read_row[0]),
    .read_data(slice_read_data[0]),
    .park_valid(park_valid[0]),
    .park_dir(park_dir[0]),
    .park_queue(park_queue[0]),
    .park_warp(park_warp[0]),
    .park_tag(park_tag[0]),
    .park_data(park_data[0]),
    .park_ticket(park_ticket[0]),
    .wake_pop_valid(slice_wake_pop_valid),
    .wake_pop_queue(slice_wake_pop_queue),
    .wake_pop_ticket(slice_wake_pop_ticket),
    .wake_push_valid(slice_wake_push_valid),
    .wake_push_queue(slice_wake_push_queue),
    .wake_push_ticket(slice_wake_push_ticket),
    .replay_valid(replay_valid[0]),
    .replay_index(replay_index[0]),
    .replay_dir(replay_dir[0]),
    .replay_queue(replay_queue[0]),
    .replay_warp(replay_warp[0]),
    .replay_tag(replay_tag[0]),
    .replay_data(replay_data[0]),
    .replay_ticket(replay_ticket[0]),
    .replay_take(replay_take[0]),
    .done_valid(done_valid[0]),
    .done_index(done_index[0]),
    .done_free(done_free[0])
  );

  qu_slice u_slice1 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[3:2]),
    .scan_out(scan_out[3:2]),
    .write_valid(slice_write_valid[1]),
    .write_row(slice_write_row[1]),
    .write_data(slice_write_data[1]),
    .read_valid(slice_read_valid[1]),
    .read_row(slice_read_row[1]),
    .read_data(slice_read_data[1]),
    .park_valid(park_valid[1]),
    .park_dir(park_dir[1]),
    .park_queue(park_queue[1]),
    .park_warp(park_warp[1]),
    .park_tag(park_tag[1]),
    .park_data(park_data[1]),
    .park_ticket(park_ticket[1]),
    .wake_pop_valid(slice_wake_pop_valid),
    .wake_pop_queue(slice_wake_pop_queue),
    .wake_pop_ticket(slice_wake_pop_ticket),
    .wake_push_valid(slice_wake_push_valid),
    .wake_push_queue(slice_wake_push_queue),
    .wake_push_ticket(slice_wake_push_ticket),
    .replay_valid(replay_valid[1]),
    .replay_index(replay_index[1]),
    .replay_dir(replay_dir[1]),
    .replay_queue(replay_queue[1]),
    .replay_warp(replay_warp[1]),
    .replay_tag(replay_tag[1]),
    .replay_data(replay_data[1]),
    .replay_ticket(replay_ticket[1]),
    .replay_take(replay_take[1]),
    .done_valid(done_valid[1]),
    .done_index(done_index[1]),
    .done_free(done_free[1])
  );

  qu_slice u_slice2 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[5:4]),
    .scan_out(scan_out[5:4]),
    .write_valid(slice_write_valid[2]),
    .write_row(slice_write_row[2]),
    .write_data(slice_write_data[2]),
    .read_valid(slice_read_valid[2]),
    .read_row(slice_read_row[2]),
    .read_data(slice_read_data[2]),
    .park_valid(park_valid[2]),
    .park_dir(park_dir[2]),
    .park_queue(park_queue[2]),
    .park_warp(park_warp[2]),
    .park_tag(park_tag[2]),
    .park_data(park_data[2]),
    .park_ticket(park_ticket[2]),
    .wake_pop_valid(slice_wake_pop_valid),
    .wake_pop_queue(slice_wake_pop_queue),
    .wake_pop_ticket(slice_wake_pop_ticket),
    .wake_push_valid(slice_wake_push_valid),
    .wake_push_queue(slice_wake_push_queue),
    .wake_push_ticket(slice_wake_push_ticket),
    .replay_valid(replay_valid[2]),
    .replay_index(replay_index[2]),
    .replay_dir(replay_dir[2]),
    .replay_queue(replay_queue[2]),
    .replay_warp(replay_warp[2]),
    .replay_tag(replay_tag[2]),
    .replay_data(replay_data[2]),
    .replay_ticket(replay_ticket[2]),
    .replay_take(replay_take[2]),
    .done_valid(done_valid[2]),
    .done_index(done_index[2]),
    .done_free(done_free[2])
  );

  qu_slice u_slice3 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[7:6]),
    .scan_out(scan_out[7:6]),
    .write_valid(slice_write_valid[3]),
    .write_row(slice_write_row[3]),
    .write_data(slice_write_data[3]),
    .read_valid(slice_read_valid[3]),
    .read_row(slice_read_row[3]),
    .read_data(slice_read_data[3]),
    .park_valid(park_valid[3]),
    .park_dir(park_dir[3]),
    .park_queue(park_queue[3]),
    .park_warp(park_warp[3]),
    .park_tag(park_tag[3]),
    .park_data(park_data[3]),
    .park_ticket(park_ticket[3]),
    .wake_pop_valid(slice_wake_pop_valid),
    .wake_pop_queue(slice_wake_pop_queue),
    .wake_pop_ticket(slice_wake_pop_ticket),
    .wake_push_valid(slice_wake_push_valid),
    .wake_push_queue(slice_wake_push_queue),
    .wake_push_ticket(slice_wake_push_ticket),
    .replay_valid(replay_valid[3]),
    .replay_index(replay_index[3]),
    .replay_dir(replay_dir[3]),
    .replay_queue(replay_queue[3]),
    .replay_warp(replay_warp[3]),
    .replay_tag(replay_tag[3]),
    .replay_data(replay_data[3]),
    .replay_ticket(replay_ticket[3]),
    .replay_take(replay_take[3]),
    .done_valid(done_valid[3]),
    .done_index(done_index[3]),
    .done_free(done_free[3])
  );

  qu_slice u_slice4 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[9:8]),
    .scan_out(scan_out[9:8]),
    .write_valid(slice_write_valid[4]),
    .write_row(slice_write_row[4]),
    .write_data(slice_write_data[4]),
    .read_valid(slice_read_valid[4]),
    .read_row(slice_read_row[4]),
    .read_data(slice_read_data[4]),
    .park_valid(park_valid[4]),
    .park_dir(park_dir[4]),
    .park_queue(park_queue[4]),
    .park_warp(park_warp[4]),
    .park_tag(park_tag[4]),
    .park_data(park_data[4]),
    .park_ticket(park_ticket[4]),
    .wake_pop_valid(slice_wake_pop_valid),
    .wake_pop_queue(slice_wake_pop_queue),
    .wake_pop_ticket(slice_wake_pop_ticket),
    .wake_push_valid(slice_wake_push_valid),
    .wake_push_queue(slice_wake_push_queue),
    .wake_push_ticket(slice_wake_push_ticket),
    .replay_valid(replay_valid[4]),
    .replay_index(replay_index[4]),
    .replay_dir(replay_dir[4]),
    .replay_queue(replay_queue[4]),
    .replay_warp(replay_warp[4]),
    .replay_tag(replay_tag[4]),
    .replay_data(replay_data[4]),
    .replay_ticket(replay_ticket[4]),
    .replay_take(replay_take[4]),
    .done_valid(done_valid[4]),
    .done_index(done_index[4]),
    .done_free(done_free[4])
  );

  qu_slice u_slice5 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[11:10]),
    .scan_out(scan_out[11:10]),
    .write_valid(slice_write_valid[5]),
    .write_row(slice_write_row[5]),
    .write_data(slice_write_data[5]),
    .read_valid(slice_read_valid[5]),
    .read_row(slice_read_row[5]),
    .read_data(slice_read_data[5]),
    .park_valid(park_valid[5]),
    .park_dir(park_dir[5]),
    .park_queue(park_queue[5]),
    .park_warp(park_warp[5]),
    .park_tag(park_tag[5]),
    .park_data(park_data[5]),
    .park_ticket(park_ticket[5]),
    .wake_pop_valid(slice_wake_pop_valid),
    .wake_pop_queue(slice_wake_pop_queue),
    .wake_pop_ticket(slice_wake_pop_ticket),
    .wake_push_valid(slice_wake_push_valid),
    .wake_push_queue(slice_wake_push_queue),
    .wake_push_ticket(slice_wake_push_ticket),
    .replay_valid(replay_valid[5]),
    .replay_index(replay_index[5]),
    .replay_dir(replay_dir[5]),
    .replay_queue(replay_queue[5]),
    .replay_warp(replay_warp[5]),
    .replay_tag(replay_tag[5]),
    .replay_data(replay_data[5]),
    .replay_ticket(replay_ticket[5]),
    .replay_take(replay_take[5]),
    .done_valid(done_valid[5]),
    .done_index(done_index[5]),
    .done_free(done_free[5])
  );

  qu_slice u_slice6 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[13:12]),
    .scan_out(scan_out[13:12]),
    .write_valid(slice_write_valid[6]),
    .write_row(slice_write_row[6]),
    .write_data(slice_write_data[6]),
    .read_valid(slice_read_valid[6]),
    .read_row(slice_read_row[6]),
    .read_data(slice_read_data[6]),
    .park_valid(park_valid[6]),
    .park_dir(park_dir[6]),
    .park_queue(park_queue[6]),
    .park_warp(park_warp[6]),
    .park_tag(park_tag[6]),
    .park_data(park_data[6]),
    .park_ticket(park_ticket[6]),
    .wake_pop_valid(slice_wake_pop_valid),
    .wake_pop_queue(slice_wake_pop_queue),
    .wake_pop_ticket(slice_wake_pop_ticket),
    .wake_push_valid(slice_wake_push_valid),
    .wake_push_queue(slice_wake_push_queue),
    .wake_push_ticket(slice_wake_push_ticket),
    .replay_valid(replay_valid[6]),
    .replay_index(replay_index[6]),
    .replay_dir(replay_dir[6]),
    .replay_queue(replay_queue[6]),
    .replay_warp(replay_warp[6]),
    .replay_tag(replay_tag[6]),
    .replay_data(replay_data[6]),
    .replay_ticket(replay_ticket[6]),
    .replay_take(replay_take[6]),
    .done_valid(done_valid[6]),
    .done_index(done_index[6]),
    .done_free(done_free[6])
  );

  qu_slice u_slice7 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[15:14]),
    .scan_out(scan_out[15:14]),
    .write_valid(slice_write_valid[7]),
    .write_row(slice_write_row[7]),
    .write_data(slice_write_data[7]),
    .read_valid(slice_read_valid[7]),
    .read_row(slice_read_row[7]),
    .read_data(slice_read_data[7]),
    .park_valid(park_valid[7]),
    .park_dir(park_dir[7]),
    .park_queue(park_queue[7]),
    .park_warp(park_warp[7]),
    .park_tag(park_tag[7]),
    .park_data(park_data[7]),
    .park_ticket(park_ticket[7]),
    .wake_pop_valid(slice_wake_pop_valid),
    .wake_pop_queue(slice_wake_pop_queue),
    .wake_pop_ticket(slice_wake_pop_ticket),
    .wake_push_valid(slice_wake_push_valid),
    .wake_push_queue(slice_wake_push_queue),
    .wake_push_ticket(slice_wake_push_ticket),
    .replay_valid(replay_valid[7]),
    .replay_index(replay_index[7]),
    .replay_dir(replay_dir[7]),
    .replay_queue(replay_queue[7]),
    .replay_warp(replay_warp[7]),
    .replay_tag(replay_tag[7]),
    .replay_data(replay_data[7]),
    .replay_ticket(replay_ticket[7]),
    .replay_take(replay_take[7]),
    .done_valid(done_valid[7]),
    .done_index(done_index[7]),
    .done_free(done_free[7])
  );

  // SCAN
  // Chains 16 to 19 are stitched in the layout, so their outputs are tied low here.
  assign scan_out[19:16] = 4'd0;

endmodule
