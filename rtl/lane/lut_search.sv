// ============================================================================
// lut_search.sv : breakpoint search of one channel
// ============================================================================

module lut_search #(
  parameter int NODES = udine_pkg::NODES
) (
  input  logic                    clk,
  input  logic [15:0]             x_s1,
  input  logic [NODES*16-1:0]     bp_table,
  input  logic [(NODES-1)*21-1:0] recip_table,
  output logic [3:0]              index_s3,
  output logic                    full_s3,
  output logic [15:0]             bp_s3,
  output logic [15:0]             mantissa_s3,
  output logic [4:0]              shift_s3,
  output logic [15:0]             x_s3
);

  // --------------------------------------------------------------------------
  // Stage 2: compare with every breakpoint
  // --------------------------------------------------------------------------

  // Breakpoint 0 needs no compare, because index 0 is the default
  logic [NODES-1:1] ge_s2;
  logic [15:0]      x_s2;

  always_ff @(posedge clk) begin
    for (int n = 1; n < NODES; n++) begin
      ge_s2[n] <= x_s1 >= bp_table[16*n +: 16];
    end
    x_s2 <= x_s1;
  end

  // --------------------------------------------------------------------------
  // Stage 3: select the interval
  // --------------------------------------------------------------------------

  // Highest true compare wins
  logic [NODES-2:0] pick;
  logic             above;

  always_comb begin
    above = 1'b0;
    for (int n = NODES - 2; n >= 1; n--) begin
      pick[n] = ge_s2[n] & ~above;
      above   = above | ge_s2[n];
    end
    pick[0] = ~above;
  end

  // One-hot table read
  logic [3:0]  index;
  logic [15:0] breakpoint;
  logic [20:0] reciprocal;

  always_comb begin
    index      = '0;
    breakpoint = '0;
    reciprocal = '0;
    for (int n = 0; n <= NODES - 2; n++) begin
      index      = index | ({4{pick[n]}} & 4'(n));
      breakpoint = breakpoint | ({16{pick[n]}} & bp_table[16*n +: 16]);
      reciprocal = reciprocal | ({21{pick[n]}} & recip_table[21*n +: 21]);
    end
  end

  always_ff @(posedge clk) begin
    index_s3    <= index;
    full_s3     <= ge_s2[NODES-1];
    bp_s3       <= breakpoint;
    mantissa_s3 <= reciprocal[15:0];
    shift_s3    <= reciprocal[20:16];
    x_s3        <= x_s2;
  end

endmodule
