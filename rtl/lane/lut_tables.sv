// ============================================================================
// lut_tables.sv : breakpoint and reciprocal table registers
// ============================================================================

module lut_tables #(
  parameter int NODES = udine_pkg::NODES
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              test_mode,
  input  logic                              dl_valid_s1,
  input  logic [1:0]                        dl_sel_s1,
  input  logic [5:0]                        dl_addr_s1,
  input  logic [20:0]                       dl_data_s1,
  output logic [2:0][NODES*16-1:0]          bp_table,
  output logic [2:0][(NODES-1)*21-1:0]      recip_table
);

  import udine_pkg::*;

  logic bp_write;
  logic recip_write;

  assign bp_write    = dl_valid_s1 & (dl_sel_s1 == DL_BREAKPOINT);
  assign recip_write = dl_valid_s1 & (dl_sel_s1 == DL_RECIPROCAL);

  // Each entry has its own gate. The gate stays open during reset so that the
  // synchronous clear reaches every entry. An address outside the table
  // matches no entry and writes nothing.
  for (genvar channel = 0; channel < 3; channel++) begin : g_channel

    // --------------------------------------------------------------------------
    // Breakpoints
    // --------------------------------------------------------------------------

    for (genvar n = 0; n < NODES; n++) begin : g_breakpoint
      logic        load;
      logic        entry_clk;
      logic [15:0] entry;

      assign load = bp_write & (dl_addr_s1 == {2'(channel), 4'(n)});

      clock_gate u_gate (
        .clk         (clk),
        .enable      (load | ~rst_n),
        .test_enable (test_mode),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        if (!rst_n) begin
          entry <= '0;
        end else begin
          entry <= dl_data_s1[15:0];
        end
      end

      assign bp_table[channel][16*n +: 16] = entry;
    end

    // --------------------------------------------------------------------------
    // Reciprocals
    // --------------------------------------------------------------------------

    for (genvar n = 0; n < NODES - 1; n++) begin : g_reciprocal
      logic        load;
      logic        entry_clk;
      logic [20:0] entry;

      assign load = recip_write & (dl_addr_s1 == {2'(channel), 4'(n)});

      clock_gate u_gate (
        .clk         (clk),
        .enable      (load | ~rst_n),
        .test_enable (test_mode),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        if (!rst_n) begin
          entry <= '0;
        end else begin
          entry <= dl_data_s1;
        end
      end

      assign recip_table[channel][21*n +: 21] = entry;
    end

  end

endmodule
