// Return path: delays both decision lanes to meet the SRAM data, then drives the ports' result buses.
module qu_pop_crossbar import qu_pkg::*; (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [2:0]  read_slice,        // from the sequencer with pop_lane_* (end of cycle 3)
  input  logic        push_lane_valid,
  input  logic [2:0]  push_lane_port,
  input  logic [1:0]  push_lane_kind,
  input  logic [1:0]  push_lane_status,
  input  logic        push_lane_replay,
  input  logic        push_lane_may_park,
  input  logic [4:0]  push_lane_queue,
  input  logic [5:0]  push_lane_warp,
  input  logic [7:0]  push_lane_tag,
  input  logic [63:0] push_lane_data,
  input  logic [TICKET_W-1:0] push_lane_ticket,
  input  logic [$clog2(WAITERS)-1:0] push_lane_index,
  input  logic        pop_lane_valid,
  input  logic [2:0]  pop_lane_port,
  input  logic [1:0]  pop_lane_kind,
  input  logic [1:0]  pop_lane_status,
  input  logic        pop_lane_replay,
  input  logic        pop_lane_may_park,
  input  logic [4:0]  pop_lane_queue,
  input  logic [5:0]  pop_lane_warp,
  input  logic [7:0]  pop_lane_tag,
  input  logic        pop_lane_read,
  input  logic [TICKET_W-1:0] pop_lane_ticket,
  input  logic [$clog2(WAITERS)-1:0] pop_lane_index,
  input  logic [CORES-1:0][63:0] slice_read_data,   // slice output registers (end of cycle 6)
  // per-port results, driven from the centre result registers (end of cycle 7), captured by the ports
  output logic [CORES-1:0]        result_valid,
  output logic [CORES-1:0][1:0]   result_kind,
  output logic [CORES-1:0][1:0]   result_status,
  output logic [CORES-1:0]        result_replay,
  output logic [CORES-1:0]        result_may_park,
  output logic [CORES-1:0]        result_dir,
  output logic [CORES-1:0][4:0]   result_queue,
  output logic [CORES-1:0][5:0]   result_warp,
  output logic [CORES-1:0][7:0]   result_tag,
  output logic [CORES-1:0][63:0]  result_data,
  output logic [CORES-1:0][TICKET_W-1:0] result_ticket,
  output logic [CORES-1:0][$clog2(WAITERS)-1:0] result_index
);

  localparam int INDEX_W = $clog2(WAITERS);
  localparam int INFO_W = 2 + 2 + 1 + 1 + 5 + 6 + 8 + TICKET_W + INDEX_W;
  localparam int STAGES = 3;             // cycles 4, 5 and 6

  // ---------------------------------------------------------------- DELAY STAGES

  logic [INFO_W-1:0] push_info;
  logic [INFO_W-1:0] pop_info;

  assign push_info = {push_lane_kind, push_lane_status, push_lane_replay, push_lane_may_park, push_lane_queue,
                      push_lane_warp, push_lane_tag, push_lane_ticket, push_lane_index};
  assign pop_info = {pop_lane_kind, pop_lane_status, pop_lane_replay, pop_lane_may_park, pop_lane_queue,
                     pop_lane_warp, pop_lane_tag, pop_lane_ticket, pop_lane_index};

  logic [STAGES-1:0]             push_stage_valid;
  logic [STAGES-1:0][2:0]        push_stage_port;
  logic [STAGES-1:0][INFO_W-1:0] push_stage_info;
  logic [STAGES-1:0][63:0]       push_stage_data;
  logic [STAGES-1:0]             pop_stage_valid;
  logic [STAGES-1:0][2:0]        pop_stage_port;
  logic [STAGES-1:0][INFO_W-1:0] pop_stage_info;
  logic [STAGES-1:0]             pop_stage_read;
  logic [STAGES-1:0][2:0]        pop_stage_slice;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_stage_valid <= '0;
      pop_stage_valid <= '0;
      pop_stage_read <= '0;
    end else begin
      push_stage_valid <= {push_stage_valid[STAGES-2:0], push_lane_valid};
      pop_stage_valid <= {pop_stage_valid[STAGES-2:0], pop_lane_valid};
      pop_stage_read <= {pop_stage_read[STAGES-2:0], pop_lane_valid && pop_lane_read};
    end
  end

  always_ff @(posedge clk) begin
    push_stage_port <= {push_stage_port[STAGES-2:0], push_lane_port};
    push_stage_info <= {push_stage_info[STAGES-2:0], push_info};
    push_stage_data <= {push_stage_data[STAGES-2:0], push_lane_data};
    pop_stage_port <= {pop_stage_port[STAGES-2:0], pop_lane_port};
    pop_stage_info <= {pop_stage_info[STAGES-2:0], pop_info};
    pop_stage_slice <= {pop_stage_slice[STAGES-2:0], read_slice};
  end

  // ---------------------------------------------------------------- CYCLE 7: RESULT REGISTERS

  logic [63:0]       pop_read_data;
  logic [CORES-1:0]  push_target;        // one-hot port of each lane, valid included
  logic [CORES-1:0]  pop_target;
  logic [INFO_W-1:0] push_result_info;
  logic [63:0]       push_result_data;
  logic [INFO_W-1:0] pop_result_info;
  logic [63:0]       pop_result_data;

  // Pop data is zero for every pop result that read nothing.
  always_comb begin
    pop_read_data = '0;
    for (int k = 0; k < CORES; k++) begin
      pop_read_data = pop_read_data | (slice_read_data[k] & {64{pop_stage_read[STAGES-1] && pop_stage_slice[STAGES-1] == k[2:0]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_target <= '0;
      pop_target <= '0;
    end else begin
      for (int p = 0; p < CORES; p++) begin
        push_target[p] <= push_stage_valid[STAGES-1] && push_stage_port[STAGES-1] == p[2:0];
        pop_target[p] <= pop_stage_valid[STAGES-1] && pop_stage_port[STAGES-1] == p[2:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    push_result_info <= push_stage_info[STAGES-1];
    push_result_data <= push_stage_data[STAGES-1];
    pop_result_info <= pop_stage_info[STAGES-1];
    pop_result_data <= pop_read_data;
  end

  // ---------------------------------------------------------------- CYCLE 8: PORT RESULT BUSES

  // A port is granted at most once per cycle, so at most one lane targets it.
  always_comb begin
    for (int p = 0; p < CORES; p++) begin
      result_valid[p] = push_target[p] || pop_target[p];
      result_dir[p] = !push_target[p];
      {result_kind[p], result_status[p], result_replay[p], result_may_park[p], result_queue[p],
       result_warp[p], result_tag[p], result_ticket[p], result_index[p]} = push_target[p] ? push_result_info : pop_result_info;
      result_data[p] = push_target[p] ? push_result_data : pop_result_data;
    end
  end

  // ---------------------------------------------------------------- CHECKS
  // Checks start once the reset has acted, because the state before it is unknown.
  logic reset_applied = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_applied <= 1'b1;
    end
  end

  one_lane_per_port: assert property (@(posedge clk) disable iff (!rst_n || !reset_applied) (push_target & pop_target) == '0);

endmodule
