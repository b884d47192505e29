// Hardened queue slice: slot storage for every eighth slot and the waiter table of one core.
module qu_slice #(
  parameter int WAITERS = qu_pkg::WAITERS
) (
  input  logic        clk,
  input  logic        rst_n,             // synchronous, from the top's reset synchronizer
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out,
  // slot store (from the push crossbar; captured in the slice input registers at the end of cycle 4)
  input  logic        write_valid,
  input  logic [7:0]  write_row,
  input  logic [63:0] write_data,
  input  logic        read_valid,
  input  logic [7:0]  read_row,
  output logic [63:0] read_data,         // registered, valid in cycle 7 for a read captured at the end of 4
  // waiter table of core k (from / to port k)
  input  logic        park_valid,
  input  logic        park_dir,
  input  logic [4:0]  park_queue,
  input  logic [5:0]  park_warp,
  input  logic [7:0]  park_tag,
  input  logic [63:0] park_data,
  input  logic [9:0]  park_ticket,
  input  logic        wake_pop_valid,
  input  logic [4:0]  wake_pop_queue,
  input  logic [9:0]  wake_pop_ticket,
  input  logic        wake_push_valid,
  input  logic [4:0]  wake_push_queue,
  input  logic [9:0]  wake_push_ticket,
  output logic        replay_valid,      // registered
  output logic [$clog2(WAITERS)-1:0] replay_index,
  output logic        replay_dir,
  output logic [4:0]  replay_queue,
  output logic [5:0]  replay_warp,
  output logic [7:0]  replay_tag,
  output logic [63:0] replay_data,
  output logic [9:0]  replay_ticket,
  input  logic        replay_take,
  input  logic        done_valid,
  input  logic [$clog2(WAITERS)-1:0] done_index,
  input  logic        done_free
);

  // Chains are stitched after placement.
  assign scan_out = '0;

  // The reset is registered here, a cycle behind the top, because it fans out to every
  // control flop of the slice and would not fit the input budget. In test_mode the register is
  // bypassed, so that the tester drives the slice's reset directly, as it does the top's.
  logic rst_n_registered;
  logic slice_rst_n;

  always_ff @(posedge clk) begin
    rst_n_registered <= rst_n;
  end

  assign slice_rst_n = test_mode ? rst_n : rst_n_registered;

  qu_slot_store u_store (
    .clk         (clk),
    .rst_n       (slice_rst_n),
    .write_valid (write_valid),
    .write_row   (write_row),
    .write_data  (write_data),
    .read_valid  (read_valid),
    .read_row    (read_row),
    .read_data   (read_data)
  );

  qu_waiter_table #(
    .WAITERS (WAITERS)
  ) u_waiters (
    .clk              (clk),
    .rst_n            (slice_rst_n),
    .test_enable      (scan_en),
    .park_valid       (park_valid),
    .park_dir         (park_dir),
    .park_queue       (park_queue),
    .park_warp        (park_warp),
    .park_tag         (park_tag),
    .park_data        (park_data),
    .park_ticket      (park_ticket),
    .wake_pop_valid   (wake_pop_valid),
    .wake_pop_queue   (wake_pop_queue),
    .wake_pop_ticket  (wake_pop_ticket),
    .wake_push_valid  (wake_push_valid),
    .wake_push_queue  (wake_push_queue),
    .wake_push_ticket (wake_push_ticket),
    .replay_valid     (replay_valid),
    .replay_index     (replay_index),
    .replay_dir       (replay_dir),
    .replay_queue     (replay_queue),
    .replay_warp      (replay_warp),
    .replay_tag       (replay_tag),
    .replay_data      (replay_data),
    .replay_ticket    (replay_ticket),
    .replay_take      (replay_take),
    .done_valid       (done_valid),
    .done_index       (done_index),
    .done_free        (done_free)
  );

endmodule
