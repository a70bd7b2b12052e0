// ============================================================================
// scan_shift_tb.sv : shift through every scan chain of the netlist
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam real PERIOD    = 10.0;
  localparam int  SNAPSHOTS = 16;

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

  udine_lut dut (.*);

  // Chain lengths, parities and the flops of every chain, from the chain files
  `include "chain_map.svh"

  // --------------------------------------------------------------------------
  // Pattern
  // --------------------------------------------------------------------------

  // Each chain shifts its own maximal-length sequence of x^11 + x^2 + 1, from
  // a seed of its own, so that crossed chains differ. Runs are at most 11
  // long, so SNAPSHOTS consecutive states show every flop at 0 and at 1, and
  // any two positions less than 2,047 apart hold different sequences.
  int max_length;
  int shifts;
  bit pattern [CHAINS][];

  initial begin
    max_length = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      max_length = (CHAIN_LENGTH[chain] > max_length) ? CHAIN_LENGTH[chain] : max_length;
    end
    shifts = 2 * max_length + SNAPSHOTS;
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [10:0] state;
      state = 11'(chain * 73 + 1);
      pattern[chain] = new[shifts];
      for (int index = 0; index < shifts; index++) begin
        pattern[chain][index] = state[0];
        state = {state[0] ^ state[2], state[10:1]};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Clock and static inputs
  // --------------------------------------------------------------------------

  initial begin
    clk = 1'b0;
    forever #(PERIOD / 2) clk = ~clk;
  end

  initial begin
    rst_n        = 1'b1;
    reg_clk      = 1'b0;
    reg_rst_n    = 1'b1;
    test_mode    = 1'b1;
    scan_en      = 1'b1;
    mbist_mode   = 1'b0;
    pix_in_valid = 1'b0;
    pix_in_sof   = 1'b0;
    pix_in_eol   = 1'b0;
    pix_in_data  = '0;
    reg_req      = 1'b0;
    reg_we       = 1'b0;
    reg_addr     = '0;
    reg_wdata    = '0;
    scan_in      = '0;
  end

  // --------------------------------------------------------------------------
  // Shift, snapshots and unload
  // --------------------------------------------------------------------------

  logic seen_zero [FLOPS];
  logic seen_one  [FLOPS];
  logic unloaded  [CHAINS][];
  int   errors;
  int   misplaced;

  initial begin
    errors    = 0;
    misplaced = 0;
    for (int flop = 0; flop < FLOPS; flop++) begin
      seen_zero[flop] = 1'b0;
      seen_one[flop]  = 1'b0;
    end
    #1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      unloaded[chain] = new[shifts + 1];
    end
    $display("scan: %0d chains, %0d flops, longest chain %0d, %0d shifts at %0.0f ns",
             CHAINS, FLOPS, max_length, shifts, PERIOD);

    // Edge e takes pattern bit e - 1; after edge e the flop at position k
    // holds pattern bit e - 1 - k, inverted once for every QN before it.
    for (int edge_count = 1; edge_count <= shifts; edge_count++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][edge_count - 1];
      end
      @(posedge clk);
      #(PERIOD / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        unloaded[chain][edge_count] = scan_out[chain];
      end
      if (edge_count >= max_length && edge_count < max_length + SNAPSHOTS) begin
        for (int flop = 0; flop < FLOPS; flop++) begin
          logic expected;
          expected = ~(pattern[FLOP_CHAIN[flop]][edge_count - 1 - FLOP_POSITION[flop]] ^ FLOP_PARITY[flop]);
          if (flop_qn[flop] !== expected) begin
            if (misplaced < 20) begin
              $display("scan: chain %0d position %0d holds QN %b after shift %0d, expected %b",
                       FLOP_CHAIN[flop], FLOP_POSITION[flop], flop_qn[flop], edge_count, expected);
            end
            misplaced++;
          end
          seen_zero[flop] |= (flop_qn[flop] === 1'b0);
          seen_one[flop]  |= (flop_qn[flop] === 1'b1);
        end
      end
      @(negedge clk);
    end

    check_flops();
    check_chains();
    if (errors == 0) begin
      $display("scan: PASS, %0d chains and %0d flops", CHAINS, FLOPS);
    end else begin
      $error("scan: FAIL, %0d errors", errors);
    end
    $finish;
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  task automatic check_flops();
    int both;
    both = 0;
    for (int flop = 0; flop < FLOPS; flop++) begin
      both += (seen_zero[flop] && seen_one[flop]) ? 1 : 0;
    end
    $display("scan: %0d of %0d flops held 0 and 1 in their place, %0d states out of place",
             both, FLOPS, misplaced);
    if (both != FLOPS || misplaced != 0) begin
      errors++;
    end
  endtask

  // The flops start unknown, so the first known bit at scan_out measures
  // the length, and its polarity against the first pattern bit the inversion.
  task automatic check_chains();
    $display("scan: chain  length  file  inversion  file  mismatches");
    for (int chain = 0; chain < CHAINS; chain++) begin
      int measured;
      int inversion;
      int mismatches;
      measured   = -1;
      inversion  = -1;
      mismatches = 0;
      for (int edge_count = 1; edge_count <= shifts && measured < 0; edge_count++) begin
        if (!$isunknown(unloaded[chain][edge_count])) begin
          measured  = edge_count;
          inversion = unloaded[chain][edge_count] ^ pattern[chain][0];
        end
      end
      for (int edge_count = CHAIN_LENGTH[chain]; edge_count <= shifts; edge_count++) begin
        if (unloaded[chain][edge_count] !== (pattern[chain][edge_count - CHAIN_LENGTH[chain]] ^ CHAIN_PARITY[chain])) begin
          mismatches++;
        end
      end
      $display("scan: %5d  %6d  %4d  %9d  %4d  %10d%s", chain, measured, CHAIN_LENGTH[chain],
               inversion, CHAIN_PARITY[chain], mismatches,
               (measured == CHAIN_LENGTH[chain] && inversion == int'(CHAIN_PARITY[chain]) && mismatches == 0) ? "" : "  FAIL");
      if (measured != CHAIN_LENGTH[chain] || inversion != int'(CHAIN_PARITY[chain]) || mismatches != 0) begin
        errors++;
      end
    end
  endtask

endmodule
