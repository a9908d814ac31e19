// ----------------------------------------------------------------------------
// mcp_lookup.sv  Replication table lookup and release slot
// ----------------------------------------------------------------------------
module mcp_lookup
  import mcp_pkg::*;
#(
  localparam int ROWS    = 1 << ROW_W,
  localparam int DEST_W  = STREAM_LSB - DEST_LSB,
  localparam int ENTRY_W = 32,
  localparam int GROUP_W = $clog2(G),
  localparam int SLOT_W  = $clog2(W)
) (
  input  logic                 core_clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // Spine
  input  logic                 spine_valid,
  input  logic [ROW_W-1:0]     spine_stream,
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

  always_ff @(posedge core_clk) begin
    if (cfg_tbl_req) begin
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
  // Table (edges 3 to 5)
  // ==========================================================================
  logic [ROW_W-1:0] table_address;

  assign table_address = lookup ? spine_stream : request_address;

  mcp_table_ram u_table (
    .core_clk     (core_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .access       (lookup | request_issue),
    .write        (request_issue & request_write),
    .address      (table_address),
    .write_data   (request_data),
    .bist_access  (bist_access),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_data    (bist_data),
    .read_data    (table_read_data)
  );

  // ==========================================================================
  // Flit state and stamp (edges 3 to 5)
  // ==========================================================================
  logic                 capture_valid;
  logic                 access_valid;
  logic                 access_crc_error;
  logic                 entry_valid;
  logic                 entry_crc_error;
  logic [STAMP_W-1:0]   capture_stamp;
  logic [STAMP_W-1:0]   access_stamp;
  logic [STAMP_W-1:0]   entry_stamp;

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
    capture_stamp     <= spine_stamp;
    access_stamp      <= capture_stamp;
    access_crc_error  <= spine_crc_error;
    entry_stamp       <= access_stamp;
    entry_crc_error   <= access_crc_error;
  end

  // ==========================================================================
  // Entry fields (edge 5)
  // ==========================================================================
  logic                      entry_enable;
  logic [ENTRY_OFFSET_W-1:0] offset;
  logic [GROUP_W-1:0]        offset_group;
  logic                      entry_live;

  assign entry_enable = table_read_data[ENTRY_ENABLE];
  assign offset       = table_read_data[ENTRY_OFFSET_LSB +: ENTRY_OFFSET_W];
  assign destination  = table_read_data[DEST_W-1:0];
  assign offset_group = GROUP_W'(offset % G);
  assign entry_live   = entry_valid & ~entry_crc_error & entry_enable;

  // ==========================================================================
  // Slot arithmetic (cycle before edge 6)
  // ==========================================================================
  // Slot R lies in group R mod G. For odd G its row is R mod 256, which
  // needs no divider and still names each slot once, because G and 256 are
  // coprime. For G = 2 or 4 the row is R div G.
  logic [ROW_W-1:0]   release_row;
  logic [GROUP_W-1:0] release_group;
  logic [ROW_W-1:0]   previous_row;
  logic [GROUP_W-1:0] previous_group;

  if (G % 2 == 1) begin : coprime_rows
    logic [GROUP_W-1:0] entry_stamp_group;
    logic [GROUP_W:0]   group_sum;

    always_ff @(posedge core_clk) begin
      entry_stamp_group <= GROUP_W'(access_stamp % G);
    end

    assign group_sum      = entry_stamp_group + offset_group;
    assign release_row    = ROW_W'(entry_stamp + offset);
    assign release_group  = (group_sum >= (GROUP_W + 1)'(G)) ? GROUP_W'(group_sum - G) : GROUP_W'(group_sum);
    assign previous_row   = ROW_W'(entry_stamp - 1'b1);
    assign previous_group = (entry_stamp_group == 0) ? GROUP_W'(G - 1) : entry_stamp_group - 1'b1;
  end else begin : binary_rows
    logic [SLOT_W-1:0] release_slot;
    logic [SLOT_W-1:0] previous_slot;

    assign release_slot   = SLOT_W'(entry_stamp + offset);
    assign previous_slot  = SLOT_W'(entry_stamp - 1'b1);
    assign release_row    = release_slot[SLOT_W-1:GROUP_W];
    assign release_group  = release_slot[GROUP_W-1:0];
    assign previous_row   = previous_slot[SLOT_W-1:GROUP_W];
    assign previous_group = previous_slot[GROUP_W-1:0];
  end

  // ==========================================================================
  // Release slot and read slot (edge 6)
  // ==========================================================================
  // The read slot of the decision cycle is the slot before the flit's stamp.
  logic range_error;

  assign range_error = int'(offset) >= W;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      copy_valid       <= 1'b0;
      copy_range_error <= 1'b0;
    end else begin
      copy_valid       <= entry_live & ~range_error;
      copy_range_error <= entry_live & range_error;
    end
  end

  always_ff @(posedge core_clk) begin
    copy_late_class   <= offset_group == GROUP_W'(G - 1);
    copy_last_offset  <= int'(offset) == W - 1;
    copy_row          <= release_row;
    copy_row_select   <= ROWS'(1) << release_row;
    copy_group_select <= G'(1) << release_group;
    read_row          <= previous_row;
    read_row_select   <= ROWS'(1) << previous_row;
    read_group_select <= G'(1) << previous_group;
  end

endmodule
