// Receive buffer for net_in: assembles remote pushes for the sequencer and returns flit credits.
module qu_net_ingress import qu_pkg::*; (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        net_in_valid,
  input  logic [63:0] net_in_flit,
  output logic        net_in_credit,
  output logic        remote_valid,
  output logic [4:0]  remote_source,
  output logic [4:0]  remote_queue,
  output logic [63:0] remote_data,
  input  logic        remote_taken,
  output logic        count_discard
);

  localparam int FILL_W = $clog2(NET_IN_DEPTH + 1);
  localparam int DELAY_W = $clog2(NET_GRANT_DELAY);

  // ---------------------------------------------------------------- INPUT REGISTER

  logic        in_valid;
  logic [63:0] in_flit;
  logic        in_header;              // a push header from a known cluster

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= net_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_flit <= net_in_flit;
  end

  assign in_header = in_flit[63:60] == FLIT_PUSH && in_flit[59:55] < 5'(CLUSTERS);

  // ---------------------------------------------------------------- FLIT BUFFER

  // Entry 0 is always the oldest flit, so a header and its data sit in entries 0 and 1.
  logic [NET_IN_DEPTH-1:0][63:0] entry_flit;
  logic [NET_IN_DEPTH-1:0]       entry_header;
  logic [FILL_W-1:0]             fill;
  logic                          discard;
  logic [1:0]                    shift;
  logic [FILL_W-1:0]             kept;

  assign remote_valid = fill >= FILL_W'(2) && entry_header[0];
  assign discard = fill != '0 && !entry_header[0];
  assign shift = remote_taken ? 2'd2 : {1'b0, discard};
  assign kept = fill - FILL_W'(shift);

  assign remote_source = entry_flit[0][59:55];
  assign remote_queue = entry_flit[0][54:50];
  assign remote_data = entry_flit[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill <= '0;
    end else begin
      fill <= kept + FILL_W'(in_valid);
    end
  end

  logic [NET_IN_DEPTH-1:0][63:0] moved_flit;
  logic [NET_IN_DEPTH-1:0]       moved_header;

  always_comb begin
    case (shift)
      2'd1: begin
        moved_flit = entry_flit >> 64;
        moved_header = entry_header >> 1;
      end
      2'd2: begin
        moved_flit = entry_flit >> 128;
        moved_header = entry_header >> 2;
      end
      default: begin
        moved_flit = entry_flit;
        moved_header = entry_header;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < NET_IN_DEPTH; i++) begin
      if (in_valid && FILL_W'(i) == kept) begin
        entry_flit[i] <= in_flit;
        entry_header[i] <= in_header;
      end else begin
        entry_flit[i] <= moved_flit[i];
        entry_header[i] <= moved_header[i];
      end
    end
  end

  // ---------------------------------------------------------------- CREDITS

  // The whole depth is owed at reset and granted once the start delay has run out, one pulse
  // per cycle. net_in_credit stays low for exactly NET_GRANT_DELAY cycles after the release of
  // rst_n, which covers the release skew allowed between this unit and its partner.
  logic [DELAY_W-1:0] start_delay;
  logic [FILL_W-1:0]  owed;
  logic               grant;
  logic               credit_held;       // net_in_credit before the reset gate

  assign grant = start_delay == '0 && owed != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_delay <= DELAY_W'(NET_GRANT_DELAY - 1);
      owed <= FILL_W'(NET_IN_DEPTH);
      credit_held <= 1'b0;
      count_discard <= 1'b0;
    end else begin
      if (start_delay != '0) begin
        start_delay <= start_delay - 1'b1;
      end
      owed <= owed + FILL_W'(shift) - FILL_W'(grant);
      credit_held <= grant;
      count_discard <= discard;
    end
  end

  // The reset asserts at once, so no credit pulse is seen at an edge while rst_n is low.
  assign net_in_credit = credit_held & rst_n;

  // ---------------------------------------------------------------- CHECKS
  // Checks start once the reset has acted, because the state before it is unknown.
  logic reset_applied = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_applied <= 1'b1;
    end
  end

  taken_when_offered: assert property (@(posedge clk) disable iff (!rst_n || !reset_applied) !remote_taken || remote_valid);
  no_overflow: assert property (@(posedge clk) disable iff (!rst_n || !reset_applied) !in_valid || kept < FILL_W'(NET_IN_DEPTH));
  owed_in_range: assert property (@(posedge clk) disable iff (!rst_n || !reset_applied) owed <= FILL_W'(NET_IN_DEPTH));

endmodule
