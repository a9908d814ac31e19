// ----------------------------------------------------------------------------
// mcp_slice.sv  Slice partition: lookup, copy buffer, egress, BIST
// ----------------------------------------------------------------------------
module mcp_slice
  import mcp_pkg::*;
(
  input  logic                         core_clk,
  input  logic                         core_rst_n,

  // Scan, stitched after synthesis
  input  logic                         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [SCAN_SLICE_CHAINS-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [SCAN_SLICE_CHAINS-1:0] scan_out,

  // Spine
  input  logic                         spine_valid,
  input  logic [HEADER_W-1:0]          spine_header,
  input  logic [PAYLOAD_W-1:0]         spine_payload,
  input  logic [CRC_W-1:0]             spine_crc,
  input  logic [STAMP_W-1:0]           spine_stamp,
  input  logic                         spine_crc_error,

  // Outbound link
  output logic                         out_valid,
  output logic [HEADER_W-1:0]          out_header,
  output logic [PAYLOAD_W-1:0]         out_payload,
  output logic [CRC_W-1:0]             out_crc,

  // Configuration
  input  logic                         cfg_tbl_req,
  input  logic                         cfg_tbl_write,
  input  logic [7:0]                   cfg_tbl_addr,
  input  logic [31:0]                  cfg_tbl_wdata,
  output logic                         cfg_tbl_pending,
  output logic [31:0]                  cfg_tbl_rdata,
  input  logic                         cfg_bist_start,
  input  logic                         cfg_inject,
  output logic                         cfg_bist_busy,
  output logic                         cfg_bist_done,
  output logic                         cfg_bist_fail,

  // Events
  output logic                         ev_slot_collision,
  output logic                         ev_bank_collision,
  output logic                         ev_offset_range,
  output logic                         ev_crc_mismatch
);

  localparam int ROWS   = 1 << ROW_W;
  localparam int DEST_W = STREAM_LSB - DEST_LSB;

  assign scan_out = '0;

  // ==========================================================================
  // Reset tree
  // ==========================================================================
  // The reset port drives one flop, whose copies beside each unit reset the
  // slice, so that no reset path crosses the slice from the port. The slice
  // therefore enters and leaves reset two cycles after its port.
  logic edge_rst_n;
  logic lookup_rst_n;
  logic buffer_rst_n;
  logic egress_rst_n;
  logic bist_rst_n;

  always_ff @(posedge core_clk) begin
    edge_rst_n <= core_rst_n;
  end

  always_ff @(posedge core_clk) begin
    lookup_rst_n <= edge_rst_n;
    buffer_rst_n <= edge_rst_n;
    egress_rst_n <= edge_rst_n;
    bist_rst_n   <= edge_rst_n;
  end

  // ==========================================================================
  // BIST
  // ==========================================================================
  logic               bist_busy;
  logic [G-1:0]       bist_group_access;
  logic               bist_table_access;
  logic               bist_write;
  logic [ROW_W-1:0]   bist_address;
  logic               bist_data;
  logic [G-1:0]       group_mismatch;
  logic [31:0]        table_read_data;

  assign cfg_bist_busy = bist_busy;

  mcp_bist u_bist (
    .core_clk        (core_clk),
    .rst_n           (bist_rst_n),
    .start           (cfg_bist_start),
    .busy            (bist_busy),
    .done            (cfg_bist_done),
    .fail            (cfg_bist_fail),
    .group_access    (bist_group_access),
    .table_access    (bist_table_access),
    .write           (bist_write),
    .address         (bist_address),
    .data            (bist_data),
    .group_mismatch  (group_mismatch),
    .table_read_data (table_read_data)
  );

  // ==========================================================================
  // Lookup (edges 3 to 6)
  // ==========================================================================
  logic [DEST_W-1:0] destination;
  logic [G-1:0]      next_copy_select;
  logic              copy_valid;
  logic              copy_range_error;
  logic              copy_late_class;
  logic              copy_last_offset;
  logic [ROW_W-1:0]  copy_row;
  logic [ROWS-1:0]   copy_row_select;
  logic [G-1:0]      copy_group_select;
  logic [ROW_W-1:0]  read_row;
  logic [ROWS-1:0]   read_row_select;
  logic [G-1:0]      read_group_select;

  mcp_lookup u_lookup (
    .core_clk          (core_clk),
    .rst_n             (lookup_rst_n),
    .scan_en           (scan_en),
    .spine_valid       (spine_valid),
    .spine_stream      (spine_header[HEADER_W-1:STREAM_LSB]),
    .spine_stamp       (spine_stamp),
    .spine_crc_error   (spine_crc_error),
    .cfg_tbl_req       (cfg_tbl_req),
    .cfg_tbl_write     (cfg_tbl_write),
    .cfg_tbl_addr      (cfg_tbl_addr),
    .cfg_tbl_wdata     (cfg_tbl_wdata),
    .cfg_tbl_pending   (cfg_tbl_pending),
    .cfg_tbl_rdata     (cfg_tbl_rdata),
    .bist_busy         (bist_busy),
    .bist_access       (bist_table_access),
    .bist_write        (bist_write),
    .bist_address      (bist_address),
    .bist_data         (bist_data),
    .table_read_data   (table_read_data),
    .destination       (destination),
    .next_copy_select  (next_copy_select),
    .copy_valid        (copy_valid),
    .copy_range_error  (copy_range_error),
    .copy_late_class   (copy_late_class),
    .copy_last_offset  (copy_last_offset),
    .copy_row          (copy_row),
    .copy_row_select   (copy_row_select),
    .copy_group_select (copy_group_select),
    .read_row          (read_row),
    .read_row_select   (read_row_select),
    .read_group_select (read_group_select)
  );

  // ==========================================================================
  // Copy buffer (edges 3 to 10 + offset)
  // ==========================================================================
  logic              read_valid;
  logic [FLIT_W-1:0] read_word;

  mcp_copy_buffer u_buffer (
    .core_clk          (core_clk),
    .rst_n             (buffer_rst_n),
    .scan_en           (scan_en),
    .spine_header      (spine_header),
    .spine_payload     (spine_payload),
    .spine_crc         (spine_crc),
    .destination       (destination),
    .copy_valid        (copy_valid),
    .copy_range_error  (copy_range_error),
    .copy_late_class   (copy_late_class),
    .copy_last_offset  (copy_last_offset),
    .copy_row          (copy_row),
    .copy_row_select   (copy_row_select),
    .copy_group_select (copy_group_select),
    .read_row          (read_row),
    .read_row_select   (read_row_select),
    .read_group_select (read_group_select),
    .next_copy_select  (next_copy_select),
    .bist_busy         (bist_busy),
    .inject            (cfg_inject),
    .bist_access       (bist_group_access),
    .bist_write        (bist_write),
    .bist_address      (bist_address),
    .bist_data         (bist_data),
    .read_valid        (read_valid),
    .read_word         (read_word),
    .group_mismatch    (group_mismatch),
    .ev_slot_collision (ev_slot_collision),
    .ev_bank_collision (ev_bank_collision),
    .ev_offset_range   (ev_offset_range)
  );

  // ==========================================================================
  // Egress (edges 11 to 13 + offset)
  // ==========================================================================
  mcp_egress u_egress (
    .core_clk     (core_clk),
    .rst_n        (egress_rst_n),
    .read_valid   (read_valid),
    .read_word    (read_word),
    .out_valid    (out_valid),
    .out_header   (out_header),
    .out_payload  (out_payload),
    .out_crc      (out_crc),
    .crc_mismatch (ev_crc_mismatch)
  );

endmodule
