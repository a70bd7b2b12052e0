// ============================================================================
// reg_bridge_core.sv : register port bridge, clk side
// ============================================================================

module reg_bridge_core (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        request,
  output logic        acknowledge,
  output logic [31:0] response_data,

  output logic        access,
  input  logic        access_ready,
  input  logic [31:0] read_data
);

  logic request_sync;
  logic request_previous;
  logic waiting;
  logic live;
  logic response_clk;

  sync_2ff u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  // Access start and wait
  // The previous request resets to one, so a request level that is already
  // high when this domain leaves reset is ignored until it falls and rises.
  assign live   = request_sync & (~request_previous | waiting);
  assign access = live & access_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_previous <= 1'b1;
      waiting          <= 1'b0;
      acknowledge      <= 1'b0;
    end else begin
      request_previous <= request_sync;
      waiting          <= live & ~access_ready;
      acknowledge      <= request_sync & (acknowledge | access);
    end
  end

  // Held read data
  clock_gate u_response_gate (
    .clk         (clk),
    .enable      (access),
    .test_enable (test_mode),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_data <= read_data;
  end

endmodule
