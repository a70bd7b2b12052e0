// ============================================================================
// udine_lut.sv : four-lane 3D color lookup top level
// ============================================================================

module udine_lut
  import udine_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic                         pix_in_valid,
  input  logic                         pix_in_sof,
  input  logic                         pix_in_eol,
  input  logic [LANES*PIXEL_BITS-1:0]  pix_in_data,
  output logic                         pix_out_valid,
  output logic                         pix_out_sof,
  output logic                         pix_out_eol,
  output logic [LANES*PIXEL_BITS-1:0]  pix_out_data,

  input  logic                         reg_clk,
  input  logic                         reg_rst_n,
  input  logic                         reg_req,
  input  logic                         reg_we,
  input  logic [5:0]                   reg_addr,
  input  logic [31:0]                  reg_wdata,
  output logic                         reg_ack,
  output logic [31:0]                  reg_rdata,

  input  logic                         test_mode,
  input  logic                         scan_en,
  input  logic [27:0]                  scan_in,
  output logic [27:0]                  scan_out,
  input  logic                         mbist_mode,
  output logic                         mbist_done,
  output logic                         mbist_fail
);

  // Resets and register clock
  logic                             rst_sync_n;
  logic                             reg_domain_clk;
  logic                             reg_rst_sync_n;

  // Register bridge and file
  logic                             bridge_request;
  logic                             bridge_write;
  logic [5:0]                       bridge_address;
  logic [31:0]                      bridge_wdata;
  logic                             bridge_acknowledge;
  logic [31:0]                      bridge_response;
  logic                             access;
  logic                             access_ready;
  logic [31:0]                      read_data;
  logic [31:0]                      frame_count;
  logic [11:0]                      line_length;

  // Download
  logic                             commit;
  logic [1:0]                       commit_sel;
  logic [DL_ADDR_BITS-1:0]          commit_addr;
  logic [PIXEL_BITS-1:0]            commit_data;
  logic [2:0]                       pending;
  logic                             full;
  logic                             dl_valid;
  logic [1:0]                       dl_sel;
  logic [DL_ADDR_BITS-1:0]          dl_addr;
  logic [PIXEL_BITS-1:0]            dl_data;

  // Memory BIST
  logic                             bist_sel;
  logic                             bist_ce;
  logic                             bist_we;
  logic [7:0]                       bist_addr;
  logic                             bist_data;
  logic                             bist_cmp;
  logic                             bist_clear;
  logic [LANES*SRAMS_PER_LANE-1:0]  bist_flags;
  logic                             mbist_running;

  // Pixel spine
  logic                             in_valid;
  logic                             in_sof;
  logic                             in_eol;
  logic [LANES*PIXEL_BITS-1:0]      in_data;
  logic                             lane0_valid;
  logic                             lane0_sof;
  logic                             lane0_eol;
  logic [LANES*PIXEL_BITS-1:0]      lane_data;

  // ==========================================================================
  // Resets and register clock
  // ==========================================================================

  reset_sync u_rst_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .sync_rst_n  (rst_sync_n)
  );

  clock_mux u_reg_clock_mux (
    .functional_clk (reg_clk),
    .test_clk       (clk),
    .select         (test_mode),
    .mux_clk        (reg_domain_clk)
  );

  reset_sync u_reg_rst_sync (
    .clk         (reg_domain_clk),
    .async_rst_n (reg_rst_n),
    .sync_rst_n  (reg_rst_sync_n)
  );

  // ==========================================================================
  // Register port
  // ==========================================================================

  reg_bridge_host u_bridge_host (
    .reg_clk         (reg_domain_clk),
    .reg_rst_n       (reg_rst_sync_n),
    .core_rst_n      (rst_sync_n),
    .test_mode       (test_mode),
    .reg_req         (reg_req),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .request         (bridge_request),
    .request_write   (bridge_write),
    .request_address (bridge_address),
    .request_wdata   (bridge_wdata),
    .acknowledge     (bridge_acknowledge),
    .response_data   (bridge_response)
  );

  reg_bridge_core u_bridge_core (
    .clk           (clk),
    .rst_n         (rst_sync_n),
    .test_mode     (test_mode),
    .request       (bridge_request),
    .acknowledge   (bridge_acknowledge),
    .response_data (bridge_response),
    .access        (access),
    .access_ready  (access_ready),
    .read_data     (read_data)
  );

  reg_file u_reg_file (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .test_mode      (test_mode),
    .access         (access),
    .access_write   (bridge_write),
    .access_address (bridge_address),
    .access_wdata   (bridge_wdata),
    .access_ready   (access_ready),
    .read_data      (read_data),
    .commit         (commit),
    .commit_sel     (commit_sel),
    .commit_addr    (commit_addr),
    .commit_data    (commit_data),
    .pending        (pending),
    .full           (full),
    .mbist_running  (mbist_running),
    .mbist_done     (mbist_done),
    .mbist_fail     (mbist_fail),
    .bist_flags     (bist_flags),
    .frame_count    (frame_count),
    .line_length    (line_length)
  );

  // ==========================================================================
  // Download and memory BIST
  // ==========================================================================

  download_engine u_download (
    .clk          (clk),
    .rst_n        (rst_sync_n),
    .test_mode    (test_mode),
    .commit       (commit),
    .commit_sel   (commit_sel),
    .commit_addr  (commit_addr),
    .commit_data  (commit_data),
    .pending      (pending),
    .full         (full),
    .pix_in_valid (pix_in_valid),
    .dl_valid     (dl_valid),
    .dl_sel       (dl_sel),
    .dl_addr      (dl_addr),
    .dl_data      (dl_data)
  );

  mbist_controller u_mbist (
    .clk        (clk),
    .rst_n      (rst_sync_n),
    .mbist_mode (mbist_mode),
    .bist_flags (bist_flags),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_cmp   (bist_cmp),
    .bist_clear (bist_clear),
    .running    (mbist_running),
    .mbist_done (mbist_done),
    .mbist_fail (mbist_fail)
  );

  // ==========================================================================
  // Pixel spine
  // ==========================================================================

  // Input register
  // Valid is taken from the first edge after the synchronized reset is
  // released, and the lanes leave their own reset one edge later.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      in_valid <= 1'b0;
      in_sof   <= 1'b0;
      in_eol   <= 1'b0;
    end else begin
      in_valid <= pix_in_valid;
      in_sof   <= pix_in_sof;
      in_eol   <= pix_in_eol;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= pix_in_data;
  end

  // Frame and line counts, from the input register (release 1.3)
  frame_stats u_frame_stats (
    .clk         (clk),
    .rst_n       (rst_sync_n),
    .valid       (in_valid),
    .sof         (in_sof),
    .eol         (in_eol),
    .frame_count (frame_count),
    .line_length (line_length)
  );

  // Lanes
  // Valid and flags are taken from lane 0 alone, so the copies of the other
  // lanes are left open.
  lut_lane u_lane0 (
    .clk           (clk),
    .rst_n         (rst_sync_n),
    .pix_in_valid  (in_valid),
    .pix_in_sof    (in_sof),
    .pix_in_eol    (in_eol),
    .pix_in_data   (in_data[47:0]),
    .pix_out_valid (lane0_valid),
    .pix_out_sof   (lane0_sof),
    .pix_out_eol   (lane0_eol),
    .pix_out_data  (lane_data[47:0]),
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
    .bist_fail     (bist_flags[15:0]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[5:0]),
    .scan_out      (scan_out[5:0])
  );

  lut_lane u_lane1 (
    .clk           (clk),
    .rst_n         (rst_sync_n),
    .pix_in_valid  (in_valid),
    .pix_in_sof    (in_sof),
    .pix_in_eol    (in_eol),
    .pix_in_data   (in_data[95:48]),
    .pix_out_valid (),
    .pix_out_sof   (),
    .pix_out_eol   (),
    .pix_out_data  (lane_data[95:48]),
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
    .bist_fail     (bist_flags[31:16]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[11:6]),
    .scan_out      (scan_out[11:6])
  );

  lut_lane u_lane2 (
    .clk           (clk),
    .rst_n         (rst_sync_n),
    .pix_in_valid  (in_valid),
    .pix_in_sof    (in_sof),
    .pix_in_eol    (in_eol),
    .pix_in_data   (in_data[143:96]),
    .pix_out_valid (),
    .pix_out_sof   (),
    .pix_out_eol   (),
    .pix_out_data  (lane_data[143:96]),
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
    .bist_fail     (bist_flags[47:32]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[17:12]),
    .scan_out      (scan_out[17:12])
  );

  lut_lane u_lane3 (
    .clk           (clk),
    .rst_n         (rst_sync_n),
    .pix_in_valid  (in_valid),
    .pix_in_sof    (in_sof),
    .pix_in_eol    (in_eol),
    .pix_in_data   (in_data[191:144]),
    .pix_out_valid (),
    .pix_out_sof   (),
    .pix_out_eol   (),
    .pix_out_data  (lane_data[191:144]),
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
    .bist_fail     (bist_flags[63:48]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[23:18]),
    .scan_out      (scan_out[23:18])
  );

  // Top chains are stitched after placement
  assign scan_out[27:24] = 4'd0;

  // Output register
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      pix_out_valid <= 1'b0;
      pix_out_sof   <= 1'b0;
      pix_out_eol   <= 1'b0;
    end else begin
      pix_out_valid <= lane0_valid;
      pix_out_sof   <= lane0_sof;
      pix_out_eol   <= lane0_eol;
    end
  end

  always_ff @(posedge clk) begin
    pix_out_data <= lane_data;
  end

endmodule
