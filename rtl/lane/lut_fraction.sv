// ============================================================================
// lut_fraction.sv : interval fraction from offset and reciprocal
// ============================================================================

module lut_fraction (
  input  logic        clk,
  input  logic [15:0] x_s3,
  input  logic [15:0] bp_s3,
  input  logic [15:0] mantissa_s3,
  input  logic [4:0]  shift_s3,
  input  logic        full_s3,
  output logic [12:0] fraction_s6
);

  // --------------------------------------------------------------------------
  // Stage 4: offset
  // --------------------------------------------------------------------------

  // A channel below its breakpoint gets a zero offset, which gives fraction 0
  logic [16:0] difference;
  logic [15:0] offset_s4;
  logic [15:0] mantissa_s4;
  logic [4:0]  shift_s4;
  logic        full_s4;

  assign difference = {1'b0, x_s3} - {1'b0, bp_s3};

  always_ff @(posedge clk) begin
    offset_s4   <= difference[16] ? 16'd0 : difference[15:0];
    mantissa_s4 <= mantissa_s3;
    shift_s4    <= shift_s3;
    full_s4     <= full_s3;
  end

  // --------------------------------------------------------------------------
  // Stage 5: partial products
  // --------------------------------------------------------------------------

  logic [23:0] product_low_s5;
  logic [23:0] product_high_s5;
  logic [4:0]  shift_s5;
  logic        full_s5;

  always_ff @(posedge clk) begin
    product_low_s5  <= offset_s4 * mantissa_s4[7:0];
    product_high_s5 <= offset_s4 * mantissa_s4[15:8];
    shift_s5        <= shift_s4;
    full_s5         <= full_s4;
  end

  // --------------------------------------------------------------------------
  // Stage 6: sum, shift and saturate
  // --------------------------------------------------------------------------

  logic [31:0] product;
  logic [11:0] scaled;

  assign product = {8'd0, product_low_s5} + {product_high_s5, 8'd0};
  assign scaled  = 12'(product >> shift_s5);

  // Saturation is detected on the product, beside the shifter. The shifted
  // value exceeds 4095 exactly when a product bit at 12 + shift or above is set.
  logic [19:0] limit;
  logic        saturated;

  assign limit     = 20'hfffff << shift_s5;
  assign saturated = |(product[31:12] & limit);

  always_ff @(posedge clk) begin
    if (full_s5) begin
      fraction_s6 <= 13'd4096;
    end else if (saturated) begin
      fraction_s6 <= 13'd4095;
    end else begin
      fraction_s6 <= {1'b0, scaled};
    end
  end

endmodule
