// ============================================================================
// reset_release_tb.sv : resets released apart, access at the first cycle
// ============================================================================

`timescale 1ns/1ps

// The locked testbench releases rst_n and reg_rst_n on the same edge, and
// raises a new access only once the clk domain has left reset. This bench
// covers both gaps: the two resets released up to 24 clk cycles apart in
// either order, and an access raised at the first cycle the host may use.

module reset_release_tb;

  localparam int LATENCY       = 14;
  localparam int HISTORY       = 64;
  localparam int REG_PERIOD_PS = 5000;
  localparam int ACCESS_LIMIT  = 400;
  localparam int PRINTED       = 25;

  localparam logic [5:0] REG_CONTROL  = 6'h01;
  localparam logic [5:0] REG_POINTER  = 6'h02;
  localparam logic [5:0] REG_DATA_LOW = 6'h03;

  // reg_rst_n is released this many clk cycles after rst_n
  localparam int STAGGERS = 16;
  localparam int STAGGER [STAGGERS] = '{-24, -18, -12, -8, -5, -3, -2, -1, 1, 2, 3, 5, 8, 12, 18, 24};

  // ==========================================================================
  // Design under test
  // ==========================================================================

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

  udine_lut dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pix_in_valid  (pix_in_valid),
    .pix_in_sof    (pix_in_sof),
    .pix_in_eol    (pix_in_eol),
    .pix_in_data   (pix_in_data),
    .pix_out_valid (pix_out_valid),
    .pix_out_sof   (pix_out_sof),
    .pix_out_eol   (pix_out_eol),
    .pix_out_data  (pix_out_data),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .mbist_mode    (mbist_mode),
    .mbist_done    (mbist_done),
    .mbist_fail    (mbist_fail)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  int          errors          = 0;
  int          edge_count      = 0;
  int          release_edges   = 0;
  int          last_reset_edge = 0;
  bit          clk_ready       = 1'b0;
  int          reg_release     = 0;
  bit          reg_ready       = 1'b0;
  int          reset_cycles;
  int          period_ps;
  logic [31:0] random_state;

  // Register model of the clk domain
  logic [31:0] model_control;
  logic [31:0] model_pointer;
  logic [31:0] model_low;

  // Access in flight
  bit          host_go       = 1'b0;
  bit          host_immediate;
  bit          host_we;
  logic [5:0]  host_addr;
  logic [31:0] host_wdata;
  logic [31:0] host_rdata;
  bit          access_active = 1'b0;
  bit          access_acked;
  bit          access_abandoned;
  int          access_wait;

  // Figures
  int          scenarios      = 0;
  int          accesses       = 0;
  int          reads_checked  = 0;
  int          first_accesses = 0;
  int          held_accesses  = 0;
  int          beats_taken    = 0;
  int          outputs_seen   = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= PRINTED)
      $display("BENCH FAIL at %0.3f ns, edge %0d: %s", $realtime, edge_count, message);
  endfunction

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int pick(input int low, input int high);
    return low + int'(next_random() % (high - low + 1));
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Same rounding as the locked testbench: whole picoseconds
  initial begin : main_clock
    real     period;
    realtime low_time;
    realtime high_time;
    if (!$value$plusargs("period_ns=%f", period))
      period = 0.941176;
    period_ps    = $rtoi(period * 1000.0 + 0.5);
    reset_cycles = (3 * REG_PERIOD_PS + period_ps - 1) / period_ps;
    if (reset_cycles * period_ps == 3 * REG_PERIOD_PS)
      reset_cycles++;
    low_time  = $rtoi(period * 500.0 + 0.5) / 1000.0;
    high_time = period_ps / 1000.0 - low_time;
    clk = 1'b0;
    forever begin
      #(low_time) clk = 1'b1;
      #(high_time) clk = 1'b0;
    end
  end

  initial begin : register_clock
    reg_clk = 1'b0;
    #1.667;
    forever #2.5 reg_clk = ~reg_clk;
  end

  // ==========================================================================
  // Domain state at the pins
  // ==========================================================================

  bit          history_valid [HISTORY];
  bit          history_taken [HISTORY];
  int          history_edge  [HISTORY];

  always @(posedge clk) begin : clk_edge
    int slot;
    edge_count++;
    if (rst_n !== 1'b1) begin
      last_reset_edge = edge_count;
      release_edges   = 0;
      clk_ready       = 1'b0;
    end else begin
      release_edges++;
      if (release_edges == 3)
        clk_ready = 1'b1;
    end
    slot = edge_count % HISTORY;
    history_edge[slot]  = edge_count;
    history_valid[slot] = pix_in_valid === 1'b1;
    history_taken[slot] = clk_ready;
    if (clk_ready && pix_in_valid === 1'b1)
      beats_taken++;
  end

  always @(posedge reg_clk) begin : reg_edge
    if (reg_rst_n !== 1'b1) begin
      reg_release = 0;
      reg_ready   = 1'b0;
    end else begin
      reg_release++;
      if (reg_release == 3)
        reg_ready = 1'b1;
    end
  end

  // ==========================================================================
  // Pixel traffic and valid check
  // ==========================================================================

  int traffic_per_mille = 0;

  // A beat taken at edge n leaves at edge n + LATENCY - 1, unless a reset
  // came between. Only valid is judged; the data is the locked bench's.
  always @(negedge clk) begin : pixel_side
    int  n;
    int  slot;
    bit  expect_valid;
    n    = edge_count - (LATENCY - 1);
    slot = (n + HISTORY) % HISTORY;
    expect_valid = n > 0 && history_edge[slot] == n && history_taken[slot] && history_valid[slot]
                && last_reset_edge < n;
    if (edge_count > LATENCY + 30 && pix_out_valid !== expect_valid)
      fail($sformatf("pix_out_valid is %b, expected %b (beat of edge %0d)", pix_out_valid, expect_valid, n));
    if (pix_out_valid === 1'b1)
      outputs_seen++;

    pix_in_valid <= pick(0, 999) < traffic_per_mille;
    pix_in_sof   <= 1'b0;
    pix_in_eol   <= 1'b0;
    pix_in_data  <= {6{next_random()}};
  end

  // ==========================================================================
  // Register host
  // ==========================================================================

  // reg_ack may rise only while both domains are out of reset
  always @(posedge reg_ack) begin : ack_rise
    if (edge_count > 40) begin
      if (!clk_ready || rst_n !== 1'b1)
        fail("reg_ack rose while the clk domain was in reset");
      if (!reg_ready || reg_rst_n !== 1'b1)
        fail("reg_ack rose while the reg_clk domain was in reset");
      if (!access_active || access_acked || reg_req !== 1'b1)
        fail("reg_ack rose without a request");
      else begin
        access_acked = 1'b1;
        if (host_we)
          case (host_addr)
            REG_CONTROL:  model_control = {31'd0, host_wdata[0]};
            REG_POINTER:  model_pointer = {14'd0, host_wdata[17:16], 4'd0, host_wdata[11:0]};
            REG_DATA_LOW: model_low     = host_wdata;
            default: ;
          endcase
      end
    end
  end

  // The host lowers reg_req with reg_rst_n, which abandons the access
  always @(negedge reg_rst_n) begin : abandon
    reg_req = 1'b0;
    if (access_active)
      access_abandoned = 1'b1;
  end

  always begin : register_host
    wait (host_go);
    if (!host_immediate)
      @(negedge reg_clk);
    access_active    = 1'b1;
    access_acked     = 1'b0;
    access_abandoned = 1'b0;
    access_wait      = 0;
    reg_we    = host_we;
    reg_addr  = host_addr;
    reg_wdata = host_wdata;
    reg_req   = 1'b1;
    accesses++;
    while (!access_acked && !access_abandoned) begin
      @(negedge clk);
      if (clk_ready && reg_ready)
        access_wait++;
      if (access_wait > ACCESS_LIMIT) begin
        fail($sformatf("access to %h not acknowledged %0d clk cycles after both domains left reset",
                       host_addr, ACCESS_LIMIT));
        access_abandoned = 1'b1;
      end
    end
    host_rdata = access_abandoned ? 'x : reg_rdata;
    if (access_acked && !access_abandoned) begin
      @(negedge reg_clk);
      reg_req = 1'b0;
      while (reg_ack !== 1'b0 && !access_abandoned)
        @(negedge reg_clk);
    end
    reg_req       = 1'b0;
    access_active = 1'b0;
    host_go       = 1'b0;
  end

  task automatic start_access(input bit we, input logic [5:0] addr, input logic [31:0] wdata,
                              input bit immediate = 1'b0);
    host_we        = we;
    host_addr      = addr;
    host_wdata     = wdata;
    host_immediate = immediate;
    host_go        = 1'b1;
    wait (access_active);
  endtask

  task automatic finish_access();
    wait (!host_go);
  endtask

  task automatic reg_write(input logic [5:0] addr, input logic [31:0] data);
    start_access(1'b1, addr, data);
    finish_access();
  endtask

  // A read is judged against the model as it stood when reg_ack rose
  task automatic judge_read(input logic [5:0] addr, input logic [31:0] expected);
    reads_checked++;
    if (host_rdata !== expected)
      fail($sformatf("register %h reads %h, expected %h", addr, host_rdata, expected));
  endtask

  function automatic logic [31:0] model_value(input logic [5:0] addr);
    case (addr)
      REG_CONTROL:  return model_control;
      REG_POINTER:  return model_pointer;
      REG_DATA_LOW: return model_low;
      default:      return 32'd0;
    endcase
  endfunction

  task automatic reg_check(input logic [5:0] addr, input bit immediate = 1'b0);
    logic [31:0] expected;
    start_access(1'b0, addr, 32'd0, immediate);
    wait (access_acked || access_abandoned);
    expected = model_value(addr);
    finish_access();
    judge_read(addr, expected);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // The clk domain's registers take their reset values from rst_n falling;
  // no acknowledge can rise until it has left reset
  function automatic void model_clk_reset();
    model_control = 32'd1;
    model_pointer = 32'd0;
    model_low     = 32'd0;
  endfunction

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_both_ready();
    wait (clk_ready && reg_ready);
  endtask

  // Both asserted on one edge, reg_rst_n released stagger cycles after rst_n
  task automatic pulse_apart(input int stagger);
    int clk_length;
    int reg_length;
    clk_length = reset_cycles + (stagger < 0 ? -stagger : 0);
    reg_length = reset_cycles + (stagger > 0 ? stagger : 0);
    @(negedge clk);
    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    model_clk_reset();
    for (int cycle = 1; cycle <= (clk_length > reg_length ? clk_length : reg_length); cycle++) begin
      @(negedge clk);
      if (cycle == clk_length)
        rst_n = 1'b1;
      if (cycle == reg_length)
        reg_rst_n = 1'b1;
    end
  endtask

  // Length of one write from reg_req rising to reg_ack falling, in clk cycles
  task automatic measure_access(output int cycles);
    int start;
    start = edge_count;
    reg_write(REG_DATA_LOW, model_low);
    cycles = edge_count - start;
  endtask

  // ==========================================================================
  // Sweeps
  // ==========================================================================

  // Both resets in mid-access, released apart. The first access is raised at
  // once after the third reg_clk edge, the earliest the host may, whichever
  // domain leaves reset last.
  task automatic sweep_apart(input int length);
    for (int index = 0; index < STAGGERS; index++) begin
      for (int offset = 0; offset <= length + 3; offset++) begin
        traffic_per_mille = pick(500, 950);
        wait_cycles(pick(0, 20));
        start_access(1'b1, REG_DATA_LOW, next_random());
        wait_cycles(offset);
        traffic_per_mille = 1000;
        pulse_apart(STAGGER[index]);
        finish_access();
        wait (reg_ready);
        #0.1;
        if (!clk_ready)
          held_accesses++;
        first_accesses++;
        reg_check(REG_DATA_LOW, 1'b1);
        reg_check(REG_CONTROL);
        reg_write(REG_POINTER, {14'd0, 2'd0, 4'd0, 12'(next_random())});
        reg_check(REG_POINTER);
        scenarios++;
      end
    end
  endtask

  // rst_n alone in mid-access. A new access is raised in the first clk cycle
  // after rst_n rises, while the clk domain is still in reset; one that the
  // reset interrupted is still pending then, and is served after it.
  task automatic sweep_clk_alone(input int length);
    for (int offset = 0; offset <= length + 3; offset++) begin
      traffic_per_mille = pick(500, 950);
      wait_cycles(pick(0, 20));
      start_access(1'b1, REG_DATA_LOW, next_random());
      wait_cycles(offset);
      traffic_per_mille = 1000;
      @(negedge clk);
      rst_n = 1'b0;
      model_clk_reset();
      repeat (reset_cycles) @(negedge clk);
      rst_n = 1'b1;
      @(negedge clk);
      first_accesses++;
      held_accesses++;
      if (!access_active) begin
        reg_check(REG_DATA_LOW, 1'b1);
      end else begin
        finish_access();
        reg_check(REG_DATA_LOW);
      end
      reg_check(REG_CONTROL);
      scenarios++;
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin : watchdog
    int limit;
    if (!$value$plusargs("watchdog_cycles=%d", limit))
      limit = 2000000;
    wait (edge_count >= limit);
    fail($sformatf("watchdog: still running after %0d cycles", limit));
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  initial begin : run_sequence
    int length;
    if (!$value$plusargs("seed=%d", random_state))
      random_state = 1;
    random_state = 32'h6a09_e667 ^ (random_state * 32'h85eb_ca6b);
    rst_n        = 1'b0;
    reg_rst_n    = 1'b0;
    reg_req      = 1'b0;
    reg_we       = 1'b0;
    reg_addr     = '0;
    reg_wdata    = '0;
    pix_in_valid = 1'b0;
    pix_in_sof   = 1'b0;
    pix_in_eol   = 1'b0;
    pix_in_data  = '0;
    test_mode    = 1'b0;
    scan_en      = 1'b0;
    scan_in      = '0;
    mbist_mode   = 1'b0;
    model_clk_reset();

    #0.3;
    repeat (24) @(negedge clk);
    rst_n     = 1'b1;
    reg_rst_n = 1'b1;
    wait_both_ready();
    @(negedge reg_clk);
    $display("run release, clk period %0.3f ns, each reset held at least %0d cycles (%0.3f ns)",
             period_ps / 1000.0, reset_cycles, reset_cycles * period_ps / 1000.0);

    traffic_per_mille = 750;
    measure_access(length);
    $display("run release: an access takes %0d cycles, sweep 0 to %0d", length, length + 3);
    sweep_apart(length);
    sweep_clk_alone(length);

    traffic_per_mille = 0;
    wait_cycles(LATENCY + 4);
    $display("run release: %0d scenarios, %0d accesses, %0d reads checked, %0d first accesses, %0d held in clk reset",
             scenarios, accesses, reads_checked, first_accesses, held_accesses);
    $display("run release: %0d beats taken, %0d left, %0d clk cycles", beats_taken, outputs_seen, edge_count);
    if (outputs_seen == 0 || first_accesses == 0)
      fail("no beat left the pipeline, or no access followed a reset");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
