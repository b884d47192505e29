// Sensor-clock logic: configuration receiver and reading capture.
module qu_sensor_if import qu_pkg::*; (
  input  logic        sensor_clk,        // from qu_clock_mux (ring_clk in test_mode)
  input  logic        sensor_rst_n,      // synchronized in the sensor domain
  input  logic [11:0] code,
  input  logic        code_valid,
  output logic        cfg_enable,
  output logic [1:0]  cfg_mode,
  output logic [4:0]  cfg_trim,
  output logic [11:0] sensor_code,       // held until the next toggle
  output logic        sensor_toggle,
  input  logic [7:0]  sensor_cfg,
  input  logic        cfg_toggle,        // from the ring domain, synchronized here
  output logic        cfg_ack_toggle
);

  // CONFIGURATION HANDSHAKE
  logic cfg_toggle_sync;
  logic cfg_seen;
  logic cfg_update;

  qu_sync #(
    .WIDTH(1)
  ) u_cfg_sync (
    .clk(sensor_clk),
    .rst_n(1'b1),
    .d(cfg_toggle),
    .q(cfg_toggle_sync)
  );

  assign cfg_update = cfg_toggle_sync != cfg_seen;

  // sensor_cfg has been stable since cfg_toggle moved, two stages ago.
  always_ff @(posedge sensor_clk) begin
    if (!sensor_rst_n) begin
      cfg_seen <= 1'b0;
      cfg_enable <= 1'b0;
      cfg_mode <= 2'd0;
      cfg_trim <= 5'd0;
    end else if (cfg_update) begin
      cfg_seen <= cfg_toggle_sync;
      cfg_enable <= sensor_cfg[0];
      cfg_mode <= sensor_cfg[2:1];
      cfg_trim <= sensor_cfg[7:3];
    end
  end

  assign cfg_ack_toggle = cfg_seen;

  // READING CAPTURE
  // The ring side takes each code within 4 ring_clk cycles of the toggle, well inside the sensor's
  // 50 ns reading period, so the code needs no acknowledge.
  always_ff @(posedge sensor_clk) begin
    if (!sensor_rst_n) begin
      sensor_code <= 12'd0;
      sensor_toggle <= 1'b0;
    end else if (code_valid) begin
      sensor_code <= code;
      sensor_toggle <= !sensor_toggle;
    end
  end

endmodule
