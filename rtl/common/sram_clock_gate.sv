// ============================================================================
// sram_clock_gate.sv : clock gate of one SRAM macro
// ============================================================================

// A strong clock gate of its own for the macro's 25 fF clock pin. The cell
// here is the synthesized size; the layout sizes it again from its own list
// once the clock tree is built (specification, SRAM interface).

module sram_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  ICGx5_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
