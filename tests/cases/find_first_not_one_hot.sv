// Deliberately broken find-first for the bench sweep's fault case: every set bit is flagged.
module qu_find_first #(
  parameter int WIDTH = 64
) (
  input  logic [WIDTH-1:0] bits,
  output logic [WIDTH-1:0] first,
  output logic [WIDTH-1:0] from_first
);

  assign first = bits;
  assign from_first = bits;

endmodule
