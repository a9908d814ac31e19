// ----------------------------------------------------------------------------
// mcp_top.sv  Multicast fan-out port, top level
// ----------------------------------------------------------------------------
module mcp_top
  import mcp_pkg::*;
(
  // Clocks and resets
  // Each raw reset also feeds the other domain's synchronizer as data, which is intended.
  /* verilator lint_off SYNCASYNCNET */
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   apb_clk,
  input  logic                   apb_rst_n,
  /* verilator lint_on SYNCASYNCNET */

  // Inbound link
  input  logic                   in_valid,
  input  logic [HEADER_W-1:0]    in_header,
  input  logic [PAYLOAD_W-1:0]   in_payload,
  input  logic [CRC_W-1:0]       in_crc,

  // Outbound links
  output logic                   out0_valid,
  output logic [HEADER_W-1:0]    out0_header,
  output logic [PAYLOAD_W-1:0]   out0_payload,
  output logic [CRC_W-1:0]       out0_crc,

  output logic                   out1_valid,
  output logic [HEADER_W-1:0]    out1_header,
  output logic [PAYLOAD_W-1:0]   out1_payload,
  output logic [CRC_W-1:0]       out1_crc,

  output logic                   out2_valid,
  output logic [HEADER_W-1:0]    out2_header,
  output logic [PAYLOAD_W-1:0]   out2_payload,
  output logic [CRC_W-1:0]       out2_crc,

  output logic                   out3_valid,
  output logic [HEADER_W-1:0]    out3_header,
  output logic [PAYLOAD_W-1:0]   out3_payload,
  output logic [CRC_W-1:0]       out3_crc,

  output logic                   out4_valid,
  output logic [HEADER_W-1:0]    out4_header,
  output logic [PAYLOAD_W-1:0]   out4_payload,
  output logic [CRC_W-1:0]       out4_crc,

  output logic                   out5_valid,
  output logic [HEADER_W-1:0]    out5_header,
  output logic [PAYLOAD_W-1:0]   out5_payload,
  output logic [CRC_W-1:0]       out5_crc,

  // APB
  input  logic                   apb_psel,
  input  logic                   apb_penable,
  input  logic                   apb_pwrite,
  input  logic [11:0]            apb_paddr,
  input  logic [31:0]            apb_pwdata,
  output logic [31:0]            apb_prdata,
  output logic                   apb_pready,
  output logic                   apb_pslverr,

  // Scan
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int TOP_CHAIN_LSB = SLICES * SCAN_SLICE_CHAINS;

  // ==========================================================================
  // Reset synchronizers
  // ==========================================================================
  logic core_rst_sync_n;
  logic apb_rst_sync_n;

  mcp_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (core_rst_sync_n)
  );

  mcp_reset_sync u_apb_reset (
    .clk       (apb_clk),
    .rst_n_in  (apb_rst_n),
    .rst_n_out (apb_rst_sync_n)
  );

  // ==========================================================================
  // Ingress
  // ==========================================================================
  logic                 traffic_enable;
  logic                 port_valid;
  logic [HEADER_W-1:0]  port_header;
  logic [PAYLOAD_W-1:0] port_payload;
  logic [CRC_W-1:0]     port_crc;
  logic [STAMP_W-1:0]   port_stamp;
  logic                 ingress_crc_error;

  mcp_ingress u_ingress (
    .core_clk       (core_clk),
    .rst_n          (core_rst_sync_n),
    .traffic_enable (traffic_enable),
    .in_valid       (in_valid),
    .in_header      (in_header),
    .in_payload     (in_payload),
    .in_crc         (in_crc),
    .port_valid     (port_valid),
    .port_header    (port_header),
    .port_payload   (port_payload),
    .port_crc       (port_crc),
    .port_stamp     (port_stamp),
    .crc_error      (ingress_crc_error)
  );

  // ==========================================================================
  // Register block
  // ==========================================================================
  logic [SLICES-1:0]       cfg_tbl_req;
  logic                    cfg_tbl_write;
  logic [7:0]              cfg_tbl_addr;
  logic [31:0]             cfg_tbl_wdata;
  logic [SLICES-1:0]       cfg_bist_start;
  logic [SLICES-1:0]       cfg_inject;
  logic [SLICES-1:0]       cfg_tbl_pending;
  logic [SLICES-1:0][31:0] cfg_tbl_rdata;
  logic [SLICES-1:0]       cfg_bist_busy;
  logic [SLICES-1:0]       cfg_bist_done;
  logic [SLICES-1:0]       cfg_bist_fail;
  logic [SLICES-1:0]       ev_slot_collision;
  logic [SLICES-1:0]       ev_bank_collision;
  logic [SLICES-1:0]       ev_offset_range;
  logic [SLICES-1:0]       ev_crc_mismatch;

  mcp_apb_regs u_regs (
    .apb_clk           (apb_clk),
    .apb_rst_n         (apb_rst_sync_n),
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_sync_n),
    .core_rst_port_n   (core_rst_n),
    .apb_rst_port_n    (apb_rst_n),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .traffic_enable    (traffic_enable),
    .ingress_crc_error (ingress_crc_error),
    .cfg_tbl_req       (cfg_tbl_req),
    .cfg_tbl_write     (cfg_tbl_write),
    .cfg_tbl_addr      (cfg_tbl_addr),
    .cfg_tbl_wdata     (cfg_tbl_wdata),
    .cfg_bist_start    (cfg_bist_start),
    .cfg_inject        (cfg_inject),
    .cfg_tbl_pending   (cfg_tbl_pending),
    .cfg_tbl_rdata     (cfg_tbl_rdata),
    .cfg_bist_busy     (cfg_bist_busy),
    .cfg_bist_done     (cfg_bist_done),
    .cfg_bist_fail     (cfg_bist_fail),
    .ev_slot_collision (ev_slot_collision),
    .ev_bank_collision (ev_bank_collision),
    .ev_offset_range   (ev_offset_range),
    .ev_crc_mismatch   (ev_crc_mismatch)
  );

  // ==========================================================================
  // Spine
  // ==========================================================================
  logic [SLICES-1:0]                spine_valid;
  logic [SLICES-1:0][HEADER_W-1:0]  spine_header;
  logic [SLICES-1:0][PAYLOAD_W-1:0] spine_payload;
  logic [SLICES-1:0][CRC_W-1:0]     spine_crc;
  logic [SLICES-1:0][STAMP_W-1:0]   spine_stamp;
  logic [SLICES-1:0]                spine_crc_error;
  logic [SLICES-1:0]                slice_tbl_req;
  logic [SLICES-1:0]                slice_tbl_write;
  logic [SLICES-1:0][7:0]           slice_tbl_addr;
  logic [SLICES-1:0][31:0]          slice_tbl_wdata;
  logic [SLICES-1:0]                slice_bist_start;
  logic [SLICES-1:0]                slice_inject;
  logic [SLICES-1:0]                slice_tbl_pending;
  logic [SLICES-1:0][31:0]          slice_tbl_rdata;
  logic [SLICES-1:0]                slice_bist_busy;
  logic [SLICES-1:0]                slice_bist_done;
  logic [SLICES-1:0]                slice_bist_fail;
  logic [SLICES-1:0]                slice_ev_slot_collision;
  logic [SLICES-1:0]                slice_ev_bank_collision;
  logic [SLICES-1:0]                slice_ev_offset_range;
  logic [SLICES-1:0]                slice_ev_crc_mismatch;
  logic [SLICES-1:0]                slice_rst_n;

  mcp_spine u_spine (
    .core_clk                (core_clk),
    .rst_n                   (core_rst_sync_n),
    .port_valid              (port_valid),
    .port_header             (port_header),
    .port_payload            (port_payload),
    .port_crc                (port_crc),
    .port_stamp              (port_stamp),
    .crc_error               (ingress_crc_error),
    .spine_valid             (spine_valid),
    .spine_header            (spine_header),
    .spine_payload           (spine_payload),
    .spine_crc               (spine_crc),
    .spine_stamp             (spine_stamp),
    .spine_crc_error         (spine_crc_error),
    .cfg_tbl_req             (cfg_tbl_req),
    .cfg_tbl_write           (cfg_tbl_write),
    .cfg_tbl_addr            (cfg_tbl_addr),
    .cfg_tbl_wdata           (cfg_tbl_wdata),
    .cfg_bist_start          (cfg_bist_start),
    .cfg_inject              (cfg_inject),
    .slice_tbl_req           (slice_tbl_req),
    .slice_tbl_write         (slice_tbl_write),
    .slice_tbl_addr          (slice_tbl_addr),
    .slice_tbl_wdata         (slice_tbl_wdata),
    .slice_bist_start        (slice_bist_start),
    .slice_inject            (slice_inject),
    .slice_tbl_pending       (slice_tbl_pending),
    .slice_tbl_rdata         (slice_tbl_rdata),
    .slice_bist_busy         (slice_bist_busy),
    .slice_bist_done         (slice_bist_done),
    .slice_bist_fail         (slice_bist_fail),
    .slice_ev_slot_collision (slice_ev_slot_collision),
    .slice_ev_bank_collision (slice_ev_bank_collision),
    .slice_ev_offset_range   (slice_ev_offset_range),
    .slice_ev_crc_mismatch   (slice_ev_crc_mismatch),
    .cfg_tbl_pending         (cfg_tbl_pending),
    .cfg_tbl_rdata           (cfg_tbl_rdata),
    .cfg_bist_busy           (cfg_bist_busy),
    .cfg_bist_done           (cfg_bist_done),
    .cfg_bist_fail           (cfg_bist_fail),
    .ev_slot_collision       (ev_slot_collision),
    .ev_bank_collision       (ev_bank_collision),
    .ev_offset_range         (ev_offset_range),
    .ev_crc_mismatch         (ev_crc_mismatch),
    .slice_rst_n             (slice_rst_n)
  );

  // ==========================================================================
  // Slice 0
  // ==========================================================================
  mcp_slice u_slice0 (
    .core_clk          (core_clk),
    .core_rst_n        (slice_rst_n[0]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[0 * SCAN_SLICE_CHAINS +: SCAN_SLICE_CHAINS]),
    .scan_out          (scan_out[0 * SCAN_SLICE_CHAINS +: SCAN_SLICE_CHAINS]),
    .spine_valid       (spine_valid[0]),
    .spine_header      (spine_header[0]),
    .spine_payload     (spine_payload[0]),
    .spine_crc         (spine_crc[0]),
    .spine_stamp       (spine_stamp[0]),
    .spine_crc_error   (spine_crc_error[0]),
    .out_valid         (out0_valid),
    .out_header        (out0_header),
    .out_payload       (out0_payload),
    .out_crc           (out0_crc),
    .cfg_tbl_req       (slice_tbl_req[0]),
    .cfg_tbl_write     (slice_tbl_write[0]),
    .cfg_tbl_addr      (slice_tbl_addr[0]),
    .cfg_tbl_wdata     (slice_tbl_wdata[0]),
    .cfg_tbl_pending   (slice_tbl_pending[0]),
    .cfg_tbl_rdata     (slice_tbl_rdata[0]),
    .cfg_bist_start    (slice_bist_start[0]),
    .cfg_inject        (slice_inject[0]),
    .cfg_bist_busy     (slice_bist_busy[0]),
    .cfg_bist_done     (slice_bist_done[0]),
    .cfg_bist_fail     (slice_bist_fail[0]),
    .ev_slot_collision (slice_ev_slot_collision[0]),
    .ev_bank_collision (slice_ev_bank_collision[0]),
    .ev_offset_range   (slice_ev_offset_range[0]),
    .ev_crc_mismatch   (slice_ev_crc_mismatch[0])
  );

  // ==========================================================================
  // Slice 1
  // ==========================================================================
  mcp_slice u_slice1 (
    .core_clk          (core_clk),
    .core_rst_n        (slice_rst_n[1]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[1 * SCAN_SLICE_CHAINS +: SCAN_SLICE_CHAINS]),
    .scan_out          (scan_out[1 * SCAN_SLICE_CHAINS +: SCAN_SLICE_CHAINS]),
    .spine_valid       (spine_valid[1]),
    .spine_header      (spine_header[1]),
    .spine_payload     (spine_payload[1]),
    .spine_crc         (spine_crc[1]),
    .spine_stamp       (spine_stamp[1]),
    .spine_crc_error   (spine_crc_error[1]),
    .out_valid         (out1_valid),
    .out_header        (out1_header),
    .out_payload       (out1_payload),
    .out_crc           (out1_crc),
    .cfg_tbl_req       (slice_tbl_req[1]),
    .cfg_tbl_write     (slice_tbl_write[1]),
    .cfg_tbl_addr      (slice_tbl_addr[1]),
    .cfg_tbl_wdata     (slice_tbl_wdata[1]),
    .cfg_tbl_pending   (slice_tbl_pending[1]),
    .cfg_tbl_rdata     (slice_tbl_rdata[1]),
    .cfg_bist_start    (slice_bist_start[1]),
    .cfg_inject        (slice_inject[1]),
    .cfg_bist_busy     (slice_bist_busy[1]),
    .cfg_bist_done     (slice_bist_done[1]),
    .cfg_bist_fail     (slice_bist_fail[1]),
    .ev_slot_collision (slice_ev_slot_collision[1]),
    .ev_bank_collision (slice_ev_bank_collision[1]),
    .ev_offset_range   (slice_ev_offset_range[1]),
    .ev_crc_mismatch   (slice_ev_crc_mismatch[1])
  );

  // ==========================================================================
  // Slice 2
  // ==========================================================================
  mcp_slice u_slice2 (
    .core_clk          (core_clk),
    .core_rst_n        (slice_rst_n[2]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[2 * SCAN_SLICE_CHAINS +: SCAN_SLICE_CHAINS]),
    .scan_out          (scan_out[2 * SCAN_SLICE_CHAINS +: SCAN_SLICE_CHAINS]),
    .spine_valid       (spine_valid[2]),
    .spine_header      (spine_header[2]),
    .spine_payload     (spine_payload[2]),
    .spine_crc         (spine_crc[2]),
    .spine_stamp       (spine_stamp[2]),
    .spine_crc_error   (spine_crc_error[2]),
    .out_valid         (out2_valid),
    .out_header        (out2_header),
    .out_payload       (out2_payload),
    .out_crc           (out2_crc),
    .cfg_tbl_req       (slice_tbl_req[2]),
    .cfg_tbl_write     (slice_tbl_write[2]),
    .cfg_tbl_addr      (slice_tbl_addr[2]),
    .cfg_tbl_wdata     (slice_tbl_wdata[2]),
    .cfg_tbl_pending   (slice_tbl_pending[2]),
    .cfg_tbl_rdata     (slice_tbl_rdata[2]),
    .cfg_bist_start    (slice_bist_start[2]),
    .cfg_inject        (slice_inject[2]),
    .cfg_bist_busy     (slice_bist_busy[2]),
    .cfg_bist_done     (slice_bist_done[2]),
    .cfg_bist_fail     (slice_bist_fail[2]),
    .ev_slot_collision (slice_ev_slot_collision[2]),
    .ev_bank_collision (slice_ev_bank_collision[2]),
    .ev_offset_range   (slice_ev_offset_range[2]),
    .ev_crc_mismatch   (slice_ev_crc_mismatch[2])
  );

  // ==========================================================================
  // Slice 3
  // ==========================================================================
  mcp_slice u_slice3 (
    .core_clk          (core_clk),
    .core_rst_n        (slice_rst_n[3]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[3 * SCAN_SLICE_CHAINS +: SCAN_SLICE_CHAINS]),
    .scan_out          (scan_out[3 * SCAN_SLICE_CHAINS +: SCAN_SLICE_CHAINS]),
    .spine_valid       (spine_valid[3]),
    .spine_header      (spine_header[3]),
    .spine_payload     (spine_payload[3]),
    .spine_crc         (spine_crc[3]),
    .spine_stamp       (spine_stamp[3]),
    .spine_crc_error   (spine_crc_error[3]),
    .out_valid         (out3_valid),
    .out_header        (out3_header),
    .out_payload       (out3_payload),
    .out_crc           (out3_crc),
    .cfg_tbl_req       (slice_tbl_req[3]),
    .cfg_tbl_write     (slice_tbl_write[3]),
    .cfg_tbl_addr      (slice_tbl_addr[3]),
    .cfg_tbl_wdata     (slice_tbl_wdata[3]),
    .cfg_tbl_pending   (slice_tbl_pending[3]),
    .cfg_tbl_rdata     (slice_tbl_rdata[3]),
    .cfg_bist_start    (slice_bist_start[3]),
    .cfg_inject        (slice_inject[3]),
    .cfg_bist_busy     (slice_bist_busy[3]),
    .cfg_bist_done     (slice_bist_done[3]),
    .cfg_bist_fail     (slice_bist_fail[3]),
    .ev_slot_collision (slice_ev_slot_collision[3]),
    .ev_bank_collision (slice_ev_bank_collision[3]),
    .ev_offset_range   (slice_ev_offset_range[3]),
    .ev_crc_mismatch   (slice_ev_crc_mismatch[3])
  );

  // ==========================================================================
  // Slice 4
  // ==========================================================================
  mcp_slice u_slice4 (
    .core_clk          (core_clk),
    .core_rst_n        (slice_rst_n[4]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[4 * SCAN_SLICE_CHAINS +: SCAN_SLICE_CHAINS]),
    .scan_out          (scan_out[4 * SCAN_SLICE_CHAINS +: SCAN_SLICE_CHAINS]),
    .spine_valid       (spine_valid[4]),
    .spine_header      (spine_header[4]),
    .spine_payload     (spine_payload[4]),
    .spine_crc         (spine_crc[4]),
    .spine_stamp       (spine_stamp[4]),
    .spine_crc_error   (spine_crc_error[4]),
    .out_valid         (out4_valid),
    .out_header        (out4_header),
    .out_payload       (out4_payload),
    .out_crc           (out4_crc),
    .cfg_tbl_req       (slice_tbl_req[4]),
    .cfg_tbl_write     (slice_tbl_write[4]),
    .cfg_tbl_addr      (slice_tbl_addr[4]),
    .cfg_tbl_wdata     (slice_tbl_wdata[4]),
    .cfg_tbl_pending   (slice_tbl_pending[4]),
    .cfg_tbl_rdata     (slice_tbl_rdata[4]),
    .cfg_bist_start    (slice_bist_start[4]),
    .cfg_inject        (slice_inject[4]),
    .cfg_bist_busy     (slice_bist_busy[4]),
    .cfg_bist_done     (slice_bist_done[4]),
    .cfg_bist_fail     (slice_bist_fail[4]),
    .ev_slot_collision (slice_ev_slot_collision[4]),
    .ev_bank_collision (slice_ev_bank_collision[4]),
    .ev_offset_range   (slice_ev_offset_range[4]),
    .ev_crc_mismatch   (slice_ev_crc_mismatch[4])
  );

  // ==========================================================================
  // Slice 5
  // ==========================================================================
  mcp_slice u_slice5 (
    .core_clk          (core_clk),
    .core_rst_n        (slice_rst_n[5]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[5 * SCAN_SLICE_CHAINS +: SCAN_SLICE_CHAINS]),
    .scan_out          (scan_out[5 * SCAN_SLICE_CHAINS +: SCAN_SLICE_CHAINS]),
    .spine_valid       (spine_valid[5]),
    .spine_header      (spine_header[5]),
    .spine_payload     (spine_payload[5]),
    .spine_crc         (spine_crc[5]),
    .spine_stamp       (spine_stamp[5]),
    .spine_crc_error   (spine_crc_error[5]),
    .out_valid         (out5_valid),
    .out_header        (out5_header),
    .out_payload       (out5_payload),
    .out_crc           (out5_crc),
    .cfg_tbl_req       (slice_tbl_req[5]),
    .cfg_tbl_write     (slice_tbl_write[5]),
    .cfg_tbl_addr      (slice_tbl_addr[5]),
    .cfg_tbl_wdata     (slice_tbl_wdata[5]),
    .cfg_tbl_pending   (slice_tbl_pending[5]),
    .cfg_tbl_rdata     (slice_tbl_rdata[5]),
    .cfg_bist_start    (slice_bist_start[5]),
    .cfg_inject        (slice_inject[5]),
    .cfg_bist_busy     (slice_bist_busy[5]),
    .cfg_bist_done     (slice_bist_done[5]),
    .cfg_bist_fail     (slice_bist_fail[5]),
    .ev_slot_collision (slice_ev_slot_collision[5]),
    .ev_bank_collision (slice_ev_bank_collision[5]),
    .ev_offset_range   (slice_ev_offset_range[5]),
    .ev_crc_mismatch   (slice_ev_crc_mismatch[5])
  );

  // ==========================================================================
  // Top scan chains
  // ==========================================================================
  // The top's own chains are stitched in the layout, so their inputs are unread here.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [SCAN_TOP_CHAINS-1:0] top_scan_in;
  /* verilator lint_on UNUSEDSIGNAL */

  assign top_scan_in                                = scan_in[TOP_CHAIN_LSB +: SCAN_TOP_CHAINS];
  assign scan_out[TOP_CHAIN_LSB +: SCAN_TOP_CHAINS] = '0;

endmodule
