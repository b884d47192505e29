// Clock select for the sensor domain, static within each mode.
module qu_clock_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic select_test,
  output logic clk_out
);

  // The select is built from kit cells, an AND gate on each clock and an OR gate joining them,
  // so that synthesis keeps the structure. A constant select then shuts the other clock's gate
  // and case analysis times only the selected clock through the mux.
  logic select_func;
  logic func_gated;
  logic test_gated;

  INVx1_ASAP7_75t_R u_select_inv (
    .A (select_test),
    .Y (select_func)
  );

  AND2x2_ASAP7_75t_R u_func_gate (
    .A (clk_func),
    .B (select_func),
    .Y (func_gated)
  );

  AND2x2_ASAP7_75t_R u_test_gate (
    .A (clk_test),
    .B (select_test),
    .Y (test_gated)
  );

  OR2x2_ASAP7_75t_R u_join (
    .A (func_gated),
    .B (test_gated),
    .Y (clk_out)
  );

endmodule
