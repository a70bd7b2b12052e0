// ============================================================================
// lut_lane.sv : one pixel lane of the lookup engine
// ============================================================================

module lut_lane
  import udine_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pix_in_valid,
  input  logic         pix_in_sof,
  input  logic         pix_in_eol,
  input  logic [47:0]  pix_in_data,
  output logic         pix_out_valid,
  output logic         pix_out_sof,
  output logic         pix_out_eol,
  output logic [47:0]  pix_out_data,
  input  logic         dl_valid,
  input  logic [1:0]   dl_sel,
  input  logic [11:0]  dl_addr,
  input  logic [47:0]  dl_data,
  input  logic         bist_sel,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic         bist_data,
  input  logic         bist_cmp,
  input  logic         bist_clear,
  output logic [15:0]  bist_fail,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [5:0]   scan_in,
  output logic [5:0]   scan_out
);

  // Chains are stitched after placement
  assign scan_out = '0;

  // ==========================================================================
  // Stage 1: pin registers
  // ==========================================================================

  logic rst_n_s1;

  always_ff @(posedge clk) begin
    rst_n_s1 <= rst_n;
  end

  logic [47:0] pixel_s1;
  logic        dl_valid_s1;
  logic [1:0]  dl_sel_s1;
  logic [11:0] dl_addr_s1;
  logic [47:0] dl_data_s1;

  always_ff @(posedge clk) begin
    if (!rst_n_s1) begin
      dl_valid_s1 <= 1'b0;
    end else begin
      dl_valid_s1 <= dl_valid;
    end
    pixel_s1   <= pix_in_data;
    dl_sel_s1  <= dl_sel;
    dl_addr_s1 <= dl_addr;
    dl_data_s1 <= dl_data;
  end

  logic       bist_sel_s1;
  logic       bist_ce_s1;
  logic       bist_we_s1;
  logic [7:0] bist_addr_s1;
  logic       bist_data_s1;
  logic       bist_cmp_s1;
  logic       bist_clear_s1;

  always_ff @(posedge clk) begin
    bist_sel_s1   <= bist_sel;
    bist_ce_s1    <= bist_ce;
    bist_we_s1    <= bist_we;
    bist_addr_s1  <= bist_addr;
    bist_data_s1  <= bist_data;
    bist_cmp_s1   <= bist_cmp;
    bist_clear_s1 <= bist_clear;
  end

  // Table writes ride only in bubbles. The check starts once the lane has
  // seen its reset: before that, the registers feeding both inputs hold
  // whatever state they powered up in.
`ifndef SYNTHESIS
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst_n_s1 === 1'b0)
      reset_seen <= 1'b1;
  end

  download_in_bubble : assert property (
    @(posedge clk) disable iff (rst_n_s1 !== 1'b1 || reset_seen !== 1'b1) !(dl_valid && pix_in_valid)
  );
`endif

  // ==========================================================================
  // Beat flags, stages 1 to 12
  // ==========================================================================

  logic [12:1] valid_stage;
  logic [12:1] sof_stage;
  logic [12:1] eol_stage;

  always_ff @(posedge clk) begin
    if (!rst_n_s1) begin
      valid_stage <= '0;
    end else begin
      valid_stage <= {valid_stage[11:1], pix_in_valid};
    end
    sof_stage <= {sof_stage[11:1], pix_in_sof};
    eol_stage <= {eol_stage[11:1], pix_in_eol};
  end

  assign pix_out_valid = valid_stage[12];
  assign pix_out_sof   = sof_stage[12];
  assign pix_out_eol   = eol_stage[12];

  // ==========================================================================
  // Breakpoint and reciprocal tables, written at the end of stage 1
  // ==========================================================================

  logic [2:0][NODES*16-1:0]     bp_table;
  logic [2:0][(NODES-1)*21-1:0] recip_table;

  lut_tables #(
    .NODES (NODES)
  ) u_tables (
    .clk         (clk),
    .rst_n       (rst_n_s1),
    .test_mode   (test_mode),
    .dl_valid_s1 (dl_valid_s1),
    .dl_sel_s1   (dl_sel_s1),
    .dl_addr_s1  (dl_addr_s1[5:0]),
    .dl_data_s1  (dl_data_s1[20:0]),
    .bp_table    (bp_table),
    .recip_table (recip_table)
  );

  // ==========================================================================
  // Search and fraction, one per channel (red, green, blue)
  // ==========================================================================

  logic [2:0][3:0]  index_s3;
  logic [2:0][12:0] fraction_s6;

  for (genvar channel = 0; channel < 3; channel++) begin : g_channel
    logic        full_s3;
    logic [15:0] bp_s3;
    logic [15:0] mantissa_s3;
    logic [4:0]  shift_s3;
    logic [15:0] x_s3;

    lut_search #(
      .NODES (NODES)
    ) u_search (
      .clk         (clk),
      .x_s1        (pixel_s1[16*channel +: 16]),
      .bp_table    (bp_table[channel]),
      .recip_table (recip_table[channel]),
      .index_s3    (index_s3[channel]),
      .full_s3     (full_s3),
      .bp_s3       (bp_s3),
      .mantissa_s3 (mantissa_s3),
      .shift_s3    (shift_s3),
      .x_s3        (x_s3)
    );

    lut_fraction u_fraction (
      .clk         (clk),
      .x_s3        (x_s3),
      .bp_s3       (bp_s3),
      .mantissa_s3 (mantissa_s3),
      .shift_s3    (shift_s3),
      .full_s3     (full_s3),
      .fraction_s6 (fraction_s6[channel])
    );
  end

  logic [2:0][12:0] fraction_s7;

  always_ff @(posedge clk) begin
    fraction_s7 <= fraction_s6;
  end

  // ==========================================================================
  // Lattice writes, carried with their bubble to stage 4
  // ==========================================================================

  logic [3:0] node_i;
  logic [3:0] node_j;
  logic [3:0] node_k;
  logic       lattice_write_s1;

  assign node_i = dl_addr_s1[3:0];
  assign node_j = dl_addr_s1[7:4];
  assign node_k = dl_addr_s1[11:8];

  assign lattice_write_s1 = dl_valid_s1
                          & (dl_sel_s1 == DL_LATTICE)
                          & (int'(node_i) < NODES)
                          & (int'(node_j) < NODES)
                          & (int'(node_k) < NODES);

  logic        write_s2;
  logic        write_s3;
  logic        write_s4;
  logic [2:0]  write_bank_s2;
  logic [2:0]  write_bank_s3;
  logic [2:0]  write_bank_s4;
  logic [8:0]  write_address_s2;
  logic [8:0]  write_address_s3;
  logic [8:0]  write_address_s4;
  logic [47:0] write_data_s2;
  logic [47:0] write_data_s3;
  logic [47:0] write_data_s4;

  always_ff @(posedge clk) begin
    if (!rst_n_s1) begin
      write_s2 <= 1'b0;
      write_s3 <= 1'b0;
      write_s4 <= 1'b0;
    end else begin
      write_s2 <= lattice_write_s1;
      write_s3 <= write_s2;
      write_s4 <= write_s3;
    end
    write_bank_s2    <= {node_i[0], node_j[0], node_k[0]};
    write_bank_s3    <= write_bank_s2;
    write_bank_s4    <= write_bank_s3;
    write_address_s2 <= {node_i[3:1], node_j[3:1], node_k[3:1]};
    write_address_s3 <= write_address_s2;
    write_address_s4 <= write_address_s3;
    write_data_s2    <= dl_data_s1;
    write_data_s3    <= write_data_s2;
    write_data_s4    <= write_data_s3;
  end

  // ==========================================================================
  // Stage 4: bank addresses of the cell
  // ==========================================================================

  // Along each axis a bank of parity 1 reads index >> 1, and a bank of parity
  // 0 reads the next even node when the base index is odd.
  logic [2:0][2:0] coordinate_low;
  logic [2:0][2:0] coordinate_high;

  always_comb begin
    for (int axis = 0; axis < 3; axis++) begin
      coordinate_low[axis]  = index_s3[axis][3:1];
      coordinate_high[axis] = index_s3[axis][3:1] + 3'(index_s3[axis][0]);
    end
  end

  logic [7:0][8:0] read_address_s4;
  logic [2:0]      parity_s4;

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      read_address_s4[bank] <= {bank[2] ? coordinate_low[0] : coordinate_high[0],
                                bank[1] ? coordinate_low[1] : coordinate_high[1],
                                bank[0] ? coordinate_low[2] : coordinate_high[2]};
    end
    parity_s4 <= {index_s3[0][0], index_s3[1][0], index_s3[2][0]};
  end

  logic [2:0] parity_s5;
  logic [2:0] parity_s6;
  logic [2:0] parity_s7;

  always_ff @(posedge clk) begin
    parity_s5 <= parity_s4;
    parity_s6 <= parity_s5;
    parity_s7 <= parity_s6;
  end

  // ==========================================================================
  // Lattice banks, SRAM s = 2b + h
  // ==========================================================================

  logic [BANKS*48-1:0] bank_word_s7;
  logic [15:0]         bank_fail;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    lut_bank u_bank (
      .clk              (clk),
      .rst_n            (rst_n_s1),
      .test_mode        (test_mode),
      .read_s4          (valid_stage[4]),
      .read_address_s4  (read_address_s4[bank]),
      .write_s4         (write_s4 & (write_bank_s4 == 3'(bank))),
      .write_address_s4 (write_address_s4),
      .write_data_s4    (write_data_s4),
      .bist_sel_s1      (bist_sel_s1),
      .bist_ce_s1       (bist_ce_s1),
      .bist_we_s1       (bist_we_s1),
      .bist_addr_s1     (bist_addr_s1),
      .bist_data_s1     (bist_data_s1),
      .bist_cmp_s1      (bist_cmp_s1),
      .bist_clear_s1    (bist_clear_s1),
      .word_s7          (bank_word_s7[48*bank +: 48]),
      .fail             (bank_fail[2*bank +: 2])
    );
  end

  // ==========================================================================
  // Corner selection and interpolation, stages 8 to 11
  // ==========================================================================

  logic [4*13-1:0] weight_s8;
  logic [4*48-1:0] node_s8;
  logic [47:0]     pixel_s11;

  lut_corner u_corner (
    .clk           (clk),
    .fraction_r_s7 (fraction_s7[0]),
    .fraction_g_s7 (fraction_s7[1]),
    .fraction_b_s7 (fraction_s7[2]),
    .parity_s7     (parity_s7),
    .bank_word_s7  (bank_word_s7),
    .weight_s8     (weight_s8),
    .node_s8       (node_s8)
  );

  lut_interp u_interp (
    .clk       (clk),
    .weight_s8 (weight_s8),
    .node_s8   (node_s8),
    .pixel_s11 (pixel_s11)
  );

  // ==========================================================================
  // Stage 12: output registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    pix_out_data <= pixel_s11;
    bist_fail    <= bank_fail;
  end

endmodule
