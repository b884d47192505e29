// Round-robin arbiter with a one-hot grant, the last winner taking lowest priority.
module qu_round_robin #(
  parameter int N = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [N-1:0] request,
  input  logic         advance,          // the grant was used: move the priority on
  output logic [N-1:0] grant
);

  logic [N-1:0] priority_mask;           // requesters above the last winner
  logic [N-1:0] masked;
  logic [N-1:0] masked_below;
  logic [N-1:0] request_below;
  logic         use_masked;

  // LOWER-BIT PREFIX OR
  // Built in log2(N) doubling steps so that synthesis starts from a shallow tree.
  always_comb begin
    masked = request & priority_mask;
    masked_below = masked << 1;
    request_below = request << 1;
    for (int step = 1; step < N; step = step * 2) begin
      masked_below = masked_below | (masked_below << step);
      request_below = request_below | (request_below << step);
    end
  end

  // GRANT
  assign use_masked = |masked;
  assign grant = use_masked ? (masked & ~masked_below) : (request & ~request_below);

  // PRIORITY UPDATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_mask <= '0;
    end else if (advance && |request) begin
      priority_mask <= use_masked ? masked_below : request_below;
    end
  end

endmodule
