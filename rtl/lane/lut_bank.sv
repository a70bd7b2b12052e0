// ============================================================================
// lut_bank.sv : one lattice bank of two SRAMs
// ============================================================================

module lut_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        read_s4,
  input  logic [8:0]  read_address_s4,
  input  logic        write_s4,
  input  logic [8:0]  write_address_s4,
  input  logic [47:0] write_data_s4,
  input  logic        bist_sel_s1,
  input  logic        bist_ce_s1,
  input  logic        bist_we_s1,
  input  logic [7:0]  bist_addr_s1,
  input  logic        bist_data_s1,
  input  logic        bist_cmp_s1,
  input  logic        bist_clear_s1,
  output logic [47:0] word_s7,
  output logic [1:0]  fail
);

  // --------------------------------------------------------------------------
  // BIST register beside the macros
  // --------------------------------------------------------------------------

  logic       bist_sel;
  logic       bist_ce;
  logic       bist_we;
  logic [7:0] bist_addr;
  logic       bist_data;
  logic       bist_cmp;

  always_ff @(posedge clk) begin
    bist_sel  <= bist_sel_s1;
    bist_ce   <= bist_ce_s1;
    bist_we   <= bist_we_s1;
    bist_addr <= bist_addr_s1;
    bist_data <= bist_data_s1;
  end

  // Background and compare strobe, aligned with the SRAM edge and the capture
  logic expected_read;
  logic expected_capture;
  logic compare_read;
  logic compare_capture;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_cmp        <= 1'b0;
      compare_read    <= 1'b0;
      compare_capture <= 1'b0;
    end else begin
      bist_cmp        <= bist_cmp_s1;
      compare_read    <= bist_cmp;
      compare_capture <= compare_read;
    end
    expected_read    <= bist_data;
    expected_capture <= expected_read;
  end

  // --------------------------------------------------------------------------
  // Half select, delayed to the capture
  // --------------------------------------------------------------------------

  logic half_s5;
  logic half_s6;
  logic half_s7;

  always_ff @(posedge clk) begin
    half_s5 <= read_address_s4[8];
    half_s6 <= half_s5;
    half_s7 <= half_s6;
  end

  logic [1:0][63:0] capture_s7;

  assign word_s7 = half_s7 ? capture_s7[1][47:0] : capture_s7[0][47:0];

  // --------------------------------------------------------------------------
  // Two SRAMs, half h holds address bit 8 equal to h
  // --------------------------------------------------------------------------

  for (genvar h = 0; h < 2; h++) begin : g_half

    // Stage 5 input registers, read or write chosen ahead of them
    logic        ce_s5;
    logic        we_s5;
    logic [7:0]  address_s5;
    logic [47:0] data_s5;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ce_s5 <= 1'b0;
      end else begin
        ce_s5 <= (read_s4 & (read_address_s4[8] == 1'(h))) | (write_s4 & (write_address_s4[8] == 1'(h)));
      end
      we_s5      <= write_s4;
      address_s5 <= write_s4 ? write_address_s4[7:0] : read_address_s4[7:0];
      data_s5    <= write_data_s4;
    end

    // BIST muxes, the only logic between the registers and the macro
    logic        sram_ce;
    logic        sram_we;
    logic [7:0]  sram_addr;
    logic [63:0] sram_wdata;
    logic [63:0] sram_rdata;

    assign sram_ce    = bist_sel ? bist_ce : ce_s5;
    assign sram_we    = bist_sel ? bist_we : we_s5;
    assign sram_addr  = bist_sel ? bist_addr : address_s5;
    assign sram_wdata = bist_sel ? {64{bist_data}} : {16'd0, data_s5};

    sram_256x64 u_sram (
      .clk       (clk),
      .test_mode (test_mode),
      .ce        (sram_ce),
      .we        (sram_we),
      .addr      (sram_addr),
      .wdata     (sram_wdata),
      .rdata     (sram_rdata)
    );

    // Read data capture
    logic capture_enable;
    logic capture_clk;

    always_ff @(posedge clk) begin
      capture_enable <= sram_ce;
    end

    clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (capture_enable),
      .test_enable (test_mode),
      .gated_clk   (capture_clk)
    );

    logic [63:0] capture;

    always_ff @(posedge capture_clk) begin
      capture <= sram_rdata;
    end

    assign capture_s7[h] = capture;

    // Sticky fail flag
    logic mismatch;
    logic fail_flag;

    assign mismatch = |(capture ^ {64{expected_capture}});

    always_ff @(posedge clk) begin
      if (!rst_n || bist_clear_s1) begin
        fail_flag <= 1'b0;
      end else if (compare_capture && mismatch) begin
        fail_flag <= 1'b1;
      end
    end

    assign fail[h] = fail_flag;

  end

endmodule
