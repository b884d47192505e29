// Small FIFO for the new requests of one port, sized by the port's request credits.
module qu_request_buffer #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,   // clock-gate test enable (scan_en)
  input  logic             write,
  input  logic [WIDTH-1:0] write_data,
  input  logic             read,          // head consumed this cycle
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data
);

  localparam int PTR_W = $clog2(DEPTH);

  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic [PTR_W-1:0]            write_ptr;
  logic [PTR_W-1:0]            read_ptr;
  logic [PTR_W:0]              fill;

  assign head_valid = fill != '0;
  assign head_data = entry[read_ptr];

  // STORAGE
  // Entries carry no reset, because the fill count qualifies them. Each is written through a
  // clock gate, which saves a hold multiplexer on every bit.
  for (genvar i = 0; i < DEPTH; i++) begin : gen_entry
    logic             write_clk;
    logic [WIDTH-1:0] stored;

    qu_clock_gate u_gate (
      .clk         (clk),
      .enable      (write && write_ptr == PTR_W'(i)),
      .test_enable (test_enable),
      .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk) begin
      stored <= write_data;
    end

    assign entry[i] = stored;
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      fill <= '0;
    end else begin
      if (write) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (read) begin
        read_ptr <= read_ptr + 1'b1;
      end
      if (write && !read) begin
        fill <= fill + 1'b1;
      end else if (read && !write) begin
        fill <= fill - 1'b1;
      end
    end
  end

  // CHECKS
  // Checks start once the reset has acted, because the state before it is unknown.
  logic reset_applied = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_applied <= 1'b1;
    end
  end

  no_overflow: assert property (@(posedge clk) disable iff (!rst_n || !reset_applied) !write || read || fill != (PTR_W + 1)'(DEPTH));
  no_underflow: assert property (@(posedge clk) disable iff (!rst_n || !reset_applied) !read || head_valid);

endmodule
