// ============================================================================
// frame_stats.sv : frame and line counts of the pixel input (release 1.3)
// ============================================================================

// Counts the beats that the top's input register takes (interface, section
// 4.6; specification, section 5.6). A beat is a cycle with valid high; a
// cycle with valid low changes nothing. Lines and beats are reported only
// for a frame or a line that has begun and ended since reset.
module frame_stats (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        valid,
  input  logic        sof,
  input  logic        eol,

  output logic [31:0] frame_count,
  output logic [11:0] line_length
);

  localparam logic [15:0] LINES_MAX = 16'hFFFF;
  localparam logic [11:0] BEATS_MAX = 12'hFFF;

  logic [15:0] frames;
  logic [15:0] frame_lines;
  logic [15:0] lines;
  logic [11:0] line_beats;
  logic [11:0] beats;
  logic        frame_open;
  logic        line_open;

  logic [15:0] lines_next;
  logic [11:0] beat_number;

  // eol beats of the frame in progress, held at the maximum
  assign lines_next = (eol && frame_lines != LINES_MAX) ? frame_lines + 16'd1 : frame_lines;

  // This beat's place in its line, held at the maximum
  assign beat_number = sof ? 12'd1 : ((line_beats != BEATS_MAX) ? line_beats + 12'd1 : BEATS_MAX);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frames      <= '0;
      frame_lines <= '0;
      lines       <= '0;
      line_beats  <= '0;
      beats       <= '0;
      frame_open  <= 1'b0;
      line_open   <= 1'b0;
    end else if (valid) begin
      if (sof) begin
        frames      <= frames + 16'd1;
        frame_lines <= {15'd0, eol};
        frame_open  <= 1'b1;
        if (frame_open) begin
          lines <= frame_lines;
        end
      end else begin
        frame_lines <= lines_next;
      end

      if (eol) begin
        line_beats <= '0;
        if (line_open || sof) begin
          beats <= beat_number;
        end
      end else begin
        line_beats <= beat_number;
      end
      if (sof || eol) begin
        line_open <= 1'b1;
      end
    end
  end

  assign frame_count = {lines, frames};
  assign line_length = beats;

endmodule
