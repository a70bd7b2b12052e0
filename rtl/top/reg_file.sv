// ============================================================================
// reg_file.sv : control and status registers, table commit
// ============================================================================

module reg_file
  import udine_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_mode,

  input  logic                    access,
  input  logic                    access_write,
  input  logic [5:0]              access_address,
  input  logic [31:0]             access_wdata,
  output logic                    access_ready,
  output logic [31:0]             read_data,

  output logic                    commit,
  output logic [1:0]              commit_sel,
  output logic [DL_ADDR_BITS-1:0] commit_addr,
  output logic [PIXEL_BITS-1:0]   commit_data,
  input  logic [2:0]              pending,
  input  logic                    full,

  input  logic                    mbist_running,
  input  logic                    mbist_done,
  input  logic                    mbist_fail,
  input  logic [63:0]             bist_flags,

  input  logic [31:0]             frame_count,
  input  logic [11:0]             line_length
);

  // Register map
  localparam logic [5:0]  ADDR_ID              = 6'h00;
  localparam logic [5:0]  ADDR_CONTROL         = 6'h01;
  localparam logic [5:0]  ADDR_TABLE_POINTER   = 6'h02;
  localparam logic [5:0]  ADDR_TABLE_DATA_LOW  = 6'h03;
  localparam logic [5:0]  ADDR_TABLE_DATA_HIGH = 6'h04;
  localparam logic [5:0]  ADDR_DOWNLOAD_STATUS = 6'h05;
  localparam logic [5:0]  ADDR_MBIST_STATUS    = 6'h06;
  localparam logic [5:0]  ADDR_MBIST_FAIL_LOW  = 6'h08;
  localparam logic [5:0]  ADDR_MBIST_FAIL_HIGH = 6'h09;
  localparam logic [5:0]  ADDR_FRAME_COUNT     = 6'h0A;
  localparam logic [5:0]  ADDR_LINE_LENGTH     = 6'h0B;

  localparam logic [31:0] ID_VALUE      = {16'h554C, 8'h02, 8'(NODES)};
  localparam logic [3:0]  LAST_NODE     = 4'(NODES - 1);
  localparam logic [3:0]  LAST_INTERVAL = 4'(NODES - 2);
  localparam logic [1:0]  LAST_CHANNEL  = 2'd2;

  logic                    auto_increment;
  logic [1:0]              pointer_table;
  logic [DL_ADDR_BITS-1:0] pointer_entry;
  logic [31:0]             data_low;
  logic                    data_low_clk;

  logic                    write_control;
  logic                    write_pointer;
  logic                    write_data_low;
  logic                    write_data_high;

  logic [3:0]              index_i;
  logic [3:0]              index_j;
  logic [3:0]              index_k;
  logic [3:0]              index_n;
  logic [1:0]              channel;
  logic                    last_i;
  logic                    last_j;
  logic                    last_k;
  logic                    last_n;
  logic                    last_channel;
  logic                    entry_valid;
  logic [DL_ADDR_BITS-1:0] entry_next;

  // Write decode
  assign write_control   = access & access_write & (access_address == ADDR_CONTROL);
  assign write_pointer   = access & access_write & (access_address == ADDR_TABLE_POINTER);
  assign write_data_low  = access & access_write & (access_address == ADDR_TABLE_DATA_LOW);
  assign write_data_high = access & access_write & (access_address == ADDR_TABLE_DATA_HIGH);

  // Pointer fields
  assign index_i = pointer_entry[3:0];
  assign index_j = pointer_entry[7:4];
  assign index_k = pointer_entry[11:8];
  assign index_n = pointer_entry[3:0];
  assign channel = pointer_entry[5:4];

  assign last_i       = (index_i == LAST_NODE);
  assign last_j       = (index_j == LAST_NODE);
  assign last_k       = (index_k == LAST_NODE);
  assign last_channel = (channel == LAST_CHANNEL);
  assign last_n       = (pointer_table == DL_BREAKPOINT) ? (index_n == LAST_NODE) : (index_n == LAST_INTERVAL);

  // Range check
  always_comb begin
    case (pointer_table)
      DL_LATTICE:    entry_valid = (index_i <= LAST_NODE) & (index_j <= LAST_NODE) & (index_k <= LAST_NODE);
      DL_BREAKPOINT: entry_valid = (index_n <= LAST_NODE) & (channel <= LAST_CHANNEL);
      DL_RECIPROCAL: entry_valid = (index_n <= LAST_INTERVAL) & (channel <= LAST_CHANNEL);
      default:       entry_valid = 1'b0;
    endcase
  end

  // Next entry
  // The lattice steps i first, then j and k. The axis tables step n first,
  // then the channel.
  always_comb begin
    if (pointer_table == DL_LATTICE) begin
      entry_next[3:0]  = last_i ? 4'd0 : index_i + 4'd1;
      entry_next[7:4]  = last_i ? (last_j ? 4'd0 : index_j + 4'd1) : index_j;
      entry_next[11:8] = (last_i & last_j) ? (last_k ? 4'd0 : index_k + 4'd1) : index_k;
    end else begin
      entry_next[3:0]  = last_n ? 4'd0 : index_n + 4'd1;
      entry_next[5:4]  = last_n ? (last_channel ? 2'd0 : channel + 2'd1) : channel;
      entry_next[11:6] = '0;
    end
  end

  // Commit
  // A commit to a valid entry waits while the buffer is full. One that
  // would be dropped is taken at once.
  assign access_ready = ~(access_write & (access_address == ADDR_TABLE_DATA_HIGH) & entry_valid & full);
  assign commit       = write_data_high & entry_valid;

  // Entry value
  // The lanes read an axis table value from bits [20:0] only.
  assign commit_sel         = pointer_table;
  assign commit_addr        = pointer_entry;
  assign commit_data[47:32] = access_wdata[15:0];
  assign commit_data[31:0]  = (pointer_table == DL_LATTICE) ? data_low : {11'd0, access_wdata[20:0]};

  // Control and pointer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      auto_increment <= 1'b1;
      pointer_table  <= DL_LATTICE;
      pointer_entry  <= '0;
    end else begin
      if (write_control) begin
        auto_increment <= access_wdata[0];
      end
      if (write_pointer) begin
        pointer_table <= access_wdata[17:16];
        pointer_entry <= access_wdata[11:0];
      end else if (commit & auto_increment) begin
        pointer_entry <= entry_next;
      end
    end
  end

  // Table data low
  clock_gate u_data_low_gate (
    .clk         (clk),
    .enable      (write_data_low | ~rst_n),
    .test_enable (test_mode),
    .gated_clk   (data_low_clk)
  );

  always_ff @(posedge data_low_clk) begin
    if (!rst_n) begin
      data_low <= '0;
    end else begin
      data_low <= access_wdata;
    end
  end

  // Read mux
  always_comb begin
    case (access_address)
      ADDR_ID:              read_data = ID_VALUE;
      ADDR_CONTROL:         read_data = {31'd0, auto_increment};
      ADDR_TABLE_POINTER:   read_data = {14'd0, pointer_table, 4'd0, pointer_entry};
      ADDR_TABLE_DATA_LOW:  read_data = data_low;
      ADDR_DOWNLOAD_STATUS: read_data = {23'd0, full, 5'd0, pending};
      ADDR_MBIST_STATUS:    read_data = {29'd0, mbist_fail, mbist_done, mbist_running};
      ADDR_MBIST_FAIL_LOW:  read_data = bist_flags[31:0];
      ADDR_MBIST_FAIL_HIGH: read_data = bist_flags[63:32];
      ADDR_FRAME_COUNT:     read_data = frame_count;
      ADDR_LINE_LENGTH:     read_data = {20'd0, line_length};
      default:              read_data = '0;
    endcase
  end

endmodule
