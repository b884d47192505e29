// Behavioural model of the 128 x 64 register-file macro, with the pins of its LEF and Liberty views.
module fakeregfile_128x64 (
  output logic [63:0] rdata_out,
  input  logic [6:0]  raddr_in,
  input  logic        ren_in,
  input  logic        rclk,
  input  logic        wclk,
  input  logic [63:0] wdata_in,
  input  logic        wen_in,
  input  logic [63:0] wmask_in,
  input  logic [6:0]  waddr_in
);

  logic [63:0] memory [128];

  // WRITE PORT
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // READ PORT
  // A read and a write of one address on the same edge return the old word.
  // The output holds its last value while ren_in is low.
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

  // CHECKS
  // The slot store never reads a row on the edge that writes it, so a read beside a write of its
  // address is a read that no pop called for. The first 16 edges are not judged, because the
  // enables are not defined until the power-on reset has acted, and neither are unknown enables.
  // Scan shift drives the enables with shifted data, so its runs turn the check off with the
  // plusarg no_macro_checks.
  int unsigned edges = 0;
  bit checks_on;

  initial begin
    checks_on = !$test$plusargs("no_macro_checks");
  end

  always_ff @(posedge rclk) begin
    if (edges < 16) begin
      edges <= edges + 1;
    end
  end

  read_beside_write : assert property (@(posedge rclk)
    !checks_on || edges < 16 || $isunknown({ren_in, wen_in, raddr_in, waddr_in}) || !(ren_in && wen_in && raddr_in == waddr_in));

endmodule
