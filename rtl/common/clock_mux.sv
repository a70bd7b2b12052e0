// ============================================================================
// clock_mux.sv : static test clock select
// ============================================================================

module clock_mux (
  input  logic functional_clk,
  input  logic test_clk,
  input  logic select,
  output logic mux_clk
);

  logic select_n;

  // The mux is built from kit cells so that a constant select cuts the
  // other clock in every timer. An inferred mux is mapped with a consensus
  // term, through which both clocks stay live whatever the select.
  INVx1_ASAP7_75t_R u_select_inverter (
    .A (select),
    .Y (select_n)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (select),
    .A2 (test_clk),
    .B1 (select_n),
    .B2 (functional_clk),
    .Y  (mux_clk)
  );

endmodule
