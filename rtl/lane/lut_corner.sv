// ============================================================================
// lut_corner.sv : tetrahedron weights and corner node selection
// ============================================================================

module lut_corner (
  input  logic            clk,
  input  logic [12:0]     fraction_r_s7,
  input  logic [12:0]     fraction_g_s7,
  input  logic [12:0]     fraction_b_s7,
  input  logic [2:0]      parity_s7,
  input  logic [8*48-1:0] bank_word_s7,
  output logic [4*13-1:0] weight_s8,
  output logic [4*48-1:0] node_s8
);

  // --------------------------------------------------------------------------
  // Fraction order
  // --------------------------------------------------------------------------

  // Each difference gives a compare from its sign and a weight from its value
  logic [13:0] r_minus_g;
  logic [12:0] g_minus_r;
  logic [13:0] r_minus_b;
  logic [12:0] b_minus_r;
  logic [13:0] g_minus_b;
  logic [12:0] b_minus_g;

  assign r_minus_g = {1'b0, fraction_r_s7} - {1'b0, fraction_g_s7};
  assign g_minus_r = fraction_g_s7 - fraction_r_s7;
  assign r_minus_b = {1'b0, fraction_r_s7} - {1'b0, fraction_b_s7};
  assign b_minus_r = fraction_b_s7 - fraction_r_s7;
  assign g_minus_b = {1'b0, fraction_g_s7} - {1'b0, fraction_b_s7};
  assign b_minus_g = fraction_b_s7 - fraction_g_s7;

  logic r_ge_g;
  logic r_ge_b;
  logic g_ge_b;

  assign r_ge_g = ~r_minus_g[13];
  assign r_ge_b = ~r_minus_b[13];
  assign g_ge_b = ~g_minus_b[13];

  // Largest and smallest channel, one-hot, with ties broken as in the
  // tetrahedron table
  logic largest_r;
  logic largest_g;
  logic largest_b;
  logic smallest_r;
  logic smallest_g;
  logic smallest_b;

  assign largest_r  = r_ge_g & r_ge_b;
  assign largest_g  = ~r_ge_g & g_ge_b;
  assign largest_b  = ~r_ge_b & ~g_ge_b;
  assign smallest_r = ~r_ge_g & ~r_ge_b;
  assign smallest_g = r_ge_g & ~g_ge_b;
  assign smallest_b = r_ge_b & g_ge_b;

  // --------------------------------------------------------------------------
  // Weights
  // --------------------------------------------------------------------------

  logic [12:0] distance_rg;
  logic [12:0] distance_rb;
  logic [12:0] distance_gb;

  assign distance_rg = r_ge_g ? r_minus_g[12:0] : g_minus_r;
  assign distance_rb = r_ge_b ? r_minus_b[12:0] : b_minus_r;
  assign distance_gb = g_ge_b ? g_minus_b[12:0] : b_minus_g;

  logic [12:0] weight_0;
  logic [12:0] weight_1;
  logic [12:0] weight_2;
  logic [12:0] weight_3;

  // 4096 minus the largest, largest minus middle, middle minus smallest,
  // and the smallest
  assign weight_0 = ({13{largest_r}} & (13'd4096 - fraction_r_s7))
                  | ({13{largest_g}} & (13'd4096 - fraction_g_s7))
                  | ({13{largest_b}} & (13'd4096 - fraction_b_s7));
  assign weight_1 = ({13{smallest_b}} & distance_rg)
                  | ({13{smallest_g}} & distance_rb)
                  | ({13{smallest_r}} & distance_gb);
  assign weight_2 = ({13{largest_b}} & distance_rg)
                  | ({13{largest_g}} & distance_rb)
                  | ({13{largest_r}} & distance_gb);
  assign weight_3 = ({13{smallest_r}} & fraction_r_s7)
                  | ({13{smallest_g}} & fraction_g_s7)
                  | ({13{smallest_b}} & fraction_b_s7);

  // --------------------------------------------------------------------------
  // Corner banks
  // --------------------------------------------------------------------------

  // Corner 1 steps along the largest channel, corner 2 along all but the
  // smallest. Offsets are {red, green, blue} like the parity.
  logic [2:0] offset_1;
  logic [2:0] offset_2;

  assign offset_1 = {largest_r, largest_g, largest_b};
  assign offset_2 = {~smallest_r, ~smallest_g, ~smallest_b};

  // The bank words arrive late from the capture registers, so every select
  // is decoded to one-hot here and the words pass a single AND-OR level.
  logic [7:0] select_0;
  logic [7:0] select_1;
  logic [7:0] select_2;
  logic [7:0] select_3;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      select_0[b] = 3'(b) == parity_s7;
      select_1[b] = 3'(b) == (parity_s7 ^ offset_1);
      select_2[b] = 3'(b) == (parity_s7 ^ offset_2);
      select_3[b] = 3'(b) == ~parity_s7;
    end
  end

  logic [47:0] node_0;
  logic [47:0] node_1;
  logic [47:0] node_2;
  logic [47:0] node_3;

  always_comb begin
    node_0 = '0;
    node_1 = '0;
    node_2 = '0;
    node_3 = '0;
    for (int b = 0; b < 8; b++) begin
      node_0 = node_0 | ({48{select_0[b]}} & bank_word_s7[48*b +: 48]);
      node_1 = node_1 | ({48{select_1[b]}} & bank_word_s7[48*b +: 48]);
      node_2 = node_2 | ({48{select_2[b]}} & bank_word_s7[48*b +: 48]);
      node_3 = node_3 | ({48{select_3[b]}} & bank_word_s7[48*b +: 48]);
    end
  end

  // --------------------------------------------------------------------------
  // Stage 8 registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    weight_s8 <= {weight_3, weight_2, weight_1, weight_0};
    node_s8   <= {node_3, node_2, node_1, node_0};
  end

endmodule
