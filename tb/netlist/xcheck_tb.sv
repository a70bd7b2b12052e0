// ============================================================================
// xcheck_tb.sv : control outputs of the netlist known after reset
// ============================================================================

`timescale 1ns/1ps

module xcheck_tb;

  localparam real REG_CLK_PERIOD = 5.0;
  localparam int  SETTLE_CYCLES  = 32;
  localparam int  IDLE_CYCLES    = 200;
  localparam int  BEATS          = 64;
  localparam int  ACCESS_LIMIT   = 64;

  logic         clk;
  logic         rst_n;
  logic         pix_in_valid;
  logic         pix_in_sof;
  logic         pix_in_eol;
  logic [191:0] pix_in_data;
  logic         pix_out_valid;
  logic         pix_out_sof;
  logic         pix_out_eol;
  logic [191:0] pix_out_data;
  logic         reg_clk;
  logic         reg_rst_n;
  logic         reg_req;
  logic         reg_we;
  logic [5:0]   reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         test_mode;
  logic         scan_en;
  logic [27:0]  scan_in;
  logic [27:0]  scan_out;
  logic         mbist_mode;
  logic         mbist_done;
  logic         mbist_fail;

  udine_lut dut (.*);

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  // clk period in ns of the grade under test, +period_ns (1.0625 GHz unless given)
  real clk_period = 0.941176;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    clk = 1'b0;
    forever #(clk_period / 2) clk = ~clk;
  end

  initial begin
    reg_clk = 1'b0;
    #(REG_CLK_PERIOD / 3);
    forever #(REG_CLK_PERIOD / 2) reg_clk = ~reg_clk;
  end

  // --------------------------------------------------------------------------
  // Control outputs
  // --------------------------------------------------------------------------

  bit          checking;
  int          sampled_edges;
  int          unknown_cycles;
  logic [27:0] unknown_chain_ends;
  logic [5:0]  unknown_controls;

  // Sampled on both clocks, since reg_ack belongs to reg_clk
  always @(posedge clk or posedge reg_clk) begin
    #(clk_period / 4);
    if (checking) begin
      logic [5:0] controls;
      sampled_edges++;
      controls = {pix_out_valid, pix_out_sof, pix_out_eol, reg_ack, mbist_done, mbist_fail};
      for (int bit_index = 0; bit_index < 6; bit_index++) begin
        unknown_controls[bit_index] |= $isunknown(controls[bit_index]);
      end
      for (int chain = 0; chain < 28; chain++) begin
        unknown_chain_ends[chain] |= $isunknown(scan_out[chain]);
      end
      if ($isunknown(controls) || $isunknown(scan_out)) begin
        unknown_cycles++;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Register read with known address and control
  // --------------------------------------------------------------------------

  int errors;

  task automatic reg_read(input logic [5:0] address);
    int waited;
    @(posedge reg_clk);
    reg_we   <= 1'b0;
    reg_addr <= address;
    reg_req  <= 1'b1;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < ACCESS_LIMIT);
    if (reg_ack !== 1'b1) begin
      $display("xcheck: no acknowledge of address 0x%02h", address);
      errors++;
    end
    reg_req  <= 1'b0;
    reg_addr <= 'x;
    reg_we   <= 1'b0;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b0 && waited < ACCESS_LIMIT);
  endtask

  // --------------------------------------------------------------------------
  // Test
  // --------------------------------------------------------------------------

  // Every flop and SRAM starts unknown. Control inputs are held at their
  // functional values, and every data input is unknown.
  initial begin
    errors             = 0;
    checking           = 1'b0;
    sampled_edges      = 0;
    unknown_cycles     = 0;
    unknown_chain_ends = '0;
    unknown_controls   = '0;

    rst_n        = 1'b0;
    reg_rst_n    = 1'b0;
    test_mode    = 1'b0;
    scan_en      = 1'b0;
    scan_in      = 'x;
    mbist_mode   = 1'b0;
    pix_in_valid = 1'b0;
    pix_in_sof   = 1'b0;
    pix_in_eol   = 1'b0;
    pix_in_data  = 'x;
    reg_req      = 1'b0;
    reg_we       = 1'b0;
    reg_addr     = 'x;
    reg_wdata    = 'x;

    // Minimum reset length, three register clock periods
    repeat (16) @(posedge clk);
    @(negedge clk);
    rst_n     = 1'b1;
    reg_rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge clk);
    checking = 1'b1;

    // Idle, then valid beats of unknown pixels, then one register read
    repeat (IDLE_CYCLES) @(posedge clk);
    for (int beat = 0; beat < BEATS; beat++) begin
      @(negedge clk);
      pix_in_valid = 1'b1;
      pix_in_sof   = (beat == 0);
      pix_in_eol   = (beat % 16 == 15);
    end
    @(negedge clk);
    pix_in_valid = 1'b0;
    pix_in_sof   = 1'b0;
    pix_in_eol   = 1'b0;
    reg_read(6'h00);
    repeat (IDLE_CYCLES) @(posedge clk);
    checking = 1'b0;

    $display("xcheck: %0d of %0d sampled edges with an unknown control output", unknown_cycles, sampled_edges);
    foreach (unknown_controls[bit_index]) begin
      if (unknown_controls[bit_index]) begin
        $display("xcheck: %s unknown", (bit_index == 5) ? "pix_out_valid" : (bit_index == 4) ? "pix_out_sof" :
                                       (bit_index == 3) ? "pix_out_eol"   : (bit_index == 2) ? "reg_ack"     :
                                       (bit_index == 1) ? "mbist_done"    : "mbist_fail");
      end
    end
    for (int chain = 0; chain < 28; chain++) begin
      if (unknown_chain_ends[chain]) begin
        $display("xcheck: scan_out[%0d] unknown (%s chain %0d)", chain, (chain < 24) ? $sformatf("lane %0d", chain / 6) : "top",
                 (chain < 24) ? chain % 6 : chain - 24);
      end
    end
    if (unknown_cycles != 0 || sampled_edges == 0) begin
      errors++;
    end

    if (errors == 0) begin
      $display("xcheck: PASS, every control output and chain end known after reset");
    end else begin
      $error("xcheck: FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
