// One 128 x 64 register-file macro with both ports on one clock.
module qu_sram_128x64 (
  input  logic        clk,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data          // SRAM output, valid in the cycle after the read edge
);

  fakeregfile_128x64 u_macro (
    .rdata_out (read_data),
    .raddr_in  (read_address),
    .ren_in    (read_enable),
    .rclk      (clk),
    .wclk      (clk),
    .wdata_in  (write_data),
    .wen_in    (write_enable),
    .wmask_in  ({64{1'b1}}),
    .waddr_in  (write_address)
  );

endmodule
