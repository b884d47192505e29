// Deliberately broken ring node: no event flit is counted while the ring domain is in reset.
module qu_ring_client import qu_pkg::*; (
  input  logic        ring_clk,
  input  logic        ring_rst_n,        // synchronized in the ring domain
  input  logic        clk,
  input  logic        rst_n,             // synchronized in the core domain
  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,
  // core-domain registers
  output logic [4:0]  cluster_id,
  output logic [4:0]  count_queue,
  input  logic [6:0]  count_value,
  input  logic        count_push,
  input  logic        count_pop,
  input  logic        count_park,
  input  logic        count_park2,
  input  logic [7:0]  count_retry,       // one bit per port
  input  logic        count_refuse,
  input  logic        count_event,
  input  logic        count_discard,
  // sensor (ring-domain side of the sensor crossings, beside the sensor)
  input  logic [11:0] sensor_code,       // held, qualified by sensor_toggle
  input  logic        sensor_toggle,     // from the sensor domain, synchronized here
  output logic [7:0]  sensor_cfg,        // held, qualified by cfg_toggle
  output logic        cfg_toggle,
  input  logic        cfg_ack_toggle,    // from the sensor domain, synchronized here
  input  logic        raw_rst_n,         // rst_n port, for the "core in reset" status (synchronized inside)
  input  logic        raw_ring_rst_n     // ring_rst_n port, for the core-side handshake reset (synchronized inside)
);

  localparam logic [31:0] ID_VALUE = 32'h5155_0100;

  localparam logic [1:0] RING_OK = 2'd0;
  localparam logic [1:0] RING_ERROR = 2'd1;
  localparam logic [1:0] RING_BUSY = 2'd2;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_SENSOR_CODE = 12'h010;
  localparam logic [11:0] ADDR_SENSOR_CFG = 12'h014;
  localparam logic [11:0] ADDR_CLUSTER_ID = 12'h100;

  // ======================================================================
  // RESETS ACROSS THE TWO DOMAINS
  // ======================================================================

  // Each domain sees the other's reset through a synchronizer that also synchronizes assertion,
  // so the handshake flops of a running domain all enter reset on one edge.
  logic core_reset_ring_n;               // rst_n, in the ring domain
  logic ring_reset_core_n;               // ring_rst_n, in the core domain

  qu_reset_sync #(
    .SYNC_ASSERT(1)
  ) u_core_reset_sync (
    .clk(ring_clk),
    .rst_n_in(raw_rst_n),
    .test_mode(1'b0),
    .rst_n_out(core_reset_ring_n)
  );

  qu_reset_sync #(
    .SYNC_ASSERT(1)
  ) u_ring_reset_sync (
    .clk(clk),
    .rst_n_in(raw_ring_rst_n),
    .test_mode(1'b0),
    .rst_n_out(ring_reset_core_n)
  );

  logic core_link_rst_n;
  logic ring_link_rst_n;

  assign core_link_rst_n = rst_n && ring_reset_core_n;
  assign ring_link_rst_n = ring_rst_n && core_reset_ring_n;

  // Link readiness, sent back so that each source toggle is cleared only while its receiver is
  // held in reset.
  logic core_link_ready;
  logic ring_link_ready;
  logic core_ready_ring;                 // core side of the access link, seen in the ring domain
  logic ring_ready_core;                 // ring side of the access link, seen in the core domain

  always_ff @(posedge clk) begin
    core_link_ready <= core_link_rst_n;
  end

  always_ff @(posedge ring_clk) begin
    ring_link_ready <= ring_link_rst_n;
  end

  qu_sync #(
    .WIDTH(1)
  ) u_core_ready_sync (
    .clk(ring_clk),
    .rst_n(1'b1),
    .d(core_link_ready),
    .q(core_ready_ring)
  );

  qu_sync #(
    .WIDTH(1)
  ) u_ring_ready_sync (
    .clk(clk),
    .rst_n(1'b1),
    .d(ring_link_ready),
    .q(ring_ready_core)
  );

  logic core_usable;

  assign core_usable = core_reset_ring_n && core_ready_ring;

  // ======================================================================
  // RING PIPELINE
  // ======================================================================

  // Eight word stages, so that every word leaves exactly eight cycles after it arrives. Requests are
  // decided with the header in stage 1 and the payload in stage 0, and core-domain answers are
  // completed between stages 6 and 7.
  logic [7:0]       word_valid;
  logic [7:0][31:0] word_data;
  logic             header_first;        // stage 0 holds a header
  logic             header_second;       // stage 1 holds a header
  logic [7:1]       occupy_tag;          // payload of a core-domain request
  logic [6:1]       read_tag;            // payload of a core-domain read sent to the core side
  logic [6:2]       status_tag;          // header of a core-domain access sent to the core side

  // Header fields
  logic [31:0] header;
  logic        request;
  logic        take;
  logic        write;
  logic [11:0] address;
  logic        payload_present;

  assign header = word_data[1];
  assign request = word_valid[1] && header_second && !header[31];
  assign take = request && header[29:24] == 6'd0;
  assign write = header[30];
  assign address = header[23:12];
  assign payload_present = word_valid[0];

  // Address decode
  logic select_id;
  logic select_status;
  logic select_code;
  logic select_cfg;
  logic select_cluster;
  logic select_counter;
  logic select_queue;
  logic select_core;
  logic select_ring;
  logic permitted;

  assign select_id = address == ADDR_ID;
  assign select_status = address == ADDR_STATUS;
  assign select_code = address == ADDR_SENSOR_CODE;
  assign select_cfg = address == ADDR_SENSOR_CFG;
  assign select_cluster = address == ADDR_CLUSTER_ID;
  assign select_counter = address[11:5] == 7'h08 && address[1:0] == 2'd0;
  assign select_queue = address[11:7] == 5'h04 && address[1:0] == 2'd0;
  assign select_core = select_counter || select_queue;
  assign select_ring = select_id || select_status || select_code || select_cfg;
  assign permitted = write ? (select_cfg || select_cluster) : (select_ring || select_core);

  // Decision
  logic       outstanding;
  logic       access_waiting;
  logic [1:0] status;
  logic       launch;
  logic       core_request;
  logic       ring_read;
  logic       cfg_write;

  assign outstanding = (|occupy_tag) || access_waiting;
  assign core_request = take && !outstanding && payload_present && permitted && select_core;
  assign launch = core_request && core_usable;
  assign ring_read = take && !outstanding && payload_present && !write && select_ring;
  assign cfg_write = take && !outstanding && payload_present && write && select_cfg;

  always_comb begin
    if (outstanding) begin
      status = RING_BUSY;
    end else if (!payload_present || !permitted) begin
      status = RING_ERROR;
    end else if (select_core && !core_usable) begin
      status = RING_ERROR;
    end else begin
      status = RING_OK;
    end
  end

  // Ring-domain registers
  logic [7:0]  cfg_value;
  logic [11:0] last_code;
  logic [7:0]  reading_count;
  logic        reading_seen;
  logic [31:0] ring_read_data;

  always_comb begin
    ring_read_data = ID_VALUE;
    if (select_status) begin
      ring_read_data = {30'd0, reading_seen, !core_reset_ring_n};
    end else if (select_code) begin
      ring_read_data = {8'd0, reading_count, 4'd0, last_code};
    end else if (select_cfg) begin
      ring_read_data = {24'd0, cfg_value};
    end
  end

  // Words entering stages 1 and 2
  logic [31:0] header_out;
  logic [31:0] payload_out;

  always_comb begin
    header_out = header;
    if (take) begin
      header_out = {1'b1, write, header[29:24], address, 10'd0, status};
    end else if (request) begin
      header_out[29:24] = header[29:24] - 6'd1;
    end
  end

  always_comb begin
    payload_out = word_data[0];
    if (take && !write && !launch) begin
      payload_out = ring_read ? ring_read_data : 32'd0;
    end
  end

  // Words leaving stage 7
  logic        access_done;
  logic [31:0] core_read_data;
  logic [31:0] last_word;

  always_comb begin
    last_word = word_data[6];
    if (status_tag[6]) begin
      last_word[1:0] = access_done ? RING_OK : RING_ERROR;
    end else if (read_tag[6]) begin
      last_word = access_done ? core_read_data : 32'd0;
    end
  end

  // Stage registers
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      word_valid <= '0;
      header_first <= 1'b0;
      header_second <= 1'b0;
      occupy_tag <= '0;
      read_tag <= '0;
      status_tag <= '0;
    end else begin
      word_valid <= {word_valid[6:0], ring_in_valid};
      header_first <= ring_in_valid && !(word_valid[0] && header_first);
      header_second <= header_first;
      occupy_tag <= {occupy_tag[6:1], core_request};
      read_tag <= {read_tag[5:1], launch && !write};
      status_tag <= {status_tag[5:2], launch};
    end
  end

  always_ff @(posedge ring_clk) begin
    word_data[0] <= ring_in_data;
    word_data[1] <= header_second ? payload_out : word_data[0];
    word_data[2] <= header_second ? header_out : word_data[1];
    word_data[6:3] <= word_data[5:2];
    word_data[7] <= last_word;
  end

  // The reset asserts at once, so no word leaves at an edge while ring_rst_n is low.
  assign ring_out_valid = word_valid[7] & ring_rst_n;
  assign ring_out_data = word_data[7];

  // ======================================================================
  // CORE ACCESS, RING SIDE
  // ======================================================================

  logic       request_toggle;
  logic       ack_toggle;
  logic       ack_sync;
  logic [5:0] held_address;              // byte address bits 9 and 6 to 2
  logic       held_write;
  logic [4:0] held_data;                 // only CLUSTER_ID is writable in the core domain
  logic [31:0] read_data;                // core side, held until the next access

  qu_sync #(
    .WIDTH(1)
  ) u_ack_sync (
    .clk(ring_clk),
    .rst_n(1'b1),
    .d(ack_toggle),
    .q(ack_sync)
  );

  // The request toggle returns to 0 only while the core side is seen in reset, so that clearing it
  // can never look like a request there.
  always_ff @(posedge ring_clk) begin
    if (!core_usable) begin
      request_toggle <= 1'b0;
    end else if (launch) begin
      request_toggle <= !request_toggle;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (launch) begin
      held_address <= {address[9], address[6:2]};
      held_write <= write;
      held_data <= word_data[0][4:0];
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_link_rst_n || !core_usable) begin
      access_waiting <= 1'b0;
      access_done <= 1'b0;
    end else if (launch) begin
      access_waiting <= 1'b1;
      access_done <= 1'b0;
    end else if (access_waiting && ack_sync == request_toggle) begin
      access_waiting <= 1'b0;
      access_done <= 1'b1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (access_waiting && ack_sync == request_toggle) begin
      core_read_data <= read_data;
    end
  end

  // ======================================================================
  // CORE ACCESS, CORE SIDE
  // ======================================================================

  logic       request_sync;
  logic       request_seen;
  logic       access_first;
  logic       access_second;
  logic [5:0] access_address;
  logic       access_write;
  logic [4:0] access_data;
  logic [6:0] queue_count;

  qu_sync #(
    .WIDTH(1)
  ) u_request_sync (
    .clk(clk),
    .rst_n(1'b1),
    .d(request_toggle),
    .q(request_sync)
  );

  // The held request is stable from the toggle onwards, so it is taken as soon as the
  // synchronized toggle moves.
  always_ff @(posedge clk) begin
    if (!core_link_rst_n) begin
      request_seen <= 1'b0;
      access_first <= 1'b0;
      access_second <= 1'b0;
      access_address <= 6'd0;
      access_write <= 1'b0;
      access_data <= 5'd0;
    end else begin
      request_seen <= request_sync;
      access_first <= request_sync != request_seen;
      access_second <= access_first;
      if (request_sync != request_seen) begin
        access_address <= held_address;
        access_write <= held_write;
        access_data <= held_data;
      end
    end
  end

  assign count_queue = access_address[4:0];

  always_ff @(posedge clk) begin
    queue_count <= count_value;
  end

  // Counter file
  localparam int COUNTERS = 7;           // PUSH_COUNT to NET_DISCARDS, in address order

  logic        push_pulse;
  logic        pop_pulse;
  logic [1:0]  park_pulses;
  logic [7:0]  retry_pulses;
  logic        refuse_pulse;
  logic        event_pulse;
  logic        discard_pulse;
  logic [1:0]  park_amount;
  logic [3:0]  retry_amount;
  logic [3:0]  retry_sum;

  always_comb begin
    retry_sum = 4'd0;
    for (int port = 0; port < CORES; port++) begin
      retry_sum = retry_sum + 4'(retry_pulses[port]);
    end
  end

  // The pulses come from across the spine, so they are registered before any logic.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_pulse <= 1'b0;
      pop_pulse <= 1'b0;
      park_pulses <= 2'd0;
      retry_pulses <= 8'd0;
      refuse_pulse <= 1'b0;
      event_pulse <= 1'b0;
      discard_pulse <= 1'b0;
      park_amount <= 2'd0;
      retry_amount <= 4'd0;
    end else begin
      push_pulse <= count_push;
      pop_pulse <= count_pop;
      park_pulses <= {count_park2, count_park};
      retry_pulses <= count_retry;
      refuse_pulse <= count_refuse;
      event_pulse <= count_event && ring_reset_core_n;
      discard_pulse <= count_discard;
      park_amount <= 2'(park_pulses[0]) + 2'(park_pulses[1]);
      retry_amount <= retry_sum;
    end
  end

  // Each counter is two 16-bit halves with the carry between them registered, so that no
  // increment runs over 32 bits in one cycle.
  logic [COUNTERS-1:0][3:0]  count_amount;
  logic [COUNTERS-1:0][15:0] count_low;
  logic [COUNTERS-1:0][15:0] count_high;
  logic [COUNTERS-1:0]       count_carry;
  logic [COUNTERS-1:0][16:0] low_sum;

  assign count_amount[0] = 4'(push_pulse);
  assign count_amount[1] = 4'(pop_pulse);
  assign count_amount[2] = 4'(park_amount);
  assign count_amount[3] = retry_amount;
  assign count_amount[4] = 4'(refuse_pulse);
  assign count_amount[5] = 4'(event_pulse);
  assign count_amount[6] = 4'(discard_pulse);

  always_comb begin
    for (int k = 0; k < COUNTERS; k++) begin
      low_sum[k] = 17'(count_low[k]) + 17'(count_amount[k]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_low <= '0;
      count_high <= '0;
      count_carry <= '0;
    end else begin
      for (int k = 0; k < COUNTERS; k++) begin
        count_low[k] <= low_sum[k][15:0];
        count_carry[k] <= low_sum[k][16];
        count_high[k] <= count_high[k] + 16'(count_carry[k]);
      end
    end
  end

  // Cluster identifier, the only writable core-domain register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cluster_id <= 5'd0;
    end else if (access_second && access_write) begin
      cluster_id <= access_data;
    end
  end

  // Read data and acknowledge
  // A counter's lower half is read in the first access cycle and its upper half in the second,
  // when any carry pending at the first has reached it, so the two halves are of one count.
  logic [15:0] low_value;
  logic [15:0] high_value;

  always_comb begin
    low_value = {11'd0, cluster_id} & {16{access_address[2:0] == 3'd0}};
    high_value = 16'd0;
    for (int k = 0; k < COUNTERS; k++) begin
      low_value = low_value | (count_low[k] & {16{access_address[2:0] == 3'(k + 1)}});
      high_value = high_value | (count_high[k] & {16{access_address[2:0] == 3'(k + 1)}});
    end
  end

  always_ff @(posedge clk) begin
    if (access_first && !access_address[5]) begin
      read_data[15:0] <= low_value;
    end else if (access_second && access_address[5]) begin
      read_data[15:0] <= {9'd0, queue_count};
    end
    if (access_second) begin
      read_data[31:16] <= access_address[5] ? 16'd0 : high_value;
    end
  end

  // The acknowledge toggle returns to 0 only while the ring side is seen in reset.
  always_ff @(posedge clk) begin
    if (!ring_ready_core) begin
      ack_toggle <= 1'b0;
    end else if (access_second) begin
      ack_toggle <= !ack_toggle;
    end
  end

  // ======================================================================
  // SENSOR READINGS AND CONFIGURATION
  // ======================================================================

  // The sensor domain is reset from ring_rst_n as well, with its assertion taken at once, so it is
  // in reset whenever this side is and both toggles may be cleared with the ring reset.
  logic reading_sync;
  logic reading_toggle;
  logic new_reading;

  qu_sync #(
    .WIDTH(1)
  ) u_reading_sync (
    .clk(ring_clk),
    .rst_n(1'b1),
    .d(sensor_toggle),
    .q(reading_sync)
  );

  assign new_reading = reading_sync != reading_toggle;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      reading_toggle <= 1'b0;
      last_code <= 12'd0;
      reading_count <= 8'd0;
      reading_seen <= 1'b0;
    end else if (new_reading) begin
      reading_toggle <= reading_sync;
      last_code <= sensor_code;
      reading_count <= reading_count + 8'd1;
      reading_seen <= 1'b1;
    end
  end

  logic cfg_ack_sync;
  logic cfg_send;

  qu_sync #(
    .WIDTH(1)
  ) u_cfg_ack_sync (
    .clk(ring_clk),
    .rst_n(1'b1),
    .d(cfg_ack_toggle),
    .q(cfg_ack_sync)
  );

  // Writes that arrive while a value is crossing are merged, and the last one is sent next.
  assign cfg_send = cfg_toggle == cfg_ack_sync && cfg_value != sensor_cfg;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      cfg_value <= 8'd0;
      sensor_cfg <= 8'd0;
      cfg_toggle <= 1'b0;
    end else begin
      if (cfg_write) begin
        cfg_value <= word_data[0][7:0];
      end
      if (cfg_send) begin
        sensor_cfg <= cfg_value;
        cfg_toggle <= !cfg_toggle;
      end
    end
  end

endmodule
