// ============================================================================
// sram_256x64.sv : 256 x 64 single-port SRAM wrapper
// ============================================================================

// The macro's clock passes through its own clock gate, enabled by the chip
// enable exactly as the macro receives it, so the macro is clocked only on
// a cycle that reads or writes it. test_mode opens the gate for scan.

module sram_256x64 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic macro_clk;

  sram_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (ce),
    .test_enable (test_mode),
    .gated_clk   (macro_clk)
  );

  fakeram_256x64 u_macro (
    .clk     (macro_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
