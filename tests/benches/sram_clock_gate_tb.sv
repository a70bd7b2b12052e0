// ============================================================================
// sram_clock_gate_tb.sv : SRAM clock pins against test_mode and chip enable
// ============================================================================

`timescale 1ns/1ps

// ============================================================================
// Clock pins of the macros
// ============================================================================

// The macros are found by a bind to their module rather than by hierarchical
// names, because the mutation runs and netlist simulations flatten the
// instance names. Each probe counts the rises of its clock pin and mirrors
// its chip enable here.
package sram_clock_record;

  localparam int SRAMS = 64;

  int    probes = 0;
  string names   [SRAMS];
  int    rises   [SRAMS];
  bit    enables [SRAMS];

endpackage

module sram_clock_probe (
  input logic clk,
  input logic ce_in
);

  int slot;

  initial begin
    slot = sram_clock_record::probes;
    sram_clock_record::probes++;
    if (slot < sram_clock_record::SRAMS) begin
      sram_clock_record::names[slot] = $sformatf("%m");
      forever begin
        sram_clock_record::enables[slot] = ce_in;
        @(ce_in);
      end
    end
  end

  always @(posedge clk) begin
    if (slot < sram_clock_record::SRAMS)
      sram_clock_record::rises[slot]++;
  end

endmodule

bind fakeram_256x64 sram_clock_probe u_clock_probe (
  .clk   (clk),
  .ce_in (ce_in)
);

// ============================================================================
// Testbench
// ============================================================================

module sram_clock_gate_tb;

  import sram_clock_record::*;

  localparam int LANES            = 4;
  localparam int BANKS            = 8;
  localparam int RESET_CYCLES     = 24;
  localparam int SETTLE_CYCLES    = 8;
  localparam int PHASE_CYCLES     = 40;
  localparam int BEATS            = 32;
  localparam int DRAIN_CYCLES     = 20;
  localparam int MARCH_OPERATIONS = 10 * 256;
  localparam int MBIST_LIMIT      = 3000;
  localparam int WATCHDOG_CYCLES  = 10000;
  localparam int PRINTED_ERRORS   = 20;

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
  // Clocks
  // ==========================================================================

  initial begin : main_clock
    real     period;
    realtime low_time;
    realtime high_time;
    if (!$value$plusargs("period_ns=%f", period))
      period = 0.941176;
    low_time  = $rtoi(period * 500.0 + 0.5) / 1000.0;
    high_time = $rtoi(period * 1000.0 + 0.5) / 1000.0 - low_time;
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
  // Judging each clk edge
  // ==========================================================================

  // A window runs from one falling edge of clk to the next and holds one
  // rising edge. Its rule is set at its start, together with the inputs.
  typedef enum {IGNORED, CLOSED, OPEN, ENABLED} rule_t;

  rule_t rule;
  int    cycle;
  int    errors;
  int    seen_rises    [SRAMS];
  bit    window_enable [SRAMS];
  int    tally         [SRAMS];
  string label         [SRAMS];
  int    pair          [SRAMS];

  function automatic void fail(input string message);
    errors++;
    if (errors <= PRINTED_ERRORS)
      $display("BENCH FAIL at cycle %0d: %s", cycle, message);
  endfunction

  task automatic step(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
      cycle++;
      for (int s = 0; s < SRAMS; s++) begin
        int count;
        count         = rises[s] - seen_rises[s];
        seen_rises[s] = rises[s];
        tally[s]     += count;
        case (rule)
          CLOSED:
            if (count != 0)
              fail($sformatf("%s clock rose with test_mode low and no traffic", label[s]));
          OPEN:
            if (count != 1)
              fail($sformatf("%s clock rose %0d times with test_mode high, once expected", label[s], count));
          ENABLED:
            if (count != int'(window_enable[s]))
              fail($sformatf("%s clock rose %0d times with chip enable %0d", label[s], count, window_enable[s]));
          default: ;
        endcase
        window_enable[s] = enables[s];
      end
    end
  endtask

  task automatic clear_tally();
    for (int s = 0; s < SRAMS; s++)
      tally[s] = 0;
  endtask

  // ==========================================================================
  // Macro names
  // ==========================================================================

  // Number written right after key in text, or -1
  function automatic int number_after(input string text, input string key);
    int value;
    for (int start = 0; start + key.len() <= text.len(); start++) begin
      if (text.substr(start, start + key.len() - 1) == key) begin
        value = -1;
        for (int index = start + key.len(); index < text.len(); index++) begin
          if (text[index] < "0" || text[index] > "9")
            break;
          value = (value < 0 ? 0 : 10 * value) + int'(text[index] - "0");
        end
        return value;
      end
    end
    return -1;
  endfunction

  // Path below dut, without the escapes of a flattened netlist
  function automatic string short_name(input string path);
    string plain;
    int    from;
    from = 0;
    for (int start = 0; start + 4 <= path.len(); start++)
      if (path.substr(start, start + 3) == "dut.") begin
        from = start + 4;
        break;
      end
    plain = "";
    for (int index = from; index < path.len(); index++)
      if (path[index] != "\\" && path[index] != " ")
        plain = {plain, path.substr(index, index)};
    if (plain.len() > 14 && plain.substr(plain.len() - 14, plain.len() - 1) == ".u_clock_probe")
      plain = plain.substr(0, plain.len() - 15);
    return plain;
  endfunction

  // Every lane, bank and half must be found exactly once
  task automatic map_macros();
    int owner [SRAMS];
    for (int index = 0; index < SRAMS; index++)
      owner[index] = -1;
    if (probes != SRAMS)
      fail($sformatf("%0d SRAM macros found, %0d expected", probes, SRAMS));
    for (int s = 0; s < SRAMS && s < probes; s++) begin
      int lane;
      int bank;
      int half;
      label[s] = short_name(names[s]);
      lane     = number_after(label[s], "u_lane");
      bank     = number_after(label[s], "g_bank[");
      half     = number_after(label[s], "g_half[");
      if (lane < 0 || lane >= LANES || bank < 0 || bank >= BANKS || half < 0 || half > 1) begin
        fail($sformatf("no lane, bank and half in the macro name %s", names[s]));
      end else if (owner[16 * lane + 2 * bank + half] >= 0) begin
        fail($sformatf("%s found twice", label[s]));
      end else begin
        owner[16 * lane + 2 * bank + half] = s;
        pair[s] = BANKS * lane + bank;
      end
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin : run
    int waited;
    int pair_rises [LANES * BANKS];

    errors       = 0;
    cycle        = 0;
    rule         = IGNORED;
    rst_n        = 1'b0;
    reg_rst_n    = 1'b0;
    pix_in_valid = 1'b0;
    pix_in_sof   = 1'b0;
    pix_in_eol   = 1'b0;
    pix_in_data  = '0;
    reg_req      = 1'b0;
    reg_we       = 1'b0;
    reg_addr     = '0;
    reg_wdata    = '0;
    test_mode    = 1'b0;
    scan_en      = 1'b0;
    scan_in      = '0;
    mbist_mode   = 1'b0;
    for (int s = 0; s < SRAMS; s++) begin
      seen_rises[s]    = 0;
      window_enable[s] = 1'b0;
      tally[s]         = 0;
      label[s]         = "";
      pair[s]          = 0;
    end

    // Both resets, then the synchronizers and the lanes' reset stage
    step(RESET_CYCLES);
    rst_n     = 1'b1;
    reg_rst_n = 1'b1;
    step(SETTLE_CYCLES);
    map_macros();

    // Functional mode with no traffic
    rule = CLOSED;
    step(PHASE_CYCLES);

    // Every gate open in test mode
    test_mode = 1'b1;
    rule      = OPEN;
    step(PHASE_CYCLES);

    test_mode = 1'b0;
    rule      = CLOSED;
    step(PHASE_CYCLES);

    // Pixel beats: one SRAM of each bank's pair for every beat
    clear_tally();
    rule         = ENABLED;
    pix_in_valid = 1'b1;
    step(BEATS);
    pix_in_valid = 1'b0;
    step(DRAIN_CYCLES);
    for (int index = 0; index < LANES * BANKS; index++)
      pair_rises[index] = 0;
    for (int s = 0; s < SRAMS; s++)
      pair_rises[pair[s]] += tally[s];
    for (int index = 0; index < LANES * BANKS; index++)
      if (pair_rises[index] != BEATS)
        fail($sformatf("lane %0d bank %0d: %0d SRAM clock rises for %0d beats",
                       index / BANKS, index % BANKS, pair_rises[index], BEATS));

    rule = CLOSED;
    step(PHASE_CYCLES);

    // Memory BIST: each SRAM clocked once for every March C- operation
    clear_tally();
    rule       = ENABLED;
    mbist_mode = 1'b1;
    waited     = 0;
    while (mbist_done !== 1'b1 && waited < MBIST_LIMIT) begin
      step(1);
      waited++;
    end
    if (mbist_done !== 1'b1)
      fail($sformatf("mbist_done did not rise within %0d cycles", MBIST_LIMIT));
    else if (mbist_fail !== 1'b0)
      fail("mbist_fail is high at the end of March C-");
    step(SETTLE_CYCLES);
    for (int s = 0; s < SRAMS; s++)
      if (tally[s] != MARCH_OPERATIONS)
        fail($sformatf("%s clock rose %0d times in March C-, %0d expected",
                       label[s], tally[s], MARCH_OPERATIONS));
    mbist_mode = 1'b0;
    step(SETTLE_CYCLES);

    rule = CLOSED;
    step(PHASE_CYCLES);

    $display("sram clock gates: %0d macros, %0d cycles judged, March C- in %0d cycles",
             probes, cycle - RESET_CYCLES - SETTLE_CYCLES, waited);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  initial begin : watchdog
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    $display("BENCH FAIL: watchdog, still running after %0d cycles", WATCHDOG_CYCLES);
    $finish;
  end

endmodule
