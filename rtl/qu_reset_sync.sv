// Reset synchronizer, released on the second clock edge.
module qu_reset_sync #(
  parameter bit SYNC_ASSERT = 0          // 0: asynchronous assertion, synchronous release; 1: both synchronized
) (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,                // in test_mode the output follows rst_n_in directly
  output logic rst_n_out
);

  logic stage1_q;
  logic stage2_q;

  // SYNCHRONIZER STAGES
  if (SYNC_ASSERT) begin : g_sync_assert
    // A foreign reset is sampled like data, so that every flop behind it leaves and enters reset
    // on the same edge of this clock.
    always_ff @(posedge clk) begin
      stage1_q <= rst_n_in;
      stage2_q <= stage1_q;
    end
  end else begin : g_async_assert
    always_ff @(posedge clk or negedge rst_n_in) begin
      if (!rst_n_in) begin
        stage1_q <= 1'b0;
        stage2_q <= 1'b0;
      end else begin
        stage1_q <= 1'b1;
        stage2_q <= stage1_q;
      end
    end
  end

  // SCAN BYPASS
  assign rst_n_out = test_mode ? rst_n_in : stage2_q;

endmodule
