// ============================================================================
// mbist_controller.sv : March C- sequencer for all lanes
// ============================================================================

module mbist_controller
  import udine_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              mbist_mode,
  input  logic [LANES*SRAMS_PER_LANE-1:0]   bist_flags,

  output logic                              bist_sel,
  output logic                              bist_ce,
  output logic                              bist_we,
  output logic [7:0]                        bist_addr,
  output logic                              bist_data,
  output logic                              bist_cmp,
  output logic                              bist_clear,

  output logic                              running,
  output logic                              mbist_done,
  output logic                              mbist_fail
);

  // March C- elements 0 to 5, then the drain
  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  localparam logic [2:0] DRAIN        = 3'd6;

  // The lanes report a comparison at most six cycles after it reaches their
  // pins, and the last operation reaches the pins as the drain starts.
  localparam logic [7:0] DRAIN_LAST   = 8'd6;

  logic       mode_sync;
  logic       mode_previous;
  logic       start;
  logic [2:0] element;
  logic [7:0] address;
  logic       phase;
  logic       draining;
  logic       operate;
  logic       read_write;
  logic       read;
  logic       down;
  logic       step;
  logic       finish;

  sync_2ff u_mode_sync (
    .clk (clk),
    .d   (mbist_mode),
    .q   (mode_sync)
  );

  // Operation decode
  // Elements 1 to 4 read and then write each word. Element 0 only writes
  // and element 5 only reads. Odd elements read zero and write one.
  assign start      = mode_sync & ~mode_previous;
  assign draining   = (element == DRAIN);
  assign operate    = running & ~draining;
  assign read_write = (element != 3'd0) & (element != LAST_ELEMENT);
  assign read       = (element == LAST_ELEMENT) | (read_write & ~phase);
  assign down       = (element >= 3'd3);
  assign step       = draining | ~read_write | phase;
  assign finish     = running & draining & (address == DRAIN_LAST);

  // Sequencer
  // mode_previous resets to zero, so a test requested through a reset runs
  // once the domain leaves reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode_previous <= 1'b0;
      running       <= 1'b0;
      element       <= '0;
      address       <= '0;
      phase         <= 1'b0;
    end else begin
      mode_previous <= mode_sync;
      if (start) begin
        running <= 1'b1;
        element <= '0;
        address <= '0;
        phase   <= 1'b0;
      end else if (!mode_sync || finish) begin
        running <= 1'b0;
      end else if (running) begin
        phase <= read_write & ~phase;
        if (step) begin
          address <= address + 8'd1;
        end
        if (step && (address == 8'hFF)) begin
          element <= element + 3'd1;
        end
      end
    end
  end

  // Result
  always_ff @(posedge clk) begin
    if (!rst_n || !mode_sync) begin
      mbist_done <= 1'b0;
      mbist_fail <= 1'b0;
    end else if (finish) begin
      mbist_done <= 1'b1;
      mbist_fail <= |bist_flags;
    end
  end

  // Lane pins
  // The strobes fall with bist_sel when mbist_mode falls mid-test. The
  // sequencer stops one edge later, and a compare issued on that edge would
  // judge pixel-mode read data and set false fail flags.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_sel   <= 1'b0;
      bist_clear <= 1'b0;
      bist_ce    <= 1'b0;
      bist_we    <= 1'b0;
      bist_cmp   <= 1'b0;
    end else begin
      bist_sel   <= mode_sync;
      bist_clear <= start;
      bist_ce    <= operate & mode_sync;
      bist_we    <= operate & mode_sync & ~read;
      bist_cmp   <= operate & mode_sync & read;
    end
  end

  always_ff @(posedge clk) begin
    bist_addr <= down ? ~address : address;
    bist_data <= read ^ element[0];
  end

endmodule
