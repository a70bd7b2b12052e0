// ============================================================================
// bridge_timing_monitor.sv : reg_clk setup and hold at the bridge
// ============================================================================

`timescale 1ns/1ps

module bridge_timing_monitor #(
  parameter int SETUP_PS = 60,
  parameter int HOLD_PS  = 40
) (
  input logic enable,
  input logic reg_clk,
  input logic reg_rst_n,
  input logic reg_req,
  input logic reg_ack,
  input logic request,
  input logic core_ready,
  input logic acknowledge_sync,
  input logic issue,
  input logic take
);

  localparam int INPUTS  = 5;
  localparam int PRINTED = 10;

  logic [INPUTS-1:0] inputs;
  logic [INPUTS-1:0] previous   = '0;
  longint            changed [INPUTS];
  longint            last_edge  = -1;
  int                edges      = 0;
  int                changes    = 0;
  int                violations = 0;

  // D inputs of request and reg_ack, the enables of the capture and read
  // data clock gates, and take. The synchronizers' first stages sample
  // asynchronous levels by design and are left out.
  assign inputs[0] = reg_rst_n & (issue | (request & core_ready & ~acknowledge_sync));
  assign inputs[1] = reg_rst_n & reg_req & (reg_ack | take);
  assign inputs[2] = issue;
  assign inputs[3] = take | ~reg_rst_n;
  assign inputs[4] = take;

  initial
    for (int index = 0; index < INPUTS; index++)
      changed[index] = -1;

  function automatic string input_name(input int index);
    case (index)
      0:       return "D of request";
      1:       return "D of reg_ack";
      2:       return "issue (capture gate enable)";
      3:       return "read data gate enable";
      default: return "take";
    endcase
  endfunction

  function automatic longint now_ps();
    return longint'($rtoi($realtime * 1000.0 + 0.5));
  endfunction

  function automatic void report(input int index, input longint distance, input string side,
                                 input longint edge_time);
    violations++;
    if (violations <= PRINTED)
      $display("bridge_timing_monitor: %s changed %0d ps %s the reg_clk edge at %0.3f ns",
               input_name(index), distance, side, edge_time / 1000.0);
  endfunction

  // A change in the time step of an edge is a result of that edge, whichever
  // of the two the simulator takes first, and is not judged
  always @(inputs) begin
    for (int index = 0; index < INPUTS; index++)
      if (inputs[index] !== previous[index]) begin
        changed[index] = now_ps();
        if (enable) begin
          changes++;
          if (last_edge >= 0 && now_ps() > last_edge && now_ps() - last_edge <= HOLD_PS)
            report(index, now_ps() - last_edge, "after", last_edge);
        end
      end
    previous = inputs;
  end

  always @(posedge reg_clk) begin
    if (enable) begin
      edges++;
      for (int index = 0; index < INPUTS; index++)
        if (changed[index] >= 0 && changed[index] < now_ps() && now_ps() - changed[index] <= SETUP_PS)
          report(index, now_ps() - changed[index], "before", now_ps());
    end
    last_edge = now_ps();
  end

endmodule
