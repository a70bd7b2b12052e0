// ============================================================================
// workload_mix_monitor.sv : cycle mix and SRAM clock edges of a run
// ============================================================================

`timescale 1ns/1ps

// ----------------------------------------------------------------------------
// Rising edges of one macro clock pin, by category
// ----------------------------------------------------------------------------

module sram_edge_counter (
  input  logic             macro_clk,
  input  logic [1:0]       category,
  input  logic             full,
  output logic [3:0][31:0] edges,
  output logic [31:0]      full_edges,
  output logic [31:0]      unknown_edges
);

  initial begin
    edges         = '0;
    full_edges    = '0;
    unknown_edges = '0;
  end

  // A pulse to X (gate enable unknown before reset) is kept apart
  always @(posedge macro_clk) begin
    if (macro_clk === 1'b1) begin
      edges[category] = edges[category] + 1;
      if (full)
        full_edges = full_edges + 1;
    end else begin
      unknown_edges = unknown_edges + 1;
    end
  end

endmodule

// ----------------------------------------------------------------------------
// Monitor, bound into the testbench
// ----------------------------------------------------------------------------

module workload_mix_monitor;

  localparam int LANES          = 4;
  localparam int BANKS          = 8;
  localparam int SRAMS_PER_LANE = 16;

  localparam logic [1:0] MBIST     = 2'd0;
  localparam logic [1:0] DOWNLOAD  = 2'd1;
  localparam logic [1:0] STREAMING = 2'd2;
  localparam logic [1:0] IDLE      = 2'd3;

  // ==========================================================================
  // Category signals, lane 0 and the top
  // ==========================================================================

  logic [BANKS-1:0] bank_bist_sel;
  logic [BANKS-1:0] bank_write_s5;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank_state
    assign bank_bist_sel[bank] = udine_lut_tb.dut.u_lane0.g_bank[bank].u_bank.bist_sel === 1'b1;
    assign bank_write_s5[bank] =
        (udine_lut_tb.dut.u_lane0.g_bank[bank].u_bank.g_half[0].ce_s5 === 1'b1
         && udine_lut_tb.dut.u_lane0.g_bank[bank].u_bank.g_half[0].we_s5 === 1'b1)
     || (udine_lut_tb.dut.u_lane0.g_bank[bank].u_bank.g_half[1].ce_s5 === 1'b1
         && udine_lut_tb.dut.u_lane0.g_bank[bank].u_bank.g_half[1].we_s5 === 1'b1);
  end

  logic in_mbist;
  logic in_download;
  logic in_stream;
  logic pipeline_full;
  logic in_reset;

  assign in_mbist = udine_lut_tb.dut.u_mbist.running === 1'b1
                 || udine_lut_tb.dut.u_mbist.bist_sel === 1'b1
                 || udine_lut_tb.dut.u_lane0.bist_sel_s1 === 1'b1
                 || |bank_bist_sel;

  assign in_download = udine_lut_tb.dut.u_download.commit === 1'b1
                    || (|udine_lut_tb.dut.u_download.count) === 1'b1
                    || udine_lut_tb.dut.u_lane0.dl_valid === 1'b1
                    || udine_lut_tb.dut.u_lane0.dl_valid_s1 === 1'b1
                    || udine_lut_tb.dut.u_lane0.write_s2 === 1'b1
                    || udine_lut_tb.dut.u_lane0.write_s3 === 1'b1
                    || udine_lut_tb.dut.u_lane0.write_s4 === 1'b1
                    || |bank_write_s5;

  assign in_stream = udine_lut_tb.dut.u_lane0.pix_in_valid === 1'b1
                  || (|udine_lut_tb.dut.u_lane0.valid_stage) === 1'b1;

  assign pipeline_full = udine_lut_tb.dut.u_lane0.pix_in_valid === 1'b1
                      && (udine_lut_tb.dut.u_lane0.valid_stage === '1);

  assign in_reset = udine_lut_tb.dut.u_lane0.rst_n_s1 !== 1'b1;

  // ==========================================================================
  // Category of each cycle
  // ==========================================================================

  // The category is taken at the falling edge from the registers of the last
  // rising edge, and holds until the next falling edge. Every count below
  // thus reads a value that is steady at the rising edge, whatever order the
  // simulator runs its processes in.
  //
  // A cycle takes the first part that applies. MBIST comes first because
  // bist_sel hands every macro to the controller. A table write rides in a
  // pixel bubble, so download comes before streaming to keep the write's own
  // edge with the download.
  logic [1:0] category = IDLE;
  logic       full     = 1'b0;
  logic       resetting = 1'b1;
  logic       beat      = 1'b0;

  always @(negedge udine_lut_tb.clk) begin
    if (in_mbist)
      category = MBIST;
    else if (in_download)
      category = DOWNLOAD;
    else if (in_stream)
      category = STREAMING;
    else
      category = IDLE;
    full      = category == STREAMING && pipeline_full;
    resetting = category == IDLE && in_reset;
    beat      = udine_lut_tb.dut.u_lane0.pix_in_valid === 1'b1;
  end

  // ==========================================================================
  // Cycles of clk
  // ==========================================================================

  logic [3:0][31:0] cycles         = '0;
  logic [3:0][31:0] beats          = '0;
  logic [31:0]      full_cycles    = '0;
  logic [31:0]      reset_cycles   = '0;
  logic [31:0]      clk_edges      = '0;
  realtime          first_edge_time;
  realtime          second_edge_time;

  always @(posedge udine_lut_tb.clk) begin
    clk_edges = clk_edges + 1;
    if (clk_edges == 1)
      first_edge_time = $realtime;
    if (clk_edges == 2)
      second_edge_time = $realtime;
    cycles[category] = cycles[category] + 1;
    if (beat)
      beats[category] = beats[category] + 1;
    if (full)
      full_cycles = full_cycles + 1;
    if (resetting)
      reset_cycles = reset_cycles + 1;
  end

  // ==========================================================================
  // SRAM clock pins, every lane
  // ==========================================================================

  logic [LANES-1:0][SRAMS_PER_LANE-1:0][3:0][31:0] edges;
  logic [LANES-1:0][SRAMS_PER_LANE-1:0][31:0]      full_edges;
  logic [LANES-1:0][SRAMS_PER_LANE-1:0][31:0]      unknown_edges;

  // Macro s = 2 * bank + half, the order of the lane's bist_fail bits
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    for (genvar half = 0; half < 2; half++) begin : g_half
      localparam int S = 2 * bank + half;

      sram_edge_counter u_lane0 (
        .macro_clk     (udine_lut_tb.dut.u_lane0.g_bank[bank].u_bank.g_half[half].u_sram.u_macro.clk),
        .category      (category),
        .full          (full),
        .edges         (edges[0][S]),
        .full_edges    (full_edges[0][S]),
        .unknown_edges (unknown_edges[0][S])
      );

      sram_edge_counter u_lane1 (
        .macro_clk     (udine_lut_tb.dut.u_lane1.g_bank[bank].u_bank.g_half[half].u_sram.u_macro.clk),
        .category      (category),
        .full          (full),
        .edges         (edges[1][S]),
        .full_edges    (full_edges[1][S]),
        .unknown_edges (unknown_edges[1][S])
      );

      sram_edge_counter u_lane2 (
        .macro_clk     (udine_lut_tb.dut.u_lane2.g_bank[bank].u_bank.g_half[half].u_sram.u_macro.clk),
        .category      (category),
        .full          (full),
        .edges         (edges[2][S]),
        .full_edges    (full_edges[2][S]),
        .unknown_edges (unknown_edges[2][S])
      );

      sram_edge_counter u_lane3 (
        .macro_clk     (udine_lut_tb.dut.u_lane3.g_bank[bank].u_bank.g_half[half].u_sram.u_macro.clk),
        .category      (category),
        .full          (full),
        .edges         (edges[3][S]),
        .full_edges    (full_edges[3][S]),
        .unknown_edges (unknown_edges[3][S])
      );
    end
  end

  // ==========================================================================
  // Table at the end of the run
  // ==========================================================================

  string category_name [4] = '{"mbist    ", "download ", "streaming", "idle     "};

  function automatic longint unsigned lane_sum(input int lane, input int kind);
    longint unsigned total = 0;
    for (int s = 0; s < SRAMS_PER_LANE; s++)
      total += edges[lane][s][kind];
    return total;
  endfunction

  function automatic longint unsigned full_sum(input int lane);
    longint unsigned total = 0;
    for (int s = 0; s < SRAMS_PER_LANE; s++)
      total += full_edges[lane][s];
    return total;
  endfunction

  final begin
    string path;
    int    table_file;
    longint unsigned top_edges;

    table_file = 0;
    if ($value$plusargs("workload_mix=%s", path))
      table_file = $fopen(path, "w");
    if (table_file == 0) begin
      $display("workload_mix_monitor: no table written, +workload_mix names no writable file");
    end else begin
      $fdisplay(table_file, "workload_mix 1");
      $fdisplay(table_file, "end_time_ns %0.3f", $realtime);
      $fdisplay(table_file, "period_ns %0.3f", second_edge_time - first_edge_time);
      $fdisplay(table_file, "clk_edges %0d", clk_edges);

      // Categories: cycles, lane 0 edges, top edges
      for (int kind = 0; kind < 4; kind++) begin
        top_edges = 0;
        for (int lane = 0; lane < LANES; lane++)
          top_edges += lane_sum(lane, kind);
        $fdisplay(table_file, "category %s %8d %9d %10d %8d", category_name[kind], cycles[kind],
                  lane_sum(0, kind), top_edges, beats[kind]);
      end
      top_edges = 0;
      for (int lane = 0; lane < LANES; lane++)
        top_edges += full_sum(lane);
      $fdisplay(table_file, "within streaming full_pipeline %8d %9d %10d", full_cycles, full_sum(0), top_edges);
      $fdisplay(table_file, "within idle reset %8d", reset_cycles);

      // Each macro: lane, index, edges by category, full-pipeline edges, pulses to X
      for (int lane = 0; lane < LANES; lane++)
        for (int s = 0; s < SRAMS_PER_LANE; s++)
          $fdisplay(table_file, "macro %0d %2d %8d %8d %8d %8d %8d %4d", lane, s,
                    edges[lane][s][MBIST], edges[lane][s][DOWNLOAD], edges[lane][s][STREAMING],
                    edges[lane][s][IDLE], full_edges[lane][s], unknown_edges[lane][s]);
      $fdisplay(table_file, "end");
      $fclose(table_file);
      $display("workload_mix_monitor: %0d cycles, table in %s", clk_edges, path);
    end
  end

endmodule

bind udine_lut_tb workload_mix_monitor u_workload_mix ();
