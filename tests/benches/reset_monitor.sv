// ============================================================================
// reset_monitor.sv : measured reset lengths at the top's pins
// ============================================================================

`timescale 1ns/1ps

module reset_monitor (
  input logic clk,
  input logic rst_n,
  input logic reg_clk,
  input logic reg_rst_n
);

  longint  clk_cycles    = 0;
  int      clk_resets    = 0;
  int      reg_resets    = 0;
  int      clk_alone     = 0;
  int      reg_alone     = 0;
  int      together      = 0;
  int      asserted      = 0;
  int      released      = 0;
  realtime clk_fall      = 0.0;
  realtime reg_fall      = 0.0;
  realtime clk_rise      = -1.0;
  realtime reg_rise      = -1.0;
  realtime shortest_clk  = 1.0e9;
  realtime shortest_reg  = 1.0e9;
  realtime last_reg_edge = -1.0;
  realtime reg_period    = 0.0;
  int      short_resets  = 0;
  bit      clk_low       = 1'b0;
  bit      reg_low       = 1'b0;
  bit      clk_met       = 1'b0;
  bit      reg_met       = 1'b0;
  bit      clk_counted   = 1'b0;
  bit      reg_counted   = 1'b0;

  always @(posedge clk)
    clk_cycles++;

  // Longest reg_clk period seen, which sets the minimum length
  always @(posedge reg_clk) begin
    if (last_reg_edge >= 0.0 && $realtime - last_reg_edge > reg_period)
      reg_period = $realtime - last_reg_edge;
    last_reg_edge = $realtime;
  end

  // ==========================================================================
  // Assertions and releases
  // ==========================================================================

  // An overlap is counted by the flag of the other reset, and a release apart
  // by its pin, so that both pins changing in one time step count as
  // together. A reset is alone if the other stayed high all through it. The
  // power-up resets are judged for length but not counted.

  always @(rst_n) begin
    if (rst_n === 1'b0 && !clk_low) begin
      clk_low     = 1'b1;
      clk_fall    = $realtime;
      clk_counted = clk_rise >= 0.0 && reg_rise >= 0.0;
      clk_met     = reg_low;
      if (reg_low) begin
        reg_met = 1'b1;
        if (clk_counted)
          count_overlap(reg_fall);
      end
    end else if (rst_n === 1'b1 && clk_low) begin
      clk_low  = 1'b0;
      clk_rise = $realtime;
      judge("rst_n", clk_fall, shortest_clk);
      if (clk_counted) begin
        clk_resets++;
        if (!clk_met)
          clk_alone++;
        if (reg_rst_n === 1'b0)
          released++;
      end
    end
  end

  always @(reg_rst_n) begin
    if (reg_rst_n === 1'b0 && !reg_low) begin
      reg_low     = 1'b1;
      reg_fall    = $realtime;
      reg_counted = clk_rise >= 0.0 && reg_rise >= 0.0;
      reg_met     = clk_low;
      if (clk_low) begin
        clk_met = 1'b1;
        if (reg_counted)
          count_overlap(clk_fall);
      end
    end else if (reg_rst_n === 1'b1 && reg_low) begin
      reg_low  = 1'b0;
      reg_rise = $realtime;
      judge("reg_rst_n", reg_fall, shortest_reg);
      if (reg_counted) begin
        reg_resets++;
        if (!reg_met)
          reg_alone++;
        if (rst_n === 1'b0)
          released++;
      end
    end
  end

  function automatic void count_overlap(input realtime other_fall);
    if (other_fall == $realtime)
      together++;
    else
      asserted++;
  endfunction

  function automatic void judge(input string name, input realtime fall, inout realtime shortest);
    realtime length;
    length = $realtime - fall;
    if (length < shortest)
      shortest = length;
    if (reg_period > 0.0 && length < 3.0 * reg_period) begin
      short_resets++;
      if (short_resets <= 10)
        $display("reset_monitor: %s held %0.3f ns from %0.3f ns, below three reg_clk periods (%0.3f ns)",
                 name, length, fall, 3.0 * reg_period);
    end
  endfunction

  // ==========================================================================
  // Result
  // ==========================================================================

  final begin
    $display("reset_monitor: %0d clk cycles, %0d rst_n and %0d reg_rst_n assertions after power-up",
             clk_cycles, clk_resets, reg_resets);
    $display("reset_monitor: %0d rst_n alone, %0d reg_rst_n alone, %0d asserted together, %0d asserted apart, %0d released apart",
             clk_alone, reg_alone, together, asserted, released);
    $display("reset_monitor: shortest rst_n %0.3f ns, shortest reg_rst_n %0.3f ns, minimum %0.3f ns",
             shortest_clk, shortest_reg, 3.0 * reg_period);
    if (reg_period == 0.0 || clk_rise < 0.0 || reg_rise < 0.0 || clk_resets + reg_resets == 0)
      $display("reset_monitor: FAIL, no reg_clk edges, release or reset after power-up to judge");
    else if (short_resets != 0)
      $display("reset_monitor: FAIL, %0d resets shorter than three reg_clk periods", short_resets);
    else
      $display("reset_monitor: PASS");
  end

endmodule

bind udine_lut reset_monitor u_reset_monitor (
  .clk       (clk),
  .rst_n     (rst_n),
  .reg_clk   (reg_clk),
  .reg_rst_n (reg_rst_n)
);
