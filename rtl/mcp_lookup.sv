// ----------------------------------------------------------------------------
// mcp_lookup.sv  Replication table lookup and release slot
// ----------------------------------------------------------------------------
module mcp_lookup
  import mcp_pkg::*;
#(
  localparam int ROWS          = 1 << ROW_W,
  localparam int STREAM_W      = HEADER_W - STREAM_LSB,
  localparam int DEST_W        = STREAM_LSB - DEST_LSB,
  localparam int ENTRY_W       = 32,
  localparam int GROUP_W       = $clog2(G),
  localparam int SLOT_W        = $clog2(W),
  localparam int ENTRY_STAMP_W = (G == 3) ? ROW_W : SLOT_W
) (
  input  logic                 core_clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // Spine
  input  logic                 spine_valid,
  input  logic [STREAM_W-1:0]  spine_stream,
  input  logic [STAMP_W-1:0]   spine_stamp,
  input  logic                 spine_crc_error,

  // Table requests
  input  logic                 cfg_tbl_req,
  input  logic                 cfg_tbl_write,
  input  logic [ROW_W-1:0]     cfg_tbl_addr,
  input  logic [ENTRY_W-1:0]   cfg_tbl_wdata,
  output logic                 cfg_tbl_pending,
  output logic [ENTRY_W-1:0]   cfg_tbl_rdata,

  // BIST
  input  logic                 bist_busy,
  input  logic                 bist_access,
  input  logic                 bist_write,
  input  logic [ROW_W-1:0]     bist_address,
  input  logic                 bist_data,
  output logic [ENTRY_W-1:0]   table_read_data,

  // Table entry field (edge 5)
  output logic [DEST_W-1:0]    destination,

  // Valid copy group of the next edge 6, a cycle early
  output logic [G-1:0]         next_copy_select,

  // Release slot and read slot (edge 6)
  output logic                 copy_valid,
  output logic                 copy_range_error,
  output logic                 copy_late_class,
  output logic                 copy_last_offset,
  output logic [ROW_W-1:0]     copy_row,
  output logic [ROWS-1:0]      copy_row_select,
  output logic [G-1:0]         copy_group_select,
  output logic [ROW_W-1:0]     read_row,
  output logic [ROWS-1:0]      read_row_select,
  output logic [G-1:0]         read_group_select
);

  // ==========================================================================
  // Slot arithmetic functions
  // ==========================================================================
  // Sum of two residues mod 3
  function automatic logic [1:0] add_mod3(input logic [1:0] a, input logic [1:0] b);
    logic [2:0] sum;
    sum = 3'(a) + 3'(b);
    return (sum >= 3'd3) ? 2'(sum - 3'd3) : 2'(sum);
  endfunction

  // Residue mod 3 of a 10-bit value plus a residue, as a balanced tree of
  // the base-4 digits, because 4 = 1 mod 3
  function automatic logic [1:0] modulo3(input logic [9:0] value, input logic [1:0] extra);
    logic [5:0][1:0] leaf;
    for (int i = 0; i < 5; i++) begin
      leaf[i] = (value[2 * i +: 2] == 2'd3) ? 2'd0 : value[2 * i +: 2];
    end
    leaf[5] = extra;
    return add_mod3(add_mod3(add_mod3(leaf[0], leaf[1]), add_mod3(leaf[2], leaf[3])), add_mod3(leaf[4], leaf[5]));
  endfunction

  // One-hot row of (a + b + carry) mod 256. Each nibble is decoded apart and
  // the low nibble's carry rotates the high one, which keeps the carry chain
  // out of the decode.
  function automatic logic [ROWS-1:0] decode_sum(input logic [7:0] a, input logic [7:0] b, input logic carry);
    logic [4:0]      low_sum;
    logic [3:0]      high_sum;
    logic [15:0]     low_select;
    logic [15:0]     high_select;
    logic [ROWS-1:0] select;
    low_sum     = 5'(a[3:0]) + 5'(b[3:0]) + 5'(carry);
    high_sum    = a[7:4] + b[7:4];
    low_select  = 16'(1) << low_sum[3:0];
    high_select = 16'(1) << high_sum;
    if (low_sum[4]) begin
      high_select = {high_select[14:0], high_select[15]};
    end
    for (int r = 0; r < ROWS; r++) begin
      select[r] = high_select[r / 16] & low_select[r % 16];
    end
    return select;
  endfunction

  // ==========================================================================
  // Table requests
  // ==========================================================================
  logic               request_posted;
  logic               request_write;
  logic [ROW_W-1:0]   request_address;
  logic [ENTRY_W-1:0] request_data;
  logic               lookup;
  logic               request_issue;
  logic               request_loaded;
  logic               request_performed;
  logic               request_captured;

  // A request takes the table in a cycle whose spine slot carries no flit.
  assign lookup        = spine_valid & ~bist_busy;
  assign request_issue = request_posted & ~spine_valid & ~bist_busy;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      request_posted    <= 1'b0;
      request_loaded    <= 1'b0;
      request_performed <= 1'b0;
      request_captured  <= 1'b0;
      cfg_tbl_pending   <= 1'b0;
    end else begin
      request_posted    <= cfg_tbl_req | (request_posted & ~request_issue);
      request_loaded    <= request_issue;
      request_performed <= request_loaded;
      request_captured  <= request_performed;
      cfg_tbl_pending   <= cfg_tbl_req | (cfg_tbl_pending & ~request_captured);
    end
  end

  // The request register follows its inputs while nothing is pending and
  // holds once a request is posted. The top sends no request while one is
  // pending, and this keeps the request pulse off 41 enables.
  always_ff @(posedge core_clk) begin
    if (!cfg_tbl_pending) begin
      request_write   <= cfg_tbl_write;
      request_address <= cfg_tbl_addr;
      request_data    <= cfg_tbl_wdata;
    end
  end

  // Read result, held until the next read
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      cfg_tbl_rdata <= '0;
    end else if (request_captured & ~request_write) begin
      cfg_tbl_rdata <= table_read_data;
    end
  end

  // ==========================================================================
  // Flit state and stamp (edges 3 to 5)
  // ==========================================================================
  logic                     capture_valid;
  logic                     access_valid;
  logic                     access_crc_error;
  logic                     entry_valid;
  logic                     entry_crc_error;
  logic [STAMP_W-1:0]       capture_stamp;
  logic [STAMP_W-1:0]       access_stamp;
  logic [ENTRY_STAMP_W-1:0] entry_stamp;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
      access_valid  <= 1'b0;
      entry_valid   <= 1'b0;
    end else begin
      capture_valid <= lookup;
      access_valid  <= capture_valid;
      entry_valid   <= access_valid;
    end
  end

  // The ingress verdict follows its flit by one cycle.
  always_ff @(posedge core_clk) begin
    capture_stamp    <= spine_stamp;
    access_stamp     <= capture_stamp;
    access_crc_error <= spine_crc_error;
    entry_stamp      <= ENTRY_STAMP_W'(access_stamp);
    entry_crc_error  <= access_crc_error;
  end

  // ==========================================================================
  // Table (edges 3 to 5)
  // ==========================================================================
  // The table's command is taken from registers of edge 3 and selected after
  // them. With the selection ahead of the macro's own registers, spine_valid
  // reached them through two gates beside the setup-critical stream bits,
  // which left no window between setup and hold at the spine's budgets.
  logic [STREAM_W-1:0] capture_stream;
  logic [ROW_W-1:0]    table_address;

  always_ff @(posedge core_clk) begin
    capture_stream <= spine_stream;
  end

  assign table_address = capture_valid ? capture_stream : request_address;

  mcp_table_ram u_table (
    .core_clk     (core_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .access       (capture_valid | request_loaded),
    .write        (request_loaded & request_write),
    .address      (table_address),
    .write_data   (request_data),
    .bist_access  (bist_access),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_data    (bist_data),
    .read_data    (table_read_data)
  );

  // ==========================================================================
  // Entry fields (edge 5)
  // ==========================================================================
  logic                      entry_enable;
  logic [ENTRY_OFFSET_W-1:0] offset;
  logic                      entry_live;

  assign entry_enable = table_read_data[ENTRY_ENABLE];
  assign offset       = table_read_data[ENTRY_OFFSET_LSB +: ENTRY_OFFSET_W];
  assign destination  = table_read_data[DEST_W-1:0];
  assign entry_live   = entry_valid & ~entry_crc_error & entry_enable;

  // ==========================================================================
  // Slot arithmetic (edges 5 and 6)
  // ==========================================================================
  // Slot R lies in group R mod G. For G = 3 its row is R mod 256, which
  // needs no divider and still names each slot once, because 3 and 256 are
  // coprime. For G = 2 or 4 the row is R div G. The read slot of the
  // decision cycle is the slot before the flit's stamp, so it is known a
  // stage early.
  logic [ROW_W-1:0]   row_base;
  logic [ROW_W-1:0]   row_offset;
  logic               row_carry;
  logic [GROUP_W-1:0] offset_group;
  logic [GROUP_W-1:0] release_group;
  logic [ROW_W-1:0]   previous_row;
  logic [GROUP_W-1:0] previous_group;

  if (G == 3) begin : coprime_rows
    logic [1:0] entry_stamp_group;

    always_ff @(posedge core_clk) begin
      entry_stamp_group <= modulo3(access_stamp, 2'd0);
      previous_row      <= ROW_W'(access_stamp - 1'b1);
      previous_group    <= modulo3(access_stamp, 2'd2);
    end

    assign row_base      = entry_stamp[ROW_W-1:0];
    assign row_offset    = offset[ROW_W-1:0];
    assign row_carry     = 1'b0;
    assign offset_group  = modulo3(offset, 2'd0);
    assign release_group = modulo3(offset, entry_stamp_group);
  end else if (G == 2 || G == 4) begin : binary_rows
    logic [SLOT_W-1:0] previous_slot;
    logic [GROUP_W:0]  group_sum;

    assign previous_slot = SLOT_W'(access_stamp - 1'b1);

    always_ff @(posedge core_clk) begin
      previous_row   <= previous_slot[SLOT_W-1:GROUP_W];
      previous_group <= previous_slot[GROUP_W-1:0];
    end

    assign group_sum     = (GROUP_W + 1)'(entry_stamp[GROUP_W-1:0]) + (GROUP_W + 1)'(offset[GROUP_W-1:0]);
    assign row_base      = entry_stamp[SLOT_W-1:GROUP_W];
    assign row_offset    = offset[SLOT_W-1:GROUP_W];
    assign row_carry     = group_sum[GROUP_W];
    assign offset_group  = offset[GROUP_W-1:0];
    assign release_group = group_sum[GROUP_W-1:0];
  end else begin : unsupported_groups
    $error("mcp_lookup: G must be 2, 3 or 4");
  end

  // ==========================================================================
  // Release slot and read slot (edge 6)
  // ==========================================================================
  logic range_error;
  logic next_copy_valid;

  assign range_error     = int'(offset) >= W;
  assign next_copy_valid = rst_n & entry_live & ~range_error;

  assign next_copy_select = {G{next_copy_valid}} & (G'(1) << release_group);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      copy_valid       <= 1'b0;
      copy_range_error <= 1'b0;
    end else begin
      copy_valid       <= next_copy_valid;
      copy_range_error <= entry_live & range_error;
    end
  end

  always_ff @(posedge core_clk) begin
    copy_late_class   <= offset_group == GROUP_W'(G - 1);
    copy_last_offset  <= int'(offset) == W - 1;
    copy_row          <= row_base + row_offset + ROW_W'(row_carry);
    copy_row_select   <= decode_sum(row_base, row_offset, row_carry);
    copy_group_select <= G'(1) << release_group;
    read_row          <= previous_row;
    read_row_select   <= ROWS'(1) << previous_row;
    read_group_select <= G'(1) << previous_group;
  end

endmodule
