// Behavioural model of the thermal and droop sensor for simulation.
module thermal_droop_sensor (
  output logic        clk_out,
  output logic [11:0] code,
  output logic        code_valid,
  input  logic        cfg_enable,
  input  logic [1:0]  cfg_mode,
  input  logic [4:0]  cfg_trim
);

  logic [9:0] reading_count;

  initial begin
    clk_out = 1'b0;
    code = 12'd0;
    code_valid = 1'b0;
    reading_count = 10'd0;
  end

  // FREE-RUNNING 20 MHZ CLOCK
  always #25ns clk_out = ~clk_out;

  // READINGS
  // Configuration is sampled on the rising edge, and the outputs move 6 ns later.
  always @(posedge clk_out) begin
    code_valid <= #6ns cfg_enable;
    if (cfg_enable) begin
      code <= #6ns {cfg_mode, reading_count} ^ {7'd0, cfg_trim};
      reading_count <= reading_count + 10'd1;
    end else begin
      reading_count <= 10'd0;
    end
  end

endmodule
