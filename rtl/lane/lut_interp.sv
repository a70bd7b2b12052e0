// ============================================================================
// lut_interp.sv : weighted sum of four corner nodes
// ============================================================================

module lut_interp (
  input  logic            clk,
  input  logic [4*13-1:0] weight_s8,
  input  logic [4*48-1:0] node_s8,
  output logic [47:0]     pixel_s11
);

  // --------------------------------------------------------------------------
  // Stage 9: products
  // --------------------------------------------------------------------------

  // Weights are at most 4096 and add up to 4096, so every product and their
  // sum fit in 28 bits.
  logic [3:0][2:0][27:0] product_s9;

  always_ff @(posedge clk) begin
    for (int q = 0; q < 4; q++) begin
      for (int c = 0; c < 3; c++) begin
        product_s9[q][c] <= weight_s8[13*q +: 13] * node_s8[48*q + 16*c +: 16];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stage 10: sum of products
  // --------------------------------------------------------------------------

  // Only bits 27 to 11 of the sum are kept, bit 11 being the rounding bit
  logic [2:0][27:0] sum;
  logic [2:0][16:0] sum_s10;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      sum[c] = product_s9[0][c] + product_s9[1][c] + product_s9[2][c] + product_s9[3][c];
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 3; c++) begin
      sum_s10[c] <= sum[c][27:11];
    end
  end

  // --------------------------------------------------------------------------
  // Stage 11: rounding
  // --------------------------------------------------------------------------

  // Adding bit 11 is the same as adding 2048 before the shift by 12
  always_ff @(posedge clk) begin
    for (int c = 0; c < 3; c++) begin
      pixel_s11[16*c +: 16] <= sum_s10[c][16:1] + 16'(sum_s10[c][0]);
    end
  end

endmodule
