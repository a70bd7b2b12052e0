// ============================================================================
// reg_bridge_host.sv : register port bridge, reg_clk side
// ============================================================================

module reg_bridge_host (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        core_rst_n,
  input  logic        test_mode,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [5:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        request,
  output logic        request_write,
  output logic [5:0]  request_address,
  output logic [31:0] request_wdata,
  input  logic        acknowledge,
  input  logic [31:0] response_data
);

  logic core_ready;
  logic acknowledge_sync;
  logic issue;
  logic take;
  logic capture_clk;
  logic rdata_clk;

  // clk domain reset and acknowledge
  // The clk domain reset arrives through a reset synchronizer, not a plain
  // two-flop one. It then holds reg_ack low from the first reg_clk edge of
  // that reset, and is released only after the clk domain has left reset.
  reset_sync u_core_ready (
    .clk         (reg_clk),
    .async_rst_n (core_rst_n),
    .sync_rst_n  (core_ready)
  );

  sync_2ff u_acknowledge_sync (
    .clk (reg_clk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  // Handshake
  // reg_ack is also the access's done flag. Only reg_req falling or the
  // reg_clk reset clears it, so an acknowledged access is never issued again.
  assign issue = reg_req & ~reg_ack & core_ready & ~acknowledge_sync & ~request;
  assign take  = request & core_ready & acknowledge_sync;

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      request <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      request <= issue | (request & core_ready & ~acknowledge_sync);
      reg_ack <= reg_req & (reg_ack | take);
    end
  end

  // Held request
  clock_gate u_capture_gate (
    .clk         (reg_clk),
    .enable      (issue),
    .test_enable (test_mode),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    request_write   <= reg_we;
    request_address <= reg_addr;
    request_wdata   <= reg_wdata;
  end

  // Read data
  clock_gate u_rdata_gate (
    .clk         (reg_clk),
    .enable      (take | ~reg_rst_n),
    .test_enable (test_mode),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (!reg_rst_n) begin
      reg_rdata <= '0;
    end else begin
      reg_rdata <= response_data;
    end
  end

endmodule
