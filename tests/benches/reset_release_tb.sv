// ============================================================================
// reset_release_tb.sv : resets at every offset, alone and apart
// ============================================================================

`timescale 1ns/1ps

module reset_release_tb;

  localparam int LATENCY      = 14;
  localparam int HISTORY      = 64;
  localparam int SNAPSHOTS    = 1024;
  localparam int ACCESS_LIMIT = 400;
  localparam int PRINTED      = 25;

  localparam logic [5:0] REG_ID          = 6'h00;
  localparam logic [5:0] REG_CONTROL     = 6'h01;
  localparam logic [5:0] REG_POINTER     = 6'h02;
  localparam logic [5:0] REG_DATA_LOW    = 6'h03;
  localparam logic [5:0] REG_DATA_HIGH   = 6'h04;
  localparam logic [5:0] REG_DOWNLOAD    = 6'h05;
  localparam logic [5:0] REG_MBIST       = 6'h06;
  localparam logic [5:0] REG_FAIL_LOW    = 6'h08;
  localparam logic [5:0] REG_FAIL_HIGH   = 6'h09;
  localparam logic [5:0] REG_FRAME_COUNT = 6'h0A;
  localparam logic [5:0] REG_LINE_LENGTH = 6'h0B;

  localparam logic [31:0] ID_VALUE = 32'h554C_0210;

  localparam logic [1:0] TABLE_LATTICE    = 2'd0;
  localparam logic [1:0] TABLE_BREAKPOINT = 2'd1;
  localparam logic [1:0] TABLE_RECIPROCAL = 2'd2;

  // Memory BIST bounds of the interface, and the planted fault: bit 55 of
  // word 77 of SRAM 11 in lane 2, fail flag 43. March C- first reads that
  // word at operation 410, so its flag is set by about cycle 420.
  localparam int          MBIST_OPERATIONS  = 2560;
  localparam int          MBIST_LIMIT       = 2600;
  localparam logic [31:0] FAULT_FLAG_HIGH   = 32'h0000_0800;
  localparam int          FAULT_CLEAR_UNTIL = 380;
  localparam int          FAULT_SET_FROM    = 480;

  // rst_n first by a positive delay, reg_rst_n first by a negative one, in
  // clk cycles, the same at assertion and release. The two longest put the
  // second reset after the first has ended, the last one late enough for
  // the bridge to serve a cut commit again after rst_n.
  localparam int CUT_PAIRS            = 5;
  localparam int CUT_DELAY [CUT_PAIRS] = '{1, 6, 14, 24, 40};

  // Register under test, by scenario
  localparam int WRITTEN_COUNT = 3;
  localparam logic [5:0] WRITTEN [WRITTEN_COUNT] = '{REG_DATA_LOW, REG_POINTER, REG_CONTROL};
  localparam int READ_COUNT = 6;
  localparam logic [5:0] READ [READ_COUNT] = '{REG_FRAME_COUNT, REG_DATA_LOW, REG_LINE_LENGTH, REG_POINTER,
                                               REG_ID, REG_CONTROL};

  // reg_rst_n falls ASSERT_DELAY clk cycles after rst_n and rises
  // RELEASE_DELAY cycles after it; a negative delay puts reg_rst_n first
  localparam int PAIRS = 16;
  localparam int ASSERT_DELAY  [PAIRS] = '{0,   0,  0, 0, 0,  0, -1, 1, -5,  5, -9, 9, -2,   2, -17, 17};
  localparam int RELEASE_DELAY [PAIRS] = '{-24, -5, -1, 1, 5, 24,  0, 0,  3, -3, -9, 9, 12, -12,   2, -2};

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

  // Every variable has a start value, since the simulator may fill the rest
  // at random
  string       test_name       = "";
  int          errors          = 0;
  int          edge_count      = 0;
  int          release_edges   = 0;
  int          last_reset_edge = 0;
  bit          clk_ready       = 1'b0;
  int          reg_release     = 0;
  bit          reg_ready       = 1'b0;
  int          reset_cycles    = 0;
  int          period_ps       = 0;
  int unsigned seed            = 1;
  logic [31:0] random_state    = 32'h1;

  // Register model of the clk domain. A write abandoned by reg_rst_n may or
  // may not have taken effect, so its value is held as a second candidate
  // until a read settles it.
  logic [31:0] model_value     [3] = '{32'd0, 32'd0, 32'd0};
  logic [31:0] candidate_value [3] = '{32'd0, 32'd0, 32'd0};
  bit          candidate_set   [3] = '{1'b0, 1'b0, 1'b0};

  // Nodes (14 + q[0], 14 + q[1], 14 + q[2]) of the last cell, and the last
  // breakpoint of each channel, all other axis entries being zero. A pixel
  // then maps exactly onto node q, where bit c of q is set if channel c is
  // at or above its last breakpoint (full scale), which every pixel is
  // while the axis tables hold their reset value of zero. A node whose
  // commit was cut by a reset holds either value until a beat settles it.
  logic [47:0] cell_value [8];
  logic [47:0] cell_other [8];
  bit          cell_open  [8];
  logic [15:0] last_breakpoint [3] = '{16'd0, 16'd0, 16'd0};
  int          data_from_edge  = 0;
  bit          data_judged     = 1'b0;

  // Access in flight
  bit          host_go          = 1'b0;
  bit          host_immediate   = 1'b0;
  bit          host_we          = 1'b0;
  logic [5:0]  host_addr        = '0;
  logic [31:0] host_wdata       = '0;
  logic [31:0] host_rdata       = '0;
  bit          access_active    = 1'b0;
  bit          access_acked     = 1'b0;
  bit          access_abandoned = 1'b0;
  bit          reserve_possible = 1'b0;
  int          access_wait      = 0;
  int          access_edge      = 0;
  logic [31:0] access_before    = '0;

  // Figures
  int          scenarios       = 0;
  int          accesses        = 0;
  int          reads_checked   = 0;
  int          count_reads     = 0;
  int          held_at_zero    = 0;
  int          id_reads        = 0;
  int          first_accesses  = 0;
  int          held_accesses   = 0;
  int          abandoned       = 0;
  int          beats_taken     = 0;
  int          beats_compared  = 0;
  int          offsets_read    = 0;
  int          offsets_written = 0;
  int          commits_cut     = 0;
  int          cut_nodes_new   = 0;
  int          cut_nodes_old   = 0;
  int          reserved_commits = 0;
  int          mbist_runs      = 0;
  int          mbist_passed    = 0;
  int          mbist_failed    = 0;
  int          mbist_cut       = 0;
  int          mbist_reads     = 0;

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
    period_ps = $rtoi(period * 1000.0 + 0.5);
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
  // Frame and line counts as the pins give them
  // ==========================================================================

  logic [15:0] frames      = '0;
  logic [15:0] frame_lines = '0;
  logic [15:0] lines       = '0;
  logic [11:0] line_beats  = '0;
  logic [11:0] beats       = '0;
  bit          frame_open  = 1'b0;
  bit          line_open   = 1'b0;
  bit          marks_seen  = 1'b0;

  logic [31:0] frame_snapshot [SNAPSHOTS];
  logic [31:0] line_snapshot  [SNAPSHOTS];
  bit          held_snapshot  [SNAPSHOTS];

  function automatic void count_beat(input bit sof, input bit eol);
    logic [11:0] number;
    number = sof ? 12'd1 : (line_beats == 12'hFFF ? 12'hFFF : line_beats + 12'd1);
    if (sof) begin
      frames = frames + 16'd1;
      if (frame_open)
        lines = frame_lines;
      frame_lines = {15'd0, eol};
      frame_open  = 1'b1;
    end else if (eol && frame_lines != 16'hFFFF) begin
      frame_lines = frame_lines + 16'd1;
    end
    if (eol) begin
      if (line_open || sof)
        beats = number;
      line_beats = '0;
    end else begin
      line_beats = number;
    end
    if (sof || eol) begin
      line_open  = 1'b1;
      marks_seen = 1'b1;
    end
  endfunction

  function automatic void clear_counts();
    frames      = '0;
    frame_lines = '0;
    lines       = '0;
    line_beats  = '0;
    beats       = '0;
    frame_open  = 1'b0;
    line_open   = 1'b0;
    marks_seen  = 1'b0;
  endfunction

  // ==========================================================================
  // Domain state at the pins
  // ==========================================================================

  bit          history_valid [HISTORY];
  bit          history_sof   [HISTORY];
  bit          history_eol   [HISTORY];
  bit          history_taken [HISTORY];
  int          history_edge  [HISTORY];
  logic [191:0] history_data [HISTORY];

  initial begin : clear_history
    for (int slot = 0; slot < HISTORY; slot++) begin
      history_valid[slot] = 1'b0;
      history_sof[slot]   = 1'b0;
      history_eol[slot]   = 1'b0;
      history_taken[slot] = 1'b0;
      history_edge[slot]  = -1;
      history_data[slot]  = '0;
    end
    for (int node = 0; node < 8; node++) begin
      cell_value[node] = '0;
      cell_other[node] = '0;
      cell_open[node]  = 1'b0;
    end
    for (int slot = 0; slot < SNAPSHOTS; slot++) begin
      frame_snapshot[slot] = '0;
      line_snapshot[slot]  = '0;
      held_snapshot[slot]  = 1'b0;
    end
  end

  always @(posedge clk) begin : clk_edge
    int slot;
    edge_count++;
    if (rst_n !== 1'b1) begin
      last_reset_edge = edge_count;
      release_edges   = 0;
      clk_ready       = 1'b0;
      clear_counts();
    end else begin
      release_edges++;
      if (release_edges == 3) begin
        clk_ready = 1'b1;
        clk_domain_left();
        if (access_active && !access_acked && !access_abandoned && reg_rst_n === 1'b1)
          reserve_possible = 1'b1;
      end
    end

    slot = edge_count % HISTORY;
    history_edge[slot]  = edge_count;
    history_valid[slot] = pix_in_valid === 1'b1;
    history_sof[slot]   = pix_in_sof === 1'b1;
    history_eol[slot]   = pix_in_eol === 1'b1;
    history_taken[slot] = clk_ready;
    history_data[slot]  = pix_in_data;
    if (clk_ready && pix_in_valid === 1'b1) begin
      beats_taken++;
      count_beat(pix_in_sof === 1'b1, pix_in_eol === 1'b1);
    end

    slot = edge_count % SNAPSHOTS;
    frame_snapshot[slot] = {lines, frames};
    line_snapshot[slot]  = {20'd0, beats};
    held_snapshot[slot]  = marks_seen && (lines == 16'd0 || beats == 12'd0);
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
  // Pixel traffic and output check
  // ==========================================================================

  int traffic_per_mille = 0;
  int line_length       = 4;
  int frame_height      = 2;
  int beat_in_line      = 0;
  int line_in_frame     = 0;

  // Frames of a few short lines, now and then cut short by an early sof,
  // with random flags on the cycles whose valid is low
  function automatic void drive_beat();
    bit valid;
    valid = pick(0, 999) < traffic_per_mille;
    pix_in_data <= {6{next_random()}};
    if (!valid) begin
      pix_in_valid <= 1'b0;
      pix_in_sof   <= next_random() % 4 == 0;
      pix_in_eol   <= next_random() % 4 == 0;
      return;
    end
    if (beat_in_line != 0 && pick(0, 199) == 0) begin
      beat_in_line  = 0;
      line_in_frame = 0;
    end
    if (beat_in_line == 0 && line_in_frame == 0) begin
      line_length  = pick(1, 9);
      frame_height = pick(1, 4);
    end
    pix_in_valid <= 1'b1;
    pix_in_sof   <= beat_in_line == 0 && line_in_frame == 0;
    pix_in_eol   <= beat_in_line == line_length - 1;
    beat_in_line++;
    if (beat_in_line == line_length) begin
      beat_in_line = 0;
      line_in_frame++;
      if (line_in_frame == frame_height)
        line_in_frame = 0;
    end
  endfunction

  function automatic int cell_node(input logic [47:0] pixel);
    int node;
    node = 0;
    for (int channel = 0; channel < 3; channel++)
      if (pixel[16 * channel +: 16] >= last_breakpoint[channel])
        node |= 1 << channel;
    return node;
  endfunction

  function automatic void judge_pixel(input int lane, input logic [47:0] pixel, input logic [47:0] result,
                                      input int n);
    int node;
    node = cell_node(pixel);
    if (result === cell_value[node]) begin
      if (cell_open[node])
        cut_nodes_old++;
      cell_open[node] = 1'b0;
    end else if (cell_open[node] && result === cell_other[node]) begin
      cell_value[node] = cell_other[node];
      cell_open[node]  = 1'b0;
      cut_nodes_new++;
    end else begin
      fail($sformatf("lane %0d gives %h for pixel %h, expected node %0d, %h%s (beat of edge %0d)", lane,
                     result, pixel, node, cell_value[node],
                     cell_open[node] ? $sformatf(" or %h", cell_other[node]) : "", n));
    end
  endfunction

  // A beat taken at edge n leaves at edge n + LATENCY - 1, unless a reset
  // came between. With the axis tables at zero every pixel is the node.
  always @(negedge clk) begin : pixel_side
    int n;
    int slot;
    bit expect_valid;
    n    = edge_count - (LATENCY - 1);
    slot = (n + HISTORY) % HISTORY;
    expect_valid = n > 0 && history_edge[slot] == n && history_taken[slot] && history_valid[slot]
                && last_reset_edge < n;
    if (edge_count > LATENCY + 30) begin
      if (pix_out_valid !== expect_valid)
        fail($sformatf("pix_out_valid is %b, expected %b (beat of edge %0d)", pix_out_valid, expect_valid, n));
      else if (expect_valid && (pix_out_sof !== history_sof[slot] || pix_out_eol !== history_eol[slot]))
        fail($sformatf("sof/eol %b%b, expected %b%b (beat of edge %0d)", pix_out_sof, pix_out_eol,
                       history_sof[slot], history_eol[slot], n));
      else if (expect_valid && data_judged && n > data_from_edge) begin
        beats_compared++;
        for (int lane = 0; lane < 4; lane++)
          judge_pixel(lane, history_data[slot][48 * lane +: 48], pix_out_data[48 * lane +: 48], n);
      end
    end
    drive_beat();
  end

  // ==========================================================================
  // Memory BIST at the pins
  // ==========================================================================

  bit mbist_active   = 1'b0;
  bit done_seen      = 1'b0;
  bit late_reported  = 1'b0;
  bit expect_fail    = 1'b0;
  bit fault_on       = 1'b0;
  int run_start      = 0;
  int run_stop       = 0;
  int mode_low_edge  = 0;

  // The stuck bit stands for a fault that the next test must not see again,
  // so every rst_n and every scenario's end removes it
  function automatic void plant_fault(input bit on);
    fault_on = on;
    dut.u_lane2.g_bank[5].u_bank.g_half[1].u_sram.u_macro.stuck_word  = 77;
    dut.u_lane2.g_bank[5].u_bank.g_half[1].u_sram.u_macro.stuck_bit   = 55;
    dut.u_lane2.g_bank[5].u_bank.g_half[1].u_sram.u_macro.stuck_value = 1'b1;
    dut.u_lane2.g_bank[5].u_bank.g_half[1].u_sram.u_macro.stuck       = on;
  endfunction

  function automatic void start_run(input int edge_number);
    mbist_active  = 1'b1;
    done_seen     = 1'b0;
    late_reported = 1'b0;
    expect_fail   = fault_on;
    run_start     = edge_number;
  endfunction

  function automatic void stop_run();
    if (mbist_active && !done_seen)
      mbist_cut++;
    mbist_active = 1'b0;
    run_stop     = edge_count;
  endfunction

  // Changed on a falling edge of clk, so the next rising edge is the first
  // to sample the new value. The test takes the SRAMs and overwrites the
  // lattice, so pixel data is judged again only once node 7 is reloaded.
  task automatic set_mode(input bit value);
    @(negedge clk);
    mbist_mode = value;
    if (value)
      data_judged = 1'b0;
    if (value && clk_ready)
      start_run(edge_count + 1);
    if (!value) begin
      stop_run();
      mode_low_edge = edge_count + 1;
    end
  endtask

  // With mbist_mode high the test starts again at the edge at which the clk
  // domain leaves reset
  function automatic void clk_domain_left();
    if (mbist_mode === 1'b1)
      start_run(edge_count);
  endfunction

  // Done and fail are low in reset and once mbist_mode has been low for four
  // edges. A test raises done between its last operation and the limit, with
  // fail telling whether the planted fault was in place, and holds both.
  always @(negedge clk) begin : mbist_side
    int elapsed;
    if (last_reset_edge > 0) begin
      elapsed = edge_count - run_start;
      if ($isunknown({mbist_done, mbist_fail}))
        fail("mbist_done or mbist_fail unknown");
      else if (mbist_fail && !mbist_done)
        fail("mbist_fail is high while mbist_done is low");
      else if (!clk_ready && mbist_done)
        fail("mbist_done is high while the clk domain is in reset");
      else if (!mbist_active && mbist_mode === 1'b0 && edge_count >= mode_low_edge + 4 && mbist_done)
        fail("mbist_done is high while mbist_mode is low");
      else if (mbist_active && clk_ready) begin
        if (mbist_done && !done_seen) begin
          done_seen = 1'b1;
          mbist_runs++;
          if (mbist_fail)
            mbist_failed++;
          else
            mbist_passed++;
          if (elapsed < MBIST_OPERATIONS || elapsed > MBIST_LIMIT)
            fail($sformatf("mbist_done rose %0d cycles after the test started, outside %0d to %0d",
                           elapsed, MBIST_OPERATIONS, MBIST_LIMIT));
        end else if (!mbist_done && done_seen) begin
          fail("mbist_done fell while mbist_mode was high");
        end else if (!mbist_done && elapsed > MBIST_LIMIT && !late_reported) begin
          late_reported = 1'b1;
          fail($sformatf("mbist_done still low %0d cycles after the test started", elapsed));
        end
        if (mbist_done && mbist_fail !== expect_fail)
          fail($sformatf("mbist_fail is %b, expected %b", mbist_fail, expect_fail));
      end
    end
  end

  // ==========================================================================
  // Register model
  // ==========================================================================

  function automatic int written_index(input logic [5:0] addr);
    for (int index = 0; index < WRITTEN_COUNT; index++)
      if (WRITTEN[index] == addr)
        return index;
    return -1;
  endfunction

  function automatic logic [31:0] stored(input logic [5:0] addr, input logic [31:0] data);
    case (addr)
      REG_CONTROL: return {31'd0, data[0]};
      REG_POINTER: return {14'd0, data[17:16], 4'd0, data[11:0]};
      default:     return data;
    endcase
  endfunction

  // rst_n falling: every register takes its reset value at once, and no
  // acknowledge can rise until the clk domain has left reset
  function automatic void model_clk_reset();
    model_value[0] = 32'd0;
    model_value[1] = 32'd0;
    model_value[2] = 32'd1;
    for (int channel = 0; channel < 3; channel++)
      last_breakpoint[channel] = '0;
    stop_run();
    plant_fault(1'b0);
  endfunction

  function automatic logic [31:0] model_read(input logic [5:0] addr);
    int index;
    index = written_index(addr);
    if (index >= 0)
      return model_value[index];
    return addr == REG_ID ? ID_VALUE : 32'd0;
  endfunction

  // A count read is served at an edge between the request and the
  // acknowledge, and gives the counts of two edges before it
  function automatic void judge_counts(input logic [5:0] addr, input logic [31:0] data);
    bit found;
    bit held;
    found = 1'b0;
    held  = 1'b0;
    for (int number = access_edge - 2; number <= edge_count && !found; number++) begin
      int slot;
      slot = (number + SNAPSHOTS) % SNAPSHOTS;
      if ((addr == REG_FRAME_COUNT ? frame_snapshot[slot] : line_snapshot[slot]) === data) begin
        found = 1'b1;
        held  = held_snapshot[slot];
      end
    end
    count_reads++;
    if (held)
      held_at_zero++;
    if (!found)
      fail($sformatf("register %h reads %h, no count between edges %0d and %0d gives it",
                     addr, data, access_edge - 2, edge_count));
  endfunction

  // The MBIST registers are judged against the value set before the read,
  // or a second one where the read may fall on either side of a change
  bit          status_expected = 1'b0;
  logic [31:0] status_value    = '0;
  logic [31:0] status_other    = '0;
  bit          draining        = 1'b0;

  function automatic void judge_read(input logic [5:0] addr, input logic [31:0] data);
    int index;
    reads_checked++;
    if (addr == REG_MBIST || addr == REG_FAIL_LOW || addr == REG_FAIL_HIGH) begin
      mbist_reads++;
      if (!status_expected)
        fail($sformatf("register %h read with no expected value", addr));
      else if (data !== status_value && data !== status_other)
        fail($sformatf("register %h reads %h, expected %h%s", addr, data, status_value,
                       status_other !== status_value ? $sformatf(" or %h", status_other) : ""));
      status_expected = 1'b0;
      return;
    end
    if (addr == REG_DOWNLOAD && draining) begin
      if (data[2:0] > 3'd4 || (data & ~32'h107) != 0 || data[8] !== (data[2:0] == 3'd4))
        fail($sformatf("register %h reads %h, not a pending count with its full flag", addr, data));
      return;
    end
    if (addr == REG_FRAME_COUNT || addr == REG_LINE_LENGTH) begin
      judge_counts(addr, data);
      return;
    end
    if (addr == REG_ID)
      id_reads++;
    index = written_index(addr);
    if (index >= 0 && candidate_set[index] && data === candidate_value[index]) begin
      model_value[index]   = data;
      candidate_set[index] = 1'b0;
      return;
    end
    if (index >= 0)
      candidate_set[index] = 1'b0;
    if (data !== model_read(addr) && data !== access_before)
      fail($sformatf("register %h reads %h, expected %h", addr, data, model_read(addr)));
  endfunction

  // ==========================================================================
  // Register host
  // ==========================================================================

  // reg_ack may rise only while both domains are out of reset
  always @(posedge reg_ack) begin : ack_rise
    int index;
    if (edge_count > 40) begin
      if (!clk_ready || rst_n !== 1'b1)
        fail("reg_ack rose while the clk domain was in reset");
      if (!reg_ready || reg_rst_n !== 1'b1)
        fail("reg_ack rose while the reg_clk domain was in reset");
      if (!access_active || access_acked || reg_req !== 1'b1)
        fail("reg_ack rose without a request");
      else begin
        access_acked = 1'b1;
        index = written_index(host_addr);
        if (host_we && index >= 0) begin
          model_value[index]   = stored(host_addr, host_wdata);
          candidate_set[index] = 1'b0;
        end
        if (!host_we)
          judge_read(host_addr, reg_rdata);
      end
    end
  end

  // The host lowers reg_req with reg_rst_n, which abandons the access
  always @(negedge reg_rst_n) begin : abandon
    int index;
    reg_req = 1'b0;
    if (access_active && !access_acked) begin
      access_abandoned = 1'b1;
      abandoned++;
      index = written_index(host_addr);
      if (host_we && index >= 0) begin
        candidate_value[index] = stored(host_addr, host_wdata);
        candidate_set[index]   = 1'b1;
      end
    end else if (access_active) begin
      access_abandoned = 1'b1;
    end
  end

  always begin : register_host
    wait (host_go);
    if (!host_immediate)
      @(negedge reg_clk);
    access_active    = 1'b1;
    access_acked     = 1'b0;
    access_abandoned = 1'b0;
    access_wait      = 0;
    access_edge      = edge_count;
    access_before    = model_read(host_addr);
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

  task automatic reg_write(input logic [5:0] addr, input logic [31:0] data, input bit immediate = 1'b0);
    start_access(1'b1, addr, data, immediate);
    finish_access();
  endtask

  task automatic reg_read(input logic [5:0] addr, input bit immediate = 1'b0);
    start_access(1'b0, addr, 32'd0, immediate);
    finish_access();
  endtask

  function automatic logic [31:0] random_word(input logic [5:0] addr);
    logic [31:0] word;
    word = next_random();
    if (addr == REG_POINTER)
      word[17:16] = 2'(pick(0, 2));
    return word;
  endfunction

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // Each reset held at least reset_cycles, the later of the two exactly so
  // where the delays allow. Edges count falling edges of clk from the first.
  task automatic pulse(input bit use_clk, input bit use_reg, input int assert_delay, input int release_delay);
    int clk_fall;
    int clk_rise;
    int reg_fall;
    int reg_rise;
    int last;
    clk_fall = assert_delay < 0 ? -assert_delay : 0;
    reg_fall = clk_fall + assert_delay;
    clk_rise = clk_fall + reset_cycles;
    reg_rise = clk_rise + release_delay;
    if (reg_rise - reg_fall < reset_cycles) begin
      clk_rise += reset_cycles - (reg_rise - reg_fall);
      reg_rise  = reg_fall + reset_cycles;
    end
    if (!use_clk) begin
      reg_fall = 0;
      reg_rise = reset_cycles;
    end
    if (!use_reg) begin
      clk_fall = 0;
      clk_rise = reset_cycles;
    end
    last = 0;
    if (use_clk && clk_rise > last)
      last = clk_rise;
    if (use_reg && reg_rise > last)
      last = reg_rise;

    for (int cycle = 0; cycle <= last; cycle++) begin
      @(negedge clk);
      if (use_clk && cycle == clk_fall) begin
        rst_n = 1'b0;
        model_clk_reset();
      end
      if (use_reg && cycle == reg_fall)
        reg_rst_n = 1'b0;
      if (use_clk && cycle == clk_rise)
        rst_n = 1'b1;
      if (use_reg && cycle == reg_rise)
        reg_rst_n = 1'b1;
    end
  endtask

  // Length of one write from reg_req rising to reg_ack falling, in clk cycles
  task automatic measure_access(output int cycles);
    int start;
    start = edge_count;
    reg_write(REG_DATA_LOW, model_value[0]);
    cycles = edge_count - start;
  endtask

  // Entries still buffered may read while the buffer drains
  task automatic drain_commits();
    draining = 1'b1;
    do
      reg_read(REG_DOWNLOAD);
    while (host_rdata[2:0] != 3'd0);
    draining = 1'b0;
  endtask

  // Node (15, 15, 15), committed in a bubble, then every later beat maps to it
  task automatic load_node();
    data_judged   = 1'b0;
    cell_value[7] = {next_random(), next_random()};
    cell_open[7]  = 1'b0;
    reg_write(REG_POINTER, 32'h0000_0FFF);
    reg_write(REG_DATA_LOW, cell_value[7][31:0]);
    reg_write(REG_DATA_HIGH, {16'd0, cell_value[7][47:32]});
    model_value[1] = 32'd0;
    drain_commits();
    data_from_edge = edge_count;
    data_judged    = 1'b1;
  endtask

  // The first access that the host may raise once the resets have ended
  task automatic first_read(input bit use_reg, input logic [5:0] addr);
    if (use_reg) begin
      finish_access();
      wait (reg_ready);
      #0.1;
      if (!clk_ready)
        held_accesses++;
      first_accesses++;
      reg_read(addr, 1'b1);
    end else begin
      @(negedge clk);
      first_accesses++;
      held_accesses++;
      if (!access_active) begin
        reg_read(addr, 1'b1);
      end else begin
        finish_access();
        reg_read(addr);
      end
    end
  endtask

  // ==========================================================================
  // Scenario
  // ==========================================================================

  // One access at an offset from its request to the first reset edge, then
  // the first access the host may raise after the resets, then the count
  // registers, the ID and the registers that the access touched. Every
  // fourth scenario stops the traffic at the reset, so the counts must read
  // zero after rst_n.
  task automatic scenario(input bit use_clk, input bit use_reg, input int assert_delay,
                          input int release_delay, input bit we, input int offset, input logic [5:0] addr);
    logic [5:0] first;
    traffic_per_mille = pick(500, 950);
    wait_cycles(pick(0, 20));
    start_access(we, addr, random_word(addr));
    if (we)
      offsets_written++;
    else
      offsets_read++;
    wait_cycles(offset);
    traffic_per_mille = scenarios % 4 == 3 ? 0 : pick(800, 1000);
    pulse(use_clk, use_reg, assert_delay, release_delay);
    first = READ[scenarios % READ_COUNT];
    first_read(use_reg, first);

    reg_read(REG_FRAME_COUNT);
    reg_read(REG_LINE_LENGTH);
    if (scenarios % 3 == 0)
      reg_read(REG_ID);
    if (we || written_index(first) < 0)
      reg_read(written_index(addr) >= 0 ? addr : WRITTEN[scenarios % WRITTEN_COUNT]);
    traffic_per_mille = pick(500, 950);
    scenarios++;
  endtask

  // ==========================================================================
  // Memory BIST scenario
  // ==========================================================================

  // Status and flags as a read would find them
  task automatic read_expected(input logic [5:0] addr, input logic [31:0] value, input logic [31:0] other);
    status_value    = value;
    status_other    = other;
    status_expected = 1'b1;
    reg_read(addr);
  endtask

  // Fail flags of a test that carries the fault, read while it has run
  // between first and last cycles: clear, set, or either
  task automatic expect_fault_flags(input int first, input int last);
    logic [31:0] value;
    logic [31:0] other;
    value = first > FAULT_SET_FROM ? FAULT_FLAG_HIGH : 32'd0;
    other = last < FAULT_CLEAR_UNTIL ? 32'd0 : FAULT_FLAG_HIGH;
    read_expected(REG_FAIL_HIGH, value, other);
  endtask

  task automatic wait_done();
    int limit;
    limit = MBIST_LIMIT + 50;
    while (mbist_done !== 1'b1 && limit > 0) begin
      @(negedge clk);
      limit--;
    end
  endtask

  // A whole test without the fault: done, status and flags, then mode low
  task automatic clean_run();
    plant_fault(1'b0);
    set_mode(1'b1);
    wait_cycles(30);
    read_expected(REG_MBIST, 32'h1, 32'h1);
    read_expected(REG_FAIL_HIGH, 32'd0, 32'd0);
    wait_done();
    read_expected(REG_MBIST, 32'h2, 32'h2);
    read_expected(REG_FAIL_LOW, 32'd0, 32'd0);
    read_expected(REG_FAIL_HIGH, 32'd0, 32'd0);
    set_mode(1'b0);
  endtask

  // A test with the fault planted, cut by the resets at a point counted from
  // mbist_mode rising. With keep, mbist_mode stays high through the resets,
  // else it falls half-way through them. A new test must then run clean.
  task automatic mbist_scenario(input bit use_clk, input bit use_reg, input int point, input bit keep);
    traffic_per_mille = pick(500, 950);
    reg_write(REG_CONTROL, random_word(REG_CONTROL));
    reg_write(REG_POINTER, random_word(REG_POINTER));
    reg_write(REG_DATA_LOW, random_word(REG_DATA_LOW));

    plant_fault(1'b1);
    set_mode(1'b1);
    wait_cycles(point);
    traffic_per_mille = scenarios % 4 == 3 ? 0 : pick(800, 1000);
    fork
      pulse(use_clk, use_reg, 0, 0);
      if (!keep) begin
        repeat (reset_cycles / 2) @(negedge clk);
        set_mode(1'b0);
      end
    join

    // Status right after the resets
    status_expected = 1'b1;
    if (use_clk) begin
      status_value = keep ? 32'h1 : 32'h0;
    end else if (!keep) begin
      status_value = 32'h0;
    end else if (mbist_done === 1'b1) begin
      status_value = 32'h6;
    end else begin
      status_value = 32'h1;
    end
    status_other = status_value;
    if (!use_clk && keep && mbist_done !== 1'b1 && edge_count - run_start + 50 >= MBIST_OPERATIONS)
      status_other = 32'h6;
    first_read(use_reg, REG_MBIST);
    if (status_expected) begin
      fail("first read after the resets abandoned");
      status_expected = 1'b0;
    end

    // Flags: cleared by rst_n, kept by reg_rst_n alone. A read is served
    // within 50 cycles of its request, and a stopped test within four
    // cycles of mbist_mode falling.
    read_expected(REG_FAIL_LOW, 32'd0, 32'd0);
    if (use_clk)
      read_expected(REG_FAIL_HIGH, 32'd0, 32'd0);
    else if (keep)
      expect_fault_flags(edge_count - run_start, edge_count - run_start + 50);
    else
      expect_fault_flags(run_stop - run_start, run_stop - run_start + 4);
    reg_read(REG_FRAME_COUNT);
    reg_read(REG_LINE_LENGTH);
    if (scenarios % 3 == 0)
      reg_read(REG_ID);
    for (int index = 0; index < WRITTEN_COUNT; index++)
      reg_read(WRITTEN[index]);
    traffic_per_mille = pick(500, 950);

    // The test that runs on, or its restart, to the end
    if (keep) begin
      wait_done();
      if (use_clk) begin
        read_expected(REG_MBIST, 32'h2, 32'h2);
        read_expected(REG_FAIL_HIGH, 32'd0, 32'd0);
      end else begin
        read_expected(REG_MBIST, 32'h6, 32'h6);
        read_expected(REG_FAIL_HIGH, FAULT_FLAG_HIGH, FAULT_FLAG_HIGH);
      end
      set_mode(1'b0);
      wait_cycles(8);
      read_expected(REG_MBIST, 32'h0, 32'h0);
      read_expected(REG_FAIL_HIGH, use_clk ? 32'd0 : FAULT_FLAG_HIGH, use_clk ? 32'd0 : FAULT_FLAG_HIGH);
    end

    // Unless the restart was one, a new test clears the flags and passes
    if (!(keep && use_clk)) begin
      wait_cycles(pick(10, 60));
      clean_run();
      wait_cycles(8);
      read_expected(REG_MBIST, 32'h0, 32'h0);
      read_expected(REG_FAIL_HIGH, 32'd0, 32'd0);
    end
    load_node();
    scenarios++;
  endtask

  // ==========================================================================
  // Commit scenario
  // ==========================================================================

  function automatic logic [31:0] node_pointer(input int node);
    return {20'd0, 4'(14 + node[2]), 4'(14 + node[1]), 4'(14 + node[0])};
  endfunction

  // Pointer after a commit with auto_increment set (interface, section 4.3)
  function automatic logic [31:0] moved_pointer(input logic [31:0] pointer);
    logic [3:0] i;
    logic [3:0] j;
    logic [3:0] k;
    logic [1:0] channel;
    i = pointer[3:0];
    j = pointer[7:4];
    k = pointer[11:8];
    channel = pointer[5:4];
    if (pointer[17:16] == TABLE_LATTICE) begin
      if (i != 4'd15)
        return {pointer[31:12], k, j, i + 4'd1};
      if (j != 4'd15)
        return {pointer[31:12], k, j + 4'd1, 4'd0};
      return {pointer[31:12], k == 4'd15 ? 4'd0 : k + 4'd1, 8'd0};
    end
    if (i != (pointer[17:16] == TABLE_BREAKPOINT ? 4'd15 : 4'd14))
      return {pointer[31:6], channel, i + 4'd1};
    return {pointer[31:6], channel == 2'd2 ? 2'd0 : channel + 2'd1, 4'd0};
  endfunction

  task automatic commit(input logic [31:0] pointer, input logic [31:0] high);
    reg_write(REG_POINTER, pointer);
    reg_write(REG_DATA_HIGH, high);
    model_value[1] = moved_pointer(pointer);
  endtask

  // One commit (a lattice node of the last cell, the last breakpoint or the
  // last reciprocal of a channel) with the first reset at an offset from its
  // request and the second a delay later. After the resets every pixel must
  // give node 7, or either value of a cut node. New breakpoints that reach the
  // cut node or the cut reciprocal and a rewritten node must then hold.
  task automatic commit_scenario(input int delay, input int offset);
    int          kind;
    int          channel;
    int          node;
    int          rewrite;
    bit          needed [3];
    logic [31:0] pointer;
    logic [31:0] low;
    logic [31:0] high;
    logic [15:0] breakpoint;
    kind    = scenarios % 3;
    channel = pick(0, 2);
    node    = pick(0, 7);
    if (kind == 0 && cell_open[node])
      kind = 1;
    traffic_per_mille = pick(300, 900);
    low  = next_random();
    high = next_random();
    case (kind)
      0:       pointer = node_pointer(node);
      1:       pointer = {14'd0, TABLE_BREAKPOINT, 10'd0, 2'(channel), 4'd15};
      default: pointer = {14'd0, TABLE_RECIPROCAL, 10'd0, 2'(channel), 4'd14};
    endcase
    reg_write(REG_POINTER, pointer);
    if (kind == 0)
      reg_write(REG_DATA_LOW, low);
    wait_cycles(pick(0, 20));

    // The tables may change from the request on
    data_judged = 1'b0;
    if (kind == 0) begin
      cell_other[node] = {high[15:0], low};
      cell_open[node]  = cell_other[node] !== cell_value[node];
    end
    // Every fourth scenario stops the traffic at the resets. Another runs
    // it without bubbles from the request until rst_n ends, so that the
    // commit stays buffered through rst_n.
    reserve_possible = 1'b0;
    if (scenarios % 4 == 1) begin
      traffic_per_mille = 1000;
      fork
        begin
          wait (rst_n === 1'b0);
          wait (rst_n === 1'b1);
          traffic_per_mille = pick(300, 900);
        end
      join_none
    end
    start_access(1'b1, REG_DATA_HIGH, high);
    commits_cut++;
    wait_cycles(offset);
    if (scenarios % 4 != 1)
      traffic_per_mille = scenarios % 4 == 3 ? 0 : pick(300, 900);
    pulse(1'b1, 1'b1, delay, delay);

    // A commit served again after rst_n goes to entry 0 with the reset
    // pointer, moving it to entry 1, unless reg_rst_n abandoned it first
    finish_access();
    if (reserve_possible && access_acked) begin
      model_value[1] = 32'h1;
    end else if (reserve_possible) begin
      candidate_value[1] = 32'h1;
      candidate_set[1]   = 1'b1;
    end

    // Zero axis tables: every pixel gives node 7
    data_from_edge = last_reset_edge;
    data_judged    = 1'b1;
    first_read(1'b1, REG_POINTER);
    if (reserve_possible && host_rdata === 32'h1)
      reserved_commits++;
    reg_read(REG_FRAME_COUNT);
    reg_read(REG_LINE_LENGTH);
    case (scenarios % 4)
      0:       reg_read(REG_ID);
      1:       reg_read(REG_DATA_LOW);
      2:       reg_read(REG_CONTROL);
      default: reg_read(REG_DOWNLOAD);
    endcase

    // New breakpoints, at least on the channels that reach the cut entry
    traffic_per_mille = pick(300, 900);
    data_judged = 1'b0;
    for (int axis = 0; axis < 3; axis++)
      needed[axis] = kind == 0 ? !node[axis] : (kind == 2 && axis == channel);
    for (int axis = 0; axis < 3; axis++) begin
      breakpoint = needed[axis] || pick(0, 2) == 0 ? 16'(pick(16'h2000, 16'hE000)) : 16'd0;
      last_breakpoint[axis] = breakpoint;
      if (breakpoint != 0)
        commit({14'd0, TABLE_BREAKPOINT, 10'd0, 2'(axis), 4'd15}, {16'd0, breakpoint});
    end

    // One other node of the cell written anew
    rewrite = (node + pick(1, 7)) % 8;
    cell_value[rewrite] = {next_random(), next_random()};
    cell_open[rewrite]  = 1'b0;
    reg_write(REG_POINTER, node_pointer(rewrite));
    reg_write(REG_DATA_LOW, cell_value[rewrite][31:0]);
    reg_write(REG_DATA_HIGH, {16'd0, cell_value[rewrite][47:32]});
    model_value[1] = moved_pointer(node_pointer(rewrite));
    drain_commits();
    data_from_edge = edge_count;
    data_judged    = 1'b1;
    wait_cycles(LATENCY + pick(10, 30));
    scenarios++;
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  // Each reset alone, at every offset of a write and of a read
  task automatic run_alone(input int length);
    for (int kind = 0; kind < 2; kind++)
      for (int offset = 0; offset <= length + 3; offset++)
        for (int we = 0; we < 2; we++)
          scenario(kind == 0, kind == 1, 0, 0, we[0], offset,
                   we ? WRITTEN[offset % WRITTEN_COUNT] : READ[offset % READ_COUNT]);
  endtask

  // Both resets on one edge, at every offset of a write and of a read
  task automatic run_together(input int length);
    for (int offset = 0; offset <= length + 3; offset++)
      for (int we = 0; we < 2; we++)
        scenario(1'b1, 1'b1, 0, 0, we[0], offset,
                 we ? WRITTEN[offset % WRITTEN_COUNT] : READ[offset % READ_COUNT]);
  endtask

  // Asserted and released on different edges, every fourth offset of each pair
  task automatic run_apart(input int length);
    for (int pair = 0; pair < PAIRS; pair++)
      for (int offset = pair % 4; offset <= length + 3; offset += 4)
        scenario(1'b1, 1'b1, ASSERT_DELAY[pair], RELEASE_DELAY[pair], offset[2], offset,
                 offset[2] ? WRITTEN[pair % WRITTEN_COUNT] : READ[(offset + pair) % READ_COUNT]);
  endtask

  // Each reset kind in the synchronizer, in the second element, half-way,
  // in the drain after the last operation and after the end, with
  // mbist_mode held through the resets and dropped in them. A whole test
  // first gives the length.
  task automatic run_mbist(input bit use_clk, input bit use_reg);
    int length;
    int points [5];
    plant_fault(1'b0);
    set_mode(1'b1);
    wait_done();
    length = edge_count - run_start;
    set_mode(1'b0);
    wait_cycles(8);
    load_node();
    $display("run %s: a whole test takes %0d cycles", test_name, length);
    points = '{2, 300, length / 2, length - 8, length + 20};
    for (int point = 0; point < 5; point++)
      for (int keep = 1; keep >= 0; keep--)
        mbist_scenario(use_clk, use_reg, points[point], keep[0]);
  endtask

  // Both resets apart at every offset of a commit, each delay in turn, from
  // a last cell of known nodes
  task automatic run_commit(input bit clk_first, input int length);
    data_judged = 1'b0;
    for (int node = 0; node < 8; node++) begin
      cell_value[node] = {next_random(), next_random()};
      reg_write(REG_POINTER, node_pointer(node));
      reg_write(REG_DATA_LOW, cell_value[node][31:0]);
      reg_write(REG_DATA_HIGH, {16'd0, cell_value[node][47:32]});
    end
    model_value[1] = moved_pointer(node_pointer(7));
    drain_commits();
    data_from_edge = edge_count;
    data_judged    = 1'b1;
    for (int offset = 0; offset <= length + 3; offset++)
      for (int pair = 0; pair < CUT_PAIRS; pair++)
        commit_scenario(clk_first ? CUT_DELAY[pair] : -CUT_DELAY[pair], offset);
  endtask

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
    if (!$value$plusargs("test=%s", test_name))
      test_name = "alone";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("reset_cycles=%d", reset_cycles)) begin
      $display("BENCH FAIL: no +reset_cycles given");
      $finish;
    end
    random_state = 32'h6a09_e667 ^ (seed * 32'h85eb_ca6b);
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

    // The simulator's seed sets these before the first reset
    #0.01;
    $display("run %s: start state, frames %h, beats %h, input data %h", test_name,
             dut.u_frame_stats.frames, dut.u_frame_stats.beats, dut.in_data[31:0]);

    #0.3;
    repeat (24) @(negedge clk);
    rst_n     = 1'b1;
    reg_rst_n = 1'b1;
    wait (clk_ready && reg_ready);
    @(negedge reg_clk);
    $display("run %s, seed %0d, clk period %0.3f ns, each reset held at least %0d cycles (%0.3f ns)",
             test_name, seed, period_ps / 1000.0, reset_cycles, reset_cycles * period_ps / 1000.0);

    traffic_per_mille = 750;
    load_node();
    measure_access(length);
    $display("run %s: an access takes %0d cycles, offsets 0 to %0d", test_name, length, length + 3);
    case (test_name)
      "alone":            run_alone(length);
      "together":         run_together(length);
      "apart":            run_apart(length);
      "mbist_clk":        run_mbist(1'b1, 1'b0);
      "mbist_reg":        run_mbist(1'b0, 1'b1);
      "mbist_both":       run_mbist(1'b1, 1'b1);
      "commit_clk_first": run_commit(1'b1, length);
      "commit_reg_first": run_commit(1'b0, length);
      default:            fail($sformatf("unknown run %s", test_name));
    endcase

    traffic_per_mille = 0;
    wait_cycles(LATENCY + 4);
    $display("run %s: %0d scenarios, %0d reads and %0d writes at an offset, %0d abandoned by reg_rst_n",
             test_name, scenarios, offsets_read, offsets_written, abandoned);
    $display("run %s: %0d beats compared, %0d accesses, %0d reads checked, %0d first accesses, %0d held in clk reset",
             test_name, beats_compared, accesses, reads_checked, first_accesses, held_accesses);
    $display("run %s: %0d count reads, %0d of them with lines or beats held at zero, %0d ID reads",
             test_name, count_reads, held_at_zero, id_reads);
    $display("run %s: %0d beats taken, %0d clk cycles", test_name, beats_taken, edge_count);
    $display("run %s: %0d commits cut, %0d cut nodes read back new and %0d old, %0d served again after rst_n",
             test_name, commits_cut, cut_nodes_new, cut_nodes_old, reserved_commits);
    $display("run %s: %0d MBIST runs judged, %0d passed, %0d failed, %0d cut, %0d status reads",
             test_name, mbist_runs, mbist_passed, mbist_failed, mbist_cut, mbist_reads);
    if (beats_compared == 0 || first_accesses == 0 || count_reads == 0 || id_reads == 0)
      fail("no beat compared, first access, count read or ID read");
    if (test_name.substr(0, 4) != "mbist" && held_at_zero == 0)
      fail("no count read held at zero");
    if (test_name.substr(0, 4) == "mbist" && (mbist_cut == 0 || mbist_passed == 0 || mbist_failed == 0))
      fail("no MBIST test cut, passed or failed");
    if (test_name.substr(0, 5) == "commit" && (commits_cut == 0 || cut_nodes_new + cut_nodes_old == 0))
      fail("no commit cut or cut node read back");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
