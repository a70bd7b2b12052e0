// ============================================================================
// lane_directed_tb.sv : lane SRAM pins, table edges and test mode
// ============================================================================

`timescale 1ns/1ps

// ============================================================================
// SRAM pins
// ============================================================================

// The macros are found by a bind to their module rather than by hierarchical
// names, because the mutation runs and netlist simulations flatten the
// instance names. Each probe mirrors its macro's inputs here and counts the
// rises of its clock pin.
package lane_sram_record;

  localparam int SRAMS = 16;

  int          probes = 0;
  string       names     [SRAMS];
  int          rises     [SRAMS];
  logic        enables   [SRAMS];
  logic        writes    [SRAMS];
  logic [7:0]  addresses [SRAMS];
  logic [63:0] words     [SRAMS];

endpackage

module lane_sram_probe (
  input logic        clk,
  input logic        ce_in,
  input logic        we_in,
  input logic [7:0]  addr_in,
  input logic [63:0] wd_in
);

  int slot = lane_sram_record::SRAMS;

  initial begin
    slot = lane_sram_record::probes;
    lane_sram_record::probes++;
    if (slot < lane_sram_record::SRAMS) begin
      lane_sram_record::names[slot] = $sformatf("%m");
      lane_sram_record::rises[slot] = 0;
      forever begin
        lane_sram_record::enables[slot]   = ce_in;
        lane_sram_record::writes[slot]    = we_in;
        lane_sram_record::addresses[slot] = addr_in;
        lane_sram_record::words[slot]     = wd_in;
        @(ce_in or we_in or addr_in or wd_in);
      end
    end
  end

  always @(posedge clk) begin
    if (slot < lane_sram_record::SRAMS)
      lane_sram_record::rises[slot]++;
  end

endmodule

bind fakeram_256x64 lane_sram_probe u_lane_probe (
  .clk     (clk),
  .ce_in   (ce_in),
  .we_in   (we_in),
  .addr_in (addr_in),
  .wd_in   (wd_in)
);

// ============================================================================
// Testbench
// ============================================================================

module lane_directed_tb;

  import lane_sram_record::*;

  localparam int NODES           = 16;
  localparam int BANKS           = 8;
  localparam int LATTICE_NODES   = NODES * NODES * NODES;
  localparam int HISTORY         = 1 << 16;
  localparam int OUTPUT_DELAY    = 12;
  localparam int SRAM_DELAY      = 5;
  localparam int BIST_DELAY      = 2;
  localparam int FLAG_DELAY      = 6;
  localparam int RESET_CYCLES    = 20;
  localparam int DRAIN_CYCLES    = 20;
  localparam int WATCHDOG_CYCLES = 60000;
  localparam int PRINTED_ERRORS  = 20;

  localparam logic [1:0] TABLE_LATTICE    = 2'd0;
  localparam logic [1:0] TABLE_BREAKPOINT = 2'd1;
  localparam logic [1:0] TABLE_RECIPROCAL = 2'd2;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic        clk;
  logic        rst_n;
  logic        pix_in_valid;
  logic        pix_in_sof;
  logic        pix_in_eol;
  logic [47:0] pix_in_data;
  logic        pix_out_valid;
  logic        pix_out_sof;
  logic        pix_out_eol;
  logic [47:0] pix_out_data;
  logic        dl_valid;
  logic [1:0]  dl_sel;
  logic [11:0] dl_addr;
  logic [47:0] dl_data;
  logic        bist_sel;
  logic        bist_ce;
  logic        bist_we;
  logic [7:0]  bist_addr;
  logic        bist_data;
  logic        bist_cmp;
  logic        bist_clear;
  logic [15:0] bist_fail;
  logic        test_mode;
  logic        scan_en;
  logic [5:0]  scan_in;
  logic [5:0]  scan_out;

  lut_lane dut (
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
    .dl_valid      (dl_valid),
    .dl_sel        (dl_sel),
    .dl_addr       (dl_addr),
    .dl_data       (dl_data),
    .bist_sel      (bist_sel),
    .bist_ce       (bist_ce),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bist_cmp      (bist_cmp),
    .bist_clear    (bist_clear),
    .bist_fail     (bist_fail),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Clock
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

  // ==========================================================================
  // Reference model
  // ==========================================================================

  logic [15:0] breakpoint [3][NODES];
  logic [20:0] reciprocal [3][NODES-1];
  logic [47:0] lattice    [LATTICE_NODES];

  function automatic int node_number(input int i, input int j, input int k);
    return i + NODES * j + NODES * NODES * k;
  endfunction

  // Mantissa and shift of an interval, by the host's rule
  function automatic logic [20:0] host_reciprocal(input int width);
    longint mantissa;
    if (width <= 0)
      return '0;
    for (int shift = 31; shift >= 0; shift--) begin
      mantissa = ((longint'(1) << (13 + shift)) + width) / (2 * width);
      if (mantissa <= 65535)
        return {shift[4:0], mantissa[15:0]};
    end
    return '0;
  endfunction

  // Interval index and fraction of one channel
  function automatic void locate(input int channel, input int x, output int index, output int fraction);
    longint product;
    int     start;
    index = 0;
    for (int n = 1; n < NODES - 1; n++)
      if (x >= int'(breakpoint[channel][n]))
        index = n;
    start = int'(breakpoint[channel][index]);
    if (x >= int'(breakpoint[channel][NODES-1])) begin
      fraction = 4096;
    end else if (x < start) begin
      fraction = 0;
    end else begin
      product  = longint'(x - start) * longint'(reciprocal[channel][index][15:0]);
      product  = product >> reciprocal[channel][index][20:16];
      fraction = product > 4095 ? 4095 : int'(product);
    end
  endfunction

  // Tetrahedral interpolation. The path from the base node to the far
  // corner steps along the axes in falling order of their fractions. Ties
  // give the corner between them a zero weight, so their order is free.
  function automatic void map_pixel(input logic [47:0] pixel, output logic [47:0] result,
                                    output logic [11:0] base);
    int index    [3];
    int fraction [3];
    int order    [3];
    int corner   [3];
    int weight   [4];
    int number   [4];

    for (int c = 0; c < 3; c++) begin
      locate(c, int'(pixel[16*c +: 16]), index[c], fraction[c]);
      order[c] = c;
    end
    for (int a = 0; a < 2; a++)
      for (int b = 0; b < 2 - a; b++)
        if (fraction[order[b]] < fraction[order[b+1]]) begin
          int swap;
          swap       = order[b];
          order[b]   = order[b+1];
          order[b+1] = swap;
        end

    corner    = index;
    number[0] = node_number(corner[0], corner[1], corner[2]);
    weight[0] = 4096 - fraction[order[0]];
    for (int q = 1; q < 4; q++) begin
      corner[order[q-1]]++;
      number[q] = node_number(corner[0], corner[1], corner[2]);
      weight[q] = fraction[order[q-1]] - (q < 3 ? fraction[order[q]] : 0);
    end

    for (int c = 0; c < 3; c++) begin
      longint sum;
      sum = 2048;
      for (int q = 0; q < 4; q++)
        sum += longint'(weight[q]) * longint'(lattice[number[q]][16*c +: 16]);
      result[16*c +: 16] = 16'(sum >> 12);
    end
    base = {4'(index[2]), 4'(index[1]), 4'(index[0])};
  endfunction

  // ==========================================================================
  // Cycle history
  // ==========================================================================

  // One record for each cycle of inputs. A cycle starts at a falling edge of
  // clk, where the outputs are judged and the next inputs are applied.
  typedef struct packed {
    logic        valid;
    logic        judged;
    logic        sof;
    logic        eol;
    logic [47:0] result;
    logic [11:0] base;
    logic        write;
    logic [11:0] node;
    logic [47:0] value;
    logic        bist_sel;
    logic        bist_ce;
    logic        bist_we;
    logic [7:0]  bist_addr;
    logic        bist_data;
    logic        test_mode;
  } cycle_t;

  cycle_t history [HISTORY];
  cycle_t current;
  int     cycle;
  int     judge_from;
  int     errors;
  int     judged_beats;
  int     judged_accesses;
  string  test;

  int     bank_of     [SRAMS];
  int     half_of     [SRAMS];
  int     seen_rises  [SRAMS];
  logic   last_enable [SRAMS];

  function automatic void fail(input string message);
    errors++;
    if (errors <= PRINTED_ERRORS)
      $display("BENCH FAIL at cycle %0d: %s", cycle, message);
  endfunction

  function automatic cycle_t past(input int cycles);
    cycle_t empty;
    empty = '0;
    if (cycle - cycles < 0)
      return empty;
    return history[(cycle - cycles) % HISTORY];
  endfunction

  // ==========================================================================
  // Judging
  // ==========================================================================

  // Access that SRAM s must see at the next edge: a BIST operation presented
  // BIST_DELAY cycles ago while bist_sel was high, else the beat or lattice
  // write of SRAM_DELAY cycles ago
  function automatic void expected_access(input int s, output bit enable, output bit write,
                                          output logic [7:0] address, output logic [63:0] word);
    cycle_t bist;
    cycle_t beat;
    bist    = past(BIST_DELAY);
    beat    = past(SRAM_DELAY);
    enable  = 1'b0;
    write   = 1'b0;
    address = '0;
    word    = '0;
    if (bist.bist_sel) begin
      enable  = bist.bist_ce;
      write   = bist.bist_we;
      address = bist.bist_addr;
      word    = {64{bist.bist_data}};
    end else if (beat.valid) begin
      logic [2:0] axis [3];
      logic [2:0] bank;
      bank = 3'(bank_of[s]);
      for (int c = 0; c < 3; c++) begin
        logic [3:0] index;
        index   = beat.base[4*c +: 4];
        axis[c] = index[3:1] + 3'(index[0] & ~bank[2-c]);
      end
      enable  = axis[0][2] == half_of[s][0];
      address = {axis[0][1:0], axis[1], axis[2]};
    end else if (beat.write) begin
      logic [3:0] i;
      logic [3:0] j;
      logic [3:0] k;
      i       = beat.node[3:0];
      j       = beat.node[7:4];
      k       = beat.node[11:8];
      enable  = {i[0], j[0], k[0]} == 3'(bank_of[s]) && i[3] == half_of[s][0];
      write   = 1'b1;
      address = {i[2:1], j[3:1], k[3:1]};
      word    = {16'd0, beat.value};
    end
  endfunction

  function automatic void judge();
    cycle_t beat;

    if (cycle < judge_from)
      return;

    // Output beat
    beat = past(OUTPUT_DELAY);
    if (pix_out_valid !== beat.valid)
      fail($sformatf("pix_out_valid is %b, %0d cycles after an input valid of %b",
                     pix_out_valid, OUTPUT_DELAY, beat.valid));
    if (beat.valid && (pix_out_sof !== beat.sof || pix_out_eol !== beat.eol))
      fail($sformatf("sof and eol are %b%b, %b%b expected", pix_out_sof, pix_out_eol, beat.sof, beat.eol));
    if (beat.valid && beat.judged) begin
      judged_beats++;
      if (pix_out_data !== beat.result)
        fail($sformatf("pixel %h, %h expected (base node %h)", pix_out_data, beat.result, beat.base));
    end

    // SRAM pins at the coming edge, and the clock pins at the edge just passed
    for (int s = 0; s < SRAMS; s++) begin
      bit          enable;
      bit          write;
      logic [7:0]  address;
      logic [63:0] word;
      int          count;
      expected_access(s, enable, write, address, word);
      if (enables[s] !== enable) begin
        fail($sformatf("SRAM %0d ce_in is %b, %b expected", 2 * bank_of[s] + half_of[s], enables[s], enable));
      end else if (enable) begin
        judged_accesses++;
        if (writes[s] !== write)
          fail($sformatf("SRAM %0d we_in is %b, %b expected", 2 * bank_of[s] + half_of[s], writes[s], write));
        if (addresses[s] !== address)
          fail($sformatf("SRAM %0d addr_in is %h, %h expected", 2 * bank_of[s] + half_of[s],
                         addresses[s], address));
        if (write && words[s] !== word)
          fail($sformatf("SRAM %0d wd_in is %h, %h expected", 2 * bank_of[s] + half_of[s], words[s], word));
      end
      count         = rises[s] - seen_rises[s];
      seen_rises[s] = rises[s];
      if (count != int'(last_enable[s] === 1'b1 || current.test_mode))
        fail($sformatf("SRAM %0d clock rose %0d times with ce_in %b and test_mode %b",
                       2 * bank_of[s] + half_of[s], count, last_enable[s], current.test_mode));
      last_enable[s] = enables[s];
    end
  endfunction

  // ==========================================================================
  // Cycles
  // ==========================================================================

  // Ends the inputs of this cycle and starts the next one with idle inputs.
  // test_mode and the download data stay as they are.
  task automatic next_cycle();
    history[cycle % HISTORY] = current;
    @(negedge clk);
    cycle++;
    judge();
    current.valid    = 1'b0;
    current.judged   = 1'b0;
    current.sof      = 1'b0;
    current.eol      = 1'b0;
    current.write    = 1'b0;
    current.bist_ce  = 1'b0;
    current.bist_we  = 1'b0;
    pix_in_valid     = 1'b0;
    pix_in_sof       = 1'b0;
    pix_in_eol       = 1'b0;
    dl_valid         = 1'b0;
    bist_ce          = 1'b0;
    bist_we          = 1'b0;
    bist_cmp         = 1'b0;
    bist_clear       = 1'b0;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) next_cycle();
  endtask

  task automatic send_pixel(input logic [47:0] pixel, input bit judged = 1'b1);
    logic [47:0] result;
    logic [11:0] base;
    map_pixel(pixel, result, base);
    pix_in_valid   = 1'b1;
    pix_in_data    = pixel;
    pix_in_sof     = cycle[3];
    pix_in_eol     = cycle[5];
    current.valid  = 1'b1;
    current.judged = judged;
    current.sof    = cycle[3];
    current.eol    = cycle[5];
    current.result = result;
    current.base   = base;
    next_cycle();
  endtask

  task automatic send_write(input logic [1:0] table_code, input logic [11:0] entry, input logic [47:0] value);
    dl_valid = 1'b1;
    dl_sel   = table_code;
    dl_addr  = entry;
    dl_data  = value;
    case (table_code)
      TABLE_LATTICE: begin
        lattice[node_number(entry[3:0], entry[7:4], entry[11:8])] = value;
        current.write = 1'b1;
        current.node  = entry;
        current.value = value;
      end
      TABLE_BREAKPOINT:
        if (entry[5:4] < 3)
          breakpoint[entry[5:4]][entry[3:0]] = value[15:0];
      TABLE_RECIPROCAL:
        if (entry[5:4] < 3 && entry[3:0] < NODES - 1)
          reciprocal[entry[5:4]][entry[3:0]] = value[20:0];
      default: ;
    endcase
    next_cycle();
  endtask

  task automatic send_breakpoint(input int channel, input int n, input logic [15:0] value);
    send_write(TABLE_BREAKPOINT, 12'(16 * channel + n), 48'(value));
  endtask

  task automatic send_reciprocal(input int channel, input int n, input logic [20:0] value);
    send_write(TABLE_RECIPROCAL, 12'(16 * channel + n), 48'(value));
  endtask

  // One BIST operation. The model takes a write into the lattice node that
  // the word holds in each of the 16 SRAMs.
  task automatic send_bist(input bit enable, input bit write, input logic [7:0] address,
                           input bit background, input bit compare = 1'b0);
    bist_ce           = enable;
    bist_we           = write;
    bist_addr         = address;
    bist_data         = background;
    bist_cmp          = compare;
    current.bist_ce   = enable;
    current.bist_we   = write;
    current.bist_addr = address;
    current.bist_data = background;
    if (enable && write)
      for (int b = 0; b < BANKS; b++)
        for (int h = 0; h < 2; h++)
          lattice[node_number({h[0], address[7:6], b[2]}, {address[5:3], b[1]}, {address[2:0], b[0]})]
            = {48{background}};
    next_cycle();
  endtask

  task automatic set_bist_select(input bit value);
    bist_sel         = value;
    current.bist_sel = value;
  endtask

  task automatic set_test_mode(input bit value);
    test_mode         = value;
    current.test_mode = value;
  endtask

  // ==========================================================================
  // Tables
  // ==========================================================================

  // Node value 4096 times its index along each axis, so that each output
  // channel reads 4096 times its interval index plus its fraction
  task automatic load_ramp_lattice();
    for (int k = 0; k < NODES; k++)
      for (int j = 0; j < NODES; j++)
        for (int i = 0; i < NODES; i++)
          send_write(TABLE_LATTICE, {4'(k), 4'(j), 4'(i)}, {16'(4096 * k), 16'(4096 * j), 16'(4096 * i)});
  endtask

  // Breakpoint sets: 0 evenly spaced up to 65535, 1 one in each 4096 with
  // scattered low bits, 2 with pairs of equal breakpoints
  function automatic logic [15:0] breakpoint_of(input int set, input int channel, input int n);
    case (set)
      0:       return 16'(4369 * n);
      1:       return 16'((n << 12) | ((n * 2533 + channel * 951 + 21) & 12'hfff));
      default: return 16'((n / 2) * 8738 + channel * 3);
    endcase
  endfunction

  task automatic load_breakpoints(input int set);
    for (int c = 0; c < 3; c++)
      for (int n = 0; n < NODES; n++)
        send_breakpoint(c, n, breakpoint_of(set, c, n));
  endtask

  task automatic load_reciprocals(input int set);
    for (int c = 0; c < 3; c++)
      for (int n = 0; n < NODES - 1; n++)
        send_reciprocal(c, n, host_reciprocal(int'(breakpoint_of(set, c, n + 1)) - int'(breakpoint_of(set, c, n))));
  endtask

  function automatic int middle_of(input int set, input int channel, input int n);
    return (int'(breakpoint_of(set, channel, n)) + int'(breakpoint_of(set, channel, n + 1))) / 2;
  endfunction

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  logic [31:0] random_state;

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic logic [47:0] random_word();
    logic [63:0] draw;
    draw = {next_random(), next_random()};
    return draw[47:0];
  endfunction

  // ==========================================================================
  // Runs
  // ==========================================================================

  // Pixel reads, lattice writes and empty bubbles, then BIST operations that
  // a March test never issues, then pixels again on the words they left
  task automatic run_sram_pins();
    logic [7:0] words [4];

    load_ramp_lattice();
    load_breakpoints(1);
    load_reciprocals(1);
    idle(4);

    for (int beat = 0; beat < 3000; beat++) begin
      logic [31:0] draw;
      draw = next_random();
      if (draw[3:0] < 11)
        send_pixel(random_word());
      else if (draw[4])
        send_write(TABLE_LATTICE, 12'(next_random()), random_word());
      else
        next_cycle();
    end
    idle(DRAIN_CYCLES);
    if (bist_fail !== '0)
      fail($sformatf("bist_fail is %h after pixel traffic", bist_fail));

    // bist_sel rises a cycle ahead of the first operation
    words = '{8'd0, 8'd77, 8'd128, 8'd255};
    set_bist_select(1'b1);
    idle(2);
    for (int background = 0; background < 2; background++) begin
      bit value;
      value = background[0];

      // A read and an operation without chip enable leave the word alone
      foreach (words[w]) send_bist(1'b1, 1'b1, words[w], value);
      foreach (words[w]) send_bist(1'b1, 1'b0, words[w], !value);
      foreach (words[w]) send_bist(1'b0, 1'b1, words[w], !value);
      foreach (words[w]) send_bist(1'b1, 1'b0, words[w], value, 1'b1);
      idle(FLAG_DELAY + 2);
      if (bist_fail !== '0)
        fail($sformatf("bist_fail is %h after reads of background %0d", bist_fail, value));

      // A read of the other background must set every flag
      send_bist(1'b1, 1'b0, words[0], !value, 1'b1);
      idle(FLAG_DELAY + 2);
      if (bist_fail !== '1)
        fail($sformatf("bist_fail is %h after a read against the wrong background", bist_fail));
      bist_clear = 1'b1;
      next_cycle();
      idle(FLAG_DELAY + 2);
      if (bist_fail !== '0)
        fail($sformatf("bist_fail is %h after bist_clear", bist_fail));
    end
    set_bist_select(1'b0);
    idle(4);

    for (int beat = 0; beat < 1000; beat++) begin
      logic [31:0] draw;
      draw = next_random();
      if (draw[3:0] < 12)
        send_pixel(random_word());
      else
        next_cycle();
    end
  endtask

  // Pixels on, just below and just above every breakpoint of each channel
  task automatic run_breakpoints();
    load_ramp_lattice();
    for (int set = 0; set < 3; set++) begin
      load_breakpoints(set);
      load_reciprocals(set);
      for (int c = 0; c < 3; c++)
        for (int n = 0; n < NODES; n++)
          for (int offset = -1; offset <= 1; offset++) begin
            logic [47:0] pixel;
            int          x;
            x = int'(breakpoint_of(set, c, n)) + offset;
            if (x < 0 || x > 65535)
              continue;
            for (int other = 0; other < 3; other++)
              pixel[16*other +: 16] = 16'(middle_of(set, other, (n + 5 * other) % (NODES - 1)));
            pixel[16*c +: 16] = 16'(x);
            send_pixel(pixel);
          end
      send_pixel('0);
      send_pixel('1);
    end
  endtask

  // Every shift with mantissas of one, two and many bits, and offsets of
  // each power of two and each all-ones value. All pixels lie in interval 0,
  // which spans 65520 codes.
  task automatic run_saturation();
    logic [15:0] mantissas [4];
    int          offsets   [32];

    load_ramp_lattice();
    for (int c = 0; c < 3; c++)
      for (int n = 0; n < NODES; n++)
        send_breakpoint(c, n, n == 0 ? 16'h0000 : n == NODES - 1 ? 16'hffff : 16'hfff0);
    mantissas = '{16'h0001, 16'h8000, 16'hffff, 16'ha5a5};
    for (int q = 0; q < 16; q++) begin
      offsets[q]      = 1 << q;
      offsets[16 + q] = q == 15 ? 65519 : (2 << q) - 1;
    end

    for (int shift = 0; shift < 32; shift++)
      for (int m = 0; m < 4; m++) begin
        for (int c = 0; c < 3; c++)
          send_reciprocal(c, 0, {5'(shift), mantissas[(m + c) % 4]});
        for (int d = 0; d < 32; d++)
          send_pixel({16'(offsets[(d + 22) % 32]), 16'(offsets[(d + 11) % 32]), 16'(offsets[d])});
      end
  endtask

  // With test_mode high every clock gate is open, as in capture, so each
  // table entry loads the download bus at every edge. One table is then
  // written back and the other left as loaded, so that each of its entries
  // decides some pixel.
  task automatic run_test_mode();
    logic [20:0] loaded [2];

    load_ramp_lattice();
    loaded = '{21'h109c40, 21'h03ffff};
    for (int round = 0; round < 2; round++) begin
      load_breakpoints(1);
      load_reciprocals(1);
      idle(4);
      for (int c = 0; c < 3; c++)
        for (int n = 0; n < NODES - 1; n++)
          send_pixel(48'(middle_of(1, c, n)) << (16 * c));

      // Capture edges with the download bus held and no beat in flight
      dl_data = 48'(loaded[round]);
      idle(OUTPUT_DELAY + 2);
      set_test_mode(1'b1);
      idle(3);
      set_test_mode(1'b0);
      idle(2);
      for (int c = 0; c < 3; c++) begin
        for (int n = 0; n < NODES; n++)
          breakpoint[c][n] = loaded[round][15:0];
        for (int n = 0; n < NODES - 1; n++)
          reciprocal[c][n] = loaded[round];
      end

      if (round == 0)
        load_breakpoints(1);
      else
        load_reciprocals(1);
      idle(4);
      for (int c = 0; c < 3; c++) begin
        for (int n = 0; n < NODES - 1; n++)
          send_pixel(48'(middle_of(1, c, n)) << (16 * c));
        send_pixel(48'(breakpoint_of(1, c, NODES - 1)) << (16 * c));
        send_pixel(48'(16'hfffe) << (16 * c));
      end
    end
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

  // Path without the escapes of a flattened netlist
  function automatic string plain_name(input string path);
    string plain;
    plain = "";
    for (int index = 0; index < path.len(); index++)
      if (path[index] != "\\" && path[index] != " ")
        plain = {plain, path.substr(index, index)};
    return plain;
  endfunction

  // Every bank and half must be found exactly once
  task automatic map_macros();
    int owner [SRAMS];
    for (int s = 0; s < SRAMS; s++)
      owner[s] = -1;
    if (probes != SRAMS)
      fail($sformatf("%0d SRAM macros found, %0d expected", probes, SRAMS));
    for (int s = 0; s < SRAMS && s < probes; s++) begin
      bank_of[s] = number_after(plain_name(names[s]), "g_bank[");
      half_of[s] = number_after(plain_name(names[s]), "g_half[");
      if (bank_of[s] < 0 || bank_of[s] >= BANKS || half_of[s] < 0 || half_of[s] > 1) begin
        fail($sformatf("no bank and half in the macro name %s", names[s]));
        bank_of[s] = 0;
        half_of[s] = 0;
      end else if (owner[2 * bank_of[s] + half_of[s]] >= 0) begin
        fail($sformatf("%s found twice", names[s]));
      end else begin
        owner[2 * bank_of[s] + half_of[s]] = s;
      end
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin : run
    int seed;

    errors          = 0;
    cycle           = 0;
    judge_from      = 1 << 30;
    judged_beats    = 0;
    judged_accesses = 0;
    current         = '0;
    for (int index = 0; index < HISTORY; index++)
      history[index] = '0;
    for (int s = 0; s < SRAMS; s++) begin
      bank_of[s]     = 0;
      half_of[s]     = 0;
      seen_rises[s]  = 0;
      last_enable[s] = 1'b0;
    end
    for (int index = 0; index < LATTICE_NODES; index++)
      lattice[index] = '0;
    for (int c = 0; c < 3; c++) begin
      for (int n = 0; n < NODES; n++)
        breakpoint[c][n] = '0;
      for (int n = 0; n < NODES - 1; n++)
        reciprocal[c][n] = '0;
    end
    if (!$value$plusargs("test=%s", test))
      test = "";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 32'h9e3779b9 ^ 32'(seed);

    rst_n        = 1'b0;
    pix_in_valid = 1'b0;
    pix_in_sof   = 1'b0;
    pix_in_eol   = 1'b0;
    pix_in_data  = '0;
    dl_valid     = 1'b0;
    dl_sel       = '0;
    dl_addr      = '0;
    dl_data      = '0;
    bist_sel     = 1'b0;
    bist_ce      = 1'b0;
    bist_we      = 1'b0;
    bist_addr    = '0;
    bist_data    = 1'b0;
    bist_cmp     = 1'b0;
    bist_clear   = 1'b0;
    test_mode    = 1'b0;
    scan_en      = 1'b0;
    scan_in      = '0;

    // Reset clears the tables, the pipeline flags and the chip enables
    idle(RESET_CYCLES);
    rst_n = 1'b1;
    map_macros();
    for (int s = 0; s < SRAMS; s++)
      seen_rises[s] = rises[s];
    judge_from = cycle + 1;
    idle(2);

    case (test)
      "sram_pins":   run_sram_pins();
      "breakpoints": run_breakpoints();
      "saturation":  run_saturation();
      "test_mode":   run_test_mode();
      default:       fail($sformatf("unknown test '%s'", test));
    endcase
    idle(DRAIN_CYCLES);

    $display("lane directed: test %s, %0d cycles, %0d beats and %0d SRAM accesses judged",
             test, cycle, judged_beats, judged_accesses);
    if (judged_beats == 0)
      fail("no beat was judged");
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
