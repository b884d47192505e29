// Lowest set bit of a vector, with a parallel-prefix OR so that depth grows with log2(WIDTH).
module qu_find_first #(
  parameter int WIDTH = 64
) (
  input  logic [WIDTH-1:0] bits,
  output logic [WIDTH-1:0] first,        // one-hot, or zero when no bit is set
  output logic [WIDTH-1:0] from_first    // set at the first set bit and every bit above it
);

  always_comb begin
    from_first = bits;
    for (int span = 1; span < WIDTH; span = span * 2) begin
      for (int i = WIDTH - 1; i >= span; i--) begin
        from_first[i] = from_first[i] | from_first[i - span];
      end
    end
  end

  assign first = bits & ~{from_first[WIDTH-2:0], 1'b0};

endmodule
