// ============================================================================
// mbist_tb.sv : March C- on the netlist, flags read at the port
// ============================================================================

`timescale 1ns/1ps

module mbist_tb;

  localparam real REG_CLK_PERIOD = 5.0;
  localparam int  CYCLE_LIMIT    = 12000;
  localparam int  ACCESS_LIMIT   = 64;

  localparam logic [5:0] MBIST_STATUS    = 6'h06;
  localparam logic [5:0] MBIST_FAIL_LOW  = 6'h08;
  localparam logic [5:0] MBIST_FAIL_HIGH = 6'h09;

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
  // Register port
  // --------------------------------------------------------------------------

  int errors;

  task automatic reg_read(input logic [5:0] address, output logic [31:0] data);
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
    data = reg_rdata;
    if (reg_ack !== 1'b1) begin
      $display("mbist: no acknowledge of address 0x%02h", address);
      errors++;
    end
    reg_req <= 1'b0;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b0 && waited < ACCESS_LIMIT);
  endtask

  // --------------------------------------------------------------------------
  // Test
  // --------------------------------------------------------------------------

  // +expect_flag=N names the one flag that a stuck cell must raise, as
  // 16 * lane + 2 * bank + half. Without it every macro must pass.
  int          expect_flag;
  logic [63:0] expected_flags;
  logic [63:0] flags;
  logic [31:0] status;
  int          cycles;

  initial begin
    errors      = 0;
    expect_flag = -1;
    void'($value$plusargs("expect_flag=%d", expect_flag));
    expected_flags = (expect_flag >= 0) ? (64'd1 << expect_flag) : 64'd0;

    rst_n        = 1'b0;
    reg_rst_n    = 1'b0;
    test_mode    = 1'b0;
    scan_en      = 1'b0;
    scan_in      = '0;
    mbist_mode   = 1'b0;
    pix_in_valid = 1'b0;
    pix_in_sof   = 1'b0;
    pix_in_eol   = 1'b0;
    pix_in_data  = '0;
    reg_req      = 1'b0;
    reg_we       = 1'b0;
    reg_addr     = '0;
    reg_wdata    = '0;

    // Both resets for four register clock periods
    repeat (24) @(posedge clk);
    @(negedge clk);
    rst_n     = 1'b1;
    reg_rst_n = 1'b1;
    repeat (16) @(posedge clk);

    // Request, then count from the first edge that sees it
    @(negedge clk);
    mbist_mode = 1'b1;
    @(posedge clk);
    cycles = 0;
    while (mbist_done !== 1'b1 && cycles < CYCLE_LIMIT) begin
      @(posedge clk);
      #(clk_period / 4);
      cycles++;
    end
    $display("mbist: %0d cycles from the request to mbist_done (limit %0d)", cycles, CYCLE_LIMIT);
    if (mbist_done !== 1'b1) begin
      $display("mbist: mbist_done did not rise");
      errors++;
    end

    if (mbist_fail !== (expect_flag >= 0)) begin
      $display("mbist: mbist_fail is %b, expected %b", mbist_fail, expect_flag >= 0);
      errors++;
    end

    reg_read(MBIST_STATUS, status);
    reg_read(MBIST_FAIL_LOW, flags[31:0]);
    reg_read(MBIST_FAIL_HIGH, flags[63:32]);
    $display("mbist: MBIST_STATUS 0x%08h, flags 0x%016h, expected 0x%016h", status, flags, expected_flags);
    if (status !== {29'd0, expect_flag >= 0, 2'b10}) begin
      $display("mbist: MBIST_STATUS expected 0x%08h", {29'd0, expect_flag >= 0, 2'b10});
      errors++;
    end
    if (flags !== expected_flags) begin
      for (int flag = 0; flag < 64; flag++) begin
        if (flags[flag] !== expected_flags[flag]) begin
          $display("mbist: flag %0d (lane %0d, SRAM %0d) is %b", flag, flag / 16, flag % 16, flags[flag]);
        end
      end
      errors++;
    end

    if (errors == 0) begin
      $display("mbist: PASS, %0d cycles at %.6f ns, %s", cycles, clk_period,
               (expect_flag >= 0) ? $sformatf("flag %0d alone raised", expect_flag) : "all 64 macros pass");
    end else begin
      $error("mbist: FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
