// ============================================================================
// download_engine.sv : posted write buffer and bubble attach
// ============================================================================

module download_engine
  import udine_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_mode,

  input  logic                    commit,
  input  logic [1:0]              commit_sel,
  input  logic [DL_ADDR_BITS-1:0] commit_addr,
  input  logic [PIXEL_BITS-1:0]   commit_data,
  output logic [2:0]              pending,
  output logic                    full,

  input  logic                    pix_in_valid,
  output logic                    dl_valid,
  output logic [1:0]              dl_sel,
  output logic [DL_ADDR_BITS-1:0] dl_addr,
  output logic [PIXEL_BITS-1:0]   dl_data
);

  localparam int DEPTH      = 4;
  localparam int ENTRY_BITS = 2 + DL_ADDR_BITS + PIXEL_BITS;

  logic [ENTRY_BITS-1:0] entry [DEPTH];
  logic [1:0]            write_pointer;
  logic [1:0]            read_pointer;
  logic [2:0]            count;
  logic                  pop;

  // Occupancy
  // A commit never arrives while the buffer is full, because the register
  // file holds the access until a bubble has made room.
  assign pending = count;
  assign full    = count[2];
  assign pop     = ~pix_in_valid & (count != 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      dl_valid      <= 1'b0;
    end else begin
      write_pointer <= write_pointer + {1'b0, commit};
      read_pointer  <= read_pointer + {1'b0, pop};
      count         <= count + {2'd0, commit} - {2'd0, pop};
      dl_valid      <= pop;
    end
  end

  // Entries
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_entry
    logic                  entry_clk;
    logic [ENTRY_BITS-1:0] word;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (commit & (write_pointer == 2'(slot))),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= {commit_sel, commit_addr, commit_data};
    end

    assign entry[slot] = word;
  end

  // Bubble attach
  // The head entry is registered on every cycle and qualified by dl_valid,
  // which keeps pix_in_valid off the wide data path.
  always_ff @(posedge clk) begin
    {dl_sel, dl_addr, dl_data} <= entry[read_pointer];
  end

endmodule
