// Thermal and droop sensor macro, ports only.
module thermal_droop_sensor (
  output logic        clk_out,
  output logic [11:0] code,
  output logic        code_valid,
  input  logic        cfg_enable,
  input  logic [1:0]  cfg_mode,
  input  logic [4:0]  cfg_trim
);
endmodule
